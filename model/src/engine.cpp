#include "bergamot/engine.h"

#include <algorithm>
#include <cstdlib>

namespace bergamot::front {

const char* verdict_name(Verdict verdict)
{
    switch (verdict) {
    case Verdict::accepted: return "accepted";
    case Verdict::line_high: return "line_high";
    case Verdict::no_hit: return "no_hit";
    case Verdict::extra_hits: return "extra_hits";
    case Verdict::no_trail: return "no_trail";
    case Verdict::width: return "width";
    case Verdict::overflow: return "overflow";
    }
    return "?";
}

const char* table_status_name(TableStatus status)
{
    switch (status) {
    case TableStatus::collecting: return "collecting";
    case TableStatus::built: return "built";
    case TableStatus::empty_bin: return "empty_bin";
    case TableStatus::full_bin: return "full_bin";
    case TableStatus::lattice: return "lattice";
    case TableStatus::phase_bias: return "phase_bias";
    }
    return "?";
}

Table uniform_table(int nominal_period)
{
    Table table{};
    const uint32_t n = static_cast<uint32_t>(nominal_period);
    for (uint32_t c = 1; c < kTaps; ++c)
        table[c] = static_cast<uint16_t>(std::min<uint32_t>(4095, ((2 * c - 1) * 1024 + n / 2) / n));
    return table;
}

Table build_table(const Histogram& histogram, int m_log2)
{
    Table table{};
    uint32_t below = 0;
    for (int c = 1; c < kTaps; ++c) {
        const uint64_t twice = 2ull * below + histogram[c];
        const uint64_t value = (twice * 1024 + (1ull << (m_log2 - 1))) >> m_log2;
        table[c] = static_cast<uint16_t>(std::min<uint64_t>(4095, value));
        below += histogram[c];
    }
    return table;
}

FlatnessResult check_flatness(const Histogram& histogram, uint32_t period_sum, int m_log2, bool falling)
{
    FlatnessResult result;
    result.falling = falling;
    const int inside = static_cast<int>((period_sum + kPeriodBlock / 2) / kPeriodBlock) - 2;
    const uint32_t full = (1u << m_log2) >> 5;
    const uint32_t low = (1u << m_log2) >> kLowCodeShift;
    int first_low = 0;
    for (int c = 1; c <= std::min(inside, kTaps - 1); ++c) {
        const bool empty = histogram[c] == 0;
        if ((empty || histogram[c] > full) && result.status == TableStatus::built) {
            result.status = empty ? TableStatus::empty_bin : TableStatus::full_bin;
            result.code = c;
        }
        if (histogram[c] < low) {
            if (!first_low) first_low = c;
            ++result.low_codes;
        }
    }

    // A pulser on the tdc reference puts its phases on a lattice of 83.3 ps. Clock
    // jitter fills every bin a little, but the bins between lattice points stay low.
    if (result.status == TableStatus::built && result.low_codes > kLowCodeLimit) {
        result.status = TableStatus::lattice;
        result.code = first_low;
    }
    return result;
}

PhaseCheck check_phase(uint32_t split_count, uint32_t rise_period_sum, int running_width_q4, int m_log2)
{
    PhaseCheck result;
    const uint64_t period = (rise_period_sum + kPeriodBlock / 2) / kPeriodBlock;
    const uint64_t width = (static_cast<uint64_t>(split_count) * period * 16 + (1ull << (m_log2 - 1))) >> m_log2;
    result.histogram_width_q4 = static_cast<int>(width);
    result.running_width_q4 = running_width_q4;

    // The split share has a counting sigma below 192 / (2 sqrt(M)) bins. The shift
    // rounds the square root down, so odd m get a little more room.
    result.limit_q4 = kPhaseLimit * 16 + ((kPhaseSigmas * 96 * 16) >> (m_log2 / 2));
    result.pass = std::abs(result.histogram_width_q4 - running_width_q4) <= result.limit_q4;
    return result;
}

uint16_t period_scale(uint32_t calibration_sum, uint32_t current_sum)
{
    if (current_sum == 0) return 0xFFFF;
    const uint64_t value = ((static_cast<uint64_t>(calibration_sum) << 15) + current_sum / 2) / current_sum;
    return static_cast<uint16_t>(std::min<uint64_t>(0xFFFF, value));
}

ChannelEngine::ChannelEngine(const EngineSettings& settings) : settings_(settings)
{
    running_width_[0] = settings.nominal_width * 16;
    running_width_[1] = (settings.nominal_width - settings.nominal_period) * 16;
    rise_period_sum_ = fall_period_sum_ = static_cast<uint32_t>(settings.nominal_period * kPeriodBlock);
    for (int bank = 0; bank < 2; ++bank) {
        tables_[bank][0] = tables_[bank][1] = uniform_table(settings.nominal_period);
        calibration_sum_[bank] = 2u * static_cast<uint32_t>(settings.nominal_period * kPeriodBlock);
    }
    update_scales();
}

void ChannelEngine::clear_histograms()
{
    rise_histogram_.fill(0);
    fall_histogram_.fill(0);
    histogram_count_ = 0;
    split_count_ = 0;
    status_ = TableStatus::collecting;
}

void ChannelEngine::update_scales()
{
    for (int bank = 0; bank < 2; ++bank) scale_[bank] = period_scale(calibration_sum_[bank], period_sum());
}

void ChannelEngine::consume(const Word& word)
{
    const uint32_t raw = word.raw;
    const int type = word_code(raw);
    const int sample = word_sample(raw);

    if (type == kMarkerInjection) {
        if (pending_) judge();
        pending_ = true;
        judged_ = false;
        toggle_sample_ = sample;
        toggle_full_ = word.sample - ((word.sample - sample) & 0x7FF);
        low_ = (word_payload(raw) >> 9) & 1u;
        spoiled_ = false;
        unpaired_ = false;
        hits_ = 0;
        rise_periods_.fill(0);
        fall_periods_.fill(0);
        return;
    }
    if (!pending_) return;

    const int age = (sample - toggle_sample_) & 0x7FF;
    if (type == kMarkerOverflow) {
        spoiled_ = true;
    } else if (type == kMarkerUnpaired) {
        if (age >= kSpanFirst && age <= kSpanLast) unpaired_ = true;
    } else if (type == kMarkerPeriod) {
        if (age >= kSpanFirst && age <= kSpanLast) {
            const uint32_t payload = word_payload(raw);
            auto& periods = (payload & 2u) ? fall_periods_ : rise_periods_;
            periods[static_cast<size_t>(age)] = static_cast<int>(payload >> 2);
        }
    } else if (type < 0xC0) {
        if (age >= kSpanFirst && age <= kSpanLast) {
            if (hits_ == 0) hit_ = raw;
            ++hits_;
        }
    }
}

void ChannelEngine::advance(int64_t k)
{
    if (pending_ && k >= toggle_full_ + kSpanLast) judge();
}

void ChannelEngine::add_period(bool falling, int period)
{
    uint32_t& accumulator = falling ? fall_accumulator_ : rise_accumulator_;
    int& count = falling ? fall_count_ : rise_count_;
    accumulator += static_cast<uint32_t>(period);
    if (++count == kPeriodBlock) {
        (falling ? fall_period_sum_ : rise_period_sum_) = accumulator;
        (falling ? fall_measured_ : rise_measured_) = true;
        accumulator = 0;
        count = 0;
        update_scales();
    }
}

void ChannelEngine::judge()
{
    pending_ = false;
    judged_ = true;

    Verdict verdict = Verdict::accepted;
    const int lead = word_code(hit_);
    const int trail = word_trail(hit_);
    const int tot = word_tot(hit_);
    if (spoiled_) verdict = Verdict::overflow;
    else if (!low_) verdict = Verdict::line_high;
    else if (hits_ == 0) verdict = Verdict::no_hit;
    else if (hits_ > 1 || unpaired_) verdict = Verdict::extra_hits;
    else if (trail == kNoTrail) verdict = Verdict::no_trail;
    else if (tot > 1) verdict = Verdict::width;
    else {
        // Unsplit and split pulses each have their own running width, so the test needs
        // no period and neither kind is refused while the period is still nominal. Each
        // running width follows every candidate of its kind by 1/16 bin, so that a rare
        // merged pulse cannot drag it away.
        const int width_q4 = (lead - trail) * 16;
        int& running = running_width_[static_cast<size_t>(tot)];
        if (std::abs(width_q4 - running) > settings_.width_tolerance * 16) verdict = Verdict::width;
        if (width_q4 > running) ++running;
        else if (width_q4 < running) --running;
    }
    last_verdict_ = verdict;
    ++verdict_counts_[static_cast<size_t>(verdict)];
    if (verdict != Verdict::accepted) return;

    // second sightings sit one sample after the first
    const int lead_age = (word_sample(hit_) - toggle_sample_) & 0x7FF;
    const int trail_age = lead_age + tot;
    const int rise_period = lead_age + 1 <= kSpanLast ? rise_periods_[static_cast<size_t>(lead_age + 1)] : 0;
    const int fall_period = trail_age + 1 <= kSpanLast ? fall_periods_[static_cast<size_t>(trail_age + 1)] : 0;
    if (rise_period) add_period(false, rise_period);
    if (fall_period) add_period(true, fall_period);

    if (!histogram_enabled_ || status_ != TableStatus::collecting) return;

    // The histogram starts once both periods are measured, so that the flatness range
    // and P_cal are the channel's own and the running widths have settled.
    if (!period_measured()) return;
    auto bump = [](Histogram& histogram, int code) {
        if (code > 0 && code < kTaps && histogram[code] < kCounterMax) ++histogram[code];
    };
    bump(rise_histogram_, lead);
    bump(fall_histogram_, trail);
    if (rise_period) bump(rise_histogram_, lead + rise_period);
    if (fall_period) bump(fall_histogram_, trail + fall_period);
    if (tot == 1) ++split_count_;
    if (++histogram_count_ == (1u << settings_.m_log2)) finish_histogram();
}

void ChannelEngine::finish_histogram()
{
    rise_flatness_ = check_flatness(rise_histogram_, rise_period_sum_, settings_.m_log2, false);
    fall_flatness_ = check_flatness(fall_histogram_, fall_period_sum_, settings_.m_log2, true);
    flatness_ = rise_flatness_.status == TableStatus::built ? fall_flatness_ : rise_flatness_;
    phase_ = check_phase(split_count_, rise_period_sum_, running_width_[0], settings_.m_log2);
    status_ = flatness_.status;
    if (status_ == TableStatus::built && !phase_.pass) status_ = TableStatus::phase_bias;
    if (status_ != TableStatus::built) {
        ++tables_refused_;
        return;
    }

    const int shadow = 1 - active_bank_;
    tables_[shadow][0] = build_table(rise_histogram_, settings_.m_log2);
    tables_[shadow][1] = build_table(fall_histogram_, settings_.m_log2);
    calibrated_[shadow] = true;
    calibration_sum_[shadow] = period_sum();
    active_bank_ = shadow;
    ++tables_built_;
    update_scales();
}

} // namespace bergamot::front
