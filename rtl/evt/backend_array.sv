// Trigger path and the back ends of all channels
module backend_array
  import bergamot_pkg::*;
#(
  parameter int CHANNELS = NUM_CHANNELS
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
  output logic [CHANNELS-1:0]               buffer_reset,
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
  output logic [11:0]                       trigger_lost,
  input  logic                              trigger_ready,

  // retired events asked for by reg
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

  // table access
  input  logic [CHANNELS-1:0]               table_request,
  input  logic [CHANNELS-1:0]               table_write,
  input  logic [CHANNELS-1:0][9:0]          table_address,
  input  logic [CHANNELS-1:0][11:0]         table_write_data,
  output logic [CHANNELS-1:0][11:0]         table_read_data,
  output logic [CHANNELS-1:0][1:0]          table_error,
  output logic [CHANNELS-1:0]               table_done,
  input  logic [CHANNELS-1:0]               building,
  input  logic [CHANNELS-1:0]               building_bank,

  // calibration streams
  output logic [CHANNELS-1:0]               calibration_valid,
  output logic [CHANNELS-1:0][RAW_BITS-1:0] calibration_word,
  input  logic [CHANNELS-1:0]               calibration_ready,

  // evt counters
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

  // Trigger stamping and FIFO
  logic        stamp_valid;
  logic [51:0] stamp_data;
  logic        stamp_ready;
  logic        stamp_open;
  logic        fifo_valid;
  logic [51:0] fifo_data;
  logic        fifo_pop;
  logic        fifo_reset;
  logic        fifo_empty;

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

  // tdc time in evt
  logic        time_valid;
  logic [15:0] time_sync;

  coarse_crossing time_crossing (
    .clk_tdc, .rst_tdc_n, .coarse(coarse[15:0]),
    .clk_evt, .rst_evt_n, .time_valid, .time_sync
  );

  // Dispatch
  localparam int GROUP  = 4;
  localparam int GROUPS = (CHANNELS + GROUP - 1) / GROUP;

  logic                match_valid;
  logic [10:0]         match_window_start;
  logic [10:0]         match_window_low;
  logic [10:0]         match_window_high;
  logic [8:0]          match_width;
  logic                match_retire;
  logic [CHANNELS-1:0] match_ready;
  logic [GROUPS-1:0]   group_ready;
  logic [10:0]         horizon;

  trigger_dispatch #(.GROUPS(GROUPS)) dispatch (
    .clk(clk_evt), .rst_n(rst_evt_n),
    .fifo_valid(fifo_valid && !fifo_reset), .fifo_data, .fifo_pop, .fifo_empty,
    .time_valid, .time_sync,
    .window_offset, .window_width, .early_margin, .late_margin,
    .match_valid, .match_window_start, .match_window_low, .match_window_high, .match_width,
    .match_retire, .group_ready, .horizon,
    .trigger_valid, .trigger_stamp, .trigger_epoch, .trigger_flags, .trigger_lost, .trigger_ready,
    .retire_valid, .retire_count, .retire_epoch, .retire_done, .issued_gray,
    .idle(dispatch_idle), .armed(dispatch_armed),
    .retired_triggers
  );

  // Window of the current trigger for each group of four channels, its lookup
  // and its matchers: W, the window start, the widened window's first sample,
  // the sample past its end and the retire flag. They load in the cycle after
  // a release and hold until the next, so the dispatcher's values cross the
  // chip in a cycle of their own. We keep three copies and vote where they
  // are read, because one upset would otherwise change four channels' windows
  // for a whole trigger.
  //
  // Each group also registers the unit reset for its matchers, in step with
  // the dispatcher's own, the horizon and the AND of its matchers' ready
  // flags. The horizon copy lags by a cycle, which is safe: every value of the
  // horizon lies at or below the window start of each trigger still to come,
  // so the value of the cycle before does too.
  typedef struct packed {
    logic [8:0]  width;
    logic [10:0] start;
    logic [10:0] low;
    logic [10:0] high;
    logic        retire;
  } settings_t;

  logic [GROUPS-1:0]       group_rst_n;
  logic [GROUPS-1:0]       group_valid;
  logic [GROUPS-1:0][8:0]  group_width;
  logic [GROUPS-1:0][10:0] group_start;
  logic [GROUPS-1:0][10:0] group_low;
  logic [GROUPS-1:0][10:0] group_high;
  logic [GROUPS-1:0]       group_retire;
  logic [GROUPS-1:0][10:0] group_horizon;

  for (genvar group = 0; group < GROUPS; group++) begin : g_settings
    localparam int FIRST = group * GROUP;
    localparam int SIZE  = CHANNELS - FIRST < GROUP ? CHANNELS - FIRST : GROUP;

    settings_t [2:0] settings_copies;
    settings_t       voted;

    // Kept, or synthesis would merge the copies of all groups into one set
    // and the dispatcher's values would cross the chip again
    (* keep *) always_ff @(posedge clk_evt) begin
      if (match_valid)
        for (int copy = 0; copy < 3; copy++)
          settings_copies[copy] <= '{width: match_width, start: match_window_start, low: match_window_low,
                                     high: match_window_high, retire: match_retire};
    end

    // Reset and horizon, kept apart for the same reason
    (* keep *) always_ff @(posedge clk_evt) begin
      group_rst_n[group]   <= rst_evt_n;
      group_horizon[group] <= horizon;
    end

    always_ff @(posedge clk_evt) begin
      group_valid[group] <= group_rst_n[group] && match_valid;
      group_ready[group] <= &match_ready[FIRST +: SIZE];
    end

    assign voted = (settings_copies[0] & settings_copies[1]) | (settings_copies[0] & settings_copies[2]) |
                   (settings_copies[1] & settings_copies[2]);
    assign group_width[group]  = voted.width;
    assign group_start[group]  = voted.start;
    assign group_low[group]    = voted.low;
    assign group_high[group]   = voted.high;
    assign group_retire[group] = voted.retire;
  end

  // Channels
  logic [CHANNELS-1:0]               entry_valid;
  logic [CHANNELS-1:0][1:0]          entry_kind;
  logic [CHANNELS-1:0]               entry_bank;
  logic [CHANNELS-1:0][RAW_BITS-1:0] entry_word;
  logic [CHANNELS-1:0]               entry_ready;
  logic [CHANNELS-1:0]               buffer_single;
  logic [CHANNELS-1:0]               buffer_double;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    channel_backend backend (
      .clk_tdc, .rst_tdc_n,
      .raw_valid(raw_valid[channel]), .raw_word(raw_word[channel]), .raw_ready(raw_ready[channel]),
      .write_in_reset(buffer_reset[channel]),
      .clk_evt, .rst_evt_n, .matcher_rst_n(group_rst_n[channel / GROUP]),
      .window_low(group_low[channel / GROUP]), .window_high(group_high[channel / GROUP]),
      .active_bank(active_bank[channel]),
      .trigger_valid(group_valid[channel / GROUP]), .trigger_window_start(group_start[channel / GROUP]),
      .trigger_retire(group_retire[channel / GROUP]), .trigger_ready(match_ready[channel]),
      .horizon(group_horizon[channel / GROUP]),
      .entry_valid(entry_valid[channel]), .entry_kind(entry_kind[channel]),
      .entry_bank(entry_bank[channel]), .entry_word(entry_word[channel]),
      .entry_ready(entry_ready[channel]),
      .calibration_valid(calibration_valid[channel]), .calibration_word(calibration_word[channel]),
      .calibration_ready(calibration_ready[channel]),
      .buffer_single_error(buffer_single[channel]), .buffer_double_error(buffer_double[channel]),
      .dropped_windows(dropped_windows[channel])
    );
  end

  // Lookups and output buffers, one of each for every four channels, and one
  // reader for all buffers. A count that is not a multiple of four leaves a
  // smaller last group.
  logic [CHANNELS-1:0] table_single;
  logic [CHANNELS-1:0] table_double;
  logic [CHANNELS-1:0] output_single;
  logic [CHANNELS-1:0] output_double;
  logic [CHANNELS-1:0] output_tag;
  logic                output_any_single;
  logic                output_any_double;

  logic [7:0]                release_tag;
  logic [CHANNELS-1:0]       output_waiting;
  logic [CHANNELS-1:0]       output_single_word;
  logic [CHANNELS-1:0][7:0]  output_write_pointer;
  logic [CHANNELS-1:0][7:0]  output_read_pointer;
  logic [GROUPS-1:0]         output_read_enable;
  logic [8:0]                output_read_address;
  logic [GROUPS-1:0][71:0]   output_read_data;
  logic [CHANNELS-1:0]       output_read_advance;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST = group * GROUP;
    localparam int SIZE  = CHANNELS - FIRST < GROUP ? CHANNELS - FIRST : GROUP;

    logic [SIZE-1:0] room;
    logic            write_valid;
    logic [1:0]      write_channel;
    logic [1:0]      write_kind;
    logic [53:0]     write_word;

    shared_lookup #(.CHANNELS(SIZE)) lookup (
      .clk(clk_evt), .rst_n(rst_evt_n), .window_width(group_width[group]),
      .entry_valid(entry_valid[FIRST +: SIZE]), .entry_kind(entry_kind[FIRST +: SIZE]),
      .entry_bank(entry_bank[FIRST +: SIZE]), .entry_word(entry_word[FIRST +: SIZE]),
      .entry_ready(entry_ready[FIRST +: SIZE]),
      .room, .write_valid, .write_channel, .write_kind, .write_word,
      .table_request(table_request[FIRST +: SIZE]), .table_write(table_write[FIRST +: SIZE]),
      .table_address(table_address[FIRST +: SIZE]),
      .table_write_data(table_write_data[FIRST +: SIZE]),
      .table_read_data(table_read_data[FIRST +: SIZE]), .table_error(table_error[FIRST +: SIZE]),
      .table_done(table_done[FIRST +: SIZE]),
      .building(building[FIRST +: SIZE]), .building_bank(building_bank[FIRST +: SIZE]),
      .single_error(table_single[FIRST +: SIZE]), .double_error(table_double[FIRST +: SIZE])
    );

    output_buffer #(.CHANNELS(SIZE)) buffer (
      .clk(clk_evt), .rst_n(rst_evt_n),
      .release_valid(match_valid), .release_tag,
      .write_valid, .write_channel, .write_kind, .write_word, .room,
      .waiting(output_waiting[FIRST +: SIZE]), .single_word(output_single_word[FIRST +: SIZE]),
      .write_pointer(output_write_pointer[FIRST +: SIZE]), .read_pointer(output_read_pointer[FIRST +: SIZE]),
      .read_enable(output_read_enable[group]), .read_address(output_read_address),
      .read_data(output_read_data[group]), .read_advance(output_read_advance[FIRST +: SIZE])
    );
  end

  output_reader #(.CHANNELS(CHANNELS)) reader (
    .clk(clk_evt), .rst_n(rst_evt_n),
    .release_valid(match_valid), .trigger_take(trigger_valid && trigger_ready), .trigger_pending(trigger_valid),
    .release_tag,
    .waiting(output_waiting), .single_word(output_single_word),
    .write_pointer(output_write_pointer), .read_pointer(output_read_pointer),
    .read_enable(output_read_enable), .read_address(output_read_address), .read_data(output_read_data),
    .read_advance(output_read_advance),
    .hit_valid, .hit_word, .hit_end, .hit_error, .hit_ready,
    .single_error(output_single), .double_error(output_double), .tag_error(output_tag),
    .any_single_error(output_any_single), .any_double_error(output_any_double)
  );

  // Error counts. Each kind of RAM has one pair of counters for all channels.
  // The latency-buffer counters add the number of errors seen in a cycle. A
  // lookup flags one channel of its group a cycle, so the table counters add
  // one flag for each group, and the reader flags one word a cycle, so the
  // output counters take its word flags. Both rules are asserted in
  // simulation. The reader's flags come straight from the builder's decision,
  // so they are registered twice before the counters. An output word out of
  // step with its event counts as uncorrectable.
  localparam int SUM_BITS   = $clog2(CHANNELS + 1);
  localparam int GROUP_BITS = $clog2(GROUPS + 1);

  function automatic logic [SUM_BITS-1:0] ones(logic [CHANNELS-1:0] bits);
    ones = '0;
    for (int c = 0; c < CHANNELS; c++) ones += SUM_BITS'(bits[c]);
  endfunction

  function automatic logic [GROUP_BITS-1:0] groups_flagged(logic [CHANNELS-1:0] bits);
    logic [GROUPS*GROUP-1:0] padded = (GROUPS * GROUP)'(bits);
    groups_flagged = '0;
    for (int g = 0; g < GROUPS; g++) groups_flagged += GROUP_BITS'(|padded[g * GROUP +: GROUP]);
  endfunction

  function automatic logic [15:0] saturated(logic [15:0] count, logic [SUM_BITS-1:0] sum);
    logic [16:0] total = 17'(count) + 17'(sum);
    return total[16] ? 16'hFFFF : total[15:0];
  endfunction

  function automatic logic [15:0] counted(logic [15:0] count, logic flag);
    return flag && count != 16'hFFFF ? count + 16'd1 : count;
  endfunction

  /* verilator lint_off PROCASSINIT */
  logic                       counter_rst_n = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [CHANNELS-1:0]        output_single_stage;
  logic [CHANNELS-1:0]        output_double_stage;
  logic                       output_any_single_stage;
  logic                       output_any_double_stage;
  logic                       output_single_flag;
  logic                       output_double_flag;
  logic [1:0][SUM_BITS-1:0]   buffer_sum;
  logic [1:0][GROUP_BITS-1:0] table_sum;

  (* keep *) always_ff @(posedge clk_evt) counter_rst_n <= rst_evt_n;

  always_ff @(posedge clk_evt) begin
    if (!counter_rst_n) begin
      output_single_stage     <= '0;
      output_double_stage     <= '0;
      output_any_single_stage <= 1'b0;
      output_any_double_stage <= 1'b0;
      output_single_flag      <= 1'b0;
      output_double_flag      <= 1'b0;
      buffer_sum              <= '0;
      table_sum               <= '0;
      buffer_single_errors    <= '0;
      buffer_double_errors    <= '0;
      table_single_errors     <= '0;
      table_double_errors     <= '0;
      output_single_errors    <= '0;
      output_double_errors    <= '0;
      single_seen             <= '0;
      double_seen             <= '0;
    end else begin
      output_single_stage     <= output_single;
      output_double_stage     <= output_double | output_tag;
      output_any_single_stage <= output_any_single;
      output_any_double_stage <= output_any_double;
      output_single_flag      <= output_any_single_stage;
      output_double_flag      <= output_any_double_stage;
      buffer_sum              <= {ones(buffer_double), ones(buffer_single)};
      table_sum               <= {groups_flagged(table_double), groups_flagged(table_single)};
      buffer_single_errors    <= saturated(buffer_single_errors, buffer_sum[0]);
      buffer_double_errors    <= saturated(buffer_double_errors, buffer_sum[1]);
      table_single_errors     <= saturated(table_single_errors, SUM_BITS'(table_sum[0]));
      table_double_errors     <= saturated(table_double_errors, SUM_BITS'(table_sum[1]));
      output_single_errors    <= counted(output_single_errors, output_single_flag);
      output_double_errors    <= counted(output_double_errors, output_double_flag);
      single_seen             <= single_seen | buffer_single | table_single | output_single_stage;
      double_seen             <= double_seen | buffer_double | table_double | output_double_stage;
    end
  end

`ifndef SYNTHESIS
  logic [GROUPS*GROUP-1:0] table_single_padded;
  logic [GROUPS*GROUP-1:0] table_double_padded;

  assign table_single_padded = (GROUPS * GROUP)'(table_single);
  assign table_double_padded = (GROUPS * GROUP)'(table_double);

  always_ff @(posedge clk_evt) begin
    if (counter_rst_n) begin
      assert (output_any_single == |output_single && output_any_double == |(output_double | output_tag))
        else $error("backend_array: the reader's word flags differ from its channel flags");
      for (int g = 0; g < GROUPS; g++)
        assert ($onehot0(table_single_padded[g * GROUP +: GROUP]) && $onehot0(table_double_padded[g * GROUP +: GROUP]))
          else $error("backend_array: lookup %0d flags two channels in one cycle", g);
    end
  end
`endif

endmodule
