// RGMII PHY model for Verilator testbenches.
//
// The model stands for a gigabit PHY with its internal RX and TX clock delays
// enabled, so the testbench drives the pins half a cycle ahead of the edge
// that samples them and reads the outputs after the edge that set them.
//
//   RgmiiPhy phy;
//   phy.send_frame(frame);                 // frame without FCS, the model adds it
//   // receive direction, every half period of rx_clk:
//   dut->rx_clk = level; dut->eval();
//   auto pins = phy.rx_pins(!level);       // pins for the next edge
//   dut->rgmii_rxd = pins.rxd; dut->rgmii_rx_ctl = pins.ctl; dut->eval();
//   // transmit direction, after every edge of tx_clk:
//   dut->tx_clk = level; dut->eval();
//   phy.sample_tx(level, dut->rgmii_txd, dut->rgmii_tx_ctl);
//   while (phy.has_received()) handle(phy.pop_received());
#pragma once

#include <cstddef>
#include <cstdint>
#include <deque>
#include <vector>

namespace rgmii {

uint32_t crc32(const uint8_t* data, std::size_t length);
inline uint32_t crc32(const std::vector<uint8_t>& data) { return crc32(data.data(), data.size()); }

enum class Fault { none, bad_fcs, rx_error, short_preamble };

struct TxFrame {
  std::vector<uint8_t> data;   // destination MAC to the end of the payload, no FCS
  bool fcs_good = false;
  bool error = false;          // TX_ER seen
  bool preamble_good = false;
  unsigned gap_before = 0;     // idle byte times ahead of this frame
};

struct Pins {
  uint8_t rxd = 0;
  bool ctl = false;
};

class RgmiiPhy {
 public:
  // receive direction (PHY to FPGA)
  void send_frame(const std::vector<uint8_t>& frame, Fault fault = Fault::none);
  Pins rx_pins(bool next_edge_rising);
  bool rx_idle() const { return rx_queue_.empty() && rx_bytes_.empty(); }
  unsigned rx_gap = 12;

  // transmit direction (FPGA to PHY)
  void sample_tx(bool after_rising_edge, uint8_t txd, bool tx_ctl);
  bool has_received() const { return !tx_frames_.empty(); }
  TxFrame pop_received();

  unsigned tx_good = 0;
  unsigned tx_bad = 0;
  unsigned min_gap_seen = ~0u;

 private:
  struct Symbol {
    uint8_t data;
    bool valid;
    bool error;
  };
  void load_next_frame();

  std::deque<std::pair<std::vector<uint8_t>, Fault>> rx_queue_;
  std::deque<Symbol> rx_bytes_;
  Symbol rx_current_{0, false, false};

  uint8_t tx_low_ = 0;
  bool tx_ctl_rise_ = false;
  bool tx_active_ = false;
  bool tx_error_ = false;
  unsigned tx_idle_ = 1000;
  unsigned tx_gap_ = 0;
  std::vector<uint8_t> tx_raw_;
  std::deque<TxFrame> tx_frames_;
};

}  // namespace rgmii
