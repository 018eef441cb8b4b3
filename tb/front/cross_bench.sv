// Encoder and pairing of one channel without the line, for the cross-check against the model
module cross_bench
  import bergamot_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [TAPS-1:0]        taps,
  input  logic [COARSE_BITS-1:0] sample,
  output logic                   rise_new,
  output logic [CODE_BITS-1:0]   rise_code,
  output logic                   fall_new,
  output logic [CODE_BITS-1:0]   fall_code,
  output logic                   rise_period_valid,
  output logic [CODE_BITS-1:0]   rise_period,
  output logic                   fall_period_valid,
  output logic [CODE_BITS-1:0]   fall_period,
  output logic                   line_low,
  output logic [1:0]             word_valid,
  output logic [RAW_BITS-1:0]    first_word,
  output logic [RAW_BITS-1:0]    second_word,
  output logic [2:0]             first_back,
  output logic                   first_no_trail,
  output logic                   open,
  output logic                   unpaired
);

  raw_hit_t word [2];

  tdc_encoder encoder (
    .clk              (clk),
    .rst_n            (rst_n),
    .taps             (taps),
    .rise_new         (rise_new),
    .rise_code        (rise_code),
    .fall_new         (fall_new),
    .fall_code        (fall_code),
    .rise_period_valid(rise_period_valid),
    .rise_period      (rise_period),
    .fall_period_valid(fall_period_valid),
    .fall_period      (fall_period),
    .line_low         (line_low)
  );

  edge_pairing pairing (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample        (sample),
    .rise_new      (rise_new),
    .rise_code     (rise_code),
    .fall_new      (fall_new),
    .fall_code     (fall_code),
    .word_valid    (word_valid),
    .word          (word),
    .first_back    (first_back),
    .first_no_trail(first_no_trail),
    .open          (open),
    .unpaired      (unpaired)
  );

  assign first_word  = word[0];
  assign second_word = word[1];

endmodule
