// Network block testbench: ARP, registers and readout against the DAQ model
#include "net_bench.h"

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
  // the builder writes an event in the first evt cycle after the release
  int first_cycle_events = 1;
  bench.on_evt_edge = [&] {
    if (first_cycle_events > 0) bench.ring.add_event();
    first_cycle_events = 0;
  };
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

  // Each side stays in reset after its own reset until its addresses are
  // valid again: an ARP request in that time is dropped, and nothing is sent
  bench.run_us(20);
  unsigned replies_before_valid = bench.arp_replies;
  dut.rx_config_valid = 0;
  bench.reset_domain(dut.rx_rst_n, bench.rx, 10);
  bench.phy.send_frame(daq::build_arp_request(bench.host, bench.board.ip));
  bench.run_us(20);
  CHECK(bench.arp_replies == replies_before_valid);
  dut.rx_config_valid = 1;
  bench.run_us(1);
  bench.phy.send_frame(daq::build_arp_request(bench.host, bench.board.ip));
  CHECK(bench.run_until(20, [&] { return bench.arp_replies == replies_before_valid + 1; }));

  accepted_before = daq.data_accepted;
  dut.tx_config_valid = 0;
  bench.reset_domain(dut.tx_rst_n, bench.tx, 10);
  bench.run_us(1);
  unsigned accepted_held = daq.data_accepted;
  bench.run_us(50);
  CHECK(daq.data_accepted == accepted_held);
  dut.tx_config_valid = 1;
  CHECK(bench.run_until(1000, [&] { return bench.caught_up() && daq.data_accepted > accepted_before + 10; }));
  check_stream(bench, "addresses valid after reset");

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

  // An ARP request is accepted by rx while tx leaves reset. The release is
  // swept over 32 rx cycles around the end of the frame, so one step puts
  // the request at the first tx cycle after the release. Each step must give
  // a good reply or none, and a repeated request must then be answered.
  unsigned bad_before = daq.bad_frames;
  unsigned answered_at_release = 0;
  bench.generate_events = false;
  for (int step = 0; step < 32; step++) {
    dut.tx_rst_n = 0;
    bench.run_us(1);
    CHECK(bench.run_until(50, [&] { return bench.phy.rx_idle(); }));
    unsigned replies_before = bench.arp_replies;
    bench.phy.send_frame(daq::build_arp_request(bench.host, bench.board.ip));
    bench.run_us(0.008 * (60 + step));
    dut.tx_rst_n = 1;
    bench.run_us(20);
    if (bench.arp_replies > replies_before) answered_at_release++;
    replies_before = bench.arp_replies;
    bench.phy.send_frame(daq::build_arp_request(bench.host, bench.board.ip));
    CHECK(bench.run_until(20, [&] { return bench.arp_replies > replies_before; }));
  }
  std::printf("%-28s %u of 32 requests at the release answered, bad frames %u\n", "tx release sweep",
              answered_at_release, daq.bad_frames - bad_before);
  CHECK(answered_at_release > 0 && answered_at_release < 32);
  bench.generate_events = true;
  CHECK(bench.run_until(2000, [&] { return bench.caught_up(); }));
  check_stream(bench, "tx release sweep");

  // after a reg reset the register port stays quiet, then a new session works
  daq.send_register(10, 6000, {{2, 0, 0x0007, 0x77}});
  bench.run_us(2);
  // the PHY reset pin must not move while reg is in reset
  unsigned phy_reset_low = 0;
  bench.on_reg_edge = [&] { phy_reset_low += !dut.phy_reset_n; };
  bench.reset_domain(dut.reg_rst_n, bench.reg, 10);
  // an MDIO command in the first reg cycle after the release is taken
  bench.mdio.bits.clear();
  dut.mdio_command_valid = 1;
  dut.mdio_command_read = 0;
  dut.mdio_command_phy = 3;
  dut.mdio_command_register = 9;
  dut.mdio_command_data = 0x0F0F;
  bench.run_to_edge(bench.reg);
  dut.mdio_command_valid = 0;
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
  if (!daq.replies.empty()) {
    const auto& operations = daq.replies.front().operations;
    CHECK(!operations.empty() && operations[0].data == 0x66);
  }
  daq.replies.clear();
  CHECK(bench.run_until(1000, [&] { return bench.caught_up(); }));
  check_stream(bench, "reg reset");
  CHECK(bench.mdio.bits == MdioSlave::expected(false, 3, 9, 0x0F0F));
  CHECK(phy_reset_low == 0);
  bench.on_reg_edge = nullptr;

  // MDIO write and read, and a command while busy is ignored
  unsigned mdio_done = 0;
  bench.on_reg_edge = [&] { mdio_done += dut.mdio_done; };
  auto mdio_command = [&](bool read, unsigned phy, unsigned address, uint16_t data) {
    dut.mdio_command_valid = 1;
    dut.mdio_command_read = read;
    dut.mdio_command_phy = phy;
    dut.mdio_command_register = address;
    dut.mdio_command_data = data;
    bench.run_to_edge(bench.reg);
    dut.mdio_command_valid = 0;
  };
  bench.mdio.bits.clear();
  mdio_command(false, 1, 4, 0x1234);
  CHECK(dut.mdio_busy);
  bench.run_us(5);
  mdio_command(true, 7, 7, 0);
  CHECK(bench.run_until(60, [&] { return !dut.mdio_busy; }));
  bench.run_us(30);
  CHECK(!dut.mdio_busy && mdio_done == 1);
  CHECK(bench.mdio.bits == MdioSlave::expected(false, 1, 4, 0x1234));

  bench.mdio.bits.clear();
  bench.mdio.read_value = 0xBEEF;
  mdio_command(true, 2, 1, 0);
  CHECK(bench.run_until(60, [&] { return !dut.mdio_busy; }));
  bench.run_us(1);
  CHECK(mdio_done == 2);
  CHECK(bench.mdio.bits == MdioSlave::expected(true, 2, 1, 0));
  CHECK(dut.mdio_read_data == 0xBEEF);
  std::printf("%-28s write and read frames %s, read 0x%04x\n", "mdio",
              bench.mdio.bits == MdioSlave::expected(true, 2, 1, 0) ? "match" : "DIFFER",
              unsigned(dut.mdio_read_data));
  bench.on_reg_edge = nullptr;

  // PHY reset pin follows PHY_CONTROL
  dut.config_phy_reset = 1;
  bench.run_us(1);
  CHECK(dut.phy_reset_n == 0);
  dut.config_phy_reset = 0;
  bench.run_us(1);
  CHECK(dut.phy_reset_n == 1);

  // The rate limiter caps the payload at its register value. Events arrive
  // faster than the cap, and the payload is counted over 500 us once the
  // burst allowance is spent. The bound allows the full bucket of 2912
  // bytes and one packet of 1456 either way.
  auto measure_rate = [&](uint16_t rate) {
    dut.config_rate = rate;
    bench.run_us(300);
    uint64_t start = bench.payload_bytes;
    bench.run_us(500);
    double bytes = double(bench.payload_bytes - start);
    double expected = rate / 65536.0 * 90e6 * 500e-6;
    std::printf("%-28s register %5u  expected %.1f MB/s  measured %.1f MB/s\n", "rate limit", unsigned(rate),
                expected / 500.0, bytes / 500.0);
    CHECK(bytes <= expected + 2912 + 1456);
    CHECK(bytes >= expected - 2 * 1456);
  };
  bench.event_period = 60;
  measure_rate(55342);
  measure_rate(27671);
  dut.config_rate = 55342;
  bench.event_period = 200;
  check_stream(bench, "rate limit");

  CHECK(daq.header_errors == 0);
  CHECK(bench.ack_regressions == 0);
  CHECK(bench.ring.read_past_end == 0);

  std::printf("data %u, out of order %u, probes %u, answers %u, bad frames %u, tx good %u bad %u\n",
              daq.data_accepted, daq.data_out_of_order, daq.probes, daq.answers, daq.bad_frames,
              bench.phy.tx_good, bench.phy.tx_bad);
  std::printf("tb_net_top: %s\n", failures ? "FAILED" : "PASSED");
  return failures ? 1 : 0;
}
