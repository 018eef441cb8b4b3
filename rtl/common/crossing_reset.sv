// Joint reset for a crossing between domains a and b
//
// The two domain requests are combined in a reg-domain flop, so the result
// cannot glitch, and the combined request is synchronized into both clocks.
// Either domain's reset therefore resets both halves of the crossing.
module crossing_reset (
  input  logic clk_reg,
  input  logic reg_por_rst_n,
  input  logic request_a,
  input  logic request_b,
  input  logic clk_a,
  input  logic clk_b,
  output logic rst_a_n,
  output logic rst_b_n
);

  logic request;

  always_ff @(posedge clk_reg or negedge reg_por_rst_n) begin
    if (!reg_por_rst_n) request <= 1'b1;
    else                request <= request_a || request_b;
  end

  reset_sync sync_a (.clk(clk_a), .arst_n(!request), .rst_n(rst_a_n));
  reset_sync sync_b (.clk(clk_b), .arst_n(!request), .rst_n(rst_b_n));

endmodule
