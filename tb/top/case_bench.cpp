// Top-level cases on bergamot_top: machine-clock loss in traffic, pulser and engines in traffic
#include "Vcase_bench.h"
#include "Vcase_bench__Dpi.h"
#include "Vcase_bench___024root.h"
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
constexpr int kEngines = 4;
constexpr double kTwoPi = 6.283185307179586;
constexpr double kRegPs = 20000.0;

// A sample's bundle reaches the channel's bundle register five tdc edges after its
// sample, as in tb_front.h. Words still on the way are lost at a tdc reset.
constexpr size_t kBundleLatency = 5;

// register map of doc/registers.rst
enum Address : uint16_t {
    kScratch = 0x0003, kStatus = 0x0002, kSoftReset = 0x0004,
    kClockThresholds = 0x0010, kClockSettle = 0x0011, kClockStatus = 0x0012, kLostTriggers = 0x0013,
    kMatchOffset = 0x0020, kMatchWidth = 0x0021, kMatchWiden = 0x0022, kActiveBankLow = 0x0030,
    kTableSelect = 0x0038, kTableData = 0x0039, kTableCommand = 0x003A,
    kMacHigh = 0x0040, kMacLow = 0x0041, kIpAddress = 0x0042, kMdioCommand = 0x0043, kPhyControl = 0x0044,
    kEvtStatus = 0x0080, kTdcStatus = 0x00C0,
};
constexpr uint32_t kBusy = 1u << 31;
constexpr uint32_t kRefusedBit = 1u << 2;
constexpr uint32_t kQuietCycles = 5'000'000;

// reset addresses, MDIO_COMMAND and PHY register 0
constexpr uint32_t kResetMacHigh = 0x0000'0200, kResetMacLow = 0x0000'0010, kResetIp = 0xC0A8'640A;
constexpr uint32_t kMdioRead = 1u << 10;
constexpr uint16_t kPhyControlReset = 0x1140;
constexpr uint16_t kPhyCutBits = 0x4C00;

// A host that has lost the board asks again every 200 us, so an answer can come
// that much after the board is back.
constexpr int64_t kRetryPs = 200'000'000;
constexpr int64_t kAnswerMarginPs = kRetryPs + 50'000'000;

// host of the BUSY poll
constexpr int64_t kTurnaroundPs = 2'000'000;
constexpr int64_t kLostAskPs = 100'000'000;
constexpr int64_t kLostForPs = 1'400'000'000;

// A long poll reads EVT_STATUS 15 times, each a round trip to the evt domain,
// before it reads MDIO_COMMAND. A frame is 64 MDC periods.
constexpr int kStraddleOperations = 16;
constexpr int64_t kFramePs = 64 * 440'000;

// STATUS bits
constexpr uint32_t kClockLost = 1u << 3;
constexpr uint32_t kTdcHeld = 1u << 4;
constexpr uint32_t kTdcConfigValid = 1u << 20;
constexpr uint32_t kEvtConfigValid = 1u << 21;

// bits of the state tap in case_bench.sv
enum State : uint32_t {
    kEvtUnit = 1u << 1, kLost = 1u << 2, kHeld = 1u << 3, kLock = 1u << 4, kTdcCopy = 1u << 5,
    kTdcReset = 1u << 6, kTdcUnit = 1u << 7, kFifo = 1u << 0, kBuilderWaits = 1u << 8,
};

struct Settings {
    std::string kind;
    uint64_t seed = 5;
    double hit_rate_hz = 2e6;
    double trigger_rate_hz = 300e3;
    be::MatchConfig match{520, 14, 2, 5};
    uint32_t active_bank = 0x0000'1008;
    int64_t tdc_start_ps = 195'000'000;
    int64_t limit_ps = 1'500'000'000;
    // supervisor, -1 keeps the reset value
    int64_t settle_cycles = -1;
    int64_t thresholds = -1;
    // clock loss, or a tdc reset through SOFT_RESET in its place
    bool soft_reset = false;
    double before_ps = 40e6;
    double loss_ps = 30e6;
    double after_ps = 40e6;
    double return_shift_ps = 9700.0;
    double burst_spacing_ps = 150000.0;
    uint16_t recovery_register = 0;
    uint16_t trigger_count_register = 0;
    double lock_assumed_us = 15000.0;
    // calibration, registers assumed until the register map names them
    double traffic_ps = 100e6;
    uint16_t calibration_register = 0;
    uint32_t calibration_value = 0;
    uint16_t pulser_rate_register = 0;
    uint32_t pulser_rate_value = 0;
    bool need_tables = false;
    bool expect_tables = true;
    // reg reset in the stream, at a board address other than the reset one
    uint32_t board_mac_low = 0;
    uint32_t board_ip = 0;
    // reset bit written alone and cleared by a second request
    uint16_t hold_register = 0;
    uint32_t hold_value = 0;
    // power-up from random flops, nothing sent before the resync request
    double quiet_ps = 45e6;
    // link writes, one after the other, each confirmed by the next request or not
    uint16_t link_register = 0;
    std::vector<uint32_t> link_values;
    bool confirm = false;
    // confirming requests of the host, -1 for the count of doc/registers.rst
    int confirm_requests = -1;
    // write frames met by a cached reply, session-opens, a second write or a reg reset
    std::string host;
    double reset_after_ps = 22e6;
};

struct ModelTrigger {
    int64_t rise_ps = 0;
    int64_t stamp = -1;
    int session = -1;
    uint8_t epoch = 0;
};

struct TableWord {
    int channel;
    int address;
    uint32_t data;
};

daq::Operation read_op(uint16_t address) { return {1, 0, address, 0}; }
daq::Operation write_op(uint16_t address, uint32_t data) { return {2, 0, address, data}; }

// reset values of the PHY model in case_bench.sv
uint16_t phy_reset_value(int index)
{
    switch (index) {
    case 0: return 0x1140;
    case 1: return 0x796D;
    case 2: return 0x0022;
    case 3: return 0x1622;
    case 4: return 0x01E1;
    case 9: return 0x0300;
    default: return 0x0000;
    }
}

class Bench {
public:
    explicit Bench(const Settings& settings);
    int run();
    int run_quiet_start();

    void tdc_edge(double t_ps, uint32_t count, bool aligned, bool live, uint32_t toggles);
    void raw_word(int channel, uint32_t raw);
    void ring_write(uint64_t word);
    void state(double t_ps, uint32_t bits);
    void pulse(double t_ps, int channel, bool level);
    void table_write(int channel, int address, uint32_t word) { tables_[channel].set_word(address, word); }
    void release(double t_ps, uint32_t bank);
    void take(double t_ps, uint32_t bank);
    void parameters(int confirm_cycles, int phy_reset_cycles)
    {
        confirm_ps_ = static_cast<int64_t>(confirm_cycles * kRegPs);
        phy_pulse_ps_ = static_cast<int64_t>(phy_reset_cycles * kRegPs);
    }
    void mdio_frame(double t_ps, bool read, int phy, int address, uint32_t data)
    {
        mdio_frames_.push_back({std::llround(t_ps), read, phy, address, data});
    }
    void link_write(double t_ps) { link_writes_.push_back(std::llround(t_ps)); }
    void request_taken(double t_ps, bool frame_running) { takes_.push_back({std::llround(t_ps), frame_running}); }
    void command_read(double t_ps, bool frame_running)
    {
        command_reads_.push_back({std::llround(t_ps), frame_running});
    }
    void frame_end(double t_ps) { frame_ends_.push_back(std::llround(t_ps)); }
    void reg_reset_seen(double t_ps, int frame_bit) { reg_resets_.push_back({std::llround(t_ps), frame_bit}); }

private:
    using Reply = std::vector<daq::Operation>;
    struct Request {
        std::vector<daq::Operation> operations;
        std::function<void(const Reply&)> done;
        // sent again with the same sequence number after each wait, and
        // given up with an empty reply when lost_ok
        int64_t wait_ps = 200'000'000;
        int tries = 1;
        bool lost_ok = false;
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

    int64_t oscillator_edge(int64_t n) const
    {
        const double nominal = static_cast<double>(n) * 20000.0 / (1.0 + 23e-6);
        return 2000 + std::llround(nominal + 400.0 * std::sin(kTwoPi * nominal / 65e6 + wander_phase_));
    }
    int64_t rxc_edge(int64_t n) const { return 1700 + std::llround(static_cast<double>(n) * 4000.0 / (1.0 - 41e-6)); }

    // The machine clock follows the clock model, stops for the loss and comes back
    // shifted, so the PLL has to find a new phase.
    int64_t machine_base(int64_t n) const
    {
        const int64_t m = n / 2;
        if (n % 2 == 0) return std::llround(tdc_->sample_time(3 * m));
        return std::llround((tdc_->sample_time(3 * m + 1) + tdc_->sample_time(3 * m + 2)) / 2.0);
    }
    int64_t machine_edge(int64_t n) const
    {
        const int64_t t = machine_base(n);
        return t >= return_ps_ ? t + std::llround(settings_.return_shift_ps) : t;
    }
    void skip_machine_gap()
    {
        if (settings_.soft_reset) return;
        while (machine_n_ >= 0 && machine_base(machine_n_) >= stop_ps_ && machine_base(machine_n_) < return_ps_)
            machine_n_ += 2;
    }

    void plan_tables();
    void start_hits(int64_t now, double duration_ps);
    void add_trigger(int64_t rise);
    void drive(int64_t now);
    void poll_link(int64_t now);
    bool phy_passes() const { return dut_->phy_reset_n && !(dut_->phy_basic_control & kPhyCutBits); }
    void send_arp()
    {
        if (phy_passes()) phy_.send_frame(daq::build_arp_request(host_, board_.ip));
        else if (dut_->phy_reset_n) ++held_to_board_;
    }

    void request(std::vector<daq::Operation> operations, std::function<void(const Reply&)> done)
    {
        requests_.push_back({std::move(operations), std::move(done)});
    }
    void request_again(std::vector<daq::Operation> operations, int64_t wait_ps, int tries, bool lost_ok,
                       std::function<void(const Reply&)> done)
    {
        requests_.push_back({std::move(operations), std::move(done), wait_ps, tries, lost_ok});
    }
    bool host_idle() const { return requests_.empty() && !outstanding_; }
    void poll_host(int64_t now);
    void table_access(const TableWord& word, bool write, std::function<void(uint32_t, uint32_t)> done)
    {
        table_queue_.push_back({word, write, std::move(done)});
    }
    void pump_tables();

    void common_steps();
    void loss_steps();
    void calibration_steps();
    void reg_reset_steps();
    void reachability_steps();
    void reachable_step(const char* name);
    void link_write_steps();
    void unconfirmed_steps(size_t index, uint32_t value);
    void confirmed_steps(uint32_t value);
    void mdio_read_step(const char* name, int address, uint16_t expected);
    void poll_mdio(std::function<void(uint32_t)> done);
    void read_repeated(int count, uint16_t address, std::function<void(int, uint32_t)> check);
    void address_undone_steps(uint32_t value);
    void finish_link_write();
    void finish_reg_reset_in_frame();
    void link_start_step();
    void link_wait_steps();
    void cached_reply_steps(uint32_t value);
    void session_open_steps(uint32_t value);
    void restart_steps(uint32_t first, uint32_t second);
    void reg_reset_wait_steps(uint32_t value);
    void reg_reset_in_frame_steps(uint32_t value);
    void poll_busy_steps(uint32_t value, uint32_t undone);
    void poll_read_data();
    int64_t straddle_poll(int64_t now, bool busy);
    void straddle_check();
    void quiet_skip_step();
    void write_frame_step(const char* name, uint32_t value);
    void undo_step();
    void new_session_step(const char* name);
    void phy_control_step(const char* name, uint32_t undone);
    std::vector<int64_t> phy_falls_after(int64_t from) const;
    long write_frames_after(int64_t from, uint32_t value) const;
    void watch_units(int64_t now);
    void poll_script(int64_t now);
    void fail_step(const char* what)
    {
        checks_.check(false, "%s", what);
        aborted_ = true;
    }

    std::array<be::ChannelState, kChannels> window_channels(const ModelTrigger& trigger, uint32_t bank);
    std::vector<uint64_t> model_event(size_t index, uint32_t bank, bool retired, uint8_t retired_epoch);
    void finish();
    void finish_loss(const std::vector<std::vector<uint64_t>>& received);
    void finish_calibration(const std::vector<std::vector<uint64_t>>& received);
    void finish_reg_reset(const std::vector<std::vector<uint64_t>>& received);

    Settings settings_;
    tb::Checks checks_;
    fe::ClockConfig clocks_;
    std::unique_ptr<fe::TdcClock> tdc_;
    std::mt19937_64 random_;
    double wander_phase_ = 0.0;

    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vcase_bench> dut_;

    // pins
    int64_t oscillator_n_ = 1, rxc_n_ = 1, machine_n_ = -1;
    int64_t stop_ps_ = INT64_MAX, return_ps_ = INT64_MAX;
    std::vector<std::pair<int64_t, int>> pin_changes_;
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
    bool aborted_ = false, done_ = false;
    int pending_ = 0;

    // reference front end, one raw-word list per tdc session
    std::vector<fe::LineChannel> reference_line_;
    std::vector<fe::FrontEndChannel> reference_;
    std::vector<std::vector<uint32_t>> rtl_words_, model_words_;
    std::vector<std::array<std::vector<be::RawWord>, kChannels>> model_raw_;
    std::array<std::vector<int64_t>, kChannels> toggle_samples_;
    struct Bundles {
        int64_t count;
        std::array<std::vector<fe::Word>, kChannels> words;
    };
    std::deque<Bundles> in_flight_;
    std::array<fe::BundleRegister, kChannels> bundle_register_;
    bool reference_live_ = false;
    uint32_t toggles_previous_ = 0, last_count_ = 0;
    double previous_edge_ps_ = 0.0, tdc_period_ps_ = 8333.0;
    long tdc_edges_ = 0, machine_edges_checked_ = 0, phase_errors_ = 0, early_words_ = 0;
    long phase_checked_after_loss_ = 0;

    // triggers
    std::vector<ModelTrigger> triggers_;
    size_t trigger_index_ = 0;
    int64_t traffic_end_ps_ = -1, next_trigger_ps_ = INT64_MAX, last_trigger_ps_ = 0;
    int64_t burst_from_ps_ = -1, burst_to_ps_ = -1;
    int64_t end_burst_from_ps_ = -1, end_burst_to_ps_ = -1;
    std::exponential_distribution<double> gap_{1.0};
    long pulses_ = 0;
    uint8_t clock_epoch_ = 0;

    // tables as the RTL holds them, and the words the run writes
    std::array<be::TableRam, kChannels> tables_;
    std::vector<TableWord> table_writes_;
    std::deque<TableAccess> table_queue_;
    bool table_batch_ = false;
    long table_bus_errors_ = 0, table_repeats_ = 0;

    // supervisor timeline, ps
    uint32_t state_ = 0;
    int64_t lost_at_ = -1, held_at_ = -1, tdc_reset_at_ = -1, back_at_ = -1, locked_at_ = -1, released_at_ = -1;
    int64_t unit_at_ = -1, live_at_ = -1;
    long unlocks_ = 0;
    uint32_t recovery_word_ = 0, clock_before_ = 0, clock_after_ = 0, lost_triggers_ = 0;
    int64_t trigger_count_ = -1;
    bool loss_seen_ = false;
    int64_t fifo_fell_at_ = -1, waits_fell_at_ = -1;
    bool fifo_at_reset_ = false, waits_at_reset_ = false;

    // pulser
    std::array<double, kChannels> pulse_rise_{};
    double pulse_width_ps_ = 4000.0 / (1.0 + 23e-6);
    long pulser_pulses_ = 0, pulse_misses_ = 0, pulse_steps_ = 0;

    // releases and takes of the calibration case, with the model's event at both
    std::vector<std::vector<uint64_t>> at_release_, at_take_;
    std::vector<uint32_t> bank_at_release_;
    uint32_t first_bank_ = 0;
    bool first_bank_seen_ = false;

    std::vector<uint64_t> ring_current_;
    std::vector<std::vector<uint64_t>> ring_events_;
    long broken_ring_events_ = 0;

    // reg reset and reachability
    int64_t readdressed_at_ = -1, reg_reset_at_ = -1, written_at_ = -1, asked_at_ = -1;
    unsigned answers_before_ = 0;
    uint8_t stream_epoch_before_ = 0;
    long unit_drops_ = 0, wrong_source_ = 0, arp_replies_ = 0, arp_before_ = 0;

    // link writes
    struct MdioFrame {
        int64_t end_ps;
        bool read;
        int phy;
        int address;
        uint32_t data;
    };
    std::vector<MdioFrame> mdio_frames_;
    std::vector<int64_t> phy_reset_falls_;
    int64_t confirm_ps_ = 0, phy_pulse_ps_ = 0;
    int64_t link_written_at_ = -1, cut_at_ = -1, reopened_at_ = -1;
    long held_to_board_ = 0, held_from_board_ = 0, held_before_ = 0, lost_replies_ = 0, mdio_polls_ = 0;
    bool lose_reply_ = false, phy_reset_level_ = false;
    uint32_t undone_before_ = 0;
    Reply after_undo_;

    // requests that meet the wait
    std::vector<int64_t> link_writes_;
    int64_t wait_from_ = -1, first_write_at_ = -1, confirmed_at_ = -1;
    size_t writes_before_ = 0;
    long opens_sent_ = 0, opens_answered_ = 0;

