// A count that reaches a second clock without a synchronizer
module unsynchronized (
  input  logic       clk_source,
  input  logic       clk_destination,
  input  logic       enable,
  output logic [3:0] seen,
  output logic       flag_sync
);

  logic [3:0] count;
  logic       flag;

  always_ff @(posedge clk_source) begin
    if (enable) count <= count + 4'd1;
    flag <= count == 4'd9;
  end

  always_ff @(posedge clk_destination) seen <= count;

  sync_bits flag_synchronizer (.clk(clk_destination), .d(flag), .q(flag_sync));

endmodule
