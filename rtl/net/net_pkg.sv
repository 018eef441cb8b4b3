// Ethernet, IPv4 and UDP constants and the CRC-32 step
package net_pkg;

  // Register defaults. scripts/regmap.py copies the MAC and IP into the
  // register reset values, so no RTL of the design reads them here.
  /* verilator lint_off UNUSEDPARAM */
  localparam logic [47:0] DEFAULT_MAC           = 48'h02_00_00_00_00_10;
  localparam logic [31:0] DEFAULT_IP            = 32'hC0_A8_64_0A;
  /* verilator lint_on UNUSEDPARAM */
  localparam logic [15:0] DEFAULT_STREAM_PORT   = 16'd50000;
  localparam logic [15:0] DEFAULT_REGISTER_PORT = 16'd50001;
  localparam logic [7:0]  DEFAULT_PACKET_WORDS  = 8'd182;
  // 76 MB/s at 90 MHz in 1/65536 byte per evt cycle
  localparam logic [15:0] DEFAULT_RATE          = 16'd55342;

  // link packet types
  localparam logic [7:0] TYPE_DATA            = 8'h01;
  localparam logic [7:0] TYPE_PROBE           = 8'h02;
  localparam logic [7:0] TYPE_RESYNC_ANSWER   = 8'h03;
  localparam logic [7:0] TYPE_RESYNC_REQUEST  = 8'h04;
  localparam logic [7:0] TYPE_ACKNOWLEDGE     = 8'h05;
  localparam logic [7:0] TYPE_REGISTER        = 8'h10;
  localparam logic [7:0] TYPE_REGISTER_REPLY  = 8'h11;
  localparam logic [7:0] TYPE_SESSION         = 8'h12;
  localparam logic [7:0] TYPE_SESSION_REPLY   = 8'h13;

  localparam int MAX_PACKET_WORDS = 182;
  localparam int MAX_OPERATIONS   = 16;

  // offsets compare by their signed difference
  function automatic logic offset_before(input logic [31:0] a, input logic [31:0] b);
    return 32'(a - b) >= 32'h8000_0000;
  endfunction

  // Readout state. H lies at most 64 packets of 1,456 bytes (93,184) above A,
  // and S between them, so H is kept to its low 17 bits. Only the distance
  // from S to the next header is ever used, so that offset keeps 13 bits.
  typedef struct packed {
    logic [31:0] send;
    logic [16:0] high;
    logic [31:0] acknowledged;
    logic [31:0] limit;
    logic [6:0]  head;
    logic [6:0]  send_index;
    logic [6:0]  tail;
    logic [12:0] next_header;
    logic [31:0] token;
    logic        announce;
  } stream_offsets_t;

  typedef struct packed {
    logic        valid;
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] port;
  } destination_t;

  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_ARP  = 16'h0806;
  localparam logic [7:0]  IP_PROTOCOL_UDP = 8'd17;
  localparam logic [7:0]  IP_TTL          = 8'd64;

  localparam logic [31:0] CRC_INIT    = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  // Reflected CRC-32 (polynomial 0x04C11DB7), one byte, LSB first
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++) begin
      if (next[0] ^ data[i]) next = (next >> 1) ^ 32'hEDB8_8320;
      else                   next = next >> 1;
    end
    return next;
  endfunction

  // ones' complement sum step for header checksums
  function automatic logic [16:0] checksum_add(input logic [16:0] sum, input logic [15:0] word);
    logic [16:0] total;
    total = {1'b0, sum[15:0]} + {1'b0, word} + {16'd0, sum[16]};
    return total;
  endfunction

endpackage
