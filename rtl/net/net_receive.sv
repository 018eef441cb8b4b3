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
  // the link's verdict on an accepted frame for neither board port
  input  logic        port_ignored,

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
  logic        ipv4_type;
  logic        arp_type;
  logic        arp_ok;
  logic        ip_ok;
  logic [16:0] ip_sum;
  logic [15:0] ip_total;
  logic [15:0] udp_length;
  logic [15:0] payload_left;
  logic        payload_done;
  logic        past_header;
  logic [15:0] word;
  logic [39:0] window;
  logic        in_frame;

  // The last five bytes are kept in a window that shifts with every byte,
  // and an address field is taken from it with its last byte, so each field
  // register needs one enable.
  assign word = {window[7:0], byte_data};

  logic [47:0] sender_mac;
  logic [31:0] sender_ip;

  logic is_arp;
  logic is_udp;
  assign is_arp = arp_type && arp_ok && (mac_match || broadcast);
  assign is_udp = ipv4_type && ip_ok && mac_match;

  // Header bytes are found from a one-hot copy of the index that shifts with
  // every byte and runs out after byte 63, so a field's enable is one flop
  // and no compare sits in front of the wide enables.
  logic [63:0] at_byte;

  function automatic logic [63:0] span(input int first, input int last);
    logic [63:0] mask = '0;
    for (int i = first; i <= last; i++) mask[i] = 1'b1;
    return mask;
  endfunction

  localparam logic [63:0] DESTINATION_BYTES = span(0, 5);
  // IPv4 header words after the first end at the odd bytes 17 to 33
  localparam logic [63:0] SUM_BYTES         = 64'h0000_0002_AAAA_0000;

  logic at_header;
  assign at_header = byte_valid && in_frame && !frame_start;

  // Each byte against every byte of our MAC and IP addresses, selected by
  // the one-hot index and not by a lane mux on the index, because the
  // addresses arrive through a vote. The IP address ends at byte 33 of an
  // IPv4 frame and at byte 41 of an ARP one.
  logic [5:0] mac_differs;
  logic [3:0] ip_differs;

  always_comb begin
    for (int i = 0; i < 6; i++) mac_differs[i] = byte_data != board_mac[8*(5 - i) +: 8];
    for (int i = 0; i < 4; i++) ip_differs[i]  = byte_data != board_ip[8*(3 - i) +: 8];
  end

  // Header checks are taken in one cycle and applied in the next, so no
  // check sits on the path from the index to the verdict flags. The compares
  // with our addresses take one more cycle: the addresses come from the
  // register block's vote across the chip, so each byte's result against
  // every address byte is registered before it meets the index. Every verdict
  // is final well before the payload starts at byte 42, and before the frame
  // end, which follows the last header byte by the four FCS bytes at least.
  logic        mac_fault;
  logic        broadcast_fault;
  logic        arp_fault;
  logic        ip_fault;
  logic [15:0] udp_limit;
  logic [5:0]  mac_differs_q;
  logic [3:0]  ip_differs_q;
  logic        at_header_q;
  logic        at_first_q;
  logic [5:0]  at_mac_q;
  logic [3:0]  at_ipv4_ip_q;
  logic [3:0]  at_arp_ip_q;
  logic [16:0] udp_payload;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] udp_room;
  /* verilator lint_on UNUSEDSIGNAL */

  // The UDP length checks take the borrows of two subtractions, which run
  // on the carry chain. As compares they were mapped to a ripple of LUTs
  // that was the longest rx path.
  assign udp_payload = {1'b0, udp_length} - 17'd8;
  assign udp_room    = {1'b0, udp_limit} - {1'b0, udp_length};

  always_ff @(posedge clk) begin
    mac_differs_q <= mac_differs;
    ip_differs_q  <= ip_differs;
    at_header_q   <= at_header;
    at_first_q    <= byte_valid && frame_start;
    at_mac_q      <= at_byte[5:0];
    at_ipv4_ip_q  <= at_byte[33:30];
    at_arp_ip_q   <= at_byte[41:38];
  end

  always_ff @(posedge clk) begin
    mac_fault       <= at_header_q && |(at_mac_q & mac_differs_q) || at_first_q && mac_differs_q[0];
    broadcast_fault <= at_header && |(at_byte & DESTINATION_BYTES) && byte_data != 8'hFF;
    arp_fault       <= at_header && ((at_byte[15] && word != 16'h0001)
                                     || (at_byte[17] && word != ETHERTYPE_IPV4)
                                     || (at_byte[19] && word != 16'h0604)
                                     || (at_byte[21] && word != 16'h0001))
                       || at_header_q && |(at_arp_ip_q & ip_differs_q);
    ip_fault        <= at_header && ((at_byte[14] && byte_data != 8'h45)
                                     || (at_byte[21] && word[13:0] != 14'd0)
                                     || (at_byte[23] && byte_data != IP_PROTOCOL_UDP)
                                     || (at_byte[34] && checksum_add(ip_sum, 16'd0) != 17'h0FFFF)
                                     || (at_byte[40] && (udp_payload[16] || udp_room[16])))
                       || at_header_q && |(at_ipv4_ip_q & ip_differs_q);
    udp_limit       <= ip_total - 16'd20;
  end

  // The request pulse comes a cycle after the frame end, long before the next
  // frame can reach the sender fields, so the FIFO takes them as they stand
  assign arp_mac = sender_mac;
  assign arp_ip  = sender_ip;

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
        window  <= {window[31:0], byte_data};
        at_byte <= frame_start ? 64'd2 : at_byte << 1;
        if (frame_start)      index <= 11'd1;
        else if (index != '1) index <= index + 1'b1;
      end

      if (byte_valid && frame_start) begin
        in_frame    <= 1'b1;
        past_header <= 1'b0;
        mac_match   <= 1'b1;
        broadcast   <= byte_data == 8'hFF;
        arp_ok      <= 1'b1;
        ip_ok       <= 1'b1;
      end else begin
        if (mac_fault)       mac_match <= 1'b0;
        if (broadcast_fault) broadcast <= 1'b0;
        if (arp_fault)       arp_ok    <= 1'b0;
        if (ip_fault)        ip_ok     <= 1'b0;
      end

      // Fields are taken without in_frame, which keeps that flop off the
      // wide enables. The one-hot index starts again at every frame start, so
      // each field of a frame that is accepted or answered was taken from
      // that frame, whatever bytes came outside one.
      if (byte_valid && !frame_start) begin
        // Ethernet header
        if (at_byte[11]) source_mac <= {window[39:0], byte_data};
        if (at_byte[13]) begin
          ipv4_type <= word == ETHERTYPE_IPV4;
          arp_type  <= word == ETHERTYPE_ARP;
        end

        // ARP request for our address
        if (at_byte[27]) sender_mac <= {window[39:0], byte_data};
        if (at_byte[31]) sender_ip  <= {window[23:0], byte_data};

        // IPv4 header, no options and no fragments
        if (at_byte[17]) ip_total  <= word;
        if (at_byte[29]) source_ip <= {window[23:0], byte_data};
        if (at_byte[15])       ip_sum <= {1'b0, word};
        else if (|(at_byte & SUM_BYTES)) ip_sum <= checksum_add(ip_sum, word);

        // UDP header, checksum ignored
        if (at_byte[35]) source_port  <= word;
        if (at_byte[37]) payload_port <= word;
        if (at_byte[39]) udp_length   <= word;
        if (at_byte[40]) begin
          payload_left   <= udp_payload[15:0];
          payload_done   <= udp_length == 16'd8;
          payload_length <= udp_payload[15:0];
        end
        if (at_byte[41]) past_header  <= 1'b1;
      end

      // Payload, counted down so that no compare on the index is needed. The
      // flag payload_done is payload_left == 0 kept in a flop, to keep the
      // compare off the enable of the count.
      if (byte_valid && in_frame && !frame_start && past_header && is_udp && !payload_done) begin
        payload_valid <= 1'b1;
        payload_data  <= byte_data;
        payload_index <= index - 11'd42;
        payload_left  <= payload_left - 1'b1;
        payload_done  <= payload_left == 16'd1;
      end

      // The link judges the port four cycles after the frame end, long
      // before the next frame can end, so the two increments never meet.
      if (port_ignored) ignored_count <= ignored_count + 1'b1;

      if (frame_end) begin
        in_frame <= 1'b0;
        if (in_frame && frame_good && is_arp && past_header) begin
          arp_request <= 1'b1;
        end else if (in_frame && frame_good && is_udp && index != '1 && past_header && payload_done) begin
          accept <= 1'b1;
        end else begin
          reject <= 1'b1;
          if (frame_good) ignored_count <= ignored_count + 1'b1;
        end
      end
    end
  end

endmodule
