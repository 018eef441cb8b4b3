// System and link stages: event words from the RTL against the model's back end
#ifdef TB_LINK
#include "Vlink_bench.h"
#include "Vlink_bench__Syms.h"
#include "Vlink_bench___024root.h"
#include "daq_model.h"
#include "daq_packet.h"
#include "rgmii_phy.h"
using Bench = Vlink_bench;
#define TB_BACKENDS TOP__link_bench__DOT__system__DOT__backends
#else
#include "Vsystem_bench.h"
#include "Vsystem_bench__Syms.h"
#include "Vsystem_bench___024root.h"
using Bench = Vsystem_bench;
#define TB_BACKENDS TOP__system_bench__DOT__backends
#endif

#include "bergamot/backend.h"

#include "tb_front.h"

#include <algorithm>
#include <deque>
#include <fstream>
#include <sstream>
#include <map>
#include <random>
#include <string>

namespace be = bergamot::backend;

namespace {

// each channel's matcher, whose pending flag falls when it starts a trigger
#define TB_PASTE(a, b) a##b
#define TB_MEMBER(prefix, n) TB_PASTE(prefix, __DOT__g_channel__BRA__##n##__KET____DOT__backend__DOT__channel_matcher)
#define TB_MATCHER(n) [](Bench& dut) { return dut.rootp->vlSymsp->TB_MEMBER(TB_BACKENDS, n).pending_valid != 0; }
using MatcherPending = bool (*)(Bench&);
const MatcherPending kMatcherPending[] = {
    TB_MATCHER(0), TB_MATCHER(1), TB_MATCHER(2), TB_MATCHER(3), TB_MATCHER(4), TB_MATCHER(5), TB_MATCHER(6),
    TB_MATCHER(7), TB_MATCHER(8), TB_MATCHER(9), TB_MATCHER(10), TB_MATCHER(11), TB_MATCHER(12), TB_MATCHER(13),
    TB_MATCHER(14), TB_MATCHER(15), TB_MATCHER(16), TB_MATCHER(17), TB_MATCHER(18), TB_MATCHER(19), TB_MATCHER(20),
    TB_MATCHER(21), TB_MATCHER(22), TB_MATCHER(23), TB_MATCHER(24), TB_MATCHER(25), TB_MATCHER(26), TB_MATCHER(27),
    TB_MATCHER(28), TB_MATCHER(29), TB_MATCHER(30), TB_MATCHER(31)};
#undef TB_MATCHER
#undef TB_MEMBER
#undef TB_PASTE

constexpr double kEvtPeriodPs = 100000.0 / 9.0;
constexpr double kTwoPi = 6.283185307179586;

// Trigger as the model sees it, stamped from the tdc edges and the input times
struct ModelTrigger {
    int64_t stamp = 0;            // continuous count of the sample that first saw it
    uint8_t epoch = 0;
    bool retired = false;
    bool epoch_flag = false;
    bool stamped_or_retired = false;   // rose in the first tdc cycle after a release
    int64_t session = 0;          // evt resets before it
    int64_t words = 0;            // buffer contents it was matched against
    int64_t stamp_time = 0;       // ps
    int64_t dispatch_time = -1;   // ps, when the builder took the trigger
    bool lost = false;            // met a full trigger FIFO
    std::array<int, tb::kChannels> bank{};
};

class EvtSide {
public:
    EvtSide(const tb::CaseFile& file)
    {
        const uint64_t seed = static_cast<uint64_t>(file.number("seed", 1));
        random_.seed(seed * 7919u + 17u);
        ppm_ = file.number("oscillator_ppm", 23.0);
        wander_ps_ = file.number("oscillator_drift_ps", 400.0);
        wander_period_ps_ = file.number("oscillator_drift_period_us", 65.0) * 1e6;
        wander_phase_ = std::uniform_real_distribution<double>(0.0, kTwoPi)(random_);

        config_.offset = static_cast<int>(file.number("match_offset", 600));
        config_.width = static_cast<int>(file.number("match_width", 12));
        config_.early = static_cast<int>(file.number("match_early", 3));
        config_.late = static_cast<int>(file.number("match_late", 4));
        ring_bytes_ = static_cast<uint64_t>(file.number("ring_bytes", 1 << 25));
        ready_percent_ = file.number("ring_ready_percent", 100.0);
        ack_delay_ps_ = file.number("ack_delay_us", 2.0) * 1e6;
        pause_from_ps_ = file.number("pause_from_us", -1.0) * 1e6;
        pause_to_ps_ = file.number("pause_to_us", -1.0) * 1e6;
        trigger_rate_hz_ = file.number("trigger_rate_hz", 300e3);
        burst_triggers_ = static_cast<int>(file.number("burst_triggers", 0));
        burst_at_ps_ = file.number("burst_at_us", 5.0) * 1e6;
        burst_high_ps_ = file.number("burst_high_ns", 25.0) * 1e3;
        burst_low_ps_ = file.number("burst_low_ns", 25.0) * 1e3;
        burst_stall_ps_ = file.number("burst_ring_stall_us", 0.0) * 1e6;
        traffic_us_ = file.number("duration_us", 30.0);
        triggers_until_us_ = file.number("triggers_until_us", traffic_us_);
        bank_swap_ps_ = file.number("bank_swap_us", -1.0) * 1e6;
        swap_after_dispatch_ = static_cast<int>(file.number("bank_swap_after_dispatch", -1));
        expect_drops_ = file.number("expect_drops", 0) != 0;
        walk_a_ = static_cast<int>(file.number("walk_a", 900));
        file_window_check_ = file.has("walk_a");
        evt_reset_ps_ = file.number("evt_reset_at_us", -1.0) * 1e6;
        evt_reset_cycles_ = static_cast<int>(file.number("evt_reset_cycles", 60));
        tdc_reset_ps_ = file.number("reset_at_us", -1.0) * 1e6;
        first_access_ = file.number("first_access", 0) != 0;
#ifdef TB_LINK
        for (const char* kind : {"drop_data", "duplicate_data", "pause", "drop_ack", "resume", "restart", "bad_fcs",
                                 "registers", "stall", "stall_end"}) {
            const std::string key = std::string("daq_") + kind + "_us";
            if (!file.has(key)) continue;
            faults_.push_back({kind, static_cast<int64_t>(file.number(key, 0.0) * 1e6),
                               static_cast<unsigned>(file.number(std::string("daq_") + kind + "_count", 1))});
        }
        const std::string domain = file.text("reset_domain", "");
        reset_domain_ = domain == "rx" ? kRx : domain == "tx" ? kTx : domain == "reg" ? kReg : -1;
        reset_domain_at_ = static_cast<int64_t>(file.number("reset_domain_at_us", -1.0) * 1e6);
        reset_domain_cycles_ = static_cast<int64_t>(file.number("reset_domain_cycles", 50));
        expect_probes_ = file.number("expect_probes", 0) != 0;
        if (file.has("script")) load_script(file.repository_file("tests/cases/link/" + file.text("script", "") + ".txt"));
        trace_link_ = file.number("trace_link", 0) != 0;
        expect_restart_ = file.number("expect_restart", 0) != 0;
        daq_.credit_window = static_cast<uint32_t>(file.number("daq_credit_bytes", 8 * 1456));
#endif
        tdc_reset_end_ps_ = tdc_reset_ps_ + (file.number("reset_cycles", 40) + 12) * tb::kTdcPeriodPs;

        // tables: uniform of a channel's own period, calibrated bank 0, bank 1 partly not,
        // and the period scales in codes 199 and 200. Bank 1 of every fourth channel,
        // starting at 2, keeps the power-up scale of the table RAM, which the model's
        // TableRam also starts with. Those channels swap to bank 1 in the swap cases.
        for (int channel = 0; channel < tb::kChannels; ++channel) {
            be::TableRam& table = tables_[channel];
            table.set_uniform(0, 150 + channel % 17);
            table.set_uniform(1, 158 + channel % 13);
            table.set_walk(walk_a_ + 23 * channel, -36700 + 157 * channel, 28500 - 91 * channel);
            table.set_calibrated(0, true);
            table.set_calibrated(1, channel % 3 != 0);
            table.set_period_scale(0, static_cast<uint16_t>(0x8000 - 96 * 16 + 96 * channel));
            const bool power_up_scale = channel % 4 == 2;
            if (!power_up_scale) table.set_period_scale(1, static_cast<uint16_t>(0x8000 + 64 * 16 - 64 * channel));

            for (int bank = 0; bank < 2; ++bank)
                for (int polarity = 0; polarity < 2; ++polarity)
                    for (int code = 1; code <= 200; ++code) {
                        if (polarity == 1 && code >= 192) break;
                        if (code >= 199 && bank == 1 && power_up_scale) break;
                        load_[channel].push_back(be::TableRam::address(bank, polarity, code));
                    }
        }
    }

    // the tdc loop runs this much longer than the traffic, for loading and latency
#ifdef TB_LINK
    // SDRAM power-up (200 us), table loading, then traffic, then the link drains
    int64_t extra_time_ps() const { return static_cast<int64_t>(320e6 + config_.offset * tb::kTdcPeriodPs); }
#else
    int64_t extra_time_ps() const { return static_cast<int64_t>(60e6 + config_.offset * tb::kTdcPeriodPs); }
#endif

    template <typename Dut> void start(Dut& dut)
    {
        dut.clk_evt = 0;
        dut.rst_evt_n = 0;
        dut.trigger_in = 0;
        dut.epoch = 0;
        dut.window_offset = config_.offset;
        dut.window_width = config_.width;
        dut.early_margin = config_.early;
        dut.late_margin = config_.late;
        dut.active_bank = 0;
        dut.table_request = 0;
        dut.table_write = 0;
#ifdef TB_LINK
        start_link(dut);
#else
        dut.ring_write_ready = 1;
        dut.ring_write_idle = 1;
        dut.ring_free_bytes = static_cast<uint32_t>(std::min<uint64_t>(ring_bytes_, (1u << 26) - 1));
        dut.clk_reg = 0;
        dut.rst_reg_por_n = 0;
        dut.reg_epoch = 0;
#endif
    }

