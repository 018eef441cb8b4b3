// Adders, subtractors and compares of every width from 3 to 20 for the carry map check
module arith_shapes (
  input  logic [19:0] a,
  input  logic [19:0] b,
  input  logic [19:0] c,
  input  logic        carry_in,
  output logic [19:0] sums       [3:20],
  output logic [19:0] differences[3:20],
  output logic [20:0] wide_sums  [3:20],
  output logic [19:0] three_sums [3:20],
  output logic [19:0] with_carry [3:20],
  output logic [19:0] counts     [3:20],
  output logic [5:0]  compares   [3:20]
);

  for (genvar width = 3; width <= 20; width++) begin : g_width
    logic [width-1:0] x, y, z;
    logic signed [width-1:0] sx, sy;

    assign x  = a[width-1:0];
    assign y  = b[width-1:0];
    assign z  = c[width-1:0];
    assign sx = a[width-1:0];
    assign sy = b[width-1:0];

    assign sums[width]        = 20'(x + y);
    assign differences[width] = 20'(x - y);
    assign wide_sums[width]   = 21'({1'b0, x} + {1'b0, y});
    assign three_sums[width]  = 20'(x + y + z);
    assign with_carry[width]  = 20'(x + y + width'(carry_in));
    assign counts[width]      = 20'(x + width'(1));
    assign compares[width]    = {x < y, x <= y, sx < sy, sx >= sy, x == y, x > width'(5)};
  end

endmodule
