// below_constant against the compare operators, every 11-bit value
module compare_tb;
  import bergamot_pkg::*;
  initial begin
    int errors = 0;
    for (int v = 0; v < 2048; v++) begin
      automatic int sv = v >= 1024 ? v - 2048 : v;
      for (int l = -1024; l < 1024; l += 7) begin
        if (below_constant(16'(v), 11, l, 1) != (sv < l)) errors++;
        if (l >= 0 && below_constant(16'(v), 11, l, 0) != (v < l)) errors++;
      end
    end
    if (errors == 0) $display("PASS compare_tb"); else $display("FAIL compare_tb: %0d mismatches", errors);
    $finish;
  end
endmodule
