// Calibration runs, temperature ramp and injection probes of one channel
#pragma once

#include "bergamot/clocks.h"
#include "bergamot/engine.h"
#include "bergamot/frontend.h"
#include "bergamot/line.h"
#include "bergamot/linearity.h"
#include "bergamot/pulse.h"
#include "bergamot/taps.h"

#include <cstdint>
#include <vector>

namespace bergamot::front {

// Runs samples k_first to k_last of one line through the front end and its bundle
// register, with the latency buffer always ready. toggle_sample is the sample at which
// an injection toggle is seen, or -1.
void run_samples(LineChannel& line, FrontEndChannel& front, const TdcClock& clock, int64_t k_first,
                 int64_t k_last, int64_t toggle_sample, std::vector<Word>& out);

// Words of one channel for a given input, samples k_first to k_last, from reset, with
// the latency buffer always ready.
std::vector<Word> simulate_channel(const TapSet& taps, const ClockConfig& clocks,
                                   const std::vector<Interval>& input, int64_t k_first, int64_t k_last,
                                   const std::vector<int64_t>& toggle_samples = {});

struct CalibrationConfig {
    Corner corner = Corner::typical;
    uint64_t seed = 1;
    int channel = 0;
    double temperature_c = kReferenceTemperatureC;
    double physics_rate_hz = 4.0e6;          // copied into physics.rate_hz
    EngineSettings engine;
    ClockConfig clocks;
    PhysicsConfig physics;
    PulseShape shape;
    int64_t max_injections = 0;              // 0: eight times M
};

struct CalibrationResult {
    TableStatus status = TableStatus::collecting;
    FlatnessResult flatness;                 // the deciding polarity
    FlatnessResult rise_flatness, fall_flatness;
    PhaseCheck phase;
    int64_t injections = 0;
    std::array<uint64_t, 7> verdicts{};
    double acceptance = 0.0;
    double simulated_s = 0.0;                // pulser time covered
    double run_s = 0.0;                      // wall time of the run
    uint32_t period_sum = 0;                 // rising plus falling, 2 x 64 samples
    uint32_t rise_period_sum = 0, fall_period_sum = 0;
    double true_period_taps = 0.0;           // T over the mean rising tap
    double true_fall_period_taps = 0.0;
    std::array<int, 2> running_width_q4{};   // ToT coarse 0 and 1
    Table rise_table{}, fall_table{};
    Histogram rise_histogram{}, fall_histogram{};
    uint16_t scale = 0x8000;
    Linearity rise, fall;                    // calibrated table against the true taps
    double max_abs_inl() const;
};

// One table build of one channel, simulating only the samples around each injection.
CalibrationResult run_calibration(const CalibrationConfig& config);

struct RampStep {
    double temperature_c;
    double true_period_taps;
    uint32_t period_sum;
    uint32_t rise_period_sum;
    uint16_t scale;
    double max_abs_inl;                      // with the measured scale
    double max_abs_inl_unscaled;             // with the scale left at calibration
};

struct RampConfig {
    CalibrationConfig calibration;           // built at calibration.temperature_c
    double end_c = 35.0;
    int steps = 10;
    int burst_injections = 1024;             // period burst at each step
};

struct RampResult {
    CalibrationResult calibration;
    std::vector<RampStep> steps;
    double worst_inl = 0.0;
};

RampResult run_temperature_ramp(const RampConfig& config);

// A physics pulse placed against one injection. The same window is run with the pulser
// alone, the physics pulse alone and both, so a test can see what the collision did.
struct CollisionResult {
    int64_t toggle_sample = 0;
    int64_t span_first = 0, span_last = 0;   // injection span, samples
    Verdict verdict = Verdict::no_hit;
    std::vector<Word> both, pulser_only, physics_only;
    bool physics_hit_intact = false;         // its hit words appear unchanged in both
    bool physics_in_span = false;            // its leading sample lies in the span
    bool accepted_codes_clean = true;        // if accepted, the pulser's own codes
};

CollisionResult probe_collision(const CalibrationConfig& config, int64_t fire_cycle, double offset_ps,
                                double amplitude_v);

} // namespace bergamot::front
