// Readout rate limiter, a token bucket in 1/65536 byte units
module readout_rate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] rate,
  input  logic        spend,
  input  logic [10:0] spend_bytes,
  output logic        allowed
);

  // two full packets of burst
  localparam logic signed [31:0] BURST = 32'sd2912 <<< 16;

  logic signed [31:0] tokens;
  logic signed [31:0] refilled;

  assign allowed  = !tokens[31];
  assign refilled = tokens + $signed({16'd0, rate});

  always_ff @(posedge clk) begin
    if (!rst_n)           tokens <= BURST;
    else if (spend)       tokens <= refilled - $signed({5'd0, spend_bytes, 16'd0});
    else if (refilled > BURST) tokens <= BURST;
    else                  tokens <= refilled;
  end

endmodule
