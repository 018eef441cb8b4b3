// One channel's line, encoder and pairing for out-of-context timing runs
module front_prototype
  import bergamot_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hit,
  input  logic                 pulse,
  output logic [1:0]           word_valid,
  output raw_hit_t             word [2],
  output logic                 rise_period_valid,
  output logic [CODE_BITS-1:0] rise_code,
  output logic                 fall_period_valid,
  output logic [CODE_BITS-1:0] fall_code,
  output logic                 unpaired
);

  logic [TAPS-1:0]        taps;
  logic                   rise_new;
  logic                   fall_new;
  logic                   rise_earlier;
  logic [COARSE_BITS-1:0] sample;

  always_ff @(posedge clk) begin
    if (!rst_n) sample <= '0;
    else        sample <= sample + 1'b1;
  end

  tdc_line line (
    .clk  (clk),
    .hit  (hit),
    .pulse(pulse),
    .taps (taps)
  );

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
    .line_low         ()
  );

  edge_pairing pairing (
    .clk       (clk),
    .rst_n     (rst_n),
    .sample    (sample),
    .rise_new  (rise_new),
    .rise_code (rise_code),
    .fall_new  (fall_new),
    .fall_code (fall_code),
    .rise_earlier(rise_earlier),
    .word_valid(word_valid),
    .word      (word),
    .open      (),
    .unpaired  (unpaired)
  );

endmodule
