// Back end of the reference model: SECDED, matching, lookup, events, stream
#pragma once

#include <algorithm>
#include <array>
#include <cstddef>
#include <cstdint>
#include <deque>
#include <vector>

namespace bergamot::backend {

constexpr int kChannels = 32;
constexpr int kRawBits = 29;
constexpr int kTableBits = 12;
constexpr uint8_t kNoTrail = 0xFF;
constexpr uint8_t kFirstMarker = 0xC0;
constexpr uint8_t kMarkerInjection = 0xF0;
constexpr uint8_t kMarkerOverflow = 0xF1;
constexpr int kTotMax = 16383;
constexpr int kMaxEventWords = 255;

// SECDED

enum class EccStatus { clean, corrected, uncorrectable };

struct EccResult {
    uint64_t data = 0;
    EccStatus status = EccStatus::clean;
};

// check bits of an extended Hamming code over data_bits bits
int secded_check_bits(int data_bits);
// codeword {ecc, data}
uint64_t secded_encode(uint64_t data, int data_bits);
EccResult secded_decode(uint64_t word, int data_bits);

inline uint64_t raw_encode(uint32_t raw) { return secded_encode(raw, kRawBits); }
inline EccResult raw_decode(uint64_t word) { return secded_decode(word, kRawBits); }
inline uint32_t table_encode(uint32_t data) {
    return static_cast<uint32_t>(secded_encode(data, kTableBits));
}
inline EccResult table_decode(uint32_t word) { return secded_decode(word, kTableBits); }

// CRC-32 as used on Ethernet
uint32_t crc32(const uint8_t* bytes, size_t length, uint32_t crc = 0);

// Raw words

inline int raw_sample(uint32_t raw) { return static_cast<int>((raw >> 18) & 0x7FF); }
inline int raw_lead(uint32_t raw) { return static_cast<int>((raw >> 10) & 0xFF); }
inline int raw_trail(uint32_t raw) { return static_cast<int>((raw >> 2) & 0xFF); }
inline int raw_tot(uint32_t raw) { return static_cast<int>(raw & 3); }
inline uint32_t raw_payload(uint32_t raw) { return raw & 0x3FF; }
inline bool raw_is_marker(uint32_t raw) { return raw_lead(raw) >= kFirstMarker; }

// a latency-buffer word with the full sample index that its low 11 bits came from
struct RawWord {
    int64_t sample = 0;
    uint32_t raw = 0;
};

// Table RAM of one channel

class TableRam {
public:
    TableRam();

    static int address(int bank, int polarity, int code) {
        return (bank << 9) | (polarity << 8) | code;
    }

    // stored words carry SECDED, so a testbench can plant upsets
    uint32_t word(int address) const { return words_[address]; }
    void set_word(int address, uint32_t word) { words_[address] = word; }
    void write(int address, uint32_t data) { words_[address] = table_encode(data & 0xFFF); }

    // decoded read, counting corrections and uncorrectable words
    uint32_t read(int address);

    void set_entry(int bank, int polarity, int code, uint32_t time) {
        write(address(bank, polarity, code), time);
    }
    void set_walk(int32_t a, int32_t b, int32_t cq);
    void set_calibrated(int bank, bool calibrated);
    // S[b] in Q1.15, low 12 bits at code 199 and high 4 bits at code 200
    void set_period_scale(int bank, uint16_t scale);
    uint16_t read_period_scale(int bank);
    // a uniform table of `period` taps over the 2048-u period
    void set_uniform(int bank, int period_taps);

