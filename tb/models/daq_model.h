// DAQ model for the link protocol, to be driven next to RgmiiPhy.
//
// The model holds the DAQ's side of the stream (epoch, expected offset,
// credit) and a register host. It produces frames for the board and takes
// the board's frames, so a testbench only moves frames between it and the
// PHY model and calls tick() with the simulation time:
//
//   daq::DaqModel daq(host, board);
//   daq.start();                                     // resync with our token
//   while (phy.has_received()) daq.receive(phy.pop_received().data);
//   daq.tick(now_ps);
//   while (daq.has_frame()) phy.send_frame(daq.pop_frame());
//   auto words = daq.stream_words();                 // event words from offset base
//
// Faults are requested ahead: drop, duplicate or hold back the next data
// packets, drop the next acknowledgement, pause credit (acknowledgements go
// on, the limit stays), fall silent (no acknowledgements at all), restart.
#pragma once

#include <cstdint>
#include <deque>
#include <map>
#include <optional>
#include <vector>

#include "daq_packet.h"

namespace daq {

struct Operation {
  uint8_t command = 1;  // 1 read, 2 write
  uint8_t status = 0;
  uint16_t address = 0;
  uint32_t data = 0;
};

struct RegisterReply {
  uint8_t type = 0;
  uint16_t sequence = 0;
  uint32_t session = 0;
  std::vector<Operation> operations;
};

class DaqModel {
 public:
  DaqModel(const Endpoint& self, const Endpoint& board, uint32_t token = 0x1234);

  // frames in and out
  void receive(const std::vector<uint8_t>& frame);
  bool has_frame() const { return !outbox_.empty(); }
  std::vector<uint8_t> pop_frame();
  void tick(uint64_t now_ps);

  // stream
  void start();
  void restart(uint32_t new_token);
  // the board's new address after the host has written MAC and IPv4 registers
  void set_board(const Endpoint& board) { board_ = board; }
  void pause(bool paused);
  void silence(bool silent) { silent_ = silent; }
  void drop_next_data(unsigned count) { drop_data_ += count; }
  void duplicate_next_data(unsigned count) { duplicate_data_ += count; }
  void hold_next_data() { hold_data_ = true; }
  void drop_next_acknowledge(unsigned count) { drop_acknowledge_ += count; }

  bool running() const { return running_; }
  uint8_t epoch() const { return epoch_; }
  uint32_t expected() const { return expected_; }
  uint32_t base() const { return base_; }
  const std::vector<uint64_t>& stream_words() const { return words_; }
  bool restarted_stream() const { return restarted_; }
  void clear_restarted() { restarted_ = false; }

  // counters for the testbench
  unsigned data_accepted = 0;
  unsigned data_out_of_order = 0;
  unsigned probes = 0;
  unsigned answers = 0;
  unsigned header_errors = 0;
  unsigned bad_frames = 0;
  unsigned resync_requests = 0;

  // registers
  void send_session_open(uint16_t first_sequence, uint32_t session);
  void send_register(uint16_t sequence, uint32_t session, const std::vector<Operation>& operations);
  std::deque<RegisterReply> replies;

  uint32_t credit_window = 8 * 1456;
  uint64_t resync_interval_ps = 10'000'000'000ull;

 private:
  void send_stream(const std::vector<uint8_t>& payload);
  void send_acknowledge();
  void adopt(uint8_t epoch, uint32_t start, bool restarted);
  void handle_data(const std::vector<uint8_t>& payload);

  Endpoint self_;
  Endpoint board_;
  uint32_t token_;
  std::deque<std::vector<uint8_t>> outbox_;

  bool waiting_ = false;
  bool running_ = false;
  bool paused_ = false;
  bool silent_ = false;
  bool restarted_ = false;
  uint8_t epoch_ = 0;
  uint32_t expected_ = 0;
  uint32_t limit_ = 0;
  uint32_t base_ = 0;
  std::optional<uint32_t> next_header_;
  std::vector<uint64_t> words_;

  unsigned drop_data_ = 0;
  unsigned duplicate_data_ = 0;
  bool hold_data_ = false;
  std::optional<std::vector<uint8_t>> held_;
  unsigned drop_acknowledge_ = 0;

  uint64_t now_ps_ = 0;
  uint64_t last_resync_ps_ = 0;
};

}  // namespace daq
