// Edge scheduler for several free-running clocks
#pragma once

#include <cstdint>
#include <vector>

struct Clock {
  uint64_t half_period_ps;
  uint64_t next_edge_ps;
  bool level = false;
};

class ClockSet {
 public:
  int add(uint64_t period_ps, uint64_t phase_ps = 0) {
    clocks_.push_back({period_ps / 2, phase_ps + period_ps / 2, false});
    return int(clocks_.size()) - 1;
  }

  // Advances to the next edge and returns the clocks that toggle there
  const std::vector<int>& step() {
    uint64_t next = UINT64_MAX;
    for (auto& clock : clocks_) next = clock.next_edge_ps < next ? clock.next_edge_ps : next;
    now_ps_ = next;
    toggled_.clear();
    for (size_t i = 0; i < clocks_.size(); i++) {
      if (clocks_[i].next_edge_ps == next) {
        clocks_[i].level = !clocks_[i].level;
        clocks_[i].next_edge_ps += clocks_[i].half_period_ps;
        toggled_.push_back(int(i));
      }
    }
    return toggled_;
  }

  bool level(int clock) const { return clocks_[clock].level; }
  uint64_t now_ps() const { return now_ps_; }

 private:
  std::vector<Clock> clocks_;
  std::vector<int> toggled_;
  uint64_t now_ps_ = 0;
};
