// Interfaces of the ECP5 primitives that the delay line instantiates. The bodies come
// from the synthesis tool's own cell library. The module names are the vendor's, so
// they cannot match the file name, and
// the empty bodies leave every pin unused.

/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */

(* blackbox *)
module CCU2C #(
  parameter logic [15:0] INIT0     = 16'h0000,
  parameter logic [15:0] INIT1     = 16'h0000,
  parameter string       INJECT1_0 = "YES",
  parameter string       INJECT1_1 = "YES"
) (
  input  logic CIN,
  input  logic A0, B0, C0, D0,
  input  logic A1, B1, C1, D1,
  output logic S0, S1,
  output logic COUT
);
endmodule

(* blackbox *)
module TRELLIS_FF #(
  parameter string GSR    = "ENABLED",
  parameter string CEMUX  = "1",
  parameter string CLKMUX = "CLK",
  parameter string LSRMUX = "LSR",
  parameter string SRMODE = "LSR_OVER_CE",
  parameter string REGSET = "RESET"
) (
  input  logic CLK, LSR, CE, DI, M,
  output logic Q
);
endmodule
/* verilator lint_on UNDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on DECLFILENAME */
