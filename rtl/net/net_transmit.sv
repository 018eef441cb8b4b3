// Frame builder in the tx domain: ARP replies, then register replies, then
// readout packets. The 42 header bytes are loaded into a shift register
// while the MAC sends the preamble, and the payload then streams from the
// chosen source with no gaps. The IPv4 identification is zero with DF set.
module net_transmit
  import net_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [47:0] board_mac,
  input  logic [31:0] board_ip,

  // ARP replies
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

  typedef enum logic [2:0] {IDLE, SUM, LOAD, HEADER, PAYLOAD} state_t;
  state_t state;

  logic        is_arp;
  logic        source;
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [15:0] source_port;
  logic [15:0] destination_port;
  logic [10:0] length;
  logic [10:0] remaining;
  logic [5:0]  header_count;
  logic [8*42-1:0] header;

  logic [15:0] ip_total;
  logic [15:0] udp_total;
  logic [17:0] partial_sum [2];
  logic [16:0] folded;
  logic [15:0] ip_checksum;

  assign ip_total  = 16'(length) + 16'd28;
  assign udp_total = 16'(length) + 16'd8;

  // checksum in two steps, constants 0x4500 + 0x4000 + 0x4011
  always_ff @(posedge clk) begin
    partial_sum[0] <= 18'h0C511 + 18'(ip_total) + 18'(board_ip[31:16]) + 18'(board_ip[15:0]);
    partial_sum[1] <= 18'(peer_ip[31:16]) + 18'(peer_ip[15:0]);
  end

  always_comb begin
    logic [18:0] total;
    total  = 19'(partial_sum[0]) + 19'(partial_sum[1]);
    folded = 17'(total[15:0]) + 17'(total[18:16]);
    ip_checksum = ~(folded[15:0] + 16'(folded[16]));
  end

  assign arp_ready = state == IDLE && arp_valid;
  assign udp_start[0] = state == IDLE && !arp_valid && udp_valid[0];
  assign udp_start[1] = state == IDLE && !arp_valid && !udp_valid[0] && udp_valid[1];

  assign mac_valid = state == HEADER || state == PAYLOAD;
  assign mac_data  = state == HEADER ? header[8*42-1 -: 8] : payload_data[source];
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
          if (arp_valid) begin
            is_arp   <= 1'b1;
            peer_mac <= arp_mac;
            peer_ip  <= arp_ip;
            length   <= '0;
            state    <= SUM;
          end else if (|udp_valid) begin
            is_arp           <= 1'b0;
            source           <= !udp_valid[0];
            peer_mac         <= udp_mac[!udp_valid[0]];
            peer_ip          <= udp_ip[!udp_valid[0]];
            source_port      <= udp_source_port[!udp_valid[0]];
            destination_port <= udp_destination_port[!udp_valid[0]];
            length           <= udp_length[!udp_valid[0]];
            state            <= SUM;
          end
        end

        SUM: state <= LOAD;

        LOAD: begin
          remaining <= length;
          state     <= HEADER;
          if (is_arp)
            header <= {peer_mac, board_mac, ETHERTYPE_ARP,
                       16'h0001, ETHERTYPE_IPV4, 16'h0604, 16'h0002,
                       board_mac, board_ip, peer_mac, peer_ip};
          else
            header <= {peer_mac, board_mac, ETHERTYPE_IPV4,
                       16'h4500, ip_total, 16'h0000, 16'h4000, IP_TTL, IP_PROTOCOL_UDP, ip_checksum,
                       board_ip, peer_ip,
                       source_port, destination_port, udp_total, 16'h0000};
        end

        HEADER: begin
          if (mac_ready) begin
            header       <= header << 8;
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