    template <typename Dut> void advance(Dut& dut, VerilatedContext& context, int64_t until)
    {
        for (;;) {
            const int64_t t_rise = edge(evt_cycle_);
            const int64_t t_fall = (t_rise + edge(evt_cycle_ + 1)) / 2;
            const int64_t next = evt_high_ ? t_fall : t_rise;
            const int64_t scheduled_next = trigger_index_ < trigger_changes_.size()
                ? trigger_changes_[trigger_index_].first : INT64_MAX;
            const bool extra = !extra_changes_.empty() && extra_changes_.front().first < scheduled_next;
            const int64_t trigger_next = extra ? extra_changes_.front().first : scheduled_next;
#ifdef TB_LINK
            const int64_t link_next = next_link_edge();
            if (link_next < std::min(next, trigger_next) && link_next < until) {
                link_edge(dut, context, link_next);
                continue;
            }
#endif
#ifndef TB_LINK
            // reg clock for the trigger count and the retired events, from the oscillator
            const int64_t reg_next = reg_edge_time(reg_half_ + 1);
            if (reg_next < std::min(next, trigger_next) && reg_next < until) {
                tb::set_time(dut, context, reg_next);
                ++reg_half_;
                dut.clk_reg = reg_half_ % 2;
                if (reg_half_ == 40) dut.rst_reg_por_n = 1;
                dut.reg_epoch = epoch_;
                dut.eval();
                continue;
            }
#endif
            if (std::min(next, trigger_next) >= until) return;

            if (trigger_next < next) {
                tb::set_time(dut, context, trigger_next);
                const bool level = extra ? extra_changes_.front().second : trigger_changes_[trigger_index_].second;
                if (level && !dut.trigger_in) {
                    trigger_rose_ = true;
                    trigger_rise_time_ = trigger_next;
                    ++trigger_rises_;
                }
                dut.trigger_in = level;
                dut.eval();
                if (extra) extra_changes_.pop_front();
                else ++trigger_index_;
                continue;
            }

            tb::set_time(dut, context, next);
            if (!evt_high_) {
                before_rise(dut, next);
                dut.clk_evt = 1;
                dut.eval();
                for (int channel = 0; channel < tb::kChannels; ++channel) {
                    const bool pending = kMatcherPending[channel](dut);
                    if (!pending && matcher_pending_[channel] && dut.rst_evt_n) starts_[channel].push_back(next);
                    matcher_pending_[channel] = pending;
                }
#ifndef TB_LINK
                gray_step(dut.rootp->system_bench__DOT__issued_gray, next);
#endif
                after_rise(dut, next);
                evt_high_ = true;
            } else {
                dut.clk_evt = 0;
                dut.eval();
                evt_high_ = false;
                ++evt_cycle_;
            }
        }
    }

    template <typename Dut> void tdc_edge(Dut& dut, int64_t, int64_t t_edge, bool timed)
    {
        tdc_time_ = t_edge;
        count_ = static_cast<int64_t>(dut.count);
        timed_ = timed;

        // The sampler counts a trigger that meets a full FIFO two edges after the first
        // synchronizer flop took it, before the next trigger of a burst arrives.
        const uint32_t lost_now = dut.lost_triggers;
        if (burst_triggers_ > 0 && lost_now > sampler_lost_ && !triggers_.empty())
            for (uint32_t n = sampler_lost_; n < lost_now; ++n) {
                if (triggers_.back().lost) ++lost_unplaced_;
                triggers_.back().lost = true;
            }
        sampler_lost_ = lost_now;

        if (trigger_rose_) {
            trigger_rose_ = false;
            const bool first_cycle = first_trigger_at_ >= 0 && trigger_rise_time_ == first_trigger_at_;
            if (first_cycle) first_trigger_count_ = timed && dut.rst_tdc_n ? count_ : kNotAligned;
            if (timed && dut.rst_tdc_n && evt_live_) {
                ModelTrigger trigger;
                trigger.stamped_or_retired = first_cycle;
                trigger.stamp = count_;
                trigger.epoch = epoch_;
                trigger.session = evt_resets_;
                trigger.words = word_session_;
                trigger.stamp_time = t_edge;
                // a window that starts before the count restarted lies before the epoch
                trigger.epoch_flag = count_ < config_.offset + config_.early;
                triggers_.push_back(trigger);
            } else if (first_cycle && dut.rst_tdc_n && evt_live_) {
                // The count holds until the bunch reference is seen, so this trigger
                // has no valid stamp. It must come out retired, or flagged.
                ModelTrigger trigger;
                trigger.retired = true;
                trigger.stamped_or_retired = true;
                trigger.epoch = epoch_;
                trigger.epoch_flag = true;
                trigger.session = evt_resets_;
                trigger.words = word_session_;
                trigger.stamp_time = t_edge;
                triggers_.push_back(trigger);
            } else {
                ++unstamped_triggers_;
            }
        }

        // trigger times are drawn once the tables are in and the buffers hold L cycles
#ifdef TB_LINK
        if (!scripted_ && tables_loaded_ && dut.sdram_ready && daq_.running() && trigger_changes_.empty())
            schedule_triggers(t_edge);
        if (scripted_ && tables_loaded_ && dut.sdram_ready && dut.rst_reg_n && script_start_ < 0) {
            script_start_ = t_edge + 40'000'000;     // past the quiet time of the register port
            traffic_start_ = script_start_;
        }
#else
        if (tables_loaded_ && trigger_changes_.empty()) schedule_triggers(t_edge);
#endif
    }

    void raw_word(int channel, uint32_t raw, int64_t sample)
    {
        words_[channel].push_back({sample, raw});
    }

    // The tdc reset empties the latency buffers with their crossings, and the count
    // restarts, so words after it form a new list. The top's reg domain advances the
    // clock epoch at the release, which this bench does itself.
    template <typename Dut> void tdc_reset(Dut& dut, bool asserted)
    {
        if (asserted) {
            session_words_.push_back(words_);
            for (auto& words : words_) words.clear();
            ++word_session_;
        } else {
            dut.epoch = ++epoch_;
            if (first_access_ && tdc_reset_ps_ >= 0.0 && tdc_time_ > tdc_reset_ps_) {
                first_trigger_at_ = tdc_time_ + static_cast<int64_t>(tb::kTdcPeriodPs) - 2000;
                lost_at_release_ = lost_triggers_;
                extra_changes_.push_back({first_trigger_at_, true});
                extra_changes_.push_back({first_trigger_at_ + 40000, false});
            }
        }
    }

    void finish(tb::Checks& checks);

#ifdef TB_LINK
    // a message sequence ends the run once it has finished or failed
    bool done() const { return scripted_ && (script_index_ == script_.size() || !script_error_.empty()); }
#else
    bool done() const { return false; }
#endif

private:
#ifdef TB_LINK
    // network clocks: rx from the PHY's own crystal, tx, tx90 and reg from the oscillator
    struct LinkClock {
        double period_ps;
        double phase_ps;
        bool oscillator;
        int64_t cycle = 1;
        bool high = false;
    };
    enum { kRx, kTx, kTx90, kReg };

    int64_t link_edge_time(const LinkClock& clock, int64_t n) const
    {
        const double ppm = clock.oscillator ? ppm_ : rx_ppm_;
        const double nominal = static_cast<double>(n) * clock.period_ps / (1.0 + ppm * 1e-6);
        const double wander = clock.oscillator
            ? wander_ps_ * std::sin(kTwoPi * nominal / wander_period_ps_ + wander_phase_) : 0.0;
        return static_cast<int64_t>(std::llround(nominal + wander + clock.phase_ps));
    }

    int64_t next_of(const LinkClock& clock) const
    {
        const int64_t rise = link_edge_time(clock, clock.cycle);
        return clock.high ? (rise + link_edge_time(clock, clock.cycle + 1)) / 2 : rise;
    }

    int64_t next_link_edge() const
    {
        int64_t next = INT64_MAX;
        for (const auto& clock : link_clocks_) next = std::min(next, next_of(clock));
        return next;
    }

    template <typename Dut> void start_link(Dut& dut)
    {
        dut.clk_rx = dut.clk_tx = dut.clk_tx90 = dut.clk_reg = 0;
        dut.rst_rx_n = dut.rst_tx_n = dut.rst_reg_n = 0;
        dut.bus_done = 0;
        dut.bus_status = 0;
        dut.bus_read_data = 0;
        daq_.resync_interval_ps = 100'000'000;
        if (!scripted_) daq_.start();
    }

    template <typename Dut> void link_edge(Dut& dut, VerilatedContext& context, int64_t t)
    {
        tb::set_time(dut, context, t);
        for (int index = 0; index < 4; ++index) {
            LinkClock& clock = link_clocks_[index];
            if (next_of(clock) != t) continue;
            const bool level = !clock.high;
            if (index == kRx) {
                dut.clk_rx = level;
                dut.eval();
                const auto pins = phy_.rx_pins(!level);
                dut.rgmii_rxd = pins.rxd;
                dut.rgmii_rx_ctl = pins.ctl;
                dut.eval();
            } else if (index == kTx) {
                dut.clk_tx = level;
                dut.eval();
                phy_.sample_tx(level, dut.rgmii_txd, dut.rgmii_tx_ctl);
            } else if (index == kTx90) {
                dut.clk_tx90 = level;
                dut.eval();
            } else {
                dut.clk_reg = level;
                dut.eval();
                if (level) register_slave(dut);
                dut.eval();
            }
            clock.high = level;
            if (!level) ++clock.cycle;
            if (level) domain_resets(dut, index, clock.cycle);
        }

        while (phy_.has_received()) {
            const auto frame = phy_.pop_received();
            if (!frame.fcs_good || frame.error) {
                ++board_bad_frames_;
                continue;
            }
            if (trace_link_) trace(t, "board", frame.data);
            if (scripted_) script_frames_.push_back(frame);
            else if (stalled_) ++frames_unread_;
            else daq_.receive(frame.data);
        }
        if (scripted_) {
            script_run(dut, t);
            return;
        }
        daq_faults(t);
        if (second_session_at_ >= 0 && t >= second_session_at_) {
            second_session_at_ = -1;
            dropped_before_second_ = dut.status_register_dropped;
            daq_.send_session_open(1, kSessionB);
            daq_.send_register(1, kSessionB, {{2, 0, 0x0003, kValueB}});
        }
        daq_.tick(static_cast<uint64_t>(t));
        while (daq_.has_frame()) {
            const auto frame = daq_.pop_frame();
            if (trace_link_) trace(t, "daq", frame);
            if (holding_) {
                held_frames_.push_back(frame);
                continue;
            }
            const bool spoil = bad_fcs_left_ > 0 && t >= bad_fcs_at_;
            if (spoil) --bad_fcs_left_;
            phy_.send_frame(frame, spoil ? rgmii::Fault::bad_fcs : rgmii::Fault::none);
        }
    }

