// One- or two-slot dual-clock FIFO in flops for short messages
module net_flop_fifo #(
  parameter int WIDTH = 80,
  parameter int SLOTS = 2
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

  // reset both sides together
  logic both_rst_n;
  logic write_side_rst_n;
  logic read_side_rst_n;

  assign both_rst_n = write_rst_n & read_rst_n;

  reset_sync write_reset (.clk(write_clk), .arst_n(both_rst_n), .rst_n(write_side_rst_n));
  reset_sync read_reset  (.clk(read_clk),  .arst_n(both_rst_n), .rst_n(read_side_rst_n));

  // Slots are plain flops with an enable, so no RAM word needs SECDED.
  logic [WIDTH-1:0] slot_zero;

  if (SLOTS == 1) begin : g_single
    // one toggle each way, the slot is full while they differ
    logic write_toggle;
    logic read_toggle;
    logic write_toggle_synced;
    logic read_toggle_synced;

    sync_bits read_toggle_sync  (.clk(write_clk), .d(read_toggle),  .q(read_toggle_synced));
    sync_bits write_toggle_sync (.clk(read_clk),  .d(write_toggle), .q(write_toggle_synced));

    assign write_ready = write_side_rst_n && write_toggle == read_toggle_synced;

    always_ff @(posedge write_clk or negedge write_side_rst_n) begin
      if (!write_side_rst_n)               write_toggle <= 1'b0;
      else if (write_valid && write_ready) write_toggle <= !write_toggle;
    end

    always_ff @(posedge write_clk) begin
      if (write_valid && write_ready) slot_zero <= write_data;
    end

    assign read_valid = read_side_rst_n && write_toggle_synced != read_toggle;
    assign read_data  = slot_zero;

    always_ff @(posedge read_clk or negedge read_side_rst_n) begin
      if (!read_side_rst_n)             read_toggle <= 1'b0;
      else if (read_valid && read_ready) read_toggle <= !read_toggle;
    end
  end else begin : g_double
    // two-bit pointers in Gray code, the low bit of the binary count picks the slot
    logic [WIDTH-1:0] slot_one;
    logic [1:0] write_gray;
    logic [1:0] read_gray;
    logic [1:0] write_gray_synced;
    logic [1:0] read_gray_synced;
    logic       write_slot;
    logic       read_slot;

    sync_bits #(.WIDTH(2)) read_pointer_sync  (.clk(write_clk), .d(read_gray),  .q(read_gray_synced));
    sync_bits #(.WIDTH(2)) write_pointer_sync (.clk(read_clk),  .d(write_gray), .q(write_gray_synced));

    assign write_slot = ^write_gray;
    assign read_slot  = ^read_gray;

    assign write_ready = write_side_rst_n && write_gray != ~read_gray_synced;

    always_ff @(posedge write_clk or negedge write_side_rst_n) begin
      if (!write_side_rst_n)               write_gray <= '0;
      else if (write_valid && write_ready) write_gray <= {write_gray[0], !write_gray[1]};
    end

    always_ff @(posedge write_clk) begin
      if (write_valid && write_ready && !write_slot) slot_zero <= write_data;
      if (write_valid && write_ready && write_slot)  slot_one  <= write_data;
    end

    assign read_valid = read_side_rst_n && write_gray_synced != read_gray;
    assign read_data  = read_slot ? slot_one : slot_zero;

    always_ff @(posedge read_clk or negedge read_side_rst_n) begin
      if (!read_side_rst_n)             read_gray <= '0;
      else if (read_valid && read_ready) read_gray <= {read_gray[0], !read_gray[1]};
    end
  end

endmodule
