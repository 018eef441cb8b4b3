// Asynchronous assert, synchronous release
module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  // The chain starts asserted, as the device clears it at configuration, so a
  // four-state simulation sees the reset from the first edge on
  /* verilator lint_off PROCASSINIT */
  (* keep *) logic [STAGES-1:0] chain = '0;
  /* verilator lint_on PROCASSINIT */

  // The flops themselves are kept too, which keeps them apart from every other
  // synchronizer of the same reset, so each unit drives its own reset net
  // instead of one chip-wide net.
  (* keep *) always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) chain <= '0;
    else         chain <= {chain[STAGES-2:0], 1'b1};
  end

  assign rst_n = chain[STAGES-1];

endmodule