    // release every network domain after its first cycles, and one of them again in traffic
    template <typename Dut> void domain_resets(Dut& dut, int index, int64_t cycle)
    {
        uint8_t* reset = index == kRx ? &dut.rst_rx_n : index == kTx ? &dut.rst_tx_n
                       : index == kReg ? &dut.rst_reg_n : nullptr;
        if (!reset) return;
        if (cycle == 20) *reset = 1;
        if (index == reset_domain_ && reset_domain_at_ >= 0 && traffic_start_ >= 0
            && tdc_time_ >= traffic_start_ + reset_domain_at_ && reset_domain_cycle_ < 0) {
            *reset = 0;
            reset_domain_cycle_ = cycle;
            // a session-open that reaches the board while the domain is in reset
            if (first_access_) daq_.send_session_open(1, kSessionInReset);
        }
        // the receive pins go quiet before the release, so that a frame can start right after it
        if (first_access_ && index == reset_domain_ && reset_domain_cycle_ >= 0
            && cycle == reset_domain_cycle_ + reset_domain_cycles_ - (index == kReg ? 80 : 200))
            holding_ = true;
        if (index == reset_domain_ && reset_domain_cycle_ >= 0 && cycle == reset_domain_cycle_ + reset_domain_cycles_) {
            *reset = 1;
            ++domain_resets_done_;
            if (first_access_) first_access(dut);
        }
    }

    // A session-open whose preamble the receiver samples at the first rx edge after the
    // release, and a write right behind it. After a reg reset both fall in the quiet time,
    // so a second session follows it.
    static constexpr uint32_t kSessionInReset = 0x6FFFFFFF, kSessionA = 0x70000001, kSessionB = 0x70000002;
    static constexpr uint32_t kValueA = 0xC0DE0001, kValueB = 0xC0DE0002;

    template <typename Dut> void first_access(Dut& dut)
    {
        access_placed_ = holding_ && phy_.rx_idle();
        while (daq_.has_frame()) held_frames_.push_back(daq_.pop_frame());
        daq_.send_session_open(1, kSessionA);
        phy_.send_frame(daq_.pop_frame());
        daq_.send_register(1, kSessionA, {{2, 0, 0x0003, kValueA}});
        phy_.send_frame(daq_.pop_frame());
        holding_ = false;
        for (const auto& frame : held_frames_) phy_.send_frame(frame);
        held_frames_.clear();
        dropped_at_release_ = dut.status_register_dropped;
        if (reset_domain_ == kReg) second_session_at_ = tdc_time_ + 45'000'000;
    }

    bool session_replied(uint32_t session, uint8_t type) const
    {
        return std::any_of(daq_.replies.begin(), daq_.replies.end(), [&](const daq::RegisterReply& reply) {
            return reply.session == session && reply.type == type;
        });
    }

    // register bus slave in reg, 256 words, a few cycles per access
    template <typename Dut> void register_slave(Dut& dut)
    {
        dut.bus_done = 0;
        if (!dut.rst_reg_n || !dut.bus_request) {
            bus_delay_ = -1;
            return;
        }
        if (bus_delay_ < 0) bus_delay_ = 3;
        if (bus_delay_-- > 0) return;
        dut.bus_done = 1;
        dut.bus_status = dut.bus_address >= 0x100 ? 1 : 0;
        dut.bus_read_data = 0;
        if (dut.bus_address < 0x100) {
            if (dut.bus_write) {
                registers_[dut.bus_address] = dut.bus_write_data;
                ++register_writes_[dut.bus_write_data];
            } else {
                dut.bus_read_data = registers_.count(dut.bus_address) ? registers_[dut.bus_address] : 0;
                ++register_reads_;
            }
        }
        bus_delay_ = -1;
    }

    // DAQ faults and register traffic, timed from the first trigger
    void daq_faults(int64_t t)
    {
        if (traffic_start_ < 0) return;
        const int64_t since = t - traffic_start_;
        for (auto& fault : faults_) {
            if (fault.done || since < fault.at) continue;
            fault.done = true;
            if (fault.kind == "drop_data") daq_.drop_next_data(fault.count);
            else if (fault.kind == "duplicate_data") daq_.duplicate_next_data(fault.count);
            else if (fault.kind == "drop_ack") daq_.drop_next_acknowledge(fault.count);
            else if (fault.kind == "pause") daq_.pause(true);
            else if (fault.kind == "resume") daq_.pause(false);
            else if (fault.kind == "stall") stalled_ = true;
            else if (fault.kind == "stall_end") stalled_ = false;
            else if (fault.kind == "restart") {
                epoch_before_restart_ = daq_.epoch();
                daq_.restart(0x5151);
            }
            else if (fault.kind == "bad_fcs") {
                bad_fcs_left_ = fault.count;
                bad_fcs_at_ = t;
            } else if (fault.kind == "registers") register_script();
        }
    }

    void trace(int64_t t, const char* from, const std::vector<uint8_t>& frame)
    {
        const auto parsed = daq::parse_frame(frame);
        if (parsed.kind != daq::Parsed::Kind::udp || parsed.payload.size() < 12) return;
        const auto& p = parsed.payload;
        std::printf("       %9.3f us %-9s type %02x epoch %u %u %u\n", (t - traffic_start_) * 1e-6, from, p[0], p[1],
                    daq::get32(&p[4]), p[0] == 0x05 ? daq::get32(&p[8]) : daq::get16(&p[2]));
    }


    // Message sequences of tests/cases/link played against the board. The steps are
    // those of doc/link_protocol.rst, and an event of n bytes is a trigger whose window
    // holds (n - 16) / 8 pulses of channel 0.
    struct ScriptStep {
        int line = 0;
        std::string text;
        std::vector<std::string> words;
        std::map<std::string, std::string> fields;
        bool lost = false;
        std::string held;
    };

    void load_script(const std::string& path)
    {
        scripted_ = true;
        std::ifstream in(path);
        if (!in) {
            script_error_ = "cannot open " + path;
            return;
        }
        std::string text;
        int line = 0;
        while (std::getline(in, text)) {
            ++line;
            const auto start = text.find_first_not_of(" \t\r");
            if (start == std::string::npos || text[start] == '#') continue;
            ScriptStep step;
            step.line = line;
            step.text = text.substr(start);
            std::istringstream words(step.text);
            std::string word;
            while (words >> word) {
                const auto equals = word.find('=');
                if (word == "lost") step.lost = true;
                else if (equals == std::string::npos) step.words.push_back(word);
                else if (word.substr(0, equals) == "held") step.held = word.substr(equals + 1);
                else step.fields[word.substr(0, equals)] = word.substr(equals + 1);
            }
            script_.push_back(step);
        }
        if (script_.empty()) script_error_ = "no steps in " + path;
    }

    static uint32_t script_number(const std::string& text) { return static_cast<uint32_t>(std::stoul(text, nullptr, 0)); }

    void script_fail(const std::string& why)
    {
        if (!script_error_.empty()) return;
        const ScriptStep& step = script_[std::min(script_index_, script_.size() - 1)];
        script_error_ = "line " + std::to_string(step.line) + " (" + step.text + "): " + why;
    }

    std::vector<uint8_t> script_frame(const ScriptStep& step)
    {
        const std::string& kind = step.words[2];
        const auto& f = step.fields;
        std::vector<uint8_t> payload;
        uint16_t port = 50000;
        if (kind == "resync_request") {
            payload = {0x04, 0, 0, 0};
            daq::put32(payload, script_number(f.at("token")));
        } else if (kind == "ack") {
            payload = {0x05, static_cast<uint8_t>(script_number(f.at("epoch"))), 0, 0};
            daq::put32(payload, script_number(f.at("offset")));
            daq::put32(payload, script_number(f.at("limit")));
        } else if (kind == "session_open") {
            port = 50001;
            payload = {0x12, 0};
            daq::put16(payload, static_cast<uint16_t>(script_number(f.at("first"))));
            daq::put32(payload, script_number(f.at("session")));
        } else if (kind == "register_request") {
            port = 50001;
            const bool write = std::find(step.words.begin(), step.words.end(), "write") != step.words.end();
            payload = {0x10, 1};
            daq::put16(payload, static_cast<uint16_t>(script_number(f.at("seq"))));
            daq::put32(payload, script_number(f.at("session")));
            payload.push_back(write ? 2 : 1);
            payload.push_back(0);
            daq::put16(payload, f.at("address") == "scratch" ? 0x0003 : static_cast<uint16_t>(script_number(f.at("address"))));
            daq::put32(payload, write ? script_number(f.at("data")) : 0);
        } else {
            script_fail("unknown packet " + kind);
        }
        daq::Endpoint to = board_;
        to.port = port;
        daq::Endpoint from = host_;
        from.port = port == 50000 ? 40000 : 40001;
        return daq::build_udp(from, to, payload);
    }

    // decodes the board's frames into named packets with their fields
    void script_collect()
    {
        while (!script_frames_.empty()) {
            const auto frame = script_frames_.front();
            script_frames_.pop_front();
            if (!frame.fcs_good || frame.error) {
                script_fail("bad frame from the board");
                continue;
            }
            const auto parsed = daq::parse_frame(frame.data);
            if (parsed.kind != daq::Parsed::Kind::udp) continue;
            const auto& p = parsed.payload;
            std::map<std::string, uint32_t> fields;
            std::string name = "unknown";
            if (parsed.source.port == 50000 && p.size() >= 16) {
                fields["epoch"] = p[1];
                fields["offset"] = daq::get32(&p[4]);
                if (p[0] == 0x01 || p[0] == 0x02) {
                    name = p[0] == 0x01 ? "data" : "probe";
                    fields["length"] = daq::get16(&p[2]);
                    fields["first"] = daq::get16(&p[8]);
                } else if (p[0] == 0x03) {
                    name = "resync_answer";
                    fields["flags"] = daq::get16(&p[2]);
                    fields["token"] = daq::get32(&p[8]);
                }
            } else if (parsed.source.port == 50001 && p.size() >= 8) {
                name = p[0] == 0x11 ? "register_reply" : p[0] == 0x13 ? "session_reply" : "unknown";
                fields["seq"] = fields["first"] = daq::get16(&p[2]);
                fields["session"] = daq::get32(&p[4]);
                if (p.size() >= 16) {
                    fields["status"] = p[9];
                    fields["data"] = daq::get32(&p[12]);
                }
            }
            if (!script_forbidden_.empty() && name == script_forbidden_) script_fail("the board sent " + name);
            script_packets_.push_back({name, fields, p});
        }
    }

