#include "bergamot/line.h"

#include <algorithm>
#include <cstring>
#include <iterator>

namespace bergamot::front {

namespace {
constexpr double kKeepPs = 1.0e6;
}

LineChannel::LineChannel(const TapSet& taps) : taps_(taps)
{
    update_positions();
}

void LineChannel::update_positions()
{
    for (int i = 0; i < kTaps; ++i) {
        rise_position_[i] = taps_.position(i, false);
        fall_position_[i] = taps_.position(i, true);
    }
    rise_min_ = *std::min_element(rise_position_.begin(), rise_position_.end());
    rise_max_ = *std::max_element(rise_position_.begin(), rise_position_.end());
    fall_min_ = *std::min_element(fall_position_.begin(), fall_position_.end());
    fall_max_ = *std::max_element(fall_position_.begin(), fall_position_.end());
}

void LineChannel::set_temperature(double celsius)
{
    taps_.temperature_c = celsius;
    update_positions();
}

void LineChannel::add_pulse(double rise_ps, double fall_ps)
{
    if (!(fall_ps > rise_ps)) return;

    // merge with every interval it touches
    auto it = input_.upper_bound(rise_ps);
    if (it != input_.begin()) {
        auto before = std::prev(it);
        if (before->second >= rise_ps) it = before;
    }
    while (it != input_.end() && it->first <= fall_ps) {
        rise_ps = std::min(rise_ps, it->first);
        fall_ps = std::max(fall_ps, it->second);
        it = input_.erase(it);
    }
    input_.emplace(rise_ps, fall_ps);
}

void LineChannel::discard_before(double t_ps)
{
    while (!input_.empty() && input_.begin()->second < t_ps) input_.erase(input_.begin());
}

void LineChannel::sample(double t_ps, uint32_t words[6])
{
    std::memset(words, 0, 6 * sizeof(uint32_t));
    discard_before(t_ps - kKeepPs - fall_max_);

    // Tap i is high when some input interval [s, e) has s <= t - Pr_i and e > t - Pf_i,
    // which also swallows a pulse whose falling edge overtakes its rising edge.
    const double low = t_ps - fall_max_;
    const double high = t_ps - rise_min_;
    auto first = input_.upper_bound(low);
    if (first != input_.begin() && std::prev(first)->second > low) --first;
    auto last = first;
    int count = 0;
    while (last != input_.end() && last->first <= high) {
        ++last;
        ++count;
    }
    if (count == 0) return;

    if (count == 1 && first->first <= t_ps - rise_max_ && first->second > t_ps - fall_min_) {
        std::memset(words, 0xFF, 6 * sizeof(uint32_t));
        return;
    }

    for (int i = 0; i < kTaps; ++i) {
        const double rise_limit = t_ps - rise_position_[i];
        const double fall_limit = t_ps - fall_position_[i];
        for (auto it = first; it != last; ++it) {
            if (it->first <= rise_limit && it->second > fall_limit) {
                words[i >> 5] |= 1u << (i & 31);
                break;
            }
        }
    }
}

void LineModel::setup(uint64_t seed, Corner corner, int channels)
{
    channels_.clear();
    for (int c = 0; c < channels; ++c) channels_.emplace_back(make_taps(seed, c, corner));
}

void LineModel::set_temperature(double celsius)
{
    for (auto& channel : channels_) channel.set_temperature(celsius);
}

LineModel& line_model()
{
    static LineModel model;
    return model;
}

} // namespace bergamot::front

using bergamot::front::line_model;

extern "C" void bergamot_line_setup(unsigned long long seed, int corner, int channels)
{
    const auto c = corner == 0 ? bergamot::front::Corner::fast
        : (corner == 2 ? bergamot::front::Corner::slow : bergamot::front::Corner::typical);
    line_model().setup(seed, c, channels);
}

extern "C" void bergamot_line_set_temperature(double celsius)
{
    line_model().set_temperature(celsius);
}

extern "C" void bergamot_line_add_pulse(int channel, double rise_ps, double fall_ps)
{
    line_model().channel(channel).add_pulse(rise_ps, fall_ps);
}

extern "C" void bergamot_line_discard_before(int channel, double t_ps)
{
    line_model().channel(channel).discard_before(t_ps);
}

extern "C" void bergamot_line_sample(int channel, double t_ps, uint32_t words[6])
{
    line_model().channel(channel).sample(t_ps, words);
}
