// Frame builder in the tx domain: ARP replies, then register replies, then
// readout packets. The 42 header bytes are picked one at a time from the
// fields into a byte register, and the payload streams from the source with
// no gaps. The IPv4 checksum is summed and folded over four cycles and is
// ready long before byte 24, because the MAC sends the preamble first. The
// IPv4 identification is zero with DF set.
module net_transmit
  import net_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [47:0] board_mac,
  input  logic [31:0] board_ip,

  // ARP replies, taken from the FIFO once the header is loaded
  input  logic        arp_valid,
  input  logic [47:0] arp_mac,
  input  logic [31:0] arp_ip,
  output logic        arp_ready,

  // UDP sources, 0 has priority
  input  logic [1:0]       udp_valid,
  input  logic [1:0][47:0] udp_mac,
  input  logic [1:0][31:0] udp_ip,
  input  logic [1:0][15:0] udp_source_port,
  input  logic [1:0][15:0] udp_destination_port,
  input  logic [1:0][10:0] udp_length,
  output logic [1:0]       udp_start,

  // payload bytes of the source that was started
  input  logic [1:0][7:0]  payload_data,
  input  logic [1:0]       payload_bad,
  output logic [1:0]       payload_ready,

  // to the MAC
  output logic        mac_valid,
  output logic [7:0]  mac_data,
  output logic        mac_last,
  output logic        mac_bad,
  input  logic        mac_ready
);

  typedef enum logic [2:0] {IDLE, SELECT, SUM, TOTAL, FOLD, HEADER, PAYLOAD} state_t;
  state_t state;

  logic        is_arp;
  logic        source;
  logic [10:0] length;
  logic [10:0] remaining;
  logic [5:0]  header_count;
  logic [5:0]  load_index;
  logic [7:0]  header_byte;
  logic [1:0]  lane;
  logic [7:0]  lane_byte;

  // the selected peer, copied so the header multiplexer starts from flops
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [15:0] source_port;
  logic [15:0] destination_port;

  logic [15:0] ip_total;
  logic [15:0] udp_total;

  // lengths and checksum, from the length taken in SELECT
  logic [17:0] partial_sum [2];
  logic [18:0] total;
  logic [16:0] folded;
  logic [15:0] ip_checksum;

  always_ff @(posedge clk) begin
    ip_total       <= 16'(length) + 16'd28;
    udp_total      <= 16'(length) + 16'd8;
    // 0x4500 + 0x4000 + 0x4011 + 28 from the IPv4 and UDP headers
    partial_sum[0] <= 18'h0C52D + 18'(length) + 18'(board_ip[31:16]) + 18'(board_ip[15:0]);
    partial_sum[1] <= 18'(peer_ip[31:16]) + 18'(peer_ip[15:0]);
    total          <= 19'(partial_sum[0]) + 19'(partial_sum[1]);
    folded         <= 17'(total[15:0]) + 17'(total[18:16]);
    ip_checksum    <= ~(folded[15:0] + 16'(folded[16]));
  end

  // The header goes out in two steps, each a short multiplexer: a group of
  // four bytes of each frame kind is fetched one byte ahead, then the byte
  // is taken from the group of the kind being sent.
  logic [44*8-1:0] arp_header;
  logic [44*8-1:0] udp_header;
  logic [31:0]     arp_group;
  logic [31:0]     udp_group;
  logic [31:0]     next_arp_group;
  logic [31:0]     next_udp_group;
  logic [3:0]      group_index;

  assign arp_header = {peer_mac, board_mac, ETHERTYPE_ARP,
                       16'h0001, ETHERTYPE_IPV4, 16'h0604, 16'h0002,
                       board_mac, board_ip, peer_mac, peer_ip, 16'h0000};
  assign udp_header = {peer_mac, board_mac, ETHERTYPE_IPV4,
                       16'h4500, ip_total, 16'h0000, 16'h4000, IP_TTL, IP_PROTOCOL_UDP, ip_checksum,
                       board_ip, peer_ip,
                       source_port, destination_port, udp_total, 16'h0000, 16'h0000};

  // beyond the last group the last one repeats, which is never sent
  always_comb begin
    next_arp_group = arp_header[31:0];
    next_udp_group = udp_header[31:0];
    for (int i = 0; i < 10; i++) begin
      if (group_index == 4'(i)) begin
        next_arp_group = arp_header[44*8-1-32*i -: 32];
        next_udp_group = udp_header[44*8-1-32*i -: 32];
      end
    end
  end

  assign arp_ready    = state == HEADER && is_arp && header_count == 6'd41 && mac_ready;
  assign udp_start[0] = state == IDLE && !arp_valid && udp_valid[0];
  assign udp_start[1] = state == IDLE && !arp_valid && !udp_valid[0] && udp_valid[1];

  assign mac_valid = state == HEADER || state == PAYLOAD;
  assign lane      = ~load_index[1:0];
  assign lane_byte = is_arp ? arp_group[8*lane +: 8] : udp_group[8*lane +: 8];
  assign mac_data  = state == HEADER ? header_byte : payload_data[source];
  assign mac_bad   = state == PAYLOAD && payload_bad[source];
  assign mac_last  = state == HEADER ? ((is_arp || length == '0) && header_count == 6'd41)
                                     : remaining == 11'd1;

  assign payload_ready[0] = state == PAYLOAD && source == 1'b0 && mac_ready;
  assign payload_ready[1] = state == PAYLOAD && source == 1'b1 && mac_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      unique case (state)
        IDLE: begin
          header_count <= '0;
          is_arp       <= arp_valid;
          source       <= !udp_valid[0];
          if (arp_valid || |udp_valid) state <= SELECT;
        end

        SELECT: begin
          length           <= is_arp ? 11'd0 : udp_length[source];
          peer_mac         <= is_arp ? arp_mac : udp_mac[source];
          peer_ip          <= is_arp ? arp_ip : udp_ip[source];
          source_port      <= udp_source_port[source];
          destination_port <= udp_destination_port[source];
          state            <= SUM;
        end

        SUM:   state <= TOTAL;
        TOTAL: begin
          group_index <= '0;
          state       <= FOLD;
        end

        FOLD: begin
          remaining   <= length;
          arp_group   <= next_arp_group;
          udp_group   <= next_udp_group;
          group_index <= 4'd1;
          load_index  <= '0;
          state       <= HEADER;
        end

        // header_byte is loaded once before the MAC takes the first byte
        HEADER: begin
          if (load_index == '0 || mac_ready) begin
            header_byte <= lane_byte;
            load_index  <= load_index + 1'b1;
            if (load_index[1:0] == 2'd3) begin
              arp_group   <= next_arp_group;
              udp_group   <= next_udp_group;
              group_index <= group_index + 1'b1;
            end
          end
          if (mac_ready) begin
            header_count <= header_count + 1'b1;
            if (header_count == 6'd41) state <= (is_arp || length == '0) ? IDLE : PAYLOAD;
          end
        end

        PAYLOAD: begin
          if (mac_ready) begin
            remaining <= remaining - 1'b1;
            if (remaining == 11'd1) state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
