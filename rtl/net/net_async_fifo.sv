// Dual-clock FIFO with Gray pointers and a first-word-fall-through output.
// Writes become visible to the reader only when committed, so a packet is
// never seen in part and one that turns out bad is taken back by an abort.
// The FIFO is reset as a unit: either side's reset clears both pointers,
// asynchronously so the far synchronizers see zero before the near side is
// released, and each side refuses transfers until its own release.
// With OUTPUT_REGISTER the RAM's read is followed by one more register, so
// a block RAM's clock-to-out does not reach the reader's logic. That
// register loads only when empty, so the reader's ready does not reach the
// RAM either, and the reader gets at most one word every other cycle.
module net_async_fifo #(
  parameter int WIDTH           = 36,
  parameter int DEPTH_BITS      = 9,
  parameter bit BLOCK_RAM       = 1'b0,
  parameter bit OUTPUT_REGISTER = 1'b0
) (
  input  logic                write_clk,
  input  logic                write_rst_n,
  input  logic                write_valid,
  input  logic [WIDTH-1:0]    write_data,
  input  logic                write_commit,
  input  logic                write_abort,
  output logic                write_ready,
  output logic [DEPTH_BITS:0] write_free,
  output logic                write_resetting,

  input  logic                read_clk,
  input  logic                read_rst_n,
  output logic                read_valid,
  output logic [WIDTH-1:0]    read_data,
  output logic                read_resetting,
  input  logic                read_ready
);

  localparam int DEPTH = 1 << DEPTH_BITS;

  // reset both sides together
  logic write_side_rst_n;
  logic read_side_rst_n;
  logic both_rst_n;

  assign both_rst_n = write_rst_n & read_rst_n;

  reset_sync write_reset (.clk(write_clk), .arst_n(both_rst_n), .rst_n(write_side_rst_n));
  reset_sync read_reset  (.clk(read_clk),  .arst_n(both_rst_n), .rst_n(read_side_rst_n));

  function automatic logic [DEPTH_BITS:0] to_gray(input logic [DEPTH_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_BITS:0] from_gray(input logic [DEPTH_BITS:0] value);
    logic [DEPTH_BITS:0] result;
    result[DEPTH_BITS] = value[DEPTH_BITS];
    for (int i = DEPTH_BITS - 1; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // write side
  logic [DEPTH_BITS:0] write_pointer;
  logic [DEPTH_BITS:0] committed_pointer;
  logic [DEPTH_BITS:0] write_gray;
  logic [DEPTH_BITS:0] read_gray;
  logic [DEPTH_BITS:0] read_gray_synced;
  logic [DEPTH_BITS:0] read_pointer_seen;
  logic [DEPTH_BITS:0] kept_pointer;
  logic [DEPTH_BITS:0] free_next;
  logic [DEPTH_BITS:0] write_next;
  logic                write_take;

  sync_bits #(.WIDTH(DEPTH_BITS + 1)) read_pointer_sync (
    .clk(write_clk), .d(read_gray), .q(read_gray_synced)
  );

  assign write_resetting = !write_side_rst_n;
  assign write_ready = write_side_rst_n && write_free != '0;
  assign write_take  = write_valid && write_ready;
  assign write_next  = write_pointer + (DEPTH_BITS + 1)'(write_take);

  // Free space is registered, so no Gray decode or subtraction sits in front
  // of the writer's decisions. The read pointer is one cycle older than the
  // synchronizer, which only ever understates the space. The word taken in
  // this cycle enters as the carry-in, so one adder serves both outcomes
  // (seen + ~kept + 1 is seen - kept). DEPTH minus the words in use, where
  // adding DEPTH only flips the top bit.
  assign kept_pointer = write_abort ? committed_pointer : write_pointer;
  assign free_next    = (read_pointer_seen + ~kept_pointer + (DEPTH_BITS + 1)'(!write_take || write_abort))
                        ^ DEPTH[DEPTH_BITS:0];

  always_ff @(posedge write_clk or negedge write_side_rst_n) begin
    if (!write_side_rst_n) begin
      read_pointer_seen <= '0;
      write_free        <= DEPTH[DEPTH_BITS:0];
    end else begin
      read_pointer_seen <= from_gray(read_gray_synced);
      write_free        <= free_next;
    end
  end

  always_ff @(posedge write_clk or negedge write_side_rst_n) begin
    if (!write_side_rst_n) begin
      write_pointer     <= '0;
      committed_pointer <= '0;
      write_gray        <= '0;
    end else if (write_abort) begin
      write_pointer <= committed_pointer;
    end else begin
      write_pointer <= write_next;
      if (write_commit) begin
        committed_pointer <= write_next;
        write_gray        <= to_gray(write_next);
      end
    end
  end

  // read side
  assign read_resetting = !read_side_rst_n;

  logic [DEPTH_BITS:0] read_pointer;
  logic [DEPTH_BITS:0] write_gray_synced;
  logic                fetch;
  logic                ram_valid;
  logic [WIDTH-1:0]    ram_data;
  logic                ram_ready;

  sync_bits #(.WIDTH(DEPTH_BITS + 1)) write_pointer_sync (
    .clk(read_clk), .d(write_gray), .q(write_gray_synced)
  );

  assign fetch = read_side_rst_n && write_gray_synced != read_gray && (!ram_valid || ram_ready);

  always_ff @(posedge read_clk or negedge read_side_rst_n) begin
    if (!read_side_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
      ram_valid    <= 1'b0;
    end else begin
      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray    <= to_gray(read_pointer + 1'b1);
      end
      if (fetch)          ram_valid <= 1'b1;
      else if (ram_ready) ram_valid <= 1'b0;
    end
  end

  // output register
  if (OUTPUT_REGISTER) begin : g_output
    assign ram_ready = !read_valid;

    always_ff @(posedge read_clk or negedge read_side_rst_n) begin
      if (!read_side_rst_n) read_valid <= 1'b0;
      else if (!read_valid) read_valid <= ram_valid;
      else if (read_ready)  read_valid <= 1'b0;
    end

    always_ff @(posedge read_clk) begin
      if (ram_ready && ram_valid) read_data <= ram_data;
    end
  end else begin : g_direct
    assign ram_ready  = read_ready;
    assign read_valid = ram_valid;
    assign read_data  = ram_data;
  end

  // storage
  if (BLOCK_RAM) begin : g_block
    (* ram_style = "block" *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge write_clk) begin
      if (write_take) memory[write_pointer[DEPTH_BITS-1:0]] <= write_data;
    end

    always_ff @(posedge read_clk) begin
      if (fetch) ram_data <= memory[read_pointer[DEPTH_BITS-1:0]];
    end
  end else begin : g_distributed
    logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge write_clk) begin
      if (write_take) memory[write_pointer[DEPTH_BITS-1:0]] <= write_data;
    end

    always_ff @(posedge read_clk) begin
      if (fetch) ram_data <= memory[read_pointer[DEPTH_BITS-1:0]];
    end
  end

endmodule
