// Grouped two-edge thermometer encoder with bubble filter and old-edge rule.
//
// We mark every transition of the majority-filtered vector and reduce each group of 16
// marks to a flag and the OR of its offsets. The lowest marked group gives the first
// code, rising when tap 0 is high, and the highest marked group gives a second code of
// the other polarity when it differs and tap 0 and tap 191 agree. The last stage joins
// the two half searches and compares each code with the new edge reported one sample
// earlier, and an edge that has travelled at least OLD_EDGE_TAPS further is the same
// edge seen again and becomes a period sample. A polarity is either new or old in one
// sample, so its code output carries the period on an old edge.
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
  output logic                 fall_period_valid,
  output logic                 rise_earlier,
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
  // Each half is searched as a tree of pairs, which is shallower and smaller than
  // one-hot picks.
  localparam int HALF = GROUPS / 2;

  typedef struct packed {
    logic                 marked;
    logic [CODE_BITS-1:0] code;
  } entry_t;

  // The choice is written as AND and OR terms. As a multiplexer with a constant
  // group number on one side, synthesis turned a group flag into a set/reset net.
  function automatic entry_t lower_entry(input entry_t low, input entry_t high);
    return '{low.marked || high.marked,
             (low.code & {CODE_BITS{low.marked}}) | (high.code & {CODE_BITS{!low.marked}})};
  endfunction

  function automatic entry_t upper_entry(input entry_t low, input entry_t high);
    return '{low.marked || high.marked,
             (high.code & {CODE_BITS{high.marked}}) | (low.code & {CODE_BITS{!high.marked}})};
  endfunction

  entry_t               group_entry [GROUPS];
  entry_t               first_next  [2];
  entry_t               last_next   [2];

  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      group_entry[g] = '{low_mark[g] || offset[g][LOCAL_BITS-1:1] != '0, {GROUP_BITS'(g), offset[g]}};

    for (int h = 0; h < 2; h++) begin
      first_next[h] = lower_entry(lower_entry(lower_entry(group_entry[h*HALF], group_entry[h*HALF+1]),
                                              lower_entry(group_entry[h*HALF+2], group_entry[h*HALF+3])),
                                  lower_entry(group_entry[h*HALF+4], group_entry[h*HALF+5]));
      last_next[h]  = upper_entry(upper_entry(upper_entry(group_entry[h*HALF], group_entry[h*HALF+1]),
                                              upper_entry(group_entry[h*HALF+2], group_entry[h*HALF+3])),
                                  upper_entry(group_entry[h*HALF+4], group_entry[h*HALF+5]));
    end
  end

  logic [1:0]           half_any;
  logic [CODE_BITS-1:0] half_first [2];
  logic [CODE_BITS-1:0] half_last  [2];
  logic                 newest_late;
  logic                 oldest_late;

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      half_any[h]   <= first_next[h].marked;
      half_first[h] <= first_next[h].code;
      half_last[h]  <= last_next[h].code;
    end
    newest_late <= newest_high;
    oldest_late <= oldest_high;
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

  assign any_flag    = |half_any;
  assign first_code  = half_any[0] ? half_first[0] : half_first[1];
  assign last_code   = half_any[1] ? half_last[1] : half_last[0];
  // A marked half holds several marked groups exactly when its first and last groups
  // differ. An unmarked half gives arbitrary codes.
  logic [1:0] half_several;

  for (genvar h = 0; h < 2; h++) begin : half_check
    assign half_several[h] = half_any[h] && half_first[h][CODE_BITS-1 -: GROUP_BITS] !=
                                            half_last[h][CODE_BITS-1 -: GROUP_BITS];
  end

  assign several     = &half_any || |half_several;
  assign rise_found  = any_flag && (newest_late || (several && !oldest_late));
  assign fall_found  = any_flag && (!newest_late || (several && oldest_late));
  assign rise_lowest = newest_late ? first_code : last_code;
  assign fall_lowest = newest_late ? last_code : first_code;

  // A sample captured by the line while rst_n was low is dropped at the output, so
  // nothing from before a reset is reported after it. The count runs alongside the
  // second line rank and the encoder stages.
  localparam int LIVE_BITS = $clog2(SAMPLE_OFFSET + 1);

  logic [LIVE_BITS-1:0] live_count;
  logic                 live;

  always_ff @(posedge clk) begin
    if (!rst_n)      live_count <= '0;
    else if (!live)  live_count <= live_count + 1'b1;
  end

  assign live = live_count == LIVE_BITS'(SAMPLE_OFFSET);

  // old-edge rule
  // One subtraction per polarity gives both the period and the old-edge test, since
  // c >= p + OLD_EDGE_TAPS exactly when c - p does not borrow and is at least
  // OLD_EDGE_TAPS. The output registers still hold the previous sample's report, and
  // a new edge leaves its code in them.
  // The far flags are kept as nets, so that each is one LUT4 behind the subtraction
  // and the flags and codes need only one more.
  logic [CODE_BITS:0] rise_distance;
  logic [CODE_BITS:0] fall_distance;
  (* keep *) logic    rise_far;
  (* keep *) logic    fall_far;
  logic               rise_old;
  logic               fall_old;

  assign rise_distance = {1'b0, rise_lowest} - {1'b0, rise_code};
  assign fall_distance = {1'b0, fall_lowest} - {1'b0, fall_code};
  assign rise_far      = !rise_distance[CODE_BITS] && rise_distance[CODE_BITS-1:0] >= CODE_BITS'(OLD_EDGE_TAPS);
  assign fall_far      = !fall_distance[CODE_BITS] && fall_distance[CODE_BITS-1:0] >= CODE_BITS'(OLD_EDGE_TAPS);
  assign rise_old      = rise_new && rise_far;
  assign fall_old      = fall_new && fall_far;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rise_new          <= 1'b0;
      fall_new          <= 1'b0;
      rise_period_valid <= 1'b0;
      fall_period_valid <= 1'b0;
    end else begin
      rise_new          <= live && rise_found && !rise_old;
      fall_new          <= live && fall_found && !fall_old;
      rise_period_valid <= live && rise_found && rise_old;
      fall_period_valid <= live && fall_found && fall_old;
    end
    // Two new edges of one sample lie in different groups, and the rising one came
    // first when its group is the higher. The pairing takes this flag instead of
    // comparing the codes, which is one stage less on its path into take.
    rise_earlier <= rise_lowest[CODE_BITS-1 -: GROUP_BITS] > fall_lowest[CODE_BITS-1 -: GROUP_BITS];
    line_low     <= !any_flag && !newest_late;
    rise_code <= rise_old ? rise_distance[CODE_BITS-1:0] : rise_lowest;
    fall_code <= fall_old ? fall_distance[CODE_BITS-1:0] : fall_lowest;
  end

endmodule
