// MAC, receive checks and ARP responder without the link protocol
module mac_arp_top (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        tx_clk,
  input  logic        tx_rst_n,

  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        rgmii_txc,

  output logic        udp_accept,
  output logic [15:0] udp_port,
  output logic [15:0] udp_length,
  output logic [15:0] good_count,
  output logic [15:0] bad_count,
  output logic [15:0] ignored_count
);

  localparam logic [47:0] MAC = net_pkg::DEFAULT_MAC;
  localparam logic [31:0] IP  = net_pkg::DEFAULT_IP;

  logic       byte_valid, frame_start, frame_end, frame_good;
  logic [7:0] byte_data;

  rgmii_rx receiver (
    .rx_clk, .rx_rst_n, .rgmii_rxd, .rgmii_rx_ctl,
    .byte_valid, .byte_data, .frame_start, .frame_end, .frame_good,
    .good_count, .bad_count
  );

  logic        payload_valid, reject, arp_request;
  logic [7:0]  payload_data;
  logic [10:0] payload_index;
  logic [47:0] source_mac, arp_mac;
  logic [31:0] source_ip, arp_ip;
  logic [15:0] source_port;

  net_receive checks (
    .clk(rx_clk), .rst_n(rx_rst_n), .board_mac(MAC), .board_ip(IP),
    .byte_valid, .byte_data, .frame_start, .frame_end, .frame_good, .port_ignored(1'b0),
    .payload_valid, .payload_data, .payload_index, .payload_port(udp_port),
    .accept(udp_accept), .reject, .source_mac, .source_ip, .source_port,
    .payload_length(udp_length),
    .arp_request, .arp_mac, .arp_ip, .ignored_count
  );

  logic        arp_valid, arp_ready;
  logic [79:0] arp_entry;

  net_flop_fifo #(.WIDTH(80)) arp_fifo (
    .write_clk(rx_clk), .write_rst_n(rx_rst_n), .write_valid(arp_request),
    .write_data({arp_mac, arp_ip}), .write_ready(),
    .read_clk(tx_clk), .read_rst_n(tx_rst_n), .read_valid(arp_valid),
    .read_data(arp_entry), .read_ready(arp_ready)
  );

  logic       mac_valid, mac_last, mac_bad, mac_ready;
  logic [7:0] mac_data;

  net_transmit builder (
    .clk(tx_clk), .rst_n(tx_rst_n), .board_mac(MAC), .board_ip(IP),
    .arp_valid, .arp_mac(arp_entry[79:32]), .arp_ip(arp_entry[31:0]), .arp_ready,
    .udp_valid('0), .udp_mac('0), .udp_ip('0), .udp_source_port('0),
    .udp_destination_port('0), .udp_length('0), .udp_start(),
    .payload_data('0), .payload_bad('0), .payload_ready(), .payload_last(),
    .mac_valid, .mac_data, .mac_last, .mac_bad, .mac_ready
  );

  rgmii_tx #(.TXC_SHIFTED(1'b0)) transmitter (
    .tx_clk, .tx_clk_shifted(1'b0), .tx_rst_n,
    .in_valid(mac_valid), .in_data(mac_data), .in_last(mac_last), .in_bad(mac_bad),
    .in_ready(mac_ready),
    .rgmii_txd, .rgmii_tx_ctl, .rgmii_txc,
    .frame_count(), .abort_count()
  );

endmodule
