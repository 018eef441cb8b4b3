// Detector pulses and the discriminator
#pragma once

#include <vector>

namespace bergamot::front {

// Gaussian pulses of amplitude A (V) at a fixed threshold, after the reference's pulse
// model, plus a comparator delay that falls with overdrive:
//   d(A) = delay + dispersion / (1 + (A - threshold) / overdrive_scale)
struct PulseShape {
    double fwhm_ps = 10000.0;
    double threshold_v = 0.5;
    double amplitude_min_v = 0.6;
    double amplitude_max_v = 5.0;
    double comparator_delay_ps = 2500.0;
    double comparator_dispersion_ps = 500.0;
    double overdrive_scale_v = 0.2;

    double sigma_ps() const;
    double comparator_ps(double amplitude_v) const;
};

struct Pulse {
    double peak_ps;      // true time of the hit
    double amplitude_v;
};

// discriminator output, high over [rise_ps, fall_ps)
struct Interval {
    double rise_ps;
    double fall_ps;
};

// Overlapping pulses are summed before the threshold. Edges are solved to 0.01 ps.
std::vector<Interval> discriminate(std::vector<Pulse> pulses, const PulseShape& shape);

// isolated pulse, analytic, ps
double lead_offset_ps(const PulseShape& shape, double amplitude_v);  // rise minus peak
double tot_ps(const PulseShape& shape, double amplitude_v);

// The largest ToT that lets two largest pulses 25 ns apart dip below threshold:
// 25 ns * sqrt(ln r / ln 2r) with r = amplitude_max / threshold.
double double_pulse_tot_limit_ps(const PulseShape& shape, double separation_ps = 25000.0);

// lowest value of two largest pulses at the given separation, V
double double_pulse_dip_v(const PulseShape& shape, double separation_ps = 25000.0);

} // namespace bergamot::front
