#include "spec.h"

#include <algorithm>
#include <cmath>

namespace model_tests::spec {

using bergamot::front::kTaps;
using bergamot::front::kTdcPeriodPs;
using bergamot::front::kUnitPs;

namespace {

bool bit(const Vector& v, int i)
{
    return (v[static_cast<size_t>(i / 32)] >> (i % 32)) & 1u;
}

constexpr uint32_t kTimeMask = (1u << 22) - 1;

int64_t floor_shift(int64_t value, int bits)
{
    const int64_t divisor = int64_t{1} << bits;
    int64_t quotient = value / divisor;
    if (value % divisor != 0 && value < 0) --quotient;
    return quotient;
}

} // namespace

Transitions transitions(const Vector& s)
{
    std::array<bool, kTaps> f{};
    for (int i = 0; i < kTaps; ++i) {
        const bool below = bit(s, i == 0 ? 0 : i - 1);
        const bool here = bit(s, i);
        const bool above = bit(s, i == kTaps - 1 ? kTaps - 1 : i + 1);
        f[static_cast<size_t>(i)] = (below && here) || (below && above) || (here && above);
    }
    Transitions t;
    for (int c = 1; c < kTaps; ++c) {
        const bool newer = f[static_cast<size_t>(c - 1)];
        const bool older = f[static_cast<size_t>(c)];
        if (!t.rise && newer && !older) t.rise = c;
        if (!t.fall && !newer && older) t.fall = c;
    }
    return t;
}

uint32_t hit_word(int64_t lead_sample, int lead_code, int trail_code, int tot_coarse)
{
    return (static_cast<uint32_t>(lead_sample & 0x7FF) << 18) | (static_cast<uint32_t>(lead_code & 0xFF) << 10)
        | (static_cast<uint32_t>(trail_code & 0xFF) << 2) | static_cast<uint32_t>(tot_coarse & 3);
}

// returns the new code, or 0 when the edge is old or absent
int FrontEnd::judge(int code, int& previous)
{
    int fresh = code;
    if (code && previous >= 0) {
        const bool old = rule_ == OldEdgeRule::code_difference ? code >= previous + kOldEdgeTaps : true;
        if (old) {
            fresh = 0;
            ++old_edges_;
        }
    }
    previous = fresh ? fresh : -1;
    return fresh;
}

void FrontEnd::step(int64_t k, const Vector& sample, std::vector<HitWord>& out)
{
    const Transitions t = transitions(sample);
    const int rise = judge(t.rise, previous_rise_);
    const int fall = judge(t.fall, previous_fall_);

    if (open_ && k - lead_sample_ >= 4) {
        out.push_back({k, hit_word(lead_sample_, lead_code_, kNoTrail, 3)});
        open_ = false;
    }

    auto on_rise = [&] {
        if (open_)
            out.push_back({k, hit_word(lead_sample_, lead_code_, kNoTrail,
                                       static_cast<int>(std::min<int64_t>(k - lead_sample_, 3)))});
        open_ = true;
        lead_sample_ = k;
        lead_code_ = rise;
    };
    auto on_fall = [&] {
        if (!open_) return;
        out.push_back({k, hit_word(lead_sample_, lead_code_, fall, static_cast<int>(k - lead_sample_))});
        open_ = false;
    };

    // the larger code is the earlier edge
    if (rise && fall) {
        if (rise > fall) {
            on_rise();
            on_fall();
        } else {
            on_fall();
            on_rise();
        }
    } else if (rise) {
        on_rise();
    } else if (fall) {
        on_fall();
    }
}

Bins first_sighting_bins(const bergamot::front::TapSet& taps, bool falling)
{
    Bins bins;
    std::vector<double> points;
    for (int i = 0; i < kTaps; ++i) points.push_back(taps.position(i, falling));
    std::sort(points.begin(), points.end());
    bins.origin_ps = points.front();
    bins.bin_ps = (taps.position(kTaps - 1, falling) - taps.position(0, falling)) / (kTaps - 1);

    const double end = bins.origin_ps + kTdcPeriodPs;
    std::array<double, 192> moment{};
    for (size_t j = 0; j < points.size() && points[j] < end; ++j) {
        const double low = points[j];
        const double high = std::min(end, j + 1 < points.size() ? points[j + 1] : end);
        if (high <= low) continue;
        const double phi = 0.5 * (low + high);

        // taps reached by the edge hold the new level
        Vector v{};
        for (int i = 0; i < kTaps; ++i) {
            const bool reached = taps.position(i, falling) <= phi;
            if (reached != falling) v[static_cast<size_t>(i / 32)] |= 1u << (i % 32);
        }
        const Transitions t = transitions(v);
        const int code = falling ? t.fall : t.rise;
        if (code <= 0) continue;
        bins.width_ps[static_cast<size_t>(code)] += high - low;
        moment[static_cast<size_t>(code)] += (high - low) * (phi - bins.origin_ps);
        bins.last_code = std::max(bins.last_code, code);
    }
    for (size_t c = 0; c < 192; ++c)
        if (bins.width_ps[c] > 0.0) bins.centre_ps[c] = moment[c] / bins.width_ps[c];
    return bins;
}

Inl calibrated_inl(const Bins& bins, const std::array<uint16_t, 192>& table, uint16_t scale)
{
    Inl inl;
    bool first = true;
    for (int c = 1; c <= bins.last_code; ++c) {
        const size_t index = static_cast<size_t>(c);
        if (bins.width_ps[index] <= 0.0) continue;
        const uint32_t fine = (static_cast<uint32_t>(table[index]) * scale) >> 15;
        const double value = (fine * kUnitPs - bins.centre_ps[index]) / bins.bin_ps;
        if (first || value < inl.min) inl.min = value;
        if (first || value > inl.max) inl.max = value;
        if (first || std::fabs(value) > inl.worst) {
            inl.worst = std::fabs(value);
            inl.worst_code = c;
        }
        first = false;
    }
    return inl;
}

int32_t signed22(uint32_t value)
{
    value &= kTimeMask;
    return value >= (1u << 21) ? static_cast<int32_t>(value) - (1 << 22) : static_cast<int32_t>(value);
}

Lookup lookup(uint32_t raw, const std::array<uint16_t, 192>& rise, const std::array<uint16_t, 192>& fall,
              uint16_t scale)
{
    const uint32_t k = static_cast<uint32_t>(word_sample(raw));
    const uint32_t fine_lead = (static_cast<uint32_t>(rise[static_cast<size_t>(word_lead(raw))]) * scale) >> 15;
    Lookup result{};
    result.lead = ((k << 11) - fine_lead) & kTimeMask;
    if (word_trail(raw) == kNoTrail) {
        result.tot = 16383;
        return result;
    }
    const uint32_t fine_trail = (static_cast<uint32_t>(fall[static_cast<size_t>(word_trail(raw))]) * scale) >> 15;
    const uint32_t trail = (((k + static_cast<uint32_t>(word_tot(raw))) << 11) - fine_trail) & kTimeMask;
    result.tot = static_cast<uint32_t>(std::clamp(signed22(trail - result.lead), 0, 16383));
    return result;
}

int64_t walk(uint32_t tot, int32_t a, int32_t b, int32_t cq)
{
    const int64_t square = static_cast<int64_t>((static_cast<uint64_t>(tot) * tot) >> 10);
    return a + floor_shift(static_cast<int64_t>(b) * tot, 16) + floor_shift(static_cast<int64_t>(cq) * square, 22);
}

uint32_t crc32(const uint8_t* bytes, size_t length)
{
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < length; ++i) {
        crc ^= bytes[i];
        for (int b = 0; b < 8; ++b) crc = (crc >> 1) ^ ((crc & 1u) ? 0xEDB88320u : 0u);
    }
    return crc ^ 0xFFFFFFFFu;
}

int secded_check_bits(int data_bits)
{
    int r = 0;
    while ((1 << r) < data_bits + r + 1) ++r;
    return r + 1;
}

uint64_t secded_encode(uint64_t data, int data_bits)
{
    const int r = secded_check_bits(data_bits) - 1;
    data &= (uint64_t{1} << data_bits) - 1;

    // data bits fill the positions that are not powers of two, in ascending order
    uint64_t ecc = 0;
    int position = 1;
    for (int i = 0; i < data_bits; ++i, ++position) {
        while ((position & (position - 1)) == 0) ++position;
        if ((data >> i) & 1u) ecc ^= static_cast<uint64_t>(position);
    }
    const uint64_t overall = static_cast<uint64_t>(__builtin_parityll(data) ^ __builtin_parityll(ecc));
    ecc |= overall << r;
    return (ecc << data_bits) | data;
}

} // namespace model_tests::spec
