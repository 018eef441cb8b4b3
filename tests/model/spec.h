// Rules of doc/interface.rst and doc/injection.rst, written out again for the tests
#pragma once

#include "bergamot/taps.h"

#include <array>
#include <cstdint>
#include <vector>

namespace model_tests::spec {

using Vector = std::array<uint32_t, 6>;

constexpr int kOldEdgeTaps = 96;
constexpr int kNoTrail = 0xFF;

struct Transitions {
    int rise = 0;
    int fall = 0;
};

Transitions transitions(const Vector& sample);

enum class OldEdgeRule {
    code_difference,      // old when c >= p + 96
    previous_reported,    // old when the previous sample reported a new edge
};

struct HitWord {
    int64_t sample;       // sample at which the word is written
    uint32_t raw;
};

// Encoder and edge pairing, hit words only
class FrontEnd {
public:
    explicit FrontEnd(OldEdgeRule rule = OldEdgeRule::code_difference) : rule_(rule) {}
    void step(int64_t k, const Vector& sample, std::vector<HitWord>& out);
    int old_edges() const { return old_edges_; }

private:
    int judge(int code, int& previous);
    OldEdgeRule rule_;
    int previous_rise_ = -1;
    int previous_fall_ = -1;
    bool open_ = false;
    int64_t lead_sample_ = 0;
    int lead_code_ = 0;
    int old_edges_ = 0;
};

uint32_t hit_word(int64_t lead_sample, int lead_code, int trail_code, int tot_coarse);
inline int word_sample(uint32_t raw) { return static_cast<int>((raw >> 18) & 0x7FF); }
inline int word_lead(uint32_t raw) { return static_cast<int>((raw >> 10) & 0xFF); }
inline int word_trail(uint32_t raw) { return static_cast<int>((raw >> 2) & 0xFF); }
inline int word_tot(uint32_t raw) { return static_cast<int>(raw & 3); }
inline bool is_marker(uint32_t raw) { return word_lead(raw) >= 0xC0; }

// Bins of first sightings against the true tap positions. An isolated edge is first
// reported when it has travelled phi in [origin, origin + T), and code c covers part
// of that range.
struct Bins {
    double origin_ps = 0.0;
    double bin_ps = 0.0;                    // mean tap step
    std::array<double, 192> width_ps{};
    std::array<double, 192> centre_ps{};    // mean phi - origin over the code's range
    int last_code = 0;
};

Bins first_sighting_bins(const bergamot::front::TapSet& taps, bool falling);

struct Inl {
    double worst = 0.0;                     // largest |INL|, bins
    int worst_code = 0;
    double min = 0.0, max = 0.0;
};

// calibrated INL: (E(c) * S >> 15) u against the true centre of code c
Inl calibrated_inl(const Bins& bins, const std::array<uint16_t, 192>& table, uint16_t scale);

// Lookup and walk of doc/interface.rst
struct Lookup {
    uint32_t lead;
    uint32_t tot;
};

Lookup lookup(uint32_t raw, const std::array<uint16_t, 192>& rise, const std::array<uint16_t, 192>& fall,
              uint16_t scale);
int64_t walk(uint32_t tot, int32_t a, int32_t b, int32_t cq);
int32_t signed22(uint32_t value);

// Ethernet CRC-32, bit by bit
uint32_t crc32(const uint8_t* bytes, size_t length);

// extended Hamming code, word {ecc, data}
uint64_t secded_encode(uint64_t data, int data_bits);
int secded_check_bits(int data_bits);

} // namespace model_tests::spec
