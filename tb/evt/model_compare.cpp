// Four channels on one shared lookup against match_channel and correct_hit, word for word.
// Every channel gets the same words and triggers and a table of its own, so all four want the
// lookup at once.
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vmodel_bench.h"
#include "verilated.h"

#include "bergamot/backend.h"

namespace be = bergamot::backend;

namespace {

constexpr int64_t kTdcPeriod = 8333;   // ps
constexpr int64_t kEvtPeriod = 11111;  // ps
constexpr int kChannels = 4;

struct Settings {
    int width = 12;
    int early = 3;
    int late = 4;
    int bank = 0;
    uint16_t scale[2] = {0x8000, 0x8000};
};

struct Trigger {
    int64_t stamp = 0;
    bool retire = false;
    Settings settings;
    size_t words_at_release = 0;  // raw words written when the matchers got the trigger
};

// One access to every channel's table at once, with its own data for each
struct TableJob {
    int address = 0;
    bool write = false;
    uint32_t data[kChannels] = {};
};

struct Pending {
    int64_t due = 0;
    int64_t sample = 0;
    uint32_t raw = 0;
};

struct Bench {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vmodel_bench> top;
    std::mt19937_64 random;
    int errors = 0;

    // time
    int64_t now_ps = 0;
    int64_t next_tdc = 0;
    int64_t next_evt = 0;
    int64_t tdc_count = 0;  // sample index of the current tdc cycle
    int64_t evt_cycles = 0;

    // run shape
    int offset = 600;
    int64_t end_of_traffic = 0;
    bool traffic = true;
    bool stress = false;
    bool rated = false;
    double hit_rate = 0.05;

    // raw words
    std::deque<Pending> due;
    int64_t last_hit_due = 0;
    std::vector<be::RawWord> history;
    std::vector<uint32_t> forwarded[kChannels];
    int max_occupancy = 0;
    int64_t entry_wait[kChannels] = {};
    int64_t longest_entry_wait = 0;

    // triggers
    std::deque<Trigger> scheduled;
    std::deque<Trigger> released[kChannels];
    Settings settings;
    int64_t next_trigger = 0;
    int triggers_done = 0;
    int windows_with_hits = 0;
    int hits_compared = 0;
    int flags_seen = 0;
    int late_retired = 0;
    int late_flags = 0;
    bool settle = false;

    // builder
    std::vector<uint64_t> got[kChannels];

    // tables, different in every channel. A job goes to all channels at once
    // and each request is held until its table_done.
    be::TableRam table[kChannels];
    std::vector<uint32_t> image[kChannels];
    std::deque<TableJob> table_jobs;
    bool table_busy[kChannels] = {};
    int table_address[kChannels] = {};
    bool table_reading[kChannels] = {};
    int table_reads = 0;

    explicit Bench(uint64_t seed) : context(new VerilatedContext), random(seed) {
        top.reset(new Vmodel_bench(context.get()));
        for (int c = 0; c < kChannels; ++c)
            for (int address = 0; address < 1024; ++address)
                image[c].push_back(static_cast<uint32_t>(be::table_decode(table[c].word(address)).data));
    }

    template <typename Value>
    void write_job(int address, Value value) {
        TableJob job;
        job.address = address;
        job.write = true;
        for (uint32_t& data : job.data) data = static_cast<uint32_t>(value()) & 0xFFF;
        table_jobs.push_back(job);
    }

    bool all_released_empty() const {
        for (const auto& r : released)
            if (!r.empty()) return false;
        return true;
    }
    bool table_idle() const {
        for (bool busy : table_busy)
            if (busy) return false;
        return true;
    }

    void fail(const std::string& message) {
        if (errors < 20) std::printf("ERROR %lld: %s\n", static_cast<long long>(tdc_count), message.c_str());
        ++errors;
    }

    int uniform(int low, int high) {
        return std::uniform_int_distribution<int>(low, high)(random);
    }
    bool chance(double p) { return std::uniform_real_distribution<double>(0, 1)(random) < p; }

