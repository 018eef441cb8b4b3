// Code-density tables: INL per corner, temperature ramp, commensurate pulser
#include "bench.h"
#include "check.h"
#include "spec.h"

#include <algorithm>
#include <cmath>

namespace model_tests {

using namespace bergamot::front;

namespace {

using Entries = std::array<uint16_t, 192>;

Entries entries(const Table& table)
{
    Entries out{};
    std::copy(table.begin(), table.end(), out.begin());
    return out;
}

Entries shifted_by_one(const Entries& table)
{
    Entries out{};
    for (size_t c = 2; c < out.size(); ++c) out[c] = table[c - 1];
    return out;
}

BenchConfig bench_config(Corner corner, const Options& options)
{
    BenchConfig config;
    config.corner = corner;
    config.engine.m_log2 = options.m_log2;
    return config;
}

struct TableInl {
    spec::Inl rise, fall;
    double worst() const { return std::max(rise.worst, fall.worst); }
};

TableInl measure(const TapSet& taps, const Entries& rise, const Entries& fall, uint16_t scale)
{
    return {spec::calibrated_inl(spec::first_sighting_bins(taps, false), rise, scale),
            spec::calibrated_inl(spec::first_sighting_bins(taps, true), fall, scale)};
}

// INL per corner
Outcome calibrated_inl(const Options& options)
{
    Outcome outcome;
    outcome.pass = true;
    outcome.limit = "|INL| <= 1 bin, table built, every corner";
    double worst = 0.0;
    for (Corner corner : {Corner::fast, Corner::typical, Corner::slow}) {
        Bench bench(bench_config(corner, options));
        bench.calibrate(int64_t{8} << options.m_log2);
        ChannelEngine& engine = bench.engine();
        const int bank = engine.active_bank();
        const bool built = engine.status() == TableStatus::built && engine.calibrated(bank);

        Entries rise = entries(engine.table(bank, false));
        Entries fall = entries(engine.table(bank, true));
        if (options.planted) {
            rise = shifted_by_one(rise);
            fall = shifted_by_one(fall);
        }
        const TapSet& taps = bench.line().taps();
        const TableInl inl = measure(taps, rise, fall, engine.scale(bank));
        const double period = kTdcPeriodPs / spec::first_sighting_bins(taps, false).bin_ps;
        const double statistical = 0.5 * period / std::sqrt(static_cast<double>(1u << options.m_log2));

        note("%-7s M 2^%d, %s, %lld injections, %.1f%% accepted, %.0f s simulated", corner_name(corner),
             options.m_log2, table_status_name(engine.status()), static_cast<long long>(bench.injections()),
             100.0 * static_cast<double>(bench.accepted()) / static_cast<double>(bench.injections()),
             bench.simulated_s());
        note("        N %.1f taps, leading INL %+.3f to %+.3f (code %d), trailing %+.3f to %+.3f (code %d), "
             "statistical %.2f bin", period, inl.rise.min, inl.rise.max, inl.rise.worst_code, inl.fall.min,
             inl.fall.max, inl.fall.worst_code, statistical);
        if (!built || inl.worst() > 1.0) outcome.pass = false;
        if (!built) outcome.figure += format("%s not built (%s), ", corner_name(corner), table_status_name(engine.status()));
        worst = std::max(worst, inl.worst());
    }
    outcome.figure += format("worst |INL| %.3f bin", worst);
    return outcome;
}

// INL over the operating band
// The band is 15 degrees either side of the reference temperature. Each point builds
// its own table at a steady temperature and is judged against the line at that point.
// The default run leaves out the middle, where calibrated_inl builds the same tables.
Outcome inl_temperature_band(const Options& options)
{
    Outcome outcome;
    outcome.pass = true;
    const double band = 15.0;
    std::vector<double> temperatures{kReferenceTemperatureC - band, kReferenceTemperatureC + band};
    if (options.full) temperatures.insert(temperatures.begin() + 1, kReferenceTemperatureC);
    outcome.limit = "|INL| <= 1 bin, table built, at";
    for (size_t i = 0; i < temperatures.size(); ++i)
        outcome.limit += format("%s %.0f C", i == 0 ? "" : i + 1 == temperatures.size() ? " and" : ",",
                                temperatures[i]);
    outcome.limit += " at every corner";
    double worst = 0.0;
    std::string worst_at = "none";
    int points = 0, not_built = 0;
    for (Corner corner : {Corner::fast, Corner::typical, Corner::slow}) {
        for (size_t i = 0; i < temperatures.size(); ++i) {
            ++points;
            BenchConfig config = bench_config(corner, options);
            config.temperature_c = temperatures[i];
            Bench bench(config);
            bench.calibrate(int64_t{8} << options.m_log2);
            ChannelEngine& engine = bench.engine();
            const int bank = engine.active_bank();
            const bool built = engine.status() == TableStatus::built && engine.calibrated(bank);

            // the planted design applies the table to the line at the next point, unscaled
            TapSet taps = bench.line().taps();
            uint16_t scale = engine.scale(bank);
            if (options.planted) {
                taps.temperature_c = temperatures[(i + 1) % temperatures.size()];
                scale = 0x8000;
            }
            const TableInl inl = measure(taps, entries(engine.table(bank, false)), entries(engine.table(bank, true)),
                                         scale);
            const double period = kTdcPeriodPs / spec::first_sighting_bins(taps, false).bin_ps;

            note("%-7s %4.1f C  %s, %lld injections, %.1f%% accepted, N %.1f taps, leading INL %+.3f to %+.3f, "
                 "trailing %+.3f to %+.3f", corner_name(corner), temperatures[i], table_status_name(engine.status()),
                 static_cast<long long>(bench.injections()),
                 100.0 * static_cast<double>(bench.accepted()) / static_cast<double>(bench.injections()), period,
                 inl.rise.min, inl.rise.max, inl.fall.min, inl.fall.max);
            if (!built) {
                ++not_built;
                outcome.pass = false;
                outcome.figure += format("%s %.0f C not built (%s), ", corner_name(corner), temperatures[i],
                                         table_status_name(engine.status()));
                continue;
            }
            if (inl.worst() > 1.0) outcome.pass = false;
            if (inl.worst() > worst) {
                worst = inl.worst();
                worst_at = format("%s %.0f C", corner_name(corner), temperatures[i]);
            }
        }
    }
    outcome.figure += format("worst |INL| %.3f bin (%s), %d of %d tables not built", worst, worst_at.c_str(), not_built,
                             points);
    return outcome;
}

// Temperature ramp
Outcome temperature_ramp(const Options& options)
{
    Outcome outcome;
    outcome.limit = "|INL| <= 1 bin with S at every burst, and > 1 bin somewhere without S";
    BenchConfig config = bench_config(Corner::typical, options);
    Bench bench(config);
    bench.calibrate(int64_t{8} << options.m_log2);
    ChannelEngine& engine = bench.engine();
    const int bank = engine.active_bank();
    if (engine.status() != TableStatus::built) {
        outcome.figure = format("table not built (%s)", table_status_name(engine.status()));
        return outcome;
    }
    const Entries rise = entries(engine.table(bank, false));
    const Entries fall = entries(engine.table(bank, true));

    // 25 to 40 to 10 degrees at 1 degree a minute, one burst of 256 every 8.59 s
    const double burst_s = 8.59;
    const double step = burst_s / 60.0;
    std::vector<double> profile;
    for (double t = 25.0; t < 40.0; t += step) profile.push_back(t);
    for (double t = 40.0; t > 10.0; t -= step) profile.push_back(t);
    profile.push_back(10.0);

    const double period_at_calibration = kTdcPeriodPs / spec::first_sighting_bins(bench.line().taps(), false).bin_ps;
    double worst = 0.0, worst_unscaled = 0.0, worst_at = 0.0;
    for (size_t i = 0; i < profile.size(); ++i) {
        bench.line().set_temperature(profile[i]);
        bench.burst(256);
        const uint16_t scale = options.planted ? uint16_t{0x8000} : engine.scale(bank);
        const TapSet& taps = bench.line().taps();
        const TableInl scaled = measure(taps, rise, fall, scale);
        const TableInl unscaled = measure(taps, rise, fall, 0x8000);
        if (scaled.worst() > worst) {
            worst = scaled.worst();
            worst_at = profile[i];
        }
        worst_unscaled = std::max(worst_unscaled, unscaled.worst());
        if (i % 35 == 0 || i + 1 == profile.size()) {
            const double period = kTdcPeriodPs / spec::first_sighting_bins(taps, false).bin_ps;
            note("%5.1f C  N %.1f taps  S 0x%04X, true ratio 0x%04lX  |INL| %.3f bin, without S %.3f bin",
                 profile[i], period, scale, std::lround(32768.0 * period_at_calibration / period), scaled.worst(),
                 unscaled.worst());
        }
    }
    outcome.pass = worst <= 1.0 && worst_unscaled > 1.0;
    outcome.figure = format("worst |INL| %.3f bin at %.1f C over %zu bursts, %.3f bin without S", worst, worst_at,
                            profile.size(), worst_unscaled);
    return outcome;
}

// Commensurate pulser
Outcome commensurate_refused(const Options& options)
{
    Outcome outcome;
    outcome.limit = "histogram refused and channel left uncalibrated, every corner";
    outcome.pass = true;
    for (Corner corner : {Corner::fast, Corner::typical, Corner::slow}) {
        BenchConfig config = bench_config(corner, options);
        config.clocks.commensurate = true;
        Bench bench(config);
        bench.calibrate(int64_t{8} << options.m_log2);
        ChannelEngine& engine = bench.engine();
        TableStatus status = engine.status();
        bool calibrated = engine.calibrated(engine.active_bank());
        uint32_t refused = engine.tables_refused();

        // a design without the flatness check takes the histogram as it is
        if (options.planted && status != TableStatus::collecting) {
            status = TableStatus::built;
            calibrated = true;
            refused = 0;
        }

        int empty = 0;
        for (bool falling : {false, true}) {
            const Histogram& histogram = engine.histogram(falling);
            const uint32_t sum = falling ? engine.fall_period_sum() : engine.rise_period_sum();
            const int period = static_cast<int>((sum + 32) / 64);
            for (int c = 1; c <= std::min(period - 2, kTaps - 1); ++c)
                if (histogram[static_cast<size_t>(c)] == 0) ++empty;
        }
        const int bank = engine.active_bank();
        const TableInl inl = measure(bench.line().taps(), entries(engine.table(bank, false)),
                                      entries(engine.table(bank, true)), engine.scale(bank));
        note("%-7s %lld injections, %s, %d empty codes inside the period, active table |INL| %.3f bin",
             corner_name(corner), static_cast<long long>(bench.injections()), table_status_name(status), empty,
             inl.worst());
        const bool ok = status != TableStatus::collecting && status != TableStatus::built && refused >= 1 && !calibrated;
        if (!ok) outcome.pass = false;
        outcome.figure += format("%s%s %s", outcome.figure.empty() ? "" : ", ", corner_name(corner),
                                 ok ? "refused" : table_status_name(status));
    }
    return outcome;
}

// Pulses late in a run
Outcome late_pulse(const Options& options)
{
    Outcome outcome;
    outcome.limit = "ToT at 100 s equal to ToT at 1 s within 0.05 ps";
    const PulseShape shape;
    const double late = options.planted ? 1.0e12 : 1.0e14;
    const double late_amplitude = options.planted ? 4.9 : 5.0;
    const auto early_edges = discriminate({{1.0e12, 5.0}}, shape);
    const auto late_edges = discriminate({{late, late_amplitude}}, shape);
    if (early_edges.size() != 1 || late_edges.size() != 1) {
        outcome.figure = format("%zu and %zu intervals", early_edges.size(), late_edges.size());
        return outcome;
    }
    const double early_tot = early_edges[0].fall_ps - early_edges[0].rise_ps;
    const double late_tot = late_edges[0].fall_ps - late_edges[0].rise_ps;
    outcome.pass = std::fabs(early_tot - late_tot) <= 0.05;
    outcome.figure = format("ToT %.3f ps and %.3f ps", early_tot, late_tot);
    return outcome;
}

const Register inl_check({10, "calibrated_inl", 200.0, calibrated_inl});
const Register band_check({15, "inl_temperature_band", 600.0, inl_temperature_band});
const Register ramp_check({20, "temperature_ramp", 120.0, temperature_ramp});
const Register commensurate_check({40, "commensurate_refused", 200.0, commensurate_refused});
const Register late_check({90, "late_pulse", 10.0, late_pulse});

} // namespace

} // namespace model_tests
