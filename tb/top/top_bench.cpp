// Testbench of bergamot_top on its pins, against the reference model
#include "Vtop_bench.h"
#include "Vtop_bench__Dpi.h"
#include "Vtop_bench__Syms.h"
#include "Vtop_bench___024root.h"
#include "verilated.h"

#include "bergamot/backend.h"
#include "bergamot/clocks.h"
#include "bergamot/frontend.h"
#include "bergamot/line.h"
#include "bergamot/pulse.h"
#include "bergamot/taps.h"

#include "daq_model.h"
#include "daq_packet.h"
#include "rgmii_phy.h"
#include "tb_case.h"
#include "tb_words.h"

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

namespace be = bergamot::backend;
namespace fe = bergamot::front;

namespace {

constexpr int kChannels = 32;
constexpr double kTwoPi = 6.283185307179586;

// register map of doc/registers.rst
enum Address : uint16_t {
    kId = 0x0000, kVersion = 0x0001, kStatus = 0x0002, kScratch = 0x0003, kRefused = 0x0005,
    kClockSettle = 0x0011, kClockStatus = 0x0012, kLostTriggers = 0x0013, kCalibration = 0x0015,
    kMatchOffset = 0x0020, kMatchWidth = 0x0021, kMatchWiden = 0x0022, kActiveBankLow = 0x0030,
    kTableSelect = 0x0038, kTableData = 0x0039, kTableCommand = 0x003A,
    kEvtStatus = 0x0080, kTdcStatus = 0x00C0, kTxStatus = 0x00D0, kRxStatus = 0x00E0, kLinkStatus = 0x00F0,
};
constexpr uint32_t kBusy = 1u << 31;
constexpr uint32_t kRefusedBit = 1u << 2;

// The register port ignores requests for QUIET_CYCLES reg cycles (100 ms) after a reg
// reset. We load its counter close to the end instead of simulating that time.
constexpr uint32_t kQuietCycles = 5'000'000;

// pulses of one phase after the bunch edge and one width on this channel
constexpr int kBandChannel = 5;
constexpr double kBandPhasePs = 3300.0;
constexpr double kBandWidthPs = 9000.0;

struct Settings {
    uint64_t seed = 5;
    // Half the rated hit rate. At 4 MHz a few triggers of a 100 us run are retired for
    // lying beyond the reach (DR38), which the system cases already show.
    double hit_rate_hz = 2e6;
    double trigger_rate_hz = 300e3;
    double traffic_ps = 100e6;
    int64_t tdc_start_ps = 195'000'000;    // machine clock held until the SDRAM is nearly up
    int64_t limit_ps = 1'500'000'000;
    be::MatchConfig match{520, 14, 2, 5};
    uint32_t active_bank = 0x0000'1008;    // channels 3 and 12 on bank 1
    uint32_t settle_cycles = 250;
    bool trace = false;
};

struct ModelTrigger {
    int64_t rise_ps = 0;
    int64_t stamp = -1;
};

struct TableWord {
    int channel;
    int address;
    uint32_t data;
};

daq::Operation read_op(uint16_t address) { return {1, 0, address, 0}; }
daq::Operation write_op(uint16_t address, uint32_t data) { return {2, 0, address, data}; }

class Bench {
public:
    explicit Bench(const Settings& settings);
    int run();

    // taps of top_bench.sv
    void tdc_edge(double t_ps, uint32_t count, bool aligned, bool live);
    void raw_word(int channel, uint32_t raw);
    void ring_write(uint64_t word);

private:
    using Reply = std::vector<daq::Operation>;
    struct Request {
        std::vector<daq::Operation> operations;
        std::function<void(const Reply&)> done;
    };
    struct TableAccess {
        TableWord word;
        bool write;
        std::function<void(uint32_t, uint32_t)> done;
    };
    struct Step {
        const char* name;
        int64_t budget_ps;
        std::function<bool(int64_t, bool)> run;
    };

    // driven clocks
    int64_t oscillator_edge(int64_t n) const
    {
        const double nominal = static_cast<double>(n) * 20000.0 / (1.0 + 23e-6);
        return 2000 + std::llround(nominal + 400.0 * std::sin(kTwoPi * nominal / 65e6 + wander_phase_));
    }
    int64_t rxc_edge(int64_t n) const { return 1700 + std::llround(static_cast<double>(n) * 4000.0 / (1.0 - 41e-6)); }
    int64_t machine_edge(int64_t n) const
    {
        // rising with tdc sample 3m of the clock model, falling between samples 3m + 1 and 3m + 2
        const int64_t m = n / 2;
        if (n % 2 == 0) return std::llround(tdc_->sample_time(3 * m));
        return std::llround((tdc_->sample_time(3 * m + 1) + tdc_->sample_time(3 * m + 2)) / 2.0);
    }

    void plan_tables();
    void start_traffic(int64_t now, double duration_ps, bool hits, size_t most_triggers = SIZE_MAX,
                       const std::vector<int>& window_channels = {});
    void drive(int64_t now);
    void poll_link(int64_t now);

    void request(std::vector<daq::Operation> operations, std::function<void(const Reply&)> done)
    {
        requests_.push_back({std::move(operations), std::move(done)});
    }
    bool host_idle() const { return requests_.empty() && !outstanding_; }
    void poll_host(int64_t now);
    void table_access(const TableWord& word, bool write, std::function<void(uint32_t, uint32_t)> done)
    {
        table_queue_.push_back({word, write, std::move(done)});
    }
    void pump_tables();
    void read_channel_status(std::function<void(const std::vector<uint32_t>&)> done);

    void build_script();
    void poll_script(int64_t now);
    void fail_step(const char* what)
    {
        checks_.check(false, "%s", what);
        aborted_ = true;
    }
    void finish();

    Settings settings_;
    tb::Checks checks_;
    fe::ClockConfig clocks_;
    std::unique_ptr<fe::TdcClock> tdc_;
    std::mt19937_64 random_;
    double wander_phase_ = 0.0;

    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vtop_bench> dut_;

    // pins
    int64_t oscillator_n_ = 1, rxc_n_ = 1, machine_n_ = -1;
    std::vector<std::pair<int64_t, int>> pin_changes_;    // channel in bits 7:0 (32 the trigger), level in bit 8
    size_t pin_index_ = 0;
    uint32_t hit_levels_ = 0;
    bool txc_level_ = false;

