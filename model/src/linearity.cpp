#include "bergamot/linearity.h"

#include "bergamot/frontend.h"

#include <algorithm>

namespace bergamot::front {

namespace {

// code reported for an isolated edge that has travelled phi
int code_at(const TapSet& taps, bool falling, double phi)
{
    SampleVector words{};
    for (int i = 0; i < kTaps; ++i) {
        const bool reached = phi >= taps.position(i, falling);
        if (reached != falling) words[i / 32] |= 1u << (i % 32);
    }
    const Transitions t = find_transitions(words);
    return falling ? t.fall : t.rise;
}

} // namespace

CodeBins code_bins(const TapSet& taps, bool falling)
{
    CodeBins bins;
    bins.falling = falling;
    bins.width_ps.assign(kTaps, 0.0);
    bins.centre_ps.assign(kTaps, 0.0);

    std::vector<double> points;
    for (int i = 0; i < kTaps; ++i) points.push_back(taps.position(i, falling));
    std::sort(points.begin(), points.end());
    bins.origin_ps = points.front();
    bins.lsb_ps = (taps.position(kTaps - 1, falling) - taps.position(0, falling)) / (kTaps - 1);

    // integrate phi over [origin, origin + T) piece by piece
    const double end = bins.origin_ps + kTdcPeriodPs;
    std::vector<double> moment(kTaps, 0.0);
    for (size_t j = 0; j < points.size(); ++j) {
        const double low = points[j];
        if (low >= end) break;
        const double high = std::min(end, j + 1 < points.size() ? points[j + 1] : end);
        if (high <= low) continue;
        const int code = code_at(taps, falling, 0.5 * (low + high));
        if (code <= 0) continue;
        bins.width_ps[code] += high - low;
        moment[code] += (high - low) * (0.5 * (low + high) - bins.origin_ps);
        bins.last_code = std::max(bins.last_code, code);
    }
    for (int c = 0; c < kTaps; ++c)
        if (bins.width_ps[c] > 0.0) bins.centre_ps[c] = moment[c] / bins.width_ps[c];
    return bins;
}

Linearity linearity(const CodeBins& bins, const Table& table, uint16_t scale)
{
    Linearity result;
    result.dnl.assign(kTaps, 0.0);
    result.inl_raw.assign(kTaps, 0.0);
    result.inl.assign(kTaps, 0.0);
    bool first = true;
    for (int c = 1; c <= bins.last_code; ++c) {
        if (bins.width_ps[c] <= 0.0) continue;
        result.dnl[c] = bins.width_ps[c] / bins.lsb_ps - 1.0;
        result.inl_raw[c] = bins.centre_ps[c] / bins.lsb_ps - (c - 0.5);
        const uint32_t fine = (static_cast<uint32_t>(table[c]) * scale) >> 15;
        result.inl[c] = (fine * kUnitPs - bins.centre_ps[c]) / bins.lsb_ps;
        // the top code is cut by the period and has no full width
        const bool whole = c < bins.last_code;
        if (first) {
            result.dnl_min = result.dnl_max = result.dnl[c];
            result.inl_raw_min = result.inl_raw_max = result.inl_raw[c];
            result.inl_min = result.inl_max = result.inl[c];
            first = false;
        }
        if (whole) {
            result.dnl_min = std::min(result.dnl_min, result.dnl[c]);
            result.dnl_max = std::max(result.dnl_max, result.dnl[c]);
        }
        result.inl_raw_min = std::min(result.inl_raw_min, result.inl_raw[c]);
        result.inl_raw_max = std::max(result.inl_raw_max, result.inl_raw[c]);
        result.inl_min = std::min(result.inl_min, result.inl[c]);
        result.inl_max = std::max(result.inl_max, result.inl[c]);
    }
    return result;
}

std::vector<double> histogram_dnl(const Histogram& histogram, uint32_t period_sum, int m_log2)
{
    const double period = static_cast<double>(period_sum) / kPeriodBlock;
    const double mean = static_cast<double>(1u << m_log2) / period;
    std::vector<double> dnl(kTaps, 0.0);
    const int last = std::min(kTaps - 1, static_cast<int>(period));
    for (int c = 1; c <= last; ++c) dnl[c] = histogram[c] / mean - 1.0;
    return dnl;
}

} // namespace bergamot::front
