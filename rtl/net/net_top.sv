// Gigabit link: RGMII MAC, ARP, UDP readout, register access and MDIO.
// Receive runs on the PHY's clock, frames leave on the tx clock, the
// readout sender sits in evt next to the ring and register requests run in
// reg. Every crossing is a FIFO or a handshake that is reset as a unit.
module net_top
  import net_pkg::*;
#(
  parameter bit TXC_SHIFTED  = 1'b1,
  parameter logic [15:0] STREAM_PORT   = DEFAULT_STREAM_PORT,
  parameter logic [15:0] REGISTER_PORT = DEFAULT_REGISTER_PORT,
  parameter int TIMER_CYCLES = 180_000,
  parameter int FLUSH_CYCLES = 1_800,
  parameter int QUIET_CYCLES = 5_000_000
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        tx_clk,
  input  logic        tx_clk_shifted,
  input  logic        tx_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        evt_clk,
  input  logic        evt_rst_n,

  // RGMII and management pads
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        rgmii_txc,
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_enable,
  input  logic        mdio_in,
  output logic        phy_reset_n,

  // addresses, working copies in rx and tx
  input  logic [47:0] rx_mac,
  input  logic [31:0] rx_ip,
  input  logic        rx_config_valid,
  input  logic [47:0] tx_mac,
  input  logic [31:0] tx_ip,
  input  logic        tx_config_valid,

  // configuration, reg domain
  input  logic [15:0] config_rate,
  input  logic [7:0]  config_packet_words,
  input  logic        config_phy_reset,

  // MDIO commands, reg domain
  input  logic        mdio_command_valid,
  input  logic        mdio_command_read,
  input  logic [4:0]  mdio_command_phy,
  input  logic [4:0]  mdio_command_register,
  input  logic [15:0] mdio_command_data,
  output logic        mdio_busy,
  output logic        mdio_done,
  output logic [15:0] mdio_read_data,

  // register bus master, reg domain
  output logic        bus_request,
  output logic        bus_write,
  output logic [23:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic [31:0] bus_read_data,
  input  logic [1:0]  bus_status,
  input  logic        bus_done,
  output logic        request_taken,

  // event ring, evt domain
  input  logic [31:0] write_offset,
  output logic [31:0] ack_offset,
  output logic        ack_valid,
  output logic        read_request_valid,
  output logic [31:0] read_request_offset,
  output logic [8:0]  read_request_words,
  input  logic        read_request_ready,
  input  logic        read_valid,
  input  logic [63:0] read_word,
  input  logic        read_last,

  // counters, reg domain
  output logic [15:0] status_rx_good,
  output logic [15:0] status_rx_bad,
  output logic [15:0] status_rx_ignored,
  output logic [15:0] status_link_errors,
  output logic [15:0] status_rx_overflows,
  output logic [15:0] status_tx_frames,
  output logic [15:0] status_tx_aborts,
  output logic [15:0] status_stream_errors,
  output logic [7:0]  status_epoch,
  output logic [15:0] status_register_dropped,
  output logic [15:0] status_register_executed
);

  // Each side is held in reset until its addresses have arrived after a
  // reset of its own, so no frame is checked or built with the reset values.
  // Only the release waits, because the addresses also reload after a reg
  // reset, which must not stop the link.
  logic rx_link_rst_n;
  logic tx_link_rst_n;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n)            rx_link_rst_n <= 1'b0;
    else if (rx_config_valid) rx_link_rst_n <= 1'b1;
  end

  // The receiver, the checks and the link each take a copy of their own,
  // which is set in the same cycle, so that one flop does not drive the
  // receive path across the chip.
  (* keep *) logic receiver_rst_n;
  (* keep *) logic checks_rst_n;
  (* keep *) logic link_rst_n;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      receiver_rst_n <= 1'b0;
      checks_rst_n   <= 1'b0;
      link_rst_n     <= 1'b0;
    end else if (rx_config_valid) begin
      receiver_rst_n <= 1'b1;
      checks_rst_n   <= 1'b1;
      link_rst_n     <= 1'b1;
    end
  end

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n)            tx_link_rst_n <= 1'b0;
    else if (tx_config_valid) tx_link_rst_n <= 1'b1;
  end

  // readout settings into evt
  logic [15:0] evt_rate;
  logic [7:0]  evt_packet_words;

  net_cdc_word #(.WIDTH(24), .INIT({DEFAULT_RATE, DEFAULT_PACKET_WORDS})) evt_config (
    .source_clk(reg_clk), .source_rst_n(reg_rst_n),
    .source_data({config_rate, config_packet_words}),
    .destination_clk(evt_clk), .destination_rst_n(evt_rst_n),
    .destination_data({evt_rate, evt_packet_words})
  );

  // receive
  logic       byte_valid;
  logic [7:0] byte_data;
  logic       frame_start;
  logic       frame_end;
  logic       frame_good;
  logic [15:0] rx_good;
  logic [15:0] rx_bad;

  rgmii_rx receiver (
    .rx_clk, .rx_rst_n(receiver_rst_n), .rgmii_rxd, .rgmii_rx_ctl,
    .byte_valid, .byte_data, .frame_start, .frame_end, .frame_good,
    .good_count(rx_good), .bad_count(rx_bad)
  );

  logic        payload_valid;
  logic [7:0]  payload_data;
  logic [10:0] payload_index;
  logic [15:0] payload_port;
  logic        accept;
  logic        reject;
  logic [47:0] source_mac;
  logic [31:0] source_ip;
  logic [15:0] source_port;
  logic [15:0] payload_length;
  logic        arp_request;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;
  logic [15:0] rx_ignored;
  logic        port_ignored;

  net_receive checks (
    .clk(rx_clk), .rst_n(checks_rst_n), .board_mac(rx_mac), .board_ip(rx_ip),
    .byte_valid, .byte_data, .frame_start, .frame_end, .frame_good, .port_ignored,
    .payload_valid, .payload_data, .payload_index, .payload_port,
    .accept, .reject, .source_mac, .source_ip, .source_port, .payload_length,
    .arp_request, .arp_mac, .arp_ip, .ignored_count(rx_ignored)
  );

  logic         request_write;
  logic [63:0]  request_entry;
  logic         request_commit;
  logic         request_abort;
  logic [5:0]   request_free;
  logic         request_write_resetting;
  logic         control_write;
  logic [168:0] control_entry;
  logic         control_space;
  logic [15:0]  link_errors;
  logic [15:0]  rx_overflows;

  link_receive link (
    .clk(rx_clk), .rst_n(link_rst_n),
    .stream_port(STREAM_PORT), .register_port(REGISTER_PORT),
    .payload_valid, .payload_data, .payload_index, .payload_port,
    .accept, .reject, .source_mac, .source_ip, .source_port, .payload_length,
    .request_valid(request_write), .request_data(request_entry),
    .request_commit, .request_abort, .request_free,
    .request_resetting(request_write_resetting),
    .control_valid(control_write), .control_data(control_entry), .control_ready(control_space),
    .port_ignored, .error_count(link_errors), .overflow_count(rx_overflows)
  );

  // crossings out of rx
  logic        arp_valid;
  logic [79:0] arp_entry;
  logic        arp_ready;

  // A request that finds the slot full is dropped, and the host asks again
  /* verilator lint_off PINCONNECTEMPTY */
  net_flop_fifo #(.WIDTH(80), .SLOTS(1)) arp_fifo (
    .write_clk(rx_clk), .write_rst_n(rx_link_rst_n),
    .write_valid(arp_request), .write_data({arp_mac, arp_ip}), .write_ready(),
    .read_clk(tx_clk), .read_rst_n(tx_link_rst_n),
    .read_valid(arp_valid), .read_data(arp_entry), .read_ready(arp_ready)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic         control_valid;
  logic [168:0] control_data;
  logic         control_ready;

  // One slot is enough, because an acknowledgement or resync request that
  // finds it full is counted and dropped, and the protocol recovers both.
  net_flop_fifo #(.WIDTH(169), .SLOTS(1)) control_fifo (
    .write_clk(rx_clk), .write_rst_n(rx_link_rst_n),
    .write_valid(control_write), .write_data(control_entry), .write_ready(control_space),
    .read_clk(evt_clk), .read_rst_n(evt_rst_n),
    .read_valid(control_valid), .read_data(control_data), .read_ready(control_ready)
  );

  logic        request_valid;
  logic [71:0] request_word;
  logic        request_read_resetting;
  logic        request_ready;
  logic [7:0]  request_check;

  // The register FIFOs carry SECDED code words that their users code and
  // check. Writers of the committed FIFOs check free space up front, so
  // write_ready is not used.
  secded_encoder #(.DATA_BITS(64)) request_encoder (.data(request_entry), .ecc(request_check));

  /* verilator lint_off PINCONNECTEMPTY */
  net_async_fifo #(.WIDTH(72), .DEPTH_BITS(5), .BLOCK_RAM(1'b1)) request_fifo (
    .write_clk(rx_clk), .write_rst_n(rx_link_rst_n),
    .write_valid(request_write), .write_data({request_check, request_entry}),
    .write_commit(request_commit), .write_abort(request_abort),
    .write_ready(), .write_free(request_free), .write_resetting(request_write_resetting),
    .read_clk(reg_clk), .read_rst_n(reg_rst_n),
    .read_valid(request_valid), .read_data(request_word),
    .read_resetting(request_read_resetting), .read_ready(request_ready)
  );

  // register requests
  logic        reply_write;
  logic [71:0] reply_entry;
  logic        reply_commit;
  logic        reply_abort;
  logic [5:0]  reply_free;
  logic        reply_write_resetting;

  register_engine #(.QUIET_CYCLES(QUIET_CYCLES)) registers (
    .clk(reg_clk), .rst_n(reg_rst_n),
    .request_valid, .request_word,
    .request_resetting(request_read_resetting), .request_ready,
    .reply_valid(reply_write), .reply_data(reply_entry), .reply_commit, .reply_abort,
    .reply_free, .reply_resetting(reply_write_resetting),
    .bus_request, .bus_write, .bus_address, .bus_write_data, .bus_read_data, .bus_status, .bus_done,
    .request_taken,
    .dropped_count(status_register_dropped), .executed_count(status_register_executed)
  );

  logic        reply_valid;
  logic [71:0] reply_word;
  logic        reply_read_resetting;
  logic        reply_ready;

  net_async_fifo #(.WIDTH(72), .DEPTH_BITS(5), .BLOCK_RAM(1'b1), .OUTPUT_REGISTER(1'b1)) reply_fifo (
    .write_clk(reg_clk), .write_rst_n(reg_rst_n),
    .write_valid(reply_write), .write_data(reply_entry),
    .write_commit(reply_commit), .write_abort(reply_abort),
    .write_ready(), .write_free(reply_free), .write_resetting(reply_write_resetting),
    .read_clk(tx_clk), .read_rst_n(tx_link_rst_n),
    .read_valid(reply_valid), .read_data(reply_word),
    .read_resetting(reply_read_resetting), .read_ready(reply_ready)
  );

  // readout
  logic        packet_write;
  logic [71:0] packet_entry;
  logic        packet_commit;
  logic        packet_abort;
  logic        packet_space;
  logic [9:0]  packet_free;
  logic        packet_write_resetting;
  logic [15:0] stream_errors;
  logic [7:0]  epoch;

  readout_sender #(.TIMER_CYCLES(TIMER_CYCLES), .FLUSH_CYCLES(FLUSH_CYCLES)) sender (
    .clk(evt_clk), .rst_n(evt_rst_n),
    .rate(evt_rate), .packet_words(evt_packet_words),
    .write_offset, .ack_offset, .ack_valid,
    .read_request_valid, .read_request_offset, .read_request_words, .read_request_ready,
    .read_valid, .read_word, .read_last,
    .control_valid, .control_data, .control_ready,
    .fifo_valid(packet_write), .fifo_data(packet_entry), .fifo_commit(packet_commit),
    .fifo_abort(packet_abort), .fifo_ready(packet_space), .fifo_free(packet_free),
    .fifo_resetting(packet_write_resetting),
    .epoch, .error_count(stream_errors)
  );

  logic        packet_valid;
  logic [71:0] packet_data;
  logic        packet_read_resetting;
  logic        packet_ready;

  net_async_fifo #(.WIDTH(72), .DEPTH_BITS(9), .OUTPUT_REGISTER(1'b1)) packet_fifo (
    .write_clk(evt_clk), .write_rst_n(evt_rst_n),
    .write_valid(packet_write), .write_data(packet_entry),
    .write_commit(packet_commit), .write_abort(packet_abort),
    .write_ready(packet_space), .write_free(packet_free), .write_resetting(packet_write_resetting),
    .read_clk(tx_clk), .read_rst_n(tx_link_rst_n),
    .read_valid(packet_valid), .read_data(packet_data),
    .read_resetting(packet_read_resetting), .read_ready(packet_ready)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // transmit
  logic [1:0]       udp_valid;
  logic [1:0][47:0] udp_mac;
  logic [1:0][31:0] udp_ip;
  logic [1:0][15:0] udp_source_port;
  logic [1:0][15:0] udp_destination_port;
  logic [1:0][10:0] udp_length;
  logic [1:0]       udp_start;
  logic [1:0][7:0]  udp_payload;
  logic [1:0]       udp_bad;
  logic [1:0]       udp_ready;
  logic             udp_last;

  register_transmit reply_source (
    .clk(tx_clk), .rst_n(tx_link_rst_n), .register_port(REGISTER_PORT),
    .fifo_valid(reply_valid), .fifo_data(reply_word),
    .fifo_resetting(reply_read_resetting), .fifo_ready(reply_ready),
    .udp_valid(udp_valid[0]), .udp_mac(udp_mac[0]), .udp_ip(udp_ip[0]),
    .udp_source_port(udp_source_port[0]), .udp_destination_port(udp_destination_port[0]),
    .udp_length(udp_length[0]), .udp_start(udp_start[0]),
    .payload_data(udp_payload[0]), .payload_bad(udp_bad[0]), .payload_ready(udp_ready[0]),
    .payload_last(udp_last)
  );

  readout_transmit stream_source (
    .clk(tx_clk), .rst_n(tx_link_rst_n), .stream_port(STREAM_PORT),
    .fifo_valid(packet_valid), .fifo_data(packet_data),
    .fifo_resetting(packet_read_resetting), .fifo_ready(packet_ready),
    .udp_valid(udp_valid[1]), .udp_mac(udp_mac[1]), .udp_ip(udp_ip[1]),
    .udp_source_port(udp_source_port[1]), .udp_destination_port(udp_destination_port[1]),
    .udp_length(udp_length[1]), .udp_start(udp_start[1]),
    .payload_data(udp_payload[1]), .payload_bad(udp_bad[1]), .payload_ready(udp_ready[1]),
    .payload_last(udp_last)
  );

  logic       mac_valid;
  logic [7:0] mac_data;
  logic       mac_last;
  logic       mac_bad;
  logic       mac_ready;

  net_transmit builder (
    .clk(tx_clk), .rst_n(tx_link_rst_n), .board_mac(tx_mac), .board_ip(tx_ip),
    .arp_valid, .arp_mac(arp_entry[79:32]), .arp_ip(arp_entry[31:0]), .arp_ready,
    .udp_valid, .udp_mac, .udp_ip, .udp_source_port, .udp_destination_port, .udp_length, .udp_start,
    .payload_data(udp_payload), .payload_bad(udp_bad), .payload_ready(udp_ready),
    .payload_last(udp_last), .mac_valid, .mac_data, .mac_last, .mac_bad, .mac_ready
  );

  logic [15:0] tx_frames;
  logic [15:0] tx_aborts;

  rgmii_tx #(.TXC_SHIFTED(TXC_SHIFTED)) transmitter (
    .tx_clk, .tx_clk_shifted, .tx_rst_n(tx_link_rst_n),
    .in_valid(mac_valid), .in_data(mac_data), .in_last(mac_last), .in_bad(mac_bad),
    .in_ready(mac_ready),
    .rgmii_txd, .rgmii_tx_ctl, .rgmii_txc,
    .frame_count(tx_frames), .abort_count(tx_aborts)
  );

  // management
  mdio_master management (
    .clk(reg_clk), .rst_n(reg_rst_n),
    .command_valid(mdio_command_valid), .command_read(mdio_command_read),
    .command_phy(mdio_command_phy), .command_register(mdio_command_register),
    .command_data(mdio_command_data),
    .busy(mdio_busy), .done(mdio_done), .read_data(mdio_read_data),
    .mdc, .mdio_out, .mdio_enable, .mdio_in
  );

  // The PHY reset follows the retained configuration and ignores the reg
  // reset, because a reg reset must not take the link down.
  /* verilator lint_off PROCASSINIT */
  logic phy_reset_hold = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge reg_clk) phy_reset_hold <= !config_phy_reset;

  assign phy_reset_n = phy_reset_hold;

  // counters into reg
  net_cdc_word #(.WIDTH(80)) rx_status (
    .source_clk(rx_clk), .source_rst_n(rx_link_rst_n),
    .source_data({rx_good, rx_bad, rx_ignored, link_errors, rx_overflows}),
    .destination_clk(reg_clk), .destination_rst_n(reg_rst_n),
    .destination_data({status_rx_good, status_rx_bad, status_rx_ignored, status_link_errors,
                       status_rx_overflows})
  );

  net_cdc_word #(.WIDTH(32)) tx_status (
    .source_clk(tx_clk), .source_rst_n(tx_link_rst_n),
    .source_data({tx_frames, tx_aborts}),
    .destination_clk(reg_clk), .destination_rst_n(reg_rst_n),
    .destination_data({status_tx_frames, status_tx_aborts})
  );

  net_cdc_word #(.WIDTH(24)) evt_status (
    .source_clk(evt_clk), .source_rst_n(evt_rst_n),
    .source_data({stream_errors, epoch}),
    .destination_clk(reg_clk), .destination_rst_n(reg_rst_n),
    .destination_data({status_stream_errors, status_epoch})
  );

endmodule
