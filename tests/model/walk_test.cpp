// Walk correction fitted over the model's pulse amplitudes
#include "bench.h"
#include "check.h"
#include "spec.h"

#include "bergamot/run.h"
#include "bergamot/walk.h"

#include <cmath>
#include <random>

namespace model_tests {

using namespace bergamot::front;

namespace {

struct Shot {
    int amplitude;
    uint32_t lead;
    uint32_t tot;
    double residual_u;        // t_lead - t_true
};

struct Fit {
    double a = 0.0, b = 0.0, c = 0.0;     // u, u/u, 1/u
    int32_t a_q = 0, b_q = 0, cq = 0;
};

double wrap22(double value)
{
    const double range = 4194304.0;
    value = std::fmod(value, range);
    if (value >= range / 2) value -= range;
    if (value < -range / 2) value += range;
    return value;
}

// least squares of the residual against 1, x and x^2 (x = tot / 4096), then the
// register format of doc/interface.rst
Fit fit(const std::vector<Shot>& shots, bool quadratic)
{
    const int n = quadratic ? 3 : 2;
    double m[3][4] = {};
    for (const auto& shot : shots) {
        const double x = shot.tot / 4096.0;
        const double basis[3] = {1.0, x, x * x};
        for (int i = 0; i < n; ++i) {
            for (int j = 0; j < n; ++j) m[i][j] += basis[i] * basis[j];
            m[i][3] += basis[i] * shot.residual_u;
        }
    }
    for (int i = 0; i < n; ++i) {
        for (int r = 0; r < n; ++r) {
            if (r == i) continue;
            const double factor = m[r][i] / m[i][i];
            for (int c = 0; c < 4; ++c) m[r][c] -= factor * m[i][c];
        }
    }
    Fit result;
    result.a = m[0][3] / m[0][0];
    result.b = m[1][3] / m[1][1] / 4096.0;
    result.c = quadratic ? m[2][3] / m[2][2] / (4096.0 * 4096.0) : 0.0;
    result.b_q = static_cast<int32_t>(std::lround(result.b * 65536.0));
    result.cq = static_cast<int32_t>(std::lround(result.c * 4294967296.0));
    double offset = 0.0;
    for (const auto& shot : shots) offset += shot.residual_u - static_cast<double>(spec::walk(shot.tot, 0, result.b_q, result.cq));
    result.a_q = static_cast<int32_t>(std::lround(offset / static_cast<double>(shots.size())));
    return result;
}

struct Errors {
    double worst_mean = 0.0;      // bins
    double worst_amplitude = 0.0;
    double standard_error = 0.0;  // largest over amplitudes, bins
    double worst_hit = 0.0;       // largest single |error| over every hit, bins
    double worst_hit_amplitude = 0.0;
    double rms = 0.0;             // over every hit, about zero, bins
};

Errors errors(const std::vector<Shot>& shots, const Fit& walk, const std::vector<double>& amplitudes, double bin_u,
              bool print)
{
    Errors result;
    double all_square = 0.0;
    int all_count = 0;
    for (size_t a = 0; a < amplitudes.size(); ++a) {
        double sum = 0.0, square = 0.0, tot = 0.0, worst = 0.0;
        int count = 0;
        for (const auto& shot : shots) {
            if (shot.amplitude != static_cast<int>(a)) continue;
            const double error = (shot.residual_u - static_cast<double>(spec::walk(shot.tot, walk.a_q, walk.b_q, walk.cq)))
                / bin_u;
            sum += error;
            square += error * error;
            worst = std::max(worst, std::fabs(error));
            tot += shot.tot;
            ++count;
        }
        if (!count) continue;
        all_square += square;
        all_count += count;
        if (worst > result.worst_hit) {
            result.worst_hit = worst;
            result.worst_hit_amplitude = amplitudes[a];
        }
        const double mean = sum / count;
        const double rms = std::sqrt(std::max(0.0, square / count - mean * mean));
        if (std::fabs(mean) > result.worst_mean) {
            result.worst_mean = std::fabs(mean);
            result.worst_amplitude = amplitudes[a];
        }
        result.standard_error = std::max(result.standard_error, rms / std::sqrt(static_cast<double>(count)));
        if (print && a % 4 == 0)
            note("%.2f V  ToT %6.2f ns  mean error %+.3f bin  spread %.3f bin  worst %.3f bin  (%d pulses)",
                 amplitudes[a], tot / count * kUnitPs / 1000.0, mean, rms, worst, count);
    }
    if (all_count) result.rms = std::sqrt(all_square / all_count);
    return result;
}

Outcome walk_residual(const Options& options)
{
    Outcome outcome;
    outcome.limit = "|mean| and every single hit within 2 bins, Cq != 0, linear fit worse by >= 5 standard errors";

    BenchConfig config;
    config.engine.m_log2 = options.m_log2;
    Bench bench(config);
    bench.calibrate(int64_t{8} << options.m_log2);
    ChannelEngine& engine = bench.engine();
    if (engine.status() != TableStatus::built) {
        outcome.figure = format("table not built (%s)", table_status_name(engine.status()));
        return outcome;
    }
    const int bank = engine.active_bank();
    const Table& rise_table = engine.table(bank, false);
    const Table& fall_table = engine.table(bank, true);
    std::array<uint16_t, 192> rise{}, fall{};
    std::copy(rise_table.begin(), rise_table.end(), rise.begin());
    std::copy(fall_table.begin(), fall_table.end(), fall.begin());
    const uint16_t scale = engine.scale(bank);

    const PulseShape shape;
    const ClockConfig clocks;
    const TdcClock tdc(clocks);
    LineChannel line(bench.line().taps());
    FrontEndChannel front;
    const double bin_u = spec::first_sighting_bins(line.taps(), false).bin_ps / kUnitPs;

    // isolated pulses at random fine phases
    std::vector<double> amplitudes;
    const int steps = 24;
    for (int a = 0; a < steps; ++a)
        amplitudes.push_back(shape.amplitude_min_v
                             * std::pow(shape.amplitude_max_v / shape.amplitude_min_v, a / (steps - 1.0)));
    std::mt19937_64 random(20250117);
    std::uniform_real_distribution<double> phase(0.0, kTdcPeriodPs);
    std::vector<Shot> shots;
    int odd = 0, mismatches = 0;
    std::vector<Word> words;
    for (int a = 0; a < steps; ++a) {
        for (int p = 0; p < 200; ++p) {
            const double peak = 1.0e7 + 4.0e5 * static_cast<double>(shots.size() + static_cast<size_t>(odd)) + phase(random);
            const auto intervals = discriminate({{peak, amplitudes[static_cast<size_t>(a)]}}, shape);
            line.clear();
            for (const auto& interval : intervals) line.add_pulse(interval.rise_ps, interval.fall_ps);
            const int64_t k_first = tdc.first_sample_at_or_after(intervals.front().rise_ps) - 3;
            front.reset();
            words.clear();
            run_samples(line, front, tdc, k_first, k_first + 10, -1, words);
            if (intervals.size() != 1 || words.size() != 1 || spec::word_trail(words[0].raw) == spec::kNoTrail) {
                ++odd;
                continue;
            }
            const spec::Lookup times = spec::lookup(words[0].raw, rise, fall, scale);
            const LookupTimes model_times = lookup_times(words[0].raw, rise_table, fall_table, scale);
            if (model_times.lead != times.lead || model_times.tot != times.tot) ++mismatches;
            shots.push_back({a, times.lead, times.tot, wrap22(times.lead - tdc.to_units(peak))});
        }
    }

    Fit quadratic = fit(shots, true);
    const Fit linear = fit(shots, false);
    if (options.planted) quadratic = linear;

    // the model's walk arithmetic must equal the interface's
    bergamot::front::WalkCoefficients coefficients;
    coefficients.a = quadratic.a_q;
    coefficients.b = quadratic.b_q;
    coefficients.cq = quadratic.cq;
    for (const auto& shot : shots)
        if (walk_correction(shot.tot, coefficients) != spec::walk(shot.tot, quadratic.a_q, quadratic.b_q, quadratic.cq))
            ++mismatches;

    const Errors with_c = errors(shots, quadratic, amplitudes, bin_u, true);
    const Errors without_c = errors(shots, linear, amplitudes, bin_u, false);
    const double u_ns = kUnitPs / 1000.0;
    note("fit: a %.1f u, b %+.4f, c %+.5f per ns (A %d, B %d, Cq %d), %zu pulses, bin %.2f u",
         quadratic.a, quadratic.b, quadratic.c / u_ns, quadratic.a_q, quadratic.b_q, quadratic.cq, shots.size(), bin_u);
    note("linear fit: worst mean %.3f bin at %.2f V", without_c.worst_mean, without_c.worst_amplitude);
    if (odd) note("%d pulses did not give one hit with a trailing edge", odd);
    if (mismatches) note("%d lookups or walk terms differ between the model and doc/interface.rst", mismatches);

    const int32_t range = (1 << 17) - 1;
    const bool in_range = std::abs(quadratic.a_q) <= range && std::abs(quadratic.b_q) <= range
        && std::abs(quadratic.cq) <= range;
    const bool meaningful = without_c.worst_mean - with_c.worst_mean >= 5.0 * with_c.standard_error;
    outcome.pass = with_c.worst_mean <= 2.0 && with_c.worst_hit <= 2.0 && quadratic.cq != 0 && meaningful && in_range && odd == 0
        && mismatches == 0 && !shots.empty();
    note("per hit: worst %.3f bin at %.2f V, RMS %.3f bin over %zu hits, against the 2-bin limit",
         with_c.worst_hit, with_c.worst_hit_amplitude, with_c.rms, shots.size());
    outcome.figure = format("worst mean %.3f bin at %.2f V, per hit worst %.3f bin and RMS %.3f bin, Cq %d, "
                            "linear fit %.3f bin, standard error %.3f bin",
                            with_c.worst_mean, with_c.worst_amplitude, with_c.worst_hit, with_c.rms, quadratic.cq,
                            without_c.worst_mean, with_c.standard_error);
    return outcome;
}

const Register walk_check({30, "walk_residual", 200.0, walk_residual});

} // namespace

} // namespace model_tests
