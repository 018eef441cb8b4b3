// A round robin written with the constant on the left of its compares
module constant_left (
  input  logic [1:0] grant,
  output logic [3:0] after
);
  always_comb
    for (int c = 0; c < 4; c++) after[c] = 2'(c) > grant;
endmodule
