// Zero-delay check of the synthesized line structure against the ECP5 cell models
module tb_line_cells;
  import bergamot_pkg::*;

  logic            clk = 1'b0;
  logic            hit = 1'b0;
  logic            pulse = 1'b0;
  logic [TAPS-1:0] taps;
  int              errors = 0;

  always #4 clk = ~clk;

  tdc_line line (.clk(clk), .hit(hit), .pulse(pulse), .taps(taps));

  task automatic expect_taps(input logic level, input string name);
    repeat (3) @(posedge clk);
    #1;
    if (taps !== {TAPS{level}}) begin
      $display("FAIL %s: taps %h", name, taps);
      errors++;
    end
  endtask

  initial begin
    expect_taps(1'b0, "idle");
    hit = 1'b1;
    expect_taps(1'b1, "hit");
    hit = 1'b0;
    expect_taps(1'b0, "hit released");
    pulse = 1'b1;
    expect_taps(1'b1, "pulser");
    hit = 1'b1;
    expect_taps(1'b1, "both");
    {hit, pulse} = 2'b00;
    expect_taps(1'b0, "both released");
    if (errors == 0) $display("PASS tb_line_cells");
    else $display("FAIL tb_line_cells: %0d errors", errors);
    $finish;
  end

endmodule
