// Grouped two-edge thermometer encoder with bubble filter and old-edge rule.
//
// We mark every transition of the majority-filtered vector and reduce each group of 16
// marks to a flag and the OR of its offsets. The lowest marked group gives the first
// code, rising when tap 0 is high, and the highest marked group gives a second code of
// the other polarity when it differs and tap 0 and tap 191 agree. The last stage compares
// each code with the new edge reported one sample earlier, and an edge that has travelled
// at least OLD_EDGE_TAPS further is the same edge seen again and becomes a period sample.
module tdc_encoder
  import bergamot_pkg::*;
  import tdc_front_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [TAPS-1:0]      taps,
  output logic                 rise_new,
  output logic [CODE_BITS-1:0] rise_code,
  output logic                 fall_new,
  output logic [CODE_BITS-1:0] fall_code,
  output logic                 rise_period_valid,
  output logic [CODE_BITS-1:0] rise_period,
  output logic                 fall_period_valid,
  output logic [CODE_BITS-1:0] fall_period,
  output logic                 line_low
);

  localparam int GROUP_TAPS = 16;
  localparam int GROUPS     = TAPS / GROUP_TAPS;
  localparam int LOCAL_BITS = $clog2(GROUP_TAPS);
  localparam int GROUP_BITS = CODE_BITS - LOCAL_BITS;

  // bubble filter and transition marks
  // The padding repeats the end taps, so the filtered tap 0 is taps[0] and the filtered
  // tap 191 is taps[191].
  // The marks are not registered, because a rank of 191 flops would cost a channel more
  // flop sites than its OR trees need time. Each mark is kept as a net of its own, so it
  // stays one LUT4 of four taps instead of being merged into every OR tree that reads it.
  logic [TAPS+1:0] padded;
  logic [TAPS-1:0] filtered;
  (* keep *) logic [TAPS-1:0] mark;
  logic            newest_high;
  logic            oldest_high;

  assign padded = {taps[TAPS-1], taps, taps[0]};

  always_comb begin
    for (int i = 0; i < TAPS; i++)
      filtered[i] = (padded[i] & padded[i+1]) | (padded[i+1] & padded[i+2]) |
                    (padded[i] & padded[i+2]);
    mark[0] = 1'b0;
    for (int c = 1; c < TAPS; c++) mark[c] = filtered[c-1] ^ filtered[c];
  end

  always_ff @(posedge clk) begin
    newest_high <= filtered[0];
    oldest_high <= filtered[TAPS-1];
  end

  // group offsets
  // A group's flag is rebuilt from its offset in the next stage, which saves the 16-input
  // OR. Every mark above the second sets one of the upper offset bits, so only the first
  // two marks are kept aside. Each offset bit is a plain OR over a constant mask, because
  // an if chain lets synthesis turn one mark into the flop's set input, and 48 flops with
  // a set net each would each hold a logic tile's whole flop control.
  function automatic logic [GROUP_TAPS-1:0] offset_mask(int position);
    logic [GROUP_TAPS-1:0] mask;
    for (int i = 0; i < GROUP_TAPS; i++) mask[i] = ((i >> position) & 1) == 1;
    return mask;
  endfunction

  logic [LOCAL_BITS-1:0] offset [GROUPS];
  logic [GROUPS-1:0]     low_mark;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int b = 0; b < LOCAL_BITS; b++)
        offset[g][b] <= |(mark[g*GROUP_TAPS +: GROUP_TAPS] & offset_mask(b));
      low_mark[g] <= mark[g*GROUP_TAPS] || mark[g*GROUP_TAPS + 1];
    end
  end

  // first and last marked group of each half
  // The twelve-group priority search did not fit one tdc cycle on the full chip, so each
  // half of six groups is searched and registered first, and the halves are joined next.
  localparam int HALF = GROUPS / 2;

  logic [GROUPS-1:0]    flag;
  logic [1:0]           any_next;
  logic [1:0]           several_next;
  logic [CODE_BITS-1:0] first_next [2];
  logic [CODE_BITS-1:0] last_next  [2];

  // The codes are ORed from one-hot picks rather than chosen by an if chain,
  // because a chain ending in constants lets synthesis turn group flags into
  // set/reset nets, each holding a logic tile's flop control.
  logic [GROUPS-1:0] first_pick;
  logic [GROUPS-1:0] last_pick;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) flag[g] = low_mark[g] || offset[g][LOCAL_BITS-1:1] != '0;

    for (int h = 0; h < 2; h++) begin
      logic lower;
      logic higher;

      lower = 1'b0;
      for (int g = h * HALF; g < h * HALF + HALF; g++) begin
        first_pick[g] = flag[g] && !lower;
        lower         |= flag[g];
      end

      higher          = 1'b0;
      several_next[h] = 1'b0;
      for (int g = h * HALF + HALF - 1; g >= h * HALF; g--) begin
        last_pick[g]    = flag[g] && !higher;
        several_next[h] |= flag[g] && higher;
        higher          |= flag[g];
      end
      any_next[h] = higher;

      first_next[h] = '0;
      last_next[h]  = '0;
      for (int g = h * HALF; g < h * HALF + HALF; g++) begin
        first_next[h] |= {CODE_BITS{first_pick[g]}} & {GROUP_BITS'(g), offset[g]};
        last_next[h]  |= {CODE_BITS{last_pick[g]}} & {GROUP_BITS'(g), offset[g]};
      end
    end
  end

  logic [1:0]           half_any;
  logic [1:0]           half_several;
  logic [CODE_BITS-1:0] half_first [2];
  logic [CODE_BITS-1:0] half_last  [2];
  logic                 newest_late;
  logic                 oldest_late;

  always_ff @(posedge clk) begin
    half_any     <= any_next;
    half_several <= several_next;
    half_first   <= first_next;
    half_last    <= last_next;
    newest_late  <= newest_high;
    oldest_late  <= oldest_high;
  end

  // halves joined
  logic                 any_flag;
  logic [CODE_BITS-1:0] first_code;
  logic [CODE_BITS-1:0] last_code;
  logic                 several;
  logic                 rise_found;
  logic                 fall_found;
  logic [CODE_BITS-1:0] rise_lowest;
  logic [CODE_BITS-1:0] fall_lowest;
  logic                 nothing_found;

  assign any_flag   = |half_any;
  assign first_code = half_any[0] ? half_first[0] : half_first[1];
  assign last_code  = half_any[1] ? half_last[1] : half_last[0];
  assign several    = |half_several || &half_any;

  always_ff @(posedge clk) begin
    rise_found    <= any_flag && (newest_late || (several && !oldest_late));
    fall_found    <= any_flag && (!newest_late || (several && oldest_late));
    rise_lowest   <= newest_late ? first_code : last_code;
    fall_lowest   <= newest_late ? last_code : first_code;
    nothing_found <= !any_flag && !newest_late;
  end

  // A sample captured by the line while rst_n was low is dropped at the output, so
  // nothing from before a reset is reported after it. The token runs alongside the
  // second line rank and the encoder stages.
  logic [SAMPLE_OFFSET-1:0] live;

  always_ff @(posedge clk) begin
    if (!rst_n) live <= '0;
    else        live <= {live[SAMPLE_OFFSET-2:0], 1'b1};
  end

  // old-edge rule
  // One subtraction per polarity gives both the period and the old-edge test, since
  // c >= p + OLD_EDGE_TAPS exactly when c - p does not borrow and is at least
  // OLD_EDGE_TAPS.
  logic                 rise_previous_valid;
  logic                 fall_previous_valid;
  logic [CODE_BITS-1:0] rise_previous;
  logic [CODE_BITS-1:0] fall_previous;
  logic [CODE_BITS:0]   rise_distance;
  logic [CODE_BITS:0]   fall_distance;
  logic                 rise_old;
  logic                 fall_old;

  assign rise_distance = {1'b0, rise_lowest} - {1'b0, rise_previous};
  assign fall_distance = {1'b0, fall_lowest} - {1'b0, fall_previous};
  assign rise_old      = rise_previous_valid && !rise_distance[CODE_BITS] &&
                         rise_distance[CODE_BITS-1:0] >= CODE_BITS'(OLD_EDGE_TAPS);
  assign fall_old      = fall_previous_valid && !fall_distance[CODE_BITS] &&
                         fall_distance[CODE_BITS-1:0] >= CODE_BITS'(OLD_EDGE_TAPS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rise_new          <= 1'b0;
      fall_new          <= 1'b0;
      rise_period_valid <= 1'b0;
      fall_period_valid <= 1'b0;
    end else begin
      rise_new          <= live[SAMPLE_OFFSET-1] && rise_found && !rise_old;
      fall_new          <= live[SAMPLE_OFFSET-1] && fall_found && !fall_old;
      rise_period_valid <= live[SAMPLE_OFFSET-1] && rise_found && rise_old;
      fall_period_valid <= live[SAMPLE_OFFSET-1] && fall_found && fall_old;
    end
    line_low    <= nothing_found;
    rise_code   <= rise_lowest;
    fall_code   <= fall_lowest;
    rise_period <= rise_distance[CODE_BITS-1:0];
    fall_period <= fall_distance[CODE_BITS-1:0];
  end

  // the output registers still hold the previous sample's report
  assign rise_previous_valid = rise_new;
  assign fall_previous_valid = fall_new;
  assign rise_previous       = rise_code;
  assign fall_previous       = fall_code;

endmodule