    // link and register host
    rgmii::RgmiiPhy phy_;
    daq::Endpoint host_{{0x02, 0x00, 0x00, 0x00, 0x00, 0x20}, 0xC0A86401, 40000};
    daq::Endpoint board_{{0x02, 0x00, 0x00, 0x00, 0x00, 0x10}, 0xC0A8640A, 50000};
    daq::DaqModel daq_{host_, board_, 0x7A11};
    long board_bad_frames_ = 0, stray_replies_ = 0;
    std::deque<Request> requests_;
    bool outstanding_ = false, session_open_ = false;
    int64_t sent_at_ = 0, opened_at_ = -1;
    uint32_t session_ = 0x5E550001;
    uint16_t sequence_ = 1;

    // script
    std::vector<Step> steps_;
    size_t step_index_ = 0;
    int64_t step_started_ = -1;
    bool aborted_ = false, done_ = false, largest_repeated_ = false;
    int pending_ = 0;

    // reference front end
    std::vector<fe::LineChannel> reference_line_;
    std::vector<fe::FrontEndChannel> reference_;
    std::vector<std::vector<uint32_t>> rtl_words_, model_words_;
    std::array<std::vector<be::RawWord>, kChannels> model_raw_;
    bool reference_live_ = false;
    double previous_edge_ps_ = 0.0;
    long tdc_edges_ = 0, machine_edges_checked_ = 0, phase_errors_ = 0, early_words_ = 0;

    // traffic
    std::vector<ModelTrigger> triggers_;
    size_t trigger_index_ = 0, plant_trigger_ = SIZE_MAX;
    int64_t last_trigger_ps_ = 0;
    long pulses_ = 0;

    // tables as the model holds them, and the words the run writes
    std::array<be::TableRam, kChannels> tables_, tables_before_plant_;
    std::vector<TableWord> table_writes_;
    std::array<int, 4> band_{};    // leading and trailing codes of the band channel
    std::deque<TableAccess> table_queue_;
    bool table_batch_ = false;
    long table_reads_ = 0, table_bus_errors_ = 0, table_repeats_ = 0;

