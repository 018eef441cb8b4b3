// Carry-chain delay line with two flop ranks.
//
// One CCU2C per tap. The first half of tap 0 generates the carry from NOR(hit, pulse),
// and every other half propagates it, so the inverted input runs east through 192
// cells. Sum S1 of each cell is the inverted carry, which is the input level. It is
// sampled by the flop beside it and resampled by the other flop of the same slice.
// With BERGAMOT_SIM_LINE the chain and first rank become a DPI call into the model.
module tdc_line
  import bergamot_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic            clk,
  input  logic            hit,
  input  logic            pulse,
  output logic [TAPS-1:0] taps
);

`ifdef BERGAMOT_SIM_LINE

  import "DPI-C" function void bergamot_line_sample(input int channel, input real t_ps,
                                                    output bit [191:0] bits);

  // edges reach the model from the testbench, not through these ports
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = hit | pulse;
  /* verilator lint_on UNUSEDSIGNAL */

  bit   [TAPS-1:0] sampled;
  logic [TAPS-1:0] first_rank;
  logic [TAPS-1:0] second_rank;

  always @(posedge clk) begin
    bergamot_line_sample(CHANNEL, $realtime / 1ps, sampled);
    first_rank <= sampled;
  end

  always_ff @(posedge clk) second_rank <= first_rank;

  assign taps = second_rank;

`else

  // the parameter only selects the line model in simulation
  /* verilator lint_off UNUSEDPARAM */
  localparam int UNUSED_CHANNEL = CHANNEL;
  /* verilator lint_on UNUSEDPARAM */

  // carry[0] is left undriven on purpose, see tap 0 below
  /* verilator lint_off UNDRIVEN */
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TAPS:0]   carry;
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_on UNDRIVEN */
  logic [TAPS-1:0] sum;
  logic [TAPS-1:0] first_rank;

  for (genvar i = 0; i < TAPS; i++) begin : tap

    // Tap 0 drives D0 high so its first-half propagate term (INIT0[11:8]) is zero and
    // the carry equals the generate term INIT0[3:0] = NOR(A0, B0). Its CIN stays open,
    // because a tied CIN makes the packer add a feed-in cell ahead of the chain. The
    // packer still adds a feed-out cell after tap 191, so a line takes 193 slices.
    localparam logic [15:0] FIRST_HALF = (i == 0) ? 16'h0001 : 16'hFFFF;

    // S0, CE and M are not used by the line
    /* verilator lint_off PINCONNECTEMPTY */
    (* keep *) CCU2C #(
      .INIT0    (FIRST_HALF),
      .INIT1    (16'hFFFF),
      .INJECT1_0("NO"),
      .INJECT1_1("NO")
    ) ccu (
      .CIN (carry[i]),
      .A0  (i == 0 ? hit : 1'b0),
      .B0  (i == 0 ? pulse : 1'b0),
      .C0  (1'b0),
      .D0  (i == 0),
      .A1  (1'b0), .B1(1'b0), .C1(1'b0), .D1(1'b0),
      .S0  (),
      .S1  (sum[i]),
      .COUT(carry[i+1])
    );

    (* keep *) TRELLIS_FF #(
      .GSR   ("DISABLED"),
      .CEMUX ("1"),
      .CLKMUX("CLK"),
      .LSRMUX("LSR"),
      .SRMODE("LSR_OVER_CE"),
      .REGSET("RESET")
    ) first (
      .CLK(clk), .LSR(1'b0), .CE(), .DI(sum[i]), .M(),
      .Q  (first_rank[i])
    );

    (* keep *) TRELLIS_FF #(
      .GSR   ("DISABLED"),
      .CEMUX ("1"),
      .CLKMUX("CLK"),
      .LSRMUX("LSR"),
      .SRMODE("LSR_OVER_CE"),
      .REGSET("RESET")
    ) second (
      .CLK(clk), .LSR(1'b0), .CE(), .DI(first_rank[i]), .M(),
      .Q  (taps[i])
    );
    /* verilator lint_on PINCONNECTEMPTY */

  end

`endif

endmodule