    // Front end stand-in. A hit led at sample k is written from k + 5 on, an
    // injection marker at k_t + 4 with a pulser hit led at k_t + 6, and period,
    // unpaired and overflow markers at their own samples, in the order they fall due.
    void add(int64_t due_time, int64_t sample, uint32_t raw) {
        Pending p{due_time, sample, raw};
        auto place = std::upper_bound(due.begin(), due.end(), p,
                                      [](const Pending& a, const Pending& b) { return a.due < b.due; });
        due.insert(place, p);
    }

    static uint32_t hit_word(int64_t sample, int lead, int trail, int tot) {
        return (static_cast<uint32_t>(sample & 0x7FF) << 18) | (uint32_t(lead) << 10) | (uint32_t(trail) << 2) | uint32_t(tot);
    }
    static uint32_t marker_word(int64_t sample, int type, uint32_t payload) {
        return (static_cast<uint32_t>(sample & 0x7FF) << 18) | (uint32_t(type) << 10) | (payload & 0x3FF);
    }

    void generate() {
        int64_t k = tdc_count;
        double rate = hit_rate;
        if (stress && k % 1500 < 90) rate = 0.33;  // bursts at the 25 ns limit
        if (chance(rate)) {
            // hits leave the pairing in the order of their leading edges
            int trail = chance(0.15) ? 0xFF : uniform(1, 191);
            last_hit_due = std::max(last_hit_due, k + 5 + uniform(0, 3));
            add(last_hit_due, k, hit_word(k, uniform(1, 191), trail, uniform(0, 3)));
        }
        if (chance(0.003)) {
            add(k + 4, k, marker_word(k, 0xF0, uniform(0, 1023)));
            last_hit_due = std::max(last_hit_due, k + 11);
            add(last_hit_due, k + 6, hit_word(k + 6, uniform(1, 191), uniform(1, 191), uniform(0, 1)));
        }
        if (chance(0.002)) add(k + 1, k - 1, marker_word(k - 1, 0xF2, uniform(0, 1023)));
        if (chance(0.001)) add(k + 1, k, marker_word(k, 0xF3, uint32_t(uniform(1, 191)) << 2));
        if (chance(0.001)) add(k, k, marker_word(k, 0xF1, chance(0.2) ? 0 : uniform(1, 1023)));
    }

    // Oldest window start any trigger not yet released can have
    int64_t horizon() const {
        int64_t value = tdc_count - offset - 24;
        for (const Trigger& t : scheduled) {
            if (t.stamp > tdc_count) break;
            // as the dispatch does, a trigger beyond the 896-cycle reach no longer holds the horizon
            value = std::min(value, std::max(t.stamp - offset, tdc_count - 896));
        }
        return value;
    }

    void schedule_triggers(int count) {
        int64_t stamp = tdc_count + offset + 200;
        for (int i = 0; i < count; ++i) {
            if (rated) stamp += uniform(100, 700);
            else stamp += chance(0.2) ? uniform(4, 40) : uniform(150, 600);
            Trigger t;
            t.stamp = stamp;
            t.retire = chance(0.03);
            scheduled.push_back(t);
        }
        end_of_traffic = stamp + 2000;
    }

    void new_settings() {
        static const int widths[] = {1, 5, 12, 12, 12, 20, 40, 100, 300, 511};
        // the stress run keeps to windows that 4 MHz of hits and 300 kHz of triggers allow
        settings.width = widths[uniform(0, stress ? 6 : 9)];
        settings.early = uniform(0, 15);
        settings.late = uniform(0, 15);
        if (rated) {
            // the stated rates: default window, 300 kHz of triggers, bursts as under stress
            settings.width = 12;
            settings.early = 3;
            settings.late = 4;
        }
        settings.bank = uniform(0, 1);
        // S of every channel through its table, with junk above S[15:12] that
        // the lookup must ignore. The run prints channel 0's.
        for (int b = 0; b < 2; ++b) {
            uint16_t scale[kChannels];
            for (uint16_t& value : scale) {
                int pick = uniform(0, 9);
                value = pick == 0 ? 0xFFFF : pick == 1 ? 0x0000 : static_cast<uint16_t>(uniform(0x7000, 0x9000));
            }
            settings.scale[b] = scale[0];
            int c = 0;
            write_job(be::TableRam::address(b, 0, 199), [&] { return scale[c++]; });
            c = 0;
            write_job(be::TableRam::address(b, 0, 200), [&] { return (scale[c++] >> 12) | (uniform(0, 255) << 4); });
        }
        // new walk coefficients and a few table entries, written through port B
        for (int coefficient = 0; coefficient < 3; ++coefficient) {
            uint32_t value[kChannels];
            for (uint32_t& v : value) v = static_cast<uint32_t>(uniform(0, 0x3FFFF));
            int c = 0;
            write_job(192 + 2 * coefficient, [&] { return value[c++]; });
            c = 0;
            write_job(193 + 2 * coefficient, [&] { return value[c++] >> 12; });
        }
        for (int b = 0; b < 2; ++b) write_job((b << 9) | 198, [&] { return uniform(0, 1); });
        for (int i = 0; i < 8; ++i)
            write_job(be::TableRam::address(uniform(0, 1), uniform(0, 1), uniform(1, 191)),
                      [&] { return uniform(0, 4095); });
    }