    // BUSY poll
    int64_t poll_at_ = -1;
    long busy_reads_ = 0;
    int requests_left_ = 0;
    bool poll_lost_ = false, busy_cleared_ = false;

    // requests taken and MDIO_COMMAND reads, with the frame running or not in that reg cycle
    struct Probe {
        int64_t at_ps;
        bool frame_running;
    };
    std::vector<Probe> takes_, command_reads_;
    std::vector<int64_t> frame_ends_;

    // long polls timed against the end of the write frame
    int64_t poll_sent_ = -1, take_latency_ = 0, execution_ = 0, reply_latency_ = 0;
    int64_t straddle_taken_ = -1, straddle_read_ = -1;
    long long_polls_ = 0, straddle_poll_ = 0;
    bool straddle_busy_ = false;

    // reg resets with the PHY model's frame bit at each, and the read data of the new session
    std::vector<std::pair<int64_t, int>> reg_resets_;
    int64_t read_data_ = -1;
};

Bench* bench = nullptr;

Bench::Bench(const Settings& settings) : settings_(settings), checks_("case_bench")
{
    clocks_.seed = settings.seed;
    clocks_.machine_drift_period_s = 40e-6;
    tdc_ = std::make_unique<fe::TdcClock>(clocks_);
    random_.seed(settings.seed * 7919u + 17u);
    wander_phase_ = std::uniform_real_distribution<double>(0.0, kTwoPi)(random_);
    gap_ = std::exponential_distribution<double>(settings.trigger_rate_hz * 1e-12);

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
// Power-up from random flops

// Every flop without an initial value starts from this case's seed. Nothing is
// sent to the board for the quiet time, so no frame may leave it, and the first
// resync request must then open epoch 1.
int Bench::run_quiet_start()
{
    context_ = std::make_unique<VerilatedContext>();
    context_->commandArgs(tb::argument_count, tb::arguments);
    const char* sdram_checks[] = {"+sdram_checks_from_ns=3000"};
    context_->commandArgsAdd(1, sdram_checks);
    context_->randReset(2);
    context_->randSeed(static_cast<int>(settings_.seed));

    // An assertion may fire on random state before the resets have reached
    // its flops, so errors stop the run only once the domains are released.
    context_->errorLimit(1'000'000);
    dut_ = std::make_unique<Vcase_bench>(context_.get());
    dut_->oscillator = 0;
    dut_->machine_clock_p = 0;
    dut_->trigger_p = 0;
    dut_->hit_p = 0;
    dut_->rgmii_rxc = 0;
    dut_->rgmii_rx_ctl = 0;
    dut_->rgmii_rxd = 0;
    context_->time(0);
    dut_->eval();

    constexpr uint32_t kToken = 0x51E7;
    constexpr int64_t kPinNoisePs = 2'000'000;
    constexpr int64_t kReleasedPs = 3'000'000;
    const int64_t answer_limit = static_cast<int64_t>(settings_.quiet_ps) + 200'000'000;
    long early_frames = 0, noise_frames = 0;
    int early_errors = -1;
    bool requested = false, answered = false;
    int64_t now = 0;

    while (!answered && !context_->gotFinish() && now <= answer_limit) {
        now = std::min(oscillator_edge(oscillator_n_), rxc_edge(rxc_n_));
        if (dut_->eventsPending()) now = std::min(now, static_cast<int64_t>(dut_->nextTimeSlot()));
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

        while (phy_.has_received()) {
            const auto frame = phy_.pop_received();
            const auto parsed = daq::parse_frame(frame.data);
            const auto& payload = parsed.payload;
            const bool udp = frame.fcs_good && !frame.error && parsed.kind == daq::Parsed::Kind::udp;
            const int type = udp && !payload.empty() ? payload[0] : -1;
            // Random starts of the output flops can toggle the pins before the
            // PLLs lock, which the device cannot do.
            if (!requested && !frame.fcs_good && now < kPinNoisePs) {
                ++noise_frames;
                continue;
            }
            if (!requested) {
                ++early_frames;
                checks_.check(false, "frame at %.3f us before any request: %zu bytes, UDP port %u, type %d, epoch "
                              "%d, flags %d", now * 1e-6, frame.data.size(), udp ? unsigned(parsed.source.port) : 0u, type,
                              udp && payload.size() > 1 ? payload[1] : -1,
                              udp && payload.size() > 3 ? daq::get16(&payload[2]) : -1);
                continue;
            }
            if (type != 0x03 || payload.size() < 16) {
                checks_.check(false, "frame at %.3f us after the resync request is not a resync answer: type %d",
                              now * 1e-6, type);
                continue;
            }
            answered = true;
            const uint32_t epoch = payload[1], flags = daq::get16(&payload[2]);
            const uint32_t offset = daq::get32(&payload[4]), token = daq::get32(&payload[8]);
            checks_.check(epoch == 1 && flags == 0 && offset == 0 && token == kToken,
                          "first resync request answered in epoch 1: epoch %u, flags %u, offset %u, token %x",
                          epoch, flags, offset, token);
        }

        if (early_errors < 0 && now >= kReleasedPs) {
            early_errors = context_->errorCount();
            context_->errorLimit(early_errors + 1);
        }

        if (!requested && now >= static_cast<int64_t>(settings_.quiet_ps)) {
            requested = true;
            checks_.check(early_frames == 0, "no frame from the board in the first %.0f us: %ld",
                          settings_.quiet_ps * 1e-6, early_frames);
            std::vector<uint8_t> payload{0x04, 0, 0, 0};
            daq::put32(payload, kToken);
            phy_.send_frame(daq::build_udp(host_, board_, payload));
        }
    }
    dut_->final();
    checks_.check(answered, "resync answer within 200 us of the request");
    checks_.check(early_errors >= 0 && context_->errorCount() == early_errors,
                  "no assertion failed after 3 us: %d before, %d after", early_errors,
                  context_->errorCount() - std::max(early_errors, 0));
    checks_.note("seed %llu, simulated %.1f us, %ld frames with a bad FCS before 2 us",
                 static_cast<unsigned long long>(settings_.seed), now * 1e-6, noise_frames);
    return checks_.finish();
}

// ---------------------------------------------------------------------------
// Taps

void Bench::tdc_edge(double t_ps, uint32_t count, bool aligned, bool live, uint32_t toggles)
{
    ++tdc_edges_;
    if (previous_edge_ps_ > 0.0 && t_ps - previous_edge_ps_ < 9000.0) tdc_period_ps_ = t_ps - previous_edge_ps_;
    const uint32_t toggled = toggles ^ toggles_previous_;
    toggles_previous_ = toggles;

    // Each release of the channels starts a new session of raw words, because the
    // count restarts.
    if (live && !reference_live_) {
        for (auto& channel : reference_) channel.reset();
        for (auto& channel : bundle_register_) channel.reset();
        in_flight_.clear();
        model_raw_.emplace_back();
        if (live_at_ < 0 || back_at_ >= 0 || (settings_.soft_reset && t_ps >= static_cast<double>(return_ps_)))
            live_at_ = std::llround(t_ps);
    }
    reference_live_ = live;
    if (live) {
        last_count_ = count;
        fe::SampleVector vector{};
        in_flight_.push_back({count, {}});
        for (int channel = 0; channel < kChannels; ++channel) {
            reference_line_[channel].sample(t_ps, vector.data());
            const bool toggle = (toggled >> channel & 1) != 0;
            if (toggle) toggle_samples_[channel].push_back(count);
            reference_[channel].step(count, vector, toggle, in_flight_.back().words[channel]);
        }
        if (in_flight_.size() > kBundleLatency) {
            auto& session = model_raw_.back();
            const Bundles& due = in_flight_.front();
            std::vector<fe::Word> out;
            for (int channel = 0; channel < kChannels; ++channel) {
                out.clear();
                bundle_register_[channel].step(due.count, due.words[channel], true, out);
                for (const auto& word : out) {
                    const int64_t now = count;
                    model_words_[channel].push_back(word.raw);
                    session[channel].push_back({now - ((now - static_cast<int64_t>(word.raw >> 18)) & 0x7FF), word.raw});
                }
            }
            in_flight_.pop_front();
        }
    }

    // the tdc edge that meets a rising machine-clock edge leaves C mod 3 = 0
    if (aligned && live && machine_n_ >= 0) {
        const bool after = t_ps >= static_cast<double>(return_ps_);
        const double shift = after ? settings_.return_shift_ps : 0.0;
        const int64_t m = std::llround((t_ps - shift) / fe::kBunchPs);
        if (std::fabs(tdc_->sample_time(3 * m) + shift - t_ps) < 1000.0) {
            ++machine_edges_checked_;
            if (after) ++phase_checked_after_loss_;
            if (count % 3 != 0) ++phase_errors_;
        }
    }

    // A trigger is stamped with the count after the first tdc edge that follows it.
    while (trigger_index_ < triggers_.size() && triggers_[trigger_index_].rise_ps < t_ps) {
        ModelTrigger& trigger = triggers_[trigger_index_++];
        if (trigger.rise_ps >= previous_edge_ps_ && live) {
            trigger.stamp = count;
            trigger.session = static_cast<int>(model_raw_.size()) - 1;
            trigger.epoch = static_cast<uint8_t>(clock_epoch_ + trigger.session);
        }
    }
    previous_edge_ps_ = t_ps;

    // New triggers are put halfway between two edges of the clock as the PLL makes it,
    // so that the stamp does not hang on the order of events in one time step.
    const int64_t rise = std::llround(t_ps + 1.5 * tdc_period_ps_);
    if (traffic_end_ps_ > 0 && rise < traffic_end_ps_) {
        const bool burst = (rise >= burst_from_ps_ && rise < burst_to_ps_) ||
                           (rise >= end_burst_from_ps_ && rise < end_burst_to_ps_);
        if (burst && rise >= last_trigger_ps_ + static_cast<int64_t>(settings_.burst_spacing_ps)) add_trigger(rise);
        else if (rise >= next_trigger_ps_) add_trigger(rise);
    }
}

void Bench::add_trigger(int64_t rise)
{
    triggers_.push_back({rise, -1, -1, 0});
    auto at = std::upper_bound(pin_changes_.begin() + static_cast<long>(pin_index_), pin_changes_.end(),
                               std::make_pair(rise, 0));
    at = pin_changes_.insert(at, {rise, 32 | 0x100});
    auto fall = std::upper_bound(at, pin_changes_.end(), std::make_pair(rise + 40000, 0));
    pin_changes_.insert(fall, {rise + 40000, 32});
    last_trigger_ps_ = rise;
    next_trigger_ps_ = rise + 100000 + std::llround(gap_(random_));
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

// Supervisor times of the first loss after the tdc domain first ran
void Bench::state(double t_ps, uint32_t bits)
{
    const uint32_t rose = bits & ~state_, fell = state_ & ~bits, before = state_;
    state_ = bits;
    const int64_t t = std::llround(t_ps);
    if (fell & kFifo) fifo_fell_at_ = t;
    if (fell & kBuilderWaits) waits_fell_at_ = t;
    if (stop_ps_ == INT64_MAX || t < stop_ps_) return;
    if ((rose & kLost) && lost_at_ < 0) lost_at_ = t;
    if ((rose & kHeld) && held_at_ < 0) held_at_ = t;

    // The reset is seen a reg or tdc edge late, so a FIFO or builder port that
    // emptied in the 50 ns before still counts as holding a trigger at the reset.
    if ((fell & kTdcReset) && tdc_reset_at_ < 0) {
        tdc_reset_at_ = t;
        fifo_at_reset_ = (before & kFifo) || (fifo_fell_at_ >= 0 && t - fifo_fell_at_ < 50'000);
        waits_at_reset_ = (before & kBuilderWaits) || (waits_fell_at_ >= 0 && t - waits_fell_at_ < 50'000);
    }
    if (fell & kLock) ++unlocks_;
    if (return_ps_ == INT64_MAX || t < return_ps_) return;
    if ((fell & kLost) && back_at_ < 0) back_at_ = t;
    if ((rose & kLock) && locked_at_ < 0) locked_at_ = t;
    if ((fell & kHeld) && released_at_ < 0) released_at_ = t;
    if ((rose & kTdcUnit) && unit_at_ < 0) {
        unit_at_ = t;
        traffic_end_ps_ = t + static_cast<int64_t>(settings_.after_ps);
    }
}

// A pulser pulse enters the line 1.5 ns after it leaves its flops, as the model
// assumes. Its end is needed before a tdc edge can sample it, so the width is taken
// from the pulse before and checked when the pulse ends, to within the 2 ps that
// rounding both edges to 1 ps can give. A phase step of the pulser
// clock (250 ps) that lands inside a pulse cannot be foreseen, so such a pulse
// enters the line up to one step too wide or too narrow, on both sides alike.
void Bench::pulse(double t_ps, int channel, bool level)
{
    constexpr double kEntryPs = 1500.0;
    if (level) {
        pulse_rise_[channel] = t_ps;
        const double rise = t_ps + kEntryPs;
        bergamot_line_add_pulse(channel, rise, rise + pulse_width_ps_);
        reference_line_[channel].add_pulse(rise, rise + pulse_width_ps_);
        ++pulser_pulses_;
    } else if (pulse_rise_[channel] > 0.0) {
        const double miss = std::fabs(t_ps - pulse_rise_[channel] - pulse_width_ps_);
        if (miss > 2.5 && std::fabs(miss - 250.0) <= 2.5) ++pulse_steps_;
        else if (miss > 2.5) ++pulse_misses_;
        else pulse_width_ps_ = t_ps - pulse_rise_[channel];
    }
}

// ---------------------------------------------------------------------------
// Model events

std::array<be::ChannelState, kChannels> Bench::window_channels(const ModelTrigger& trigger, uint32_t bank)
{
    std::array<be::ChannelState, kChannels> channels;
    const int64_t first = trigger.stamp - settings_.match.offset - 1100;
    const int64_t last = trigger.stamp - settings_.match.offset + settings_.match.width + 1100;
    for (int channel = 0; channel < kChannels; ++channel) {
        // words stay in sample order within a few samples, so a search finds the start
        if (trigger.session >= 0) {
            const auto& words = model_raw_[static_cast<size_t>(trigger.session)][channel];
            auto it = std::partition_point(words.begin(), words.end(),
                                           [first](const be::RawWord& word) { return word.sample < first - 64; });
            for (; it != words.end() && it->sample <= last + 64; ++it)
                if (it->sample >= first && it->sample <= last) channels[channel].words.push_back(*it);
        }
        channels[channel].bank = bank >> channel & 1;
        channels[channel].table = tables_[channel];
    }
    return channels;
}

// The model's event with each channel that the reset of the latency buffers' tdc
// side cut put in the form that the received event gives it (doc/interface.rst,
// Trigger matching). A cut channel carries the first of the model's hits that had
// gone to the lookup, none in a flag scan, and then an overflow status word, or the
// model's status word and the first of its hits when that word had gone out before
// the reset. Empty when no channel of the received event is cut in this way.
static std::vector<uint64_t> reset_scan_event(const std::vector<uint64_t>& model, const std::vector<uint64_t>& received,
                                              uint32_t number)
{
    if (model.size() < 2 || received.size() < 2) return {};
    std::array<std::vector<uint64_t>, kChannels> got, want;
    for (size_t w = 1; w + 1 < received.size(); ++w) got[received[w] >> 54 & 0x3F].push_back(received[w]);
    for (size_t w = 1; w + 1 < model.size(); ++w) want[model[w] >> 54 & 0x3F].push_back(model[w]);

    const auto is_status = [](uint64_t word) { return word >> 60 == 0x5; };
    const auto is_overflow = [](uint64_t word) {
        return word >> 60 == 0x5 && (word >> 53 & 1) && (word & ((uint64_t{1} << 51) - 1)) == 0;
    };

    // the words from `from` on equal the model's first hits, fewer than all when `fewer`
    const auto first_hits = [](const std::vector<uint64_t>& words, size_t from, size_t to,
                               const std::vector<uint64_t>& hits, bool fewer) {
        const size_t count = to - from;
        if (count > hits.size() || (fewer && count == hits.size())) return false;
        return std::equal(words.begin() + static_cast<long>(from), words.begin() + static_cast<long>(to), hits.begin());
    };

    std::vector<uint64_t> body;
    bool any = false;
    for (int channel = 0; channel < kChannels; ++channel) {
        const auto& cut = got[channel];
        const auto& full = want[channel];
        const bool model_status = !full.empty() && is_status(full.front());
        const std::vector<uint64_t> hits(full.begin() + (model_status ? 1 : 0), full.end());

        bool taken = false;
        if (cut != full && !cut.empty()) {
            if (is_overflow(cut.back()) && (cut.size() == 1 || !model_status))
                taken = first_hits(cut, 0, cut.size() - 1, hits, false);
            else if (model_status && cut.front() == full.front())
                taken = first_hits(cut, 1, cut.size(), hits, true);
        }
        body.insert(body.end(), taken ? cut.begin() : full.begin(), taken ? cut.end() : full.end());
        any = any || taken;
    }
    if (!any) return {};

    const bool flagged = std::any_of(body.begin(), body.end(), is_status);
    const bool truncated = body.size() > 255;
    if (truncated) body.resize(255);
    uint64_t header = model.front() & ~(uint64_t{0x6} << 56) & ~(uint64_t{0xFF} << 48);
    header |= (flagged ? uint64_t{4} << 56 : 0) | (truncated ? uint64_t{2} << 56 : 0) | uint64_t(body.size()) << 48;
    std::vector<uint64_t> words{header};
    words.insert(words.end(), body.begin(), body.end());
    words.push_back(be::make_trailer(number, be::event_crc(words, number)));
    return words;
}

std::vector<uint64_t> Bench::model_event(size_t index, uint32_t bank, bool retired, uint8_t retired_epoch)
{
    const ModelTrigger& trigger = triggers_[index];
    auto channels = window_channels(trigger, bank);
    be::Trigger t;
    t.number = static_cast<uint32_t>(index);
    if (retired) {
        t.retired = true;
        t.clock_epoch = retired_epoch;
    } else {
        t.stamp = static_cast<uint32_t>(trigger.stamp);
        t.clock_epoch = trigger.epoch;
        t.epoch_flag = trigger.stamp < settings_.match.offset + settings_.match.early;
    }
    return be::build_event(t, channels, settings_.match, 0);
}

void Bench::release(double, uint32_t bank)
{
    if (settings_.kind != "calibration") return;
    const size_t index = at_release_.size();
    if (!first_bank_seen_) {
        first_bank_ = bank;
        first_bank_seen_ = true;
    }
    bank_at_release_.push_back(bank);
    at_release_.push_back(index < triggers_.size() && triggers_[index].stamp >= 0 ? model_event(index, bank, false, 0)
                                                                                   : std::vector<uint64_t>{});
}

void Bench::take(double, uint32_t bank)
{
    if (settings_.kind != "calibration") return;
    const size_t index = at_take_.size();
    at_take_.push_back(index < triggers_.size() && triggers_[index].stamp >= 0 ? model_event(index, bank, false, 0)
                                                                                : std::vector<uint64_t>{});
}

// ---------------------------------------------------------------------------
// Tables

// Walk coefficients, calibrated flag and period scale of bank 0 on one channel of every
// lookup group, so that hits depend on the tables, and the bank 1 scale of channel 12.
void Bench::plan_tables()
{
    for (int channel : {0, 5, 10, 15, 16, 21, 26, 31}) {
        be::TableRam table;
        table.set_walk(900 + 23 * channel, -36700 + 157 * channel, 28500 - 91 * channel);
        table.set_calibrated(0, true);
        table.set_period_scale(0, static_cast<uint16_t>(0x8000 - 96 * 16 + 96 * channel));
        for (int code = 192; code <= 200; ++code) {
            const int address = be::TableRam::address(0, 0, code);
            table_writes_.push_back({channel, address, table.read(address)});
        }
    }
    table_writes_.push_back({12, be::TableRam::address(1, 0, 199), 0xA5C});
    table_writes_.push_back({12, be::TableRam::address(1, 0, 200), 0x7});
}

// Three accesses a request, each checked by a read of TABLE_COMMAND between its
// TABLE_SELECT and TABLE_DATA, as top_bench does. A batch that finds BUSY is repeated.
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
        outstanding_ = false;
        Request done = std::move(requests_.front());
        requests_.pop_front();
        if (reply.operations.size() != done.operations.size()) {
            fail_step("register reply with another number of operations");
            return;
        }
        done.done(reply.operations);
    }
    if (outstanding_ && now - sent_at_ > requests_.front().wait_ps) {
        Request& current = requests_.front();
        if (--current.tries > 0) {
            daq_.send_register(static_cast<uint16_t>(sequence_ - 1), session_, current.operations);
            sent_at_ = now;
        } else if (current.lost_ok) {
            outstanding_ = false;
            Request lost = std::move(current);
            requests_.pop_front();
            lost.done({});
        } else {
            char text[128];
            std::snprintf(text, sizeof text, "no register reply to the request on 0x%04x within %.0f us of its last "
                          "try", current.operations.front().address, current.wait_ps * 1e-6);
            fail_step(text);
        }
        return;
    }
    if (session_open_ && !outstanding_ && !requests_.empty()) {
        daq_.send_register(sequence_++, session_, requests_.front().operations);
        outstanding_ = true;
        sent_at_ = now;
    }
}

// ---------------------------------------------------------------------------
// Script

void Bench::common_steps()
{
    const Settings& s = settings_;

    steps_.push_back({"power-up and session", 300'000'000, [this](int64_t now, bool first) {
        if (first) daq_.resync_interval_ps = 20'000'000;
        auto& quiet = dut_->rootp->case_bench__DOT__dut__DOT__network__DOT__registers__DOT__quiet;
        if (quiet > 0 && quiet < kQuietCycles - 64) quiet = kQuietCycles - 64;
        if (!dut_->phy_reset_n) return false;
        if (!session_open_ && (opened_at_ < 0 || now - opened_at_ > 20'000'000)) {
            if (opened_at_ < 0) daq_.start();
            opened_at_ = now;
            daq_.send_session_open(sequence_, session_);
        }
        return session_open_;
    }});

    steps_.push_back({"configuration", 100'000'000, [this, &s](int64_t, bool first) {
        if (!first) return pending_ == 0;
        pending_ = 1;
        const uint32_t widen = static_cast<uint32_t>(s.match.late << 8 | s.match.early);
        std::vector<daq::Operation> operations{write_op(kMatchOffset, s.match.offset),
            write_op(kMatchWidth, s.match.width), write_op(kMatchWiden, widen), write_op(kActiveBankLow, s.active_bank)};
        if (s.settle_cycles >= 0) operations.push_back(write_op(kClockSettle, static_cast<uint32_t>(s.settle_cycles)));
        if (s.thresholds >= 0) operations.push_back(write_op(kClockThresholds, static_cast<uint32_t>(s.thresholds)));
        request(operations, [this](const Reply& r) {
            bool ok = true;
            for (const auto& operation : r) ok = ok && operation.status == 0;
            checks_.check(ok, "configuration written");
            pending_ = 0;
        });
        return false;
    }});

    if (s.need_tables)
        steps_.push_back({"table writes", 600'000'000, [this](int64_t, bool first) {
            if (!first) return pending_ == 0;
            pending_ = static_cast<int>(table_writes_.size());
            auto failed = std::make_shared<long>(0);
            for (const auto& word : table_writes_) {
                table_access(word, true, [this, failed](uint32_t command, uint32_t) {
                    if (command & (kRefusedBit | 3u)) ++*failed;
                    if (--pending_ > 0) return;
                    checks_.check(*failed == 0 && table_bus_errors_ == 0, "%zu table words written: %ld refused or in "
                                  "error, %ld bus errors", table_writes_.size(), *failed, table_bus_errors_);
                });
            }
            return false;
        }});

    steps_.push_back({"tdc domain", 400'000'000, [this, &s](int64_t now, bool first) {
        if (s.kind == "reachability" || s.kind == "link_write" || s.kind == "link_wait") return true;
        if (first) pending_ = 0;
        if (machine_n_ < 0) {
            if (now < s.tdc_start_ps) return false;
            machine_n_ = 2 * (static_cast<int64_t>(static_cast<double>(now) / fe::kBunchPs) + 2);
        }
        if (pending_ < 0) return true;
        if (pending_ > 0 || !host_idle()) return false;
        pending_ = 1;
        request({read_op(kStatus), read_op(kClockStatus), read_op(kEvtStatus + 6)}, [this](const Reply& r) {
            if ((r[0].data & (kTdcHeld | kTdcConfigValid | kClockLost)) != kTdcConfigValid || r[2].data != 1) {
                pending_ = 0;
                return;
            }
            clock_epoch_ = static_cast<uint8_t>(r[1].data >> 8);
            clock_before_ = r[1].data;
            checks_.check(clock_epoch_ == 1, "CLOCK_STATUS after the first tdc release: epoch %u", clock_epoch_);
            pending_ = -1;
        });
        return false;
    }});
}

// Traffic runs through the loss. The machine clock stops, a dense run of triggers
// fills the trigger FIFO and the matchers until the supervisor holds tdc, triggers
// keep coming while the clock is away, and the clock comes back at another phase.
void Bench::loss_steps()
{
    const Settings& s = settings_;

    steps_.push_back({"traffic before the loss", 400'000'000, [this, &s](int64_t now, bool first) {
        if (first) {
            const double span = s.before_ps + s.loss_ps + s.after_ps + 400e6;
            start_hits(now, span);
            stop_ps_ = now + 1'000'000 + static_cast<int64_t>(s.before_ps);
            return_ps_ = stop_ps_ + static_cast<int64_t>(s.loss_ps);
            burst_from_ps_ = stop_ps_ - 1'500'000;
            burst_to_ps_ = stop_ps_ + 12'000'000;

            // A soft reset ends in a second burst, so that triggers are owed
            // when the write that clears the bit arrives.
            if (s.soft_reset) {
                end_burst_from_ps_ = return_ps_ - 2'000'000;
                end_burst_to_ps_ = return_ps_ + 4'000'000;
            }
            next_trigger_ps_ = now + 1'000'000 + static_cast<int64_t>((s.match.offset + 40) * 8333.0);
            traffic_end_ps_ = INT64_MAX;
        }
        return now >= stop_ps_;
    }});

    // A soft reset is set at the stop and cleared at the return. TDC_STATUS is
    // read in between, and must be refused while tdc is in reset.
    if (s.soft_reset) {
        steps_.push_back({"soft tdc reset", static_cast<int64_t>(s.loss_ps) + 50'000'000,
                          [this](int64_t now, bool first) {
            if (first) {
                pending_ = 1;
                request({write_op(kSoftReset, 1)}, [this](const Reply& r) {
                    checks_.check(r[0].status == 0, "SOFT_RESET.TDC set: status %u", r[0].status);
                    pending_ = 0;
                });
                return false;
            }
            if (pending_ < 0) return true;
            if (pending_ > 0 || !host_idle()) return false;
            pending_ = 1;
            if (now >= return_ps_) {
                request({write_op(kSoftReset, 0)}, [this](const Reply& r) {
                    checks_.check(r[0].status == 0, "SOFT_RESET.TDC cleared: status %u", r[0].status);
                    pending_ = -1;
                });
                return false;
            }
            request({read_op(kTdcStatus)}, [this](const Reply& r) {
                if (r[0].status == 3) loss_seen_ = true;
                pending_ = 0;
            });
            return false;
        }});
    } else {
        // STATUS is polled while the clock is away, so that the flag is seen from outside.
        steps_.push_back({"loss flagged", static_cast<int64_t>(s.loss_ps) + 50'000'000, [this](int64_t now, bool first) {
            if (first) pending_ = 0;
            if (now >= return_ps_ && pending_ == 0) return true;
            if (pending_ > 0 || !host_idle()) return false;
            pending_ = 1;
            request({read_op(kStatus), read_op(kClockStatus), read_op(kTdcStatus)}, [this](const Reply& r) {
                const bool flagged = (r[0].data & kClockLost) && (r[0].data & kTdcHeld);
                if (flagged && !loss_seen_) {
                    loss_seen_ = true;
                    checks_.check(r[1].data >> 16 == (clock_before_ >> 16) + 1,
                                  "CLOCK_STATUS counts the loss: losses %u, before %u", r[1].data >> 16, clock_before_ >> 16);
                    checks_.check(r[2].status == 3, "TDC_STATUS refused while tdc is held: status %u", r[2].status);
                }
                pending_ = 0;
            });
            return false;
        }});
    }

    steps_.push_back({"recovery", 400'000'000, [this, &s](int64_t now, bool first) {
        if (first) {
            pending_ = 0;
            checks_.check(loss_seen_, "%s", s.soft_reset ? "TDC_STATUS refused during the soft tdc reset"
                                                         : "STATUS showed CLOCK_LOST and TDC_HELD during the loss");
        }
        if (pending_ < 0) return true;
        if (pending_ > 0 || !host_idle() || unit_at_ < 0 || now < unit_at_ + 2'000'000) return false;
        pending_ = 1;
        std::vector<daq::Operation> operations{read_op(kStatus), read_op(kClockStatus), read_op(kLostTriggers),
            read_op(kMatchOffset), read_op(kMatchWidth), read_op(kMatchWiden), read_op(kActiveBankLow),
            read_op(kClockSettle), read_op(kClockThresholds), read_op(kTdcStatus + 2)};
        if (s.recovery_register) operations.push_back(read_op(s.recovery_register));
        request(operations, [this, &s](const Reply& r) {
            clock_after_ = r[1].data;
            lost_triggers_ = r[2].data;
            checks_.check((r[0].data & (kClockLost | kTdcHeld)) == 0, "STATUS after the return: %08x", r[0].data);
            checks_.check((clock_after_ >> 8 & 0xFF) == static_cast<uint32_t>(clock_epoch_ + 1),
                          "epoch advanced by the recovery: %u, %u before", clock_after_ >> 8 & 0xFF, clock_epoch_);
            const uint32_t widen = static_cast<uint32_t>(s.match.late << 8 | s.match.early);
            const uint32_t settle = s.settle_cycles >= 0 ? static_cast<uint32_t>(s.settle_cycles) : 0x1388;
            const uint32_t thresholds = s.thresholds >= 0 ? static_cast<uint32_t>(s.thresholds) : 0x6040;
            checks_.check(r[3].data == static_cast<uint32_t>(s.match.offset) && r[4].data == static_cast<uint32_t>(s.match.width)
                          && r[5].data == widen && r[6].data == s.active_bank && r[7].data == settle
                          && r[8].data == thresholds, "registers kept through the loss: L %u, W %u, widen %03x, bank "
                          "%08x, settle %u, thresholds %04x", r[3].data, r[4].data, r[5].data, r[6].data, r[7].data,
                          r[8].data);
            checks_.check(r[9].status == 0 && r[9].data == 1, "TDC_STATUS[2] after the return: aligned, no phase "
                          "error: %u", r[9].data);
            if (s.recovery_register) {
                recovery_word_ = r[10].status == 0 ? r[10].data : 0xFFFFFFFF;
                checks_.check(r[10].status == 0, "RECOVERY_TIME (0x%04x) read: status %u", s.recovery_register,
                              r[10].status);
            }
            pending_ = -1;
        });
        return false;
    }});

    steps_.push_back({"tables after the recovery", 400'000'000, [this](int64_t, bool first) {
        if (!first) return pending_ == 0;
        pending_ = static_cast<int>(table_writes_.size());
        auto differ = std::make_shared<long>(0);
        for (const auto& word : table_writes_) {
            table_access(word, false, [this, differ, word](uint32_t command, uint32_t data) {
                if ((command & (kRefusedBit | 3u)) != 0 || data != word.data) ++*differ;
                if (--pending_ > 0) return;
                checks_.check(*differ == 0, "table words kept through the loss: %zu read, %ld differ",
                              table_writes_.size(), *differ);
            });
        }
        return false;
    }});

    steps_.push_back({"traffic after the return", static_cast<int64_t>(s.after_ps) + 100'000'000,
                      [this](int64_t now, bool) {
        return unit_at_ >= 0 && now > traffic_end_ps_ && now > last_trigger_ps_ + 1'000'000;
    }});
}

// Pulser at a raised rate and a small m through registers that the register map does
// not name yet, so the case file gives their addresses and values.
void Bench::calibration_steps()
{
    const Settings& s = settings_;

    steps_.push_back({"calibration registers", 100'000'000, [this, &s](int64_t, bool first) {
        if (!first) return pending_ == 0;
        pending_ = 1;
        std::vector<daq::Operation> operations;
        if (s.calibration_register) operations.push_back(write_op(s.calibration_register, s.calibration_value));
        if (s.pulser_rate_register) operations.push_back(write_op(s.pulser_rate_register, s.pulser_rate_value));
        if (s.calibration_register) operations.push_back(read_op(s.calibration_register));
        if (s.pulser_rate_register) operations.push_back(read_op(s.pulser_rate_register));
        if (operations.empty()) {
            fail_step("no calibration register named in the case");
            return false;
        }
        request(operations, [this, &s](const Reply& r) {
            std::string text;
            bool ok = true;
            for (const auto& operation : r) {
                char item[48];
                std::snprintf(item, sizeof item, " %04x:%u:%08x", operation.address, operation.status, operation.data);
                text += item;
                ok = ok && operation.status == 0;
            }
            const size_t half = r.size() / 2;
            for (size_t i = 0; ok && i < half; ++i) ok = r[half + i].data == r[i].data;
            checks_.check(ok, "calibration registers written and read back (address:status:data)%s", text.c_str());
            if (!ok) aborted_ = true;
            pending_ = 0;
        });
        return false;
    }});

    // m is taken when a histogram starts, and every engine started its first one at
    // power-up with the reset value. An evt reset starts the engines again at their
    // channel 0 with the new m, and keeps the tables. The SDRAM is initialized again.
    steps_.push_back({"evt reset for the new m", 400'000'000, [this](int64_t, bool first) {
        if (first) {
            pending_ = 1;
            request({write_op(kSoftReset, 2), write_op(kSoftReset, 0)}, [this](const Reply& r) {
                checks_.check(r[0].status == 0 && r[1].status == 0, "SOFT_RESET.EVT set and cleared: status %u, %u",
                              r[0].status, r[1].status);
                pending_ = 0;
            });
            return false;
        }
        if (pending_ < 0) return true;
        if (pending_ > 0 || !host_idle()) return false;
        pending_ = 1;
        request({read_op(kStatus), read_op(kEvtStatus + 6)}, [this](const Reply& r) {
            pending_ = (r[0].data & kEvtConfigValid) && r[1].status == 0 && r[1].data == 1 ? -1 : 0;
        });
        return false;
    }});

    steps_.push_back({"traffic with the pulser", static_cast<int64_t>(s.traffic_ps) + 400'000'000,
                      [this, &s](int64_t now, bool first) {
        if (first) {
            start_hits(now, s.traffic_ps + 1e6);
            next_trigger_ps_ = now + 1'000'000 + static_cast<int64_t>((s.match.offset + 40) * 8333.0);
            traffic_end_ps_ = now + 1'000'000 + static_cast<int64_t>(s.traffic_ps);
            pending_ = 0;
        }
        return now > traffic_end_ps_ && now > last_trigger_ps_ + 1'000'000;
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
// reg reset in the stream and reset bits written alone

void Bench::watch_units(int64_t)
{
    if ((state_ & (kTdcUnit | kEvtUnit)) != (kTdcUnit | kEvtUnit)) ++unit_drops_;
}

// The board runs at an address other than the reset one, the DAQ acknowledges
// every packet, and a reg reset comes in the middle of the traffic. Only the
// register port may notice it. The quiet time is cut short through the
// counter, as at power-up, once a session-open in it has been dropped.
void Bench::reg_reset_steps()
{
    const Settings& s = settings_;

    steps_.push_back({"board address", 100'000'000, [this, &s](int64_t now, bool first) {
        if (first) {
            pending_ = 1;
            request({write_op(kMacLow, s.board_mac_low), write_op(kIpAddress, s.board_ip)}, [this, &s](const Reply& r) {
                checks_.check(r[0].status == 0 && r[1].status == 0, "MAC_LOW %08x and IP_ADDRESS %08x written: "
                              "status %u, %u", s.board_mac_low, s.board_ip, r[0].status, r[1].status);
                for (int byte = 0; byte < 4; ++byte)
                    board_.mac[2 + byte] = static_cast<uint8_t>(s.board_mac_low >> (24 - 8 * byte));
                board_.ip = s.board_ip;
                daq_.set_board(board_);
                pending_ = 0;
            });
            return false;
        }
        if (pending_ == 0 && readdressed_at_ < 0) readdressed_at_ = now;
        return readdressed_at_ >= 0 && now > readdressed_at_ + 10'000'000;
    }});

    steps_.push_back({"traffic before the reg reset", static_cast<int64_t>(s.before_ps) + 100'000'000,
                      [this, &s](int64_t now, bool first) {
        if (first) {
            start_hits(now, s.before_ps + s.after_ps + 600e6);
            next_trigger_ps_ = now + 1'000'000 + static_cast<int64_t>((s.match.offset + 40) * 8333.0);
            traffic_end_ps_ = INT64_MAX;
            reg_reset_at_ = now + 1'000'000 + static_cast<int64_t>(s.before_ps);
        }
        watch_units(now);
        return now >= reg_reset_at_;
    }});

    steps_.push_back({"reg reset", 100'000'000, [this](int64_t now, bool first) {
        watch_units(now);
        if (first) {
            reg_reset_at_ = now;
            answers_before_ = daq_.answers;
            stream_epoch_before_ = daq_.epoch();
            daq_.clear_restarted();
            pending_ = 1;
            request_again({write_op(kSoftReset, 4)}, 20'000'000, 1, true, [this](const Reply& r) {
                if (!r.empty()) checks_.check(r[0].status == 0, "SOFT_RESET.REG written: status %u", r[0].status);
                pending_ = 0;
            });
            return false;
        }
        return pending_ == 0;
    }});

    steps_.push_back({"quiet time", 300'000'000, [this](int64_t now, bool first) {
        watch_units(now);
        auto& quiet = dut_->rootp->case_bench__DOT__dut__DOT__network__DOT__registers__DOT__quiet;
        if (first) {
            session_open_ = false;
            const double cycles = static_cast<double>(now - reg_reset_at_) / kRegPs;
            checks_.check(quiet <= cycles, "register port quiet again after the reg reset: %u cycles of %u "
                          "counted %.1f us after the write", quiet, kQuietCycles, (now - reg_reset_at_) * 1e-6);
            ++session_;
            daq_.send_session_open(sequence_, session_);
            opened_at_ = now;
            pending_ = 1;
            return false;
        }
        if (pending_ == 1) {
            if (!session_open_ && now < opened_at_ + 40'000'000) return false;
            checks_.check(!session_open_, "session-open %.1f us after the reg reset dropped in the quiet time",
                          (opened_at_ - reg_reset_at_) * 1e-6);
            if (quiet > 0 && quiet < kQuietCycles - 64) quiet = kQuietCycles - 64;
            pending_ = 2;
            opened_at_ = -1;
            written_at_ = now;
        }
        if (!session_open_ && now - written_at_ > 200'000'000) {
            fail_step("no session-open answered at the configured address in 200 us after the quiet time");
            return false;
        }
        if (!session_open_ && (opened_at_ < 0 || now - opened_at_ > 20'000'000)) {
            opened_at_ = now;
            daq_.send_session_open(sequence_, session_);
        }
        return session_open_;
    }});

    steps_.push_back({"registers after the reg reset", 100'000'000, [this, &s](int64_t now, bool first) {
        watch_units(now);
        if (!first) return pending_ == 0;
        pending_ = 1;
        request({read_op(kMacLow), read_op(kIpAddress), read_op(kMatchOffset), read_op(kMatchWidth),
                 read_op(kMatchWiden), read_op(kActiveBankLow), read_op(kStatus), read_op(kClockStatus)},
                [this, &s](const Reply& r) {
            bool ok = true;
            for (const auto& operation : r) ok = ok && operation.status == 0;
            const uint32_t widen = static_cast<uint32_t>(s.match.late << 8 | s.match.early);
            checks_.check(ok && r[0].data == s.board_mac_low && r[1].data == s.board_ip
                          && r[2].data == static_cast<uint32_t>(s.match.offset)
                          && r[3].data == static_cast<uint32_t>(s.match.width) && r[4].data == widen
                          && r[5].data == s.active_bank, "configuration kept through the reg reset: MAC_LOW %08x, "
                          "IP_ADDRESS %08x, L %u, W %u, widen %03x, bank %08x", r[0].data, r[1].data, r[2].data,
                          r[3].data, r[4].data, r[5].data);
            checks_.check((r[6].data >> 20 & 0xF) == 0xF && (r[7].data >> 8 & 0xFF) == clock_epoch_,
                          "STATUS %08x with every working copy valid, clock epoch %u (%u before)", r[6].data,
                          r[7].data >> 8 & 0xFF, clock_epoch_);
            pending_ = 0;
        });
        return false;
    }});

    steps_.push_back({"traffic after the reg reset", static_cast<int64_t>(s.after_ps) + 100'000'000,
                      [this, &s](int64_t now, bool first) {
        watch_units(now);
        if (first) traffic_end_ps_ = now + static_cast<int64_t>(s.after_ps);
        return now > traffic_end_ps_ && now > last_trigger_ps_ + 1'000'000;
    }});
}

// A register request, a resync request and an ARP request, each sent again
// until answered, as a host would
void Bench::reachable_step(const char* name)
{
    steps_.push_back({name, 1'000'000'000, [this, name](int64_t now, bool first) {
        if (first) {
            asked_at_ = now;
            written_at_ = -1;
            answers_before_ = daq_.answers;
            arp_before_ = arp_replies_;
            daq_.start();
            pending_ = 1;
            request_again({read_op(kStatus), read_op(kSoftReset), read_op(kPhyControl)}, 50'000'000, 16, false,
                          [this, name](const Reply& r) {
                checks_.check(r[0].status == 0 && r[1].status == 0 && r[2].status == 0 && (r[1].data & 0x3F) == 0
                              && (r[2].data & 1) == 0 && (r[0].data >> 11 & 3) == 0 && (r[0].data >> 16 & 1) == 0,
                              "%s: SOFT_RESET %08x and PHY_CONTROL %08x read back with no reset running, STATUS "
                              "%08x with neither the tx or rx reset nor the PHY reset", name,
                              r[1].data, r[2].data, r[0].data);
                pending_ = 0;
            });
        }
        if (arp_replies_ == arp_before_ && dut_->phy_reset_n && (written_at_ < 0 || now - written_at_ > 50'000'000)) {
            written_at_ = now;
            send_arp();
        }
        if (pending_ != 0 || daq_.answers == answers_before_ || arp_replies_ == arp_before_) return false;
        checks_.note("%s: register reply, resync answer and ARP reply within %.1f us", name, (now - asked_at_) * 1e-6);
        return true;
    }});
}

// The reset bit of the case written alone, then cleared by a second request
// 40 us later, and then written alone once more without a clear
void Bench::reachability_steps()
{
    const Settings& s = settings_;

    for (const bool cleared : {true, false}) {
        steps_.push_back({cleared ? "reset bit written" : "reset bit written again", 100'000'000,
                          [this, &s](int64_t now, bool first) {
            if (first) {
                written_at_ = now;
                pending_ = 1;
                request_again({write_op(s.hold_register, s.hold_value)}, 40'000'000, 1, true, [this](const Reply&) {
                    pending_ = 0;
                });
                return false;
            }
            return pending_ == 0 && now >= written_at_ + 40'000'000;
        }});
        if (cleared)
            steps_.push_back({"clearing write 40 us later", 400'000'000, [this, &s](int64_t, bool first) {
                if (!first) return pending_ == 0;
                pending_ = 1;
                request_again({write_op(s.hold_register, 0)}, 50'000'000, 6, false, [this, &s](const Reply& r) {
                    checks_.check(r[0].status == 0, "clearing write to 0x%04x answered: status %u", s.hold_register,
                                  r[0].status);
                    pending_ = 0;
                });
                return false;
            }});
        reachable_step(cleared ? "reachable after the clearing write" : "reachable without a clearing write");
    }
}

// ---------------------------------------------------------------------------
// Link writes

// A read frame through MDIO_COMMAND, polled until BUSY clears, and the frame as the PHY model answered it
void Bench::mdio_read_step(const char* name, int address, uint16_t expected)
{
    steps_.push_back({name, 300'000'000, [this, name, address, expected](int64_t, bool first) {
        if (!first) return pending_ == 0;
        pending_ = 1;
        const size_t frames_before = mdio_frames_.size();
        request({write_op(kMdioCommand, kMdioRead | static_cast<uint32_t>(address))},
                [this, name, address, expected, frames_before](const Reply&) {
            mdio_polls_ = 0;
            poll_mdio([this, name, address, expected, frames_before](uint32_t command) {
                uint32_t model = 0x10000;
                for (size_t i = frames_before; i < mdio_frames_.size(); ++i)
                    if (mdio_frames_[i].read && mdio_frames_[i].phy == 0 && mdio_frames_[i].address == address)
                        model = mdio_frames_[i].data;
                checks_.check(!(command & kBusy) && (command & 0xFFFF) == expected && model == expected,
                              "%s: MDIO_COMMAND %08x after %ld polls, PHY model answered %05x, %04x expected", name,
                              command, mdio_polls_, model, expected);
                pending_ = 0;
            });
        });
        return false;
    }});
}

void Bench::poll_mdio(std::function<void(uint32_t)> done)
{
    request({read_op(kMdioCommand)}, [this, done](const Reply& r) {
        if ((r[0].data & kBusy) && ++mdio_polls_ < 200) {
            poll_mdio(done);
            return;
        }
        done(r[0].data);
    });
}

// Nothing confirms the write. For MDIO_COMMAND the host gets its reply before the
// frame ends and sends nothing more until the link is cut. For an address the
// reply is lost, and the host retries at the old address three times and gives up.
// Then, as a host that has lost the board, it sends a resync request, a
// session-open of a newer session and an ARP request every 200 us.
void Bench::unconfirmed_steps(size_t index, uint32_t value)
{
    const Settings& s = settings_;
    const bool mdio = s.link_register == kMdioCommand;
    const uint16_t data = static_cast<uint16_t>(value >> 16);
    char text[96];
    std::snprintf(text, sizeof text, "write %zu of 0x%04x = %08x", index + 1, s.link_register, value);
    const std::string name = text;

    steps_.push_back({"unconfirmed link write", 400'000'000,
                      [this, &s, mdio, data, value, name](int64_t now, bool first) {
        if (first) {
            link_written_at_ = now;
            cut_at_ = -1;
            pending_ = 1;
            lose_reply_ = !mdio;
            request_again({write_op(s.link_register, value)}, 50'000'000, 4, true, [this](const Reply&) {
                lose_reply_ = false;
                pending_ = 0;
            });
            return false;
        }
        if (pending_ != 0) return false;
        if (!mdio) {
            cut_at_ = now;
            return true;
        }
        if (cut_at_ < 0) {
            for (const auto& frame : mdio_frames_)
                if (frame.end_ps > link_written_at_ && !frame.read && frame.phy == static_cast<int>(value >> 5 & 0x1F)
                    && frame.address == static_cast<int>(value & 0x1F))
                    cut_at_ = frame.end_ps;
            if (cut_at_ < 0) return false;
            checks_.check(dut_->phy_basic_control == data, "%s: write frame ended %.1f us after the request, PHY "
                          "register 0 now %04x", name.c_str(), (cut_at_ - link_written_at_) * 1e-6,
                          dut_->phy_basic_control);
        }
        return now >= cut_at_ + 60'000'000;
    }});

    steps_.push_back({"answered again", 4'000'000'000, [this, mdio, name](int64_t now, bool first) {
        const int64_t deadline = link_written_at_ + confirm_ps_ + (mdio ? phy_pulse_ps_ : 0) + kAnswerMarginPs;
        if (first) {
            session_open_ = false;
            ++session_;
            opened_at_ = -1;
            reopened_at_ = -1;
            written_at_ = -1;
            held_before_ = held_to_board_;
            answers_before_ = daq_.answers;
            arp_before_ = arp_replies_;
            daq_.resync_interval_ps = kRetryPs;
            daq_.start();
            pending_ = 1;
            request({read_op(kStatus), read_op(kPhyControl), read_op(kMacHigh), read_op(kMacLow), read_op(kIpAddress)},
                    [this](const Reply& r) {
                after_undo_ = r;
                pending_ = 0;
            });
        }
        if (session_open_ && reopened_at_ < 0) reopened_at_ = now;
        if (!session_open_ && (opened_at_ < 0 || now - opened_at_ >= kRetryPs)) {
            opened_at_ = now;
            daq_.send_session_open(sequence_, session_);
        }
        if (arp_replies_ == arp_before_ && (written_at_ < 0 || now - written_at_ >= kRetryPs)) {
            written_at_ = now;
            send_arp();
        }
        if (pending_ == 0 && daq_.answers > answers_before_ && arp_replies_ > arp_before_) {
            checks_.check(now <= deadline, "%s: register reply, resync answer and ARP reply %.1f us after the write, "
                          "within %.1f us", name.c_str(), (now - link_written_at_) * 1e-6,
                          (deadline - link_written_at_) * 1e-6);
            checks_.check(reopened_at_ >= link_written_at_ + confirm_ps_ && (!mdio || held_to_board_ > held_before_),
                          "%s: no answer before the wait of %.1f us ran out: session open %.1f us after the "
                          "write, %ld frames to the board held back by the PHY", name.c_str(), confirm_ps_ * 1e-6,
                          (reopened_at_ - link_written_at_) * 1e-6, held_to_board_ - held_before_);
            daq_.resync_interval_ps = 20'000'000;
            return true;
        }
        if (now > deadline) {
            char text[200];
            std::snprintf(text, sizeof text, "%s: no register reply, resync answer and ARP reply within %.1f us of "
                          "the write (%s, %s, %s)", name.c_str(), (deadline - link_written_at_) * 1e-6,
                          pending_ == 0 ? "replied" : "no reply", daq_.answers > answers_before_ ? "answered" : "no "
                          "answer", arp_replies_ > arp_before_ ? "ARP reply" : "no ARP reply");
            fail_step(text);
        }
        return false;
    }});

    steps_.push_back({"undone", 100'000'000, [this, mdio, index, name](int64_t, bool) {
        const Reply& r = after_undo_;
        bool ok = true;
        for (const auto& operation : r) ok = ok && operation.status == 0;
        const uint32_t undone = r[1].data >> 16;
        checks_.check(ok && undone == undone_before_ + index + 1 && (r[1].data & 1) == 0, "%s: PHY_CONTROL %08x, "
                      "UNDONE %u expected", name.c_str(), r[1].data, undone_before_ + static_cast<uint32_t>(index) + 1);
        if (!mdio) {
            checks_.check(r[2].data == kResetMacHigh && r[3].data == kResetMacLow && r[4].data == kResetIp,
                          "%s: MAC_HIGH %08x, MAC_LOW %08x and IP_ADDRESS %08x back at their reset values",
                          name.c_str(), r[2].data, r[3].data, r[4].data);
            checks_.check(phy_reset_falls_.empty() || phy_reset_falls_.back() < link_written_at_,
                          "%s: no PHY reset pulse after an address write", name.c_str());
            return true;
        }
        std::vector<int64_t> falls;
        for (int64_t fall : phy_reset_falls_)
            if (fall > link_written_at_) falls.push_back(fall);
        const double after = falls.empty() ? -1.0 : (falls.front() - link_written_at_) * 1e-6;
        checks_.check(falls.size() == 1 && falls.front() >= link_written_at_ + confirm_ps_
                      && falls.front() <= link_written_at_ + confirm_ps_ + 50'000'000,
                      "%s: one PHY reset pulse, starting %.1f us after the write (%zu pulses, %.1f to %.1f us "
                      "expected)", name.c_str(), after, falls.size(), confirm_ps_ * 1e-6, confirm_ps_ * 1e-6 + 50.0);
        checks_.check(dut_->phy_basic_control == kPhyControlReset, "%s: PHY model register 0 back at %04x: %04x",
                      name.c_str(), kPhyControlReset, dut_->phy_basic_control);
        return true;
    }});

    if (mdio) mdio_read_step("PHY register 0 read through the board", 0, kPhyControlReset);
}

void Bench::read_repeated(int count, uint16_t address, std::function<void(int, uint32_t)> check)
{
    if (count == 0) {
        pending_ = 0;
        return;
    }
    request({read_op(address)}, [this, count, address, check](const Reply& r) {
        check(count, r[0].data);
        read_repeated(count - 1, address, check);
    });
}

// The write is followed by the requests that confirm it, and the host then sends
// nothing for twice the wait. For MDIO_COMMAND the host polls BUSY until it reads
// clear and then reads PHY_CONTROL once. For an address it reads IP_ADDRESS twice
// at the new address, or confirm_requests times, and with one read the write is undone.
void Bench::confirmed_steps(uint32_t value)
{
    const Settings& s = settings_;
    const bool mdio = s.link_register == kMdioCommand;
    const int requests = mdio ? 1 : s.confirm_requests >= 0 ? s.confirm_requests : 2;

    steps_.push_back({"confirmed link write", 400'000'000, [this, &s, mdio, value, requests](int64_t now, bool first) {
        if (!first) return pending_ == 0;
        link_written_at_ = now;
        pending_ = 1;
        request_again({write_op(s.link_register, value)}, 50'000'000, 4, false,
                      [this, &s, mdio, value, requests](const Reply& r) {
            checks_.check(r[0].status == 0, "0x%04x = %08x written: status %u", s.link_register, value, r[0].status);
            if (mdio) {
                mdio_polls_ = 0;
                poll_mdio([this, value](uint32_t command) {
                    bool seen = false;
                    for (const auto& frame : mdio_frames_)
                        seen = seen || (frame.end_ps > link_written_at_ && !frame.read && frame.phy == 0
                                        && frame.address == static_cast<int>(value & 0x1F)
                                        && frame.data == value >> 16);
                    checks_.check(!(command & kBusy) && seen, "BUSY clear after %ld polls and the write frame at the "
                                  "PHY model", mdio_polls_);
                    read_repeated(1, kPhyControl, [](int, uint32_t) {});
                });
                return;
            }
            board_.ip = value;
            daq_.set_board(board_);
            read_repeated(requests, kIpAddress, [this, value, requests](int left, uint32_t data) {
                checks_.check(data == value, "request %d at the new address answered: IP_ADDRESS %08x",
                              requests - left + 1, data);
            });
        });
        return false;
    }});

    steps_.push_back({"twice the wait", 4'000'000'000, [this](int64_t now, bool) {
        return now >= link_written_at_ + 2 * confirm_ps_;
    }});

    if (!mdio && requests < 2) {
        address_undone_steps(value);
        return;
    }

    reachable_step("reachable after twice the wait");

    steps_.push_back({"kept", 100'000'000, [this, mdio, value](int64_t, bool first) {
        if (!first) return pending_ == 0;
        pending_ = 1;
        request({read_op(kPhyControl), read_op(kIpAddress)}, [this, mdio, value](const Reply& r) {
            long falls = 0;
            for (int64_t fall : phy_reset_falls_)
                if (fall > link_written_at_) ++falls;
            checks_.check(r[0].data >> 16 == undone_before_ && falls == 0, "confirmed write kept: UNDONE %u (%u "
                          "before), %ld PHY reset pulses since the write", r[0].data >> 16, undone_before_, falls);
            if (!mdio)
                checks_.check(r[1].data == value, "IP_ADDRESS still %08x: %08x", value, r[1].data);
            pending_ = 0;
        });
        return false;
    }});

    if (mdio) mdio_read_step("written PHY register read back through the board", static_cast<int>(value & 0x1F),
                             static_cast<uint16_t>(value >> 16));
}

// After twice the wait the new address must be dead. The host goes back to the
// reset address and opens a new session there, because the request that went
// unanswered has used up its sequence number.
void Bench::address_undone_steps(uint32_t value)
{
    steps_.push_back({"no answer at the new address", 300'000'000, [this, value](int64_t, bool first) {
        if (!first) return pending_ == 0;
        pending_ = 1;
        request_again({read_op(kIpAddress)}, 50'000'000, 2, true, [this, value](const Reply& r) {
            checks_.check(r.empty(), "no reply at %08x after twice the wait%s", value,
                          r.empty() ? "" : ", the board still answers there");
            board_.ip = kResetIp;
            daq_.set_board(board_);
            pending_ = 0;
        });
        return false;
    }});

    new_session_step("new session at the reset address");
    reachable_step("reachable at the reset address");

    steps_.push_back({"undone", 100'000'000, [this](int64_t, bool first) {
        if (!first) return pending_ == 0;
        pending_ = 1;
        request({read_op(kPhyControl), read_op(kMacHigh), read_op(kMacLow), read_op(kIpAddress)},
                [this](const Reply& r) {
            checks_.check(r[0].data >> 16 == undone_before_ + 1 && (r[0].data & 1) == 0, "PHY_CONTROL %08x, UNDONE "
                          "%u expected", r[0].data, undone_before_ + 1);
            checks_.check(r[1].data == kResetMacHigh && r[2].data == kResetMacLow && r[3].data == kResetIp,
                          "MAC_HIGH %08x, MAC_LOW %08x and IP_ADDRESS %08x back at their reset values", r[1].data,
                          r[2].data, r[3].data);
            checks_.check(phy_falls_after(link_written_at_).empty(), "no PHY reset pulse after an address write: %zu",
                          phy_falls_after(link_written_at_).size());
            pending_ = 0;
        });
        return false;
    }});
}

// The board must be at its reset address with the stream running and nothing
// undone before the first write.
void Bench::link_start_step()
{
    steps_.push_back({"reset address and stream", 100'000'000, [this](int64_t, bool first) {
        if (first) {
            pending_ = 1;
            request({read_op(kMacHigh), read_op(kMacLow), read_op(kIpAddress), read_op(kPhyControl)},
                    [this](const Reply& r) {
                checks_.check(r[0].data == kResetMacHigh && r[1].data == kResetMacLow && r[2].data == kResetIp
                              && board_.ip == kResetIp && r[3].data == 0, "board at its reset address: MAC_HIGH %08x, "
                              "MAC_LOW %08x, IP_ADDRESS %08x, PHY_CONTROL %08x", r[0].data, r[1].data, r[2].data,
                              r[3].data);
                undone_before_ = r[3].data >> 16;
                pending_ = 0;
            });
            return false;
        }
        return pending_ == 0 && daq_.running();
    }});
}

void Bench::link_write_steps()
{
    const Settings& s = settings_;

    link_start_step();
    for (size_t i = 0; i < s.link_values.size(); ++i) {
        if (s.confirm) confirmed_steps(s.link_values[i]);
        else unconfirmed_steps(i, s.link_values[i]);
    }
}

// ---------------------------------------------------------------------------
// Requests that meet the wait of a write frame

std::vector<int64_t> Bench::phy_falls_after(int64_t from) const
{
    std::vector<int64_t> falls;
    for (int64_t fall : phy_reset_falls_)
        if (fall > from) falls.push_back(fall);
    return falls;
}

long Bench::write_frames_after(int64_t from, uint32_t value) const
{
    long frames = 0;
    for (const auto& frame : mdio_frames_)
        if (frame.end_ps > from && !frame.read && frame.phy == static_cast<int>(value >> 5 & 0x1F)
            && frame.address == static_cast<int>(value & 0x1F) && frame.data == value >> 16)
            ++frames;
    return frames;
}

// A write frame in a request of its own, answered as usual. The wait runs from
// the cycle in which the register block took the write.
void Bench::write_frame_step(const char* name, uint32_t value)
{
    steps_.push_back({name, 300'000'000, [this, name, value](int64_t now, bool first) {
        if (first) {
            writes_before_ = link_writes_.size();
            if (first_write_at_ < 0) first_write_at_ = now;
            pending_ = 1;
            request({write_op(kMdioCommand, value)}, [this, name, value](const Reply& r) {
                checks_.check(r[0].status == 0 && link_writes_.size() == writes_before_ + 1, "%s: MDIO_COMMAND = "
                              "%08x answered with status %u, %zu write frames started", name, value, r[0].status,
                              link_writes_.size() - writes_before_);
                pending_ = 0;
            });
            return false;
        }
        if (pending_ != 0) return false;
        if (link_writes_.size() == writes_before_) {
            fail_step("no write frame taken by the register block");
            return false;
        }
        wait_from_ = link_writes_.back();
        return true;
    }});
}

// The host sends nothing until the wait and the PHY pulse are over. Then there
// must be exactly one pulse, CONFIRM_CYCLES after the last write frame.
void Bench::undo_step()
{
    steps_.push_back({"undone after the wait", 4'000'000'000, [this](int64_t now, bool) {
        if (now < wait_from_ + confirm_ps_ + phy_pulse_ps_ + 20'000'000) return false;
        const auto falls = phy_falls_after(first_write_at_);
        const double after = falls.empty() ? -1.0 : (falls.front() - wait_from_) * 1e-6;
        checks_.check(falls.size() == 1 && falls.front() >= wait_from_ + confirm_ps_
                      && falls.front() <= wait_from_ + confirm_ps_ + 1'000'000,
                      "one PHY reset pulse, starting %.3f us after the last write frame was taken (%zu pulses, %.1f "
                      "to %.1f us expected)", after, falls.size(), confirm_ps_ * 1e-6, confirm_ps_ * 1e-6 + 1.0);
        return true;
    }});
}

// A session-open newer than every one before, sent again every 20 us
void Bench::new_session_step(const char* name)
{
    steps_.push_back({name, 300'000'000, [this, name](int64_t now, bool first) {
        if (first) {
            ++session_;
            session_open_ = false;
            opened_at_ = -1;
        }
        if (session_open_) return true;
        if (opened_at_ < 0 || now - opened_at_ >= 20'000'000) {
            opened_at_ = now;
            daq_.send_session_open(sequence_, session_);
        }
        return false;
    }});
}

void Bench::phy_control_step(const char* name, uint32_t undone)
{
    steps_.push_back({name, 300'000'000, [this, name, undone](int64_t, bool first) {
        if (!first) return pending_ == 0;
        pending_ = 1;
        request_again({read_op(kPhyControl)}, 50'000'000, 4, false, [this, name, undone](const Reply& r) {
            checks_.check(r[0].status == 0 && r[0].data >> 16 == undone_before_ + undone && (r[0].data & 1) == 0,
                          "%s: PHY_CONTROL %08x, UNDONE %u expected and RESET clear", name, r[0].data,
                          undone_before_ + undone);
            pending_ = 0;
        });
        return false;
    }});
}

// The reply to the write frame is lost, and the host sends the request again
// with the same sequence number 50 us later. The board answers from its cached
// reply, which confirms nothing, and the host then waits for the undo.
void Bench::cached_reply_steps(uint32_t value)
{
    steps_.push_back({"write frame with its reply lost", 300'000'000, [this, value](int64_t now, bool first) {
        if (first) {
            writes_before_ = link_writes_.size();
            first_write_at_ = now;
            lose_reply_ = true;
            pending_ = 1;
            request_again({write_op(kMdioCommand, value)}, 50'000'000, 2, false, [this](const Reply& r) {
                checks_.check(r[0].status == 0 && lost_replies_ == 1, "request sent again answered with status %u, "
                              "%ld reply lost", r[0].status, lost_replies_);
                pending_ = 0;
            });
            return false;
        }
        if (pending_ != 0) return false;
        if (link_writes_.size() == writes_before_) {
            fail_step("no write frame taken by the register block");
            return false;
        }
        wait_from_ = link_writes_[writes_before_];
        return true;
    }});

    steps_.push_back({"answered from the cached reply", 300'000'000, [this, value](int64_t now, bool) {
        if (now < first_write_at_ + 100'000'000) return false;
        checks_.check(write_frames_after(first_write_at_, value) == 1 && link_writes_.size() == writes_before_ + 1,
                      "request sent again answered from the cached reply: %ld write frames at the PHY model, %zu "
                      "taken by the register block", write_frames_after(first_write_at_, value),
                      link_writes_.size() - writes_before_);
        return true;
    }});

    undo_step();
    new_session_step("new session after the undo");
    phy_control_step("PHY_CONTROL after the undo", 1);
    const int address = static_cast<int>(value & 0x1F);
    mdio_read_step("written PHY register back at its reset value", address, phy_reset_value(address));
}

// After the write frame the host sends a session-open of a newer session and a
// resync request every 100 us, and no register request, until the wait runs out.
void Bench::session_open_steps(uint32_t value)
{
    write_frame_step("write frame", value);

    steps_.push_back({"session-opens and resync requests", 4'000'000'000, [this](int64_t now, bool first) {
        if (first) {
            opened_at_ = -1;
            session_open_ = false;
            answers_before_ = daq_.answers;
        }
        if (session_open_) {
            ++opens_answered_;
            session_open_ = false;
        }
        if (now >= wait_from_ + confirm_ps_) {
            const unsigned resyncs = daq_.answers - answers_before_;
            checks_.check(opens_answered_ == opens_sent_ && opens_sent_ >= 3 && resyncs >= 3,
                          "answered before the wait ran out: %ld of %ld session-opens, %u resync requests",
                          opens_answered_, opens_sent_, resyncs);
            return true;
        }
        if (opened_at_ < 0 || now - opened_at_ >= 100'000'000) {
            opened_at_ = now;
            ++session_;
            ++opens_sent_;
            daq_.send_session_open(sequence_, session_);
            daq_.start();
        }
        return false;
    }});

    undo_step();
    new_session_step("new session after the undo");
    phy_control_step("PHY_CONTROL after the undo", 1);
    const int address = static_cast<int>(value & 0x1F);
    mdio_read_step("written PHY register back at its reset value", address, phy_reset_value(address));
}

// Write frame B comes half a wait after A. Its request confirms A and B starts
// the wait again, so the only undo comes CONFIRM_CYCLES after B.
void Bench::restart_steps(uint32_t first, uint32_t second)
{
    write_frame_step("write frame A", first);

    steps_.push_back({"half the wait", 4'000'000'000, [this](int64_t now, bool) {
        return now >= wait_from_ + confirm_ps_ / 2;
    }});

    write_frame_step("write frame B", second);
    undo_step();
    new_session_step("new session after the undo");
    phy_control_step("PHY_CONTROL after the undo", 1);
    const int address_a = static_cast<int>(first & 0x1F), address_b = static_cast<int>(second & 0x1F);
    mdio_read_step("register of A back at its reset value", address_a, phy_reset_value(address_a));
    mdio_read_step("register of B back at its reset value", address_b, phy_reset_value(address_b));
}

// SOFT_RESET.REG follows the write frame in the same request, so no request of
// the old session is taken after the frame. The reply is lost in the quiet time,
// which the bench skips as at power-up. With confirm 1 the second request of the
// next session confirms, and with confirm 0 the host opens that session and sends
// nothing more.
void Bench::reg_reset_wait_steps(uint32_t value)
{
    steps_.push_back({"write frame and SOFT_RESET.REG", 300'000'000, [this, value](int64_t now, bool first) {
        if (first) {
            writes_before_ = link_writes_.size();
            first_write_at_ = now;
            reg_reset_at_ = now;
            pending_ = 1;
            request_again({write_op(kMdioCommand, value), write_op(kSoftReset, 4)}, 20'000'000, 1, true,
                          [this](const Reply&) { pending_ = 0; });
            return false;
        }
        if (pending_ != 0) return false;
        if (link_writes_.size() == writes_before_) {
            fail_step("no write frame taken by the register block");
            return false;
        }
        wait_from_ = link_writes_[writes_before_];
        return true;
    }});

    quiet_skip_step();
    new_session_step("new session after the reg reset");

    if (!settings_.confirm) {
        undo_step();
        new_session_step("new session after the undo");
        phy_control_step("PHY_CONTROL after the undo", 1);
        return;
    }

    steps_.push_back({"two requests", 300'000'000, [this](int64_t now, bool first) {
        if (first) pending_ = 2;
        if (pending_ == 0) return true;
        if (!host_idle()) return false;
        request_again({read_op(kPhyControl)}, 50'000'000, 4, false, [this, now](const Reply& r) {
            confirmed_at_ = now;
            checks_.check(r[0].status == 0 && r[0].data >> 16 == undone_before_ && (r[0].data & 1) == 0,
                          "request %d of the new session answered: PHY_CONTROL %08x", 3 - pending_, r[0].data);
            --pending_;
        });
        return false;
    }});

    steps_.push_back({"twice the wait", 4'000'000'000, [this](int64_t now, bool first) {
        if (first)
            checks_.check(confirmed_at_ >= 0 && confirmed_at_ < wait_from_ + confirm_ps_, "confirming request sent "
                          "%.1f us after the write frame was taken, within the wait of %.1f us",
                          (confirmed_at_ - wait_from_) * 1e-6, confirm_ps_ * 1e-6);
        return now >= wait_from_ + 2 * confirm_ps_;
    }});

