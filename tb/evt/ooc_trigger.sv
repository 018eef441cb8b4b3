// Trigger path of backend_array alone, for out-of-context timing
module ooc_trigger #(
  parameter int CHANNELS = 32
) (
  input  logic                clk_tdc,
  input  logic                rst_tdc_n,
  input  logic                trigger_in,
  input  logic [31:0]         coarse,
  input  logic [7:0]          epoch,
  output logic [15:0]         lost_triggers,

  input  logic                clk_evt,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                rst_evt_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                config_load,
  input  logic [27:0]         config_value,
  input  logic [CHANNELS-1:0] match_ready_in,

  output logic                match_valid,
  output logic [10:0]         match_window_start,
  output logic [10:0]         match_window_low,
  output logic [10:0]         match_window_high,
  output logic [8:0]          match_width,
  output logic                match_retire,
  output logic [10:0]         horizon,
  output logic                trigger_valid,
  output logic [31:0]         trigger_stamp,
  output logic [7:0]          trigger_epoch,
  output logic [3:0]          trigger_flags,
  output logic [11:0]         trigger_lost,
  input  logic                trigger_ready,
  output logic [15:0]         retired_triggers,
  output logic [15:0]         trigger_single_errors,
  output logic [15:0]         trigger_double_errors
);

  // Working copies, as in ooc_backend, and the group ready flags from flops
  logic [2:0][27:0] copy;
  logic [27:0]      working;

  assign working = (copy[0] & copy[1]) | (copy[1] & copy[2]) | (copy[0] & copy[2]);

  for (genvar c = 0; c < 3; c++) begin : g_copy
    (* keep *) always_ff @(posedge clk_evt) copy[c] <= config_load ? config_value : working;
  end

  localparam int GROUPS = (CHANNELS + 3) / 4;

  logic [GROUPS-1:0] group_ready;

  for (genvar g = 0; g < GROUPS; g++) begin : g_ready
    localparam int SIZE = CHANNELS - 4 * g < 4 ? CHANNELS - 4 * g : 4;

    always_ff @(posedge clk_evt) group_ready[g] <= &match_ready_in[4 * g +: SIZE];
  end

  // Trigger path as in backend_array
  logic        stamp_valid;
  logic [51:0] stamp_data;
  logic        stamp_ready;
  logic        stamp_open;
  logic        fifo_valid;
  logic [51:0] fifo_data;
  logic        fifo_pop;
  logic        fifo_reset;
  logic        fifo_empty;
  logic        time_valid;
  logic [15:0] time_sync;

  trigger_sampler sampler (
    .clk_tdc, .rst_tdc_n, .trigger_in, .coarse, .epoch,
    .stamp_valid, .stamp_data, .stamp_ready, .stamp_open, .lost_triggers
  );

  trigger_fifo fifo (
    .clk_tdc, .rst_tdc_n, .write_valid(stamp_valid), .write_data(stamp_data),
    .write_ready(stamp_ready), .write_open(stamp_open),
    .clk_evt, .rst_evt_n, .read_reset(fifo_reset), .read_valid(fifo_valid),
    .read_data(fifo_data), .read_pop(fifo_pop), .read_empty(fifo_empty),
    .single_errors(trigger_single_errors), .double_errors(trigger_double_errors)
  );

  coarse_crossing time_crossing (
    .clk_tdc, .rst_tdc_n, .coarse(coarse[15:0]),
    .clk_evt, .rst_evt_n, .time_valid, .time_sync
  );

  trigger_dispatch #(.GROUPS(GROUPS)) dispatch (
    .clk(clk_evt), .rst_n(rst_evt_n),
    .fifo_valid(fifo_valid && !fifo_reset), .fifo_data, .fifo_pop, .fifo_empty,
    .time_valid, .time_sync,
    .window_offset(working[27:17]), .window_width(working[16:8]),
    .early_margin(working[7:4]), .late_margin(working[3:0]),
    .match_valid, .match_window_start, .match_window_low, .match_window_high, .match_width,
    .match_retire, .group_ready, .horizon,
    .trigger_valid, .trigger_stamp, .trigger_epoch, .trigger_flags, .trigger_lost, .trigger_ready,
    .retire_valid(1'b0), .retire_count('0), .retire_epoch('0), .retire_done(), .issued_gray(),
    .idle(), .armed(),
    .retired_triggers
  );

endmodule
