// Four channel back ends on one shared lookup, all fed the same words and triggers.
// LOOKUP_CHANNELS = 1 gives every channel a lookup of its own, for comparison.
module model_bench
  import bergamot_pkg::*;
#(
  parameter int CHANNELS        = 4,
  parameter int LOOKUP_CHANNELS = 4
) (
  input  logic                clk_tdc,
  input  logic                rst_tdc_n,
  input  logic                raw_valid,
  input  logic [RAW_BITS-1:0] raw_word,
  output logic                raw_ready,
  output logic                raw_ready_differs,

  input  logic                clk_evt,
  input  logic                rst_evt_n,
  input  logic [8:0]          window_width,
  input  logic [3:0]          early_margin,
  input  logic [3:0]          late_margin,
  input  logic                active_bank,

  input  logic                trigger_valid,
  input  logic [10:0]         trigger_window_start,
  input  logic                trigger_retire,
  output logic                trigger_ready,
  input  logic [10:0]         horizon,

  output logic                hit_valid [CHANNELS],
  output logic [63:0]         hit_word [CHANNELS],
  output logic                hit_end [CHANNELS],
  input  logic                hit_ready [CHANNELS],

  input  logic                table_request [CHANNELS],
  input  logic                table_write [CHANNELS],
  input  logic [9:0]          table_address [CHANNELS],
  input  logic [11:0]         table_write_data [CHANNELS],
  output logic [11:0]         table_read_data [CHANNELS],
  output logic [1:0]          table_error [CHANNELS],
  output logic                table_done [CHANNELS],

  output logic                calibration_valid [CHANNELS],
  output logic [RAW_BITS-1:0] calibration_word [CHANNELS],
  input  logic                calibration_ready [CHANNELS],

  output logic [15:0]         buffer_single_errors [CHANNELS],
  output logic [15:0]         buffer_double_errors [CHANNELS],
  output logic [15:0]         table_single_errors [CHANNELS],
  output logic [15:0]         table_double_errors [CHANNELS],
  output logic [9:0]          write_pointer [CHANNELS],
  output logic [9:0]          free_pointer [CHANNELS],
  output logic                entry_waiting [CHANNELS]
);

  logic [CHANNELS-1:0]               raw_ready_each;
  logic [CHANNELS-1:0]               trigger_ready_each;
  logic [CHANNELS-1:0]               entry_valid;
  logic [CHANNELS-1:0][1:0]          entry_kind;
  logic [CHANNELS-1:0]               entry_bank;
  logic [CHANNELS-1:0][RAW_BITS-1:0] entry_word;
  logic [CHANNELS-1:0]               entry_ready;
  logic [CHANNELS-1:0]               result_valid;
  logic [CHANNELS-1:0][1:0]          result_kind;
  logic [CHANNELS-1:0][53:0]         result_word;
  logic [CHANNELS-1:0]               result_ready;
  logic [CHANNELS-1:0]               lookup_request;
  logic [CHANNELS-1:0]               lookup_write;
  logic [CHANNELS-1:0][9:0]          lookup_address;
  logic [CHANNELS-1:0][11:0]         lookup_write_data;
  logic [CHANNELS-1:0][11:0]         lookup_read_data;
  logic [CHANNELS-1:0][1:0]          lookup_error;
  logic [CHANNELS-1:0]               lookup_done;
  logic [CHANNELS-1:0][15:0]         lookup_single_errors;
  logic [CHANNELS-1:0][15:0]         lookup_double_errors;

  assign raw_ready         = &raw_ready_each;
  assign raw_ready_differs = raw_valid && |raw_ready_each && !raw_ready;
  assign trigger_ready     = &trigger_ready_each;

  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    channel_backend #(.CHANNEL(channel)) backend (
      .clk_tdc, .rst_tdc_n, .raw_valid, .raw_word, .raw_ready(raw_ready_each[channel]),
      .clk_evt, .rst_evt_n,
      .window_width, .early_margin, .late_margin, .active_bank,
      .trigger_valid, .trigger_window_start, .trigger_retire,
      .trigger_ready(trigger_ready_each[channel]), .horizon,
      .hit_valid(hit_valid[channel]), .hit_word(hit_word[channel]), .hit_end(hit_end[channel]),
      .hit_ready(hit_ready[channel]),
      .entry_valid(entry_valid[channel]), .entry_kind(entry_kind[channel]),
      .entry_bank(entry_bank[channel]), .entry_word(entry_word[channel]),
      .entry_ready(entry_ready[channel]),
      .result_valid(result_valid[channel]), .result_kind(result_kind[channel]),
      .result_word(result_word[channel]), .result_ready(result_ready[channel]),
      .calibration_valid(calibration_valid[channel]),
      .calibration_word(calibration_word[channel]),
      .calibration_ready(calibration_ready[channel]),
      .buffer_single_errors(buffer_single_errors[channel]),
      .buffer_double_errors(buffer_double_errors[channel]),
      .queue_single_errors(), .queue_double_errors(), .dropped_windows()
    );

    assign lookup_request[channel]       = table_request[channel];
    assign lookup_write[channel]         = table_write[channel];
    assign lookup_address[channel]       = table_address[channel];
    assign lookup_write_data[channel]    = table_write_data[channel];
    assign table_read_data[channel]      = lookup_read_data[channel];
    assign table_error[channel]          = lookup_error[channel];
    assign table_done[channel]           = lookup_done[channel];
    assign table_single_errors[channel]  = lookup_single_errors[channel];
    assign table_double_errors[channel]  = lookup_double_errors[channel];
    assign write_pointer[channel]        = g_channel[channel].backend.write_pointer;
    assign free_pointer[channel]         = g_channel[channel].backend.free_pointer;
    assign entry_waiting[channel]        = entry_valid[channel] && !entry_ready[channel];
  end
  /* verilator lint_on PINCONNECTEMPTY */

  for (genvar group = 0; group < CHANNELS / LOOKUP_CHANNELS; group++) begin : g_group
    localparam int FIRST = group * LOOKUP_CHANNELS;

    shared_lookup #(.CHANNELS(LOOKUP_CHANNELS)) lookup (
      .clk(clk_evt), .rst_n(rst_evt_n), .window_width,
      .entry_valid(entry_valid[FIRST +: LOOKUP_CHANNELS]),
      .entry_kind(entry_kind[FIRST +: LOOKUP_CHANNELS]),
      .entry_bank(entry_bank[FIRST +: LOOKUP_CHANNELS]),
      .entry_word(entry_word[FIRST +: LOOKUP_CHANNELS]),
      .entry_ready(entry_ready[FIRST +: LOOKUP_CHANNELS]),
      .result_valid(result_valid[FIRST +: LOOKUP_CHANNELS]),
      .result_kind(result_kind[FIRST +: LOOKUP_CHANNELS]),
      .result_word(result_word[FIRST +: LOOKUP_CHANNELS]),
      .result_ready(result_ready[FIRST +: LOOKUP_CHANNELS]),
      .table_request(lookup_request[FIRST +: LOOKUP_CHANNELS]),
      .table_write(lookup_write[FIRST +: LOOKUP_CHANNELS]),
      .table_address(lookup_address[FIRST +: LOOKUP_CHANNELS]),
      .table_write_data(lookup_write_data[FIRST +: LOOKUP_CHANNELS]),
      .table_read_data(lookup_read_data[FIRST +: LOOKUP_CHANNELS]),
      .table_error(lookup_error[FIRST +: LOOKUP_CHANNELS]),
      .table_done(lookup_done[FIRST +: LOOKUP_CHANNELS]),
      .single_errors(lookup_single_errors[FIRST +: LOOKUP_CHANNELS]),
      .double_errors(lookup_double_errors[FIRST +: LOOKUP_CHANNELS])
    );
  end

endmodule
