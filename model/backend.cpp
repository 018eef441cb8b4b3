// SECDED, CRC, matching, lookup and event words
#include "bergamot/backend.h"

#include <algorithm>

namespace bergamot::backend {

namespace {

constexpr uint32_t kTimeMask = (1u << 22) - 1;

int hamming_bits(int data_bits) {
    int r = 0;
    while ((1 << r) < data_bits + r + 1) ++r;
    return r;
}

bool is_power_of_two(int value) { return value > 0 && (value & (value - 1)) == 0; }

// Hamming position of each data bit, ascending and skipping powers of two
std::vector<int> data_positions(int data_bits) {
    std::vector<int> positions;
    for (int position = 1; static_cast<int>(positions.size()) < data_bits; ++position) {
        if (!is_power_of_two(position)) positions.push_back(position);
    }
    return positions;
}

int parity(uint64_t value) { return __builtin_parityll(value); }

uint32_t hamming_checks(uint64_t data, const std::vector<int>& positions) {
    uint32_t checks = 0;
    for (size_t i = 0; i < positions.size(); ++i) {
        if ((data >> i) & 1) checks ^= static_cast<uint32_t>(positions[i]);
    }
    return checks;
}

int32_t sign_extend(uint32_t value, int bits) {
    uint32_t sign = 1u << (bits - 1);
    uint32_t masked = value & ((sign << 1) - 1);
    return static_cast<int32_t>(masked ^ sign) - static_cast<int32_t>(sign);
}

// arithmetic right shift that rounds towards minus infinity on every compiler
int64_t shift_down(int64_t value, int bits) {
    int64_t divisor = int64_t{1} << bits;
    int64_t quotient = value / divisor;
    if (value % divisor != 0 && value < 0) --quotient;
    return quotient;
}

bool spans_overlap(int64_t first_a, int64_t last_a, int64_t first_b, int64_t last_b) {
    return first_a <= last_b && first_b <= last_a;
}

}  // namespace

// SECDED

int secded_check_bits(int data_bits) { return hamming_bits(data_bits) + 1; }

uint64_t secded_encode(uint64_t data, int data_bits) {
    const int r = hamming_bits(data_bits);
    data &= (uint64_t{1} << data_bits) - 1;
    uint64_t checks = hamming_checks(data, data_positions(data_bits));
    uint64_t overall = static_cast<uint64_t>(parity(data) ^ parity(checks));
    uint64_t ecc = checks | (overall << r);
    return (ecc << data_bits) | data;
}

EccResult secded_decode(uint64_t word, int data_bits) {
    const int r = hamming_bits(data_bits);
    const std::vector<int> positions = data_positions(data_bits);
    const uint64_t data_mask = (uint64_t{1} << data_bits) - 1;

    uint64_t data = word & data_mask;
    uint64_t ecc = (word >> data_bits) & ((uint64_t{1} << (r + 1)) - 1);
    uint32_t stored = static_cast<uint32_t>(ecc & ((1u << r) - 1));
    uint32_t syndrome = hamming_checks(data, positions) ^ stored;
    int overall = parity(data) ^ parity(ecc);

    EccResult result;
    result.data = data;
    if (syndrome == 0 && overall == 0) return result;
    if (overall == 0) {
        result.status = EccStatus::uncorrectable;
        return result;
    }

    // single error: in the overall bit, a check bit or a data bit
    result.status = EccStatus::corrected;
    if (syndrome == 0 || is_power_of_two(static_cast<int>(syndrome))) return result;
    auto found = std::find(positions.begin(), positions.end(), static_cast<int>(syndrome));
    if (found == positions.end()) {
        result.status = EccStatus::uncorrectable;
        return result;
    }
    result.data ^= uint64_t{1} << (found - positions.begin());
    return result;
}

// CRC-32

uint32_t crc32(const uint8_t* bytes, size_t length, uint32_t crc) {
    static const std::array<uint32_t, 256> table = [] {
        std::array<uint32_t, 256> entries{};
        for (uint32_t i = 0; i < 256; ++i) {
            uint32_t value = i;
            for (int bit = 0; bit < 8; ++bit) value = (value >> 1) ^ ((value & 1) ? 0xEDB88320u : 0);
            entries[i] = value;
        }
        return entries;
    }();

    crc = ~crc;
    for (size_t i = 0; i < length; ++i) crc = (crc >> 8) ^ table[(crc ^ bytes[i]) & 0xFF];
    return ~crc;
}

// Table RAM

// The scale words start at 0x8000, which the EBR initial values also give
TableRam::TableRam() : words_(1024, table_encode(0)) {
    for (int bank = 0; bank < 2; ++bank) set_period_scale(bank, 0x8000);
}

uint32_t TableRam::read(int address) {
    EccResult result = table_decode(words_[address]);
    if (result.status == EccStatus::corrected) ++corrected;
    if (result.status == EccStatus::uncorrectable) ++uncorrectable;
    return static_cast<uint32_t>(result.data);
}

void TableRam::set_walk(int32_t a, int32_t b, int32_t cq) {
    const int32_t values[3] = {a, b, cq};
    for (int i = 0; i < 3; ++i) {
        uint32_t value = static_cast<uint32_t>(values[i]) & 0x3FFFF;
        set_entry(0, 0, 192 + 2 * i, value & 0xFFF);
        set_entry(0, 0, 193 + 2 * i, value >> 12);
    }
}

void TableRam::set_calibrated(int bank, bool calibrated) {
    set_entry(bank, 0, 198, calibrated ? 1 : 0);
}

void TableRam::set_period_scale(int bank, uint16_t scale) {
    set_entry(bank, 0, 199, scale & 0xFFF);
    set_entry(bank, 0, 200, scale >> 12);
}

uint16_t TableRam::read_period_scale(int bank) {
    uint32_t low = read(address(bank, 0, 199));
    uint32_t high = read(address(bank, 0, 200)) & 0xF;
    return static_cast<uint16_t>((high << 12) | low);
}

void TableRam::set_uniform(int bank, int period_taps) {
    for (int polarity = 0; polarity < 2; ++polarity) {
        for (int code = 1; code < 192; ++code) {
            uint32_t centre = static_cast<uint32_t>(((2 * code - 1) * 1024 + period_taps / 2) / period_taps);
            set_entry(bank, polarity, code, std::min<uint32_t>(centre, 0xFFF));
        }
    }
}

WalkCoefficients read_walk(TableRam& table) {
    int32_t values[3];
    for (int i = 0; i < 3; ++i) {
        uint32_t low = table.read(TableRam::address(0, 0, 192 + 2 * i));
        uint32_t high = table.read(TableRam::address(0, 0, 193 + 2 * i)) & 0x3F;
        values[i] = sign_extend((high << 12) | low, 18);
    }
    return {values[0], values[1], values[2]};
}

// Matching

ChannelMatch match_channel(const std::vector<RawWord>& words, int64_t window_start,
                           const MatchConfig& config) {
    ChannelMatch match;
    const int64_t widened_first = window_start - config.early;
    const int64_t widened_last = window_start + config.width + config.late - 1;
    const uint32_t window_low = static_cast<uint32_t>(window_start) & 0x7FF;

    int64_t previous_sample = INT64_MIN / 2;
    for (const RawWord& word : words) {
        int code = raw_lead(word.raw);
        if (code < kFirstMarker) {
            // The 11-bit compare aliases every 2048 cycles, which the buffer never spans
            int distance = sign_extend((static_cast<uint32_t>(raw_sample(word.raw)) - window_low) & 0x7FF, 11);
            bool near = word.sample - window_start < 1024 && window_start - word.sample <= 1024;
            if (near && distance >= -config.early && distance < config.width + config.late) {
                match.hits.push_back(word.raw);
            }
        } else if (code == kMarkerOverflow && raw_payload(word.raw) > 0) {
            if (spans_overlap(previous_sample, word.sample, widened_first, widened_last)) {
                match.overflow = true;
            }
        } else if (code == kMarkerInjection) {
            if (spans_overlap(word.sample + config.span_first, word.sample + config.span_last,
                              widened_first, widened_last)) {
                match.injection = true;
            }
        }
        previous_sample = word.sample;
    }
    return match;
}

// Lookup and walk

Correction correct_hit(uint32_t raw, int bank, TableRam& table, uint16_t period_scale,
                       const WalkCoefficients& walk, int64_t window_start, int width) {
    Correction out;
    const uint32_t sample = static_cast<uint32_t>(raw_sample(raw));
    const int lead_code = raw_lead(raw);
    const int trail_code = raw_trail(raw);

    uint32_t lead_entry = table.read(TableRam::address(bank, 0, lead_code));
    uint32_t fine_lead = (lead_entry * period_scale) >> 15;
    out.t_lead = ((sample << 11) - fine_lead) & kTimeMask;

    if (trail_code == kNoTrail) {
        out.tot = kTotMax;
    } else {
        uint32_t trail_entry = table.read(TableRam::address(bank, 1, trail_code));
        uint32_t fine_trail = (trail_entry * period_scale) >> 15;
        uint32_t trail_sample = sample + static_cast<uint32_t>(raw_tot(raw));
        out.t_trail = ((trail_sample << 11) - fine_trail) & kTimeMask;
        int32_t tot = sign_extend((out.t_trail - out.t_lead) & kTimeMask, 22);
        out.tot = std::clamp(tot, 0, kTotMax);
    }

    // Without a trailing edge the ToT is unknown, so the hit keeps its leading time
    const int64_t tot = out.tot;
    if (trail_code != kNoTrail) {
        out.walk = walk.a + shift_down(int64_t{walk.b} * tot, 16)
                 + shift_down(int64_t{walk.cq} * ((tot * tot) >> 10), 22);
    }
    out.t_corr = static_cast<uint32_t>(int64_t{out.t_lead} - out.walk) & kTimeMask;

    const uint32_t start = (static_cast<uint32_t>(window_start) & 0x7FF) << 11;
    out.t_rel = sign_extend((out.t_corr - start) & kTimeMask, 22);
    out.kept = out.t_rel >= 0 && out.t_rel < (width << 11);
    return out;
}

// Event words

uint64_t make_header(const Trigger& trigger, int flags, int count, int dropped) {
    uint32_t stamp = trigger.retired ? 0 : trigger.stamp;
    return (uint64_t{0xA} << 60) | (uint64_t(flags & 0xF) << 56) | (uint64_t(count & 0xFF) << 48)
         | (uint64_t(std::min(dropped, 255)) << 40) | (uint64_t(trigger.clock_epoch) << 32) | stamp;
}

uint64_t make_hit(int channel, bool uncalibrated, bool no_trail, int32_t t_rel, int32_t tot,
                  int lead_code, int trail_code) {
    return (uint64_t{0x1} << 60) | (uint64_t(channel & 0x3F) << 54) | (uint64_t(uncalibrated) << 53)
         | (uint64_t(no_trail) << 52) | (uint64_t(static_cast<uint32_t>(t_rel) & 0xFFFFF) << 32)
         | (uint64_t(static_cast<uint32_t>(tot) & 0xFFFF) << 16)
         | (uint64_t(lead_code & 0xFF) << 8) | uint64_t(trail_code & 0xFF);
}

uint64_t make_status(int channel, bool overflow, bool injection, bool uncalibrated) {
    return (uint64_t{0x5} << 60) | (uint64_t(channel & 0x3F) << 54) | (uint64_t(overflow) << 53)
         | (uint64_t(injection) << 52) | (uint64_t(uncalibrated) << 51);
}

uint64_t make_trailer(uint32_t number, uint32_t crc) {
    return (uint64_t{0xE} << 60) | (uint64_t(number & 0xFFFF) << 44) | crc;
}

uint32_t event_crc(const std::vector<uint64_t>& words_without_trailer, uint32_t trigger_number) {
    std::vector<uint8_t> bytes;
    bytes.reserve(words_without_trailer.size() * 8 + 4);
    for (uint64_t word : words_without_trailer) {
        for (int shift = 56; shift >= 0; shift -= 8) bytes.push_back(static_cast<uint8_t>(word >> shift));
    }
    uint64_t trailer_high = make_trailer(trigger_number, 0) >> 32;
    for (int shift = 24; shift >= 0; shift -= 8) bytes.push_back(static_cast<uint8_t>(trailer_high >> shift));
    return crc32(bytes.data(), bytes.size());
}

std::vector<uint64_t> build_event(const Trigger& trigger, std::array<ChannelState, kChannels>& channels,
                                  const MatchConfig& config, int dropped) {
    std::vector<uint64_t> body;
    bool flagged = false;

    if (!trigger.retired) {
        const int64_t window_start = int64_t{trigger.stamp} - config.offset;
        for (int channel = 0; channel < kChannels; ++channel) {
            ChannelState& state = channels[channel];
            ChannelMatch match = match_channel(state.words, window_start, config);

            // An uncorrectable word among the window's nine constant reads marks every
            // word of the channel uncalibrated, and one among a hit's entries that hit
            const uint32_t window_errors = state.table.uncorrectable;
            const bool calibrated = (state.table.read(TableRam::address(state.bank, 0, 198)) & 1) != 0;
            WalkCoefficients walk = read_walk(state.table);
            uint16_t scale = state.table.read_period_scale(state.bank);
            const bool uncalibrated = !calibrated || state.table.uncorrectable != window_errors;

            if (match.overflow || match.injection) {
                flagged = true;
                body.push_back(make_status(channel, match.overflow, match.injection, uncalibrated));
            }

            for (uint32_t raw : match.hits) {
                const uint32_t hit_errors = state.table.uncorrectable;
                Correction c = correct_hit(raw, state.bank, state.table, scale, walk,
                                           window_start, config.width);
                if (!c.kept) continue;
                const bool hit_uncalibrated = uncalibrated || state.table.uncorrectable != hit_errors;
                body.push_back(make_hit(channel, hit_uncalibrated, raw_trail(raw) == kNoTrail, c.t_rel,
                                        c.tot, raw_lead(raw), raw_trail(raw)));
            }
        }
    }

    bool truncated = body.size() > static_cast<size_t>(kMaxEventWords);
    if (truncated) body.resize(kMaxEventWords);

    int flags = (trigger.epoch_flag || trigger.retired ? 8 : 0) | (flagged ? 4 : 0) | (truncated ? 2 : 0);
    std::vector<uint64_t> words;
    words.reserve(body.size() + 2);
    words.push_back(make_header(trigger, flags, static_cast<int>(body.size()), dropped));
    words.insert(words.end(), body.begin(), body.end());
    words.push_back(make_trailer(trigger.number, event_crc(words, trigger.number)));
    return words;
}

}  // namespace bergamot::backend
