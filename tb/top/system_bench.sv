// tdc front end, back ends and event builder, wired as the top will wire them
module system_bench
  import bergamot_pkg::*;
#(
  parameter int CHANNELS      = NUM_CHANNELS,
  parameter int SAMPLE_COPIES = 8
) (
  // tdc domain
  input  logic                              clk_tdc,
  input  logic                              clk_bunch,
  input  logic                              rst_tdc_n,
  input  logic                              trigger_in,
  input  logic [7:0]                        epoch,
  input  logic [CHANNELS-1:0]               inject_toggle,
  output logic [31:0]                       count,
  output logic                              aligned,
  output logic                              phase_error,
  output logic [CHANNELS-1:0]               raw_valid,
  output logic [CHANNELS-1:0]               raw_ready,
  output logic [CHANNELS-1:0]               buffer_reset,
  output logic [CHANNELS-1:0][RAW_BITS-1:0] raw_word,
  output logic [15:0]                       lost_triggers,

  // evt domain
  input  logic                              clk_evt,
  input  logic                              rst_evt_n,
  input  logic [10:0]                       window_offset,
  input  logic [8:0]                        window_width,
  input  logic [3:0]                        early_margin,
  input  logic [3:0]                        late_margin,
  input  logic [CHANNELS-1:0]               active_bank,
  input  logic [CHANNELS-1:0]               table_request,
  input  logic [CHANNELS-1:0]               table_write,
  input  logic [CHANNELS-1:0][9:0]          table_address,
  input  logic [CHANNELS-1:0][11:0]         table_write_data,
  output logic [CHANNELS-1:0]               table_done,
  output logic [CHANNELS-1:0][11:0]         table_read_data,
  output logic [CHANNELS-1:0][1:0]          table_error,

  output logic                              ring_write_valid,
  input  logic                              ring_write_ready,
  output logic [63:0]                       ring_write_word,
  input  logic                              ring_write_idle,
  output logic                              ring_commit,
  input  logic [25:0]                       ring_free_bytes,
  output logic [31:0]                       dropped_events,
  output logic [15:0]                       retired_triggers,
  output logic                              dispatch_valid,
  output logic [31:0]                       dispatch_stamp,

  // reg domain: trigger count and retired events. With clk_reg left still
  // the count never runs and nothing is retired for unstamped triggers.
  input  logic                              clk_reg,
  input  logic                              rst_reg_por_n,
  input  logic [7:0]                        reg_epoch,
  output logic [31:0]                       trigger_count,
  output logic [15:0]                       settled_triggers
);

  // front end
  logic [COARSE_BITS-1:0] sample_count [SAMPLE_COPIES];
  logic [RAW_BITS-1:0]    channel_word [CHANNELS];

  coarse_counter #(.SAMPLE_COPIES(SAMPLE_COPIES)) counter (
    .clk            (clk_tdc),
    .rst_n          (rst_tdc_n),
    .bunch_reference(clk_bunch),
    .count          (count),
    .aligned        (aligned),
    .phase_error    (phase_error),
    .sample_count   (sample_count)
  );

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    tdc_channel #(.CHANNEL(channel)) front (
      .clk          (clk_tdc),
      .rst_n        (rst_tdc_n),
      .hit          (1'b0),
      .pulse        (1'b0),
      .inject_toggle(inject_toggle[channel]),
      .sample_count (sample_count[channel * SAMPLE_COPIES / CHANNELS]),
      .raw_valid    (raw_valid[channel]),
      .raw_word     (channel_word[channel]),
      .raw_ready    (raw_ready[channel]),
      .buffer_reset (buffer_reset[channel])
    );

`ifdef TB_PLANT_FLIP
    if (channel == 5) begin : g_plant
      assign raw_word[channel] = channel_word[channel] ^ RAW_BITS'(1 << 10);
    end else begin : g_clean
      assign raw_word[channel] = channel_word[channel];
    end
`else
    assign raw_word[channel] = channel_word[channel];
`endif
  end

  // back ends
  logic                              trigger_valid;
  logic [31:0]                       trigger_stamp;
  logic [7:0]                        trigger_epoch;
  logic [3:0]                        trigger_flags;
  logic [11:0]                       trigger_lost;
  logic                              trigger_ready;
  logic [CHANNELS-1:0]               hit_valid;
  logic [CHANNELS-1:0][63:0]         hit_word;
  logic [CHANNELS-1:0]               hit_end;
  logic [CHANNELS-1:0]               hit_error;
  logic [CHANNELS-1:0]               hit_ready;
  logic [CHANNELS-1:0]               calibration_valid;
  logic [CHANNELS-1:0][RAW_BITS-1:0] calibration_word;
  logic [15:0]                       counters [8];
  logic [CHANNELS-1:0]               single_seen;
  logic [CHANNELS-1:0]               double_seen;
  logic [CHANNELS-1:0][15:0]         dropped_windows;

  logic        retire_valid;
  logic [15:0] retire_count;
  logic [7:0]  retire_epoch;
  logic        retire_done;
  logic [15:0] issued_gray;
  logic        dispatch_idle;
  logic        dispatch_armed;

  trigger_settle settle (
    .clk_reg, .reg_por_rst_n (rst_reg_por_n), .trigger_raw (trigger_in),
    .tdc_request (!rst_tdc_n), .evt_request (!rst_evt_n), .reg_request (1'b0),
    .clock_epoch (reg_epoch), .trigger_count, .retired_count (settled_triggers),
    .clk_evt, .retire_valid, .retire_count, .retire_epoch, .retire_done,
    .issued_gray, .evt_idle (dispatch_idle), .evt_armed (dispatch_armed)
  );

  backend_array #(.CHANNELS(CHANNELS)) backends (
    .clk_tdc, .rst_tdc_n, .trigger_in, .coarse(count), .epoch,
    .raw_valid, .raw_word, .raw_ready, .buffer_reset, .lost_triggers,
    .clk_evt, .rst_evt_n,
    .window_offset, .window_width, .early_margin, .late_margin, .active_bank,
    .trigger_valid, .trigger_stamp, .trigger_epoch, .trigger_flags, .trigger_lost, .trigger_ready,
    .retire_valid, .retire_count, .retire_epoch, .retire_done, .issued_gray, .dispatch_idle, .dispatch_armed,
    .hit_valid, .hit_word, .hit_end, .hit_error, .hit_ready,
    .table_request, .table_write, .table_address, .table_write_data,
    .table_read_data, .table_error, .table_done,
    .building ('0), .building_bank ('0),
    .calibration_valid, .calibration_word, .calibration_ready('1),
    .retired_triggers,
    .trigger_single_errors(counters[0]), .trigger_double_errors(counters[1]),
    .buffer_single_errors(counters[2]), .buffer_double_errors(counters[3]),
    .table_single_errors(counters[4]), .table_double_errors(counters[5]),
    .output_single_errors(counters[6]), .output_double_errors(counters[7]),
    .single_seen, .double_seen, .dropped_windows
  );

  assign dispatch_valid = trigger_valid && trigger_ready;
  assign dispatch_stamp = trigger_stamp;

  // event builder
  logic [15:0] buffer_corrected;
  logic [15:0] buffer_uncorrectable;
  logic [63:0] builder_word;

`ifdef TB_PLANT_EVENT
  // planted fault: bit 32 of every hit word of channel 7 inverted between the builder and the ring
  assign ring_write_word = builder_word ^ ((builder_word[63:54] == {TAG_HIT, 6'd7}) ? 64'h1_0000_0000 : 64'h0);
`else
  assign ring_write_word = builder_word;
`endif

  event_builder #(.NUM_CHANNELS(CHANNELS)) builder (
    .clk(clk_evt), .rst_n(rst_evt_n),
    .trigger_valid, .trigger_stamp, .trigger_epoch, .trigger_flags, .trigger_lost, .trigger_ready,
    .hit_valid, .hit_word, .hit_end, .hit_error, .hit_ready,
    .ring_write_valid, .ring_write_ready, .ring_write_word(builder_word), .ring_write_idle, .ring_commit,
    .ring_free_bytes, .dropped_events, .buffer_corrected, .buffer_uncorrectable
  );

endmodule