    uint32_t corrected = 0;
    uint32_t uncorrectable = 0;

private:
    std::vector<uint32_t> words_;
};

// Trigger matching, lookup and walk

struct MatchConfig {
    int offset = 600;          // L, cycles
    int width = 12;            // W, cycles
    int early = 3;             // E_early
    int late = 4;              // E_late
    // injection span relative to the marker's sample, inclusive
    int span_first = 2;
    int span_last = 10;
};

struct ChannelMatch {
    std::vector<uint32_t> hits;     // copied raw hits in buffer order
    bool overflow = false;
    bool injection = false;
};

// words: the channel's latency-buffer contents in write order
ChannelMatch match_channel(const std::vector<RawWord>& words, int64_t window_start,
                           const MatchConfig& config);

struct Correction {
    uint32_t t_lead = 0;
    uint32_t t_trail = 0;
    int32_t tot = 0;
    int64_t walk = 0;
    uint32_t t_corr = 0;
    int32_t t_rel = 0;
    bool kept = false;
};

struct WalkCoefficients {
    int32_t a = 0;
    int32_t b = 0;
    int32_t cq = 0;
};

WalkCoefficients read_walk(TableRam& table);

// window_start only enters through its low 11 bits
Correction correct_hit(uint32_t raw, int bank, TableRam& table, uint16_t period_scale,
                       const WalkCoefficients& walk, int64_t window_start, int width);

// Event words

struct Trigger {
    uint32_t stamp = 0;          // C_t
    uint8_t clock_epoch = 0;
    bool epoch_flag = false;     // window before the clock epoch, or retired at a clock loss
    bool retired = false;        // retired event: no hit words, stamp 0
    uint32_t number = 0;         // trigger number since the evt reset
};

struct ChannelState {
    std::vector<RawWord> words;  // latency-buffer contents when the matcher starts
    int bank = 0;
    TableRam table;
};

uint64_t make_header(const Trigger& trigger, int flags, int count, int dropped);
uint64_t make_hit(int channel, bool uncalibrated, bool no_trail, int32_t t_rel, int32_t tot,
                  int lead_code, int trail_code);
uint64_t make_status(int channel, bool overflow, bool injection, bool uncalibrated);
uint64_t make_trailer(uint32_t number, uint32_t crc);

// CRC over the header, hit and status words and bits 63:32 of the trailer
uint32_t event_crc(const std::vector<uint64_t>& words_without_trailer, uint32_t trigger_number);

// one event from the channels' buffers, dropped = events dropped since the last header
std::vector<uint64_t> build_event(const Trigger& trigger, std::array<ChannelState, kChannels>& channels,
                                  const MatchConfig& config, int dropped);

// Ring and stream

constexpr uint64_t kRingBytes = uint64_t{1} << 25;

class Stream {
public:
    // appends the event when it fits below A + ring size, or counts it as dropped
    bool write_event(const std::vector<uint64_t>& words);
    // triggers lost at a full trigger FIFO ahead of the next event
    void lose_triggers(int count);
    // frees the ring below the offset (32-bit wrap)
    void acknowledge(uint32_t offset);
    void reset();

    uint32_t written() const { return written_; }
    uint32_t acked() const { return acked_; }
    // events dropped and triggers lost that no written header has reported,
    // saturating at 65,535
    int dropped() const { return dropped_; }
    // the share of them that the next header reports
    int header_dropped() const { return std::min(dropped_, 255); }

    uint8_t byte_at(uint32_t offset) const;
    // first event header at or after offset and below offset + length, or -1
    int first_header(uint32_t offset, uint32_t length) const;

private:
    std::deque<uint8_t> ring_;
    std::deque<uint32_t> headers_;    // offsets of live event headers, in order
    uint32_t written_ = 0;
    uint32_t acked_ = 0;
    int dropped_ = 0;
};

// Packets

constexpr int kMaxPayload = 1456;
constexpr uint16_t kNoHeader = 0xFFFF;

enum PacketType : uint8_t {
    kData = 0x01,
    kProbe = 0x02,
    kResyncAnswer = 0x03,
    kResyncRequest = 0x04,
    kAck = 0x05,
    kRegisterRequest = 0x10,
    kRegisterReply = 0x11,
    kSessionOpen = 0x12,
    kSessionReply = 0x13,
};

struct DataHeader {
    uint8_t type = kData;
    uint8_t epoch = 0;
    uint16_t length = 0;
    uint32_t offset = 0;
    uint16_t first_header = kNoHeader;
    uint32_t written = 0;
};

// UDP payload of a data packet (length > 0) or a probe (length 0)
std::vector<uint8_t> data_packet(const Stream& stream, uint8_t epoch, uint32_t offset,
                                 uint16_t length, uint8_t type = kData);
bool parse_data_header(const std::vector<uint8_t>& payload, DataHeader& header);

struct Ack {
    uint8_t epoch = 0;
    uint32_t offset = 0;
    uint32_t limit = 0;
};

std::vector<uint8_t> ack_packet(const Ack& ack);
bool parse_ack(const std::vector<uint8_t>& payload, Ack& ack);

}  // namespace bergamot::backend