    template <typename Dut> void script_run(Dut& dut, int64_t t)
    {
        script_collect();
        if (script_start_ < 0 || t < script_start_ || !script_error_.empty()) return;
        const double timer_ps = 4000 * kEvtPeriodPs;
        while (script_index_ < script_.size() && script_error_.empty()) {
            const ScriptStep& step = script_[script_index_];
            const auto& w = step.words;
            if (script_wait_ >= 0 && t < script_wait_ && !(script_waits_packet_ && !script_packets_.empty())) return;
            const bool timed_out = script_wait_ >= 0 && t >= script_wait_;
            script_wait_ = -1;

            if (!w.empty() && w[0] == "event") {
                script_event(t, (script_number(step.fields.at("bytes")) - 16) / 8);
                // the event must be in the ring before the next step
                if (!script_event_pending_) {
                    script_event_pending_ = true;
                    script_events_before_ = events_.size();
                }
                if (events_.size() == script_events_before_) {
                    script_wait_ = t + 1'000'000;
                    script_waits_packet_ = false;
                    if (t > script_event_deadline_) script_fail("the event never reached the ring");
                    return;
                }
                script_event_pending_ = false;
            } else if (w.size() >= 3 && (w[0] == "daq" || w[0] == "host") && w[1] == "send") {
                const auto frame = script_frame(step);
                if (!step.held.empty()) script_held_[step.held] = frame;
                else if (!step.lost) phy_.send_frame(frame);
            } else if (w.size() >= 2 && w[0] == "deliver") {
                if (!script_held_.count(w[1])) script_fail("nothing held under this name");
                else phy_.send_frame(script_held_[w[1]]);
            } else if (w.size() >= 3 && w[0] == "board" && w[1] == "sends") {
                if (script_packets_.empty()) {
                    if (timed_out) {
                        script_fail("no packet from the board");
                        return;
                    }
                    script_wait_ = t + static_cast<int64_t>(3 * timer_ps);
                    script_waits_packet_ = true;
                    return;
                }
                const auto packet = script_packets_.front();
                script_packets_.pop_front();
                if (packet.name != w[2]) script_fail("the board sent " + packet.name);
                for (const auto& field : step.fields) {
                    auto it = packet.fields.find(field.first);
                    if (it == packet.fields.end()) script_fail("no field " + field.first);
                    else if (it->second != script_number(field.second))
                        script_fail(field.first + " is " + std::to_string(it->second));
                }
                if (packet.name == "data") script_check_payload(packet);
            } else if (w.size() >= 3 && w[0] == "board" && w[1] == "none") {
                if (!timed_out) {
                    script_forbidden_ = w[2];
                    script_wait_ = t + 30'000'000;
                    script_waits_packet_ = false;
                    return;
                }
                script_forbidden_.clear();
            } else if (w.size() >= 2 && w[0] == "board" && w[1] == "timer") {
                if (script_packets_.empty()) {
                    if (timed_out) {
                        script_fail("no packet within two and a half timer periods");
                        return;
                    }
                    script_wait_ = t + static_cast<int64_t>(2.5 * timer_ps);
                    script_waits_packet_ = true;
                    return;
                }
            } else if (w.size() >= 2 && w[0] == "board" && w[1] == "executed") {
                if (!timed_out) {
                    script_wait_ = t + 5'000'000;
                    script_waits_packet_ = false;
                    return;
                }
                long count = 0;
                for (const auto& entry : register_writes_) count += entry.second;
                count += register_reads_;
                if (count != static_cast<long>(script_number(step.fields.at("count"))))
                    script_fail("register bus saw " + std::to_string(count) + " transactions");
            } else if (w.size() >= 2 && w[0] == "reset" && w[1] == "readout") {
                if (!script_reset_started_) {
                    script_reset_started_ = true;
                    evt_reset_at_ = t;
                    script_wait_ = t + static_cast<int64_t>((evt_reset_cycles_ + 60) * kEvtPeriodPs);
                    script_waits_packet_ = false;
                    return;
                }
                if (!dut.rst_evt_n || !evt_live_) {
                    script_wait_ = t + 1'000'000;
                    script_waits_packet_ = false;
                    return;
                }
            } else {
                script_fail("unknown step");
            }
            ++script_index_;
        }
    }

    // a trigger now, with its window over the next cycles and n pulses of channel 0 in it
    void script_event(int64_t t, unsigned hits)
    {
        if (script_event_pending_) return;
        script_event_deadline_ = t + 50'000'000;
        const int64_t trigger = t + 200'000;
        trigger_changes_.push_back({trigger, true});
        trigger_changes_.push_back({trigger + 40000, false});
        for (unsigned i = 0; i < hits; ++i) {
            const double rise = static_cast<double>(trigger) + (2.0 + 2.5 * i) * tb::kTdcPeriodPs;
            bergamot_line_add_pulse(0, rise, rise + 9000.0);
        }
    }

    struct BoardPacket {
        std::string name;
        std::map<std::string, uint32_t> fields;
        std::vector<uint8_t> payload;
    };

    // the payload of a data packet must be the builder's bytes at its offset
    void script_check_payload(const BoardPacket& packet)
    {
        std::vector<uint64_t> stream;
        for (const auto& event : events_)
            if (event.first == evt_resets_) stream.insert(stream.end(), event.second.begin(), event.second.end());
        const uint32_t offset = packet.fields.at("offset");
        for (size_t i = 16; i + 8 <= packet.payload.size(); i += 8) {
            const size_t word = (offset + i - 16) / 8;
            if (word >= stream.size() || daq::get64(&packet.payload[i]) != stream[word]) {
                script_fail("payload differs from the builder's events at offset " + std::to_string(offset + i - 16));
                return;
            }
        }
    }

    // DR14: a session, requests in order, a repeat, an old one and a new session
    void register_script()
    {
        const uint32_t session = 0x60000001;
        daq_.send_session_open(100, session);
        auto write = [&](uint16_t sequence, uint32_t value) {
            daq_.send_register(sequence, session, {{2, 0, 0x0003, value}});
        };
        write(100, 0xA100);
        write(101, 0xA101);
        write(101, 0xA101);          // repeat: cached reply, not executed again
        write(100, 0xA100);          // older: dropped
        write(102, 0xA102);
        daq_.send_session_open(7, session + 1);
        write(103, 0xA103);          // request of the previous session: dropped
        daq_.send_register(7, session + 1, {{2, 0, 0x0003, 0xB007}, {1, 0, 0x0003, 0}});
        register_script_sent_ = true;
    }

    struct Fault {
        std::string kind;
        int64_t at;
        unsigned count;
        bool done = false;
    };

    double rx_ppm_ = -41.0;
    std::array<LinkClock, 4> link_clocks_{{{8000.0, 1700.0, false}, {8000.0, 300.0, true},
                                           {8000.0, 2300.0, true}, {20000.0, 700.0, true}}};
    rgmii::RgmiiPhy phy_;
    daq::Endpoint host_{{0x02, 0x00, 0x00, 0x00, 0x00, 0x20}, 0xC0A86401, 40000};
    daq::Endpoint board_{{0x02, 0x00, 0x00, 0x00, 0x00, 0x10}, 0xC0A8640A, 50000};
    daq::DaqModel daq_{host_, board_, 0x2222};
    std::vector<Fault> faults_;
    unsigned bad_fcs_left_ = 0;
    int64_t bad_fcs_at_ = 0;
    long board_bad_frames_ = 0;
    int bus_delay_ = -1;
    std::map<uint32_t, uint32_t> registers_;
    std::map<uint32_t, int> register_writes_;
    bool register_script_sent_ = false;
    int reset_domain_ = -1;
    int64_t reset_domain_at_ = -1, reset_domain_cycle_ = -1, reset_domain_cycles_ = 50;
    bool holding_ = false, access_placed_ = false;
    bool stalled_ = false;
    long frames_unread_ = 0;
    size_t events_before_last_drop_ = 0;
    std::vector<std::vector<uint8_t>> held_frames_;
    int64_t second_session_at_ = -1;
    uint32_t dropped_at_release_ = 0, dropped_before_second_ = 0;
    int domain_resets_done_ = 0;
    bool expect_probes_ = false, expect_restart_ = false, trace_link_ = false;
    std::vector<ScriptStep> script_;
    size_t script_index_ = 0;
    std::string script_error_;
    int64_t script_start_ = -1, script_wait_ = -1, script_event_deadline_ = 0;
    bool script_waits_packet_ = false, script_event_pending_ = false, script_reset_started_ = false;
    size_t script_events_before_ = 0;
    std::string script_forbidden_;
    std::deque<rgmii::TxFrame> script_frames_;
    std::deque<BoardPacket> script_packets_;
    std::map<std::string, std::vector<uint8_t>> script_held_;
    long register_reads_ = 0;

    int epoch_before_restart_ = -1;
#endif
    int64_t traffic_start_ = -1;
    bool scripted_ = false;

    // how far the window start of trigger i lay behind the tdc time when the matchers took it
    double behind_at_start(size_t i) const
    {
        if (i >= starts_[0].size()) return -1.0;
        return (starts_[0][i] - triggers_[i].stamp_time) / tb::kTdcPeriodPs + config_.offset;
    }

    bool late_retired(size_t i) const { return behind_at_start(i) >= 896.0 + 4.0; }

    // within 4 cycles of the reach, where the bench cannot tell the outcome
    bool undecided_start(size_t i) const { return behind_at_start(i) > 892.0 && !late_retired(i); }

    // the channel's bank when its matcher started trigger i
    int bank_at(size_t i, int channel) const
    {
        int bank = 0;
        const auto& starts = starts_[channel];
        for (const auto& change : bank_changes_)
            if (i >= starts.size() || change.first < starts[i]) bank = change.second[channel];
        return bank;
    }

    int64_t reg_edge_time(int64_t half) const
    {
        const double nominal = static_cast<double>(half) * 10000.0 / (1.0 + ppm_ * 1e-6);
        return 1700 + static_cast<int64_t>(std::llround(nominal));
    }

    int64_t edge(int64_t n) const
    {
        const double nominal = static_cast<double>(n) * kEvtPeriodPs / (1.0 + ppm_ * 1e-6);
        return 3000 + static_cast<int64_t>(std::llround(
            nominal + wander_ps_ * std::sin(kTwoPi * nominal / wander_period_ps_ + wander_phase_)));
    }

    // a field of a wide port, one per channel
    template <typename Wide> static void set_field(Wide& port, int channel, int width, uint32_t value)
    {
        const int low = width * channel;
        for (int bit = 0; bit < width; ++bit) {
            uint32_t& word = port[(low + bit) / 32];
            const uint32_t mask = 1u << ((low + bit) % 32);
            word = (value >> bit) & 1u ? (word | mask) : (word & ~mask);
        }
    }

