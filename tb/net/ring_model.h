// Event ring stand-in for the readout testbenches: a growing stream of
// event words served through the ring's read port with a variable latency.
#pragma once

#include <cstdint>
#include <deque>
#include <random>
#include <vector>

class RingModel {
 public:
  explicit RingModel(uint32_t seed) : random_(seed) {}

  // appends one event of 2 + hits words
  void add_event() {
    std::uniform_int_distribution<int> count(0, 20);
    int hits = count(random_);
    uint64_t header = (uint64_t(0xA) << 60) | (uint64_t(hits) << 48) | (uint64_t(events_ & 0xFF) << 32) |
                      uint32_t(events_ * 977);
    words_.push_back(header);
    for (int i = 0; i < hits; i++) words_.push_back((uint64_t(0x1) << 60) | (uint64_t(i) << 54) | (random_() & 0x3FFFFFFFFFFFull));
    words_.push_back((uint64_t(0xE) << 60) | (uint64_t(events_ & 0xFFFF) << 44) | uint32_t(random_()));
    events_++;
  }

  // appends one event of a given size in bytes, a header, hits and a trailer
  void add_event_bytes(unsigned bytes) {
    unsigned hits = bytes / 8 - 2;
    words_.push_back((uint64_t(0xA) << 60) | (uint64_t(hits) << 48) | (uint64_t(events_ & 0xFF) << 32) |
                     uint32_t(events_ * 977));
    for (unsigned i = 0; i < hits; i++) words_.push_back((uint64_t(0x1) << 60) | (uint64_t(i) << 54) | (events_ << 8));
    words_.push_back((uint64_t(0xE) << 60) | (uint64_t(events_ & 0xFFFF) << 44) | uint32_t(events_ * 31));
    events_++;
  }

  uint32_t write_offset() const { return uint32_t(words_.size() * 8); }
  uint64_t word_at(uint32_t offset) const { return words_[offset / 8]; }
  const std::vector<uint64_t>& words() const { return words_; }

  // read port, called once per evt cycle
  struct Outputs {
    bool request_ready = false;
    bool valid = false;
    uint64_t word = 0;
    bool last = false;
  };
  Outputs outputs() const { return out_; }

  void clock(bool request_valid, uint32_t request_offset, uint32_t request_words, bool reset) {
    if (reset) {
      pending_.clear();
      out_ = {};
      return;
    }
    std::uniform_int_distribution<int> chance(0, 99);
    if (out_.request_ready && request_valid) {
      for (uint32_t i = 0; i < request_words; i++) {
        uint32_t offset = request_offset + 8 * i;
        pending_.push_back({offset < write_offset() ? word_at(offset) : 0xDEADDEADDEADDEADull, i + 1 == request_words,
                            i == 0 ? 6 + chance(random_) % 10 : 0});
      }
      if (request_offset + 8 * request_words > write_offset()) read_past_end++;
    }
    out_.valid = false;
    if (!pending_.empty()) {
      if (pending_.front().delay > 0) {
        pending_.front().delay--;
      } else if (chance(random_) >= stall_percent) {
        out_.valid = true;
        out_.word = pending_.front().word;
        out_.last = pending_.front().last;
        pending_.pop_front();
      }
    }
    out_.request_ready = pending_.size() < 64 && chance(random_) >= stall_percent;
  }

  int stall_percent = 10;
  unsigned read_past_end = 0;

 private:
  struct Pending {
    uint64_t word;
    bool last;
    int delay;
  };
  std::mt19937 random_;
  std::vector<uint64_t> words_;
  std::deque<Pending> pending_;
  Outputs out_;
  uint64_t events_ = 0;
};
