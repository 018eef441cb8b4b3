#include "bergamot/frontend.h"

#include <algorithm>

namespace bergamot::front {

namespace {

struct Bits {
    uint64_t w[3];
};

Bits shift_up(const Bits& x, uint64_t fill)
{
    return {{(x.w[0] << 1) | fill, (x.w[1] << 1) | (x.w[0] >> 63), (x.w[2] << 1) | (x.w[1] >> 63)}};
}

Bits shift_down(const Bits& x, uint64_t fill)
{
    return {{(x.w[0] >> 1) | (x.w[1] << 63), (x.w[1] >> 1) | (x.w[2] << 63), (x.w[2] >> 1) | (fill << 63)}};
}

} // namespace

Transitions find_transitions(const SampleVector& sample)
{
    Bits s{};
    for (int j = 0; j < 3; ++j)
        s.w[j] = static_cast<uint64_t>(sample[2 * j]) | (static_cast<uint64_t>(sample[2 * j + 1]) << 32);

    // bubble filter, s[-1] = s[0] and s[192] = s[191]
    const Bits below = shift_up(s, s.w[0] & 1u);
    const Bits above = shift_down(s, s.w[2] >> 63);
    Bits f{};
    for (int j = 0; j < 3; ++j)
        f.w[j] = (below.w[j] & s.w[j]) | (below.w[j] & above.w[j]) | (s.w[j] & above.w[j]);

    // transition marks at c = 1 to 191
    const Bits previous = shift_up(f, 0);
    Bits mark{};
    for (int j = 0; j < 3; ++j) mark.w[j] = previous.w[j] ^ f.w[j];
    mark.w[0] &= ~1ull;

    // groups of 16 marks, each reduced to a flag and the OR of its offsets
    int first = 0, last = 0;
    for (int group = 0; group < kEncoderGroups; ++group) {
        const uint64_t bits = (mark.w[group / 4] >> (16 * (group % 4))) & 0xFFFFu;
        if (!bits) continue;
        int offset = 0;
        for (int k = 0; k < 16; ++k)
            if (bits >> k & 1u) offset |= k;
        if (!first) first = 16 * group + offset;
        last = 16 * group + offset;
    }

    // the newest level sets the first polarity, the oldest level the last
    const bool newest_high = f.w[0] & 1u;
    const bool oldest_high = f.w[2] >> 63;
    Transitions t;
    if (first) {
        if (newest_high) t.rise = first; else t.fall = first;
        if (last != first && newest_high == oldest_high) {
            if (newest_high) t.fall = last; else t.rise = last;
        }
    }
    t.all_low = (f.w[0] | f.w[1] | f.w[2]) == 0;
    return t;
}

EncoderOutput Encoder::step(const SampleVector& sample)
{
    const Transitions t = find_transitions(sample);
    EncoderOutput out;
    out.line_low = t.all_low;

    if (t.rise) {
        if (previous_rise_ >= 0 && t.rise >= previous_rise_ + kOldEdgeTaps) {
            out.rise_period_valid = true;
            out.rise_period = static_cast<uint8_t>(t.rise - previous_rise_);
        } else {
            out.rise_new = true;
            out.rise_code = static_cast<uint8_t>(t.rise);
        }
    }
    if (t.fall) {
        if (previous_fall_ >= 0 && t.fall >= previous_fall_ + kOldEdgeTaps) {
            out.fall_period_valid = true;
            out.fall_period = static_cast<uint8_t>(t.fall - previous_fall_);
        } else {
            out.fall_new = true;
            out.fall_code = static_cast<uint8_t>(t.fall);
        }
    }
    previous_rise_ = out.rise_new ? out.rise_code : -1;
    previous_fall_ = out.fall_new ? out.fall_code : -1;
    return out;
}

uint32_t make_hit(int64_t lead_sample, int lead_code, int trail_code, int tot_coarse)
{
    return (static_cast<uint32_t>(lead_sample & 0x7FF) << 18) | (static_cast<uint32_t>(lead_code & 0xFF) << 10)
        | (static_cast<uint32_t>(trail_code & 0xFF) << 2) | static_cast<uint32_t>(tot_coarse & 3);
}

uint32_t make_marker(int64_t sample, uint8_t type, uint32_t payload)
{
    return (static_cast<uint32_t>(sample & 0x7FF) << 18) | (static_cast<uint32_t>(type) << 10) | (payload & 0x3FF);
}

void EdgePairing::step(int64_t k, const EncoderOutput& edges, std::vector<Word>& out)
{
    unpaired_ = false;

    // timeout
    if (open_ && k - lead_sample_ >= 4) {
        out.push_back({k, make_hit(lead_sample_, lead_code_, kNoTrail, 3)});
        open_ = false;
    }

    auto rise = [&](int code) {
        if (open_) out.push_back({k, make_hit(lead_sample_, lead_code_, kNoTrail,
                                              static_cast<int>(std::min<int64_t>(k - lead_sample_, 3)))});
        open_ = true;
        lead_sample_ = k;
        lead_code_ = code;
    };
    auto fall = [&](int code) {
        if (!open_) {
            unpaired_ = true;
            return;
        }
        out.push_back({k, make_hit(lead_sample_, lead_code_, code, static_cast<int>(k - lead_sample_))});
        open_ = false;
    };

    // larger code is the earlier edge
    if (edges.rise_new && edges.fall_new) {
        if (edges.rise_code > edges.fall_code) {
            rise(edges.rise_code);
            fall(edges.fall_code);
        } else {
            fall(edges.fall_code);
            rise(edges.rise_code);
        }
    } else if (edges.rise_new) {
        rise(edges.rise_code);
    } else if (edges.fall_new) {
        fall(edges.fall_code);
    }
}

void FrontEndChannel::reset()
{
    resume();
    injection_count_ = 0;
}

void FrontEndChannel::resume()
{
    encoder_.reset();
    pairing_.reset();
    last_ = EncoderOutput{};
    toggle_valid_ = false;
    marker_due_ = false;
    toggle_sample_ = 0;
}

void FrontEndChannel::step(int64_t k, const SampleVector& sample, bool toggle_seen, std::vector<Word>& out)
{
    last_ = encoder_.step(sample);
    pairing_.step(k, last_, out);

    // period markers only for old edges inside the span of the latest injection
    const int64_t age = k - toggle_sample_;
    if (toggle_valid_ && age >= kSpanFirst && age <= kSpanLast) {
        if (last_.rise_period_valid)
            out.push_back({k, make_marker(k, kMarkerPeriod, static_cast<uint32_t>(last_.rise_period) << 2)});
        if (last_.fall_period_valid)
            out.push_back({k, make_marker(k, kMarkerPeriod, (static_cast<uint32_t>(last_.fall_period) << 2) | 2u)});

        // A falling edge with no open hit means a rising edge was hidden behind a later
        // one in the same sample, which the engine cannot see from the hits alone.
        if (pairing_.unpaired())
            out.push_back({k, make_marker(k, kMarkerUnpaired, static_cast<uint32_t>(last_.fall_code) << 2)});
    }

    // The marker carries k_t but is written at k_t + 4, the last sample before the
    // earliest injection, so that its line-low bit looks at the sample before the pulse.
    if (marker_due_ && age == kMarkerDelay) {
        const uint32_t low = (last_.line_low && !pairing_.open()) ? 1u : 0u;
        out.push_back({k, make_marker(toggle_sample_, kMarkerInjection, (low << 9) | (injection_count_ & 0x1FF))});
        ++injection_count_;
        marker_due_ = false;
    }

    if (toggle_seen) {
        toggle_valid_ = true;
        marker_due_ = true;
        toggle_sample_ = k;
    }
}

void BundleRegister::reset()
{
    head_.clear();
    output_valid_ = false;
    lost_ = 0;
}

void BundleRegister::step(int64_t sample, const std::vector<Word>& bundle, bool ready, std::vector<Word>& written)
{
    if (output_valid_ && ready) written.push_back(output_);

    const bool load = !head_.empty() && (!output_valid_ || ready);
    const bool last = load && head_.size() == 1;
    const bool take = (!bundle.empty() || lost_ != 0) && (head_.empty() || last);

    if (load) {
        output_ = head_.front();
        output_valid_ = true;
        head_.erase(head_.begin());
    } else if (ready) {
        output_valid_ = false;
    }

    if (take) {
        if (lost_ != 0) head_.push_back({sample, make_marker(sample, kMarkerOverflow, lost_)});
        head_.insert(head_.end(), bundle.begin(), bundle.end());
        lost_ = 0;
    } else {
        lost_ = std::min<uint32_t>(lost_ + static_cast<uint32_t>(bundle.size()), 1023);
    }
}

} // namespace bergamot::front