    void schedule_triggers(int64_t now)
    {
        // the first window must lie wholly after the tables were loaded
        double t = static_cast<double>(now) + (config_.offset + 40) * tb::kTdcPeriodPs;
        const double end = static_cast<double>(now) + traffic_us_ * 1e6;
        const double last = static_cast<double>(now) + triggers_until_us_ * 1e6;
        std::exponential_distribution<double> gap(trigger_rate_hz_ * 1e-12);
        while (t < last) {
            trigger_changes_.push_back({static_cast<int64_t>(t), true});
            trigger_changes_.push_back({static_cast<int64_t>(t) + 40000, false});
            t += 100000.0 + gap(random_);
        }
        if (bank_swap_ps_ >= 0.0) bank_swap_at_ = now + static_cast<int64_t>(bank_swap_ps_);
        if (burst_triggers_ > 0) {
            // a burst at the shortest legal spacing in place of the random triggers around it
            const double period = burst_high_ps_ + burst_low_ps_;
            const double from = static_cast<double>(now) + burst_at_ps_;
            const double to = from + burst_triggers_ * period;
            std::vector<std::pair<int64_t, bool>> kept;
            for (size_t i = 0; i + 1 < trigger_changes_.size(); i += 2)
                if (trigger_changes_[i].first < from - 200000.0 || trigger_changes_[i].first > to + 200000.0) {
                    kept.push_back(trigger_changes_[i]);
                    kept.push_back(trigger_changes_[i + 1]);
                }
            for (int k = 0; k < burst_triggers_; ++k) {
                const double rise = from + k * period;
                kept.push_back({static_cast<int64_t>(rise), true});
                kept.push_back({static_cast<int64_t>(rise + burst_high_ps_), false});
            }
            std::sort(kept.begin(), kept.end());
            trigger_changes_ = kept;
            // the ring takes no word from the first trigger of the burst on
            stall_from_ = static_cast<int64_t>(from);
            stall_to_ = static_cast<int64_t>(from + burst_stall_ps_);
            burst_end_ = static_cast<int64_t>(to);
        }
        if (tdc_reset_ps_ >= 0.0) {
            // no trigger is pending when the tdc domain is reset or released
            std::vector<std::pair<int64_t, bool>> kept;
            for (size_t i = 0; i + 1 < trigger_changes_.size(); i += 2)
                if (trigger_changes_[i].first < tdc_reset_ps_ - 2e6 || trigger_changes_[i].first > tdc_reset_end_ps_ + 1e6) {
                    kept.push_back(trigger_changes_[i]);
                    kept.push_back(trigger_changes_[i + 1]);
                }

            // One trigger 2 us after the release, so that a window before the epoch is always there
            const int64_t early = static_cast<int64_t>(tdc_reset_end_ps_) + 2000000;
            trigger_changes_.clear();
            for (size_t i = 0; i + 1 < kept.size(); i += 2)
                if (std::llabs(kept[i].first - early) > 200000) {
                    trigger_changes_.push_back(kept[i]);
                    trigger_changes_.push_back(kept[i + 1]);
                }
            trigger_changes_.push_back({early, true});
            trigger_changes_.push_back({early + 40000, false});
            std::sort(trigger_changes_.begin(), trigger_changes_.end());
        }
        if (evt_reset_ps_ >= 0.0) {
            // no trigger is in flight when the evt domain is reset or released
            evt_reset_at_ = now + static_cast<int64_t>(evt_reset_ps_);
            // a trigger can take the whole 7.47 us reach before its event is built
            const int64_t from = evt_reset_at_ - 8000000;
            const int64_t to = evt_reset_at_ + static_cast<int64_t>((evt_reset_cycles_ + 200) * kEvtPeriodPs);
            std::vector<std::pair<int64_t, bool>> kept;
            for (size_t i = 0; i + 1 < trigger_changes_.size(); i += 2)
                if (trigger_changes_[i].first < from || trigger_changes_[i].first > to) {
                    kept.push_back(trigger_changes_[i]);
                    kept.push_back(trigger_changes_[i + 1]);
                }
            trigger_changes_ = kept;
        }
        traffic_end_ = static_cast<int64_t>(end);
        traffic_start_ = now;
    }

    template <typename Dut> void before_rise(Dut& dut, int64_t now)
    {
        // ring writes happen at this edge
        if (dut.ring_write_valid && dut.ring_write_ready && dut.rst_evt_n) {
            const uint64_t word = dut.ring_write_word;
            const int tag = static_cast<int>(word >> 60);
            if (tag == 0xA) {
                if (!current_.empty()) ++broken_events_;
                current_.clear();
            }
            current_.push_back(word);
            written_ += 8;
            if (tag == 0xE) {
                events_.push_back({evt_resets_, current_});
                frees_.push_back({now + static_cast<int64_t>(ack_delay_ps_), 8 * current_.size()});
                current_.clear();
            }
        }
        if (dut.dispatch_valid && dut.rst_evt_n) {
            dispatches_.push_back(now);
            // DR13: swap while the hits of this trigger still wait for their lookup
            if (swap_after_dispatch_ >= 0 && dispatches_.size() == 4)
                bank_swap_at_ = now + static_cast<int64_t>(swap_after_dispatch_ * kEvtPeriodPs);
        }
    }

    template <typename Dut> void after_rise(Dut& dut, int64_t now)
    {
        // domain reset of evt
        if (evt_reset_at_ >= 0 && now >= evt_reset_at_ && dut.rst_evt_n) {
            dut.rst_evt_n = 0;
            evt_live_ = false;
            evt_reset_release_ = evt_cycle_ + evt_reset_cycles_;
            ++evt_resets_;
            evt_reset_at_ = -1;
            current_.clear();
            frees_.clear();
            written_ = acked_ = 0;
            session_words_.push_back(words_);
            ++word_session_;
            for (int channel = 0; channel < tb::kChannels; ++channel) {
                gone_[channel].insert(gone_[channel].end(), words_[channel].begin(), words_[channel].end());
                words_[channel].clear();
            }
            reset_counts_.push_back(count_);
        } else if (!dut.rst_evt_n && evt_cycle_ >= evt_reset_release_) {
            dut.rst_evt_n = 1;
            evt_release_cycle_ = evt_cycle_;
            reset_counts_.push_back(count_);

            // Words written before the write side saw the reset are erased with the buffer
            for (int channel = 0; channel < tb::kChannels; ++channel) {
                gone_[channel].insert(gone_[channel].end(), words_[channel].begin(), words_[channel].end());
                words_[channel].clear();
            }

            // a table write offered from the first cycle after the release
            if (first_access_ && tables_loaded_) start_table_access(dut, true);
        }
        if (table_step_ > 0) table_access(dut);
        if (dut.rst_evt_n && !evt_live_ && evt_cycle_ >= evt_release_cycle_ + 40) evt_live_ = true;

        lost_triggers_ = dut.lost_triggers;

        // table loading through the port, one access until its done
        if (dut.rst_evt_n && !tables_loaded_ && evt_cycle_ > 40) {
            // every channel loads on its own and drops its request when its lookup answers
            uint32_t request = dut.table_request;
            const uint32_t done = dut.table_done;
            bool finished = true;
            for (int channel = 0; channel < tb::kChannels; ++channel) {
                const uint32_t bit = 1u << channel;
                const std::vector<int>& list = load_[channel];
                size_t& index = load_index_[channel];
                if (request & bit) {
                    if (done & bit) {
                        request &= ~bit;
                        ++index;
                    }
                } else if (index < list.size() && ++load_gap_[channel] >= 2) {
                    load_gap_[channel] = 0;
                    set_field(dut.table_address, channel, 10, static_cast<uint32_t>(list[index]));
                    set_field(dut.table_write_data, channel, 12, tables_[channel].read(list[index]));
                    request |= bit;
                }
                if (index < list.size()) finished = false;
            }
            dut.table_write = 0xFFFFFFFFu;
            dut.table_request = request;
            tables_loaded_ = finished;
        }

        // bank swap between triggers
        if (bank_swap_at_ >= 0 && now >= bank_swap_at_) {
            bank_swap_at_ = -1;
            for (int channel = 0; channel < tb::kChannels; ++channel) bank_[channel] ^= channel % 2 == 0 ? 1 : 0;
            uint32_t mask = 0;
            for (int channel = 0; channel < tb::kChannels; ++channel) mask |= static_cast<uint32_t>(bank_[channel]) << channel;
            dut.active_bank = mask;
            bank_changes_.push_back({now, bank_});
        }

#ifndef TB_LINK
        // ring space and the SDRAM side taking words
        while (!frees_.empty() && frees_.front().first <= now && !(now >= pause_from_ps_ && now < pause_to_ps_)) {
            acked_ += frees_.front().second;
            frees_.pop_front();
        }
        const uint64_t used = written_ - acked_;
        dut.ring_free_bytes = static_cast<uint32_t>(std::min<uint64_t>(ring_bytes_ - std::min(used, ring_bytes_), (1u << 26) - 1));
        dut.ring_write_ready = std::uniform_real_distribution<double>(0.0, 100.0)(random_) < ready_percent_
            && !(now >= stall_from_ && now < stall_to_);
        if (dut.dropped_events != last_dropped_) {
            if (used + 255 * 8 + 16 < ring_bytes_) ++drops_with_room_;
            last_dropped_ = dut.dropped_events;
        }
        reg_trigger_count_ = dut.trigger_count;
        reg_settled_ = dut.settled_triggers;
#else
        if (dut.dropped_events != last_dropped_) {
            if (dut.ring_free_bytes > 255 * 8 + 16) ++drops_with_room_;
            last_dropped_ = dut.dropped_events;
            events_before_last_drop_ = events_.size();
        }
#endif
    }

    // Reg samples the issued count at any evt edge, so it may change in one bit only.
    // A change to zero is the evt reset, which reg writes off.
    void gray_step(uint16_t gray, int64_t now)
    {
        const int bits = __builtin_popcount(static_cast<unsigned>(gray ^ issued_gray_));
        if (bits > 1 && gray != 0 && gray_seen_) {
            if (gray_jumps_ == 0) {
                gray_first_jump_ = now;
                gray_first_from_ = issued_gray_;
                gray_first_to_ = gray;
            }
            ++gray_jumps_;
        }
        issued_gray_ = gray;
        gray_seen_ = true;
    }

    uint16_t issued_gray_ = 0, gray_first_from_ = 0, gray_first_to_ = 0;
    bool gray_seen_ = false;
    long gray_jumps_ = 0;
    int64_t gray_first_jump_ = -1;

    // Table access of the first evt cycle after a release: a write of a bank 1 word,
    // which no event reads here, then a read of the same word.
    static constexpr int kTableChannel = 9;
    static constexpr int kTableCode = 100;

