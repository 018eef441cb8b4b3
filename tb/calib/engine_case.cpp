// Calibration word streams and expected engine results for the density_engine testbench
#include "bergamot/run.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <limits>
#include <memory>
#include <set>
#include <string>
#include <vector>

using namespace bergamot::front;

namespace {

constexpr int kChannelsPerEngine = 8;
constexpr int kWindowBefore = 8;
constexpr int kWindowAfter = 12;
constexpr double kPhysicsLookBackPs = 40000.0;
constexpr int kJudgeAgeFirst = 16;
constexpr int kJudgeAgeLast = 1023;

// same seed as the calibration bench of the model
uint16_t lfsr_seed(int channel)
{
    const uint16_t seed = static_cast<uint16_t>(0xACE1u ^ (static_cast<unsigned>(channel) * 0x9E37u));
    return seed ? seed : 0xACE1;
}

struct Settings {
    Corner corner = Corner::typical;
    uint64_t seed = 1;
    int engine = 0;
    int first = 0, last = 0;                 // global channels, first is element 0
    int m_log2 = 12;
    double rate_hz = 4.0e6;
    std::set<int> commensurate;
    std::string out;
};

CalibrationConfig channel_config(const Settings& settings, int channel)
{
    CalibrationConfig config;
    config.corner = settings.corner;
    config.seed = settings.seed;
    config.clocks.seed = settings.seed;
    config.channel = channel;
    config.engine.m_log2 = settings.m_log2;
    config.physics_rate_hz = settings.rate_hz;
    config.clocks.commensurate = settings.commensurate.count(channel) != 0;
    return config;
}

// The model's calibration bench, rebuilt from its public parts: one channel with its
// own line, clocks, physics, pulser and front end. Each injection runs samples k_t - 8
// to k_t + 12 only.
class Channel {
public:
    explicit Channel(const CalibrationConfig& config)
        : line_(make_taps(config.seed, config.channel, config.corner)), tdc_(config.clocks),
          physics_(config.clocks, physics_config(config), config.shape, config.channel),
          pulser_(config.clocks, config.engine.pulser_base, config.engine.pulser_mask, lfsr_seed(config.channel))
    {
        line_.set_temperature(config.temperature_c);
    }

    static PhysicsConfig physics_config(const CalibrationConfig& config)
    {
        PhysicsConfig physics = config.physics;
        physics.rate_hz = config.physics_rate_hz;
        return physics;
    }

    // words of the next histogram injection's window
    std::vector<Word> next(int64_t& toggle_sample) { return inject(pulser_.next(), toggle_sample); }

    std::vector<Word> inject(const Injection& injection, int64_t& toggle_sample)
    {
        toggle_sample = injection.toggle_sample;
        last_cycle_ = injection.fire_cycle;
        const int64_t k_first = toggle_sample - kWindowBefore;
        const int64_t k_last = toggle_sample + kWindowAfter;
        line_.clear();
        for (const auto& interval : physics_.intervals(tdc_.sample_time(k_first) - kPhysicsLookBackPs,
                                                       tdc_.sample_time(k_last) + 1000.0))
            line_.add_pulse(interval.rise_ps, interval.fall_ps);
        line_.add_pulse(injection.rise_ps, injection.fall_ps);
        front_.resume();
        std::vector<Word> words;
        run_samples(line_, front_, tdc_, k_first, k_last, toggle_sample, words);
        return words;
    }