    phy_control_step("write frame kept", 0);

    steps_.push_back({"no PHY reset pulse", 100'000'000, [this, value](int64_t, bool) {
        checks_.check(phy_falls_after(first_write_at_).empty(), "no PHY reset pulse since the write frame: %zu",
                      phy_falls_after(first_write_at_).size());
        checks_.note("%ld write frames to register %u at the PHY model, %ld MDIO frames since the write",
                     write_frames_after(first_write_at_, value), value & 0x1F,
                     static_cast<long>(std::count_if(mdio_frames_.begin(), mdio_frames_.end(),
                                                     [this](const MdioFrame& frame) {
                                                         return frame.end_ps > first_write_at_;
                                                     })));
        return true;
    }});
}

// The quiet counter must have restarted at the reg reset, and is then set close
// to its end as at power-up
void Bench::quiet_skip_step()
{
    steps_.push_back({"quiet time skipped", 100'000'000, [this](int64_t now, bool) {
        auto& quiet = dut_->rootp->case_bench__DOT__dut__DOT__network__DOT__registers__DOT__quiet;
        const double cycles = static_cast<double>(now - reg_reset_at_) / kRegPs;
        checks_.check(quiet <= cycles, "register port quiet again after the reg reset: %u cycles of %u counted %.1f "
                      "us after the request", quiet, kQuietCycles, (now - reg_reset_at_) * 1e-6);
        if (quiet > 0 && quiet < kQuietCycles - 64) quiet = kQuietCycles - 64;
        return true;
    }});
}

