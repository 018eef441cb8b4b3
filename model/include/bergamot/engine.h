// Code-density engine: injection acceptance, histograms, tables and period scale
#pragma once

#include "bergamot/frontend.h"

#include <array>
#include <cstdint>

namespace bergamot::front {

constexpr uint32_t kCounterMax = (1u << 21) - 1;
constexpr int kPeriodBlock = 64;       // period samples per polarity in one estimate

// flatness check
constexpr int kLowCodeShift = 9;       // a code below M >> 9 is low
constexpr int kLowCodeLimit = 8;       // low codes allowed in one polarity
constexpr int kPhaseLimit = 4;         // bins between the two measures of the pulser width
constexpr int kPhaseSigmas = 4;        // counting allowance on top of kPhaseLimit

struct EngineSettings {
    int m_log2 = 18;                   // M = 2^m accepted injections per table
    int width_tolerance = 12;          // bins either side of a running width
    int nominal_period = 157;          // taps, before any period sample
    int nominal_width = 75;            // taps, 4 ns at the nominal period, start of both running widths
    uint32_t pulser_base = 92232;      // pulser cycles
    uint16_t pulser_mask = 0xFFFF;
    uint32_t burst_base = 2048;
    uint16_t burst_mask = 0x0FFF;
    int burst_injections = 256;        // per channel
    int64_t burst_every = int64_t{1} << 30;   // pulser cycles
};

enum class Verdict {
    accepted,
    line_high,        // input not low at the toggle sample
    no_hit,
    extra_hits,       // more than one hit starts in the span, or an unpaired falling edge
    no_trail,
    width,
    overflow,
};

const char* verdict_name(Verdict verdict);

enum class TableStatus {
    collecting,
    built,
    empty_bin,        // some code inside the period never occurred
    full_bin,         // some code holds more than M / 32
    lattice,          // more than kLowCodeLimit low codes, as from a pulser locked to the tdc clock
    phase_bias,       // the accepted pulser phases were not spread evenly over the period
};

const char* table_status_name(TableStatus status);

struct FlatnessResult {
    TableStatus status = TableStatus::built;
    int code = 0;                      // first failing code
    bool falling = false;
    int low_codes = 0;                 // codes inside the period below M >> kLowCodeShift
};

// The pulser width seen by the histogram and by the width test, in 1/16 bin. With evenly
// spread phases, the share of accepted pulses first seen in two samples is width / period.
struct PhaseCheck {
    bool pass = true;
    int histogram_width_q4 = 0;        // split share times the rising period
    int running_width_q4 = 0;          // running width of pulses first seen in one sample
    int limit_q4 = 0;
};

// E(code) table of one polarity, 12-bit entries for codes 0 to 191 (code 0 unused)
using Table = std::array<uint16_t, kTaps>;
using Histogram = std::array<uint32_t, kTaps>;

Table uniform_table(int nominal_period);
Table build_table(const Histogram& histogram, int m_log2);
FlatnessResult check_flatness(const Histogram& histogram, uint32_t period_sum, int m_log2, bool falling);
PhaseCheck check_phase(uint32_t split_count, uint32_t rise_period_sum, int running_width_q4, int m_log2);

// S = round(P_cal * 2^15 / P_now), saturating at 0xFFFF, both sums of 2 * 64 samples
uint16_t period_scale(uint32_t calibration_sum, uint32_t current_sum);

// Engine state for one channel. It reads the channel's raw words in buffer order and
// judges each injection once the write side has passed the end of its span.
class ChannelEngine {
public:
    explicit ChannelEngine(const EngineSettings& settings);

    void consume(const Word& word);
    // write side has written sample k; judges a pending injection whose span has passed
    void advance(int64_t k);

    void set_histogram_enabled(bool enabled) { histogram_enabled_ = enabled; }
    void clear_histograms();

    // results
    int active_bank() const { return active_bank_; }
    bool calibrated(int bank) const { return calibrated_[bank]; }
    const Table& table(int bank, bool falling) const { return tables_[bank][falling ? 1 : 0]; }
    uint16_t scale(int bank) const { return scale_[bank]; }
    uint32_t calibration_sum(int bank) const { return calibration_sum_[bank]; }
    uint32_t period_sum() const { return rise_period_sum_ + fall_period_sum_; }
    uint32_t rise_period_sum() const { return rise_period_sum_; }
    uint32_t fall_period_sum() const { return fall_period_sum_; }
    const Histogram& histogram(bool falling) const { return falling ? fall_histogram_ : rise_histogram_; }
    uint32_t accepted_in_histogram() const { return histogram_count_; }
    // histogram injections whose edges were first seen in two samples (ToT coarse 1)
    uint32_t split_count() const { return split_count_; }
    // running width of lead - trail for ToT coarse 0 or 1, in 1/16 bin
    int running_width_q4(int tot) const { return running_width_[tot ? 1 : 0]; }
    // a rising and a falling period block have completed since reset
    bool period_measured() const { return rise_measured_ && fall_measured_; }
    TableStatus status() const { return status_; }
    const FlatnessResult& last_flatness() const { return flatness_; }
    const FlatnessResult& flatness(bool falling) const { return falling ? fall_flatness_ : rise_flatness_; }
    const PhaseCheck& phase_check() const { return phase_; }
    uint32_t tables_built() const { return tables_built_; }
    uint32_t tables_refused() const { return tables_refused_; }
    const std::array<uint64_t, 7>& verdicts() const { return verdict_counts_; }
    Verdict last_verdict() const { return last_verdict_; }
    bool last_judged() const { return judged_; }

private:
    void judge();
    void add_period(bool falling, int period);
    void finish_histogram();
    void update_scales();

    EngineSettings settings_;
    bool histogram_enabled_ = true;

    // pending injection
    bool pending_ = false;
    int toggle_sample_ = 0;            // 11 bits
    int64_t toggle_full_ = 0;
    bool low_ = false;
    bool spoiled_ = false;
    bool unpaired_ = false;
    int hits_ = 0;
    uint32_t hit_ = 0;
    std::array<int, 16> rise_periods_{};
    std::array<int, 16> fall_periods_{};
    bool judged_ = false;
    Verdict last_verdict_ = Verdict::no_hit;

    // histograms and period
    Histogram rise_histogram_{};
    Histogram fall_histogram_{};
    uint32_t histogram_count_ = 0;
    uint32_t split_count_ = 0;
    std::array<int, 2> running_width_{};
    uint32_t rise_accumulator_ = 0, fall_accumulator_ = 0;
    int rise_count_ = 0, fall_count_ = 0;
    uint32_t rise_period_sum_, fall_period_sum_;
    bool rise_measured_ = false, fall_measured_ = false;

    // banks
    std::array<std::array<Table, 2>, 2> tables_{};
    std::array<bool, 2> calibrated_{};
    std::array<uint32_t, 2> calibration_sum_{};
    std::array<uint16_t, 2> scale_{};
    int active_bank_ = 0;

    TableStatus status_ = TableStatus::collecting;
    FlatnessResult flatness_, rise_flatness_, fall_flatness_;
    PhaseCheck phase_;
    uint32_t tables_built_ = 0;
    uint32_t tables_refused_ = 0;
    std::array<uint64_t, 7> verdict_counts_{};
};

} // namespace bergamot::front