    int64_t last_cycle() const { return last_cycle_; }

private:
    LineChannel line_;
    TdcClock tdc_;
    PhysicsSource physics_;
    Pulser pulser_;
    FrontEndChannel front_;
    int64_t last_cycle_ = 0;
};

int64_t lead_sample(const Word& word)
{
    return word.sample - ((word.sample - word_sample(word.raw)) & 0x7FF);
}

// The matcher passes markers and the words whose leading sample lies in an injection span.
bool passed_by_matcher(const Word& word, int64_t toggle_sample)
{
    if (is_marker(word.raw)) return true;
    const int64_t lead = lead_sample(word);
    return lead >= toggle_sample + kSpanFirst && lead <= toggle_sample + kSpanLast;
}

struct Write {
    int address;
    int data;
};

// Drives a ChannelEngine by the judging rule of the RTL ports: a pending injection is
// judged by the next injection marker or by a word aged 16 to 1023, never by time. Each
// marker carries whether its injection may count into the histogram, and the engine
// gets that flag just before the injection is judged. The follower also tracks the
// period blocks, because the RTL writes both banks' scales at every completed block and
// the model keeps only the latest scales. It keeps each bank's P_cal and the active bank
// itself, because both outlive an evt reset and the model's engine does not.
class Follower {
public:
    explicit Follower(const EngineSettings& settings) : settings_(settings), engine_(settings)
    {
        calibration_sum_.fill(2u * kPeriodBlock * static_cast<uint32_t>(settings.nominal_period));
        rise_sum_ = fall_sum_ = kPeriodBlock * static_cast<uint32_t>(settings.nominal_period);
    }

    // returns true when this word finished a histogram
    bool take(const Word& word, bool counts)
    {
        const uint64_t judged_before = total_judged();
        const TableStatus status_before = engine_.status();
        const std::array<uint32_t, 2> calibration_sum = calibration_sum_;
        const int type = word_code(word.raw);
        const int age = (word_sample(word.raw) - toggle_) & 0x7FF;
        const bool pending = marker_seen_ && !engine_.last_judged();

        if (type != kMarkerInjection && pending && age >= kJudgeAgeFirst && age <= kJudgeAgeLast) {
            engine_.set_histogram_enabled(pending_counts_);
            engine_.advance(std::numeric_limits<int64_t>::max() / 2);
            settle(judged_before, calibration_sum);
            return conclude(status_before);
        }

        if (type == kMarkerInjection) {
            // the marker judges the pending injection before it becomes pending itself
            engine_.set_histogram_enabled(pending_counts_);
            engine_.consume(word);
            settle(judged_before, calibration_sum);
            marker_seen_ = true;
            pending_counts_ = counts;
            toggle_ = word_sample(word.raw);
            hit_seen_ = false;
            rise_periods_.fill(0);
            fall_periods_.fill(0);
            return conclude(status_before);
        }

        if (pending && age >= kSpanFirst && age <= kSpanLast) {
            if (type == kMarkerPeriod) {
                const uint32_t payload = word_payload(word.raw);
                ((payload & 2u) ? fall_periods_ : rise_periods_)[static_cast<size_t>(age)] =
                    static_cast<int>(payload >> 2);
            } else if (type < 0xC0 && !hit_seen_) {
                hit_seen_ = true;
                hit_ = word.raw;
            }
        }
        engine_.consume(word);
        return false;
    }

    // gate_enable rises with this channel
    void start_histogram() { engine_.clear_histograms(); }

    // evt reset: the engine starts as after power-up, except for P_cal and the banks
    void restart()
    {
        engine_ = ChannelEngine(settings_);
        marker_seen_ = false;
        pending_counts_ = false;
        hit_seen_ = false;
        rise_accumulator_ = fall_accumulator_ = 0;
        rise_count_ = fall_count_ = 0;
        rise_sum_ = fall_sum_ = kPeriodBlock * static_cast<uint32_t>(settings_.nominal_period);
    }

    int bank() const { return bank_; }
    uint16_t scale(int bank) const { return period_scale(calibration_sum_[static_cast<size_t>(bank)], rise_sum_ + fall_sum_); }
    const ChannelEngine& engine() const { return engine_; }
    const std::vector<int>& verdicts() const { return verdicts_; }
    const std::vector<Write>& scale_writes() const { return scale_writes_; }
    int blocks() const { return blocks_; }

private:
    uint64_t total_judged() const
    {
        uint64_t total = 0;
        for (uint64_t count : engine_.verdicts()) total += count;
        return total;
    }

