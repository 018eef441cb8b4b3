// Network block testbench: ARP, registers and readout against the DAQ model
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <map>
#include <random>
#include <string>

#include "Vnet_top.h"
#include "clocks.h"
#include "daq_model.h"
#include "daq_packet.h"
#include "rgmii_phy.h"
#include "ring_model.h"
#include "verilated.h"

static int failures = 0;
#define CHECK(condition)                                                   \
  do {                                                                     \
    if (!(condition)) {                                                    \
      std::printf("FAIL %s:%d: %s\n", __FILE__, __LINE__, #condition);     \
      failures++;                                                          \
    }                                                                      \
  } while (0)

// Register slave: 256 words, 0x10-0x1F read-only, nothing from 0x100 up
struct RegisterSlave {
  std::map<uint32_t, uint32_t> memory;
  unsigned writes = 0;
  int delay = -1;
  std::mt19937 random{7};

  void clock(Vnet_top& dut, bool reset) {
    dut.bus_done = 0;
    if (reset || !dut.bus_request) {
      delay = -1;
      return;
    }
    if (delay < 0) delay = 2 + random() % 6;
    if (delay-- > 0) return;
    uint32_t address = dut.bus_address;
    dut.bus_done = 1;
    dut.bus_status = 0;
    dut.bus_read_data = 0;
    if (address >= 0x100) {
      dut.bus_status = 1;
    } else if (dut.bus_write && address >= 0x10 && address < 0x20) {
      dut.bus_status = 2;
    } else if (dut.bus_write) {
      memory[address] = dut.bus_write_data;
      writes++;
    } else {
      dut.bus_read_data = memory.count(address) ? memory[address] : 0xA5000000u | address;
    }
    delay = -1;
  }
};

struct Bench {
  Vnet_top dut;
  rgmii::RgmiiPhy phy;
  ClockSet clocks;
  int rx, tx, tx90, reg, evt;
  RingModel ring{11};
  RegisterSlave slave;
  daq::Endpoint host{{0x02, 0x00, 0x00, 0x00, 0x00, 0x20}, 0xC0A86401, 40000};
  daq::Endpoint board{{0x02, 0x00, 0x00, 0x00, 0x00, 0x10}, 0xC0A8640A, 50000};
  daq::DaqModel daq{host, board, 0x1111};

  unsigned event_period = 200;
  unsigned evt_cycles = 0;
  bool ring_reset = false;
  uint32_t last_ack = 0;
  unsigned ack_regressions = 0;
  unsigned arp_replies = 0;

  Bench() {
    rx = clocks.add(8000, 1700);
    tx = clocks.add(8002);
    tx90 = clocks.add(8002, 2000);
    reg = clocks.add(20000, 300);
    evt = clocks.add(11111, 900);
    daq.resync_interval_ps = 200'000'000;  // 200 us in simulation
    dut.config_mac = 0x020000000010ull;
    dut.config_ip = 0xC0A8640A;
    dut.config_stream_port = 50000;
    dut.config_register_port = 50001;
    dut.config_rate = 55342;
    dut.config_packet_words = 182;
  }

  void step() {
    for (int clock : clocks.step()) {
      bool level = clocks.level(clock);
      if (clock == rx) {
        dut.rx_clk = level;
        dut.eval();
        auto pins = phy.rx_pins(!level);
        dut.rgmii_rxd = pins.rxd;
        dut.rgmii_rx_ctl = pins.ctl;
        dut.eval();
      } else if (clock == tx) {
        dut.tx_clk = level;
        dut.eval();
        phy.sample_tx(level, dut.rgmii_txd, dut.rgmii_tx_ctl);
      } else if (clock == tx90) {
        dut.tx_clk_shifted = level;
        dut.eval();
      } else if (clock == reg) {
        bool request = dut.bus_request;
        dut.reg_clk = level;
        dut.eval();
        if (level) {
          (void)request;
          slave.clock(dut, !dut.reg_rst_n);
          dut.eval();
        }
      } else if (clock == evt) {
        bool request_valid = dut.read_request_valid;
        uint32_t request_offset = dut.read_request_offset;
        uint32_t request_words = dut.read_request_words;
        bool ack_valid = dut.ack_valid;
        uint32_t ack = dut.ack_offset;
        dut.evt_clk = level;
        dut.eval();
        if (level) {
          evt_cycles++;
          if (!ring_reset && dut.evt_rst_n && evt_cycles % event_period == 0) ring.add_event();
          ring.clock(request_valid, request_offset, request_words, ring_reset || !dut.evt_rst_n);
          auto out = ring.outputs();
          dut.read_request_ready = out.request_ready;
          dut.read_valid = out.valid;
          dut.read_word = out.word;
          dut.read_last = out.last;
          dut.write_offset = ring.write_offset();
          if (ack_valid && dut.evt_rst_n) {
            if (int32_t(ack - last_ack) < 0) ack_regressions++;
            last_ack = ack;
          }
          dut.eval();
        }
      }
    }
    while (phy.has_received()) {
      auto frame = phy.pop_received();
      if (!frame.fcs_good || frame.error) {
        daq.bad_frames++;
        continue;
      }
      auto parsed = daq::parse_frame(frame.data);
      if (parsed.kind == daq::Parsed::Kind::arp_reply) arp_replies++;
      daq.receive(frame.data);
    }
    daq.tick(clocks.now_ps());
    while (daq.has_frame()) phy.send_frame(daq.pop_frame());
  }

  void run_us(double microseconds) {
    uint64_t end = clocks.now_ps() + uint64_t(microseconds * 1e6);
    while (clocks.now_ps() < end) step();
  }

  bool run_until(double microseconds, const std::function<bool()>& done) {
    uint64_t end = clocks.now_ps() + uint64_t(microseconds * 1e6);
    while (clocks.now_ps() < end) {
      step();
      if (done()) return true;
    }
    return false;
  }

  // hold one domain's reset for a number of its own cycles
  void reset_domain(uint8_t& reset_n, int clock, unsigned cycles) {
    reset_n = 0;
    unsigned seen = 0;
    while (seen < cycles) {
      bool before = clocks.level(clock);
      step();
      if (!before && clocks.level(clock)) seen++;
    }
    reset_n = 1;
  }

  // the DAQ's words must be the ring's words from its base on
  bool stream_matches(unsigned& compared) {
    const auto& words = daq.stream_words();
    uint32_t first = daq.base() / 8;
    compared = unsigned(words.size());
    for (size_t i = 0; i < words.size(); i++) {
      if (first + i >= ring.words().size() || words[i] != ring.words()[first + i]) {
        std::printf("  word %zu (offset 0x%x) differs\n", i, unsigned(daq.base() + 8 * i));
        return false;
      }
    }
    return true;
  }

  bool caught_up(uint32_t margin = 3000) {
    return daq.running() && ring.write_offset() - daq.expected() < margin;
  }
};

static void check_stream(Bench& bench, const char* phase) {
  unsigned compared = 0;
  bool same = bench.stream_matches(compared);
  CHECK(same);
  std::printf("%-28s epoch %3u  X 0x%06x  W 0x%06x  words %6u  %s\n", phase, unsigned(bench.daq.epoch()),
              bench.daq.expected(), bench.ring.write_offset(), compared, same ? "match" : "MISMATCH");
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Bench bench;
  auto& dut = bench.dut;
  auto& daq = bench.daq;

  dut.rx_rst_n = dut.tx_rst_n = dut.reg_rst_n = dut.evt_rst_n = 0;
  bench.run_us(1);
  dut.rx_rst_n = dut.tx_rst_n = dut.reg_rst_n = dut.evt_rst_n = 1;
  bench.run_us(15);

  // ARP
  bench.phy.send_frame(daq::build_arp_request(bench.host, bench.board.ip));
  CHECK(bench.run_until(20, [&] { return bench.arp_replies == 1; }));

  // session open, write, read back, repeat and old numbers
  daq.send_session_open(100, 5000);
  CHECK(bench.run_until(40, [&] { return !daq.replies.empty(); }));
  if (!daq.replies.empty()) {
    CHECK(daq.replies.front().type == 0x13 && daq.replies.front().sequence == 100);
    daq.replies.clear();
  }
  daq.send_register(100, 5000, {{2, 0, 0x0004, 0xCAFEF00D}, {2, 0, 0x0012, 1}, {2, 0, 0x0200, 2}, {1, 0, 0x0004, 0}});
  CHECK(bench.run_until(60, [&] { return !daq.replies.empty(); }));
  if (!daq.replies.empty()) {
    auto reply = daq.replies.front();
    daq.replies.clear();
    CHECK(reply.type == 0x11 && reply.sequence == 100 && reply.operations.size() == 4);
    if (reply.operations.size() == 4) {
      CHECK(reply.operations[0].status == 0 && reply.operations[0].data == 0xCAFEF00D);
      CHECK(reply.operations[1].status == 2);
      CHECK(reply.operations[2].status == 1);
      CHECK(reply.operations[3].command == 1 && reply.operations[3].data == 0xCAFEF00D);
    }
  }
  CHECK(bench.slave.writes == 1);

  // a repeat of the last number gets the cached reply and runs nothing
  daq.send_register(100, 5000, {{2, 0, 0x0004, 0x11111111}, {2, 0, 0x0012, 1}, {2, 0, 0x0200, 2}, {1, 0, 0x0004, 0}});
  CHECK(bench.run_until(60, [&] { return !daq.replies.empty(); }));
  if (!daq.replies.empty()) {
    CHECK(daq.replies.front().sequence == 100 && daq.replies.front().operations.size() == 4 &&
          daq.replies.front().operations[0].data == 0xCAFEF00D);
    daq.replies.clear();
  }
  CHECK(bench.slave.writes == 1);

  // next number runs, an older one and another session are dropped
  daq.send_register(101, 5000, {{2, 0, 0x0005, 0x55}});
  CHECK(bench.run_until(40, [&] { return !daq.replies.empty(); }));

  daq.replies.clear();
  daq.send_register(99, 5000, {{2, 0, 0x0006, 0x66}});
  daq.send_register(102, 4999, {{2, 0, 0x0006, 0x66}});
  daq.send_register(110, 5000, {{2, 0, 0x0006, 0x66}});
  bench.run_us(60);
  CHECK(daq.replies.empty());
  CHECK(bench.slave.writes == 2 && bench.slave.memory.count(6) == 0);

  // older session-open dropped, newer taken
  daq.send_session_open(7, 4000);
  bench.run_us(30);
  CHECK(daq.replies.empty());
  daq.send_session_open(7, 6000);
  CHECK(bench.run_until(40, [&] { return !daq.replies.empty(); }));
  daq.replies.clear();
  daq.send_register(7, 6000, {{2, 0, 0x0006, 0x66}});
  CHECK(bench.run_until(40, [&] { return !daq.replies.empty(); }));
  daq.replies.clear();
  CHECK(bench.slave.memory[6] == 0x66);

  // readout starts after the DAQ's resync
  daq.start();
  CHECK(bench.run_until(400, [&] { return bench.caught_up() && daq.data_accepted > 20; }));
  check_stream(bench, "start");

  // lost packets come back by replay
  daq.drop_next_data(3);
  bench.run_us(300);
  CHECK(bench.run_until(400, [&] { return bench.caught_up(); }));
  check_stream(bench, "loss");

  // duplicates and a late packet
  daq.duplicate_next_data(2);
  bench.run_us(100);
  daq.hold_next_data();
  bench.run_us(300);
  CHECK(bench.run_until(400, [&] { return bench.caught_up(); }));
  CHECK(daq.data_out_of_order > 0);
  check_stream(bench, "duplicate and reorder");

  // a silent DAQ lets the ring fill, then the link drains it
  daq.silence(true);
  bench.run_us(400);
  uint32_t paused_at = daq.expected();
  CHECK(bench.ring.write_offset() - paused_at > 5000);
  daq.silence(false);
  daq.pause(false);
  CHECK(bench.run_until(800, [&] { return bench.caught_up(); }));
  check_stream(bench, "silence");

  // a pause holds the credit limit while acknowledgements go on
  daq.pause(true);
  bench.run_us(400);
  paused_at = daq.expected();
  CHECK(bench.ring.write_offset() - paused_at > 5000);
  daq.pause(false);
  CHECK(bench.run_until(800, [&] { return bench.caught_up(); }));
  check_stream(bench, "pause");

  // the one credit grant after a pause is lost, a probe recovers
  daq.pause(true);
  bench.run_us(300);
  unsigned probes_before = daq.probes;
  daq.drop_next_acknowledge(1);
  daq.pause(false);
  CHECK(bench.run_until(800, [&] { return bench.caught_up(); }));
  CHECK(daq.probes > probes_before);
  check_stream(bench, "lost credit grant");

  // a DAQ restart forgets everything and resyncs with a new token
  uint8_t epoch_before = daq.epoch();
  unsigned accepted_before = daq.data_accepted;
  daq.restart(0x2222);
  CHECK(bench.run_until(800, [&] { return bench.caught_up() && daq.data_accepted > accepted_before + 10; }));
  CHECK(daq.epoch() == uint8_t(epoch_before + 1));
  check_stream(bench, "DAQ restart");

  // readout reset: the ring empties and the board announces a new stream
  epoch_before = daq.epoch();
  bench.ring_reset = true;
  bench.reset_domain(dut.evt_rst_n, bench.evt, 20);
  bench.ring = RingModel(23);
  bench.last_ack = 0;
  bench.ring_reset = false;
  daq.clear_restarted();
  CHECK(bench.run_until(1000, [&] { return daq.restarted_stream() && bench.caught_up() && daq.expected() > 4000; }));
  CHECK(int8_t(daq.epoch() - epoch_before) > 0);
  check_stream(bench, "evt reset");

  // rx, tx and reg resets alone, each in mid-traffic, with a register
  // request whose preamble starts on the first rx cycle after release
  bench.run_us(50);
  accepted_before = daq.data_accepted;
  bench.reset_domain(dut.rx_rst_n, bench.rx, 10);
  daq.send_register(8, 6000, {{1, 0, 0x0006, 0}});
  CHECK(bench.run_until(60, [&] { return !daq.replies.empty(); }));
  daq.replies.clear();
  CHECK(bench.run_until(1000, [&] { return bench.caught_up() && daq.data_accepted > accepted_before + 10; }));
  check_stream(bench, "rx reset");

  bench.run_us(50);
  accepted_before = daq.data_accepted;
  daq.send_register(9, 6000, {{1, 0, 0x0006, 0}});
  bench.run_us(3);
  bench.reset_domain(dut.tx_rst_n, bench.tx, 10);
  bench.run_us(100);
  daq.replies.clear();
  daq.send_register(9, 6000, {{1, 0, 0x0006, 0}});
  CHECK(bench.run_until(60, [&] { return !daq.replies.empty(); }));
  if (!daq.replies.empty()) CHECK(daq.replies.front().sequence == 9);
  daq.replies.clear();
  CHECK(bench.run_until(1000, [&] { return bench.caught_up() && daq.data_accepted > accepted_before + 10; }));
  check_stream(bench, "tx reset");

  // after a reg reset the register port stays quiet, then a new session works
  daq.send_register(10, 6000, {{2, 0, 0x0007, 0x77}});
  bench.run_us(2);
  bench.reset_domain(dut.reg_rst_n, bench.reg, 10);
  daq.send_session_open(1, 7000);
  bench.run_us(5);
  CHECK(daq.replies.size() <= 1);
  daq.replies.clear();
  bench.run_us(20);
  daq.send_session_open(1, 7000);
  CHECK(bench.run_until(60, [&] { return !daq.replies.empty(); }));
  daq.replies.clear();
  daq.send_register(1, 7000, {{1, 0, 0x0006, 0}});
  CHECK(bench.run_until(60, [&] { return !daq.replies.empty(); }));
  if (!daq.replies.empty()) CHECK(daq.replies.front().operations.at(0).data == 0x66);
  daq.replies.clear();
  CHECK(bench.run_until(1000, [&] { return bench.caught_up(); }));
  check_stream(bench, "reg reset");

  CHECK(daq.header_errors == 0);
  CHECK(bench.ack_regressions == 0);
  CHECK(bench.ring.read_past_end == 0);

  std::printf("data %u, out of order %u, probes %u, answers %u, bad frames %u, tx good %u bad %u\n",
              daq.data_accepted, daq.data_out_of_order, daq.probes, daq.answers, daq.bad_frames,
              bench.phy.tx_good, bench.phy.tx_bad);
  std::printf("tb_net_top: %s\n", failures ? "FAILED" : "PASSED");
  return failures ? 1 : 0;
}
