// A level that reaches a second clock through two flops
module two_flop (
  input  logic clk_source,
  input  logic clk_destination,
  input  logic level,
  output logic level_sync
);

  logic level_held;

  always_ff @(posedge clk_source) level_held <= level;

  sync_bits level_synchronizer (.clk(clk_destination), .d(level_held), .q(level_sync));

endmodule