    // A built table goes into the bank that is not active, and P_cal follows
    bool conclude(TableStatus status_before)
    {
        if (status_before != TableStatus::collecting || engine_.status() == TableStatus::collecting) return false;
        if (engine_.status() == TableStatus::built) {
            bank_ = 1 - bank_;
            calibration_sum_[static_cast<size_t>(bank_)] = rise_sum_ + fall_sum_;
        }
        return true;
    }

    void settle(uint64_t judged_before, const std::array<uint32_t, 2>& calibration_sum)
    {
        if (total_judged() == judged_before) return;
        if (total_judged() != judged_before + 1) fail("more than one judgement from one word");
        const Verdict verdict = engine_.last_verdict();
        verdicts_.push_back(static_cast<int>(verdict));
        if (verdict != Verdict::accepted) return;

        const int lead_age = (word_sample(hit_) - toggle_) & 0x7FF;
        const int trail_age = lead_age + word_tot(hit_);
        const int rise = lead_age + 1 <= kSpanLast ? rise_periods_[static_cast<size_t>(lead_age + 1)] : 0;
        const int fall = trail_age + 1 <= kSpanLast ? fall_periods_[static_cast<size_t>(trail_age + 1)] : 0;
        if (rise) add_period(false, rise, calibration_sum);
        if (fall) add_period(true, fall, calibration_sum);
        if (rise_sum_ != engine_.rise_period_sum() || fall_sum_ != engine_.fall_period_sum())
            fail("period blocks followed wrongly");
    }

    void add_period(bool falling, int period, const std::array<uint32_t, 2>& calibration_sum)
    {
        uint32_t& accumulator = falling ? fall_accumulator_ : rise_accumulator_;
        int& count = falling ? fall_count_ : rise_count_;
        accumulator += static_cast<uint32_t>(period);
        if (++count < kPeriodBlock) return;
        (falling ? fall_sum_ : rise_sum_) = accumulator;
        accumulator = 0;
        count = 0;
        ++blocks_;
        for (int bank = 0; bank < 2; ++bank) {
            const uint16_t scale = period_scale(calibration_sum[bank], rise_sum_ + fall_sum_);
            scale_writes_.push_back({(bank << 9) | 199, scale & 0xFFF});
            scale_writes_.push_back({(bank << 9) | 200, scale >> 12});
        }
    }

    [[noreturn]] static void fail(const char* what)
    {
        std::fprintf(stderr, "engine_case: %s\n", what);
        std::exit(2);
    }

    EngineSettings settings_;
    ChannelEngine engine_;
    std::array<uint32_t, 2> calibration_sum_{};
    int bank_ = 0;
    bool marker_seen_ = false;
    bool pending_counts_ = false;
    int toggle_ = 0;
    bool hit_seen_ = false;
    uint32_t hit_ = 0;
    std::array<int, 16> rise_periods_{}, fall_periods_{};
    uint32_t rise_accumulator_ = 0, fall_accumulator_ = 0;
    int rise_count_ = 0, fall_count_ = 0;
    uint32_t rise_sum_ = 0, fall_sum_ = 0;
    int blocks_ = 0;
    std::vector<int> verdicts_;
    std::vector<Write> scale_writes_;
};

// One histogram of one channel as the engine should finish it
struct Finish {
    TableStatus status;
    FlatnessResult flatness;
    int bank = -1;                           // bank written when built
    Table rise{}, fall{};
    uint16_t scale = 0;
    int64_t injections = 0;
    bool commensurate = false;
};

struct Element {
    int channel = 0;
    CalibrationConfig config;
    std::unique_ptr<Channel> bench;
    std::unique_ptr<Follower> follower;
    std::vector<Finish> finishes;
    int64_t burst_injections = 0;
};

constexpr int kStreamBurst = 1;              // stream flags
constexpr int kStreamGate = 2;
constexpr int kStreamReset = 4;

bool parse_range(const std::string& text, int& first, int& last)
{
    char* end = nullptr;
    first = static_cast<int>(std::strtol(text.c_str(), &end, 10));
    if (*end == '\0') { last = first; return true; }
    if (*end != '-') return false;
    last = static_cast<int>(std::strtol(end + 1, &end, 10));
    return *end == '\0' && last >= first;
}

int usage()
{
    std::fprintf(stderr,
                 "usage: engine_case --engine E --channels FIRST-LAST --out PREFIX [--corner C] [--seed N]\n"
                 "                   [--m LOG2] [--rate HZ] [--tables N] [--commensurate CHANNEL ...]\n"
                 "                   [--commensurate-table T ...] [--burst-every N] [--burst-length N]\n"
                 "                   [--reset-in-table T --reset-after INJECTIONS]\n");
    return 2;
}

} // namespace

