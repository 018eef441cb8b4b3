// Flop stand-ins for the DDR cells, for out-of-context timing only

/* verilator lint_off DECLFILENAME */
module IDDRX1F (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) {Q0, Q1} <= '0;
    else     {Q0, Q1} <= {D, D};
  end

endmodule

module ODDRX1F (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic first_half;
  logic second_half;

  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) {first_half, second_half} <= '0;
    else     {first_half, second_half} <= {D0, D1};
  end

  assign Q = first_half ^ second_half;

endmodule
/* verilator lint_on DECLFILENAME */
