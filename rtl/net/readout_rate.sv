// Readout rate limiter, a token bucket in 1/65536 byte units
module readout_rate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] rate,
  input  logic        spend,
  input  logic [10:0] spend_bytes,
  output logic        allowed
);

  // Two full packets of burst. The bucket never holds more than BURST plus
  // one refill (under 2^28), and a packet of at most 2,047 bytes is spent
  // only from a bucket that is not negative, so 29 signed bits hold every
  // value. A spend changes whole bytes only, so it skips the 16 fraction bits.
  localparam logic signed [28:0] BURST = 29'sd2912 <<< 16;

  logic signed [28:0] tokens;
  logic signed [28:0] refilled;
  logic        [12:0] spent;

  assign allowed  = !tokens[28];
  assign refilled = tokens + $signed({13'd0, rate});
  assign spent    = refilled[28:16] - {2'd0, spend_bytes};

  // The reset and the cap load the same constant, so they are one condition
  // and synthesis can take it as the flops' set/reset instead of a mux.
  always_ff @(posedge clk) begin
    if (!rst_n || (!spend && refilled > BURST)) tokens <= BURST;
    else if (spend)                            tokens <= {spent, refilled[15:0]};
    else                                       tokens <= refilled;
  end

endmodule