int main(int argc, char** argv)
{
    Settings settings;
    std::string channels;
    int tables = 0;
    std::set<int> commensurate_tables;
    int64_t burst_every = 0;
    int burst_length = 0;
    int reset_table = -1;
    int64_t reset_after = 0;
    for (int i = 1; i < argc; ++i) {
        const std::string key = argv[i];
        if (i + 1 >= argc) return usage();
        const std::string value = argv[++i];
        if (key == "--engine") settings.engine = std::atoi(value.c_str());
        else if (key == "--channels") channels = value;
        else if (key == "--out") settings.out = value;
        else if (key == "--seed") settings.seed = std::strtoull(value.c_str(), nullptr, 10);
        else if (key == "--m") settings.m_log2 = std::atoi(value.c_str());
        else if (key == "--rate") settings.rate_hz = std::strtod(value.c_str(), nullptr);
        else if (key == "--tables") tables = std::atoi(value.c_str());
        else if (key == "--commensurate") settings.commensurate.insert(std::atoi(value.c_str()));
        else if (key == "--commensurate-table") commensurate_tables.insert(std::atoi(value.c_str()));
        else if (key == "--burst-every") burst_every = std::atoll(value.c_str());
        else if (key == "--burst-length") burst_length = std::atoi(value.c_str());
        else if (key == "--reset-in-table") reset_table = std::atoi(value.c_str());
        else if (key == "--reset-after") reset_after = std::atoll(value.c_str());
        else if (key == "--corner") {
            if (!parse_corner(value, settings.corner)) return usage();
        } else return usage();
    }
    if (settings.out.empty() || !parse_range(channels, settings.first, settings.last)) return usage();
    const int count = settings.last - settings.first + 1;
    if (tables == 0) tables = count;
    if (settings.first != settings.engine * kChannelsPerEngine || settings.last / kChannelsPerEngine != settings.engine) {
        std::fprintf(stderr, "engine_case: the channels must start at the engine's channel 0 and stay in it\n");
        return 2;
    }
    // the engine goes on to the next of its eight channels after every histogram
    const int rounds_unbroken = reset_table >= 0 ? std::max(reset_table, tables - reset_table - 1) : tables;
    if (rounds_unbroken > count && count != kChannelsPerEngine) {
        std::fprintf(stderr, "engine_case: more tables than channels needs all eight channels\n");
        return 2;
    }
    if (reset_table >= 0 && (reset_after <= 0 || burst_length <= 0)) {
        std::fprintf(stderr, "engine_case: a reset needs --reset-after and --burst-length\n");
        return 2;
    }
    if (settings.m_log2 < 12 || settings.m_log2 > 20) {
        std::fprintf(stderr, "engine_case: --m must be 12 to 20\n");
        return 2;
    }

    const std::string stream_path = settings.out + ".stream";
    const std::string expect_path = settings.out + ".expect";
    FILE* stream = std::fopen(stream_path.c_str(), "w");
    FILE* expect = std::fopen(expect_path.c_str(), "w");
    if (!stream || !expect) {
        std::fprintf(stderr, "engine_case: cannot write %s\n", settings.out.c_str());
        return 2;
    }

    std::string command = "engine_case";
    for (int i = 1; i < argc; ++i) command += std::string(" ") + argv[i];
    std::fprintf(stream, "# generated by tb/calib/engine_case.cpp: %s\n", command.c_str());
    std::fprintf(stream, "# element, raw word, sample written, flags (1 burst, 2 wait for the gate, 4 evt reset before)\n");
    std::fprintf(expect, "# generated by tb/calib/engine_case.cpp: %s\n", command.c_str());
    std::fprintf(expect, "m %d\n", settings.m_log2);

    std::vector<Element> elements(static_cast<size_t>(count));
    for (int element = 0; element < count; ++element) {
        Element& e = elements[static_cast<size_t>(element)];
        e.channel = settings.first + element;
        e.config = channel_config(settings, e.channel);
        e.bench = std::make_unique<Channel>(e.config);
        e.follower = std::make_unique<Follower>(e.config.engine);
    }
    int64_t words = 0;
    int reset_flag = 0;

    // returns true when the word finished its channel's histogram
    auto emit = [&](int element, const Word& word, int flags) {
        flags |= reset_flag;
        reset_flag = 0;
        std::fprintf(stream, "%d %08x %lld %d\n", element, word.raw, static_cast<long long>(word.sample), flags);
        ++words;
        return elements[static_cast<size_t>(element)].follower->take(word, (flags & kStreamBurst) == 0);
    };

    auto record_finish = [&](int element, int64_t injections, bool commensurate) {
        Element& e = elements[static_cast<size_t>(element)];
        const ChannelEngine& engine = e.follower->engine();
        Finish finish{engine.status(), engine.last_flatness()};
        finish.injections = injections;
        finish.commensurate = commensurate;
        if (finish.status == TableStatus::built) {
            finish.bank = e.follower->bank();
            finish.rise = engine.table(engine.active_bank(), false);
            finish.fall = engine.table(engine.active_bank(), true);
            finish.scale = e.follower->scale(finish.bank);
        }
        e.finishes.push_back(finish);
    };

    // Every engine channel in turn gets burst_length injections from its own burst pulser,
    // which starts after the channel's latest injection. No burst injection counts. A
    // burst word that finishes the histogram also ends the burst, so that no word of the
    // next channel comes between the finish and that channel's histogram start.
    auto burst = [&](int gate, bool& finished) {
        for (int element = 0; element < count && !finished; ++element) {
            Element& e = elements[static_cast<size_t>(element)];
            Pulser pulser(e.config.clocks, e.config.engine.burst_base, e.config.engine.burst_mask,
                          lfsr_seed(e.channel), e.bench->last_cycle() + (int64_t{1} << 15));
            for (int n = 0; n < burst_length && !finished; ++n) {
                int64_t toggle_sample = 0;
                const std::vector<Word> window = e.bench->inject(pulser.next(), toggle_sample);
                ++e.burst_injections;
                for (const auto& word : window) {
                    if (!passed_by_matcher(word, toggle_sample) || !emit(element, word, kStreamBurst)) continue;
                    if (element != gate) {
                        std::fprintf(stderr, "engine_case: channel %d finished outside its histogram\n", e.channel);
                        std::exit(2);
                    }
                    finished = true;
                    break;
                }
            }
        }
    };

    int64_t since_burst = 0;
    int bursts = 0;
    int gate = 0;
    for (int table = 0; table < tables; ++table) {
        Element& e = elements[static_cast<size_t>(gate)];
        const bool commensurate = commensurate_tables.count(table) != 0 || settings.commensurate.count(e.channel) != 0;
        if (commensurate != e.config.clocks.commensurate) {
            e.config.clocks.commensurate = commensurate;
            e.bench = std::make_unique<Channel>(e.config);
        }
        e.follower->start_histogram();

        const int64_t limit = table == reset_table ? reset_after : int64_t{8} << settings.m_log2;
        int64_t injections = 0;
        bool finished = false, first = true;
        while (!finished && injections < limit) {
            int64_t toggle_sample = 0;
            const std::vector<Word> window = e.bench->next(toggle_sample);
            ++injections;
            for (const auto& word : window) {
                if (!passed_by_matcher(word, toggle_sample)) continue;
                if (emit(gate, word, first ? kStreamGate : 0)) {
                    finished = true;
                    break;
                }
                first = false;
            }
            if (!finished && burst_every && ++since_burst >= burst_every) {
                burst(gate, finished);
                since_burst = 0;
                ++bursts;
            }
        }

        // After an evt reset the engine starts again from its channel 0. The first word
        // after the reset belongs to a burst, so it can be offered in the first cycle.
        if (table == reset_table && !finished) {
            for (auto& other : elements) other.follower->restart();
            reset_flag = kStreamReset;
            burst(-1, finished);
            ++bursts;
            gate = 0;
            continue;
        }
        if (!finished) {
            std::fprintf(stderr, "engine_case: table %d of channel %d did not finish in %lld injections\n", table,
                         e.channel, static_cast<long long>(limit));
            return 1;
        }
        record_finish(gate, injections, commensurate);
        gate = (gate + 1) % count;
    }

    for (int element = 0; element < count; ++element) {
        Element& e = elements[static_cast<size_t>(element)];
        const Follower& follower = *e.follower;
        for (int verdict : follower.verdicts()) std::fprintf(expect, "verdict %d %d\n", element, verdict);
        for (const auto& write : follower.scale_writes())
            std::fprintf(expect, "scale %d %03x %03x\n", element, write.address, write.data);
        for (const Finish& finish : e.finishes) {
            std::fprintf(expect, "finish %d %d %d %d %d\n", element, static_cast<int>(finish.status),
                         finish.flatness.falling ? 1 : 0, finish.flatness.code, finish.flatness.low_codes);
            if (finish.status != TableStatus::built) continue;
            for (int polarity = 0; polarity < 2; ++polarity) {
                const Table& table = polarity ? finish.fall : finish.rise;
                for (int code = 0; code < kTaps; ++code)
                    std::fprintf(expect, "build %d %03x %03x\n", element, (finish.bank << 9) | (polarity << 8) | code,
                                 table[static_cast<size_t>(code)]);
            }
            std::fprintf(expect, "build %d %03x %03x\n", element, (finish.bank << 9) | 198, 1);
            std::fprintf(expect, "build %d %03x %03x\n", element, (finish.bank << 9) | 199, finish.scale & 0xFFF);
            std::fprintf(expect, "build %d %03x %03x\n", element, (finish.bank << 9) | 200, finish.scale >> 12);
        }

        // summary for people, the testbench reads only the lines above
        std::array<uint64_t, 7> counts{};
        for (int verdict : follower.verdicts()) ++counts[static_cast<size_t>(verdict)];
        std::printf("channel %d (engine %d element %d)  judged %zu  burst injections %lld  blocks %d\n", e.channel,
                    settings.engine, element, follower.verdicts().size(), static_cast<long long>(e.burst_injections),
                    follower.blocks());
        for (const Finish& finish : e.finishes)
            std::printf("  %s%s after %lld injections, %s code %d, %d low codes%s\n", table_status_name(finish.status),
                        finish.commensurate ? " (commensurate pulser)" : "", static_cast<long long>(finish.injections),
                        finish.flatness.falling ? "trailing" : "leading", finish.flatness.code,
                        finish.flatness.low_codes,
                        finish.bank >= 0 ? (finish.bank ? ", bank 1" : ", bank 0") : "");
        std::printf("  verdicts");
        for (size_t v = 0; v < counts.size(); ++v)
            std::printf("  %s %llu", verdict_name(static_cast<Verdict>(v)), static_cast<unsigned long long>(counts[v]));
        std::printf("\n");
    }
    std::printf("%lld words, %d bursts\n", static_cast<long long>(words), bursts);
    std::fclose(stream);
    std::fclose(expect);
    return 0;
}
