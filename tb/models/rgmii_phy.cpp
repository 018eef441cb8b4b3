// RGMII PHY model
#include "rgmii_phy.h"

namespace rgmii {

uint32_t crc32(const uint8_t* data, std::size_t length) {
  uint32_t crc = 0xFFFFFFFFu;
  for (std::size_t i = 0; i < length; i++) {
    crc ^= data[i];
    for (int bit = 0; bit < 8; bit++) crc = (crc & 1) ? (crc >> 1) ^ 0xEDB88320u : crc >> 1;
  }
  return ~crc;
}

void RgmiiPhy::send_frame(const std::vector<uint8_t>& frame, Fault fault) {
  rx_queue_.emplace_back(frame, fault);
}

void RgmiiPhy::load_next_frame() {
  auto [frame, fault] = rx_queue_.front();
  rx_queue_.pop_front();

  std::vector<uint8_t> body = frame;
  uint32_t fcs = crc32(body);
  if (fault == Fault::bad_fcs) fcs ^= 0x00010000u;
  for (int i = 0; i < 4; i++) body.push_back(uint8_t(fcs >> (8 * i)));

  unsigned preamble = (fault == Fault::short_preamble) ? 3 : 7;
  for (unsigned i = 0; i < preamble; i++) rx_bytes_.push_back(Symbol{0x55, true, false});
  rx_bytes_.push_back(Symbol{0xD5, true, false});
  for (std::size_t i = 0; i < body.size(); i++) {
    bool error = fault == Fault::rx_error && i == body.size() / 2;
    rx_bytes_.push_back(Symbol{body[i], true, error});
  }
  for (unsigned i = 0; i < rx_gap; i++) rx_bytes_.push_back(Symbol{0, false, false});
}

Pins RgmiiPhy::rx_pins(bool next_edge_rising) {
  if (next_edge_rising) {
    if (rx_bytes_.empty() && !rx_queue_.empty()) load_next_frame();
    if (rx_bytes_.empty()) {
      rx_current_ = {0, false, false};
    } else {
      rx_current_ = rx_bytes_.front();
      rx_bytes_.pop_front();
    }
    return {uint8_t(rx_current_.data & 0xF), rx_current_.valid};
  }
  return {uint8_t(rx_current_.data >> 4), bool(rx_current_.valid ^ rx_current_.error)};
}

void RgmiiPhy::sample_tx(bool after_rising_edge, uint8_t txd, bool tx_ctl) {
  if (after_rising_edge) {
    tx_low_ = txd & 0xF;
    tx_ctl_rise_ = tx_ctl;
    return;
  }

  uint8_t byte = uint8_t(tx_low_ | ((txd & 0xF) << 4));
  bool enable = tx_ctl_rise_;
  bool error = tx_ctl_rise_ ^ tx_ctl;

  if (enable) {
    if (!tx_active_) {
      tx_active_ = true;
      tx_error_ = false;
      tx_raw_.clear();
      tx_gap_ = tx_idle_;
    }
    tx_raw_.push_back(byte);
    tx_error_ |= error;
    return;
  }

  if (tx_active_) {
    TxFrame frame;
    frame.error = tx_error_;
    frame.gap_before = tx_gap_;
    std::size_t start = 0;
    while (start < tx_raw_.size() && tx_raw_[start] == 0x55) start++;
    frame.preamble_good = start == 7 && start < tx_raw_.size() && tx_raw_[start] == 0xD5;
    start++;
    if (start + 4 <= tx_raw_.size()) {
      frame.data.assign(tx_raw_.begin() + start, tx_raw_.end() - 4);
      uint32_t fcs = 0;
      for (int i = 0; i < 4; i++) fcs |= uint32_t(tx_raw_[tx_raw_.size() - 4 + i]) << (8 * i);
      frame.fcs_good = fcs == crc32(frame.data);
    }
    if (frame.fcs_good && !frame.error && frame.preamble_good) tx_good++;
    else tx_bad++;
    if (tx_good + tx_bad > 1 && frame.gap_before < min_gap_seen) min_gap_seen = frame.gap_before;
    tx_frames_.push_back(std::move(frame));
    tx_active_ = false;
    tx_idle_ = 0;
  }
  if (tx_idle_ < 1000) tx_idle_++;
}

TxFrame RgmiiPhy::pop_received() {
  TxFrame frame = std::move(tx_frames_.front());
  tx_frames_.pop_front();
  return frame;
}

}  // namespace rgmii