    template <typename Dut> void start_table_access(Dut& dut, bool write)
    {
        const int address = be::TableRam::address(1, 0, kTableCode);
        const uint32_t bit = 1u << kTableChannel;
        if (write) {
            table_old_ = tables_[kTableChannel].read(address) & 0xFFF;
            table_new_ = table_old_ ^ 0x5A5;
        }
        set_field(dut.table_address, kTableChannel, 10, static_cast<uint32_t>(address));
        set_field(dut.table_write_data, kTableChannel, 12, table_new_);
        dut.table_write = write ? (dut.table_write | bit) : (dut.table_write & ~bit);
        dut.table_request |= bit;
        table_step_ = write ? 1 : 2;
        table_offered_ = evt_cycle_ + 1;
    }

    template <typename Dut> void table_access(Dut& dut)
    {
        const uint32_t bit = 1u << kTableChannel;
        if (!(dut.table_done & bit)) {
            if (evt_cycle_ - table_offered_ > 200) table_step_ = 0;
            return;
        }
        dut.table_request &= ~bit;
        const uint32_t data = tb::packed_field(dut.table_read_data, 12 * kTableChannel, 12);
        const int error = static_cast<int>((dut.table_error >> (2 * kTableChannel)) & 3u);
        table_results_.push_back({evt_cycle_ - table_offered_, data, error});
        if (table_step_ == 1) start_table_access(dut, false);
        else table_step_ = 0;
    }

    struct TableResult {
        int64_t cycles;
        uint32_t data;
        int error;
    };
    bool first_access_ = false;
    int table_step_ = 0;
    int64_t table_offered_ = 0;
    uint32_t table_old_ = 0, table_new_ = 0;
    std::vector<TableResult> table_results_;
    static constexpr int64_t kNotAligned = -2;
    int64_t trigger_rise_time_ = -1, first_trigger_at_ = -1, first_trigger_count_ = -1;
    std::deque<std::pair<int64_t, bool>> extra_changes_;
    uint32_t lost_triggers_ = 0, lost_at_release_ = 0;

    // settings
    std::mt19937_64 random_;
    double ppm_ = 0.0, wander_ps_ = 0.0, wander_period_ps_ = 1.0, wander_phase_ = 0.0;
    be::MatchConfig config_;
    uint64_t ring_bytes_ = 0;
    double ready_percent_ = 100.0, ack_delay_ps_ = 0.0, pause_from_ps_ = -1.0, pause_to_ps_ = -1.0;
    int swap_after_dispatch_ = -1;
    bool expect_drops_ = false;
    double trigger_rate_hz_ = 0.0, traffic_us_ = 0.0, triggers_until_us_ = 0.0, bank_swap_ps_ = -1.0;
    double evt_reset_ps_ = -1.0;
    int burst_triggers_ = 0;
    double burst_at_ps_ = 0.0, burst_high_ps_ = 0.0, burst_low_ps_ = 0.0, burst_stall_ps_ = 0.0;
    int64_t stall_from_ = -1, stall_to_ = -1, burst_end_ = -1;
    uint32_t sampler_lost_ = 0;
    long lost_unplaced_ = 0;
    int walk_a_ = 0, evt_reset_cycles_ = 0;
    bool file_window_check_ = false;

    // model state
    std::array<be::TableRam, tb::kChannels> tables_;
    std::array<int, tb::kChannels> bank_{};
    std::vector<std::pair<int64_t, std::array<int, tb::kChannels>>> bank_changes_;
    std::array<std::vector<int>, tb::kChannels> load_;   // table addresses per channel
    std::array<size_t, tb::kChannels> load_index_{};
    std::array<int, tb::kChannels> load_gap_{};
    bool tables_loaded_ = false;

    // clocks and time
    int64_t evt_cycle_ = 1;
    bool evt_high_ = false;
    int64_t tdc_time_ = 0, count_ = 0;
    bool timed_ = false;
    uint8_t epoch_ = 0;

    // triggers
    std::vector<std::pair<int64_t, bool>> trigger_changes_;
    size_t trigger_index_ = 0;
    bool trigger_rose_ = false;
    std::vector<ModelTrigger> triggers_;
    long unstamped_triggers_ = 0;
    std::vector<int64_t> dispatches_;
    std::array<bool, tb::kChannels> matcher_pending_{};
    std::array<std::vector<int64_t>, tb::kChannels> starts_;
    int64_t bank_swap_at_ = -1, traffic_end_ = 0;

    int64_t reg_half_ = 0;
    long trigger_rises_ = 0;
    long reg_trigger_count_ = -1, reg_settled_ = -1;

    // evt reset
    int64_t evt_reset_at_ = -1, evt_reset_release_ = 0, evt_release_cycle_ = 0;
    bool evt_live_ = true;
    int64_t evt_resets_ = 0;

