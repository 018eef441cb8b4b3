// Behavioural IDDRX1F and ODDRX1F for simulation only

// The primitives' names and their GSR parameter are kept as the library has them.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */

// Q0 holds the rising-edge sample and Q1 the falling-edge sample that
// follows it, both presented on the next rising edge.
module IDDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic rise_sample;
  logic fall_sample;

  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) rise_sample <= 1'b0;
    else     rise_sample <= D;
  end

  always_ff @(negedge SCLK or posedge RST) begin
    if (RST) fall_sample <= 1'b0;
    else     fall_sample <= D;
  end

  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise_sample;
      Q1 <= fall_sample;
    end
  end

endmodule

// D0 is driven while SCLK is high and D1 while it is low, one cycle after
// they are taken.
module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic first_half;
  logic second_half;
  logic second_held;

  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) begin
      first_half  <= 1'b0;
      second_half <= 1'b0;
    end else begin
      first_half  <= D0;
      second_half <= D1;
    end
  end

  // Hold D1 over the low phase so a new D1 never shows in the high phase
  always_ff @(negedge SCLK or posedge RST) begin
    if (RST) second_held <= 1'b0;
    else     second_held <= second_half;
  end

  assign Q = SCLK ? first_half : second_held;

endmodule

/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on DECLFILENAME */