// SOFT_RESET.REG comes in a request of its own while the write frame is on MDIO
// after its preamble. That request confirms the frame. The new session reads the
// register through a read frame and then checks that the board stays reachable
// until twice the wait has passed.
void Bench::reg_reset_in_frame_steps(uint32_t value)
{
    const Settings& s = settings_;
    const uint32_t address = value & 0x1F;

    write_frame_step("write frame", value);

    steps_.push_back({"SOFT_RESET.REG during the frame", 300'000'000, [this, &s](int64_t now, bool first) {
        if (first) pending_ = -1;
        if (pending_ < 0) {
            if (now < wait_from_ + static_cast<int64_t>(s.reset_after_ps)) return false;
            reg_reset_at_ = now;
            pending_ = 1;
            request_again({write_op(kSoftReset, 4)}, 20'000'000, 1, true, [this](const Reply&) { pending_ = 0; });
            return false;
        }
        if (pending_ != 0) return false;

        int64_t reset_at = -1;
        int frame_bit = -2;
        for (const auto& [at, bit] : reg_resets_)
            if (at >= reg_reset_at_ && reset_at < 0) {
                reset_at = at;
                frame_bit = bit;
            }
        checks_.check(reset_at >= 0 && frame_bit >= 1 && frame_bit <= 31, "reg reset %.2f us after the write frame "
                      "was taken, at bit %d of the frame at the PHY model (1 to 31 expected, -1 in the preamble or "
                      "idle)", reset_at < 0 ? -1.0 : (reset_at - wait_from_) * 1e-6, frame_bit);
        return true;
    }});

    quiet_skip_step();
    new_session_step("new session after the reg reset");

    steps_.push_back({"read frame", 1'500'000'000, [this, address, value](int64_t, bool first) {
        if (!first) {
            if (pending_ != 0) return false;
            char data[16] = "no reply";
            if (read_data_ >= 0) std::snprintf(data, sizeof data, "%04llx", static_cast<long long>(read_data_));
            checks_.check(read_data_ == (value >> 16), "read frame of PHY register %u: MDIO_COMMAND READ_DATA %s "
                          "after %ld polls, %04x expected", address, data, mdio_polls_, value >> 16);
            return true;
        }
        pending_ = 1;
        mdio_polls_ = 0;
        request_again({write_op(kMdioCommand, kMdioRead | address)}, 50'000'000, 4, true, [this](const Reply& r) {
            if (r.empty()) {
                pending_ = 0;
                return;
            }
            poll_read_data();
        });
        return false;
    }});

    reachable_step("reachable after the read frame");

    steps_.push_back({"twice the wait", 4'000'000'000, [this](int64_t now, bool) {
        return now >= wait_from_ + 2 * confirm_ps_;
    }});

    reachable_step("reachable after twice the wait");
    phy_control_step("write frame kept", 0);

    steps_.push_back({"no PHY reset pulse", 100'000'000, [this](int64_t, bool) {
        checks_.check(phy_falls_after(first_write_at_).empty(), "no PHY reset pulse since the write frame: %zu",
                      phy_falls_after(first_write_at_).size());
        return true;
    }});
}

