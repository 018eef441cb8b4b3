// Back ends behind a voted settings copy, for out-of-context timing
module ooc_backend
  import bergamot_pkg::*;
#(
  parameter int CHANNELS = 8
) (
  input  logic                              clk_tdc,
  input  logic                              rst_tdc_n,
  input  logic                              trigger_in,
  input  logic [31:0]                       coarse,
  input  logic [7:0]                        epoch,
  input  logic [CHANNELS-1:0]               raw_valid,
  input  logic [CHANNELS-1:0][RAW_BITS-1:0] raw_word,
  output logic [CHANNELS-1:0]               raw_ready,
  output logic [15:0]                       lost_triggers,

  input  logic                              clk_evt,
  input  logic                              rst_evt_n,

  input  logic                              config_load,
  input  logic [27:0]                       config_value,
  input  logic [CHANNELS-1:0]               active_bank,

  output logic                              trigger_valid,
  output logic [31:0]                       trigger_stamp,
  output logic [7:0]                        trigger_epoch,
  output logic [3:0]                        trigger_flags,
  output logic [11:0]                       trigger_lost,
  input  logic                              trigger_ready,
  input  logic                              retire_valid,
  input  logic [15:0]                       retire_count,
  input  logic [7:0]                        retire_epoch,
  output logic                              retire_done,
  output logic [15:0]                       issued_gray,
  output logic                              dispatch_idle,
  output logic                              dispatch_armed,
  output logic [CHANNELS-1:0]               hit_valid,
  output logic [CHANNELS-1:0][63:0]         hit_word,
  output logic [CHANNELS-1:0]               hit_end,
  output logic [CHANNELS-1:0]               hit_error,
  input  logic [CHANNELS-1:0]               hit_ready,

  input  logic [CHANNELS-1:0]               table_request,
  input  logic [CHANNELS-1:0]               table_write,
  input  logic [CHANNELS-1:0][9:0]          table_address,
  input  logic [CHANNELS-1:0][11:0]         table_write_data,
  output logic [CHANNELS-1:0][11:0]         table_read_data,
  output logic [CHANNELS-1:0][1:0]          table_error,
  output logic [CHANNELS-1:0]               table_done,

  output logic [CHANNELS-1:0]               calibration_valid,
  output logic [CHANNELS-1:0][RAW_BITS-1:0] calibration_word,
  input  logic [CHANNELS-1:0]               calibration_ready,

  output logic [15:0]                       retired_triggers,
  output logic [15:0]                       trigger_single_errors,
  output logic [15:0]                       trigger_double_errors,
  output logic [15:0]                       buffer_single_errors,
  output logic [15:0]                       buffer_double_errors,
  output logic [15:0]                       table_single_errors,
  output logic [15:0]                       table_double_errors,
  output logic [15:0]                       output_single_errors,
  output logic [15:0]                       output_double_errors,
  output logic [CHANNELS-1:0]               single_seen,
  output logic [CHANNELS-1:0]               double_seen,
  output logic [CHANNELS-1:0][15:0]         dropped_windows
);

  // Working copies. Three kept copies and a vote stand in for the evt working
  // copy of the register block, so the paths from it are timed.
  logic [2:0][27:0] copy;
  logic [27:0]      working;

  assign working = (copy[0] & copy[1]) | (copy[1] & copy[2]) | (copy[0] & copy[2]);

  for (genvar c = 0; c < 3; c++) begin : g_copy
    (* keep *) always_ff @(posedge clk_evt) copy[c] <= config_load ? config_value : working;
  end

  backend_array #(.CHANNELS(CHANNELS)) backend (
    .clk_tdc, .rst_tdc_n, .trigger_in, .coarse, .epoch, .raw_valid, .raw_word, .raw_ready,
    .lost_triggers, .clk_evt, .rst_evt_n,
    .window_offset(working[27:17]), .window_width(working[16:8]),
    .early_margin(working[7:4]), .late_margin(working[3:0]), .active_bank,
    .trigger_valid, .trigger_stamp, .trigger_epoch, .trigger_flags, .trigger_lost, .trigger_ready,
    .retire_valid, .retire_count, .retire_epoch, .retire_done, .issued_gray, .dispatch_idle, .dispatch_armed,
    .hit_valid, .hit_word, .hit_end, .hit_error, .hit_ready,
    .table_request, .table_write, .table_address, .table_write_data, .table_read_data,
    .table_error, .table_done,
    .building ('0), .building_bank ('0),
    .calibration_valid, .calibration_word, .calibration_ready,
    .retired_triggers, .trigger_single_errors, .trigger_double_errors,
    .buffer_single_errors, .buffer_double_errors, .table_single_errors, .table_double_errors,
    .output_single_errors, .output_double_errors, .single_seen, .double_seen, .dropped_windows
  );

endmodule
