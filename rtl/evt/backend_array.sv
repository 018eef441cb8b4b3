// Trigger path and the back ends of all channels
module backend_array
  import bergamot_pkg::*;
#(
  parameter int CHANNELS         = NUM_CHANNELS,
  // width of the per-channel buffer and table error counters, 1 for a sticky flag
  parameter int ERROR_COUNT_BITS = 16
) (
  // tdc domain
  input  logic                              clk_tdc,
  input  logic                              rst_tdc_n,
  input  logic                              trigger_in,
  input  logic [31:0]                       coarse,
  input  logic [7:0]                        epoch,
  input  logic [CHANNELS-1:0]               raw_valid,
  input  logic [CHANNELS-1:0][RAW_BITS-1:0] raw_word,
  output logic [CHANNELS-1:0]               raw_ready,
  output logic [15:0]                       lost_triggers,

  // evt domain
  input  logic                              clk_evt,
  // Crossings clear asynchronously, see channel_backend
  /* verilator lint_off SYNCASYNCNET */
  input  logic                              rst_evt_n,
  /* verilator lint_on SYNCASYNCNET */

  // registers
  input  logic [10:0]                       window_offset,
  input  logic [8:0]                        window_width,
  input  logic [3:0]                        early_margin,
  input  logic [3:0]                        late_margin,
  input  logic [CHANNELS-1:0]               active_bank,

  // event builder
  output logic                              trigger_valid,
  output logic [31:0]                       trigger_stamp,
  output logic [7:0]                        trigger_epoch,
  output logic [3:0]                        trigger_flags,
  input  logic                              trigger_ready,
  output logic [CHANNELS-1:0]               hit_valid,
  output logic [CHANNELS-1:0][63:0]         hit_word,
  output logic [CHANNELS-1:0]               hit_end,
  input  logic [CHANNELS-1:0]               hit_ready,

  // table access
  input  logic [CHANNELS-1:0]               table_request,
  input  logic [CHANNELS-1:0]               table_write,
  input  logic [CHANNELS-1:0][9:0]          table_address,
  input  logic [CHANNELS-1:0][11:0]         table_write_data,
  output logic [CHANNELS-1:0][11:0]         table_read_data,
  output logic [CHANNELS-1:0][1:0]          table_error,
  output logic [CHANNELS-1:0]               table_done,

  // calibration streams
  output logic [CHANNELS-1:0]               calibration_valid,
  output logic [CHANNELS-1:0][RAW_BITS-1:0] calibration_word,
  input  logic [CHANNELS-1:0]               calibration_ready,

  // evt counters
  output logic [15:0]                       retired_triggers,
  output logic [15:0]                       trigger_single_errors,
  output logic [15:0]                       trigger_double_errors,
  output logic [CHANNELS-1:0][15:0]         buffer_single_errors,
  output logic [CHANNELS-1:0][15:0]         buffer_double_errors,
  output logic [CHANNELS-1:0][15:0]         table_single_errors,
  output logic [CHANNELS-1:0][15:0]         table_double_errors,
  output logic [CHANNELS-1:0][15:0]         queue_single_errors,
  output logic [CHANNELS-1:0][15:0]         queue_double_errors,
  output logic [CHANNELS-1:0][15:0]         dropped_windows
);

  // Trigger stamping and FIFO
  logic        stamp_valid;
  logic [40:0] stamp_data;
  logic        stamp_ready;
  logic        fifo_valid;
  logic [40:0] fifo_data;
  logic        fifo_pop;
  logic        fifo_reset;
  logic        fifo_empty;

  trigger_sampler sampler (
    .clk_tdc, .rst_tdc_n, .trigger_in, .coarse, .epoch,
    .stamp_valid, .stamp_data, .stamp_ready, .lost_triggers
  );

  trigger_fifo fifo (
    .clk_tdc, .rst_tdc_n, .write_valid(stamp_valid), .write_data(stamp_data),
    .write_ready(stamp_ready),
    .clk_evt, .rst_evt_n, .read_reset(fifo_reset), .read_valid(fifo_valid),
    .read_data(fifo_data), .read_pop(fifo_pop), .read_empty(fifo_empty),
    .single_errors(trigger_single_errors), .double_errors(trigger_double_errors)
  );

  // tdc time in evt
  logic        time_valid;
  logic [15:0] time_sync;

  coarse_crossing time_crossing (
    .clk_tdc, .rst_tdc_n, .coarse(coarse[15:0]),
    .clk_evt, .rst_evt_n, .time_valid, .time_sync
  );

  // Dispatch
  logic                match_valid;
  logic [10:0]         match_window_start;
  logic                match_retire;
  logic [CHANNELS-1:0] match_ready;
  logic [10:0]         horizon;

  trigger_dispatch #(.NUM_CHANNELS(CHANNELS)) dispatch (
    .clk(clk_evt), .rst_n(rst_evt_n),
    .fifo_valid(fifo_valid && !fifo_reset), .fifo_data, .fifo_pop, .fifo_empty,
    .time_valid, .time_sync,
    .window_offset, .window_width, .early_margin, .late_margin,
    .match_valid, .match_window_start, .match_retire, .match_ready, .horizon,
    .trigger_valid, .trigger_stamp, .trigger_epoch, .trigger_flags, .trigger_ready,
    .retired_triggers
  );

  // Window settings, one registered copy for each group of four channels and
  // its lookup. The copies are kept apart so that each is placed with its
  // group rather than merged into one net across the device.
  localparam int GROUP  = 4;
  localparam int GROUPS = (CHANNELS + GROUP - 1) / GROUP;

  logic [GROUPS-1:0][8:0] group_width;
  logic [GROUPS-1:0][3:0] group_early;
  logic [GROUPS-1:0][3:0] group_late;

  for (genvar group = 0; group < GROUPS; group++) begin : g_settings
    (* keep *) always_ff @(posedge clk_evt) begin
      group_width[group] <= window_width;
      group_early[group] <= early_margin;
      group_late[group]  <= late_margin;
    end
  end

  // Channels
  logic [CHANNELS-1:0]               entry_valid;
  logic [CHANNELS-1:0][1:0]          entry_kind;
  logic [CHANNELS-1:0]               entry_bank;
  logic [CHANNELS-1:0][RAW_BITS-1:0] entry_word;
  logic [CHANNELS-1:0]               entry_ready;
  logic [CHANNELS-1:0]               result_valid;
  logic [CHANNELS-1:0][1:0]          result_kind;
  logic [CHANNELS-1:0][53:0]         result_word;
  logic [CHANNELS-1:0]               result_ready;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    channel_backend #(.CHANNEL(channel), .ERROR_COUNT_BITS(ERROR_COUNT_BITS)) backend (
      .clk_tdc, .rst_tdc_n,
      .raw_valid(raw_valid[channel]), .raw_word(raw_word[channel]), .raw_ready(raw_ready[channel]),
      .clk_evt, .rst_evt_n,
      .window_width(group_width[channel / GROUP]), .early_margin(group_early[channel / GROUP]),
      .late_margin(group_late[channel / GROUP]), .active_bank(active_bank[channel]),
      .trigger_valid(match_valid), .trigger_window_start(match_window_start),
      .trigger_retire(match_retire), .trigger_ready(match_ready[channel]), .horizon,
      .hit_valid(hit_valid[channel]), .hit_word(hit_word[channel]), .hit_end(hit_end[channel]),
      .hit_ready(hit_ready[channel]),
      .entry_valid(entry_valid[channel]), .entry_kind(entry_kind[channel]),
      .entry_bank(entry_bank[channel]), .entry_word(entry_word[channel]),
      .entry_ready(entry_ready[channel]),
      .result_valid(result_valid[channel]), .result_kind(result_kind[channel]),
      .result_word(result_word[channel]), .result_ready(result_ready[channel]),
      .calibration_valid(calibration_valid[channel]), .calibration_word(calibration_word[channel]),
      .calibration_ready(calibration_ready[channel]),
      .buffer_single_errors(buffer_single_errors[channel]),
      .buffer_double_errors(buffer_double_errors[channel]),
      .queue_single_errors(queue_single_errors[channel]),
      .queue_double_errors(queue_double_errors[channel]),
      .dropped_windows(dropped_windows[channel])
    );
  end

  // Lookups, one for every four channels. A count that is not a multiple of
  // four leaves a smaller last group.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST = group * GROUP;
    localparam int SIZE  = CHANNELS - FIRST < GROUP ? CHANNELS - FIRST : GROUP;

    shared_lookup #(.CHANNELS(SIZE), .ERROR_COUNT_BITS(ERROR_COUNT_BITS)) lookup (
      .clk(clk_evt), .rst_n(rst_evt_n), .window_width(group_width[group]),
      .entry_valid(entry_valid[FIRST +: SIZE]), .entry_kind(entry_kind[FIRST +: SIZE]),
      .entry_bank(entry_bank[FIRST +: SIZE]), .entry_word(entry_word[FIRST +: SIZE]),
      .entry_ready(entry_ready[FIRST +: SIZE]),
      .result_valid(result_valid[FIRST +: SIZE]), .result_kind(result_kind[FIRST +: SIZE]),
      .result_word(result_word[FIRST +: SIZE]), .result_ready(result_ready[FIRST +: SIZE]),
      .table_request(table_request[FIRST +: SIZE]), .table_write(table_write[FIRST +: SIZE]),
      .table_address(table_address[FIRST +: SIZE]),
      .table_write_data(table_write_data[FIRST +: SIZE]),
      .table_read_data(table_read_data[FIRST +: SIZE]), .table_error(table_error[FIRST +: SIZE]),
      .table_done(table_done[FIRST +: SIZE]),
      .single_errors(table_single_errors[FIRST +: SIZE]),
      .double_errors(table_double_errors[FIRST +: SIZE])
    );
  end

endmodule
