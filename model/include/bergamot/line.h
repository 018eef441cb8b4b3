/* Delay-line model, also the line of the RTL testbench through DPI */
#ifndef BERGAMOT_LINE_H
#define BERGAMOT_LINE_H

#include <stdint.h>

#ifdef __cplusplus
extern "C" {
#endif

/* corner: 0 fast, 1 typical, 2 slow. Clears every channel's input. The seed is an
   unsigned long long to match a DPI longint unsigned. */
void bergamot_line_setup(unsigned long long seed, int corner, int channels);
void bergamot_line_set_temperature(double celsius);

/* Input of a channel high over [rise_ps, fall_ps). Pulses are ORed, so a pulser pulse
   and a physics pulse may be added in either order. */
void bergamot_line_add_pulse(int channel, double rise_ps, double fall_ps);
void bergamot_line_discard_before(int channel, double t_ps);

/* Sample of a channel taken at t_ps. Bit i of the 192-bit vector is words[i / 32] bit
   i % 32, as Verilator passes an output bit [191:0]. Sample times of one channel may
   go back by at most 1 us, because older input is dropped. */
void bergamot_line_sample(int channel, double t_ps, uint32_t words[6]);

#ifdef __cplusplus
}

#include "bergamot/taps.h"

#include <map>
#include <vector>

namespace bergamot::front {

using SampleVector = std::array<uint32_t, 6>;

inline bool sample_bit(const SampleVector& words, int tap)
{
    return (words[tap / 32] >> (tap % 32)) & 1u;
}

class LineChannel {
public:
    explicit LineChannel(const TapSet& taps);
    void set_temperature(double celsius);
    void add_pulse(double rise_ps, double fall_ps);
    void discard_before(double t_ps);
    void clear() { input_.clear(); }
    void sample(double t_ps, uint32_t words[6]);
    const TapSet& taps() const { return taps_; }

private:
    void update_positions();
    TapSet taps_;
    std::map<double, double> input_;   // rise -> fall, disjoint
    std::array<double, kTaps> rise_position_{};
    std::array<double, kTaps> fall_position_{};
    double rise_min_ = 0.0, rise_max_ = 0.0, fall_min_ = 0.0, fall_max_ = 0.0;
};

class LineModel {
public:
    void setup(uint64_t seed, Corner corner, int channels);
    void set_temperature(double celsius);
    LineChannel& channel(int index) { return channels_.at(static_cast<size_t>(index)); }
    int channels() const { return static_cast<int>(channels_.size()); }

private:
    std::vector<LineChannel> channels_;
};

// the instance behind the C entry points
LineModel& line_model();

} // namespace bergamot::front

#endif
#endif
