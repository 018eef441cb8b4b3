// engine_ram as synthesized (engine_ram_gate) against its RTL, random writes and reads
module engine_ram_tb;

  logic        clk = 1'b0;
  logic        write_enable = 1'b0;
  logic [10:0] write_address = '0;
  logic [35:0] write_data = '0;
  logic        write_twin = 1'b0;
  logic        read_enable = 1'b0;
  logic [10:0] read_address = '0;
  logic [35:0] rtl_data;
  logic [35:0] gate_data;
  int          errors = 0;
  int          reads = 0;

  always #5 clk = !clk;

  engine_ram #(.ADDRESS_BITS(11)) rtl (
    .clk, .write_enable, .write_address, .write_data, .write_twin, .read_enable, .read_address, .read_data (rtl_data)
  );

  engine_ram_gate gate (
    .clk, .write_enable, .write_address, .write_data, .write_twin, .read_enable, .read_address, .read_data (gate_data)
  );

  initial begin
    // every row once through the twin writes of the lower half, then random
    // traffic, with a twin write now and then in a cycle without a read
    for (int row = 0; row < 1024; row++) begin
      @(negedge clk);
      write_enable  = 1'b1;
      write_twin    = 1'b1;
      write_address = 11'(row);
      write_data    = {$urandom, $urandom} & 36'hFFFFFFFFF;
      read_enable   = 1'b0;
    end
    for (int step = 0; step < 40000; step++) begin
      @(negedge clk);
      write_enable  = $urandom_range(1, 0) == 1;
      write_twin    = $urandom_range(15, 0) == 0;
      write_address = 11'($urandom);
      write_data    = {$urandom, $urandom} & 36'hFFFFFFFFF;
      read_enable   = $urandom_range(1, 0) == 1;
      read_address  = 11'($urandom);
      if (write_enable && (read_address == write_address || write_twin)) read_enable = 1'b0;
      // read_data holds an older word until the first read reaches it
      if (reads > 2 && rtl_data !== gate_data) begin
        errors++;
        if (errors < 5) $display("ERROR step %0d: rtl %h, netlist %h", step, rtl_data, gate_data);
      end
      reads += read_enable;
    end
    if (errors == 0 && reads > 1000) $display("PASS engine_ram_tb: %0d reads", reads);
    else $display("FAIL engine_ram_tb: %0d differences in %0d reads", errors, reads);
    $finish;
  end

endmodule

// LUT4 of the netlist, index {D, C, B, A} as in the Yosys ECP5 cell library
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic A, B, C, D,
  output logic Z
);
  assign Z = INIT[{D, C, B, A}];
endmodule
