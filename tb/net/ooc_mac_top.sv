// Out-of-context wrapper for timing the MAC with its receive checks and frame builder
module ooc_mac_top (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic [47:0] board_mac,
  input  logic [31:0] board_ip,

  // bytes as the DDR cells give and take them, because out of context the
  // I/O cells cannot be placed
  input  logic        rx_data_valid,
  input  logic        rx_data_error,
  input  logic [7:0]  rx_data,
  output logic [7:0]  tx_data,
  output logic        tx_enable,
  output logic        tx_error,

  output logic        payload_valid,
  output logic [7:0]  payload_data,
  output logic [10:0] payload_index,
  output logic [15:0] payload_port,
  output logic        accept,
  output logic        reject,
  output logic [47:0] source_mac,
  output logic [31:0] source_ip,
  output logic [15:0] source_port,
  output logic [15:0] payload_length,
  output logic        arp_request,
  output logic [47:0] arp_mac,
  output logic [31:0] arp_ip,

  input  logic        arp_valid,
  output logic        arp_ready,
  input  logic [1:0]       udp_valid,
  input  logic [1:0][47:0] udp_mac,
  input  logic [1:0][31:0] udp_ip,
  input  logic [1:0][15:0] udp_source_port,
  input  logic [1:0][15:0] udp_destination_port,
  input  logic [1:0][10:0] udp_length,
  output logic [1:0]       udp_start,
  input  logic [1:0][7:0]  payload_in,
  input  logic [1:0]       payload_bad,
  output logic [1:0]       payload_ready,
  output logic             payload_last,

  output logic [15:0] counters
);

  logic       byte_valid, frame_start, frame_end, frame_good;
  logic [7:0] byte_data;
  logic [15:0] good_count, bad_count, ignored_count, frame_count, abort_count;

  mac_rx receiver (
    .clk(rx_clk), .rst_n(rx_rst_n), .data_valid(rx_data_valid), .data_error(rx_data_error), .data(rx_data),
    .byte_valid, .byte_data, .frame_start, .frame_end, .frame_good, .good_count, .bad_count
  );

  net_receive checks (
    .clk(rx_clk), .rst_n(rx_rst_n), .board_mac, .board_ip,
    .byte_valid, .byte_data, .frame_start, .frame_end, .frame_good, .port_ignored(1'b0),
    .payload_valid, .payload_data, .payload_index, .payload_port, .accept, .reject,
    .source_mac, .source_ip, .source_port, .payload_length,
    .arp_request, .arp_mac, .arp_ip, .ignored_count
  );

  logic       mac_valid, mac_last, mac_bad, mac_ready;
  logic [7:0] mac_data;

  net_transmit builder (
    .clk(tx_clk), .rst_n(tx_rst_n), .board_mac, .board_ip,
    .arp_valid, .arp_mac(source_mac), .arp_ip(source_ip), .arp_ready,
    .udp_valid, .udp_mac, .udp_ip, .udp_source_port, .udp_destination_port, .udp_length, .udp_start,
    .payload_data(payload_in), .payload_bad, .payload_ready, .payload_last,
    .mac_valid, .mac_data, .mac_last, .mac_bad, .mac_ready
  );

  mac_tx transmitter (
    .clk(tx_clk), .rst_n(tx_rst_n),
    .in_valid(mac_valid), .in_data(mac_data), .in_last(mac_last), .in_bad(mac_bad), .in_ready(mac_ready),
    .out_data(tx_data), .out_enable(tx_enable), .out_error(tx_error), .frame_count, .abort_count
  );

  assign counters = good_count ^ bad_count ^ ignored_count ^ frame_count ^ abort_count;

endmodule
