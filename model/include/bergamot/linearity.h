// DNL and INL against the true tap delays
#pragma once

#include "bergamot/engine.h"
#include "bergamot/taps.h"

#include <vector>

namespace bergamot::front {

// Bins of first sightings. An isolated edge is first reported when it has travelled
// phi in [origin, origin + T), and code c then covers a width of that range. Found by
// running the encoder over every interval between tap positions, so bubbles count.
struct CodeBins {
    bool falling = false;
    double origin_ps = 0.0;
    double lsb_ps = 0.0;                     // mean tap step, one bin
    std::vector<double> width_ps;            // per code, 0 to 191
    std::vector<double> centre_ps;           // mean phi - origin, per code
    int last_code = 0;                       // highest code with a first sighting
};

CodeBins code_bins(const TapSet& taps, bool falling);

struct Linearity {
    // per code, in bins
    std::vector<double> dnl;                 // true bin width over the LSB, minus 1
    std::vector<double> inl_raw;             // uniform bins against the true centres
    std::vector<double> inl;                 // table times S against the true centres
    double dnl_min = 0.0, dnl_max = 0.0;
    double inl_raw_min = 0.0, inl_raw_max = 0.0;
    double inl_min = 0.0, inl_max = 0.0;
    double max_abs_inl() const { return inl_max > -inl_min ? inl_max : -inl_min; }
};

// The calibrated INL of code c is (E(c) * S >> 15) u minus the true centre of bin c,
// over the codes that first sightings reach.
Linearity linearity(const CodeBins& bins, const Table& table, uint16_t scale);

// DNL seen by a histogram, h_c * N / M - 1, for codes 1 to N
std::vector<double> histogram_dnl(const Histogram& histogram, uint32_t period_sum, int m_log2);

} // namespace bergamot::front