// The host reads MDIO_COMMAND 2 us after each reply while BUSY reads set. After the
// read that shows BUSY clear it sends confirm_requests reads of PHY_CONTROL (one by
// default) and goes quiet. A frame that sets a cut bit of PHY register 0 leaves a
// poll unanswered, and the host, having lost the board, then sends a resync request
// and a session-open of a newer session every 100 us. The write is kept only after
// a PHY_CONTROL read. UNDONE must read undone above its value at the start.
// Host poll_straddle polls with long requests and times one to straddle the end of
// the frame (straddle_poll).
void Bench::poll_busy_steps(uint32_t value, uint32_t undone)
{
    const Settings& s = settings_;
    const int address = static_cast<int>(value & 0x1F);
    const uint16_t data = static_cast<uint16_t>(value >> 16);
    const bool cut = (value & 0x3FF) == 0 && (data & kPhyCutBits) != 0;
    const bool kept = !cut && s.confirm_requests != 0;
    const bool straddle = s.host == "poll_straddle";

    write_frame_step("write frame", value);

    steps_.push_back({"BUSY polled", 400'000'000, [this, &s, cut, value, data, straddle](int64_t now, bool first) {
        if (first) {
            // pulses are counted from this frame on
            first_write_at_ = wait_from_;
            busy_reads_ = 0;
            poll_lost_ = false;
            busy_cleared_ = false;
            requests_left_ = s.confirm_requests >= 0 ? s.confirm_requests : 1;
            poll_at_ = now + kTurnaroundPs;
            long_polls_ = 0;
            straddle_poll_ = 0;
        }
        if (poll_at_ >= 0 && now >= poll_at_) {
            poll_at_ = -1;
            poll_sent_ = now;
            const bool polling = !busy_cleared_;
            std::vector<daq::Operation> operations;
            if (polling && straddle) operations.assign(kStraddleOperations - 1, read_op(kEvtStatus));
            operations.push_back(read_op(polling ? kMdioCommand : kPhyControl));
            request_again(operations, kLostAskPs, 1, true, [this, polling, straddle](const Reply& r) {
                if (r.empty()) {
                    poll_lost_ = true;
                    return;
                }
                const int64_t now = static_cast<int64_t>(context_->time());
                const bool busy = (r.back().data & kBusy) != 0;
                if (!polling) --requests_left_;
                else if (busy) ++busy_reads_;
                else busy_cleared_ = true;
                if (!busy_cleared_ || requests_left_ > 0)
                    poll_at_ = polling && straddle ? straddle_poll(now, busy) : now + kTurnaroundPs;
            });
        }
        if (poll_at_ >= 0 || !host_idle()) return false;

        if (straddle) straddle_check();

        if (cut)
            checks_.check(busy_reads_ > 0 && poll_lost_ && !busy_cleared_ && dut_->phy_basic_control == data,
                          "%08x cut the link: %ld reads of MDIO_COMMAND answered with BUSY set, the next %s, "
                          "PHY model register 0 %04x", value, busy_reads_,
                          poll_lost_ ? "unanswered" : busy_cleared_ ? "with BUSY clear" : "answered",
                          dut_->phy_basic_control);
        else
            checks_.check(!poll_lost_ && busy_cleared_ && requests_left_ == 0
                          && write_frames_after(wait_from_, value) == 1, "%08x: BUSY clear after %ld reads with "
                          "BUSY set, %d PHY_CONTROL reads answered, the write frame at the PHY model", value,
                          busy_reads_, s.confirm_requests >= 0 ? s.confirm_requests : 1);
        return true;
    }});

    if (cut) {
        steps_.push_back({"board lost", 4'000'000'000, [this, value](int64_t now, bool first) {
            if (first) {
                session_open_ = false;
                opened_at_ = -1;
                opens_sent_ = 0;
                answers_before_ = daq_.answers;
                daq_.resync_interval_ps = kLostAskPs;
            }
            if (session_open_ || now >= wait_from_ + kLostForPs) {
                const auto falls = phy_falls_after(wait_from_);
                checks_.check(falls.size() == 1 && falls.front() >= wait_from_ + confirm_ps_
                              && falls.front() <= wait_from_ + confirm_ps_ + 1'000'000,
                              "%08x: one PHY reset pulse, starting %.3f us after the write frame was taken (%zu "
                              "pulses, %.1f to %.1f us expected)", value,
                              falls.empty() ? -1.0 : (falls.front() - wait_from_) * 1e-6, falls.size(),
                              confirm_ps_ * 1e-6, confirm_ps_ * 1e-6 + 1.0);
                daq_.resync_interval_ps = 20'000'000;
                char text[200];
                std::snprintf(text, sizeof text, "%08x: board answered again: session-open %ld of %ld answered %.1f "
                              "us after the write frame was taken, after the wait and the PHY pulse and within "
                              "%.0f us, %u resync answers", value, session_open_ ? opens_sent_ : 0L, opens_sent_,
                              session_open_ ? (now - wait_from_) * 1e-6 : -1.0, kLostForPs * 1e-6,
                              daq_.answers - answers_before_);
                if (!session_open_) {
                    fail_step(text);
                    return false;
                }
                checks_.check(now >= wait_from_ + confirm_ps_ + phy_pulse_ps_, "%s", text);
                return true;
            }
            if (opened_at_ < 0 || now - opened_at_ >= kLostAskPs) {
                opened_at_ = now;
                ++session_;
                ++opens_sent_;
                daq_.start();
                daq_.send_session_open(sequence_, session_);
            }
            return false;
        }});
        phy_control_step("PHY_CONTROL after the undo", undone);
        mdio_read_step("PHY register 0 back at its reset value", 0, kPhyControlReset);
        return;
    }

    if (!kept) {
        undo_step();
        new_session_step("new session after the undo");
        phy_control_step("PHY_CONTROL after the undo", undone);
        mdio_read_step("written PHY register back at its reset value", address, phy_reset_value(address));
        return;
    }

    steps_.push_back({"twice the wait", 4'000'000'000, [this](int64_t now, bool) {
        return now >= wait_from_ + 2 * confirm_ps_;
    }});

    phy_control_step("write frame kept", undone);

    steps_.push_back({"no PHY reset pulse", 100'000'000, [this](int64_t, bool) {
        checks_.check(phy_falls_after(wait_from_).empty(), "no PHY reset pulse since the write frame: %zu",
                      phy_falls_after(wait_from_).size());
        return true;
    }});

    mdio_read_step("written PHY register read back through the board", address, data);
}