    // ring
    std::array<std::vector<be::RawWord>, tb::kChannels> words_, gone_;
    std::vector<int64_t> reset_counts_;
    std::vector<std::array<std::vector<be::RawWord>, tb::kChannels>> session_words_;
    int64_t word_session_ = 0;
    double tdc_reset_ps_ = -1.0, tdc_reset_end_ps_ = -1.0;
    std::vector<uint64_t> current_;
    std::vector<std::pair<int64_t, std::vector<uint64_t>>> events_;
    std::deque<std::pair<int64_t, uint64_t>> frees_;
    uint64_t written_ = 0, acked_ = 0;
    uint32_t last_dropped_ = 0;
    long broken_events_ = 0, drops_with_room_ = 0;
};

std::string event_text(uint64_t word)
{
    char text[64];
    std::snprintf(text, sizeof text, "%016llx", static_cast<unsigned long long>(word));
    return text;
}

void EvtSide::finish(tb::Checks& checks)
{
    size_t loaded = 0, listed = 0;
    for (int channel = 0; channel < tb::kChannels; ++channel) {
        loaded += load_index_[channel];
        listed += load_[channel].size();
    }
    checks.check(tables_loaded_, "tables loaded through the table port: %zu of %zu words", loaded, listed);

    // A trigger of the first tdc cycle that the sampler counts as lost keeps its number,
    // and the next header reports the gap.
    const char* first_cycle_outcome = "missing";
    if (first_trigger_count_ == kNotAligned && lost_triggers_ - lost_at_release_ == 1) {
        first_cycle_outcome = "lost and counted at the sampler";
        // no matcher starts it, so the starts of the later triggers move up by one
        for (size_t i = 0; i < triggers_.size(); ++i)
            if (triggers_[i].stamped_or_retired)
                for (auto& starts : starts_)
                    if (i <= starts.size()) starts.insert(starts.begin() + static_cast<long>(i), triggers_[i].stamp_time);
    }

    // A trigger lost at a full trigger FIFO starts no matcher. It gets its stamp time
    // as a start, so that the starts of the later triggers stay at their index.
    for (size_t i = 0; i < triggers_.size(); ++i)
        if (triggers_[i].lost)
            for (auto& starts : starts_)
                if (i <= starts.size()) starts.insert(starts.begin() + static_cast<long>(i), triggers_[i].stamp_time);

    // the model's events, one per trigger, numbered from 0 after each evt reset
    std::array<be::ChannelState, tb::kChannels> channels;
    for (int channel = 0; channel < tb::kChannels; ++channel) {
        channels[channel].words = words_[channel];
        channels[channel].table = tables_[channel];
    }
    std::map<std::pair<int64_t, uint32_t>, size_t> numbered;
    std::map<int64_t, uint32_t> next_number;
    for (size_t i = 0; i < triggers_.size(); ++i) numbered[{triggers_[i].session, next_number[triggers_[i].session]++}] = i;

    session_words_.push_back(words_);
    auto model_event = [&](size_t i, uint32_t number, int dropped, bool other_outcome = false) {
        const ModelTrigger& trigger = triggers_[i];
        for (int channel = 0; channel < tb::kChannels; ++channel)
            channels[channel].words = session_words_[static_cast<size_t>(trigger.words)][channel];
        for (int channel = 0; channel < tb::kChannels; ++channel) {
            channels[channel].bank = bank_at(i, channel);
        }
        // A trigger whose window start lies 896 cycles or more behind the tdc time when
        // the matchers take it is retired with its stamp. The bench reads that moment
        // from the matcher start of channel 0, so a start within 4 cycles of the limit is
        // left to the model's default and counted as undecided.
        const bool late = late_retired(i) != other_outcome;
        be::Trigger t;
        t.stamp = trigger.retired ? 0 : static_cast<uint32_t>(trigger.stamp);
        t.retired = trigger.retired || late;
        t.clock_epoch = trigger.epoch;
        t.epoch_flag = trigger.epoch_flag;
        t.number = number;
        return be::build_event(t, channels, config_, dropped);
    };

    // RTL events in trigger-number order, a dropped event leaves a gap that the next
    // header reports
    long compared = 0, differ = 0, hits = 0;
    std::map<std::string, long> rtl_only, model_only;
    auto kind = [](uint64_t word) {
        switch (word >> 60) {
        case 0xA: return std::string("header");
        case 0x1: return std::string("hit");
        case 0x5: return std::string(((word >> 53) & 1) ? "status-overflow" : ((word >> 52) & 1) ? "status-injection" : "status");
        case 0xE: return std::string("trailer");
        default: return std::string("other");
        }
    };
    // a header counts at most 255 and leaves the rest to the next one
    uint32_t previous_number = UINT32_MAX;
    uint32_t carried = 0;
    int64_t previous_session = -1;
    for (const auto& entry : events_) {
        const auto& event = entry.second;
        const uint32_t number = static_cast<uint32_t>((event.back() >> 44) & 0xFFFF);
        if (entry.first != previous_session) previous_number = UINT32_MAX, carried = 0;
        previous_session = entry.first;
        const uint32_t owed = static_cast<uint32_t>(static_cast<uint16_t>(number - previous_number - 1)) + carried;
        const int dropped = static_cast<int>(std::min<uint32_t>(owed, 255));
        carried = owed - static_cast<uint32_t>(dropped);
        previous_number = number;
        auto found = numbered.find({entry.first, number});
        if (found == numbered.end()) {
            ++differ;
            checks.note("RTL event %u after %ld evt resets has no trigger in the model", number,
                        static_cast<long>(entry.first));
            continue;
        }
        std::vector<uint64_t> expected = model_event(found->second, number, dropped);
        if (event != expected && triggers_[found->second].stamped_or_retired) {
            ModelTrigger& trigger = triggers_[found->second];
            const bool was_retired = trigger.retired;
            trigger.retired = !was_retired;
            std::vector<uint64_t> other = model_event(found->second, number, dropped);
            trigger.retired = was_retired;
            if (event == other) {
                expected = other;
                first_cycle_outcome = was_retired ? "stamped" : "retired";
            } else if (was_retired && ((event.front() >> 59) & 1) && (event.front() & 0xFFFFFFFFull) < 3) {
                // stamped while the count still held at zero, so only its flag can be checked
                expected = event;
                first_cycle_outcome = "stamped with the window flagged";
            }
        } else if (triggers_[found->second].stamped_or_retired) {
            first_cycle_outcome = triggers_[found->second].retired ? "retired" : "stamped";
        }
        // The dispatcher retires a trigger that starts 894 or 895 cycles behind, or
        // matches it, and the bench reads the start only to 4 cycles. Either event is
        // taken there, and the start still fails the undecided check below.
        if (event != expected && undecided_start(found->second)) {
            std::vector<uint64_t> other = model_event(found->second, number, dropped, true);
            if (event == other) expected = other;
        }
        ++compared;
        hits += static_cast<long>(expected.size()) - 2;
        if (event != expected) {
            for (uint64_t word : event)
                if (std::find(expected.begin(), expected.end(), word) == expected.end()) ++rtl_only[kind(word)];
            for (uint64_t word : expected)
                if (std::find(event.begin(), event.end(), word) == event.end()) ++model_only[kind(word)];
            if (differ < 3) {
                // hits of the model that the RTL lacks, with their raw word and window distance
                const ModelTrigger& trigger = triggers_[found->second];
                const int64_t window_start = trigger.stamp - config_.offset;
                std::string resets;
                for (int64_t count : reset_counts_) resets += " " + std::to_string(count);
                const size_t index = found->second;
                const double waited = index < starts_[0].size()
                    ? (starts_[0][index] - trigger.stamp_time) / tb::kTdcPeriodPs : -1.0;
                checks.note("  trigger stamp %ld after %ld evt resets, window start %ld, matcher of channel 0 started "
                            "%.0f cycles after the stamp (window start %.0f cycles behind), evt reset edges at counts%s",
                            static_cast<long>(trigger.stamp), static_cast<long>(trigger.session),
                            static_cast<long>(window_start), waited, waited + config_.offset, resets.c_str());
                for (size_t w = 1; w + 1 < expected.size(); ++w) {
                    if (std::find(event.begin(), event.end(), expected[w]) != event.end()) continue;
                    const int channel = static_cast<int>((expected[w] >> 54) & 0x3F);
                    checks.note("  model-only word %s, channel %d", event_text(expected[w]).c_str(), channel);
                    for (const auto& word : words_[channel]) {
                        const int64_t d = word.sample - window_start;
                        if (d >= -config_.early - 12 && d < config_.width + config_.late + 12)
                            checks.note("    raw %s d %ld", tb::raw_text(word.raw).c_str(), static_cast<long>(d));
                    }
                }
                for (size_t w = 1; w + 1 < event.size(); ++w) {
                    if (std::find(expected.begin(), expected.end(), event[w]) != expected.end()) continue;
                    const int channel = static_cast<int>((event[w] >> 54) & 0x3F);
                    checks.note("  RTL-only word %s, channel %d", event_text(event[w]).c_str(), channel);
                    for (const auto* list : {&gone_[channel], &words_[channel]})
                        for (const auto& word : *list) {
                            const int64_t d = word.sample - window_start;
                            if (d >= -config_.early && d < config_.width + config_.late)
                                checks.note("    %s raw %s d %ld", list == &gone_[channel] ? "before the reset" : "after the reset",
                                            tb::raw_text(word.raw).c_str(), static_cast<long>(d));
                        }
                }
            }
            if (++differ <= 3) {
                checks.note("event %u: %zu RTL words, %zu model words", number, event.size(), expected.size());
                for (size_t w = 0; w < std::max(event.size(), expected.size()) && w < 12; ++w)
                    checks.note("  %2zu rtl %s model %s%s", w, w < event.size() ? event_text(event[w]).c_str() : "-",
                                w < expected.size() ? event_text(expected[w]).c_str() : "-",
                                (w < event.size() && w < expected.size() && event[w] == expected[w]) ? "" : "  <");
            }
        }
    }
    // what the model's matcher and cut did with the copied hits
    long cut_early = 0, cut_late = 0, kept_outside = 0, bank_one = 0;
    for (size_t i = 0; i < triggers_.size(); ++i) {
        const int64_t window_start = triggers_[i].stamp - config_.offset;
        for (int channel = 0; channel < tb::kChannels; ++channel) {
            const int bank = bank_at(i, channel);
            const be::ChannelMatch match = be::match_channel(
                session_words_[static_cast<size_t>(triggers_[i].words)][channel], window_start, config_);
            const be::WalkCoefficients walk = be::read_walk(channels[channel].table);
            for (uint32_t raw : match.hits) {
                const uint16_t scale = channels[channel].table.read_period_scale(bank);
                const be::Correction c = be::correct_hit(raw, bank, channels[channel].table, scale, walk,
                                                         window_start, config_.width);
                const int d = static_cast<int>((static_cast<uint32_t>(be::raw_sample(raw)) - window_start) & 0x7FF);
                const int signed_d = d >= 1024 ? d - 2048 : d;
                if (!c.kept && c.t_rel < 0) ++cut_early;
                if (!c.kept && c.t_rel >= 0) ++cut_late;
                if (c.kept && (signed_d < 0 || signed_d >= config_.width)) ++kept_outside;
                if (c.kept && bank == 1) ++bank_one;
            }
        }
    }
    checks.note("copied hits cut before the window %ld, after it %ld, kept from the widening %ld, kept in bank 1 %ld",
                cut_early, cut_late, kept_outside, bank_one);
    if (file_window_check_)
        checks.check(cut_early > 0 && cut_late > 0 && kept_outside > 0,
                     "window widening exercised at both edges: %ld cut early, %ld cut late, %ld kept from the widening",
                     cut_early, cut_late, kept_outside);
    if (bank_swap_ps_ >= 0.0 || swap_after_dispatch_ >= 0)
        checks.check(bank_one > 0, "hits looked up in bank 1 after the swap: %ld", bank_one);
    if (expect_drops_) checks.check(last_dropped_ > 0, "ring full: %u events dropped", last_dropped_);

    for (const auto& entry : rtl_only) checks.note("only in RTL events:   %5ld %s", entry.second, entry.first.c_str());
    for (const auto& entry : model_only) checks.note("only in model events: %5ld %s", entry.second, entry.first.c_str());
    // a trigger lost at the sampler counts as a dropped event
    const uint32_t total_dropped = last_dropped_ + (burst_triggers_ > 0 ? lost_triggers_ : 0);
    checks.note("%zu triggers stamped, %ld not stamped, %zu events received, %u dropped", triggers_.size(),
                unstamped_triggers_, events_.size(), total_dropped);
    // a message sequence may hold no event at all
    checks.check((compared > 0 || (scripted_ && triggers_.empty())) && differ == 0,
                 "event words: %ld events with %ld hit and status words, %ld differ",
                 compared, hits, differ);
    if (first_access_ && tdc_reset_ps_ >= 0.0) {
        long first_cycle = 0;
        for (const auto& trigger : triggers_) first_cycle += trigger.stamped_or_retired;
        checks.check(first_trigger_at_ >= 0 && first_trigger_count_ != -1 && first_cycle == 1
                         && (std::string(first_cycle_outcome) == "stamped" || std::string(first_cycle_outcome) == "retired"
                             || std::string(first_cycle_outcome) == "stamped with the window flagged"),
                     "trigger at the first tdc edge after the release (count %s): one event, %s",
                     first_trigger_count_ == kNotAligned ? "not yet aligned"
                                                         : std::to_string(first_trigger_count_).c_str(),
                     first_cycle_outcome);
    }
    if (first_access_ && evt_reset_ps_ >= 0.0) {
        const bool both = table_results_.size() == 2;
        checks.check(both && table_results_[0].cycles >= 4 && table_results_[0].cycles <= 16
                         && table_results_[0].data == table_old_ && table_results_[0].error == 0,
                     "table write offered in the first evt cycle after the release: done after %ld cycles (4 to 16), "
                     "replaced word %03x (expected %03x), error %d",
                     table_results_.empty() ? -1L : static_cast<long>(table_results_[0].cycles),
                     table_results_.empty() ? 0u : table_results_[0].data, table_old_,
                     table_results_.empty() ? -1 : table_results_[0].error);
        checks.check(both && table_results_[1].data == table_new_ && table_results_[1].error == 0,
                     "table word read back after it: %03x (written %03x)", both ? table_results_[1].data : 0u,
                     table_new_);
    }
    long late = 0, undecided = 0;
    for (size_t i = 0; i < triggers_.size(); ++i) {
        if (late_retired(i)) ++late;
        else if (undecided_start(i)) ++undecided;
    }
    if (burst_triggers_ > 0) {
        // a burst keeps triggers in the FIFO past the reach, which retires them
        checks.note("%ld triggers retired for lying beyond the reach, %ld taken within 4 cycles of it", late,
                    undecided);
    } else {
        checks.check(undecided == 0, "no trigger taken within 4 cycles of the 896-cycle reach: %ld", undecided);
        checks.check(late == 0, "no trigger retired for lying beyond the reach while the tdc domain ran: %ld", late);
    }
    checks.check(events_.size() + total_dropped == triggers_.size(),
                 "every trigger built or dropped: %zu + %u of %zu", events_.size(), total_dropped, triggers_.size());
    if (burst_triggers_ > 0) {
        checks.check(lost_triggers_ > 0, "burst of %d triggers filled the trigger FIFO: %u lost at the sampler",
                     burst_triggers_, lost_triggers_);

        // every trigger is an event or counted in the dropped field of a later header
        long counted = 0, widest = 0;
        for (const auto& entry : events_) {
            const long field = static_cast<long>((entry.second.front() >> 40) & 0xFF);
            counted += field;
            widest = std::max(widest, field);
        }
        checks.check(static_cast<long>(events_.size()) + counted == static_cast<long>(triggers_.size()),
                     "every trigger an event or counted in a header: %zu events and %ld counted (at most %ld in one "
                     "header) for %zu triggers", events_.size(), counted, widest, triggers_.size());

        // Events come in trigger order, one for every trigger that the sampler did not
        // lose, and each carries its trigger's index among all triggers in the trailer.
        std::vector<size_t> kept;
        for (size_t i = 0; i < triggers_.size(); ++i)
            if (!triggers_[i].lost) kept.push_back(i);
        long in_step = 0, out_of_step = 0, stamps_wrong = 0, after_burst = 0;
        long first_lag = 0, last_lag = 0;
        for (size_t j = 0; j < events_.size() && j < kept.size(); ++j) {
            const ModelTrigger& trigger = triggers_[kept[j]];
            const uint64_t header = events_[j].second.front();
            const uint32_t number = static_cast<uint32_t>((events_[j].second.back() >> 44) & 0xFFFF);
            const bool stamped = ((header >> 59) & 1) == 0;
            if (stamped && (header & 0xFFFFFFFFull) != static_cast<uint32_t>(trigger.stamp)) ++stamps_wrong;
            if (stamped && trigger.stamp_time > burst_end_) ++after_burst;
            const long lag = static_cast<long>(static_cast<int16_t>(static_cast<uint16_t>(kept[j] - number)));
            if (lag == 0) {
                ++in_step;
                continue;
            }
            if (out_of_step++ == 0) first_lag = lag;
            last_lag = lag;
        }
        checks.check(lost_unplaced_ == 0 && kept.size() + lost_triggers_ == triggers_.size(),
                     "lost triggers placed in the trigger sequence: %zu of %u", triggers_.size() - kept.size(),
                     lost_triggers_);
        checks.check(events_.size() == kept.size() && after_burst > 0 && out_of_step == 0 && stamps_wrong == 0,
                     "trailer numbers in step with the triggers: %ld events in step, %ld behind (first by %ld, last by "
                     "%ld), %ld stamps out of order, %ld stamped events after the burst", in_step, out_of_step,
                     first_lag, last_lag, stamps_wrong, after_burst);
    }
    checks.check(broken_events_ == 0, "no event cut short in the ring: %ld", broken_events_);
#ifndef TB_LINK
    char first_jump[64] = "";
    if (gray_jumps_ > 0)
        std::snprintf(first_jump, sizeof first_jump, ", first at %.3f us, %04x to %04x", gray_first_jump_ * 1e-6,
                      gray_first_from_, gray_first_to_);
    checks.check(gray_jumps_ == 0, "issued count to reg one Gray bit a cycle: %ld evt cycles changed more%s",
                 gray_jumps_, first_jump);
    checks.check(reg_trigger_count_ == trigger_rises_, "reg counted %ld of %ld trigger edges, %ld settled as retired events",
                 reg_trigger_count_, trigger_rises_, reg_settled_);
#endif
    checks.check(drops_with_room_ == 0, "no event dropped while the ring had room for the largest: %ld",
                 drops_with_room_);
    if (tdc_reset_ps_ >= 0.0) {
        long after = 0, flagged = 0;
        for (const auto& trigger : triggers_)
            if (trigger.epoch == epoch_) {
                ++after;
                flagged += trigger.epoch_flag;
            }
        if (first_access_)
            checks.note("traffic from %.1f us, %u triggers lost at the sampler", traffic_start_ * 1e-6, lost_triggers_);
        // the first release after power-up advances the epoch too
        checks.check(epoch_ == 2 && after > 0 && flagged > 0,
                     "triggers after the tdc reset: %ld in epoch %d, %ld with windows before the epoch", after, epoch_,
                     flagged);
    }
    if (evt_reset_ps_ >= 0.0) {
        long after = 0;
        bool restarted = false;
        for (const auto& entry : events_)
            if (entry.first > 0) {
                if (after++ == 0) restarted = ((entry.second.back() >> 44) & 0xFFFF) == 0;
            }
        checks.check(evt_resets_ == 1 && after > 0 && restarted,
                     "events after the evt reset: %ld, numbered from 0 again: %s", after, restarted ? "yes" : "no");
    }

#ifdef TB_LINK
    if (scripted_) {
        checks.check(script_error_.empty() && script_index_ == script_.size(),
                     "message sequence: %zu of %zu steps%s%s", script_index_, script_.size(),
                     script_error_.empty() ? "" : ", ", script_error_.c_str());
    }
    // the event stream as the DAQ holds it, event by event against the builder's writes
    if (!scripted_) {
        // The DAQ holds the stream from its base, which a restarted DAQ moves to the
        // acknowledged offset of the new epoch. Builder events are placed by offset.
        std::map<uint32_t, size_t> starts;
        uint32_t offset = 0;
        for (size_t i = 0; i < events_.size(); ++i) {
            if (events_[i].first != 0) break;
            starts[offset] = i;
            offset += static_cast<uint32_t>(8 * events_[i].second.size());
        }
        std::vector<std::vector<uint64_t>> received;
        std::vector<uint64_t> event;
        long stray = 0;
        for (uint64_t word : daq_.stream_words()) {
            if ((word >> 60) == 0xA && !event.empty()) ++stray, event.clear();
            event.push_back(word);
            if ((word >> 60) == 0xE) {
                received.push_back(event);
                event.clear();
            }
        }
        long same = 0, differ_link = 0;
        const auto first = starts.find(daq_.base());
        const size_t first_index = first == starts.end() ? SIZE_MAX : first->second;
        for (size_t i = 0; i < received.size() && first_index != SIZE_MAX; ++i) {
            if (first_index + i < events_.size() && received[i] == events_[first_index + i].second) ++same;
            else ++differ_link;
        }
        const size_t expected_count = first_index == SIZE_MAX ? 0 : events_.size() - first_index;
        checks.note("DAQ: %u data packets taken, %u out of order, %u probes, %u resync answers, %u header errors, "
                    "%u resync requests, %ld board frames with bad FCS, %zu stream bytes", daq_.data_accepted, daq_.data_out_of_order,
                    daq_.probes, daq_.answers, daq_.header_errors, daq_.resync_requests, board_bad_frames_,
                    8 * daq_.stream_words().size());
        checks.check(first_index != SIZE_MAX && !received.empty() && received.size() == expected_count
                         && differ_link == 0 && stray == 0 && event.empty(),
                     "DAQ stream from offset %u (event %zu): %zu events of %zu, %ld identical to the builder's, "
                     "%ld differ, %ld cut, %zu words pending", daq_.base(), first_index == SIZE_MAX ? 0 : first_index,
                     received.size(), expected_count, same, differ_link, stray, event.size());
        if (expect_probes_) checks.check(daq_.probes > 0, "zero-credit probes sent: %u", daq_.probes);
        if (expect_restart_)
            checks.check(epoch_before_restart_ >= 0 && daq_.epoch() != epoch_before_restart_ && daq_.answers >= 2,
                         "DAQ restarted in epoch %d, now in epoch %u after %u resync answers", epoch_before_restart_,
                         daq_.epoch(), daq_.answers);
        checks.check(daq_.header_errors == 0, "first-header offsets agree with the stream: %u errors",
                     daq_.header_errors);
        if (register_script_sent_) {
            std::string replies;
            for (const auto& reply : daq_.replies) {
                char text[48];
                std::snprintf(text, sizeof text, " %02x/%u/%08x", reply.type, reply.sequence, reply.session);
                replies += text;
            }
            checks.note("register replies:%s", replies.c_str());
            const bool once = register_writes_[0xA100] == 1 && register_writes_[0xA101] == 1
                && register_writes_[0xA102] == 1 && register_writes_[0xA103] == 0 && register_writes_[0xB007] == 1;
            checks.check(once, "register writes executed once each, stale ones never: A100 %d, A101 %d, A102 %d, "
                         "A103 %d, B007 %d", register_writes_[0xA100], register_writes_[0xA101],
                         register_writes_[0xA102], register_writes_[0xA103], register_writes_[0xB007]);
            checks.check(registers_[0x0003] == 0xB007, "read after write in the new session: SCRATCH %08x",
                         registers_[0x0003]);
        }
        if (reset_domain_ >= 0 && first_access_) {
            checks.check(access_placed_, "session-open sampled from the first rx edge after the release");
            if (reset_domain_ == kTx)
                checks.note("session-open sent at the tx reset: %s", session_replied(kSessionInReset, 0x13)
                            ? "replied" : "reply lost");
            else
                checks.check(!session_replied(kSessionInReset, 0x13), "session-open sent at the %s reset dropped",
                             reset_domain_ == kRx ? "rx" : "reg");
            if (reset_domain_ == kReg) {
                checks.check(register_writes_[kValueA] == 0 && !session_replied(kSessionA, 0x13)
                                 && !session_replied(kSessionA, 0x11),
                             "requests in the quiet time dropped: write executed %d times, session replied %s",
                             register_writes_[kValueA], session_replied(kSessionA, 0x13) ? "yes" : "no");
                checks.check(dropped_before_second_ - dropped_at_release_ == 2,
                             "both counted in LINK_STATUS[9]: %u", dropped_before_second_ - dropped_at_release_);
                checks.check(register_writes_[kValueB] == 1 && session_replied(kSessionB, 0x13)
                                 && session_replied(kSessionB, 0x11),
                             "new session after the quiet time: write executed %d times, replies %s",
                             register_writes_[kValueB],
                             session_replied(kSessionB, 0x11) ? "received" : "missing");
            } else {
                checks.check(register_writes_[kValueA] == 1 && session_replied(kSessionA, 0x13)
                                 && session_replied(kSessionA, 0x11),
                             "session-open and write taken: write executed %d times, replies %s",
                             register_writes_[kValueA],
                             session_replied(kSessionA, 0x11) ? "received" : "missing");
            }
        }
        if (reset_domain_ >= 0)
            checks.check(domain_resets_done_ == 1, "%s reset alone in traffic: %d", reset_domain_ == kRx ? "rx" :
                         reset_domain_ == kTx ? "tx" : "reg", domain_resets_done_);
        for (const auto& fault : faults_)
            checks.check(fault.done, "DAQ fault %s applied", fault.kind.c_str());
        if (frames_unread_ > 0) checks.note("frames the stalled DAQ did not read: %ld", frames_unread_);
        if (expect_drops_)
            checks.check(events_.size() > events_before_last_drop_, "events built after the last drop: %zu",
                         events_.size() - events_before_last_drop_);
    }
#endif

    size_t fewest = SIZE_MAX;
    for (const auto& starts : starts_) fewest = std::min(fewest, starts.size());
    if (evt_reset_ps_ < 0.0)
        checks.check(fewest == triggers_.size(), "every matcher started every trigger: %zu of %zu", fewest,
                     triggers_.size());
}

} // namespace

#ifdef TB_LINK
int run_link(const tb::CaseFile& file, const std::string& name)
{
    EvtSide evt(file);
    return tb::run_tdc_bench<Bench>(file, name, evt);
}
#else
int run_system(const tb::CaseFile& file, const std::string& name)
{
    EvtSide evt(file);
    return tb::run_tdc_bench<Bench>(file, name, evt);
}
#endif