    uint8_t clock_epoch_ = 0;
    std::vector<uint64_t> ring_current_;
    std::vector<std::vector<uint64_t>> ring_events_;
    long broken_ring_events_ = 0;
};

Bench* bench = nullptr;

Bench::Bench(const Settings& settings) : settings_(settings), checks_("top_bench")
{
    clocks_.seed = settings.seed;
    clocks_.machine_drift_period_s = 40e-6;
    tdc_ = std::make_unique<fe::TdcClock>(clocks_);
    random_.seed(settings.seed * 7919u + 17u);
    wander_phase_ = std::uniform_real_distribution<double>(0.0, kTwoPi)(random_);

    // the RTL's line model and our own copy with the same taps
    bergamot_line_setup(settings.seed, 1, kChannels);
    bergamot_line_set_temperature(fe::kReferenceTemperatureC);
    for (int channel = 0; channel < kChannels; ++channel) {
        reference_line_.emplace_back(fe::make_taps(settings.seed, channel, fe::Corner::typical));
        reference_line_.back().set_temperature(fe::kReferenceTemperatureC);
    }
    reference_.resize(kChannels);
    rtl_words_.resize(kChannels);
    model_words_.resize(kChannels);
    plan_tables();
}

// ---------------------------------------------------------------------------
// Taps

void Bench::tdc_edge(double t_ps, uint32_t count, bool aligned, bool live)
{
    ++tdc_edges_;
    if (live) {
        if (!reference_live_) {
            for (auto& channel : reference_) channel.reset();
            reference_live_ = true;
        }
        std::vector<fe::Word> out;
        fe::SampleVector vector{};
        for (int channel = 0; channel < kChannels; ++channel) {
            reference_line_[channel].sample(t_ps, vector.data());
            out.clear();
            reference_[channel].step(count, vector, false, out);
            for (const auto& word : out) {
                const int64_t now = count;
                model_words_[channel].push_back(word.raw);
                model_raw_[channel].push_back({now - ((now - static_cast<int64_t>(word.raw >> 18)) & 0x7FF), word.raw});
            }
        }
    }

    // the tdc edge that meets a rising machine-clock edge leaves C mod 3 = 0
    if (aligned && machine_n_ >= 0) {
        const int64_t m = std::llround(t_ps / fe::kBunchPs);
        if (std::fabs(tdc_->sample_time(3 * m) - t_ps) < 1000.0) {
            ++machine_edges_checked_;
            if (count % 3 != 0) ++phase_errors_;
        }
    }

    // a trigger is stamped with the count after the first tdc edge that follows it
    while (trigger_index_ < triggers_.size() && triggers_[trigger_index_].rise_ps < t_ps) {
        ModelTrigger& trigger = triggers_[trigger_index_++];
        if (trigger.rise_ps >= previous_edge_ps_ && live) trigger.stamp = count;
    }
    previous_edge_ps_ = t_ps;
}

void Bench::raw_word(int channel, uint32_t raw)
{
    rtl_words_[channel].push_back(raw);
    if (!reference_live_) ++early_words_;
}

void Bench::ring_write(uint64_t word)
{
    const int tag = static_cast<int>(word >> 60);
    if (tag == 0xA) {
        if (!ring_current_.empty()) ++broken_ring_events_;
        ring_current_.clear();
    }
    ring_current_.push_back(word);
    if (tag == 0xE) {
        ring_events_.push_back(ring_current_);
        ring_current_.clear();
    }
}

// ---------------------------------------------------------------------------
// Tables

void Bench::plan_tables()
{
    // One channel of every lookup group, each in another place of its group, gets its
    // walk coefficients, calibrated flag and period scale of bank 0. Channel 12 gets the
    // period scale of bank 1. The pulses of the band channel all have one phase and
    // width, so its edges fall on a few codes, and those codes are loaded too. Its
    // period scale then shows in every one of its hit words.
    for (int channel : {0, 5, 10, 15, 16, 21, 26, 31}) {
        be::TableRam table;
        table.set_walk(900 + 23 * channel, -36700 + 157 * channel, 28500 - 91 * channel);
        table.set_calibrated(0, true);
        table.set_period_scale(0, static_cast<uint16_t>(0x8000 - 96 * 16 + 96 * channel));
        for (int code = 192; code <= 200; ++code) {
            const int address = be::TableRam::address(0, 0, code);
            table_writes_.push_back({channel, address, table.read(address)});
        }
        if (channel != kBandChannel) continue;

        // the codes of forty such pulses, and three more on either side
        fe::LineChannel line(fe::make_taps(settings_.seed, channel, fe::Corner::typical));
        line.set_temperature(fe::kReferenceTemperatureC);
        for (int64_t bunch = 1000; bunch < 1040; ++bunch) {
            const double rise = tdc_->sample_time(3 * bunch) + kBandPhasePs;
            line.add_pulse(rise, rise + kBandWidthPs);
        }
        fe::FrontEndChannel front;
        std::vector<fe::Word> out;
        for (int64_t k = 2990; k < 3130; ++k) {
            fe::SampleVector vector{};
            line.sample(tdc_->sample_time(k), vector.data());
            front.step(k, vector, false, out);
        }
        band_ = {255, 0, 255, 0};
        for (const auto& word : out) {
            const int lead = (word.raw >> 10) & 0xFF, trail = (word.raw >> 2) & 0xFF;
            band_ = {std::min(band_[0], lead - 3), std::max(band_[1], lead + 3), std::min(band_[2], trail - 3),
                     std::max(band_[3], trail + 3)};
        }
        table.set_uniform(0, 155);
        for (int polarity = 0; polarity < 2; ++polarity)
            for (int code = std::max(1, band_[2 * polarity]); code <= std::min(191, band_[2 * polarity + 1]); ++code) {
                const int address = be::TableRam::address(0, polarity, code);
                table_writes_.push_back({channel, address, table.read(address)});
            }
    }
    table_writes_.push_back({12, be::TableRam::address(1, 0, 199), 0xA5C});
    table_writes_.push_back({12, be::TableRam::address(1, 0, 200), 0x7});
}

// Table accesses go three to a register request. Each is checked by a read of
// TABLE_COMMAND between its TABLE_SELECT and its TABLE_DATA, two operations after the
// command before it, and the batch counts only when every such read, and the one
// after the last access, finds BUSY clear. A command written while BUSY is set is
// ignored, and the end of any access, a write too, overwrites TABLE_DATA, so
// otherwise the whole batch is repeated. done gets TABLE_COMMAND after the access
// and, for a read, the word read.
void Bench::pump_tables()
{
    if (table_batch_ || table_queue_.empty()) return;
    const bool write = table_queue_.front().write;
    auto batch = std::make_shared<std::vector<TableAccess>>();
    while (!table_queue_.empty() && table_queue_.front().write == write && batch->size() < 3) {
        batch->push_back(std::move(table_queue_.front()));
        table_queue_.pop_front();
    }

    std::vector<daq::Operation> operations;
    for (const auto& access : *batch) {
        const uint32_t select =
            static_cast<uint32_t>(access.word.address) << 16 | static_cast<uint32_t>(access.word.channel);
        operations.push_back(write_op(kTableSelect, select));
        operations.push_back(read_op(kTableCommand));
        operations.push_back(write ? write_op(kTableData, access.word.data) : read_op(kTableData));
        operations.push_back(write_op(kTableCommand, write ? 1 : 0));
    }
    operations.push_back(read_op(kScratch));
    operations.push_back(read_op(kTableCommand));
    operations.push_back(read_op(kTableData));

    table_batch_ = true;
    request(operations, [this, batch](const Reply& r) {
        table_batch_ = false;
        bool idle = true;
        for (size_t i = 0; i <= batch->size(); ++i) idle = idle && !(r[4 * i + 1].data & kBusy);
        for (const auto& operation : r)
            if (operation.status != 0) ++table_bus_errors_;
        if (!idle) {
            ++table_repeats_;
            for (auto it = batch->rbegin(); it != batch->rend(); ++it) table_queue_.push_front(std::move(*it));
            return;
        }
        for (size_t i = 0; i < batch->size(); ++i) (*batch)[i].done(r[4 * i + 5].data, r[4 * i + 6].data);
    });
}

// EVT_STATUS[16 + n] of every channel, eight words to a request. A failed read shows
// as all ones.
void Bench::read_channel_status(std::function<void(const std::vector<uint32_t>&)> done)
{
    auto words = std::make_shared<std::vector<uint32_t>>();
    for (int first = 0; first < kChannels; first += 8) {
        std::vector<daq::Operation> operations;
        for (int channel = first; channel < first + 8; ++channel)
            operations.push_back(read_op(static_cast<uint16_t>(kEvtStatus + 16 + channel)));
        request(operations, [words, done](const Reply& r) {
            for (const auto& operation : r) words->push_back(operation.status == 0 ? operation.data : 0xFFFFFFFF);
            if (words->size() == kChannels) done(*words);
        });
    }
}

// ---------------------------------------------------------------------------
// Register host, one request in flight

void Bench::poll_host(int64_t now)
{
    while (!daq_.replies.empty()) {
        const daq::RegisterReply reply = daq_.replies.front();
        daq_.replies.pop_front();
        if (reply.type == 0x13 && reply.session == session_) {
            session_open_ = true;
            continue;
        }
        if (reply.type != 0x11 || !outstanding_ || reply.session != session_
            || reply.sequence != static_cast<uint16_t>(sequence_ - 1)) {
            ++stray_replies_;
            continue;
        }
        if (settings_.trace) std::printf("       %9.3f us reply %u\n", now * 1e-6, reply.sequence);
        outstanding_ = false;
        Request done = std::move(requests_.front());
        requests_.pop_front();
        if (reply.operations.size() != done.operations.size()) {
            fail_step("register reply with another number of operations");
            return;
        }
        done.done(reply.operations);
    }
    if (outstanding_ && now - sent_at_ > 200'000'000) {
        fail_step("no register reply within 200 us");
        return;
    }
    if (session_open_ && !outstanding_ && !requests_.empty()) {
        if (settings_.trace)
            std::printf("       %9.3f us request %u, %zu operations\n", now * 1e-6, sequence_,
                        requests_.front().operations.size());
        daq_.send_register(sequence_++, session_, requests_.front().operations);
        outstanding_ = true;
        sent_at_ = now;
    }
}

// ---------------------------------------------------------------------------
// Script

void Bench::build_script()
{
    const Settings& s = settings_;

    steps_.push_back({"power-up and session", 300'000'000, [this](int64_t now, bool first) {
        if (first) daq_.resync_interval_ps = 20'000'000;
        auto& quiet = dut_->rootp->top_bench__DOT__dut__DOT__network__DOT__registers__DOT__quiet;
        if (quiet > 0 && quiet < kQuietCycles - 64) quiet = kQuietCycles - 64;
        if (!dut_->phy_reset_n) return false;

        // repeated until answered, which changes nothing on the board
        if (!session_open_ && (opened_at_ < 0 || now - opened_at_ > 20'000'000)) {
            if (opened_at_ < 0) daq_.start();
            opened_at_ = now;
            daq_.send_session_open(sequence_, session_);
        }
        return session_open_;
    }});

    steps_.push_back({"identify", 100'000'000, [this](int64_t, bool first) {
        if (!first) return pending_ == 0;
        pending_ = 1;
        request({read_op(kId), read_op(kVersion), read_op(kStatus), write_op(kScratch, 0xC3A55A3C), read_op(kScratch),
                 read_op(kTdcStatus), read_op(kRefused), read_op(kEvtStatus), read_op(kEvtStatus + 6),
                 read_op(kTxStatus), read_op(kRxStatus)},
                [this](const Reply& r) {
                    checks_.check(r[0].status == 0 && r[0].data == 0x42544443, "ID reads 0x42544443: %08x", r[0].data);
                    checks_.check(r[1].status == 0 && (r[1].data & 0xFF) == kChannels && (r[1].data >> 16 & 0xFF) == 1,
                                  "VERSION names 32 channels, minor 1: %08x", r[1].data);
                    // both local PLLs locked, tdc held and in reset without its clock,
                    // evt, tx and rx configured, PHY out of reset
                    checks_.check(r[2].status == 0 && r[2].data == 0x00E0011D,
                                  "STATUS before the machine clock: %08x (want 00e0011d)", r[2].data);
                    checks_.check(r[3].status == 0 && r[4].data == 0xC3A55A3C, "SCRATCH written and read back: %08x",
                                  r[4].data);
                    checks_.check(r[5].status == 3 && r[5].data == 0 && r[6].data == 1,
                                  "TDC_STATUS refused while tdc is in reset: status %u, REFUSED %u", r[5].status,
                                  r[6].data);
                    checks_.check(r[7].data == 1 && r[9].data == 1 && r[10].data == 1,
                                  "EVT, TX and RX status windows alive: %u %u %u", r[7].data, r[9].data, r[10].data);
                    checks_.check(r[8].status == 0 && r[8].data == 0, "SDRAM still initializing: EVT_STATUS[6] %u",
                                  r[8].data);
                    pending_ = 0;
                });
        return false;
    }});

    auto flags_clear = [this](const char* when) {
        return [this, when](int64_t, bool first) {
            if (!first) return pending_ == 0;
            pending_ = 1;
            read_channel_status([this, when](const std::vector<uint32_t>& words) {
                int set = 0;
                std::string text;
                for (int channel = 0; channel < kChannels; ++channel) {
                    if (words[channel] == 0) continue;
                    char item[32];
                    std::snprintf(item, sizeof item, " %d:%08x", channel, words[channel]);
                    text += item;
                    ++set;
                }
                checks_.check(set == 0, "EVT_STATUS[16..47] clear %s: %d channels not%s", when, set, text.c_str());
                pending_ = 0;
            });
            return false;
        };
    };
    steps_.push_back({"error flags after reset", 100'000'000, flags_clear("after reset")});

    steps_.push_back({"configuration", 100'000'000, [this, &s](int64_t, bool first) {
        if (!first) return pending_ == 0;
        pending_ = 1;
        const uint32_t widen = static_cast<uint32_t>(s.match.late << 8 | s.match.early);
        // The pulser is stopped here, because this bench's model has no injections. The
        // cases with the pulser running are in the system bench.
        request({write_op(kClockSettle, s.settle_cycles), write_op(kMatchOffset, s.match.offset),
                 write_op(kMatchWidth, s.match.width), write_op(kMatchWiden, widen),
                 write_op(kActiveBankLow, s.active_bank), write_op(kCalibration, 18),
                 read_op(kClockSettle), read_op(kMatchOffset),
                 read_op(kMatchWidth), read_op(kMatchWiden), read_op(kActiveBankLow)},
                [this, &s, widen](const Reply& r) {
                    bool ok = true;
                    for (const auto& operation : r) ok = ok && operation.status == 0;
                    ok = ok && r[6].data == s.settle_cycles && r[7].data == static_cast<uint32_t>(s.match.offset)
                        && r[8].data == static_cast<uint32_t>(s.match.width) && r[9].data == widen
                        && r[10].data == s.active_bank;
                    checks_.check(ok, "configuration written and read back: settle %u, L %u, W %u, widen %03x, "
                                  "bank %08x", r[6].data, r[7].data, r[8].data, r[9].data, r[10].data);
                    pending_ = 0;
                });
        return false;
    }});

    steps_.push_back({"table writes", 400'000'000, [this](int64_t, bool first) {
        if (!first) return pending_ == 0;
        pending_ = static_cast<int>(table_writes_.size());
        auto failed = std::make_shared<long>(0);
        for (const auto& word : table_writes_) {
            tables_[word.channel].write(word.address, word.data);
            table_access(word, true, [this, failed](uint32_t command, uint32_t) {
                if (command & (kRefusedBit | 3u)) ++*failed;
                if (--pending_ > 0) return;
                checks_.check(*failed == 0 && table_bus_errors_ == 0,
                              "%zu table words written through the table port: %ld refused or in error, %ld bus "
                              "errors, %ld batches repeated", table_writes_.size(), *failed, table_bus_errors_,
                              table_repeats_);
            });
        }
        return false;
    }});

    // The machine clock starts, and the tdc domain must come out of reset through the
    // PLL lock, the supervisor's settle time and the coarse-count alignment.
    steps_.push_back({"tdc domain", 400'000'000, [this, &s](int64_t now, bool first) {
        if (first) pending_ = 0;
        if (machine_n_ < 0) {
            if (now < s.tdc_start_ps) return false;
            machine_n_ = 2 * (static_cast<int64_t>(static_cast<double>(now) / fe::kBunchPs) + 2);
        }
        if (pending_ < 0) return true;
        if (pending_ > 0 || !host_idle()) return false;
        pending_ = 1;
        request({read_op(kStatus), read_op(kClockStatus), read_op(kTdcStatus), read_op(kTdcStatus + 1),
                 read_op(kTdcStatus + 2), read_op(kEvtStatus + 6)},
                [this](const Reply& r) {
                    if (r[0].data != 0x00F00007 || r[5].data != 1) {
                        pending_ = 0;
                        return;
                    }
                    clock_epoch_ = static_cast<uint8_t>(r[1].data >> 8);
                    checks_.check(r[1].data == 0x00000100 + (r[1].data & 0xFF),
                                  "CLOCK_STATUS after the first tdc release: epoch %u, losses %u",
                                  r[1].data >> 8 & 0xFF, r[1].data >> 16);
                    checks_.check(r[2].status == 0 && r[2].data == 1 && r[3].data == 0 && r[4].data == 1,
                                  "TDC_STATUS: alive %u, lost triggers %u, aligned and phase error %u", r[2].data,
                                  r[3].data, r[4].data);
                    pending_ = -1;
                });
        return false;
    }});

    // The read-back of every written word starts with the traffic, so that its first
    // accesses wait for busy lookups.
    steps_.push_back({"traffic", 400'000'000, [this](int64_t now, bool first) {
        if (!first) return pending_ == 0 && now > last_trigger_ps_;
        start_traffic(now, settings_.traffic_ps, true);
        pending_ = static_cast<int>(table_writes_.size()) + 2;
        auto differ = std::make_shared<long>(0);
        auto compare = [this, differ](const TableWord& word) {
            return [this, differ, word](uint32_t command, uint32_t data) {
                ++table_reads_;
                if ((command & (kRefusedBit | 3u)) != 0 || data != word.data) {
                    if (++*differ <= 3)
                        checks_.note("table read of channel %d word %03x: %03x, TABLE_COMMAND %08x, want %03x",
                                     word.channel, word.address, data, command, word.data);
                }
                if (--pending_ > 0) return;
                checks_.check(*differ == 0 && table_bus_errors_ == 0,
                              "table words read back from the start of the traffic: %ld reads, %ld differ, %ld bus "
                              "errors, %ld batches repeated in all", table_reads_, *differ, table_bus_errors_,
                              table_repeats_);
            };
        };
        for (const auto& word : table_writes_) table_access(word, false, compare(word));
        // the power-up period scale of a channel left alone, and a channel that does not exist
        const TableWord power_up{2, be::TableRam::address(1, 0, 200), 0x008}, absent{40, 0x0C7, 0};
        table_access(power_up, false, compare(power_up));
        table_access(absent, false, compare(absent));
        return false;
    }});

    auto drain = [this](int64_t, bool) {
        size_t events = 0;
        for (uint64_t word : daq_.stream_words())
            if (word >> 60 == 0xE) ++events;
        return events >= triggers_.size() && trigger_index_ == triggers_.size();
    };
    steps_.push_back({"drain", 300'000'000, drain});

    steps_.push_back({"status after traffic", 100'000'000, [this](int64_t, bool first) {
        if (!first) return pending_ == 0;
        pending_ = 1;
        std::vector<daq::Operation> operations;
        for (int word = 1; word <= 9; ++word) operations.push_back(read_op(static_cast<uint16_t>(kEvtStatus + word)));
        operations.push_back(read_op(kTdcStatus + 1));
        operations.push_back(read_op(kLostTriggers));
        operations.push_back(read_op(kLinkStatus + 1));
        operations.push_back(read_op(kLinkStatus + 3));
        operations.push_back(read_op(kLinkStatus + 7));
        request(operations, [this](const Reply& r) {
            uint64_t bytes = 0;
            for (const auto& event : ring_events_) bytes += 8 * event.size();
            checks_.check(r[0].data == 0 && r[1].data == 0 && r[2].data == 0 && r[3].data == 0 && r[4].data == 0,
                          "EVT_STATUS after traffic: retired %u, trigger FIFO errors %08x, dropped %u, builder "
                          "errors %08x, ring errors %08x", r[0].data, r[1].data, r[2].data, r[3].data, r[4].data);
            checks_.check(r[5].data == 1 && r[6].data == bytes && r[7].data == bytes && r[8].data == bytes,
                          "ring offsets after the drain: SDRAM ready %u, write %u, acknowledged %u, send %u, %llu "
                          "bytes built", r[5].data, r[6].data, r[7].data, r[8].data,
                          static_cast<unsigned long long>(bytes));
            checks_.check(r[9].data == 0 && r[10].data == 0, "no trigger lost: TDC_STATUS[1] %u, LOST_TRIGGERS %u",
                          r[9].data, r[10].data);
            checks_.check(r[11].data == 0 && r[12].data == 0 && r[13].data == 0,
                          "LINK_STATUS: bad FCS %u, protocol errors %u, stream errors %u", r[11].data, r[12].data,
                          r[13].data);
            pending_ = 0;
        });
        return false;
    }});
    steps_.push_back({"error flags after traffic", 100'000'000, flags_clear("after traffic")});

    // The table port encodes every word it writes, so the design offers no way to store
    // a bad one. One stored bit of the period scale of channel 21 and two bits of walk A
    // of channel 10 are flipped in the RTL's table RAMs instead, and in the model's
    // tables. Only the lookup's own reads are counted, nine at every window entry, and a
    // channel asks for one only with a hit or a flag in its window. Two triggers follow,
    // each with one hit of both channels in its window, and the model decodes the
    // damaged words as the lookup does.
    const int single_address = be::TableRam::address(0, 0, 199);
    const int double_address = be::TableRam::address(0, 0, 192);
    steps_.push_back({"planted upsets", 100'000'000, [this, single_address, double_address](int64_t now, bool) {
        auto& symbols = *dut_->rootp->vlSymsp;
        auto& table21 = symbols.TOP__top_bench__DOT__dut__DOT__backend__DOT__g_group__BRA__5__KET____DOT__lookup
                            .g_table__BRA__1__KET____DOT__table_ram;
        auto& table10 = symbols.TOP__top_bench__DOT__dut__DOT__backend__DOT__g_group__BRA__2__KET____DOT__lookup
                            .g_table__BRA__2__KET____DOT__table_ram;
        tables_before_plant_ = tables_;
        plant_trigger_ = triggers_.size();
        table21[single_address] ^= 1u << 4;
        table10[double_address] ^= 1u << 1 | 1u << 9;
        tables_[21].set_word(single_address, tables_[21].word(single_address) ^ 1u << 4);
        tables_[10].set_word(double_address, tables_[10].word(double_address) ^ (1u << 1 | 1u << 9));
        start_traffic(now, 30e6, false, 2, {10, 21});
        return true;
    }});
    steps_.push_back({"drain after the upsets", 300'000'000, drain});

    steps_.push_back({"error flags after the upsets", 100'000'000, [this](int64_t, bool first) {
        if (!first) return pending_ == 0;
        pending_ = 1;
        read_channel_status([this](const std::vector<uint32_t>& words) {
            int others = 0;
            for (int channel = 0; channel < kChannels; ++channel)
                if (channel != 10 && channel != 21 && words[channel] != 0) ++others;
            checks_.check(words[21] == 1u << 16, "EVT_STATUS[37] flags the single error of channel 21, met in two "
                          "windows: %08x", words[21]);
            checks_.check(words[10] == 1u << 17, "EVT_STATUS[26] flags the double error of channel 10: %08x",
                          words[10]);
            checks_.check(others == 0, "no other channel flagged: %d", others);
            pending_ = 0;
        });
        return false;
    }});

    steps_.push_back({"upsets at the table port", 100'000'000,
                      [this, single_address, double_address](int64_t, bool first) {
        if (!first) return pending_ == 0;
        pending_ = 1;
        auto single = std::make_shared<std::pair<uint32_t, uint32_t>>();
        table_access({21, single_address, 0}, false, [single](uint32_t command, uint32_t data) {
            *single = {command, data};
        });
        table_access({10, double_address, 0}, false, [this, single, single_address](uint32_t command, uint32_t) {
            const uint32_t want = tables_before_plant_[21].read(single_address);
            checks_.check((single->first & 3) == 1 && single->second == want,
                          "single upset of channel 21 corrected at the table port: TABLE_COMMAND %08x, data %03x "
                          "(want %03x)", single->first, single->second, want);
            checks_.check((command & 3) == 2,
                          "double upset of channel 10 reported at the table port: TABLE_COMMAND %08x", command);
            pending_ = 0;
        });
        return false;
    }});

    // A request of the largest size, 16 operations, and one more right after it. When
    // the second is not answered, an acknowledgement goes to the stream port and the
    // request is repeated, so that the run can read the overflow count.
    steps_.push_back({"request after the largest request", 200'000'000, [this](int64_t now, bool first) {
        if (first) {
            pending_ = 2;
            largest_repeated_ = false;
            std::vector<daq::Operation> operations;
            for (int word = 0; word < 16; ++word)
                operations.push_back(read_op(static_cast<uint16_t>(kLinkStatus + word)));
            request(operations, [this](const Reply&) { --pending_; });
            request({read_op(kScratch)}, [this](const Reply& r) {
                checks_.check(!largest_repeated_ && r[0].data == 0xC3A55A3C,
                              "register request right after a 16-operation request answered%s",
                              largest_repeated_ ? " only when repeated after a stream-port frame" : "");
                request({read_op(kLinkStatus + 4), read_op(kLinkStatus + 9)}, [this](const Reply& status) {
                    checks_.note("LINK_STATUS: receive FIFO overflows %u, register requests dropped %u", status[0].data,
                                 status[1].data);
                    --pending_;
                });
            });
        }
        if (pending_ == 1 && outstanding_ && !largest_repeated_ && now - sent_at_ > 40'000'000) {
            largest_repeated_ = true;
            daq_.pause(false);
            daq_.send_register(static_cast<uint16_t>(sequence_ - 1), session_, requests_.front().operations);
            sent_at_ = now;
        }
        return pending_ == 0;
    }});
}

void Bench::poll_script(int64_t now)
{
    if (done_ || aborted_) return;
    if (step_index_ == steps_.size()) {
        done_ = true;
        return;
    }
    Step& step = steps_[step_index_];
    const bool first = step_started_ < 0;
    if (first) step_started_ = now;
    if (step.run(now, first)) {
        ++step_index_;
        step_started_ = -1;
    } else if (now - step_started_ > step.budget_ps) {
        char text[160];
        std::snprintf(text, sizeof text, "step '%s' did not finish within %.0f us", step.name, step.budget_ps * 1e-6);
        fail_step(text);
    }
}

// ---------------------------------------------------------------------------
// Pins

void Bench::start_traffic(int64_t now, double duration_ps, bool hits, size_t most_triggers,
                          const std::vector<int>& window_channels)
{
    const int64_t start = now + 1'000'000;
    const double end = static_cast<double>(start) + duration_ps;
    std::vector<std::pair<int64_t, int>> changes;

    // Physics hits, bunch-locked to the machine clock of the clock model, except on the
    // band channel. The line model takes the edges through the DPI, and the pins
    // carry them for show.
    fe::PulseShape shape;
    fe::PhysicsConfig physics;
    physics.rate_hz = settings_.hit_rate_hz;
    for (int channel = 0; channel < kChannels && hits; ++channel) {
        std::vector<fe::Interval> intervals;
        if (channel == kBandChannel) {
            std::bernoulli_distribution hit(settings_.hit_rate_hz * fe::kBunchPs * 1e-12);
            const int64_t first = static_cast<int64_t>(static_cast<double>(start) / fe::kBunchPs) + 1;
            for (int64_t bunch = first; static_cast<double>(bunch) * fe::kBunchPs < end + 1e6; ++bunch) {
                const double rise = tdc_->sample_time(3 * bunch) + kBandPhasePs;
                if (hit(random_)) intervals.push_back({rise, rise + kBandWidthPs});
            }
        } else {
            fe::PhysicsSource source(clocks_, physics, shape, channel);
            intervals = source.intervals(static_cast<double>(start), end + 1e6);
        }
        for (const auto& interval : intervals) {
            if (interval.rise_ps < static_cast<double>(start)) continue;
            bergamot_line_add_pulse(channel, interval.rise_ps, interval.fall_ps);
            reference_line_[channel].add_pulse(interval.rise_ps, interval.fall_ps);
            changes.push_back({std::llround(interval.rise_ps), channel | 0x100});
            changes.push_back({std::llround(interval.fall_ps), channel});
            ++pulses_;
        }
    }

    // Triggers after the first full window. Each edge is put halfway between two tdc
    // edges, so the stamp does not hang on the order of events in one time step.
    double t = static_cast<double>(start) + (settings_.match.offset + 40) * fe::kTdcPeriodPs;
    std::exponential_distribution<double> gap(settings_.trigger_rate_hz * 1e-12);
    for (size_t added = 0; t < end && added < most_triggers; ++added) {
        const int64_t k = tdc_->first_sample_at_or_after(t);
        const int64_t rise = std::llround((tdc_->sample_time(k - 1) + tdc_->sample_time(k)) / 2.0);
        triggers_.push_back({rise, -1});
        changes.push_back({rise, 32 | 0x100});
        changes.push_back({rise + 40000, 32});

        // one hit in the middle of the window on each listed channel
        for (int channel : window_channels) {
            const double hit = static_cast<double>(rise)
                - (settings_.match.offset - settings_.match.width / 2.0) * fe::kTdcPeriodPs;
            bergamot_line_add_pulse(channel, hit, hit + 20000.0);
            reference_line_[channel].add_pulse(hit, hit + 20000.0);
            changes.push_back({std::llround(hit), channel | 0x100});
            changes.push_back({std::llround(hit + 20000.0), channel});
            ++pulses_;
        }
        last_trigger_ps_ = rise;
        t += 100000.0 + gap(random_);
    }
    pin_changes_.erase(pin_changes_.begin(), pin_changes_.begin() + static_cast<long>(pin_index_));
    pin_index_ = 0;
    pin_changes_.insert(pin_changes_.end(), changes.begin(), changes.end());
    std::sort(pin_changes_.begin(), pin_changes_.end());
}

void Bench::drive(int64_t now)
{
    if (oscillator_edge(oscillator_n_) == now) {
        dut_->oscillator = oscillator_n_ % 2;
        ++oscillator_n_;
    }
    if (machine_n_ >= 0 && machine_edge(machine_n_) == now) {
        dut_->machine_clock_p = machine_n_ % 2 == 0;
        ++machine_n_;
    }
    while (pin_index_ < pin_changes_.size() && pin_changes_[pin_index_].first == now) {
        const int channel = pin_changes_[pin_index_].second & 0xFF;
        const bool level = (pin_changes_[pin_index_].second & 0x100) != 0;
        if (channel == 32) dut_->trigger_p = level;
        else hit_levels_ = level ? hit_levels_ | 1u << channel : hit_levels_ & ~(1u << channel);
        dut_->hit_p = hit_levels_;
        ++pin_index_;
    }
}

void Bench::poll_link(int64_t now)
{
    while (phy_.has_received()) {
        const auto frame = phy_.pop_received();
        if (!frame.fcs_good || frame.error) {
            ++board_bad_frames_;
            continue;
        }
        daq_.receive(frame.data);
    }
    daq_.tick(static_cast<uint64_t>(now));
    pump_tables();
    poll_host(now);
    while (daq_.has_frame()) phy_.send_frame(daq_.pop_frame());
}

// ---------------------------------------------------------------------------
// Run

int Bench::run()
{
    context_ = std::make_unique<VerilatedContext>();
    context_->commandArgs(tb::argument_count, tb::arguments);
    dut_ = std::make_unique<Vtop_bench>(context_.get());
    dut_->oscillator = 0;
    dut_->machine_clock_p = 0;
    dut_->trigger_p = 0;
    dut_->hit_p = 0;
    dut_->rgmii_rxc = 0;
    dut_->rgmii_rx_ctl = 0;
    dut_->rgmii_rxd = 0;
    context_->time(0);
    dut_->eval();
    build_script();

    // Every time step of the model or of our own pins is visited. The PHY pins change
    // right after each rx edge, and the transmit pins are sampled at each TXC edge.
    int64_t now = 0;
    while (!done_ && !aborted_ && !context_->gotFinish()) {
        int64_t next = std::min(oscillator_edge(oscillator_n_), rxc_edge(rxc_n_));
        if (machine_n_ >= 0) next = std::min(next, machine_edge(machine_n_));
        if (pin_index_ < pin_changes_.size()) next = std::min(next, pin_changes_[pin_index_].first);
        if (dut_->eventsPending()) next = std::min(next, static_cast<int64_t>(dut_->nextTimeSlot()));
        if (next > settings_.limit_ps) {
            fail_step("simulation time limit reached");
            break;
        }
        now = next;
        context_->time(static_cast<uint64_t>(now));
        drive(now);
        const bool rx_edge = rxc_edge(rxc_n_) == now;
        if (rx_edge) {
            dut_->rgmii_rxc = rxc_n_ % 2;
            ++rxc_n_;
        }
        dut_->eval();
        if (rx_edge) {
            const auto pins = phy_.rx_pins(!dut_->rgmii_rxc);
            dut_->rgmii_rxd = pins.rxd;
            dut_->rgmii_rx_ctl = pins.ctl;
            dut_->eval();
        }
        if (dut_->rgmii_txc != txc_level_) {
            txc_level_ = dut_->rgmii_txc;
            phy_.sample_tx(txc_level_, dut_->rgmii_txd, dut_->rgmii_tx_ctl);
        }
        if (rx_edge) {
            poll_link(now);
            poll_script(now);
        }
    }
    dut_->final();
    checks_.note("simulated %.1f us, %ld tdc edges, %ld pulses, %zu triggers", now * 1e-6, tdc_edges_, pulses_,
                 triggers_.size());
    finish();
    return checks_.finish();
}

void Bench::finish()
{
    if (aborted_) checks_.note("run stopped in step %zu of %zu", step_index_ + 1, steps_.size());
    checks_.check(step_index_ == steps_.size(), "every step of the run finished: %zu of %zu", step_index_,
                  steps_.size());

    // front end
    tb::compare_channels(checks_, rtl_words_, model_words_, "raw words of every channel");
    checks_.check(machine_edges_checked_ > 0 && phase_errors_ == 0,
                  "C mod 3 = 0 on every machine-clock edge: %ld edges, %ld off phase", machine_edges_checked_,
                  phase_errors_);
    checks_.check(early_words_ == 0, "no raw word before the channels run: %ld", early_words_);
    long band_hits = 0, elsewhere = 0;
    for (uint32_t raw : model_words_[kBandChannel]) {
        const int lead = raw >> 10 & 0xFF, trail = raw >> 2 & 0xFF;
        if (lead >= band_[0] && lead <= band_[1] && trail >= band_[2] && trail <= band_[3]) ++band_hits;
        else ++elsewhere;
    }
    checks_.check(band_hits > 0 && elsewhere == 0, "hits of channel %d on loaded codes (leading %d to %d, trailing %d "
                  "to %d): %ld, %ld elsewhere", kBandChannel, band_[0], band_[1], band_[2], band_[3], band_hits,
                  elsewhere);

    // the model's event for every trigger, numbered from 0
    std::array<be::ChannelState, kChannels> channels;
    for (int channel = 0; channel < kChannels; ++channel) {
        channels[channel].words = model_raw_[channel];
        channels[channel].bank = settings_.active_bank >> channel & 1;
    }
    std::vector<std::vector<uint64_t>> expected;
    long unstamped = 0;
    for (size_t i = 0; i < triggers_.size(); ++i) {
        const bool before_plant = plant_trigger_ != SIZE_MAX && i < plant_trigger_;
        for (int channel = 0; channel < kChannels; ++channel)
            channels[channel].table = before_plant ? tables_before_plant_[channel] : tables_[channel];
        if (triggers_[i].stamp < 0) ++unstamped;
        be::Trigger trigger;
        trigger.stamp = static_cast<uint32_t>(triggers_[i].stamp);
        trigger.clock_epoch = clock_epoch_;
        trigger.epoch_flag = triggers_[i].stamp < settings_.match.offset + settings_.match.early;
        trigger.number = static_cast<uint32_t>(i);
        expected.push_back(be::build_event(trigger, channels, settings_.match, 0));
    }
    checks_.check(!triggers_.empty() && unstamped == 0, "every trigger stamped by a running tdc domain: %zu, %ld not",
                  triggers_.size(), unstamped);

    // events as the DAQ holds them
    std::vector<std::vector<uint64_t>> received;
    std::vector<uint64_t> event;
    long cut = 0;
    for (uint64_t word : daq_.stream_words()) {
        if (word >> 60 == 0xA && !event.empty()) {
            ++cut;
            event.clear();
        }
        event.push_back(word);
        if (word >> 60 == 0xE) {
            received.push_back(event);
            event.clear();
        }
    }
    long compared = 0, differ = 0, words = 0, band_words = 0;
    for (size_t i = 0; i < received.size(); ++i) {
        const uint32_t number = static_cast<uint32_t>(received[i].back() >> 44 & 0xFFFF);
        if (number != i || i >= expected.size()) {
            if (++differ <= 3) checks_.note("event %zu at the DAQ carries number %u", i, number);
            continue;
        }
        ++compared;
        words += static_cast<long>(expected[i].size()) - 2;
        for (uint64_t word : expected[i])
            if (word >> 60 == 0x1 && (word >> 54 & 0x3F) == kBandChannel) ++band_words;
        if (received[i] == expected[i]) continue;
        if (++differ > 3) continue;
        checks_.note("event %zu: %zu words at the DAQ, %zu in the model", i, received[i].size(), expected[i].size());
        for (size_t w = 0; w < std::max(received[i].size(), expected[i].size()) && w < 16; ++w) {
            char daq[24] = "-", model[24] = "-";
            if (w < received[i].size())
                std::snprintf(daq, sizeof daq, "%016llx", static_cast<unsigned long long>(received[i][w]));
            if (w < expected[i].size())
                std::snprintf(model, sizeof model, "%016llx", static_cast<unsigned long long>(expected[i][w]));
            checks_.note("  %2zu daq %s model %s%s", w, daq, model, std::string(daq) == model ? "" : "  <");
        }
    }
    checks_.check(compared > 0 && differ == 0 && words > 0 && band_words > 0,
                  "event words at the DAQ equal the model's: %ld events with %ld hit and status words (%ld of channel "
                  "%d), %ld differ", compared, words, band_words, kBandChannel, differ);
    checks_.check(received.size() == triggers_.size() && cut == 0 && event.empty(),
                  "one event per trigger at the DAQ: %zu of %zu, %ld cut, %zu words pending", received.size(),
                  triggers_.size(), cut, event.size());
    checks_.check(ring_events_ == received && broken_ring_events_ == 0,
                  "DAQ stream equals the builder's ring writes: %zu events written, %ld cut", ring_events_.size(),
                  broken_ring_events_);
    checks_.note("DAQ: %u data packets, %u out of order, %u probes, %u resync answers", daq_.data_accepted,
                 daq_.data_out_of_order, daq_.probes, daq_.answers);
    checks_.check(daq_.header_errors == 0 && board_bad_frames_ == 0 && stray_replies_ == 0,
                  "link clean: %u header errors, %ld bad frames from the board, %ld stray replies", daq_.header_errors,
                  board_bad_frames_, stray_replies_);
}

} // namespace

// ---------------------------------------------------------------------------
// DPI

extern "C" void top_bench_tdc_edge(double t_ps, unsigned int count, svBit aligned, svBit live)
{
    bench->tdc_edge(t_ps, count, aligned != 0, live != 0);
}

extern "C" void top_bench_raw_word(int channel, unsigned int raw) { bench->raw_word(channel, raw); }

extern "C" void top_bench_ring_write(unsigned long long word) { bench->ring_write(word); }

int main(int argc, char** argv)
{
    tb::argument_count = argc;
    tb::arguments = argv;
    Settings settings;
    for (int i = 1; i < argc; ++i) {
        const std::string argument = argv[i];
        if (argument.rfind("+seed=", 0) == 0) settings.seed = std::stoull(argument.substr(6));
        if (argument == "+trace") settings.trace = true;
    }
    Bench top(settings);
    bench = &top;
    return top.run();
}
