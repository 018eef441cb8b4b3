#include "bergamot/clocks.h"

#include "bergamot/taps.h"
#include "random.h"

#include <cmath>

namespace bergamot::front {

using namespace detail;

namespace {

constexpr double kTwoPi = 6.283185307179586;

double drift(double t_ps, double amplitude_ps, double period_s, double phase)
{
    return amplitude_ps * std::sin(kTwoPi * t_ps / (period_s * 1e12) + phase);
}

} // namespace

double TdcClock::sample_time(int64_t k) const
{
    const double nominal = static_cast<double>(k) * kTdcPeriodPs;
    const double phase = uniform(config_.seed, kStreamPhaseStart, 0) * kTwoPi;
    return nominal + drift(nominal, config_.machine_drift_ps, config_.machine_drift_period_s, phase)
        + config_.tdc_jitter_ps * gaussian(config_.seed, kStreamTdcJitter, static_cast<uint64_t>(k));
}

int64_t TdcClock::first_sample_at_or_after(double t_ps) const
{
    int64_t k = static_cast<int64_t>(std::floor(t_ps / kTdcPeriodPs)) - 1;
    while (sample_time(k) >= t_ps) --k;
    while (sample_time(k) < t_ps) ++k;
    return k;
}

double TdcClock::to_units(double t_ps) const
{
    const int64_t k = first_sample_at_or_after(t_ps);
    const double after = sample_time(k);
    const double before = sample_time(k - 1);
    return (static_cast<double>(k - 1) + (t_ps - before) / (after - before)) * 2048.0;
}

double PulserClock::edge_time(int64_t n) const
{
    const double ppm = config_.commensurate ? 0.0 : config_.oscillator_offset_ppm;
    const double nominal = static_cast<double>(n) * kPulserPeriodPs / (1.0 + ppm * 1e-6);

    // With one reference the pulser keeps the machine clock's drift, so only the phase
    // steps move it against the tdc clock.
    double wander;
    if (config_.commensurate) {
        const double phase = uniform(config_.seed, kStreamPhaseStart, 0) * kTwoPi;
        wander = drift(nominal, config_.machine_drift_ps, config_.machine_drift_period_s, phase);
    } else {
        const double phase = uniform(config_.seed, kStreamPhaseStart, 1) * kTwoPi;
        wander = drift(nominal, config_.oscillator_drift_ps, config_.oscillator_drift_period_s, phase);
    }
    // the phase keeps rotating, one step every phase_step_interval cycles
    const double stepped = std::floor(static_cast<double>(n) / config_.phase_step_interval) * kPhaseStepPs;
    return nominal + wander + stepped
        + config_.pulser_jitter_ps * gaussian(config_.seed, kStreamOscJitter, static_cast<uint64_t>(n));
}

Pulser::Pulser(const ClockConfig& config, uint32_t base, uint16_t mask, uint16_t lfsr_seed,
               int64_t first_cycle)
    : config_(config), tdc_(config), pulser_(config), lfsr_(lfsr_seed), base_(base), mask_(mask),
      cycle_(first_cycle)
{
}

Injection Pulser::at_cycle(int64_t fire_cycle) const
{
    Injection injection{};
    injection.fire_cycle = fire_cycle;
    injection.toggle_ps = pulser_.edge_time(fire_cycle - kToggleLeadCycles) + config_.toggle_route_ps;

    // first synchronizer flop, late by one cycle when the toggle lands in the aperture
    int64_t j = tdc_.first_sample_at_or_after(injection.toggle_ps);
    if (tdc_.sample_time(j) - injection.toggle_ps < config_.metastable_window_ps
        && uniform(config_.seed, kStreamMetastable, static_cast<uint64_t>(fire_cycle)) < 0.5)
        ++j;
    injection.toggle_sample = j + 1;

    const double fire = pulser_.edge_time(fire_cycle);
    injection.rise_ps = fire + config_.pulse_route_ps;
    injection.fall_ps = injection.rise_ps + kPulseWidthPs + config_.pulse_width_excess_ps;
    return injection;
}

Injection Pulser::next()
{
    cycle_ += base_ + (lfsr_.step() & mask_);
    return at_cycle(cycle_);
}

PhysicsSource::PhysicsSource(const ClockConfig& clocks, const PhysicsConfig& physics,
                             const PulseShape& shape, int channel)
    : clocks_(clocks), physics_(physics), shape_(shape), tdc_(clocks), channel_(channel)
{
    offset_ps_ = physics.channel_offset_ps
        + physics.channel_offset_spread_ps
            * gaussian_clipped(clocks.seed, kStreamChannelOffset, static_cast<uint64_t>(channel), 3.0);
}

bool PhysicsSource::raw_hit(int64_t bunch) const
{
    const uint64_t index = (static_cast<uint64_t>(bunch) << 6) | static_cast<uint64_t>(channel_ & 63);
    return uniform(clocks_.seed, kStreamBunchHit, index) < physics_.rate_hz * kBunchPs * 1e-12;
}

double PhysicsSource::hit_time(int64_t bunch) const
{
    const uint64_t index = (static_cast<uint64_t>(bunch) << 6) | static_cast<uint64_t>(channel_ & 63);
    return tdc_.sample_time(3 * bunch) + offset_ps_
        + physics_.time_spread_ps * gaussian(clocks_.seed, kStreamBunchTime, index);
}

std::vector<Pulse> PhysicsSource::pulses(double from_ps, double to_ps) const
{
    std::vector<Pulse> out;
    if (physics_.rate_hz <= 0.0) return out;
    const int64_t first = static_cast<int64_t>(std::floor((from_ps - offset_ps_) / kBunchPs)) - 1;
    const int64_t last = static_cast<int64_t>(std::ceil((to_ps - offset_ps_) / kBunchPs)) + 1;
    const double log_min = std::log(shape_.amplitude_min_v);
    const double log_max = std::log(shape_.amplitude_max_v);
    for (int64_t bunch = first; bunch <= last; ++bunch) {
        if (!raw_hit(bunch)) continue;
        const double t = hit_time(bunch);
        if (raw_hit(bunch - 1) && t - hit_time(bunch - 1) < kBunchPs) continue;
        if (t < from_ps || t >= to_ps) continue;
        const uint64_t index = (static_cast<uint64_t>(bunch) << 6) | static_cast<uint64_t>(channel_ & 63);
        const double amplitude = std::exp(log_min + (log_max - log_min)
                                          * uniform(clocks_.seed, kStreamBunchAmplitude, index));
        out.push_back({t, amplitude});
    }
    return out;
}

std::vector<Interval> PhysicsSource::intervals(double from_ps, double to_ps) const
{
    // reach back far enough that a pulse straddling from_ps is summed with its neighbour
    const double margin = 12.0 * shape_.sigma_ps();
    auto all = discriminate(pulses(from_ps - margin, to_ps + margin), shape_);
    std::vector<Interval> out;
    for (const auto& interval : all)
        if (interval.fall_ps > from_ps && interval.rise_ps < to_ps) out.push_back(interval);
    return out;
}

} // namespace bergamot::front
