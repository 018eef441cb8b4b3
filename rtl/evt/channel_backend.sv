// Latency buffer, matcher, lookup and output queue of one channel
module channel_backend
  import bergamot_pkg::*;
#(
  parameter int CHANNEL     = 0,
  parameter int QUEUE_BITS  = 4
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
  input  logic [15:0]         period_scale,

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

  // table access
  input  logic                table_request,
  input  logic                table_write,
  input  logic [9:0]          table_address,
  input  logic [11:0]         table_write_data,
  output logic [11:0]         table_read_data,
  output logic [1:0]          table_error,
  output logic                table_done,

  // calibration stream
  output logic                calibration_valid,
  output logic [RAW_BITS-1:0] calibration_word,
  input  logic                calibration_ready,

  // counters
  output logic [15:0]         buffer_single_errors,
  output logic [15:0]         buffer_double_errors,
  output logic [15:0]         table_single_errors,
  output logic [15:0]         table_double_errors,
  output logic [15:0]         queue_single_errors,
  output logic [15:0]         queue_double_errors,
  output logic [15:0]         dropped_windows
);

  localparam int CREDIT_BITS = QUEUE_BITS + 1;
  localparam int DEPTH       = 1 << QUEUE_BITS;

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
    .clk_tdc, .rst_tdc_n, .raw_valid, .raw_word, .raw_ready,
    .clk_evt, .rst_evt_n, .read_reset(buffer_reset),
    .read_enable, .read_address, .read_valid, .read_data, .read_error,
    .write_pointer, .free_pointer, .free_advance,
    .single_errors(buffer_single_errors), .double_errors(buffer_double_errors)
  );

  // Matcher
  logic                   entry_valid;
  logic [1:0]             entry_kind;
  logic                   entry_bank;
  logic [RAW_BITS-1:0]    entry_word;
  logic                   entry_ready;
  logic [CREDIT_BITS-1:0] credit_available;
  logic                   reserve_valid;
  logic [CREDIT_BITS-1:0] reserve_count;
  logic                   release_valid;
  logic [CREDIT_BITS-1:0] release_count;

  matcher #(.CREDIT_BITS(CREDIT_BITS)) channel_matcher (
    .clk(clk_evt), .rst_n(rst_evt_n),
    .window_width, .early_margin, .late_margin, .active_bank,
    .trigger_valid, .trigger_window_start, .trigger_retire, .trigger_ready, .horizon,
    .buffer_reset, .read_enable, .read_address, .read_valid, .read_data, .read_error,
    .write_pointer, .free_pointer, .free_advance,
    .entry_valid, .entry_kind, .entry_bank, .entry_word, .entry_ready,
    .credit_available, .reserve_valid, .reserve_count, .release_valid, .release_count,
    .calibration_valid, .calibration_word, .calibration_ready,
    .dropped_windows
  );

  // Lookup
  logic        result_valid;
  logic [1:0]  result_kind;
  logic [53:0] result_word;
  logic        result_cut;

  channel_lookup lookup (
    .clk(clk_evt), .rst_n(rst_evt_n), .period_scale, .window_width,
    .entry_valid, .entry_kind, .entry_bank, .entry_word, .entry_ready,
    .result_valid, .result_kind, .result_word, .result_cut,
    .table_request, .table_write, .table_address, .table_write_data,
    .table_read_data, .table_error, .table_done,
    .single_errors(table_single_errors), .double_errors(table_double_errors)
  );

  // Output queue and its reservations
  logic        queue_pop;
  logic        queue_valid;
  logic [55:0] queue_data;
  logic [CREDIT_BITS-1:0] reserved;

  hit_queue #(.ADDRESS_BITS(QUEUE_BITS)) queue (
    .clk(clk_evt), .rst_n(rst_evt_n),
    .push(result_valid), .push_data({result_kind, result_word}),
    .out_valid(queue_valid), .out_data(queue_data), .pop(queue_pop),
    .single_errors(queue_single_errors), .double_errors(queue_double_errors)
  );

  assign queue_pop        = hit_valid && hit_ready;
  assign credit_available = CREDIT_BITS'(DEPTH) - reserved;

  always_ff @(posedge clk_evt) begin
    if (!rst_evt_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved
                  + (reserve_valid ? reserve_count : '0)
                  - (release_valid ? release_count : '0)
                  - CREDIT_BITS'(result_cut)
                  - CREDIT_BITS'(queue_pop);
    end
  end

  // Builder port
  logic [5:0] channel_field;
  assign channel_field = 6'(CHANNEL);

  assign hit_valid = queue_valid;
  assign hit_end   = queue_data[55:54] == 2'd3;

  always_comb begin
    case (queue_data[55:54])
      2'd1:    hit_word = {TAG_HIT, channel_field, queue_data[53:0]};
      2'd2:    hit_word = {TAG_STATUS, channel_field, queue_data[53:0]};
      default: hit_word = '0;
    endcase
  end

endmodule