    void fill_table() {
        for (int address = 0; address < 1024; ++address)
            write_job(address, [&] { return (address & 0xFF) == 0 ? 0 : uniform(0, 4095); });
    }

    // Every word as the model powers it up, read from every channel
    void check_power_up() {
        for (int address = 0; address < 1024; ++address) {
            TableJob job;
            job.address = address;
            table_jobs.push_back(job);
        }
    }

    // Expected words of one trigger from the model
    std::vector<uint64_t> expected(const Trigger& t, int channel, size_t visible) {
        std::vector<uint64_t> words;
        if (t.retire) return words;
        be::MatchConfig config;
        config.offset = offset;
        config.width = t.settings.width;
        config.early = t.settings.early;
        config.late = t.settings.late;
        const int64_t window_start = t.stamp - offset;
        std::vector<be::RawWord> seen(history.begin(), history.begin() + static_cast<std::ptrdiff_t>(visible));
        be::ChannelMatch match = be::match_channel(seen, window_start, config);
        const int bank = t.settings.bank;
        be::TableRam& table = this->table[channel];
        bool uncalibrated = (table.read(be::TableRam::address(bank, 0, 198)) & 1) == 0;
        if (match.overflow || match.injection) {
            if (channel == 0) ++flags_seen;
            words.push_back(be::make_status(channel, match.overflow, match.injection, uncalibrated));
        }
        be::WalkCoefficients walk = be::read_walk(table);
        uint16_t scale = table.read_period_scale(bank);
        for (uint32_t raw : match.hits) {
            be::Correction c = be::correct_hit(raw, bank, table, scale, walk, window_start, config.width);
            if (!c.kept) continue;
            words.push_back(be::make_hit(channel, uncalibrated, be::raw_trail(raw) == be::kNoTrail, c.t_rel,
                                         c.tot, be::raw_lead(raw), be::raw_trail(raw)));
        }
        return words;
    }

    void check_window(int channel) {
        if (released[channel].empty()) {
            fail("channel " + std::to_string(channel) + ": window end with no trigger released");
            return;
        }
        Trigger t = released[channel].front();
        released[channel].pop_front();
        // An overflow marker written after the release can come after the
        // matcher's scan, so the flag it gives may be missing.
        std::vector<uint64_t> want = expected(t, channel, t.words_at_release);
        std::vector<uint64_t>& got = this->got[channel];
        if (got != want && got == expected(t, channel, history.size())) ++late_flags;
        else if (got != want) {
            fail("channel " + std::to_string(channel) + " trigger at " + std::to_string(t.stamp) + ": " +
                 std::to_string(got.size()) + " words, expected " +
                 std::to_string(want.size()) + " (W " + std::to_string(t.settings.width) + " early " +
                 std::to_string(t.settings.early) + " late " + std::to_string(t.settings.late) + " bank " +
                 std::to_string(t.settings.bank) + " S " + std::to_string(t.settings.scale[0]) + "/" +
                 std::to_string(t.settings.scale[1]) + ", " + std::to_string(triggers_done) + " done)");
            if (errors < 20) {
                for (uint64_t w : got) std::printf("  got      %016llx\n", static_cast<unsigned long long>(w));
                for (uint64_t w : want) std::printf("  expected %016llx\n", static_cast<unsigned long long>(w));
                if (std::getenv("MODEL_COMPARE_DEBUG")) {
                    for (uint64_t g : got)
                        for (const be::RawWord& w : history)
                            if (be::raw_lead(w.raw) == int((g >> 8) & 0xFF) && be::raw_trail(w.raw) == int(g & 0xFF))
                                std::printf("  got word at %lld\n", static_cast<long long>(w.sample));
                    for (const be::RawWord& w : history)
                        if (w.sample >= t.stamp - offset - 30 && w.sample <= t.stamp - offset + t.settings.width + 40)
                            std::printf("  word %lld %08x\n", static_cast<long long>(w.sample), w.raw);
                }
            }
        } else {
            hits_compared += static_cast<int>(want.size());
            if (!want.empty()) ++windows_with_hits;
        }
        got.clear();
        if (channel == 0) ++triggers_done;
    }

