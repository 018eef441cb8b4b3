// One channel back end with its buffer pointers brought out for the model comparison
module model_bench
  import bergamot_pkg::*;
(
  input  logic                clk_tdc,
  input  logic                rst_tdc_n,
  input  logic                raw_valid,
  input  logic [RAW_BITS-1:0] raw_word,
  output logic                raw_ready,

  input  logic                clk_evt,
  input  logic                rst_evt_n,
  input  logic [8:0]          window_width,
  input  logic [3:0]          early_margin,
  input  logic [3:0]          late_margin,
  input  logic                active_bank,
  input  logic [1:0][15:0]    period_scale,

  input  logic                trigger_valid,
  input  logic [10:0]         trigger_window_start,
  input  logic                trigger_retire,
  output logic                trigger_ready,
  input  logic [10:0]         horizon,

  output logic                hit_valid,
  output logic [63:0]         hit_word,
  output logic                hit_end,
  input  logic                hit_ready,

  input  logic                table_request,
  input  logic                table_write,
  input  logic [9:0]          table_address,
  input  logic [11:0]         table_write_data,
  output logic [11:0]         table_read_data,
  output logic [1:0]          table_error,
  output logic                table_done,

  output logic                calibration_valid,
  output logic [RAW_BITS-1:0] calibration_word,
  input  logic                calibration_ready,

  output logic [15:0]         buffer_single_errors,
  output logic [15:0]         buffer_double_errors,
  output logic [15:0]         table_single_errors,
  output logic [15:0]         table_double_errors,
  output logic [9:0]          write_pointer,
  output logic [9:0]          free_pointer
);

  /* verilator lint_off PINCONNECTEMPTY */
  channel_backend #(.CHANNEL(0)) backend (
    .clk_tdc, .rst_tdc_n, .raw_valid, .raw_word, .raw_ready,
    .clk_evt, .rst_evt_n,
    .window_width, .early_margin, .late_margin, .active_bank, .period_scale,
    .trigger_valid, .trigger_window_start, .trigger_retire, .trigger_ready, .horizon,
    .hit_valid, .hit_word, .hit_end, .hit_ready,
    .table_request, .table_write, .table_address, .table_write_data,
    .table_read_data, .table_error, .table_done,
    .calibration_valid, .calibration_word, .calibration_ready,
    .buffer_single_errors, .buffer_double_errors, .table_single_errors, .table_double_errors,
    .queue_single_errors(), .queue_double_errors(), .dropped_windows()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign write_pointer = backend.write_pointer;
  assign free_pointer  = backend.free_pointer;

endmodule
