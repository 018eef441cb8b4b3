#include "bergamot/run.h"

#include <algorithm>
#include <chrono>
#include <set>

namespace bergamot::front {

namespace {

constexpr int kWindowBefore = 8;
constexpr int kWindowAfter = 12;
constexpr double kPhysicsLookBackPs = 40000.0;

uint16_t lfsr_seed(int channel)
{
    const uint16_t seed = static_cast<uint16_t>(0xACE1u ^ (static_cast<unsigned>(channel) * 0x9E37u));
    return seed ? seed : 0xACE1;
}

// The samples after the last one bring no words, so the register empties, with an
// overflow marker of its own if a bundle was lost at the end.
void drain(BundleRegister& bundles, int64_t k, std::vector<Word>& out)
{
    const std::vector<Word> none;
    for (; !bundles.empty() || bundles.pending_loss() != 0; ++k) bundles.step(k, none, true, out);
}

int64_t lead_sample_of(const Word& word)
{
    return word.sample - ((word.sample - word_sample(word.raw)) & 0x7FF);
}

// One channel with its own line, clocks, physics, pulser and engine. Each injection
// runs samples k_t - 8 to k_t + 12 only. The front end forgets everything within five
// samples, so the words from k_t on equal those of a continuous run.
class Bench {
public:
    explicit Bench(const CalibrationConfig& config)
        : config_(config), line_(make_taps(config.seed, config.channel, config.corner)), tdc_(config.clocks),
          physics_(config.clocks, physics_config(config), config.shape, config.channel),
          pulser_(config.clocks, config.engine.pulser_base, config.engine.pulser_mask, lfsr_seed(config.channel)),
          engine_(config.engine)
    {
        line_.set_temperature(config.temperature_c);
    }

    static PhysicsConfig physics_config(const CalibrationConfig& config)
    {
        PhysicsConfig physics = config.physics;
        physics.rate_hz = config.physics_rate_hz;
        return physics;
    }

    void inject(const Injection& injection)
    {
        const int64_t k_toggle = injection.toggle_sample;
        const int64_t k_first = k_toggle - kWindowBefore;
        const int64_t k_last = k_toggle + kWindowAfter;
        line_.clear();
        for (const auto& interval : physics_.intervals(tdc_.sample_time(k_first) - kPhysicsLookBackPs,
                                                       tdc_.sample_time(k_last) + 1000.0))
            line_.add_pulse(interval.rise_ps, interval.fall_ps);
        line_.add_pulse(injection.rise_ps, injection.fall_ps);
        front_.resume();
        words_.clear();
        run_samples(line_, front_, tdc_, k_first, k_last, k_toggle, words_);
        for (const auto& word : words_) engine_.consume(word);
        engine_.advance(k_last);
        last_time_ = injection.rise_ps;
        last_cycle_ = injection.fire_cycle;
        ++injections_;
    }