// Returns the time of the next long poll. The probes give the last poll's delay
// from sending to the take and from the take to its read of MDIO_COMMAND. Polls go
// out after the usual turnaround while another would still fit before the frame
// ends, and the last one is sent so that the board takes it half that read delay
// before the end. A poll that misses the end is followed at once by another.
int64_t Bench::straddle_poll(int64_t now, bool busy)
{
    const int64_t normal = now + kTurnaroundPs;
    ++long_polls_;

    const Probe* taken = nullptr;
    for (const auto& take : takes_)
        if (take.at_ps >= poll_sent_) taken = &take;
    const Probe* read = command_reads_.empty() ? nullptr : &command_reads_.back();
    if (!taken || !read || read->at_ps < taken->at_ps) {
        fail_step("long poll not seen as taken and reading MDIO_COMMAND by the probes");
        return normal;
    }
    take_latency_ = taken->at_ps - poll_sent_;
    execution_ = read->at_ps - taken->at_ps;
    reply_latency_ = now - read->at_ps;

    if (taken->frame_running && !read->frame_running && straddle_poll_ == 0) {
        straddle_poll_ = long_polls_;
        straddle_taken_ = taken->at_ps;
        straddle_read_ = read->at_ps;
        straddle_busy_ = busy;
    }
    if (!busy || straddle_poll_ > 0) return normal;

    const int64_t target = wait_from_ + kFramePs - execution_ / 2 - take_latency_;
    if (normal + take_latency_ + execution_ + reply_latency_ + kTurnaroundPs <= target) return normal;
    return std::max(target, now);
}

// Fails when no poll straddled the end, because then nothing was checked.
void Bench::straddle_check()
{
    const int64_t end = frame_ends_.empty() ? -1 : frame_ends_.back();
    checks_.note("%ld long polls, the last taken %.3f us after sending, its MDIO_COMMAND read %.3f us after the "
                 "take and answered %.3f us after the read, frame ended %.3f us after the write", long_polls_,
                 take_latency_ * 1e-6, execution_ * 1e-6, reply_latency_ * 1e-6,
                 end < 0 ? -1.0 : (end - wait_from_) * 1e-6);
    if (straddle_poll_ == 0) {
        checks_.check(false, "a poll taken while the write frame ran read MDIO_COMMAND after the frame ended: none "
                      "in %ld polls", long_polls_);
        return;
    }
    checks_.check(straddle_busy_, "poll %ld taken %.3f us before the frame ended and read MDIO_COMMAND %.3f us "
                  "after it: BUSY %s, set expected", straddle_poll_, (end - straddle_taken_) * 1e-6,
                  (straddle_read_ - end) * 1e-6, straddle_busy_ ? "set" : "clear");
}

// Replies may be lost here if the PHY model has stopped passing frames, so each
// poll is given up after four tries and the run goes on to the checks on the model.
void Bench::poll_read_data()
{
    request_again({read_op(kMdioCommand)}, 50'000'000, 4, true, [this](const Reply& r) {
        if (!r.empty() && (r[0].data & kBusy) && ++mdio_polls_ < 200) {
            poll_read_data();
            return;
        }
        read_data_ = r.empty() || (r[0].data & kBusy) ? -1 : static_cast<int64_t>(r[0].data & 0xFFFF);
        pending_ = 0;
    });
}

// The PHY model must have seen exactly the frames that the board was asked for,
// whole, and hold no register value that no frame named.
void Bench::finish_reg_reset_in_frame()
{
    const uint32_t value = settings_.link_values[0];
    const int address = static_cast<int>(value & 0x1F);
    const uint32_t data = value >> 16;
    std::vector<MdioFrame> frames;
    for (const auto& frame : mdio_frames_)
        if (first_write_at_ >= 0 && frame.end_ps > first_write_at_) frames.push_back(frame);

    std::string seen;
    for (const auto& frame : frames) {
        char text[48];
        std::snprintf(text, sizeof text, "%s%s PHY %d register %d %04x", seen.empty() ? "" : ", ",
                      frame.read ? "read" : "write", frame.phy, frame.address, frame.data);
        seen += text;
    }
    const int frame_bit = dut_->rootp->case_bench__DOT__frame_bit;
    const bool expected = frames.size() == 2 && !frames[0].read && frames[0].phy == 0 && frames[0].address == address
                          && frames[0].data == data && frames[1].read && frames[1].phy == 0
                          && frames[1].address == address;
    checks_.check(expected && frame_bit < 0, "frames at the PHY model since the write: %s (write of %04x to register "
                  "%d, then a read of it, expected), model %s", seen.empty() ? "none" : seen.c_str(), data, address,
                  frame_bit < 0 ? "between frames" : "inside a frame");

    std::string stray;
    for (int index = 0; index < 32; ++index) {
        const uint16_t held = dut_->rootp->case_bench__DOT__phy_registers[index];
        if (held == phy_reset_value(index) || (index == address && held == data)) continue;
        char text[32];
        std::snprintf(text, sizeof text, " %d = %04x", index, held);
        stray += text;
    }
    checks_.check(stray.empty(), "every PHY model register at its reset value or a value that a frame named:%s",
                  stray.empty() ? " yes" : stray.c_str());
}

void Bench::link_wait_steps()
{
    const Settings& s = settings_;

    link_start_step();
    if (s.host == "retry") cached_reply_steps(s.link_values[0]);
    else if (s.host == "session_open") session_open_steps(s.link_values[0]);
    else if (s.host == "restart") restart_steps(s.link_values[0], s.link_values[1]);
    else if (s.host == "reg_reset_in_frame") reg_reset_in_frame_steps(s.link_values[0]);
    else if (s.host == "poll_busy" || s.host == "poll_straddle") {
        uint32_t undone = 0;
        for (uint32_t value : s.link_values) {
            const bool cut = (value & 0x3FF) == 0 && (value >> 16 & kPhyCutBits) != 0;
            if (cut || s.confirm_requests == 0) ++undone;
            poll_busy_steps(value, undone);
        }
    }
    else reg_reset_wait_steps(s.link_values[0]);
}

void Bench::finish_link_write()
{
    checks_.note("%zu MDIO frames, %ld frames to the board and %ld from it held back by the PHY, %ld register "
                 "replies lost, %ld stray, %u header errors, %ld bad frames from the board", mdio_frames_.size(),
                 held_to_board_, held_from_board_, lost_replies_, stray_replies_, daq_.header_errors,
                 board_bad_frames_);
}

