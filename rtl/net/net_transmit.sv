// Frame builder in the tx domain: ARP replies, then register replies, then
// readout packets. The 42 header bytes are picked one at a time from the
// fields into a byte register, and the payload streams from the source with
// no gaps. The IPv4 checksum is summed one 16-bit word a cycle over seven
// cycles from SUM on and is ready long before byte 24, because the MAC sends
// the preamble first. The IPv4 identification is zero with DF set.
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
  output logic             payload_last,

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

  // last-byte flags, registered so no count compare reaches the MAC
  logic        header_only;
  logic        header_last;
  logic [7:0]  header_byte;

  // the selected peer, copied so the header multiplexer starts from flops
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [15:0] source_port;
  logic [15:0] destination_port;

  logic [15:0] ip_total;
  logic [15:0] udp_total;

  // lengths and checksum, from the length and peer taken in SELECT
  logic [16:0] checksum_sum;
  logic [2:0]  checksum_step;
  logic [15:0] checksum_word;
  logic [15:0] ip_checksum;

  always_ff @(posedge clk) begin
    ip_total  <= 16'(length) + 16'd28;
    udp_total <= 16'(length) + 16'd8;
  end

  // The last two steps add nothing and only fold the carries back in. The
  // sum starts from 0x4500 + 0x4000 + 0x4011 + 28 of the IPv4 and UDP headers.
  always_comb begin
    unique case (checksum_step)
      3'd0:    checksum_word = 16'(length);
      3'd1:    checksum_word = board_ip[31:16];
      3'd2:    checksum_word = board_ip[15:0];
      3'd3:    checksum_word = peer_ip[31:16];
      3'd4:    checksum_word = peer_ip[15:0];
      default: checksum_word = '0;
    endcase
  end

  assign ip_checksum = ~checksum_sum[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checksum_step <= 3'd7;
    end else if (state == SELECT) begin
      checksum_sum  <= 17'h0C52D;
      checksum_step <= '0;
    end else if (checksum_step != 3'd7) begin
      checksum_sum  <= checksum_add(checksum_sum, checksum_word);
      checksum_step <= checksum_step + 1'b1;
    end
  end

  // The header byte is an AND-OR of the 30 field bytes and a constant byte.
  // Their enables are registered from a one-hot position that shifts with
  // every byte loaded, so the OR starts from flops. A field byte that
  // appears twice in a frame has one enable.
  typedef logic [29:0][41:0] positions_t;

  function automatic positions_t field_positions(input bit arp);
    positions_t at = '0;
    // peer and board MAC
    for (int j = 0; j < 6; j++) begin
      at[j][j]     = 1'b1;
      at[6+j][6+j] = 1'b1;
      if (arp) begin
        at[j][32+j]   = 1'b1;
        at[6+j][22+j] = 1'b1;
      end
    end
    // board and peer IP
    for (int j = 0; j < 4; j++) begin
      at[12+j][arp ? 28+j : 26+j] = 1'b1;
      at[16+j][arp ? 38+j : 30+j] = 1'b1;
    end
    // IPv4 length and checksum, UDP ports and length
    for (int j = 0; j < 2 && !arp; j++) begin
      at[20+j][16+j] = 1'b1;
      at[22+j][24+j] = 1'b1;
      at[24+j][34+j] = 1'b1;
      at[26+j][36+j] = 1'b1;
      at[28+j][38+j] = 1'b1;
    end
    return at;
  endfunction

  localparam positions_t UDP_FIELDS = field_positions(1'b0);
  localparam positions_t ARP_FIELDS = field_positions(1'b1);

  // constant bytes by position, zero where a field goes
  localparam logic [41:0][7:0] UDP_CONSTANTS = {96'h0, ETHERTYPE_IPV4, 16'h4500, 16'h0000, 16'h0000,
                                                16'h4000, IP_TTL, IP_PROTOCOL_UDP, 128'h0, 16'h0000};
  localparam logic [41:0][7:0] ARP_CONSTANTS = {96'h0, ETHERTYPE_ARP, 16'h0001, ETHERTYPE_IPV4, 16'h0604,
                                                16'h0002, 160'h0};

  logic [29:0][7:0] field_bytes;
  logic [41:0]      at_byte;
  logic [41:0]      at_next;
  logic [29:0]      field_enable;
  logic [29:0]      enable_next;
  logic [7:0]       constant_byte;
  logic [7:0]       constant_next;
  logic [7:0]       next_byte;

  // field byte k is byte k from the left
  assign field_bytes = {peer_mac, board_mac, board_ip, peer_ip, ip_total, ip_checksum,
                        source_port, destination_port, udp_total};

  assign at_next = state == FOLD ? 42'd1 : at_byte << 1;

  always_comb begin
    constant_next = '0;
    for (int i = 0; i < 42; i++)
      if (at_next[i]) constant_next |= is_arp ? ARP_CONSTANTS[41-i] : UDP_CONSTANTS[41-i];
    for (int k = 0; k < 30; k++)
      enable_next[k] = |(at_next & (is_arp ? ARP_FIELDS[k] : UDP_FIELDS[k]));

    next_byte = constant_byte;
    for (int k = 0; k < 30; k++)
      if (field_enable[k]) next_byte |= field_bytes[29-k];
  end

  assign arp_ready    = state == HEADER && is_arp && header_count == 6'd41 && mac_ready;
  assign udp_start[0] = state == IDLE && !arp_valid && udp_valid[0];
  assign udp_start[1] = state == IDLE && !arp_valid && !udp_valid[0] && udp_valid[1];

  assign mac_valid = state == HEADER || state == PAYLOAD;
  assign mac_data  = state == HEADER ? header_byte : payload_data[source];
  assign mac_bad   = state == PAYLOAD && payload_bad[source];
  assign mac_last  = state == HEADER ? header_only && header_last : payload_last;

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

        SUM: begin
          header_only <= is_arp || length == '0;
          header_last <= 1'b0;
          state       <= TOTAL;
        end

        TOTAL: state <= FOLD;

        FOLD: begin
          remaining     <= length;
          payload_last  <= length == 11'd1;
          at_byte       <= at_next;
          field_enable  <= enable_next;
          constant_byte <= constant_next;
          state         <= HEADER;
        end

        // header_byte is loaded once before the MAC takes the first byte
        HEADER: begin
          if (at_byte[0] || mac_ready) begin
            header_byte   <= next_byte;
            at_byte       <= at_next;
            field_enable  <= enable_next;
            constant_byte <= constant_next;
          end
          if (mac_ready) begin
            header_count <= header_count + 1'b1;
            header_last  <= header_count == 6'd40;
            if (header_last) state <= header_only ? IDLE : PAYLOAD;
          end
        end

        PAYLOAD: begin
          if (mac_ready) begin
            remaining    <= remaining - 1'b1;
            payload_last <= remaining == 11'd2;
            if (payload_last) state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
