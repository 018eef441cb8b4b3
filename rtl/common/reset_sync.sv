// Asynchronous assert, synchronous release
module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  (* keep *) logic [STAGES-1:0] chain;

  // The flops themselves are kept too, which keeps them apart from every other
  // synchronizer of the same reset, so each unit drives its own reset net
  // instead of one chip-wide net.
  (* keep *) always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) chain <= '0;
    else         chain <= {chain[STAGES-2:0], 1'b1};
  end

  assign rst_n = chain[STAGES-1];

endmodule
