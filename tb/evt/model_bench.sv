// Four channel back ends on one shared lookup, all fed the same words and triggers.
// The output reader takes the lookup groups four channels at a time, so
// LOOKUP_CHANNELS must be 4.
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
  logic [CHANNELS-1:0]               buffer_single;
  logic [CHANNELS-1:0]               buffer_double;
  logic [CHANNELS-1:0]               table_single;
  logic [CHANNELS-1:0]               table_double;
  logic [CHANNELS-1:0]               lookup_request;
  logic [CHANNELS-1:0]               lookup_write;
  logic [CHANNELS-1:0][9:0]          lookup_address;
  logic [CHANNELS-1:0][11:0]         lookup_write_data;
  logic [CHANNELS-1:0][11:0]         lookup_read_data;
  logic [CHANNELS-1:0][1:0]          lookup_error;
  logic [CHANNELS-1:0]               lookup_done;
  logic [CHANNELS-1:0]               word_valid;
  logic [CHANNELS-1:0]               drain_ready;
  logic [CHANNELS-1:0][63:0]         word;
  logic [CHANNELS-1:0]               word_end;
  logic [CHANNELS-1:0]               word_ready;

  localparam int GROUPS = CHANNELS / 4;

  if (LOOKUP_CHANNELS != 4) begin : g_bad_lookup
    $error("model_bench: the output reader needs groups of four channels");
  end

  logic [7:0]                release_tag;
  logic [CHANNELS-1:0]       output_waiting;
  logic [CHANNELS-1:0]       output_single_word;
  logic [CHANNELS-1:0][7:0]  output_write_pointer;
  logic [CHANNELS-1:0][7:0]  output_read_pointer;
  logic [GROUPS-1:0]         output_read_enable;
  logic [8:0]                output_read_address;
  logic [GROUPS-1:0][71:0]   output_read_data;
  logic [CHANNELS-1:0]       output_read_advance;

  assign raw_ready         = &raw_ready_each;
  assign raw_ready_differs = raw_valid && |raw_ready_each && !raw_ready;
  // Releases stay fewer than 100 ahead of the events drained, so the
  // output reader's 8-bit tags never wrap between them
  int released = 0;
  int taken = 0;

  assign trigger_ready     = &trigger_ready_each && released - taken < 100;

  // Window settings, loaded at each trigger release as the group copies are
  logic [8:0] held_width;
  logic [3:0] held_early;
  logic [9:0] held_end;

  always_ff @(posedge clk_evt) begin
    if (!rst_evt_n || trigger_valid) begin
      held_width <= window_width;
      held_early <= early_margin;
      held_end   <= 10'(window_width) + 10'(late_margin);
    end
  end

  // Holding registers as in the event builder, which turn each output
  // buffer's words into a stream that the C++ bench drains at random
  logic [CHANNELS-1:0] held_valid;
  logic [CHANNELS-1:0] held_end_mark;
  logic [63:0]         held_word [CHANNELS];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    channel_backend backend (
      .clk_tdc, .rst_tdc_n, .raw_valid, .raw_word, .raw_ready(raw_ready_each[channel]),
      .clk_evt, .rst_evt_n, .matcher_rst_n(rst_evt_n),
      .window_low(trigger_window_start - 11'(held_early)), .window_high(trigger_window_start + 11'(held_end)),
      .active_bank,
      .trigger_valid, .trigger_window_start, .trigger_retire,
      .trigger_ready(trigger_ready_each[channel]), .horizon,
      .entry_valid(entry_valid[channel]), .entry_kind(entry_kind[channel]),
      .entry_bank(entry_bank[channel]), .entry_word(entry_word[channel]),
      .entry_ready(entry_ready[channel]),
      .calibration_valid(calibration_valid[channel]),
      .calibration_word(calibration_word[channel]),
      .calibration_ready(calibration_ready[channel]),
      .buffer_single_error(buffer_single[channel]), .buffer_double_error(buffer_double[channel]),
      /* verilator lint_off PINCONNECTEMPTY */
      .dropped_windows()
      /* verilator lint_on PINCONNECTEMPTY */
    );

    assign lookup_request[channel]    = table_request[channel];
    assign lookup_write[channel]      = table_write[channel];
    assign lookup_address[channel]    = table_address[channel];
    assign lookup_write_data[channel] = table_write_data[channel];
    assign table_read_data[channel]   = lookup_read_data[channel];
    assign table_error[channel]       = lookup_error[channel];
    assign table_done[channel]        = lookup_done[channel];
    assign write_pointer[channel]     = g_channel[channel].backend.write_pointer;
    assign free_pointer[channel]      = g_channel[channel].backend.free_pointer;
    assign entry_waiting[channel]     = entry_valid[channel] && !entry_ready[channel];

    assign word_ready[channel] = !held_valid[channel] || hit_ready[channel];
    assign hit_valid[channel]  = held_valid[channel];
    assign hit_word[channel]   = held_word[channel];
    assign hit_end[channel]    = held_end_mark[channel];

    always_ff @(posedge clk_evt) begin
      if (word_ready[channel]) begin
        held_word[channel]     <= word[channel];
        held_end_mark[channel] <= word_end[channel];
      end
      if (!rst_evt_n) held_valid[channel] <= 1'b0;
      else            held_valid[channel] <= word_valid[channel] && drain_ready[channel] || !word_ready[channel];
    end

    // Error counts of the bench, which saturate like the registers
    always_ff @(posedge clk_evt) begin
      if (!rst_evt_n) begin
        buffer_single_errors[channel] <= '0;
        buffer_double_errors[channel] <= '0;
        table_single_errors[channel]  <= '0;
        table_double_errors[channel]  <= '0;
      end else begin
        if (buffer_single[channel] && buffer_single_errors[channel] != '1)
          buffer_single_errors[channel] <= buffer_single_errors[channel] + 1'b1;
        if (buffer_double[channel] && buffer_double_errors[channel] != '1)
          buffer_double_errors[channel] <= buffer_double_errors[channel] + 1'b1;
        if (table_single[channel] && table_single_errors[channel] != '1)
          table_single_errors[channel] <= table_single_errors[channel] + 1'b1;
        if (table_double[channel] && table_double_errors[channel] != '1)
          table_double_errors[channel] <= table_double_errors[channel] + 1'b1;
      end
    end
  end

  for (genvar group = 0; group < CHANNELS / LOOKUP_CHANNELS; group++) begin : g_group
    localparam int FIRST = group * LOOKUP_CHANNELS;

    logic [LOOKUP_CHANNELS-1:0] room;
    logic                       write_valid;
    logic [1:0]                 write_channel;
    logic [1:0]                 write_kind;
    logic [53:0]                write_word;

    shared_lookup #(.CHANNELS(LOOKUP_CHANNELS)) lookup (
      .clk(clk_evt), .rst_n(rst_evt_n), .window_width(held_width),
      .entry_valid(entry_valid[FIRST +: LOOKUP_CHANNELS]),
      .entry_kind(entry_kind[FIRST +: LOOKUP_CHANNELS]),
      .entry_bank(entry_bank[FIRST +: LOOKUP_CHANNELS]),
      .entry_word(entry_word[FIRST +: LOOKUP_CHANNELS]),
      .entry_ready(entry_ready[FIRST +: LOOKUP_CHANNELS]),
      .room, .write_valid, .write_channel, .write_kind, .write_word,
      .table_request(lookup_request[FIRST +: LOOKUP_CHANNELS]),
      .table_write(lookup_write[FIRST +: LOOKUP_CHANNELS]),
      .table_address(lookup_address[FIRST +: LOOKUP_CHANNELS]),
      .table_write_data(lookup_write_data[FIRST +: LOOKUP_CHANNELS]),
      .table_read_data(lookup_read_data[FIRST +: LOOKUP_CHANNELS]),
      .table_error(lookup_error[FIRST +: LOOKUP_CHANNELS]),
      .table_done(lookup_done[FIRST +: LOOKUP_CHANNELS]),
      .building ('0), .building_bank ('0),
      .single_error(table_single[FIRST +: LOOKUP_CHANNELS]),
      .double_error(table_double[FIRST +: LOOKUP_CHANNELS])
    );

    output_buffer #(.CHANNELS(LOOKUP_CHANNELS)) buffer (
      .clk(clk_evt), .rst_n(rst_evt_n), .release_valid(trigger_valid), .release_tag,
      .write_valid, .write_channel, .write_kind, .write_word, .room,
      .waiting(output_waiting[FIRST +: LOOKUP_CHANNELS]),
      .single_word(output_single_word[FIRST +: LOOKUP_CHANNELS]),
      .write_pointer(output_write_pointer[FIRST +: LOOKUP_CHANNELS]),
      .read_pointer(output_read_pointer[FIRST +: LOOKUP_CHANNELS]),
      .read_enable(output_read_enable[group]), .read_address(output_read_address),
      .read_data(output_read_data[group]), .read_advance(output_read_advance[FIRST +: LOOKUP_CHANNELS])
    );
  end

  // One reader for the groups, drained in channel order for each trigger
  // into the holding registers above, as the event builder drains it
  bit             draining;
  int             drain_channel;
  logic           drain_take;

  assign drain_take = rst_evt_n && !draining && released != taken;

  always_comb begin
    drain_ready = '0;
    if (draining) drain_ready[drain_channel] = word_ready[drain_channel];
  end

  /* verilator lint_off PINCONNECTEMPTY */
  output_reader #(.CHANNELS(CHANNELS)) reader (
    .clk(clk_evt), .rst_n(rst_evt_n), .release_valid(trigger_valid), .trigger_take(drain_take),
    .trigger_pending(released != taken), .release_tag,
    .waiting(output_waiting), .single_word(output_single_word), .write_pointer(output_write_pointer),
    .read_pointer(output_read_pointer), .read_enable(output_read_enable), .read_address(output_read_address),
    .read_data(output_read_data), .read_advance(output_read_advance),
    .hit_valid(word_valid), .hit_word(word), .hit_end(word_end), .hit_error(), .hit_ready(drain_ready),
    .single_error(), .double_error(), .tag_error(), .any_single_error(), .any_double_error()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk_evt) begin
    if (!rst_evt_n) begin
      released <= 0;
      taken    <= 0;
      draining <= 0;
    end else begin
      if (trigger_valid) released <= released + 1;
      if (drain_take) begin
        taken         <= taken + 1;
        draining      <= 1;
        drain_channel <= 0;
      end else if (draining && word_valid[drain_channel] && drain_ready[drain_channel] && word_end[drain_channel]) begin
        if (drain_channel == CHANNELS - 1) draining <= 0;
        else                               drain_channel <= drain_channel + 1;
      end
    end
  end

endmodule
