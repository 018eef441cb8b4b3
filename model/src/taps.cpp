#include "bergamot/taps.h"

#include "random.h"

#include <algorithm>
#include <cmath>

namespace bergamot::front {

namespace {

// Trellis ECP5 database, timing/speed_8/cells.json, cell SCCU2C, IOPath delays in ps
// as {min, typ, max}. We take min, typ and max as the fast, typical and slow corners.
constexpr double kCarryPs[3] = {50.0, 53.0, 56.0};     // FCI -> FCO
constexpr double kSum1Ps[3] = {257.0, 303.0, 349.0};   // FCI -> F1
constexpr double kLutCarryPs[3] = {144.0, 249.0, 355.0}; // A0 -> FCO

// Model assumptions, see doc/model.rst
constexpr double kEntryRoutePs = 450.0;       // LVDS buffer to the A0 input of tap 0
constexpr double kTileHopPs = 9.0;            // extra carry delay into the next tile
constexpr double kCarrySpread = 0.08;         // relative sigma per CCU2C
constexpr double kSumSpread = 0.02;
constexpr double kFallCarryExcess = 0.025;    // falling input edges run this much slower
constexpr double kFallSumExcess = 0.02;
constexpr double kFallSpread = 0.01;
constexpr double kLineSpread = 0.01;          // line-to-line sigma of the mean delay
constexpr double kSkewSlopePs = 15.0;         // linear part across the 48 columns
constexpr double kSkewBowPs = 10.0;           // parabolic part
constexpr double kSkewShapeSpread = 0.3;
constexpr double kSkewTapPs = 2.5;            // random part per flop
constexpr double kClip = 3.0;

int corner_index(Corner corner)
{
    return corner == Corner::fast ? 0 : (corner == Corner::typical ? 1 : 2);
}

} // namespace

const char* corner_name(Corner corner)
{
    switch (corner) {
    case Corner::fast: return "fast";
    case Corner::typical: return "typical";
    case Corner::slow: return "slow";
    }
    return "?";
}

bool parse_corner(const std::string& text, Corner& corner)
{
    if (text == "fast") corner = Corner::fast;
    else if (text == "typical" || text == "typ") corner = Corner::typical;
    else if (text == "slow") corner = Corner::slow;
    else return false;
    return true;
}

TapSet make_taps(uint64_t seed, int channel, Corner corner)
{
    using namespace detail;
    TapSet taps;
    taps.corner = corner;
    taps.seed = seed;
    taps.channel = channel;

    const int c = corner_index(corner);
    const uint64_t line_seed = draw(seed, kStreamLineScale, static_cast<uint64_t>(channel));
    const double line_scale = 1.0 + kLineSpread * gaussian_clipped(line_seed, kStreamLineScale, 0, kClip);
    const double corner_scale = kCarryPs[c] / kCarryPs[1];

    // tap 0 takes the hit through its LUT into the carry, and we sample F1 of every CCU2C
    const double entry = (kEntryRoutePs * corner_scale + kLutCarryPs[c] - kCarryPs[c]) * line_scale;

    // The hop is added at every fourth carry and taken out of the other three, so the
    // mean carry per CCU2C stays at the database figure.
    const double hop = kTileHopPs * corner_scale;
    double rise_chain = entry;
    double fall_chain = entry * (1.0 + kFallCarryExcess);
    for (int i = 0; i < kTaps; ++i) {
        const double rise_sum = kSum1Ps[c] * line_scale
            * (1.0 + kSumSpread * gaussian_clipped(line_seed, kStreamSumRise, i, kClip));
        const double fall_sum = rise_sum * (1.0 + kFallSumExcess)
            * (1.0 + kFallSpread * gaussian_clipped(line_seed, kStreamSumFall, i, kClip));
        taps.rise_delay[i] = rise_chain + rise_sum;
        taps.fall_delay[i] = fall_chain + fall_sum;

        const bool boundary = (i % 4) == 3;
        const double nominal = kCarryPs[c] * line_scale + (boundary ? hop : -hop / 3.0);
        const double rise_carry = nominal
            * (1.0 + kCarrySpread * gaussian_clipped(line_seed, kStreamCarryRise, i, kClip));
        const double fall_carry = rise_carry * (1.0 + kFallCarryExcess)
            * (1.0 + kFallSpread * gaussian_clipped(line_seed, kStreamCarryFall, i, kClip));
        rise_chain += rise_carry;
        fall_chain += fall_carry;
    }

    // skew, with the four flops of a tile in one column
    const double slope = kSkewSlopePs * (1.0 + kSkewShapeSpread * gaussian_clipped(line_seed, kStreamSkewShape, 0, kClip));
    const double bow = kSkewBowPs * (1.0 + kSkewShapeSpread * gaussian_clipped(line_seed, kStreamSkewShape, 1, kClip));
    for (int i = 0; i < kTaps; ++i) {
        const double x = (i / 4) / 47.0 - 0.5;
        const double smooth = slope * x + bow * (4.0 * x * x - 1.0 / 3.0);
        taps.skew[i] = smooth + kSkewTapPs * gaussian_clipped(line_seed, kStreamSkewTap, i, kClip);
    }
    return taps;
}

TapStatistics tap_statistics(const TapSet& taps, bool falling)
{
    TapStatistics s{};
    s.min_tap_ps = 1e9;
    s.max_tap_ps = -1e9;
    double inside = 0.0, boundary = 0.0;
    int inside_count = 0, boundary_count = 0;
    for (int i = 1; i < kTaps; ++i) {
        const double step = taps.position(i, falling) - taps.position(i - 1, falling);
        s.min_tap_ps = std::min(s.min_tap_ps, step);
        s.max_tap_ps = std::max(s.max_tap_ps, step);
        if (step <= 0.0) ++s.reversed_pairs;
        if (i % 4 == 0) { boundary += step; ++boundary_count; }
        else { inside += step; ++inside_count; }
    }
    s.tile_step_ps = boundary / boundary_count - inside / inside_count;
    s.span_ps = taps.position(kTaps - 1, falling) - taps.position(0, falling);
    s.mean_tap_ps = s.span_ps / (kTaps - 1);
    s.period_taps = kTdcPeriodPs / s.mean_tap_ps;
    s.skew_min_ps = *std::min_element(taps.skew.begin(), taps.skew.end()) * taps.scale();
    s.skew_max_ps = *std::max_element(taps.skew.begin(), taps.skew.end()) * taps.scale();
    return s;
}

} // namespace bergamot::front