    // tdc edge
    void tdc_edge() {
        Vmodel_bench& d = *top;
        if (d.raw_ready_differs) fail("channels disagree on raw_ready");
        if (d.raw_valid && d.raw_ready) {
            const Pending& p = due.front();
            history.push_back({p.sample, p.raw});
            due.pop_front();
        }
        d.clk_tdc = 1;
        d.eval();
        ++tdc_count;

        if (traffic && tdc_count < end_of_traffic) generate();
        d.raw_valid = !due.empty() && due.front().due <= tdc_count;
        if (!due.empty()) d.raw_word = due.front().raw;
        d.eval();
    }

    // evt edge
    void evt_edge() {
        Vmodel_bench& d = *top;
        bool table_finished[kChannels];
        for (int c = 0; c < kChannels; ++c) {
            if (d.hit_valid[c] && d.hit_ready[c]) {
                if (d.hit_end[c]) check_window(c);
                else got[c].push_back(d.hit_word[c]);
            }
            if (d.calibration_valid[c] && d.calibration_ready[c]) forwarded[c].push_back(d.calibration_word[c]);
            if (d.table_done[c] && table_reading[c]) {
                ++table_reads;
                if (d.table_read_data[c] != image[c][table_address[c]] || d.table_error[c] != 0)
                    fail("channel " + std::to_string(c) + " table read " + std::to_string(table_address[c]));
            }
            if (d.table_done[c] && !table_busy[c]) fail("channel " + std::to_string(c) + " table_done unasked");
            table_finished[c] = d.table_done[c];
            entry_wait[c] = d.entry_waiting[c] ? entry_wait[c] + 1 : 0;
            longest_entry_wait = std::max(longest_entry_wait, entry_wait[c]);
        }

        d.clk_evt = 1;
        d.eval();
        ++evt_cycles;

        for (int c = 0; c < kChannels; ++c) {
            int occupancy = (d.write_pointer[c] - d.free_pointer[c]) & 0x3FF;
            if (traffic) max_occupancy = std::max(max_occupancy, occupancy);
        }

        d.trigger_valid = 0;
        for (int c = 0; c < kChannels; ++c) {
            d.hit_ready[c] = !chance(0.3);
            d.calibration_ready[c] = !chance(0.2);
            if (table_finished[c]) {
                table_busy[c] = false;
                d.table_request[c] = 0;
            }
        }

        if (table_idle() && d.rst_evt_n && !table_jobs.empty() && all_released_empty()) {
            TableJob job = table_jobs.front();
            table_jobs.pop_front();
            for (int c = 0; c < kChannels; ++c) {
                if (job.write) {
                    image[c][job.address] = job.data[c];
                    table[c].write(job.address, job.data[c]);
                }
                d.table_request[c] = 1;
                d.table_write[c] = job.write;
                d.table_address[c] = job.address;
                d.table_write_data[c] = job.data[c];
                table_reading[c] = !job.write;
                table_address[c] = job.address;
                table_busy[c] = true;
            }
        } else if (table_jobs.empty() && d.rst_evt_n) {
            // scrubber-like reads in the middle of traffic
            for (int c = 0; c < kChannels; ++c) {
                if (table_busy[c] || !chance(0.05)) continue;
                table_address[c] = uniform(0, 1023);
                d.table_request[c] = 1;
                d.table_write[c] = 0;
                d.table_address[c] = table_address[c];
                table_reading[c] = true;
                table_busy[c] = true;
            }
        }

        d.horizon = static_cast<uint32_t>(horizon()) & 0x7FF;

        // Settings change only between triggers, with nothing in flight
        if (settle && all_released_empty() && table_jobs.empty() && table_idle()) settle = false;
        if (!settle && !scheduled.empty() && d.trigger_ready && table_jobs.empty()) {
            Trigger& t = scheduled.front();
            int64_t ready_at = std::max(t.stamp + 8, t.stamp - offset + settings.width + settings.late + 16 + 6);
            if (tdc_count >= ready_at) {
                // as the dispatch does, a window beyond the matchers' reach is retired
                if (tdc_count - (t.stamp - offset) >= 896) {
                    t.retire = true;
                    ++late_retired;
                }
                t.settings = settings;
                t.words_at_release = history.size();
                d.trigger_valid = 1;
                d.trigger_window_start = static_cast<uint32_t>(t.stamp - offset) & 0x7FF;
                d.trigger_retire = t.retire;
                if (std::getenv("MODEL_COMPARE_DEBUG"))
                    std::printf("release %lld at %lld retire %d horizon %lld free %d write %d\n",
                                static_cast<long long>(t.stamp), static_cast<long long>(tdc_count), t.retire,
                                static_cast<long long>(horizon()), d.free_pointer[0], d.write_pointer[0]);
                for (auto& r : released) r.push_back(t);
                scheduled.pop_front();
                if (chance(0.05)) {
                    new_settings();
                    settle = true;
                }
            }
        }
        apply_settings();
        d.eval();
    }

