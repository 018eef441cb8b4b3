// Crossing units between three free-running clocks, routed out of context
module units_top
  import bergamot_pkg::*;
(
  input  logic                clk_write,
  input  logic                clk_read,
  input  logic                clk_control,
  input  logic                rst_write_n,
  input  logic                rst_read_n,
  input  logic                rst_control_n,

  input  logic                raw_valid,
  input  logic [RAW_BITS-1:0] raw_word,
  output logic                raw_ready,
  input  logic                read_enable,
  input  logic                free_advance,
  output logic                read_valid,
  output logic [RAW_BITS-1:0] read_data,
  output logic [9:0]          write_pointer,

  input  logic                start,
  input  logic [15:0]         request,
  output logic                done,
  output logic                request_valid,
  output logic [15:0]         request_data,

  input  logic                packet_valid,
  input  logic [35:0]         packet_data,
  input  logic                packet_commit,
  output logic                packet_ready,
  output logic                packet_out_valid,
  output logic [35:0]         packet_out_data,
  input  logic                packet_out_ready,

  input  logic                level,
  output logic                level_sync
);

  // resets arrive from flops of their own clocks, as from reset_sync in the design
  logic write_reset_n, read_reset_n, control_reset_n;

  always_ff @(posedge clk_write)   write_reset_n   <= rst_write_n;
  always_ff @(posedge clk_read)    read_reset_n    <= rst_read_n;
  always_ff @(posedge clk_control) control_reset_n <= rst_control_n;

  // raw words from write to read through EBR, reading the newest entry
  logic [8:0] read_address;
  logic unused_reset;
  logic unused_error;
  logic [9:0]  unused_free;
  logic [15:0] unused_single, unused_double;

  latency_buffer buffer (
    .clk_tdc (clk_write), .rst_tdc_n (write_reset_n),
    .raw_valid, .raw_word, .raw_ready,
    .clk_evt (clk_read), .rst_evt_n (read_reset_n),
    .read_reset (unused_reset), .read_enable, .read_address,
    .read_valid, .read_data, .read_error (unused_error),
    .write_pointer, .free_pointer (unused_free), .free_advance,
    .single_errors (unused_single), .double_errors (unused_double)
  );

  always_ff @(posedge clk_read) read_address <= write_pointer[8:0] - 9'd1;

  // one request from control to write
  logic unused_ready;
  logic unused_response;

  cdc_transaction #(.REQUEST_BITS(16), .RESPONSE_BITS(1)) transaction (
    .clk_src (clk_control), .rst_src_n (control_reset_n),
    .start, .request, .ready (unused_ready), .done, .response (unused_response),
    .clk_dst (clk_write), .rst_dst_n (write_reset_n),
    .request_valid, .request_data,
    .respond (request_valid), .response_data (1'b1)
  );

  // packets from read to control through distributed RAM
  logic [4:0] unused_free_words;
  logic       unused_write_resetting, unused_read_resetting, unused_packet_error;

  net_async_fifo #(.WIDTH(36), .DEPTH_BITS(4)) packets (
    .write_clk (clk_read), .write_rst_n (read_reset_n),
    .write_valid (packet_valid), .write_data (packet_data),
    .write_commit (packet_commit), .write_abort (1'b0),
    .write_ready (packet_ready), .write_free (unused_free_words),
    .write_resetting (unused_write_resetting),
    .read_clk (clk_control), .read_rst_n (control_reset_n),
    .read_valid (packet_out_valid), .read_data (packet_out_data),
    .read_error (unused_packet_error), .read_resetting (unused_read_resetting),
    .read_ready (packet_out_ready)
  );

  // a level from control to read
  logic level_held;

  always_ff @(posedge clk_control) level_held <= level;

  sync_bits level_synchronizer (.clk(clk_read), .d(level_held), .q(level_sync));

endmodule
