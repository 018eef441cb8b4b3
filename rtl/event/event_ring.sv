// Event ring in SDRAM
//
// Events are written at the write pointer and become visible to the readout
// when the builder commits them, which it does only after the SDRAM has taken
// every word. Space is freed by the readout's cumulative acknowledge, and
// reads may ask for any offset, so the readout can replay. Offsets are byte
// offsets into the event stream, and the ring address is the offset modulo
// 2^RING_BITS.

module event_ring #(
  parameter int RING_BITS      = 25,
  parameter int POINTER_COPIES = 3,
  parameter int CAS_LATENCY    = 3,
  parameter int CAPTURE_CYCLES = CAS_LATENCY + 1,
  parameter int T_RCD          = 2,
  parameter int T_RP           = 2,
  parameter int T_RAS          = 5,
  parameter int T_RC           = 6,
  parameter int T_RFC          = 6,
  parameter int T_WR           = 2,
  parameter int REFRESH_CYCLES = 660
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  output logic        write_ready,
  input  logic [63:0] write_word,
  output logic        write_idle,
  input  logic        commit,
  output logic [25:0] free_bytes,

  output logic [31:0] write_offset,
  input  logic        ack_valid,
  input  logic [31:0] ack_offset,
  input  logic        read_request_valid,
  input  logic [31:0] read_request_offset,
  input  logic [8:0]  read_request_words,
  output logic        read_request_ready,
  output logic        read_valid,
  output logic [63:0] read_word,
  output logic        read_last,

  output logic        sdram_ready,
  output logic [31:0] acked_offset,
  output logic [31:0] send_offset,
  output logic [15:0] ack_refused_count,
  output logic [15:0] read_range_errors,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_dqm,
  output logic [15:0] sdram_dq_out,
  output logic        sdram_dq_oe,
  input  logic [15:0] sdram_dq_in
);

  localparam int WORD_BITS = RING_BITS - 3;

  if (RING_BITS > 25 || RING_BITS < 11) begin : g_bad_size
    $error("event_ring: RING_BITS must lie between 11 and 25");
  end

  logic [31:0] write_pointer;
  logic        write_take;
  logic        read_take;
  logic [31:0] read_end;
  logic        ack_refused;

  assign write_take = write_valid && write_ready;
  assign read_take  = read_request_valid && read_request_ready;
  assign read_end   = read_request_offset + {20'h0, read_request_words, 3'b000};

  ring_pointers #(.COPIES(POINTER_COPIES)) pointers (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_advance (write_take),
    .commit        (commit),
    .ack_valid     (ack_valid),
    .ack_request   (ack_offset),
    .send_valid    (read_take),
    .send_request  (read_end),
    .write_pointer (write_pointer),
    .write_offset  (write_offset),
    .ack_offset    (acked_offset),
    .send_offset   (send_offset),
    .ack_refused   (ack_refused)
  );

  sdram_controller #(
    .CAS_LATENCY    (CAS_LATENCY),
    .CAPTURE_CYCLES (CAPTURE_CYCLES),
    .T_RCD          (T_RCD),
    .T_RP           (T_RP),
    .T_RAS          (T_RAS),
    .T_RC           (T_RC),
    .T_RFC          (T_RFC),
    .T_WR           (T_WR),
    .REFRESH_CYCLES (REFRESH_CYCLES),
    .WORD_BITS      (WORD_BITS)
  ) controller (
    .clk                  (clk),
    .rst_n                (rst_n),
    .ready                (sdram_ready),
    .write_valid          (write_valid),
    .write_ready          (write_ready),
    .write_address        (write_pointer[RING_BITS-1:3]),
    .write_data           (write_word),
    .write_idle           (write_idle),
    .read_command_valid   (read_request_valid),
    .read_command_ready   (read_request_ready),
    .read_command_address (read_request_offset[RING_BITS-1:3]),
    .read_command_words   (read_request_words),
    .read_data_valid      (read_valid),
    .read_data            (read_word),
    .read_data_last       (read_last),
    .sdram_clk            (sdram_clk),
    .sdram_cke            (sdram_cke),
    .sdram_cs_n           (sdram_cs_n),
    .sdram_ras_n          (sdram_ras_n),
    .sdram_cas_n          (sdram_cas_n),
    .sdram_we_n           (sdram_we_n),
    .sdram_ba             (sdram_ba),
    .sdram_a              (sdram_a),
    .sdram_dqm            (sdram_dqm),
    .sdram_dq_out         (sdram_dq_out),
    .sdram_dq_oe          (sdram_dq_oe),
    .sdram_dq_in          (sdram_dq_in)
  );

  // Free space is registered. The builder reads it at least two cycles after
  // its last write, and acknowledges only ever add space, so the registered
  // value is never larger than the true one when it is used. The space is
  // 2^RING_BITS + A - write pointer, taken in 26 bits, so the ring size is
  // added to the high bits of one subtraction.
  logic [25:0] free_low;

  assign free_low = 26'(acked_offset - write_pointer);

  always_ff @(posedge clk) begin
    if (!rst_n || !sdram_ready) free_bytes <= '0;
    else                        free_bytes <= {free_low[25:RING_BITS] + 1'b1, free_low[RING_BITS-1:0]};
  end

  // Reads outside [acked_offset, write_offset] are served but counted
  logic [32:0] read_reach;
  logic [31:0] read_span;

  // The distance is taken in 32 bits before it is widened, so that it wraps
  // with the offsets
  assign read_reach = {1'b0, 32'(read_request_offset - acked_offset)} + {21'h0, read_request_words, 3'b000};
  assign read_span  = write_offset - acked_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_refused_count <= '0;
      read_range_errors <= '0;
    end else begin
      if (ack_refused && ack_refused_count != '1) ack_refused_count <= ack_refused_count + 1'b1;
      if (read_take && read_reach > 33'(read_span) && read_range_errors != '1)
        read_range_errors <= read_range_errors + 1'b1;
    end
  end

endmodule
