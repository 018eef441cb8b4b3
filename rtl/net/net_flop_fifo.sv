// Shallow dual-clock FIFO in flops for short messages
module net_flop_fifo #(
  parameter int WIDTH = 80
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,

  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready
);

  // Four slots held in flops, so no RAM word needs SECDED
  logic             both_rst_n;
  logic             write_side_rst_n;
  logic             read_side_rst_n;

  assign both_rst_n = write_rst_n & read_rst_n;

  reset_sync write_reset (.clk(write_clk), .arst_n(both_rst_n), .rst_n(write_side_rst_n));
  reset_sync read_reset  (.clk(read_clk),  .arst_n(both_rst_n), .rst_n(read_side_rst_n));

  logic [2:0] write_gray;
  logic [2:0] read_gray;
  logic [2:0] write_gray_synced;
  logic [2:0] read_gray_synced;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;

  sync_bits #(.WIDTH(3)) read_pointer_sync  (.clk(write_clk), .d(read_gray),  .q(read_gray_synced));
  sync_bits #(.WIDTH(3)) write_pointer_sync (.clk(read_clk),  .d(write_gray), .q(write_gray_synced));

  function automatic logic [2:0] to_gray(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  (* ram_style = "logic" *) logic [WIDTH-1:0] slots [4];

  assign write_ready = write_side_rst_n && write_gray != {~read_gray_synced[2:1], read_gray_synced[0]};

  always_ff @(posedge write_clk or negedge write_side_rst_n) begin
    if (!write_side_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_valid && write_ready) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= to_gray(write_pointer + 1'b1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_valid && write_ready) slots[write_pointer[1:0]] <= write_data;
  end

  assign read_valid = read_side_rst_n && write_gray_synced != read_gray;
  assign read_data  = slots[read_pointer[1:0]];

  always_ff @(posedge read_clk or negedge read_side_rst_n) begin
    if (!read_side_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_valid && read_ready) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray    <= to_gray(read_pointer + 1'b1);
    end
  end

endmodule