void Bench::finish_reg_reset(const std::vector<std::vector<uint64_t>>& received)
{
    long differ = 0, unstamped = 0, before = 0;
    for (size_t i = 0; i < triggers_.size(); ++i) {
        const ModelTrigger& trigger = triggers_[i];
        if (trigger.rise_ps < reg_reset_at_) ++before;
        if (trigger.stamp < 0) ++unstamped;
        if (i >= received.size() || trigger.stamp < 0) continue;
        const auto model = model_event(i, settings_.active_bank, false, 0);
        if (received[i] == model) continue;
        if (++differ > 3) continue;
        checks_.note("event %zu (trigger at %.3f us, %.3f us after the reg reset): %zu words at the DAQ, number %llu",
                     i, trigger.rise_ps * 1e-6, (trigger.rise_ps - reg_reset_at_) * 1e-6, received[i].size(),
                     static_cast<unsigned long long>(received[i].back() >> 44 & 0xFFFF));
        for (size_t w = 0; w < std::max(received[i].size(), model.size()) && w < 6; ++w) {
            char daq[24] = "-", expected[24] = "-";
            if (w < received[i].size())
                std::snprintf(daq, sizeof daq, "%016llx", static_cast<unsigned long long>(received[i][w]));
            if (w < model.size())
                std::snprintf(expected, sizeof expected, "%016llx", static_cast<unsigned long long>(model[w]));
            checks_.note("  %2zu daq %s model %s%s", w, daq, expected, std::string(daq) == expected ? "" : "  <");
        }
    }
    checks_.check(received.size() == triggers_.size() && before > 0 && static_cast<size_t>(before) < triggers_.size(),
                  "one event per trigger: %zu events at the DAQ for %zu triggers, %ld before the reg reset",
                  received.size(), triggers_.size(), before);
    checks_.check(differ == 0 && unstamped == 0, "every event as the model builds it and numbered in trigger order: "
                  "%ld differ, %ld triggers not stamped", differ, unstamped);
    checks_.check(daq_.answers == answers_before_ && daq_.epoch() == stream_epoch_before_ && !daq_.restarted_stream(),
                  "no resync answer after the reg reset: %u answers before it, %u at the end, stream epoch %u then "
                  "%u, stream %s", answers_before_, daq_.answers, stream_epoch_before_, daq_.epoch(),
                  daq_.restarted_stream() ? "restarted" : "continued");
    checks_.check(unit_drops_ == 0, "tdc and evt units out of reset throughout: %ld polls found one in reset",
                  unit_drops_);
    checks_.check(readdressed_at_ >= 0 && wrong_source_ == 0, "every frame from the board carries the configured "
                  "MAC and IPv4 address: %ld do not", wrong_source_);
    if (settings_.trigger_count_register)
        checks_.check(trigger_count_ == static_cast<int64_t>(triggers_.size()), "TRIGGER_COUNT (0x%04x) %lld for %zu "
                      "triggers sent (-1: not readable)", settings_.trigger_count_register,
                      static_cast<long long>(trigger_count_), triggers_.size());
}

// ---------------------------------------------------------------------------
// Pins