    void apply_settings() {
        Vmodel_bench& d = *top;
        if (settle && !all_released_empty()) return;
        d.window_width = settings.width;
        d.early_margin = settings.early;
        d.late_margin = settings.late;
        d.active_bank = settings.bank;
    }

    void step() {
        if (next_tdc <= next_evt) {
            now_ps = next_tdc;
            if ((now_ps / (kTdcPeriod / 2)) % 2 == 0) tdc_edge();
            else {
                top->clk_tdc = 0;
                top->eval();
            }
            next_tdc += kTdcPeriod / 2;
        } else {
            now_ps = next_evt;
            if ((now_ps / (kEvtPeriod / 2)) % 2 == 0) evt_edge();
            else {
                top->clk_evt = 0;
                top->eval();
            }
            next_evt += kEvtPeriod / 2;
        }
    }

    void reset() {
        Vmodel_bench& d = *top;
        d.rst_tdc_n = 0;
        d.rst_evt_n = 0;
        for (int c = 0; c < kChannels; ++c) {
            d.hit_ready[c] = 1;
            d.calibration_ready[c] = 1;
            d.table_request[c] = 0;
        }
        apply_settings();
        for (int i = 0; i < 40; ++i) step();
        d.rst_tdc_n = 1;
        d.rst_evt_n = 1;
        for (int i = 0; i < 40; ++i) step();
    }

    void run_until(int64_t tdc_target) {
        while (tdc_count < tdc_target) step();
    }
};

}  // namespace

