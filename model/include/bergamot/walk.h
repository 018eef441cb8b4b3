// Lookup arithmetic and the walk fit
#pragma once

#include "bergamot/clocks.h"
#include "bergamot/engine.h"
#include "bergamot/pulse.h"
#include "bergamot/taps.h"

#include <cstdint>
#include <vector>

namespace bergamot::front {

// Times in u as the lookup forms them, 22-bit modular except tot
struct LookupTimes {
    uint32_t lead;
    uint32_t trail;
    uint32_t tot;        // clamped to 0 to 16383
};

LookupTimes lookup_times(uint32_t raw_hit, const Table& rise, const Table& fall, uint16_t scale);

struct WalkCoefficients {
    int32_t a = 0;       // signed 18-bit, u
    int32_t b = 0;       // u per u, 2^-16
    int32_t cq = 0;      // u per u^2, 2^-32
};

// A + ((B * tot) >>> 16) + ((Cq * ((tot * tot) >> 10)) >>> 22), in u
int32_t walk_correction(uint32_t tot, const WalkCoefficients& walk);
uint32_t corrected_lead(uint32_t lead, uint32_t tot, const WalkCoefficients& walk);

struct WalkConfig {
    Corner corner = Corner::typical;
    uint64_t seed = 1;
    int channel = 0;
    double temperature_c = kReferenceTemperatureC;
    PulseShape shape;
    ClockConfig clocks;
    int amplitudes = 40;                     // log-spaced over the shape's range
    int pulses_per_amplitude = 200;
};

struct WalkPoint {
    double amplitude_v;
    double tot_u;                            // mean measured tot
    double mean_error_bins;                  // t_corr - t_true
    double rms_error_bins;
    double max_error_bins;                   // largest |t_corr - t_true|
};

struct WalkResult {
    WalkCoefficients coefficients;
    double a_u = 0.0, b = 0.0, c_per_u = 0.0;   // least-squares fit before rounding
    bool coefficients_fit = true;               // all three fit in signed 18 bits
    double bin_ps = 0.0;
    std::vector<WalkPoint> points;
    double worst_mean_error_bins = 0.0;         // largest |mean| over amplitudes
    double worst_error_bins = 0.0;              // largest single hit
    double uncorrected_spread_bins = 0.0;       // range of mean t_lead - t_true
};

// Runs isolated pulses of every amplitude at random phases through the line, looks them
// up with the given tables and scale, and fits A, B and Cq by least squares.
WalkResult fit_walk(const WalkConfig& config, const Table& rise, const Table& fall, uint16_t scale);

// leading-time error of given coefficients, same pulses as fit_walk
WalkResult walk_error(const WalkConfig& config, const Table& rise, const Table& fall, uint16_t scale,
                      const WalkCoefficients& coefficients);

} // namespace bergamot::front
