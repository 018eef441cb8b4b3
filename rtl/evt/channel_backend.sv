// Latency buffer and matcher of one channel, and its port to the event builder
module channel_backend
  import bergamot_pkg::*;
#(
  parameter int CHANNEL          = 0,
  parameter int ERROR_COUNT_BITS = 16
) (
  // tdc side
  input  logic                clk_tdc,
  input  logic                rst_tdc_n,
  input  logic                raw_valid,
  input  logic [RAW_BITS-1:0] raw_word,
  output logic                raw_ready,

  input  logic                clk_evt,
  // The crossings take the domain resets as asynchronous clears so that they
  // empty even while the other clock is stopped, and the rest of the channel
  // resets synchronously.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                rst_evt_n,
  /* verilator lint_on SYNCASYNCNET */

  // registers
  input  logic [8:0]          window_width,
  input  logic [3:0]          early_margin,
  input  logic [3:0]          late_margin,
  input  logic                active_bank,

  // triggers
  input  logic                trigger_valid,
  input  logic [10:0]         trigger_window_start,
  input  logic                trigger_retire,
  output logic                trigger_ready,
  input  logic [10:0]         horizon,

  // event builder
  output logic                hit_valid,
  output logic [63:0]         hit_word,
  output logic                hit_end,
  input  logic                hit_ready,

  // entries to the shared lookup and its finished words
  output logic                entry_valid,
  output logic [1:0]          entry_kind,
  output logic                entry_bank,
  output logic [RAW_BITS-1:0] entry_word,
  input  logic                entry_ready,
  input  logic                result_valid,
  input  logic [1:0]          result_kind,
  input  logic [53:0]         result_word,
  output logic                result_ready,

  // calibration stream
  output logic                calibration_valid,
  output logic [RAW_BITS-1:0] calibration_word,
  input  logic                calibration_ready,

  // counters
  output logic [15:0]         buffer_single_errors,
  output logic [15:0]         buffer_double_errors,
  output logic [15:0]         queue_single_errors,
  output logic [15:0]         queue_double_errors,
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

  latency_buffer #(.ERROR_COUNT_BITS(ERROR_COUNT_BITS)) buffer (
    .clk_tdc, .rst_tdc_n, .raw_valid, .raw_word, .raw_ready,
    .clk_evt, .rst_evt_n, .read_reset(buffer_reset),
    .read_enable, .read_address, .read_valid, .read_data, .read_error,
    .write_pointer, .free_pointer, .free_advance,
    .single_errors(buffer_single_errors), .double_errors(buffer_double_errors)
  );

  // Matcher
  matcher channel_matcher (
    .clk(clk_evt), .rst_n(rst_evt_n),
    .window_width, .early_margin, .late_margin, .active_bank,
    .trigger_valid, .trigger_window_start, .trigger_retire, .trigger_ready, .horizon,
    .buffer_reset, .read_enable, .read_address, .read_valid, .read_data, .read_error,
    .write_pointer, .free_pointer, .free_advance,
    .entry_valid, .entry_kind, .entry_bank, .entry_word, .entry_ready,
    .calibration_valid, .calibration_word, .calibration_ready
  );

  // Builder port. A finished word moves out of the lookup's result register
  // into the slot as soon as the slot is empty, so the lookup can finish the
  // channel's next word while the builder has not taken this one. The
  // handover looks only at the slot's own flag, which keeps the builder's
  // ready out of the lookup's entry arbitration. There is no queue RAM to
  // count errors in, and a window is never dropped because the matcher waits.
  logic        slot_valid;
  logic [1:0]  slot_kind;
  logic [53:0] slot_word;
  logic [5:0]  channel_field;

  assign channel_field = 6'(CHANNEL);
  assign result_ready  = !slot_valid;

  always_ff @(posedge clk_evt) begin
    if (result_valid && !slot_valid) begin
      slot_kind <= result_kind;
      slot_word <= result_word;
    end
    if (!rst_evt_n)      slot_valid <= 1'b0;
    else if (slot_valid) slot_valid <= !hit_ready;
    else                 slot_valid <= result_valid;
  end

  assign hit_valid = slot_valid;
  assign hit_end   = slot_kind == 2'd3;

  // The builder reads no data on an end beat, so its word is left as it comes
  assign hit_word = {slot_kind == 2'd2 ? TAG_STATUS : TAG_HIT, channel_field, slot_word};

  assign queue_single_errors = '0;
  assign queue_double_errors = '0;
  assign dropped_windows     = '0;

endmodule