int main(int argc, char** argv) {
    uint64_t seed = 1;
    int triggers = 2000;
    int offset = 600;
    bool stress = false;
    bool rated = false;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg.rfind("--seed=", 0) == 0) seed = std::stoull(arg.substr(7));
        else if (arg.rfind("--triggers=", 0) == 0) triggers = std::stoi(arg.substr(11));
        else if (arg.rfind("--offset=", 0) == 0) offset = std::stoi(arg.substr(9));
        else if (arg == "--stress") stress = true;
        else if (arg == "--rated") stress = rated = true;
    }

    Bench bench(seed);
    bench.offset = offset;
    bench.stress = stress;
    bench.rated = rated;
    if (stress) bench.hit_rate = 0.034;
    bench.reset();
    bench.check_power_up();
    bench.fill_table();
    bench.new_settings();
    while ((!bench.table_jobs.empty() || !bench.table_idle()) && bench.tdc_count < 200000) bench.step();
    if (!bench.table_jobs.empty() || !bench.table_idle()) {
        std::printf("FAIL model_compare: table not written, %zu jobs left\n", bench.table_jobs.size());
        return 1;
    }
    bench.schedule_triggers(triggers);

    while (!bench.scheduled.empty() || !bench.all_released_empty()) {
        bench.step();
        if (bench.tdc_count > bench.end_of_traffic + 200000) {
            size_t left = bench.scheduled.size();
            for (const auto& r : bench.released) left = std::max(left, bench.scheduled.size() + r.size());
            bench.fail("timed out with " + std::to_string(left) + " triggers left");
            break;
        }
    }

    // Drain: with no triggers every word must be freed and every marker forwarded
    bench.traffic = false;
    if (stress && bench.max_occupancy > 256) bench.fail("latency buffer above half full under stress");
    bench.run_until(bench.tdc_count + 3000);
    if (!bench.due.empty()) bench.fail("front end stand-in still holds words");
    for (int c = 0; c < kChannels; ++c)
        if (bench.top->write_pointer[c] != bench.top->free_pointer[c])
            bench.fail("channel " + std::to_string(c) + " buffer not drained without triggers");

    std::vector<uint32_t> want_forwarded;
    int64_t last_inject = INT64_MIN / 2;
    for (const be::RawWord& w : bench.history) {
        int code = be::raw_lead(w.raw);
        if (code >= 0xC0) {
            want_forwarded.push_back(w.raw);
            if (code == 0xF0) last_inject = w.sample;
        } else if (w.sample - last_inject >= 2 && w.sample - last_inject <= 10) {
            want_forwarded.push_back(w.raw);
        }
    }
    for (int c = 0; c < kChannels; ++c)
        if (want_forwarded != bench.forwarded[c])
            bench.fail("channel " + std::to_string(c) + " calibration stream: " +
                       std::to_string(bench.forwarded[c].size()) + " words, expected " +
                       std::to_string(want_forwarded.size()));

    // Free rate: hold the horizon, write a block of words, then let it go
    bench.offset = 3000;
    int64_t block_start = bench.tdc_count;
    for (int i = 0; i < 400; ++i) bench.add(block_start + i, block_start + i, Bench::hit_word(block_start + i, 10, 20, 1));
    bench.run_until(block_start + 420);
    bench.offset = 0;
    int64_t start_cycles = bench.evt_cycles;
    uint32_t start_free = bench.top->free_pointer[0];
    while (bench.top->write_pointer[0] != bench.top->free_pointer[0] && bench.evt_cycles - start_cycles < 100000)
        bench.step();
    double rate = double((bench.top->free_pointer[0] - start_free) & 0x3FF) / double(bench.evt_cycles - start_cycles);
    if (bench.top->write_pointer[0] != bench.top->free_pointer[0]) bench.fail("free-rate block not drained");
    if (rate < 0.15) bench.fail("free side below 0.15 words per cycle");

    for (int c = 0; c < kChannels; ++c)
        if (bench.top->buffer_double_errors[c] != 0 || bench.top->table_double_errors[c] != 0)
            bench.fail("channel " + std::to_string(c) + " unexpected double errors");

    std::printf("model_compare seed %llu offset %d: %d triggers, %d channel windows with words, %d words "
                "compared on %d channels, %d flagged, %zu forwarded, %d table reads, largest occupancy %d, "
                "longest entry wait %lld cycles, %d retired late, %d late flags, free rate %.3f words/cycle, "
                "%d errors\n",
                static_cast<unsigned long long>(seed), offset, bench.triggers_done, bench.windows_with_hits,
                bench.hits_compared, kChannels, bench.flags_seen, bench.forwarded[0].size(), bench.table_reads,
                bench.max_occupancy, static_cast<long long>(bench.longest_entry_wait), bench.late_retired,
                bench.late_flags, rate, bench.errors);
    if (bench.errors != 0 || bench.triggers_done != triggers || bench.hits_compared == 0) {
        std::printf("FAIL model_compare\n");
        return 1;
    }
    std::printf("PASS model_compare\n");
    return 0;
}
