#include "bergamot/walk.h"

#include "bergamot/run.h"
#include "random.h"

#include <algorithm>
#include <cmath>

namespace bergamot::front {

namespace {

constexpr uint32_t kTimeMask = (1u << 22) - 1;

int32_t signed22(uint32_t value)
{
    value &= kTimeMask;
    return value >= (1u << 21) ? static_cast<int32_t>(value) - (1 << 22) : static_cast<int32_t>(value);
}

double wrap22(double value)
{
    const double range = 4194304.0;
    value = std::fmod(value, range);
    if (value >= range / 2) value -= range;
    if (value < -range / 2) value += range;
    return value;
}

struct Shot {
    int amplitude;
    uint32_t lead;
    uint32_t tot;
    double true_u;
};

std::vector<Shot> shoot(const WalkConfig& config, const Table& rise, const Table& fall, uint16_t scale)
{
    using namespace detail;
    TapSet taps = make_taps(config.seed, config.channel, config.corner);
    taps.temperature_c = config.temperature_c;
    LineChannel line(taps);
    const TdcClock clock(config.clocks);
    FrontEndChannel front;
    std::vector<Word> words;
    std::vector<Shot> shots;

    const double log_min = std::log(config.shape.amplitude_min_v);
    const double log_max = std::log(config.shape.amplitude_max_v);
    uint64_t index = 0;
    for (int a = 0; a < config.amplitudes; ++a) {
        const double amplitude = std::exp(log_min + (log_max - log_min) * a / std::max(1, config.amplitudes - 1));
        for (int p = 0; p < config.pulses_per_amplitude; ++p, ++index) {
            // pulses 400 ns apart at a random fine phase
            const double peak = 1.0e7 + 4.0e5 * static_cast<double>(index)
                + kTdcPeriodPs * uniform(config.seed, kStreamWalkPulse, index);
            const auto intervals = discriminate({{peak, amplitude}}, config.shape);
            if (intervals.size() != 1) continue;
            line.clear();
            line.add_pulse(intervals[0].rise_ps, intervals[0].fall_ps);
            const int64_t k_first = clock.first_sample_at_or_after(intervals[0].rise_ps) - 3;
            front.resume();
            words.clear();
            run_samples(line, front, clock, k_first, k_first + 10, -1, words);
            if (words.size() != 1 || word_trail(words[0].raw) == kNoTrail) continue;
            const LookupTimes times = lookup_times(words[0].raw, rise, fall, scale);
            shots.push_back({a, times.lead, times.tot, clock.to_units(peak)});
        }
    }
    return shots;
}

WalkResult evaluate(const WalkConfig& config, const std::vector<Shot>& shots, const WalkCoefficients& walk)
{
    using namespace detail;
    WalkResult result;
    result.coefficients = walk;
    TapSet taps = make_taps(config.seed, config.channel, config.corner);
    taps.temperature_c = config.temperature_c;
    result.bin_ps = tap_statistics(taps, false).mean_tap_ps;
    const double to_bins = kUnitPs / result.bin_ps;

    const double log_min = std::log(config.shape.amplitude_min_v);
    const double log_max = std::log(config.shape.amplitude_max_v);
    double raw_low = 1e30, raw_high = -1e30;
    for (int a = 0; a < config.amplitudes; ++a) {
        double sum = 0.0, square = 0.0, worst = 0.0, tot = 0.0, raw = 0.0;
        int count = 0;
        for (const auto& shot : shots) {
            if (shot.amplitude != a) continue;
            const uint32_t corrected = corrected_lead(shot.lead, shot.tot, walk);
            const double error = wrap22(static_cast<double>(corrected) - shot.true_u) * to_bins;
            sum += error;
            square += error * error;
            worst = std::max(worst, std::fabs(error));
            tot += shot.tot;
            raw += wrap22(static_cast<double>(shot.lead) - shot.true_u) * to_bins;
            ++count;
        }
        if (!count) continue;
        WalkPoint point;
        point.amplitude_v = std::exp(log_min + (log_max - log_min) * a / std::max(1, config.amplitudes - 1));
        point.tot_u = tot / count;
        point.mean_error_bins = sum / count;
        point.rms_error_bins = std::sqrt(square / count);
        point.max_error_bins = worst;
        result.points.push_back(point);
        result.worst_mean_error_bins = std::max(result.worst_mean_error_bins, std::fabs(point.mean_error_bins));
        result.worst_error_bins = std::max(result.worst_error_bins, worst);
        raw_low = std::min(raw_low, raw / count);
        raw_high = std::max(raw_high, raw / count);
    }
    result.uncorrected_spread_bins = raw_high - raw_low;
    return result;
}

} // namespace

LookupTimes lookup_times(uint32_t raw_hit, const Table& rise, const Table& fall, uint16_t scale)
{
    const uint32_t k = static_cast<uint32_t>(word_sample(raw_hit));
    const int lead_code = word_code(raw_hit);
    const int trail_code = word_trail(raw_hit);
    const uint32_t tot_coarse = static_cast<uint32_t>(word_tot(raw_hit));

    LookupTimes times{};
    const uint32_t fine_lead = (static_cast<uint32_t>(rise[static_cast<size_t>(lead_code)]) * scale) >> 15;
    times.lead = ((k << 11) - fine_lead) & kTimeMask;
    if (trail_code == kNoTrail) {
        times.trail = 0;
        times.tot = 16383;
        return times;
    }
    const uint32_t fine_trail = (static_cast<uint32_t>(fall[static_cast<size_t>(trail_code)]) * scale) >> 15;
    times.trail = (((k + tot_coarse) << 11) - fine_trail) & kTimeMask;
    const int32_t tot = signed22(times.trail - times.lead);
    times.tot = static_cast<uint32_t>(std::clamp(tot, 0, 16383));
    return times;
}

int32_t walk_correction(uint32_t tot, const WalkCoefficients& walk)
{
    // arithmetic right shifts, as >>> on signed operands
    const int64_t linear = (static_cast<int64_t>(walk.b) * tot) >> 16;
    const int64_t square = static_cast<int64_t>((static_cast<uint64_t>(tot) * tot) >> 10);
    const int64_t quadratic = (static_cast<int64_t>(walk.cq) * square) >> 22;
    return static_cast<int32_t>(walk.a + linear + quadratic);
}

uint32_t corrected_lead(uint32_t lead, uint32_t tot, const WalkCoefficients& walk)
{
    return (lead - static_cast<uint32_t>(walk_correction(tot, walk))) & kTimeMask;
}

WalkResult fit_walk(const WalkConfig& config, const Table& rise, const Table& fall, uint16_t scale)
{
    const std::vector<Shot> shots = shoot(config, rise, fall, scale);

    // least squares of t_lead - t_true against 1, x and x^2, with x = tot / 4096
    double m[3][4] = {};
    for (const auto& shot : shots) {
        const double x = shot.tot / 4096.0;
        const double basis[3] = {1.0, x, x * x};
        const double residual = wrap22(static_cast<double>(shot.lead) - shot.true_u);
        for (int i = 0; i < 3; ++i) {
            for (int j = 0; j < 3; ++j) m[i][j] += basis[i] * basis[j];
            m[i][3] += basis[i] * residual;
        }
    }
    for (int i = 0; i < 3; ++i) {
        int pivot = i;
        for (int r = i + 1; r < 3; ++r)
            if (std::fabs(m[r][i]) > std::fabs(m[pivot][i])) pivot = r;
        for (int c = 0; c < 4; ++c) std::swap(m[i][c], m[pivot][c]);
        for (int r = 0; r < 3; ++r) {
            if (r == i || m[i][i] == 0.0) continue;
            const double factor = m[r][i] / m[i][i];
            for (int c = i; c < 4; ++c) m[r][c] -= factor * m[i][c];
        }
    }
    const double a = m[0][3] / m[0][0];
    const double b = m[1][3] / m[1][1] / 4096.0;
    const double c = m[2][3] / m[2][2] / (4096.0 * 4096.0);

    WalkCoefficients walk;
    walk.b = static_cast<int32_t>(std::lround(b * 65536.0));
    walk.cq = static_cast<int32_t>(std::lround(c * 4294967296.0));

    // A takes up the mean residual of the integer B and Cq terms
    double offset = 0.0;
    for (const auto& shot : shots) {
        walk.a = 0;
        offset += wrap22(static_cast<double>(shot.lead) - shot.true_u) - walk_correction(shot.tot, walk);
    }
    walk.a = shots.empty() ? 0 : static_cast<int32_t>(std::lround(offset / static_cast<double>(shots.size())));

    WalkResult result = evaluate(config, shots, walk);
    result.a_u = a;
    result.b = b;
    result.c_per_u = c;
    const int32_t limit = (1 << 17) - 1;
    result.coefficients_fit = std::abs(walk.a) <= limit && std::abs(walk.b) <= limit && std::abs(walk.cq) <= limit;
    return result;
}

WalkResult walk_error(const WalkConfig& config, const Table& rise, const Table& fall, uint16_t scale,
                      const WalkCoefficients& coefficients)
{
    return evaluate(config, shoot(config, rise, fall, scale), coefficients);
}

} // namespace bergamot::front
