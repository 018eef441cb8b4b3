// Event stream, ring and link packets
#include "bergamot/backend.h"

#include <algorithm>

namespace bergamot::backend {

namespace {

void put16(std::vector<uint8_t>& bytes, size_t at, uint32_t value) {
    bytes[at] = static_cast<uint8_t>(value >> 8);
    bytes[at + 1] = static_cast<uint8_t>(value);
}

void put32(std::vector<uint8_t>& bytes, size_t at, uint32_t value) {
    put16(bytes, at, value >> 16);
    put16(bytes, at + 2, value & 0xFFFF);
}

uint32_t get16(const std::vector<uint8_t>& bytes, size_t at) {
    return (uint32_t{bytes[at]} << 8) | bytes[at + 1];
}

uint32_t get32(const std::vector<uint8_t>& bytes, size_t at) {
    return (get16(bytes, at) << 16) | get16(bytes, at + 2);
}

}  // namespace

// Ring

bool Stream::write_event(const std::vector<uint64_t>& words) {
    const uint64_t bytes = words.size() * 8;
    if (uint64_t{written_ - acked_} + bytes > kRingBytes) {
        dropped_ = std::min(dropped_ + 1, 65535);
        return false;
    }

    headers_.push_back(written_);
    for (uint64_t word : words) {
        for (int shift = 56; shift >= 0; shift -= 8) ring_.push_back(static_cast<uint8_t>(word >> shift));
    }
    written_ += static_cast<uint32_t>(bytes);
    dropped_ -= header_dropped();
    return true;
}

void Stream::lose_triggers(int count) { dropped_ = std::min(dropped_ + count, 65535); }

void Stream::acknowledge(uint32_t offset) {
    uint32_t freed = offset - acked_;
    if (freed > written_ - acked_) return;
    ring_.erase(ring_.begin(), ring_.begin() + freed);
    acked_ = offset;
    while (!headers_.empty() && headers_.front() - acked_ > written_ - acked_) headers_.pop_front();
}

void Stream::reset() {
    ring_.clear();
    headers_.clear();
    written_ = acked_ = 0;
    dropped_ = 0;
}

uint8_t Stream::byte_at(uint32_t offset) const { return ring_.at(offset - acked_); }

int Stream::first_header(uint32_t offset, uint32_t length) const {
    for (uint32_t header : headers_) {
        uint32_t distance = header - offset;
        if (distance < length) return static_cast<int>(distance);
    }
    return -1;
}

// Packets

std::vector<uint8_t> data_packet(const Stream& stream, uint8_t epoch, uint32_t offset,
                                 uint16_t length, uint8_t type) {
    std::vector<uint8_t> bytes(16 + length, 0);
    bytes[0] = type;
    bytes[1] = epoch;
    put16(bytes, 2, length);
    put32(bytes, 4, offset);
    int first = length ? stream.first_header(offset, length) : -1;
    put16(bytes, 8, first < 0 ? kNoHeader : static_cast<uint32_t>(first));
    put32(bytes, 12, stream.written());
    for (uint32_t i = 0; i < length; ++i) bytes[16 + i] = stream.byte_at(offset + i);
    return bytes;
}

bool parse_data_header(const std::vector<uint8_t>& payload, DataHeader& header) {
    if (payload.size() < 16 || (payload[0] != kData && payload[0] != kProbe)) return false;
    header.type = payload[0];
    header.epoch = payload[1];
    header.length = static_cast<uint16_t>(get16(payload, 2));
    header.offset = get32(payload, 4);
    header.first_header = static_cast<uint16_t>(get16(payload, 8));
    header.written = get32(payload, 12);
    if (header.length % 8 != 0 || header.length > kMaxPayload) return false;
    if ((header.type == kProbe) != (header.length == 0)) return false;
    return payload.size() == 16u + header.length;
}

std::vector<uint8_t> ack_packet(const Ack& ack) {
    std::vector<uint8_t> bytes(12, 0);
    bytes[0] = kAck;
    bytes[1] = ack.epoch;
    put32(bytes, 4, ack.offset);
    put32(bytes, 8, ack.limit);
    return bytes;
}

bool parse_ack(const std::vector<uint8_t>& payload, Ack& ack) {
    if (payload.size() < 12 || payload[0] != kAck) return false;
    ack.epoch = payload[1];
    ack.offset = get32(payload, 4);
    ack.limit = get32(payload, 8);
    return true;
}

}  // namespace bergamot::backend