    LineChannel& line() { return line_; }
    Pulser& pulser() { return pulser_; }
    ChannelEngine& engine() { return engine_; }
    const TdcClock& tdc() const { return tdc_; }
    int64_t injections() const { return injections_; }
    double last_time() const { return last_time_; }
    int64_t last_cycle() const { return last_cycle_; }

private:
    CalibrationConfig config_;
    LineChannel line_;
    TdcClock tdc_;
    PhysicsSource physics_;
    Pulser pulser_;
    ChannelEngine engine_;
    FrontEndChannel front_;
    std::vector<Word> words_;
    int64_t injections_ = 0;
    double last_time_ = 0.0;
    int64_t last_cycle_ = 0;
};

void fill_result(CalibrationResult& result, Bench& bench, const TapSet& taps)
{
    const ChannelEngine& engine = bench.engine();
    result.status = engine.status();
    result.flatness = engine.last_flatness();
    result.rise_flatness = engine.flatness(false);
    result.fall_flatness = engine.flatness(true);
    result.phase = engine.phase_check();
    result.injections = bench.injections();
    result.verdicts = engine.verdicts();
    result.acceptance = result.injections
        ? static_cast<double>(result.verdicts[0]) / static_cast<double>(result.injections) : 0.0;
    result.simulated_s = bench.last_time() * 1e-12;
    result.period_sum = engine.period_sum();
    result.rise_period_sum = engine.rise_period_sum();
    result.fall_period_sum = engine.fall_period_sum();
    result.true_period_taps = kTdcPeriodPs / tap_statistics(taps, false).mean_tap_ps;
    result.true_fall_period_taps = kTdcPeriodPs / tap_statistics(taps, true).mean_tap_ps;
    result.running_width_q4 = {engine.running_width_q4(0), engine.running_width_q4(1)};
    const int bank = engine.active_bank();
    result.rise_table = engine.table(bank, false);
    result.fall_table = engine.table(bank, true);
    result.rise_histogram = engine.histogram(false);
    result.fall_histogram = engine.histogram(true);
    result.scale = engine.scale(bank);
    result.rise = linearity(code_bins(taps, false), result.rise_table, result.scale);
    result.fall = linearity(code_bins(taps, true), result.fall_table, result.scale);
}

} // namespace

double CalibrationResult::max_abs_inl() const
{
    return std::max(rise.max_abs_inl(), fall.max_abs_inl());
}

void run_samples(LineChannel& line, FrontEndChannel& front, const TdcClock& clock, int64_t k_first,
                 int64_t k_last, int64_t toggle_sample, std::vector<Word>& out)
{
    BundleRegister bundles;
    std::vector<Word> bundle;
    SampleVector vector{};
    for (int64_t k = k_first; k <= k_last; ++k) {
        line.sample(clock.sample_time(k), vector.data());
        bundle.clear();
        front.step(k, vector, k == toggle_sample, bundle);
        bundles.step(k, bundle, true, out);
    }
    drain(bundles, k_last + 1, out);
}

std::vector<Word> simulate_channel(const TapSet& taps, const ClockConfig& clocks,
                                   const std::vector<Interval>& input, int64_t k_first, int64_t k_last,
                                   const std::vector<int64_t>& toggle_samples)
{
    LineChannel line(taps);
    for (const auto& interval : input) line.add_pulse(interval.rise_ps, interval.fall_ps);
    const TdcClock clock(clocks);
    FrontEndChannel front;
    BundleRegister bundles;
    const std::set<int64_t> toggles(toggle_samples.begin(), toggle_samples.end());
    std::vector<Word> out, bundle;
    SampleVector vector{};
    for (int64_t k = k_first; k <= k_last; ++k) {
        line.sample(clock.sample_time(k), vector.data());
        bundle.clear();
        front.step(k, vector, toggles.count(k) != 0, bundle);
        bundles.step(k, bundle, true, out);
    }
    drain(bundles, k_last + 1, out);
    return out;
}

CalibrationResult run_calibration(const CalibrationConfig& config)
{
    const auto start = std::chrono::steady_clock::now();
    Bench bench(config);
    const int64_t limit = config.max_injections ? config.max_injections
                                                : (int64_t{8} << config.engine.m_log2);
    while (bench.injections() < limit && bench.engine().status() == TableStatus::collecting)
        bench.inject(bench.pulser().next());

    CalibrationResult result;
    fill_result(result, bench, bench.line().taps());
    result.run_s = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    return result;
}

RampResult run_temperature_ramp(const RampConfig& config)
{
    const auto start = std::chrono::steady_clock::now();
    RampResult result;
    Bench bench(config.calibration);
    const int64_t limit = config.calibration.max_injections ? config.calibration.max_injections
                                                            : (int64_t{8} << config.calibration.engine.m_log2);
    while (bench.injections() < limit && bench.engine().status() == TableStatus::collecting)
        bench.inject(bench.pulser().next());
    fill_result(result.calibration, bench, bench.line().taps());
    result.calibration.run_s = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();

    const ChannelEngine& engine = bench.engine();
    const int bank = engine.active_bank();
    const Table& rise_table = engine.table(bank, false);
    const Table& fall_table = engine.table(bank, true);
    bench.engine().set_histogram_enabled(false);

    const EngineSettings& settings = config.calibration.engine;
    int64_t cycle = bench.last_cycle();
    const double start_c = config.calibration.temperature_c;
    for (int step = 0; step <= config.steps; ++step) {
        const double temperature = start_c + (config.end_c - start_c) * step / std::max(1, config.steps);
        bench.line().set_temperature(temperature);

        // period burst, then the lookup applies the new scale
        cycle += settings.burst_every;
        Pulser burst(config.calibration.clocks, settings.burst_base, settings.burst_mask,
                     lfsr_seed(config.calibration.channel), cycle);
        for (int i = 0; i < config.burst_injections; ++i) bench.inject(burst.next());

        const TapSet& taps = bench.line().taps();
        RampStep row{};
        row.temperature_c = temperature;
        row.true_period_taps = kTdcPeriodPs / tap_statistics(taps, false).mean_tap_ps;
        row.period_sum = engine.period_sum();
        row.rise_period_sum = engine.rise_period_sum();
        row.scale = engine.scale(bank);
        const CodeBins rise_bins = code_bins(taps, false);
        const CodeBins fall_bins = code_bins(taps, true);
        row.max_abs_inl = std::max(linearity(rise_bins, rise_table, row.scale).max_abs_inl(),
                                   linearity(fall_bins, fall_table, row.scale).max_abs_inl());
        row.max_abs_inl_unscaled = std::max(linearity(rise_bins, rise_table, 0x8000).max_abs_inl(),
                                            linearity(fall_bins, fall_table, 0x8000).max_abs_inl());
        result.worst_inl = std::max(result.worst_inl, row.max_abs_inl);
        result.steps.push_back(row);
    }
    return result;
}

CollisionResult probe_collision(const CalibrationConfig& config, int64_t fire_cycle, double offset_ps,
                                double amplitude_v)
{
    CalibrationConfig quiet = config;
    quiet.physics_rate_hz = 0.0;
    Bench bench(quiet);

    // settle the running width and period on clean injections first
    for (int i = 0; i < 512; ++i) bench.inject(bench.pulser().next());

    const Pulser pulser(config.clocks, config.engine.pulser_base, config.engine.pulser_mask);
    const Injection injection = pulser.at_cycle(fire_cycle);
    CollisionResult result;
    result.toggle_sample = injection.toggle_sample;
    result.span_first = injection.toggle_sample + kSpanFirst;
    result.span_last = injection.toggle_sample + kSpanLast;

    const double peak = injection.rise_ps + offset_ps - lead_offset_ps(config.shape, amplitude_v);
    const std::vector<Interval> physics = discriminate({{peak, amplitude_v}}, config.shape);

    const TapSet taps = bench.line().taps();
    // wider than the calibration window, so a physics pulse placed anywhere near the
    // injection completes its hit
    const int64_t k_first = injection.toggle_sample - 2 * kWindowBefore;
    const int64_t k_last = injection.toggle_sample + 2 * kWindowAfter;
    const std::vector<int64_t> toggles{injection.toggle_sample};
    std::vector<Interval> both = physics;
    both.push_back({injection.rise_ps, injection.fall_ps});
    result.both = simulate_channel(taps, config.clocks, both, k_first, k_last, toggles);
    result.pulser_only = simulate_channel(taps, config.clocks, {{injection.rise_ps, injection.fall_ps}},
                                          k_first, k_last, toggles);
    result.physics_only = simulate_channel(taps, config.clocks, physics, k_first, k_last, toggles);

    ChannelEngine& engine = bench.engine();
    for (const auto& word : result.both) engine.consume(word);
    engine.advance(k_last);
    result.verdict = engine.last_verdict();

    auto hits = [](const std::vector<Word>& words) {
        std::vector<Word> out;
        for (const auto& word : words)
            if (!is_marker(word.raw)) out.push_back(word);
        return out;
    };
    const auto both_hits = hits(result.both);
    const auto physics_hits = hits(result.physics_only);
    result.physics_hit_intact = !physics_hits.empty();
    for (const auto& word : physics_hits) {
        const bool found = std::any_of(both_hits.begin(), both_hits.end(), [&](const Word& other) {
            return other.raw == word.raw && other.sample == word.sample;
        });
        if (!found) result.physics_hit_intact = false;
        const int64_t lead = lead_sample_of(word);
        if (lead >= result.span_first && lead <= result.span_last) result.physics_in_span = true;
    }

    if (result.verdict == Verdict::accepted) {
        // The hit the engine took and the period markers it took with it must be the
        // pulser's own. The engine reads only what follows the injection marker.
        std::vector<uint32_t> clean;
        for (const auto& word : result.pulser_only) clean.push_back(word.raw);
        auto is_clean = [&](uint32_t raw) { return std::find(clean.begin(), clean.end(), raw) != clean.end(); };
        auto marker = std::find_if(result.both.begin(), result.both.end(),
                                   [](const Word& word) { return word_code(word.raw) == kMarkerInjection; });
        for (auto it = marker; it != result.both.end(); ++it) {
            if (is_marker(it->raw)) continue;
            const int64_t lead = lead_sample_of(*it);
            if (lead < result.span_first || lead > result.span_last) continue;
            if (!is_clean(it->raw)) result.accepted_codes_clean = false;
            const int64_t rise_marker = lead + 1;
            const int64_t fall_marker = lead + word_tot(it->raw) + 1;
            for (auto other = marker; other != result.both.end(); ++other) {
                if (word_code(other->raw) != kMarkerPeriod) continue;
                const bool falling = (word_payload(other->raw) & 2u) != 0;
                if (other->sample == (falling ? fall_marker : rise_marker) && !is_clean(other->raw))
                    result.accepted_codes_clean = false;
            }
        }
    }
    return result;
}

} // namespace bergamot::front
