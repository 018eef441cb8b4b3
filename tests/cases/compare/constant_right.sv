// The same round robin with the constant on the right
module constant_right (
  input  logic [1:0] grant,
  output logic [3:0] after
);
  always_comb
    for (int c = 0; c < 4; c++) after[c] = grant < 2'(c);
endmodule
