// Latency buffer and matcher of one channel
module channel_backend
  import bergamot_pkg::*;
(
  // tdc side
  input  logic                clk_tdc,
  input  logic                rst_tdc_n,
  input  logic                raw_valid,
  input  logic [RAW_BITS-1:0] raw_word,
  output logic                raw_ready,
  output logic                write_in_reset,

  input  logic                clk_evt,
  // The crossings take the domain resets as asynchronous clears so that they
  // empty even while the other clock is stopped, and the rest of the channel
  // resets synchronously.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                rst_evt_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                matcher_rst_n,

  // widened window of the current trigger, first sample and the one past its end
  input  logic [10:0]         window_low,
  input  logic [10:0]         window_high,
  input  logic                active_bank,

  // triggers
  input  logic                trigger_valid,
  input  logic [10:0]         trigger_window_start,
  input  logic                trigger_retire,
  output logic                trigger_ready,
  input  logic [10:0]         horizon,

  // entries to the shared lookup
  output logic                entry_valid,
  output logic [1:0]          entry_kind,
  output logic                entry_bank,
  output logic [RAW_BITS-1:0] entry_word,
  input  logic                entry_ready,

  // calibration stream
  output logic                calibration_valid,
  output logic [RAW_BITS-1:0] calibration_word,
  input  logic                calibration_ready,

  // latency buffer reads with a corrected or an uncorrectable word
  output logic                buffer_single_error,
  output logic                buffer_double_error,
  output logic [15:0]         dropped_windows
);

  // Latency buffer
  logic                buffer_reset;
  logic                read_enable;
  logic [8:0]          read_address;
  logic                read_valid;
  logic [RAW_BITS-1:0] read_data;
  logic                read_error;
  logic [9:0]          write_pointer;
  logic [9:0]          free_pointer;
  logic                free_advance;

  latency_buffer buffer (
    .clk_tdc, .rst_tdc_n, .raw_valid, .raw_word, .raw_ready, .write_in_reset,
    .clk_evt, .rst_evt_n, .read_reset(buffer_reset),
    .read_enable, .read_address, .read_valid, .read_data, .read_error,
    .write_pointer, .free_pointer, .free_advance,
    .single_error(buffer_single_error), .double_error(buffer_double_error)
  );

  // Matcher
  matcher channel_matcher (
    .clk(clk_evt), .rst_n(matcher_rst_n),
    .window_low, .window_high, .active_bank,
    .trigger_valid, .trigger_window_start, .trigger_retire, .trigger_ready, .horizon,
    .buffer_reset, .read_enable, .read_address, .read_valid, .read_data, .read_error,
    .write_pointer, .free_pointer, .free_advance,
    .entry_valid, .entry_kind, .entry_bank, .entry_word, .entry_ready,
    .calibration_valid, .calibration_word, .calibration_ready
  );

  // The matcher waits instead of dropping a window
  assign dropped_windows = '0;

endmodule
