// Encoder, edge pairing and raw words of one channel
#pragma once

#include "bergamot/line.h"

#include <cstdint>
#include <vector>

namespace bergamot::front {

constexpr int kOldEdgeTaps = 96;
constexpr int kEncoderGroups = 12;
constexpr uint8_t kNoTrail = 0xFF;
constexpr uint8_t kMarkerInjection = 0xF0;
constexpr uint8_t kMarkerOverflow = 0xF1;
constexpr uint8_t kMarkerPeriod = 0xF2;
constexpr uint8_t kMarkerUnpaired = 0xF3;

// injection span and injection marker, samples after the toggle sample k_t
constexpr int kSpanFirst = 2;
constexpr int kSpanLast = 10;
constexpr int kMarkerDelay = 4;

struct EncoderOutput {
    bool rise_new = false;
    uint8_t rise_code = 0;      // zero unless rise_new
    bool fall_new = false;
    uint8_t fall_code = 0;
    bool rise_period_valid = false;
    bool fall_period_valid = false;
    uint8_t rise_period = 0;    // c - p, zero unless valid
    uint8_t fall_period = 0;
    bool line_low = false;      // every bit of the bubble-filtered vector is zero
};

// lowest rising and falling transition codes of one vector, 0 when none
struct Transitions {
    int rise = 0;
    int fall = 0;
    bool all_low = false;
};

Transitions find_transitions(const SampleVector& sample);

class Encoder {
public:
    EncoderOutput step(const SampleVector& sample);
    void reset() { previous_rise_ = previous_fall_ = -1; }

private:
    int previous_rise_ = -1;
    int previous_fall_ = -1;
};

// 29-bit raw word with the full sample index it is labelled with
struct Word {
    int64_t sample;
    uint32_t raw;
};

uint32_t make_hit(int64_t lead_sample, int lead_code, int trail_code, int tot_coarse);
uint32_t make_marker(int64_t sample, uint8_t type, uint32_t payload);

inline int word_sample(uint32_t raw) { return static_cast<int>((raw >> 18) & 0x7FF); }
inline int word_code(uint32_t raw) { return static_cast<int>((raw >> 10) & 0xFF); }
inline int word_trail(uint32_t raw) { return static_cast<int>((raw >> 2) & 0xFF); }
inline int word_tot(uint32_t raw) { return static_cast<int>(raw & 3); }
inline uint32_t word_payload(uint32_t raw) { return raw & 0x3FF; }
inline bool is_marker(uint32_t raw) { return word_code(raw) >= 0xC0; }

class EdgePairing {
public:
    // appends the sample's hits: a timeout first, then the edges in time order
    void step(int64_t k, const EncoderOutput& edges, std::vector<Word>& out);
    bool open() const { return open_; }
    // the sample's falling edge found no open hit
    bool unpaired() const { return unpaired_; }
    void reset() { open_ = false; unpaired_ = false; }

private:
    bool open_ = false;
    bool unpaired_ = false;
    int64_t lead_sample_ = 0;
    int lead_code_ = 0;
};

// One channel from the sampled vector to raw words, in the order the RTL writes them:
// timeout hit, hits in time order, period markers (rising first), unpaired-edge marker,
// injection marker.
class FrontEndChannel {
public:
    // toggle_seen: the injection toggle of this channel is seen at sample k. Its marker
    // follows four samples later.
    void step(int64_t k, const SampleVector& sample, bool toggle_seen, std::vector<Word>& out);
    void reset();
    // clears the encoder and pairing state but keeps the injection count
    void resume();
    const EncoderOutput& last_encoder_output() const { return last_; }
    uint32_t injection_count() const { return injection_count_; }

private:
    Encoder encoder_;
    EdgePairing pairing_;
    EncoderOutput last_;
    bool toggle_valid_ = false;
    bool marker_due_ = false;
    int64_t toggle_sample_ = 0;
    uint32_t injection_count_ = 0;
};

// The channel's bundle register in front of the latency buffer, stepped once a tdc cycle.
// A cycle's bundle is taken when the register is empty or gives its last word in that
// cycle, and is otherwise lost whole. Words pass through an output register and are
// written when the buffer is ready. The next bundle taken after a loss, with words or
// without, leads with an overflow marker that counts the lost words.
class BundleRegister {
public:
    // bundle: words of sample `sample` reaching the register in this cycle, possibly none.
    // ready: the buffer takes a word at this edge. Appends the word written at this edge.
    void step(int64_t sample, const std::vector<Word>& bundle, bool ready, std::vector<Word>& written);
    void reset();
    uint32_t pending_loss() const { return lost_; }
    bool empty() const { return head_.empty() && !output_valid_; }

private:
    std::vector<Word> head_;        // words left in the register, next word first
    bool output_valid_ = false;
    Word output_{0, 0};
    uint32_t lost_ = 0;
};

} // namespace bergamot::front
