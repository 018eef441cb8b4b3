// One front-end channel and its latency buffer, for the paths between them
module channel_pair
  import bergamot_pkg::*;
(
  input  logic                   clk,
  input  logic                   clk_evt,
  input  logic                   rst_n,
  input  logic                   rst_evt_n,
  input  logic                   hit,
  input  logic                   pulse,
  input  logic                   inject_toggle,
  input  logic [COARSE_BITS-1:0] sample_count,
  input  logic                   read_enable,
  input  logic [8:0]             read_address,
  input  logic                   free_advance,
  output logic                   read_valid,
  output logic [RAW_BITS-1:0]    read_data,
  output logic                   read_error,
  output logic [9:0]             write_pointer,
  output logic [9:0]             free_pointer,
  output logic                   read_reset,
  output logic                   single_error,
  output logic                   double_error
);
  logic                raw_valid;
  logic [RAW_BITS-1:0] raw_word;
  logic                raw_ready;
  logic                write_in_reset;

  tdc_channel front (
    .clk, .rst_n, .hit, .pulse, .inject_toggle, .sample_count,
    .raw_valid, .raw_word, .raw_ready, .buffer_reset(write_in_reset)
  );

  latency_buffer buffer (
    .clk_tdc(clk), .rst_tdc_n(rst_n), .raw_valid, .raw_word, .raw_ready, .write_in_reset,
    .clk_evt, .rst_evt_n, .read_reset, .read_enable, .read_address, .read_valid, .read_data,
    .read_error, .write_pointer, .free_pointer, .free_advance, .single_error, .double_error
  );
endmodule
