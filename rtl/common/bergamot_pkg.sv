// Shared sizes and word layouts
// Not every unit uses every size, so unused-parameter warnings are off here
/* verilator lint_off UNUSEDPARAM */
package bergamot_pkg;

  localparam int NUM_CHANNELS   = 32;
  localparam int CHANNEL_BITS   = 6;
  localparam int TAPS           = 192;
  localparam int CODE_BITS      = 8;
  localparam int OLD_EDGE_TAPS  = 96;

  // raw word in the latency buffer
  localparam int COARSE_BITS    = 11;
  localparam int RAW_BITS       = 29;
  localparam int RAW_ECC_BITS   = 7;
  localparam int LATENCY_DEPTH  = 512;

  localparam logic [7:0] CODE_NO_TRAIL   = 8'hFF;
  localparam logic [7:0] MARKER_INJECT   = 8'hF0;
  localparam logic [7:0] MARKER_OVERFLOW = 8'hF1;
  localparam logic [7:0] MARKER_PERIOD   = 8'hF2;
  localparam logic [7:0] MARKER_FIRST    = 8'hC0;

  // fine time unit is one tdc period / 2048
  localparam int FINE_BITS      = 11;
  localparam int TIME_BITS      = 22;
  localparam int TABLE_BITS     = 12;
  localparam int TABLE_ECC_BITS = 6;
  localparam int TOT_MAX        = 16383;

  // event words
  localparam logic [3:0] TAG_HEADER  = 4'hA;
  localparam logic [3:0] TAG_HIT     = 4'h1;
  localparam logic [3:0] TAG_STATUS  = 4'h5;
  localparam logic [3:0] TAG_TRAILER = 4'hE;

  typedef struct packed {
    logic [COARSE_BITS-1:0] sample;
    logic [CODE_BITS-1:0]   lead_code;
    logic [CODE_BITS-1:0]   trail_code;
    logic [1:0]             tot_coarse;
  } raw_hit_t;

  // value < limit for a constant limit, on the low `bits` bits of value, taken as
  // two's complement when is_signed is set. Synthesis maps a compare operator to a
  // carry chain even against a constant, which costs about four times the LUTs
  // that this explicit form needs.
  function automatic logic below_constant(input logic [15:0] value, input int bits,
                                          input longint limit, input bit is_signed);
    logic        less;
    logic        equal;
    logic [15:0] flipped;
    longint      shifted;

    flipped = value;
    shifted = limit;
    if (is_signed) begin
      flipped[bits-1] = !value[bits-1];
      shifted         = limit + (longint'(1) << (bits - 1));
    end

    less  = 1'b0;
    equal = 1'b1;
    for (int i = bits - 1; i >= 0; i--) begin
      if (shifted[i]) begin
        less  = less | (equal & !flipped[i]);
        equal = equal & flipped[i];
      end else begin
        equal = equal & !flipped[i];
      end
    end
    return less;
  endfunction

endpackage
/* verilator lint_on UNUSEDPARAM */
