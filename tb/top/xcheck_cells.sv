// Four-state stand-ins for the ECP5 cells of the delay line

// Parameters are left untyped because Icarus 13 aborts when it compares string
// parameters of different lengths.
module CCU2C #(
  parameter logic [15:0] INIT0     = 16'h0000,
  parameter logic [15:0] INIT1     = 16'h0000,
  parameter              INJECT1_0 = "YES",
  parameter              INJECT1_1 = "YES"
) (
  input  logic CIN,
  input  logic A0, B0, C0, D0,
  input  logic A1, B1, C1, D1,
  output logic S0, S1,
  output logic COUT
);

  localparam bit INJECT_LOW  = INJECT1_0 == "YES";
  localparam bit INJECT_HIGH = INJECT1_1 == "YES";

  logic lut_low, lut_high, generate_low, generate_high, carry_middle;

  // First half
  assign lut_low      = INIT0[{D0, C0, B0, A0}];
  assign generate_low = INJECT_LOW ? 1'b0 : INIT0[{B0, A0}];
  assign S0           = lut_low ^ (INJECT_LOW ? 1'b0 : CIN);
  assign carry_middle = (!lut_low && generate_low) || (lut_low && CIN);

  // Second half
  assign lut_high      = INIT1[{D1, C1, B1, A1}];
  assign generate_high = INJECT_HIGH ? 1'b0 : INIT1[{B1, A1}];
  assign S1            = lut_high ^ (INJECT_HIGH ? 1'b0 : carry_middle);
  assign COUT          = (!lut_high && generate_high) || (lut_high && carry_middle);

endmodule

// The flop has no initial value, so it starts at X although the device clears
// it at configuration.
module TRELLIS_FF #(
  parameter GSR    = "ENABLED",
  parameter CEMUX  = "1",
  parameter CLKMUX = "CLK",
  parameter LSRMUX = "LSR",
  parameter SRMODE = "LSR_OVER_CE",
  parameter REGSET = "RESET"
) (
  input  logic CLK, LSR, CE, DI, M,
  output logic Q
);

  logic enable, set_reset;

  assign set_reset = LSRMUX == "INV" ? !LSR : LSR;
  assign enable    = CEMUX == "1"   ? 1'b1 :
                     CEMUX == "0"   ? 1'b0 :
                     CEMUX == "INV" ? !CE  : CE;

  // The clock pin drives the process directly, because an inverter net per flop
  // doubles the event count of the 12,288 line flops. The line flops take the
  // first branch, which reads the pins themselves. It behaves as the general
  // branches do, but costs Icarus a third of their time per edge.
  if (CLKMUX == "CLK" && SRMODE != "ASYNC" && LSRMUX == "LSR" && CEMUX == "1") begin : g_plain
    always @(posedge CLK) begin
      if (LSR) Q <= REGSET == "SET";
      else     Q <= DI;
    end
  end else if (CLKMUX == "INV") begin : g_inverted
    if (SRMODE == "ASYNC") begin : g_async
      always @(negedge CLK or posedge set_reset) begin
        if (set_reset)   Q <= REGSET == "SET";
        else if (enable) Q <= DI;
      end
    end else begin : g_sync
      always @(negedge CLK) begin
        if (set_reset)   Q <= REGSET == "SET";
        else if (enable) Q <= DI;
      end
    end
  end else begin : g_direct
    if (SRMODE == "ASYNC") begin : g_async
      always @(posedge CLK or posedge set_reset) begin
        if (set_reset)   Q <= REGSET == "SET";
        else if (enable) Q <= DI;
      end
    end else begin : g_sync
      always @(posedge CLK) begin
        if (set_reset)   Q <= REGSET == "SET";
        else if (enable) Q <= DI;
      end
    end
  end

endmodule
