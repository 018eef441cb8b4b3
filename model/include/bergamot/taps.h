// Tap delays of one delay line
#pragma once

#include <array>
#include <cstdint>
#include <string>

namespace bergamot::front {

constexpr int kTaps = 192;
constexpr double kTdcPeriodPs = 25000.0 / 3.0;
constexpr double kUnitPs = kTdcPeriodPs / 2048.0;   // u
constexpr double kReferenceTemperatureC = 25.0;
constexpr double kDelayPerDegree = 0.004;

enum class Corner { fast, typical, slow };

const char* corner_name(Corner corner);
bool parse_corner(const std::string& text, Corner& corner);

// Delays at the reference temperature. D_i runs from the line input to the sampled sum
// output of CCU2C i, skew_i is the sampling-clock arrival offset of the flop of tap i.
// Bit i of a sample at t holds the input level at t + skew_i - D_i. All values in ps.
struct TapSet {
    Corner corner = Corner::typical;
    uint64_t seed = 0;
    int channel = 0;
    std::array<double, kTaps> rise_delay{};
    std::array<double, kTaps> fall_delay{};
    std::array<double, kTaps> skew{};
    double temperature_c = kReferenceTemperatureC;

    double scale() const { return 1.0 + kDelayPerDegree * (temperature_c - kReferenceTemperatureC); }

    // effective position D_i - skew_i at the current temperature, ps
    double position(int tap, bool falling) const
    {
        return ((falling ? fall_delay[tap] : rise_delay[tap]) - skew[tap]) * scale();
    }
};

TapSet make_taps(uint64_t seed, int channel, Corner corner);

struct TapStatistics {
    double mean_tap_ps;        // mean position step over the line
    double min_tap_ps;
    double max_tap_ps;
    double tile_step_ps;       // mean step at a tile boundary minus mean step inside a tile
    double skew_min_ps;
    double skew_max_ps;
    double span_ps;            // position of tap 191 minus position of tap 0
    double period_taps;        // tdc period over the mean tap
    int reversed_pairs;        // adjacent taps whose positions are out of order
};

TapStatistics tap_statistics(const TapSet& taps, bool falling);

} // namespace bergamot::front
