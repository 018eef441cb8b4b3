// MAC and ARP unit test: FCS in both directions, padding, gap, drops
#include <cstdio>
#include <cstdlib>
#include <functional>

#include "Vmac_arp_top.h"
#include "clocks.h"
#include "daq_packet.h"
#include "rgmii_phy.h"
#include "verilated.h"

static int failures = 0;
#define CHECK(condition)                                                   \
  do {                                                                     \
    if (!(condition)) {                                                    \
      std::printf("FAIL %s:%d: %s\n", __FILE__, __LINE__, #condition);     \
      failures++;                                                          \
    }                                                                      \
  } while (0)

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Vmac_arp_top dut;
  rgmii::RgmiiPhy phy;

  ClockSet clocks;
  int rx = clocks.add(8000, 1300);
  int tx = clocks.add(8002);

  unsigned accepts = 0;
  uint16_t last_port = 0, last_length = 0;

  auto run = [&](uint64_t cycles, std::function<bool()> done = nullptr) {
    for (uint64_t i = 0; i < 2 * cycles * 2; i++) {
      for (int clock : clocks.step()) {
        bool level = clocks.level(clock);
        if (clock == rx) {
          dut.rx_clk = level;
          dut.eval();
          auto pins = phy.rx_pins(!level);
          dut.rgmii_rxd = pins.rxd;
          dut.rgmii_rx_ctl = pins.ctl;
          dut.eval();
          if (level && dut.udp_accept) {
            accepts++;
            last_port = dut.udp_port;
            last_length = dut.udp_length;
          }
        } else {
          dut.tx_clk = level;
          dut.eval();
          phy.sample_tx(level, dut.rgmii_txd, dut.rgmii_tx_ctl);
        }
      }
      if (done && done()) return;
    }
  };

  dut.rx_rst_n = 0;
  dut.tx_rst_n = 0;
  run(20);
  dut.rx_rst_n = 1;
  dut.tx_rst_n = 1;
  run(20);

  daq::Endpoint host{{0x02, 0x00, 0x00, 0x00, 0x00, 0x20}, 0xC0A86401, 5000};
  daq::Endpoint board{{0x02, 0x00, 0x00, 0x00, 0x00, 0x10}, 0xC0A8640A, 7000};

  // ARP request for us gets a padded reply with a good FCS
  phy.send_frame(daq::build_arp_request(host, board.ip));
  run(400, [&] { return phy.has_received(); });
  CHECK(phy.has_received());
  if (phy.has_received()) {
    auto frame = phy.pop_received();
    CHECK(frame.fcs_good && !frame.error && frame.preamble_good);
    CHECK(frame.data.size() == 60);
    auto reply = daq::parse_frame(frame.data);
    CHECK(reply.kind == daq::Parsed::Kind::arp_reply);
    CHECK(reply.destination.mac == host.mac);
    CHECK(reply.source.mac == board.mac);
    CHECK(reply.arp_sender_mac == board.mac && reply.arp_sender_ip == board.ip);
    CHECK(reply.arp_target_mac == host.mac && reply.arp_target_ip == host.ip);
  }

  // ARP for another address is ignored
  phy.send_frame(daq::build_arp_request(host, board.ip + 1));
  run(400);
  CHECK(!phy.has_received());
  CHECK(dut.ignored_count == 1);

  // back-to-back requests keep the interframe gap
  for (int i = 0; i < 3; i++) phy.send_frame(daq::build_arp_request(host, board.ip));
  run(1200);
  unsigned replies = 0;
  while (phy.has_received()) {
    auto frame = phy.pop_received();
    replies += frame.fcs_good;
  }
  CHECK(replies == 3);
  CHECK(phy.min_gap_seen >= 12);

  // UDP to us is accepted with its port and length
  std::vector<uint8_t> payload(100);
  for (size_t i = 0; i < payload.size(); i++) payload[i] = uint8_t(i * 7);
  auto good = daq::build_udp(host, board, payload);
  phy.send_frame(good);
  run(400);
  CHECK(accepts == 1 && last_port == 7000 && last_length == 100);

  // drops: bad FCS, receive error, runt, bad IP checksum, other MAC
  uint16_t bad_before = dut.bad_count;
  phy.send_frame(good, rgmii::Fault::bad_fcs);
  phy.send_frame(good, rgmii::Fault::rx_error);
  std::vector<uint8_t> runt(good.begin(), good.begin() + 40);
  phy.send_frame(runt);
  auto bad_sum = good;
  bad_sum[24] ^= 0x01;
  phy.send_frame(bad_sum);
  auto other = good;
  other[5] ^= 0x01;
  phy.send_frame(other);
  run(2000);
  CHECK(accepts == 1);
  CHECK(uint16_t(dut.bad_count - bad_before) == 3);
  CHECK(dut.ignored_count == 3);

  // short preamble still accepted, then the good frame again
  phy.send_frame(good, rgmii::Fault::short_preamble);
  phy.send_frame(good);
  run(800);
  CHECK(accepts == 3);

  std::printf("tb_mac_arp: good %u bad %u accepts %u, %s\n", unsigned(dut.good_count),
              unsigned(dut.bad_count), accepts, failures ? "FAILED" : "PASSED");
  return failures ? 1 : 0;
}
