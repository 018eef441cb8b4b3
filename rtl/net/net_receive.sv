// Ethernet, ARP, IPv4 and UDP receive checks in the rx domain.
// Header fields are checked as they stream past, and the UDP payload is
// handed on byte by byte with its index, with the sender's addresses already
// valid. Nothing is final until the MAC's verdict: payload users keep what
// they parsed and act only on accept, and an ARP request for our address is
// passed on the same way.
module net_receive
  import net_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [47:0] board_mac,
  input  logic [31:0] board_ip,

  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic        frame_start,
  input  logic        frame_end,
  input  logic        frame_good,

  // UDP payload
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

  // ARP request for our address
  output logic        arp_request,
  output logic [47:0] arp_mac,
  output logic [31:0] arp_ip,

  output logic [15:0] ignored_count
);

  logic [10:0] index;
  logic        mac_match;
  logic        broadcast;
  logic [15:0] ethertype;
  logic        arp_ok;
  logic        ip_ok;
  logic [16:0] ip_sum;
  logic [15:0] ip_total;
  logic [15:0] udp_length;
  logic [15:0] word;
  logic [7:0]  previous;
  logic        in_frame;

  assign word = {previous, byte_data};
  assign payload_length = udp_length - 16'd8;

  logic [47:0] sender_mac;
  logic [31:0] sender_ip;

  logic is_arp;
  logic is_udp;
  assign is_arp = ethertype == ETHERTYPE_ARP && arp_ok && (mac_match || broadcast);
  assign is_udp = ethertype == ETHERTYPE_IPV4 && ip_ok && mac_match;

  always_ff @(posedge clk) begin
    payload_valid <= 1'b0;
    accept        <= 1'b0;
    reject        <= 1'b0;
    arp_request   <= 1'b0;

    if (!rst_n) begin
      index         <= '0;
      in_frame      <= 1'b0;
      ignored_count <= '0;
    end else begin
      if (byte_valid) begin
        previous <= byte_data;
        if (frame_start)      index <= 11'd1;
        else if (index != '1) index <= index + 1'b1;
      end

      if (byte_valid && frame_start) begin
        in_frame  <= 1'b1;
        mac_match <= byte_data == board_mac[47:40];
        broadcast <= byte_data == 8'hFF;
        arp_ok    <= 1'b1;
        ip_ok     <= 1'b1;
      end else if (byte_valid && in_frame) begin
        // Ethernet header
        if (index <= 11'd5) begin
          if (byte_data != board_mac[8*(5 - index) +: 8]) mac_match <= 1'b0;
          if (byte_data != 8'hFF)                          broadcast <= 1'b0;
        end
        if (index >= 11'd6 && index <= 11'd11) source_mac <= {source_mac[39:0], byte_data};
        if (index == 11'd13) ethertype <= word;

        // ARP request for our address
        if (index == 11'd15 && word != 16'h0001)      arp_ok <= 1'b0;
        if (index == 11'd17 && word != ETHERTYPE_IPV4) arp_ok <= 1'b0;
        if (index == 11'd19 && word != 16'h0604)      arp_ok <= 1'b0;
        if (index == 11'd21 && word != 16'h0001)      arp_ok <= 1'b0;
        if (index >= 11'd22 && index <= 11'd27) sender_mac <= {sender_mac[39:0], byte_data};
        if (index >= 11'd28 && index <= 11'd31) sender_ip  <= {sender_ip[23:0], byte_data};
        if (index >= 11'd38 && index <= 11'd41 && byte_data != board_ip[8*(41 - index) +: 8]) arp_ok <= 1'b0;

        // IPv4 header, no options and no fragments
        if (index == 11'd14 && byte_data != 8'h45) ip_ok <= 1'b0;
        if (index == 11'd17) ip_total <= word;
        if (index == 11'd21 && word[13:0] != 14'd0) ip_ok <= 1'b0;
        if (index == 11'd23 && byte_data != IP_PROTOCOL_UDP) ip_ok <= 1'b0;
        if (index >= 11'd26 && index <= 11'd29) source_ip <= {source_ip[23:0], byte_data};
        if (index >= 11'd30 && index <= 11'd33 && byte_data != board_ip[8*(33 - index) +: 8]) ip_ok <= 1'b0;
        if (index == 11'd15) ip_sum <= {1'b0, word};
        else if (index >= 11'd17 && index <= 11'd33 && index[0]) ip_sum <= checksum_add(ip_sum, word);
        if (index == 11'd34 && checksum_add(ip_sum, 16'd0) != 17'h0FFFF) ip_ok <= 1'b0;

        // UDP header, checksum ignored
        if (index == 11'd35) source_port  <= word;
        if (index == 11'd37) payload_port <= word;
        if (index == 11'd39) udp_length   <= word;
        if (index == 11'd40 && (udp_length < 16'd8 || udp_length > ip_total - 16'd20)) ip_ok <= 1'b0;

        // payload
        if (index >= 11'd42 && is_udp && {5'd0, index} < udp_length + 16'd34) begin
          payload_valid <= 1'b1;
          payload_data  <= byte_data;
          payload_index <= index - 11'd42;
        end
      end

      if (frame_end) begin
        in_frame <= 1'b0;
        if (in_frame && frame_good && is_arp && index >= 11'd42) begin
          arp_request <= 1'b1;
          arp_mac     <= sender_mac;
          arp_ip      <= sender_ip;
        end else if (in_frame && frame_good && is_udp && index != '1
                     && {5'd0, index} >= udp_length + 16'd34) begin
          accept <= 1'b1;
        end else begin
          reject <= 1'b1;
          if (frame_good) ignored_count <= ignored_count + 1'b1;
        end
      end
    end
  end

endmodule
