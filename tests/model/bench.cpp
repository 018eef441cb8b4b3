#include "bench.h"

#include "bergamot/run.h"

namespace model_tests {

using namespace bergamot::front;

namespace {
constexpr int kBefore = 8;
constexpr int kAfter = 12;
constexpr double kLookBackPs = 40000.0;

PhysicsConfig physics_config(const BenchConfig& config)
{
    PhysicsConfig physics = config.physics;
    physics.rate_hz = config.physics_rate_hz;
    return physics;
}
} // namespace

Bench::Bench(const BenchConfig& config)
    : config_(config), tdc_(config.clocks),
      physics_(config.clocks, physics_config(config), config.shape, config.channel),
      pulser_(config.clocks, config.engine.pulser_base, config.engine.pulser_mask),
      line_(make_taps(config.seed, config.channel, config.corner)), engine_(config.engine)
{
    line_.set_temperature(config.temperature_c);
}

// Only the samples around each injection are run. The front end forgets everything
// within five samples, so the words from k_t on are those of a continuous run.
void Bench::inject(const Injection& injection)
{
    const int64_t k_first = injection.toggle_sample - kBefore;
    const int64_t k_last = injection.toggle_sample + kAfter;

    line_.clear();
    for (const auto& interval : physics_.intervals(tdc_.sample_time(k_first) - kLookBackPs,
                                                   tdc_.sample_time(k_last) + 1000.0))
        line_.add_pulse(interval.rise_ps, interval.fall_ps);
    line_.add_pulse(injection.rise_ps, injection.fall_ps);

    front_.resume();
    words_.clear();
    run_samples(line_, front_, tdc_, k_first, k_last, injection.toggle_sample, words_);
    for (const auto& word : words_) engine_.consume(word);
    engine_.advance(k_last);
    ++injections_;
    last_cycle_ = injection.fire_cycle;
    simulated_s_ = injection.rise_ps * 1e-12;
}

void Bench::calibrate(int64_t limit)
{
    while (injections_ < limit && engine_.status() == TableStatus::collecting) inject(pulser_.next());
}

void Bench::burst(int injections)
{
    const int64_t interval = int64_t{1} << 30;
    Pulser pulser(config_.clocks, config_.engine.burst_base, config_.engine.burst_mask, 0xACE1,
                  last_cycle_ + interval);
    engine_.set_histogram_enabled(false);
    for (int i = 0; i < injections; ++i) inject(pulser.next());
    engine_.set_histogram_enabled(true);
}

} // namespace model_tests