void Bench::start_hits(int64_t now, double duration_ps)
{
    const int64_t start = now + 1'000'000;
    const double end = static_cast<double>(start) + duration_ps;
    std::vector<std::pair<int64_t, int>> changes;
    fe::PulseShape shape;
    fe::PhysicsConfig physics;
    physics.rate_hz = settings_.hit_rate_hz;
    for (int channel = 0; channel < kChannels && settings_.hit_rate_hz > 0; ++channel) {
        fe::PhysicsSource source(clocks_, physics, shape, channel);
        for (const auto& interval : source.intervals(static_cast<double>(start), end)) {
            if (interval.rise_ps < static_cast<double>(start)) continue;
            bergamot_line_add_pulse(channel, interval.rise_ps, interval.fall_ps);
            reference_line_[channel].add_pulse(interval.rise_ps, interval.fall_ps);
            changes.push_back({std::llround(interval.rise_ps), channel | 0x100});
            changes.push_back({std::llround(interval.fall_ps), channel});
            ++pulses_;
        }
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
    skip_machine_gap();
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

// A PHY held in reset, powered down, isolated or looped back passes no frame either way.
void Bench::poll_link(int64_t now)
{
    const bool phy_running = phy_passes();
    if (phy_reset_level_ && !dut_->phy_reset_n) phy_reset_falls_.push_back(now);
    phy_reset_level_ = dut_->phy_reset_n;

    while (phy_.has_received()) {
        const auto frame = phy_.pop_received();
        if (!phy_running) {
            if (dut_->phy_reset_n) ++held_from_board_;
            continue;
        }
        if (!frame.fcs_good || frame.error) {
            ++board_bad_frames_;
            continue;
        }
        const daq::Parsed parsed = daq::parse_frame(frame.data);
        if (lose_reply_ && parsed.kind == daq::Parsed::Kind::udp && parsed.source.port == 50001) {
            lose_reply_ = false;
            ++lost_replies_;
            continue;
        }
        if (parsed.kind == daq::Parsed::Kind::arp_reply) ++arp_replies_;
        if (readdressed_at_ >= 0 && now > readdressed_at_ + 10'000'000 && parsed.kind == daq::Parsed::Kind::udp
            && (parsed.source.mac != board_.mac || parsed.source.ip != board_.ip))
            ++wrong_source_;
        daq_.receive(frame.data);
    }
    daq_.tick(static_cast<uint64_t>(now));
    pump_tables();
    poll_host(now);
    while (daq_.has_frame()) {
        auto frame = daq_.pop_frame();
        if (phy_running) phy_.send_frame(std::move(frame));
        else if (dut_->phy_reset_n) ++held_to_board_;
    }
}

// ---------------------------------------------------------------------------
// Run

int Bench::run()
{
    context_ = std::make_unique<VerilatedContext>();
    context_->commandArgs(tb::argument_count, tb::arguments);
    dut_ = std::make_unique<Vcase_bench>(context_.get());
    dut_->oscillator = 0;
    dut_->machine_clock_p = 0;
    dut_->trigger_p = 0;
    dut_->hit_p = 0;
    dut_->rgmii_rxc = 0;
    dut_->rgmii_rx_ctl = 0;
    dut_->rgmii_rxd = 0;
    context_->time(0);
    dut_->eval();
    common_steps();
    if (settings_.kind == "loss") loss_steps();
    else if (settings_.kind == "reg_reset") reg_reset_steps();
    else if (settings_.kind == "reachability") reachability_steps();
    else if (settings_.kind == "link_write") link_write_steps();
    else if (settings_.kind == "link_wait") link_wait_steps();
    else calibration_steps();

    // Drain: every trigger sent and its event at the DAQ, or no new event for 100 us
    auto events_seen = std::make_shared<size_t>(0);
    auto quiet_since = std::make_shared<int64_t>(0);
    steps_.push_back({"drain", 400'000'000, [this, events_seen, quiet_since](int64_t now, bool) {
        size_t events = 0;
        for (uint64_t word : daq_.stream_words())
            if (word >> 60 == 0xE) ++events;
        if (events != *events_seen) {
            *events_seen = events;
            *quiet_since = now;
        }
        if (events >= triggers_.size() && trigger_index_ == triggers_.size()) return true;
        return now - *quiet_since > 100'000'000;
    }});

    if (settings_.trigger_count_register)
        steps_.push_back({"trigger count", 100'000'000, [this](int64_t, bool first) {
            if (!first) return pending_ == 0;
            pending_ = 1;
            request({read_op(settings_.trigger_count_register)}, [this](const Reply& r) {
                trigger_count_ = r[0].status == 0 ? static_cast<int64_t>(r[0].data) : -1;
                pending_ = 0;
            });
            return false;
        }});

    int64_t now = 0;
    while (!done_ && !aborted_ && !context_->gotFinish()) {
        skip_machine_gap();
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
    if (settings_.kind == "reachability") {
        checks_.note("%u resync answers, %ld ARP replies, %ld stray register replies", daq_.answers, arp_replies_,
                     stray_replies_);
        return;
    }
    if (settings_.kind == "link_write" || settings_.kind == "link_wait") {
        if (settings_.host == "reg_reset_in_frame") finish_reg_reset_in_frame();
        finish_link_write();
        return;
    }

    // Words of the last 32 samples may still be on their way on either side.
    for (auto* words : {&rtl_words_, &model_words_})
        for (auto& channel : *words)
            while (!channel.empty() && ((last_count_ - (channel.back() >> 18)) & 0x7FF) < 32) channel.pop_back();
    tb::compare_channels(checks_, rtl_words_, model_words_, "raw words of every channel");
    checks_.check(machine_edges_checked_ > 0 && phase_errors_ == 0,
                  "C mod 3 = 0 on every machine-clock edge: %ld edges (%ld after the return), %ld off phase",
                  machine_edges_checked_, phase_checked_after_loss_, phase_errors_);
    checks_.check(early_words_ == 0, "no raw word while the channels are held: %ld", early_words_);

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
    checks_.check(cut == 0 && event.empty(), "no event cut at the DAQ: %ld cut, %zu words pending", cut, event.size());
    checks_.check(ring_events_ == received && broken_ring_events_ == 0,
                  "DAQ stream equals the builder's ring writes: %zu events written, %zu at the DAQ, %ld cut",
                  ring_events_.size(), received.size(), broken_ring_events_);

    if (settings_.kind == "loss") finish_loss(received);
    else if (settings_.kind == "reg_reset") finish_reg_reset(received);
    else finish_calibration(received);

    checks_.check(daq_.header_errors == 0 && board_bad_frames_ == 0 && stray_replies_ == 0,
                  "link clean: %u header errors, %ld bad frames from the board, %ld stray replies", daq_.header_errors,
                  board_bad_frames_, stray_replies_);
}

// Each trigger must come out as exactly one event, numbered in trigger order. A trigger
// stamped by a running tdc domain is built as the model builds it, one that came while
// tdc was held is retired (flag 59, no hits, stamp 0, the last epoch), and one near
// either end of the hold may be either, or built with the channels that were being
// scanned at the reset flagged as overflowed. Retired events before the release carry
// the old epoch and those after it may carry the new one.
void Bench::finish_loss(const std::vector<std::vector<uint64_t>>& received)
{
    const int64_t settle_ps = static_cast<int64_t>(kRegPs) * (settings_.settle_cycles >= 0 ? settings_.settle_cycles : 5000);
    const int64_t either_from = stop_ps_ - 10'000'000;
    const int64_t held_from = tdc_reset_at_ >= 0 ? tdc_reset_at_ + 100'000 : INT64_MAX;
    const int64_t held_to = unit_at_ >= 0 ? unit_at_ - 100'000 : INT64_MAX;
    const int64_t either_to = unit_at_ >= 0 ? unit_at_ + 10'000'000 : INT64_MAX;

    long built = 0, retired = 0, must_retire = 0, during = 0, differ = 0, after_release = 0, after_compared = 0;
    long after_differ = 0;
    for (size_t i = 0; i < triggers_.size(); ++i) {
        const ModelTrigger& trigger = triggers_[i];
        const bool in_hold = trigger.rise_ps >= held_from && trigger.rise_ps < held_to;
        const bool either = trigger.rise_ps >= either_from && trigger.rise_ps < either_to;
        if (in_hold) ++during;

        // Triggers after the recovery are also found by their epoch and stamp and
        // compared under the number that the design gave them, so that a miscount
        // around the loss does not hide the state of the events after it.
        if (unit_at_ >= 0 && trigger.rise_ps >= either_to && trigger.stamp >= 0) {
            ++after_release;
            const uint64_t key = uint64_t{trigger.epoch} << 32 | static_cast<uint32_t>(trigger.stamp);
            for (const auto& event : received) {
                if (event.size() < 2 || (event.front() & 0xFFFF'FFFF'FF) != key) continue;
                const auto number = static_cast<uint32_t>(event.back() >> 44 & 0xFFFF);
                auto channels = window_channels(trigger, settings_.active_bank);
                be::Trigger t;
                t.number = number;
                t.stamp = static_cast<uint32_t>(trigger.stamp);
                t.clock_epoch = trigger.epoch;
                t.epoch_flag = trigger.stamp < settings_.match.offset + settings_.match.early;
                if (be::build_event(t, channels, settings_.match, 0) == event) ++after_compared;
                else ++after_differ;
                break;
            }
        }

        if (i >= received.size()) continue;
        std::vector<std::vector<uint64_t>> allowed;
        if (trigger.stamp >= 0 && !in_hold)
            allowed.push_back(model_event(i, settings_.active_bank, false, 0));
        if (trigger.stamp >= 0 && !in_hold && either) {
            auto scanned = reset_scan_event(allowed.back(), received[i], static_cast<uint32_t>(i));
            if (!scanned.empty()) allowed.push_back(scanned);
        }
        if (in_hold || either || trigger.stamp < 0) {
            allowed.push_back(model_event(i, settings_.active_bank, true, clock_epoch_));
            if (trigger.rise_ps >= (released_at_ >= 0 ? released_at_ : held_to) - 1'000'000)
                allowed.push_back(model_event(i, settings_.active_bank, true, static_cast<uint8_t>(clock_epoch_ + 1)));
        }
        if (in_hold) ++must_retire;
        const bool match = std::find(allowed.begin(), allowed.end(), received[i]) != allowed.end();
        if (match) {
            if (received[i].size() == 2 && (received[i][0] >> 59 & 1) && (received[i][0] & 0xFFFFFFFF) == 0) ++retired;
            else ++built;
            continue;
        }
        if (++differ > 4) continue;
        checks_.note("event %zu (trigger at %.3f us, stamp %lld, %s): %zu words at the DAQ", i, trigger.rise_ps * 1e-6,
                     static_cast<long long>(trigger.stamp), in_hold ? "tdc held" : either ? "near the loss" : "running",
                     received[i].size());
        const auto& model = allowed.front();
        for (size_t w = 0; w < std::max(received[i].size(), model.size()) && w < 8; ++w) {
            char daq[24] = "-", expected[24] = "-";
            if (w < received[i].size())
                std::snprintf(daq, sizeof daq, "%016llx", static_cast<unsigned long long>(received[i][w]));
            if (w < model.size())
                std::snprintf(expected, sizeof expected, "%016llx", static_cast<unsigned long long>(model[w]));
            checks_.note("  %2zu daq %s model %s%s", w, daq, expected, std::string(daq) == expected ? "" : "  <");
        }
    }

    checks_.check(received.size() == triggers_.size(), "one event per trigger: %zu events at the DAQ for %zu triggers, "
                  "%ld triggers while tdc was held", received.size(), triggers_.size(), during);
    checks_.check(differ == 0 && must_retire > 0, "every event as the model builds or retires it: %ld built, %ld "
                  "retired, %ld differ, %ld of the compared triggers came while tdc was held", built, retired, differ,
                  must_retire);
    checks_.check(after_release > 0 && after_compared == after_release && after_differ == 0,
                  "events after the recovery equal the model's, found by epoch and stamp: %ld of %ld, %ld differ, "
                  "%ld not found", after_compared, after_release, after_differ,
                  after_release - after_compared - after_differ);

    // the trigger FIFO and the matchers had work when the supervisor took tdc
    long queued = 0;
    for (const auto& trigger : triggers_)
        if (trigger.rise_ps < tdc_reset_at_ && trigger.rise_ps >= tdc_reset_at_ - 3'000'000) ++queued;
    checks_.check(tdc_reset_at_ > 0 && queued >= 8 && fifo_at_reset_ && waits_at_reset_,
                  "triggers in the 3 us before the tdc reset: %ld, trigger FIFO %s and a released trigger %s at the "
                  "reset", queued, fifo_at_reset_ ? "holding" : "empty", waits_at_reset_ ? "waiting" : "not waiting");

    // A soft reset has no supervisor timeline. Its release must wait for the
    // triggers of the end burst, which the event checks above cover.
    auto us = [](int64_t from, int64_t to) { return from < 0 || to < 0 ? -1.0 : (to - from) * 1e-6; };
    if (settings_.soft_reset) {
        checks_.note("SOFT_RESET.TDC written at %.3f us and cleared at %.3f us", stop_ps_ * 1e-6, return_ps_ * 1e-6);
        checks_.note("tdc reset %.3f us after the first write, units running %.3f us and first timed sample %.3f us "
                     "after the second", us(stop_ps_, tdc_reset_at_), us(return_ps_, unit_at_), us(return_ps_, live_at_));
    } else {
        // Supervisor timeline and the design's own share of the recovery
        checks_.note("clock stopped at %.3f us, back at %.3f us shifted by %.0f ps", stop_ps_ * 1e-6, return_ps_ * 1e-6,
                     settings_.return_shift_ps);
        checks_.note("after the stop: CLOCK_LOST %.3f us, tdc held %.3f us, tdc reset %.3f us", us(stop_ps_, lost_at_),
                     us(stop_ps_, held_at_), us(stop_ps_, tdc_reset_at_));
        checks_.note("after the return: tdc PLL lock %.3f us, CLOCK_LOST clear %.3f us, hold released %.3f us, units "
                     "running %.3f us, first timed sample %.3f us", us(return_ps_, locked_at_), us(return_ps_, back_at_),
                     us(return_ps_, released_at_), us(return_ps_, unit_at_), us(return_ps_, live_at_));
        checks_.check(lost_at_ >= 0 && lost_at_ - stop_ps_ <= 10'300'000, "loss detected within two windows: %.3f us",
                      us(stop_ps_, lost_at_));
        const double total_us = us(return_ps_, live_at_);
        const double lock_us = us(return_ps_, locked_at_);
        checks_.check(live_at_ > return_ps_ && total_us < 1000.0,
                      "timestamping resumed %.3f us after the clock's return (limit 1000 us), of which %.3f us until the "
                      "PLL model locked, against an assumed data-sheet lock time of %.0f us", total_us, lock_us,
                      settings_.lock_assumed_us);
        checks_.note("design's own share %.3f us (less the model's lock), %.3f us with the assumed lock time, against "
                     "the 1000 us limit", total_us - std::max(0.0, lock_us),
                     total_us - std::max(0.0, lock_us) + settings_.lock_assumed_us);
        const double expected_settle_us = static_cast<double>(settle_ps) * 1e-6;
        checks_.check(released_at_ > 0 && us(std::max(back_at_, locked_at_), released_at_) >= expected_settle_us - 0.1,
                      "tdc held for the settle time after the return and the lock: %.3f us, settle %.3f us",
                      us(std::max(back_at_, locked_at_), released_at_), expected_settle_us);

        // The recovery-time register counts reg cycles from the clear of CLOCK_LOST to the
        // tdc copy seen valid in reg. The bench ends at the first timed sample, which lies a
        // few synchronizer and group-reset cycles from that, so 1 us is allowed.
        if (settings_.recovery_register) {
            const double register_us = (recovery_word_ & 0xFFFFFF) * kRegPs * 1e-6;
            const double bench_us = us(back_at_, live_at_);
            if (recovery_word_ == 0xFFFFFFFF)
                checks_.check(false, "RECOVERY_TIME not readable, bench from CLOCK_LOST clear to the first timed sample "
                              "%.3f us", bench_us);
            else
                checks_.check((recovery_word_ >> 31) == 0 && back_at_ >= 0 && std::fabs(register_us - bench_us) <= 1.0,
                              "RECOVERY_TIME %08x = %.3f us, bench from CLOCK_LOST clear to the first timed sample %.3f "
                              "us", recovery_word_, register_us, bench_us);
        } else {
            checks_.check(false, "no recovery-time register named in the case");
        }
    }

    // trigger counting while tdc was held
    long held_triggers = 0;
    for (const auto& trigger : triggers_)
        if (held_at_ >= 0 && trigger.rise_ps >= held_at_ && (released_at_ < 0 || trigger.rise_ps < released_at_))
            ++held_triggers;
    if (settings_.trigger_count_register)
        checks_.check(trigger_count_ == static_cast<int64_t>(triggers_.size()),
                      "TRIGGER_COUNT (0x%04x) %lld for %zu triggers sent (-1: not readable)", settings_.trigger_count_register,
                      static_cast<long long>(trigger_count_), triggers_.size());
    checks_.check(std::labs(static_cast<long>(lost_triggers_) - held_triggers) <= 1,
                  "LOST_TRIGGERS %u, triggers sent while tdc was held %ld", lost_triggers_, held_triggers);
    checks_.note("%ld triggers while tdc was held or in reset, %ld after the recovery", during, after_release);
}

// Events against the model built at the release to the matchers, or at the builder's
// take for a period-scale write that fell between the two. A window that overlaps an
// injection span of its channel must carry the injection flag. Every engine must have
// swapped at least one table in, and a swapped channel's hits must be calibrated.
void Bench::finish_calibration(const std::vector<std::vector<uint64_t>>& received)
{
    long compared = 0, differ = 0, late_scale = 0;
    for (size_t i = 0; i < received.size(); ++i) {
        const bool early = i < at_release_.size() && received[i] == at_release_[i];
        const bool late = i < at_take_.size() && received[i] == at_take_[i];
        if (early || late) {
            ++compared;
            if (!early) ++late_scale;
            continue;
        }
        if (++differ > 3) continue;
        checks_.note("event %zu: %zu words at the DAQ", i, received[i].size());
        if (i < at_release_.size()) {
            for (size_t w = 0; w < std::max(received[i].size(), at_release_[i].size()) && w < 12; ++w) {
                char daq[24] = "-", expected[24] = "-";
                if (w < received[i].size())
                    std::snprintf(daq, sizeof daq, "%016llx", static_cast<unsigned long long>(received[i][w]));
                if (w < at_release_[i].size())
                    std::snprintf(expected, sizeof expected, "%016llx",
                                  static_cast<unsigned long long>(at_release_[i][w]));
                checks_.note("  %2zu daq %s model %s%s", w, daq, expected, std::string(daq) == expected ? "" : "  <");
            }
        }
    }
    checks_.check(received.size() == triggers_.size(), "one event per trigger: %zu of %zu", received.size(),
                  triggers_.size());
    checks_.check(compared > 0 && differ == 0, "event words equal the model's: %ld events (%ld with the scale at the "
                  "builder's take), %ld differ", compared, late_scale, differ);

    long injections = 0, spans_hit = 0, unflagged = 0;
    for (const auto& samples : toggle_samples_) injections += static_cast<long>(samples.size());
    for (size_t i = 0; i < received.size() && i < triggers_.size(); ++i) {
        const ModelTrigger& trigger = triggers_[i];
        if (trigger.stamp < 0) continue;
        const int64_t first = trigger.stamp - settings_.match.offset - settings_.match.early;
        const int64_t last = trigger.stamp - settings_.match.offset + settings_.match.width + settings_.match.late - 1;
        std::array<bool, kChannels> hits{}, flagged{};
        for (uint64_t word : received[i]) {
            const int channel = static_cast<int>(word >> 54 & 0x3F);
            if (word >> 60 == 0x1) hits[channel] = true;
            if (word >> 60 == 0x5 && (word >> 52 & 1)) flagged[channel] = true;
        }
        for (int channel = 0; channel < kChannels; ++channel) {
            const auto& toggles = toggle_samples_[channel];
            auto it = std::lower_bound(toggles.begin(), toggles.end(), first - settings_.match.span_last);
            const bool overlap = it != toggles.end() && *it + settings_.match.span_first <= last;
            if (!overlap) continue;
            if (hits[channel]) ++spans_hit;
            if (!flagged[channel]) ++unflagged;
        }
    }
    checks_.check(injections > 0 && pulse_misses_ == 0 && pulse_steps_ * 100 <= pulser_pulses_,
                  "pulser injections seen on the channels: %ld toggles, %ld pulses, %ld as wide as the one before but "
                  "for a phase step, %ld otherwise off", injections, pulser_pulses_, pulse_steps_, pulse_misses_);
    checks_.check(unflagged == 0, "every window that overlaps an injection span is flagged: %ld unflagged, %ld such "
                  "windows with hit words", unflagged, spans_hit);

    if (!settings_.expect_tables) {
        checks_.note("tables built and swapped are not checked in this case, which is too short for M accepted "
                     "injections");
        return;
    }

    // swaps seen at the releases, and the hits of swapped channels
    std::array<int, kEngines> swaps{};
    uint32_t previous = first_bank_;
    std::array<size_t, kChannels> swapped_at;
    swapped_at.fill(SIZE_MAX);
    for (size_t r = 0; r < bank_at_release_.size(); ++r) {
        const uint32_t changed = bank_at_release_[r] ^ previous;
        for (int channel = 0; channel < kChannels; ++channel)
            if (changed >> channel & 1) {
                ++swaps[channel / 8];
                swapped_at[channel] = r;
            }
        previous = bank_at_release_[r];
    }
    long calibrated = 0, uncalibrated = 0;
    for (size_t i = 0; i < received.size(); ++i)
        for (uint64_t word : received[i]) {
            const int channel = static_cast<int>(word >> 54 & 0x3F);
            if (word >> 60 != 0x1 || swapped_at[channel] == SIZE_MAX || i < swapped_at[channel]) continue;
            if (word >> 53 & 1) ++uncalibrated;
            else ++calibrated;
        }
    checks_.check(swaps[0] > 0 && swaps[1] > 0 && swaps[2] > 0 && swaps[3] > 0,
                  "a table swapped in by every engine: %d, %d, %d, %d", swaps[0], swaps[1], swaps[2], swaps[3]);
    checks_.check(calibrated > 0 && uncalibrated == 0, "hits after a swap calibrated with the new table: %ld, %ld "
                  "flagged uncalibrated", calibrated, uncalibrated);

    // A built table rises with the code over one period and carries its calibrated flag.
    long bad_tables = 0, tables = 0;
    for (int channel = 0; channel < kChannels; ++channel) {
        if (swapped_at[channel] == SIZE_MAX) continue;
        ++tables;
        const int bank = previous >> channel & 1;
        be::TableRam table = tables_[channel];
        bool ok = (table.read(be::TableRam::address(bank, 0, 198)) & 1) == 1;
        for (int polarity = 0; polarity < 2; ++polarity)
            for (int code = 2; code <= 191; ++code)
                ok = ok && table.read(be::TableRam::address(bank, polarity, code))
                               >= table.read(be::TableRam::address(bank, polarity, code - 1));
        if (!ok) ++bad_tables;
    }
    checks_.check(bad_tables == 0, "swapped-in tables rise with the code and are flagged calibrated: %ld of %ld not",
                  bad_tables, tables);
}

} // namespace

// ---------------------------------------------------------------------------
// DPI

extern "C" void case_tdc_edge(double t_ps, unsigned int count, svBit aligned, svBit live, unsigned int toggles)
{
    bench->tdc_edge(t_ps, count, aligned != 0, live != 0, toggles);
}
extern "C" void case_raw_word(int channel, unsigned int raw) { bench->raw_word(channel, raw); }
extern "C" void case_ring_write(unsigned long long word) { bench->ring_write(word); }
extern "C" void case_state(double t_ps, unsigned int bits) { bench->state(t_ps, bits); }
extern "C" void case_pulse(double t_ps, int channel, svBit level) { bench->pulse(t_ps, channel, level != 0); }
extern "C" void case_table_write(int channel, int address, unsigned int word)
{
    bench->table_write(channel, address, word);
}
extern "C" void case_release(double t_ps, unsigned int bank) { bench->release(t_ps, bank); }
extern "C" void case_take(double t_ps, unsigned int bank) { bench->take(t_ps, bank); }
extern "C" void case_parameters(int confirm_cycles, int phy_reset_cycles)
{
    bench->parameters(confirm_cycles, phy_reset_cycles);
}
extern "C" void case_link_write(double t_ps) { bench->link_write(t_ps); }
extern "C" void case_request_taken(double t_ps, svBit frame_running)
{
    bench->request_taken(t_ps, frame_running != 0);
}
extern "C" void case_command_read(double t_ps, svBit frame_running)
{
    bench->command_read(t_ps, frame_running != 0);
}
extern "C" void case_frame_end(double t_ps) { bench->frame_end(t_ps); }
extern "C" void case_reg_reset(double t_ps, int frame_bit) { bench->reg_reset_seen(t_ps, frame_bit); }
extern "C" void case_mdio_frame(double t_ps, svBit read, int phy, int address, int data)
{
    bench->mdio_frame(t_ps, read != 0, phy, address, static_cast<uint32_t>(data));
}

// one power-up a seed, from the case's seed on
static int quiet_start(const Settings& settings, int seeds, const std::string& name)
{
    int failed = 0;
    for (int i = 0; i < seeds; ++i) {
        Settings one = settings;
        one.seed = settings.seed + static_cast<uint64_t>(i);
        std::printf("seed %llu\n", static_cast<unsigned long long>(one.seed));
        Bench top(one);
        bench = &top;
        if (top.run_quiet_start() != 0) ++failed;
        bench = nullptr;
    }
    std::printf("%s %s (case_bench, %d of %d seeds failed)\n", failed == 0 ? "PASS" : "FAIL", name.c_str(), failed,
                seeds);
    return failed == 0 ? 0 : 1;
}

int main(int argc, char** argv)
{
    tb::argument_count = argc;
    tb::arguments = argv;
    if (argc < 2) {
        std::fprintf(stderr, "usage: %s CASE [verilator options]\n", argv[0]);
        return 2;
    }
    tb::CaseFile file;
    std::string error;
    if (!file.load(argv[1], error)) {
        std::fprintf(stderr, "%s\n", error.c_str());
        return 2;
    }
    std::string name = argv[1];
    name = name.substr(name.find_last_of('/') + 1);
    name = name.substr(0, name.rfind(".case"));

    Settings s;
    auto address = [&file](const char* key) {
        return static_cast<uint16_t>(std::stoul(file.text(key, "0"), nullptr, 0));
    };
    auto value = [&file](const char* key) { return static_cast<uint32_t>(std::stoul(file.text(key, "0"), nullptr, 0)); };
    file.text("stage", "");
    file.text("initial", "");
    s.kind = file.text("kind", "");

    // A soft tdc reset runs the steps and checks of a loss with SOFT_RESET in
    // place of the stopped clock.
    s.soft_reset = s.kind == "soft_reset";
    if (s.soft_reset) {
        s.kind = "loss";
        s.return_shift_ps = 0.0;
    }
    s.seed = static_cast<uint64_t>(file.number("seed", 5));
    s.hit_rate_hz = file.number("rate_hz", s.hit_rate_hz);
    s.trigger_rate_hz = file.number("trigger_rate_hz", s.trigger_rate_hz);
    s.settle_cycles = static_cast<int64_t>(file.number("clock_settle", -1));
    s.thresholds = file.has("clock_thresholds") ? static_cast<int64_t>(value("clock_thresholds")) : -1;
    s.before_ps = file.number(s.soft_reset ? "before_reset_us" : "before_loss_us", 40) * 1e6;
    s.loss_ps = file.number(s.soft_reset ? "reset_us" : "loss_us", 30) * 1e6;
    s.after_ps = file.number(s.soft_reset ? "after_release_us" : "after_return_us", 40) * 1e6;
    if (!s.soft_reset) s.return_shift_ps = file.number("return_shift_ps", s.return_shift_ps);
    s.recovery_register = address("recovery_register");
    s.trigger_count_register = address("trigger_count_register");
    s.lock_assumed_us = file.number("lock_assumed_us", s.lock_assumed_us);
    s.traffic_ps = file.number("traffic_us", 100) * 1e6;
    s.calibration_register = address("calibration_register");
    s.calibration_value = value("calibration_value");
    s.pulser_rate_register = address("pulser_rate_register");
    s.pulser_rate_value = value("pulser_rate_value");
    s.expect_tables = file.number("expect_tables", 1) != 0;
    s.limit_ps = static_cast<int64_t>(file.number("limit_us", 1500) * 1e6);
    s.need_tables = s.kind == "loss";
    if (s.kind == "reg_reset") {
        s.before_ps = file.number("before_reset_us", 30) * 1e6;
        s.after_ps = file.number("after_reset_us", 60) * 1e6;
    }
    s.board_mac_low = value("board_mac_low");
    s.board_ip = value("board_ip");
    s.hold_register = address("hold_register");
    s.hold_value = value("hold_value");
    s.link_register = address("link_register");
    for (std::string list = file.text("link_values", ""); !list.empty();) {
        const auto comma = list.find(',');
        s.link_values.push_back(static_cast<uint32_t>(std::stoul(list.substr(0, comma), nullptr, 0)));
        list = comma == std::string::npos ? "" : list.substr(comma + 1);
    }
    s.confirm = file.number("confirm", 0) != 0;
    s.confirm_requests = static_cast<int>(file.number("confirm_requests", -1));
    s.host = file.text("host", "");
    s.reset_after_ps = file.number("reset_after_us", 22) * 1e6;
    const int seeds = static_cast<int>(file.number("seeds", 1));
    s.quiet_ps = file.number("quiet_us", 45) * 1e6;
    for (const auto& key : file.unused()) {
        std::fprintf(stderr, "%s: unknown key %s\n", argv[1], key.c_str());
        return 2;
    }
    if (s.kind == "quiet_start") return quiet_start(s, seeds, name);
    if (s.kind != "loss" && s.kind != "calibration" && s.kind != "reg_reset" && s.kind != "reachability"
        && s.kind != "link_write" && s.kind != "link_wait") {
        std::fprintf(stderr, "%s: kind must be loss, soft_reset, calibration, reg_reset, reachability, link_write, "
                     "link_wait or quiet_start\n", argv[1]);
        return 2;
    }
    const size_t frames = s.host == "restart" ? 2 : 1;
    const bool poll = s.host == "poll_busy" || s.host == "poll_straddle";
    if (s.kind == "link_wait" && (poll ? s.link_values.empty() : s.link_values.size() != frames
                                  || (s.host != "retry" && s.host != "session_open" && s.host != "restart"
                                      && s.host != "reg_reset" && s.host != "reg_reset_in_frame"))) {
        std::fprintf(stderr, "%s: link_wait needs host retry, session_open, restart, reg_reset, reg_reset_in_frame, "
                     "poll_busy or poll_straddle, and one write frame in link_values (two for restart, one or more "
                     "for the polls)\n", argv[1]);
        return 2;
    }
    if (s.kind == "link_write" && (s.link_values.empty() || !s.link_register)) {
        std::fprintf(stderr, "%s: link_write needs link_register and link_values\n", argv[1]);
        return 2;
    }
    if (s.confirm_requests >= 0 && !(s.kind == "link_wait" && poll)
        && !(s.kind == "link_write" && s.confirm && s.link_register != kMdioCommand)) {
        std::fprintf(stderr, "%s: confirm_requests needs host poll_busy or poll_straddle, or confirm 1 and an address "
                     "register\n", argv[1]);
        return 2;
    }

    Bench top(s);
    bench = &top;
    const int status = top.run();
    std::printf("%s %s (case_bench)\n", status == 0 ? "PASS" : "FAIL", name.c_str());
    return status;
}
