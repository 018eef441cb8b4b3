// Network block bench: clocks, PHY, ring and DAQ models around net_top
#pragma once

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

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
  unsigned transactions = 0;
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
    transactions++;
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

// Clause 22 management slave: records what the master drives on each MDC
// rising edge and answers a read with read_value, changing MDIO just after
// the edge as a PHY does
struct MdioSlave {
  std::vector<int> bits;  // 0, 1, or -1 where the master does not drive
  uint16_t read_value = 0xABCD;
  bool previous_mdc = false;

  void clock(Vnet_top& dut) {
    bool mdc = dut.mdc;
    if (mdc && !previous_mdc) {
      bits.push_back(dut.mdio_enable ? int(dut.mdio_out) : -1);
      size_t n = bits.size();
      // a read frame (ST 01, OP 10) gets the turnaround zero, then the data
      bool reading = n >= 36 && bits[32] == 0 && bits[33] == 1 && bits[34] == 1 && bits[35] == 0;
      if (reading && n == 47) dut.mdio_in = 0;
      else if (reading && n >= 48 && n < 64) dut.mdio_in = (read_value >> (63 - n)) & 1;
      else dut.mdio_in = 1;
    }
    previous_mdc = mdc;
  }

  // the frame that the master should drive, -1 where the PHY drives
  static std::vector<int> expected(bool read, unsigned phy, unsigned address, uint16_t data) {
    std::vector<int> frame(32, 1);
    auto put = [&](unsigned value, int width) {
      for (int i = width - 1; i >= 0; i--) frame.push_back((value >> i) & 1);
    };
    put(1, 2);
    put(read ? 2 : 1, 2);
    put(phy, 5);
    put(address, 5);
    if (read) {
      for (int i = 0; i < 18; i++) frame.push_back(-1);
    } else {
      put(2, 2);
      put(data, 16);
    }
    return frame;
  }
};

struct Bench {
  Vnet_top dut;
  rgmii::RgmiiPhy phy;
  ClockSet clocks;
  int rx, tx, tx90, reg, evt;
  RingModel ring{11};
  RegisterSlave slave;
  MdioSlave mdio;
  daq::Endpoint host{{0x02, 0x00, 0x00, 0x00, 0x00, 0x20}, 0xC0A86401, 40000};
  daq::Endpoint board{{0x02, 0x00, 0x00, 0x00, 0x00, 0x10}, 0xC0A8640A, 50000};
  daq::DaqModel daq{host, board, 0x1111};

  unsigned event_period = 200;
  unsigned evt_cycles = 0;
  bool ring_reset = false;
  uint32_t last_ack = 0;
  unsigned ack_regressions = 0;
  unsigned arp_replies = 0;
  bool generate_events = true;
  // with the DAQ model detached, frames from the board wait here
  bool daq_attached = true;
  std::deque<rgmii::TxFrame> board_frames;
  uint64_t payload_bytes = 0;
  std::function<void()> on_reg_edge;
  std::function<void()> on_evt_edge;

  Bench() {
    rx = clocks.add(8000, 1700);
    tx = clocks.add(8002);
    tx90 = clocks.add(8002, 2000);
    reg = clocks.add(20000, 300);
    evt = clocks.add(11111, 900);
    daq.resync_interval_ps = 200'000'000;  // 200 us in simulation
    dut.rx_mac = 0x020000000010ull;
    dut.rx_ip = 0xC0A8640A;
    dut.rx_config_valid = 1;
    dut.tx_mac = 0x020000000010ull;
    dut.tx_ip = 0xC0A8640A;
    dut.tx_config_valid = 1;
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
          mdio.clock(dut);
          if (on_reg_edge) on_reg_edge();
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
          if (generate_events && !ring_reset && dut.evt_rst_n && evt_cycles % event_period == 0) ring.add_event();
          if (on_evt_edge) on_evt_edge();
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
        if (!daq_attached) board_frames.push_back(std::move(frame));
        continue;
      }
      auto parsed = daq::parse_frame(frame.data);
      if (parsed.kind == daq::Parsed::Kind::arp_reply) arp_replies++;
      if (parsed.kind == daq::Parsed::Kind::udp && parsed.source.port == board.port && parsed.payload.size() >= 16 &&
          parsed.payload[0] == 0x01)
        payload_bytes += parsed.payload.size() - 16;
      if (daq_attached) daq.receive(frame.data);
      else board_frames.push_back(std::move(frame));
    }
    if (daq_attached) {
      daq.tick(clocks.now_ps());
      while (daq.has_frame()) phy.send_frame(daq.pop_frame());
    }
  }

  // run until the next rising edge of one clock
  void run_to_edge(int clock) {
    while (true) {
      bool before = clocks.level(clock);
      step();
      if (!before && clocks.level(clock)) return;
    }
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

