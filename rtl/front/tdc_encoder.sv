// Two-edge thermometer encoder with bubble filter and old-edge rule.
//
// A 3-tap majority cleans the vector, and we mark rising and falling transitions at
// every code. The lowest marked code of each polarity is found in two registered
// steps, first inside groups of GROUP_TAPS codes, then across the groups. The last
// stage compares the code with the new edge reported one sample earlier: an edge
// that has travelled at least OLD_EDGE_TAPS further is the same edge seen again and
// becomes a period sample instead of a new edge.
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

  localparam int GROUP_TAPS  = 16;
  localparam int GROUPS      = TAPS / GROUP_TAPS;
  localparam int LOCAL_BITS  = $clog2(GROUP_TAPS);
  localparam int GROUP_BITS  = CODE_BITS - LOCAL_BITS;

  // bubble filter and transition marks
  logic [TAPS+1:0] padded;
  logic [TAPS-1:0] filtered;
  logic [TAPS-1:0] rise_mark;
  logic [TAPS-1:0] fall_mark;

  assign padded = {taps[TAPS-1], taps, taps[0]};

  always_comb begin
    for (int i = 0; i < TAPS; i++)
      filtered[i] = (padded[i] & padded[i+1]) | (padded[i+1] & padded[i+2]) |
                    (padded[i] & padded[i+2]);
  end

  // A vector with no transition holds its tap 0 level throughout, so the line is low
  // exactly when nothing was found and tap 0 is low.
  logic [2:0] tap0_high;

  always_ff @(posedge clk) begin
    tap0_high    <= {tap0_high[1:0], filtered[0]};
    rise_mark[0] <= 1'b0;
    fall_mark[0] <= 1'b0;
    for (int c = 1; c < TAPS; c++) begin
      rise_mark[c] <= filtered[c-1] & ~filtered[c];
      fall_mark[c] <= ~filtered[c-1] & filtered[c];
    end
  end

  // lowest mark within each group
  logic [GROUPS-1:0]     rise_group_any;
  logic [GROUPS-1:0]     fall_group_any;
  logic [LOCAL_BITS-1:0] rise_group_low [GROUPS];
  logic [LOCAL_BITS-1:0] fall_group_low [GROUPS];

  function automatic logic [LOCAL_BITS-1:0] lowest_local(input logic [GROUP_TAPS-1:0] marks);
    lowest_local = '0;
    for (int i = GROUP_TAPS - 1; i >= 0; i--)
      if (marks[i]) lowest_local = LOCAL_BITS'(i);
  endfunction

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      rise_group_any[g] <= |rise_mark[g*GROUP_TAPS +: GROUP_TAPS];
      fall_group_any[g] <= |fall_mark[g*GROUP_TAPS +: GROUP_TAPS];
      rise_group_low[g] <= lowest_local(rise_mark[g*GROUP_TAPS +: GROUP_TAPS]);
      fall_group_low[g] <= lowest_local(fall_mark[g*GROUP_TAPS +: GROUP_TAPS]);
    end
  end

  // lowest group
  logic                 rise_found;
  logic                 fall_found;
  logic [CODE_BITS-1:0] rise_lowest;
  logic [CODE_BITS-1:0] fall_lowest;

  function automatic logic [CODE_BITS-1:0] lowest_code(input logic [GROUPS-1:0] any,
                                                       input logic [LOCAL_BITS-1:0] low [GROUPS]);
    lowest_code = '0;
    for (int g = GROUPS - 1; g >= 0; g--)
      if (any[g]) lowest_code = {GROUP_BITS'(g), low[g]};
  endfunction

  always_ff @(posedge clk) begin
    rise_found  <= |rise_group_any;
    fall_found  <= |fall_group_any;
    rise_lowest <= lowest_code(rise_group_any, rise_group_low);
    fall_lowest <= lowest_code(fall_group_any, fall_group_low);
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
  logic                 rise_previous_valid;
  logic                 fall_previous_valid;
  logic [CODE_BITS-1:0] rise_previous;
  logic [CODE_BITS-1:0] fall_previous;
  logic                 rise_old;
  logic                 fall_old;

  assign rise_old = rise_previous_valid &&
                    ({1'b0, rise_lowest} >= {1'b0, rise_previous} + (CODE_BITS+1)'(OLD_EDGE_TAPS));
  assign fall_old = fall_previous_valid &&
                    ({1'b0, fall_lowest} >= {1'b0, fall_previous} + (CODE_BITS+1)'(OLD_EDGE_TAPS));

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
    line_low    <= !rise_found && !fall_found && !tap0_high[2];
    rise_code   <= rise_lowest;
    fall_code   <= fall_lowest;
    rise_period <= rise_lowest - rise_previous;
    fall_period <= fall_lowest - fall_previous;
  end

  // the output registers still hold the previous sample's report
  assign rise_previous_valid = rise_new;
  assign fall_previous_valid = fall_new;
  assign rise_previous       = rise_code;
  assign fall_previous       = fall_code;

endmodule
