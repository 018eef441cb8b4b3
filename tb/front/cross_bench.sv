// Encoder and pairing of one channel without the line, for the cross-check against the model.
// The pairing's outputs are registered here, one cycle behind the encoder's.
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

  raw_hit_t               word [2];
  logic                   rise_earlier;
  logic [1:0]             pairing_valid;
  logic [2:0]             pairing_back;
  logic                   pairing_no_trail;
  logic                   pairing_open;
  logic                   pairing_unpaired;

  tdc_encoder encoder (
    .clk              (clk),
    .rst_n            (rst_n),
    .taps             (taps),
    .rise_new         (rise_new),
    .rise_code        (rise_code),
    .fall_new         (fall_new),
    .fall_code        (fall_code),
    .rise_period_valid(rise_period_valid),
    .fall_period_valid(fall_period_valid),
    .rise_earlier     (rise_earlier),
    .line_low         (line_low)
  );

  // an old edge's code output holds its period
  assign rise_period = rise_code;
  assign fall_period = fall_code;

  edge_pairing pairing (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample        (sample),
    .rise_new      (rise_new),
    .rise_code     (rise_code),
    .fall_new      (fall_new),
    .fall_code     (fall_code),
    .rise_earlier  (rise_earlier),
    .word_valid    (pairing_valid),
    .word          (word),
    .first_back    (pairing_back),
    .first_no_trail(pairing_no_trail),
    .open          (pairing_open),
    .unpaired      (pairing_unpaired)
  );

  always_ff @(posedge clk) begin
    word_valid     <= rst_n ? pairing_valid : 2'b00;
    unpaired       <= rst_n && pairing_unpaired;
    open           <= rst_n && pairing_open;
    first_word     <= word[0];
    second_word    <= word[1];
    first_back     <= pairing_back;
    first_no_trail <= pairing_no_trail;
  end

endmodule
