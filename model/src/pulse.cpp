#include "bergamot/pulse.h"

#include <algorithm>
#include <cmath>

namespace bergamot::front {

double PulseShape::sigma_ps() const
{
    return fwhm_ps / (2.0 * std::sqrt(2.0 * std::log(2.0)));
}

double PulseShape::comparator_ps(double amplitude_v) const
{
    const double overdrive = std::max(0.0, amplitude_v - threshold_v);
    return comparator_delay_ps + comparator_dispersion_ps / (1.0 + overdrive / overdrive_scale_v);
}

double lead_offset_ps(const PulseShape& shape, double amplitude_v)
{
    return -shape.sigma_ps() * std::sqrt(2.0 * std::log(amplitude_v / shape.threshold_v))
        + shape.comparator_ps(amplitude_v);
}

double tot_ps(const PulseShape& shape, double amplitude_v)
{
    return 2.0 * shape.sigma_ps() * std::sqrt(2.0 * std::log(amplitude_v / shape.threshold_v));
}

double double_pulse_tot_limit_ps(const PulseShape& shape, double separation_ps)
{
    const double r = shape.amplitude_max_v / shape.threshold_v;
    return separation_ps * std::sqrt(std::log(r) / std::log(2.0 * r));
}

double double_pulse_dip_v(const PulseShape& shape, double separation_ps)
{
    const double half = separation_ps / 2.0;
    const double sigma = shape.sigma_ps();
    return 2.0 * shape.amplitude_max_v * std::exp(-half * half / (2.0 * sigma * sigma));
}

namespace {

// Times inside a cluster are taken from its first peak, because at hundreds of seconds
// a double in ps no longer resolves the 0.01 ps the search stops at.
struct Cluster {
    const Pulse* begin;
    const Pulse* end;
    double sigma;
    double threshold;
    double origin;

    double value(double t) const
    {
        double v = -threshold;
        for (const Pulse* p = begin; p != end; ++p) {
            const double x = (t - (p->peak_ps - origin)) / sigma;
            if (std::fabs(x) < 12.0) v += p->amplitude_v * std::exp(-0.5 * x * x);
        }
        return v;
    }
};

double bisect(const Cluster& cluster, double low, double high)
{
    double value_low = cluster.value(low);
    for (int i = 0; i < 80 && high - low > 0.01; ++i) {
        const double mid = 0.5 * (low + high);
        const double value_mid = cluster.value(mid);
        if ((value_mid > 0.0) == (value_low > 0.0)) {
            low = mid;
            value_low = value_mid;
        } else {
            high = mid;
        }
    }
    return 0.5 * (low + high);
}

// golden-section search for the segment maximum
double refine_peak(const Cluster& cluster, double centre, double step)
{
    constexpr double ratio = 0.6180339887498949;
    double low = centre - step, high = centre + step;
    double a = high - ratio * (high - low), b = low + ratio * (high - low);
    double value_a = cluster.value(a), value_b = cluster.value(b);
    for (int i = 0; i < 80 && high - low > 0.01; ++i) {
        if (value_a < value_b) {
            low = a;
            a = b;
            value_a = value_b;
            b = low + ratio * (high - low);
            value_b = cluster.value(b);
        } else {
            high = b;
            b = a;
            value_b = value_a;
            a = high - ratio * (high - low);
            value_a = cluster.value(a);
        }
    }
    return std::max(value_a, value_b);
}

} // namespace

std::vector<Interval> discriminate(std::vector<Pulse> pulses, const PulseShape& shape)
{
    std::vector<Interval> out;
    std::sort(pulses.begin(), pulses.end(),
              [](const Pulse& a, const Pulse& b) { return a.peak_ps < b.peak_ps; });
    const double sigma = shape.sigma_ps();
    const double reach = 12.0 * sigma;

    size_t first = 0;
    while (first < pulses.size()) {
        // pulses closer than the reach are summed
        size_t last = first + 1;
        double amplitude_sum = pulses[first].amplitude_v;
        while (last < pulses.size() && pulses[last].peak_ps - pulses[last - 1].peak_ps < reach) {
            amplitude_sum += pulses[last].amplitude_v;
            ++last;
        }
        const double origin = pulses[first].peak_ps;
        const Cluster cluster{pulses.data() + first, pulses.data() + last, sigma, shape.threshold_v, origin};
        if (amplitude_sum > shape.threshold_v) {
            const double half = sigma * std::sqrt(2.0 * std::log(amplitude_sum / shape.threshold_v)) + sigma;
            const double start = -half;
            const double stop = pulses[last - 1].peak_ps - origin + half;
            const double step = sigma / 16.0;

            double t = start;
            double previous = cluster.value(t);
            double rise = 0.0, peak = 0.0, peak_t = 0.0;
            bool high = previous > 0.0;
            while (t < stop) {
                const double next_t = std::min(stop, t + step);
                const double value = cluster.value(next_t);
                if (high && value > peak) {
                    peak = value;
                    peak_t = next_t;
                }
                if ((value > 0.0) != (previous > 0.0)) {
                    const double crossing = bisect(cluster, t, next_t);
                    if (value > 0.0) {
                        rise = crossing;
                        peak = value;
                        peak_t = next_t;
                        high = true;
                    } else if (high) {
                        // comparator delay from the overdrive of this segment
                        const double delay = shape.comparator_ps(refine_peak(cluster, peak_t, step) + shape.threshold_v);
                        out.push_back({origin + (rise + delay), origin + (crossing + delay)});
                        high = false;
                    }
                }
                previous = value;
                t = next_t;
            }
        }
        first = last;
    }
    return out;
}

} // namespace bergamot::front
