// Counter-based random numbers for the model
#pragma once

#include <cmath>
#include <cstdint>

namespace bergamot::front::detail {

// splitmix64 finalizer
inline uint64_t mix64(uint64_t x)
{
    x += 0x9E3779B97F4A7C15ull;
    x = (x ^ (x >> 30)) * 0xBF58476D1CE4E5B9ull;
    x = (x ^ (x >> 27)) * 0x94D049BB133111EBull;
    return x ^ (x >> 31);
}

// Every random figure in the model is a pure function of (seed, stream, index), so
// any sample, bunch or pulser cycle can be drawn without running the ones before it.
inline uint64_t draw(uint64_t seed, uint64_t stream, uint64_t index)
{
    return mix64(mix64(seed ^ mix64(stream)) ^ index);
}

// uniform in (0, 1)
inline double uniform(uint64_t seed, uint64_t stream, uint64_t index)
{
    return (static_cast<double>(draw(seed, stream, index) >> 11) + 0.5) * 0x1.0p-53;
}

inline double gaussian(uint64_t seed, uint64_t stream, uint64_t index)
{
    const double u1 = uniform(seed, stream, 2 * index);
    const double u2 = uniform(seed, stream, 2 * index + 1);
    return std::sqrt(-2.0 * std::log(u1)) * std::cos(6.283185307179586 * u2);
}

inline double gaussian_clipped(uint64_t seed, uint64_t stream, uint64_t index, double limit)
{
    const double g = gaussian(seed, stream, index);
    return g > limit ? limit : (g < -limit ? -limit : g);
}

// stream identifiers
enum Stream : uint64_t {
    kStreamLineScale = 0x1001,
    kStreamCarryRise,
    kStreamCarryFall,
    kStreamSumRise,
    kStreamSumFall,
    kStreamSkewShape,
    kStreamSkewTap,
    kStreamTdcJitter,
    kStreamMetastable,
    kStreamOscJitter,
    kStreamBunchHit,
    kStreamBunchTime,
    kStreamBunchAmplitude,
    kStreamPulserWidth,
    kStreamPhaseStart,
    kStreamWalkPulse,
    kStreamChannelOffset,
};

} // namespace bergamot::front::detail
