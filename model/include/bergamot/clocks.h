// Clocks, pulser and physics sources
#pragma once

#include "bergamot/pulse.h"

#include <cstdint>
#include <vector>

namespace bergamot::front {

constexpr double kPulserPeriodPs = 8000.0;
constexpr double kPhaseStepPs = 250.0;       // one PLL dynamic phase step, VCO 500 MHz / 8
constexpr double kBunchPs = 25000.0;
constexpr int kToggleLeadCycles = 8;         // pulser cycles from toggle to pulse
constexpr double kPulseWidthPs = 4000.0;

struct ClockConfig {
    uint64_t seed = 1;
    // machine clock and the tdc clock derived from it
    double machine_drift_ps = 150.0;
    double machine_drift_period_s = 7.0;
    double tdc_jitter_ps = 4.0;
    // local oscillator and the pulser clock derived from it
    double oscillator_offset_ppm = 23.0;
    double oscillator_drift_ps = 400.0;
    double oscillator_drift_period_s = 13.0;
    double pulser_jitter_ps = 6.0;
    int phase_step_interval = 1024;          // pulser cycles per phase step
    // both clocks from one reference, as on a bench
    bool commensurate = false;
    // routing from the pulser flops, model assumptions
    double toggle_route_ps = 1000.0;
    double pulse_route_ps = 1500.0;
    double pulse_width_excess_ps = 30.0;
    double metastable_window_ps = 20.0;
};

// Sample k of the tdc clock is taken at sample_time(k), in ps.
class TdcClock {
public:
    explicit TdcClock(const ClockConfig& config) : config_(config) {}
    double sample_time(int64_t k) const;
    int64_t first_sample_at_or_after(double t_ps) const;
    // tdc time of t in u, continuous, relative to sample 0
    double to_units(double t_ps) const;
    const ClockConfig& config() const { return config_; }

private:
    ClockConfig config_;
};

class PulserClock {
public:
    explicit PulserClock(const ClockConfig& config) : config_(config) {}
    double edge_time(int64_t n) const;

private:
    ClockConfig config_;
};

// 16-bit Galois LFSR, x^16 + x^14 + x^13 + x^11 + 1, shifted right
class PulserLfsr {
public:
    explicit PulserLfsr(uint16_t seed = 0xACE1) : state_(seed ? seed : 0xACE1) {}
    uint16_t step()
    {
        const uint16_t lsb = state_ & 1u;
        state_ >>= 1;
        if (lsb) state_ ^= 0xB400u;
        return state_;
    }
    uint16_t state() const { return state_; }

private:
    uint16_t state_;
};

struct Injection {
    int64_t fire_cycle;      // pulser cycle of the pulse
    double toggle_ps;        // toggle at the first synchronizer flop
    int64_t toggle_sample;   // k_t, the sample at which the toggle is seen
    double rise_ps;          // pulse at the line input
    double fall_ps;
};

// Pulser intervals are base + (lfsr & mask) pulser cycles, the LFSR stepped once per pulse.
class Pulser {
public:
    Pulser(const ClockConfig& config, uint32_t base, uint16_t mask, uint16_t lfsr_seed = 0xACE1,
           int64_t first_cycle = 4096);
    Injection next();
    // the injection for a pulse at a given pulser cycle
    Injection at_cycle(int64_t fire_cycle) const;

private:
    ClockConfig config_;
    TdcClock tdc_;
    PulserClock pulser_;
    PulserLfsr lfsr_;
    uint32_t base_;
    uint16_t mask_;
    int64_t cycle_;
};

// Bunch-correlated hits of one channel. Bunch b sits on tdc sample 3b; a bunch draws a hit
// with probability rate * 25 ns, spread in time and log-uniform in amplitude. A hit less
// than 25 ns after a hit of the bunch before is dropped.
struct PhysicsConfig {
    double rate_hz = 4.0e6;
    double time_spread_ps = 150.0;
    double channel_offset_ps = 1300.0;
    double channel_offset_spread_ps = 400.0;
};

class PhysicsSource {
public:
    PhysicsSource(const ClockConfig& clocks, const PhysicsConfig& physics, const PulseShape& shape,
                  int channel);
    std::vector<Pulse> pulses(double from_ps, double to_ps) const;
    std::vector<Interval> intervals(double from_ps, double to_ps) const;

private:
    bool raw_hit(int64_t bunch) const;
    double hit_time(int64_t bunch) const;
    ClockConfig clocks_;
    PhysicsConfig physics_;
    PulseShape shape_;
    TdcClock tdc_;
    int channel_;
    double offset_ps_;
};

} // namespace bergamot::front
