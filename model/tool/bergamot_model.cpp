// Command-line front end of the reference model
#include "bergamot/run.h"
#include "bergamot/walk.h"

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <string>

using namespace bergamot::front;

namespace {

struct Options {
    std::map<std::string, std::string> values;

    std::string text(const std::string& key, const std::string& fallback) const
    {
        auto it = values.find(key);
        return it == values.end() ? fallback : it->second;
    }
    double number(const std::string& key, double fallback) const
    {
        auto it = values.find(key);
        return it == values.end() ? fallback : std::strtod(it->second.c_str(), nullptr);
    }
    bool flag(const std::string& key) const { return values.count(key) != 0; }
};

int usage()
{
    std::fprintf(stderr,
                 "usage: bergamot_model COMMAND [--option value ...]\n"
                 "  taps        tap statistics and period in taps per corner\n"
                 "  pulse       pulse shape, ToT range and double-pulse margin\n"
                 "  calibrate   one table build, INL and DNL\n"
                 "  ramp        table built at --temperature, held through a ramp to --end\n"
                 "  walk        walk fit on a calibrated table\n"
                 "  collisions  a physics pulse swept across one injection\n"
                 "options: --corner fast|typical|slow --seed N --channel N --m LOG2 --rate HZ\n"
                 "         --temperature C --end C --steps N --commensurate --max-injections N\n"
                 "         --width-tolerance BINS, and for collisions --amplitude V --cycle N\n"
                 "         --histogram (print the histograms and tables)\n");
    return 2;
}

bool parse(int argc, char** argv, Options& options)
{
    for (int i = 2; i < argc; ++i) {
        if (std::strncmp(argv[i], "--", 2) != 0) return false;
        const std::string key = argv[i] + 2;
        if (key == "commensurate" || key == "histogram") {
            options.values[key] = "1";
        } else {
            if (i + 1 >= argc) return false;
            options.values[key] = argv[++i];
        }
    }
    return true;
}

bool calibration_config(const Options& options, CalibrationConfig& config)
{
    if (!parse_corner(options.text("corner", "typical"), config.corner)) {
        std::fprintf(stderr, "bergamot_model: unknown corner %s\n", options.text("corner", "").c_str());
        return false;
    }
    config.seed = static_cast<uint64_t>(options.number("seed", 1));
    config.clocks.seed = config.seed;
    config.channel = static_cast<int>(options.number("channel", 0));
    config.engine.m_log2 = static_cast<int>(options.number("m", 18));
    config.physics_rate_hz = options.number("rate", 4.0e6);
    config.temperature_c = options.number("temperature", kReferenceTemperatureC);
    config.clocks.commensurate = options.flag("commensurate");
    config.max_injections = static_cast<int64_t>(options.number("max-injections", 0));
    config.engine.width_tolerance = static_cast<int>(options.number("width-tolerance", config.engine.width_tolerance));
    if (config.engine.m_log2 < 8 || config.engine.m_log2 > 20) {
        std::fprintf(stderr, "bergamot_model: --m must be 8 to 20\n");
        return false;
    }
    return true;
}

void print_settings(const CalibrationConfig& config)
{
    std::printf("corner %s  seed %llu  channel %d  M 2^%d  physics %.3g Hz  temperature %.1f C%s\n",
                corner_name(config.corner), static_cast<unsigned long long>(config.seed), config.channel,
                config.engine.m_log2, config.physics_rate_hz, config.temperature_c,
                config.clocks.commensurate ? "  commensurate pulser" : "");
}

void print_calibration(const CalibrationResult& result, bool histograms)
{
    std::printf("status %s", table_status_name(result.status));
    if (result.status == TableStatus::empty_bin || result.status == TableStatus::full_bin
        || result.status == TableStatus::lattice)
        std::printf(" at %s code %d", result.flatness.falling ? "trailing" : "leading", result.flatness.code);
    std::printf("\n");
    std::printf("injections %lld  accepted %.2f%%  simulated %.1f s  run time %.2f s\n",
                static_cast<long long>(result.injections), 100.0 * result.acceptance, result.simulated_s,
                result.run_s);
    std::printf("verdicts");
    for (size_t v = 0; v < result.verdicts.size(); ++v)
        std::printf("  %s %llu", verdict_name(static_cast<Verdict>(v)),
                    static_cast<unsigned long long>(result.verdicts[v]));
    std::printf("\n");
    std::printf("period rising %.2f taps (true %.2f)  falling %.2f taps (true %.2f)  S 0x%04X\n",
                result.rise_period_sum / 64.0, result.true_period_taps, result.fall_period_sum / 64.0,
                result.true_fall_period_taps, result.scale);
    if (result.status != TableStatus::collecting) {
        std::printf("low codes leading %d  trailing %d  (limit %d)\n", result.rise_flatness.low_codes,
                    result.fall_flatness.low_codes, kLowCodeLimit);
        std::printf("pulser width from the histogram %.2f bins  running %.2f bins  (limit %.2f)\n",
                    result.phase.histogram_width_q4 / 16.0, result.phase.running_width_q4 / 16.0,
                    result.phase.limit_q4 / 16.0);
    }
    std::printf("running width ToT 0 %.2f bins  ToT 1 %.2f bins\n", result.running_width_q4[0] / 16.0,
                result.running_width_q4[1] / 16.0);
    const char* names[2] = {"leading", "trailing"};
    const Linearity* sides[2] = {&result.rise, &result.fall};
    for (int s = 0; s < 2; ++s) {
        const Linearity& l = *sides[s];
        std::printf("%-8s  DNL %+.3f to %+.3f  raw INL %+.3f to %+.3f  calibrated INL %+.3f to %+.3f bins\n",
                    names[s], l.dnl_min, l.dnl_max, l.inl_raw_min, l.inl_raw_max, l.inl_min, l.inl_max);
    }
    std::printf("max |INL| %.3f bins\n", result.max_abs_inl());
    if (histograms) {
        std::printf("code  h_lead  h_trail  E_lead  E_trail  INL_lead  INL_trail\n");
        for (int c = 1; c < kTaps; ++c)
            std::printf("%4d  %6u  %7u  %6u  %7u  %+8.3f  %+9.3f\n", c, result.rise_histogram[c],
                        result.fall_histogram[c], result.rise_table[c], result.fall_table[c], result.rise.inl[c],
                        result.fall.inl[c]);
    }
}

int command_taps(const Options& options)
{
    const uint64_t seed = static_cast<uint64_t>(options.number("seed", 1));
    const int channel = static_cast<int>(options.number("channel", 0));
    const double temperature = options.number("temperature", kReferenceTemperatureC);
    std::printf("seed %llu  channel %d  temperature %.1f C\n", static_cast<unsigned long long>(seed), channel,
                temperature);
    std::printf("corner   edge     mean tap  min    max    tile step  skew min  skew max  span     period\n");
    std::printf("                  ps        ps     ps     ps         ps        ps        ps       taps\n");
    for (Corner corner : {Corner::fast, Corner::typical, Corner::slow}) {
        TapSet taps = make_taps(seed, channel, corner);
        taps.temperature_c = temperature;
        for (bool falling : {false, true}) {
            const TapStatistics s = tap_statistics(taps, falling);
            std::printf("%-8s %-8s %8.2f  %5.1f  %5.1f  %9.2f  %8.1f  %8.1f  %7.0f  %6.1f%s\n", corner_name(corner),
                        falling ? "falling" : "rising", s.mean_tap_ps, s.min_tap_ps, s.max_tap_ps, s.tile_step_ps,
                        s.skew_min_ps, s.skew_max_ps, s.span_ps, s.period_taps,
                        s.reversed_pairs ? "  (reversed pairs)" : "");
        }
    }
    return 0;
}

int command_pulse(const Options&)
{
    const PulseShape shape;
    std::printf("FWHM %.2f ns  sigma %.3f ns  threshold %.2f V  amplitude %.2f to %.2f V\n", shape.fwhm_ps / 1000,
                shape.sigma_ps() / 1000, shape.threshold_v, shape.amplitude_min_v, shape.amplitude_max_v);
    std::printf("ToT %.3f to %.3f ns, limit for 25 ns %.3f ns, dip of two largest at 25 ns %.3f V\n",
                tot_ps(shape, shape.amplitude_min_v) / 1000, tot_ps(shape, shape.amplitude_max_v) / 1000,
                double_pulse_tot_limit_ps(shape) / 1000, double_pulse_dip_v(shape));
    std::printf("leading edge after the peak %.3f to %.3f ns\n", lead_offset_ps(shape, shape.amplitude_min_v) / 1000,
                lead_offset_ps(shape, shape.amplitude_max_v) / 1000);
    const auto pair = discriminate({{0.0, shape.amplitude_max_v}, {25000.0, shape.amplitude_max_v}}, shape);
    std::printf("two largest pulses 25 ns apart give %zu discriminator pulses", pair.size());
    if (pair.size() == 2) std::printf(", gap %.3f ns", (pair[1].rise_ps - pair[0].fall_ps) / 1000);
    std::printf("\n");
    return pair.size() == 2 ? 0 : 1;
}

int command_calibrate(const Options& options)
{
    CalibrationConfig config;
    if (!calibration_config(options, config)) return 2;
    print_settings(config);
    const CalibrationResult result = run_calibration(config);
    print_calibration(result, options.flag("histogram"));
    return result.status == TableStatus::built ? 0 : 1;
}

int command_ramp(const Options& options)
{
    RampConfig config;
    if (!calibration_config(options, config.calibration)) return 2;
    config.end_c = options.number("end", config.calibration.temperature_c + 10.0);
    config.steps = static_cast<int>(options.number("steps", 10));
    print_settings(config.calibration);
    const RampResult result = run_temperature_ramp(config);
    print_calibration(result.calibration, false);
    if (result.calibration.status != TableStatus::built) return 1;
    std::printf("temperature  rising period  measured  S       max |INL| scaled  unscaled\n");
    for (const auto& step : result.steps)
        std::printf("%8.2f C   %8.2f       %8.2f  0x%04X  %8.3f          %8.3f\n", step.temperature_c,
                    step.true_period_taps, step.rise_period_sum / 64.0, step.scale, step.max_abs_inl,
                    step.max_abs_inl_unscaled);
    std::printf("worst max |INL| over the ramp %.3f bins\n", result.worst_inl);
    return 0;
}

int command_walk(const Options& options)
{
    CalibrationConfig config;
    if (!calibration_config(options, config)) return 2;
    print_settings(config);
    const CalibrationResult calibration = run_calibration(config);
    print_calibration(calibration, false);
    if (calibration.status != TableStatus::built) return 1;

    WalkConfig walk;
    walk.corner = config.corner;
    walk.seed = config.seed;
    walk.channel = config.channel;
    walk.temperature_c = config.temperature_c;
    walk.clocks = config.clocks;
    const WalkResult result = fit_walk(walk, calibration.rise_table, calibration.fall_table, calibration.scale);
    std::printf("fit a %.2f u  b %.6f  c %.4e per u\n", result.a_u, result.b, result.c_per_u);
    std::printf("A %d  B %d  Cq %d%s\n", result.coefficients.a, result.coefficients.b, result.coefficients.cq,
                result.coefficients_fit ? "" : "  (out of range)");
    std::printf("amplitude V  tot u    mean error  rms     max |error|  bins of %.2f ps\n", result.bin_ps);
    for (const auto& point : result.points)
        std::printf("%9.3f  %7.1f  %+9.3f  %7.3f  %9.3f\n", point.amplitude_v, point.tot_u, point.mean_error_bins,
                    point.rms_error_bins, point.max_error_bins);
    std::printf("uncorrected spread %.2f bins, worst mean error %.3f bins, worst single hit %.3f bins\n",
                result.uncorrected_spread_bins, result.worst_mean_error_bins, result.worst_error_bins);
    return 0;
}

int command_collisions(const Options& options)
{
    CalibrationConfig config;
    if (!calibration_config(options, config)) return 2;
    const double amplitude = options.number("amplitude", 2.0);
    const int64_t fire_cycle = static_cast<int64_t>(options.number("cycle", 1000003));
    int lost = 0;
    int unclean = 0;
    std::printf("offset ns  verdict     physics hit\n");
    for (double offset = -60000.0; offset <= 40000.0; offset += 250.0) {
        const CollisionResult result = probe_collision(config, fire_cycle, offset, amplitude);
        const bool flagged = result.physics_in_span;
        if (!result.physics_hit_intact && !flagged) ++lost;
        if (!result.accepted_codes_clean) ++unclean;
        std::printf("%8.2f   %-10s  %s%s%s\n", offset / 1000, verdict_name(result.verdict),
                    result.physics_hit_intact ? "intact" : "changed", flagged ? ", in span" : "",
                    result.accepted_codes_clean ? "" : ", foreign codes accepted");
    }
    std::printf("changed outside the span %d, accepted with foreign codes %d\n", lost, unclean);
    return lost || unclean ? 1 : 0;
}

} // namespace

int main(int argc, char** argv)
{
    if (argc < 2) return usage();
    Options options;
    if (!parse(argc, argv, options)) return usage();
    const std::string command = argv[1];
    if (command == "taps") return command_taps(options);
    if (command == "pulse") return command_pulse(options);
    if (command == "calibrate") return command_calibrate(options);
    if (command == "ramp") return command_ramp(options);
    if (command == "walk") return command_walk(options);
    if (command == "collisions") return command_collisions(options);
    return usage();
}
