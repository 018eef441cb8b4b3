// bergamot-tdc top level
//
// The top holds the pads, the PLLs, the domain resets and the register block, and
// connects the units: the tdc channels with their coarse counter, the back ends, the
// pulser and the code-density engines, the event builder with the SDRAM ring, and the
// link. Every LVDS pair is one port on its positive pin, and the pin plan gives it
// IO_TYPE=LVDS so the tools place the complement.
module bergamot_top #(
  parameter int CHANNELS         = bergamot_pkg::NUM_CHANNELS,
  parameter int COPIES           = 3,
  parameter int PHY_RESET_CYCLES = 1 << 19,
  parameter int CONFIRM_CYCLES   = 1 << 23
) (
  // LVDS inputs
  input  logic [CHANNELS-1:0] hit_p,
  input  logic                machine_clock_p,
  input  logic                trigger_p,

  // 25 MHz oscillator
  input  logic                oscillator,

  // SDRAM
  output logic                sdram_clk,
  output logic                sdram_cke,
  output logic                sdram_cs_n,
  output logic                sdram_ras_n,
  output logic                sdram_cas_n,
  output logic                sdram_we_n,
  output logic [1:0]          sdram_ba,
  output logic [12:0]         sdram_a,
  output logic [1:0]          sdram_dqm,
  inout  wire  [15:0]         sdram_dq,

  // RGMII and PHY management
  output logic                rgmii_txc,
  output logic                rgmii_tx_ctl,
  output logic [3:0]          rgmii_txd,
  input  logic                rgmii_rxc,
  input  logic                rgmii_rx_ctl,
  input  logic [3:0]          rgmii_rxd,
  output logic                phy_mdc,
  inout  wire                 phy_mdio,
  output logic                phy_reset_n
);

  import top_pkg::*;

  // Clocks
  // The coarse counter takes tdc_rst_n as a synchronous reset and the unit reset
  // below takes it as an asynchronous one. Both are safe because reset_sync releases
  // it on a tdc edge.
  /* verilator lint_off SYNCASYNCNET */
  logic tdc_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic evt_rst_n, reg_rst_n, tx_rst_n, rx_rst_n, pulser_rst_n;
  logic clk_tdc, clk_bunch, clk_evt, clk_reg, clk_tx, clk_tx90, clk_pulser, clk_rx;
  logic tdc_lock, system_lock, transmit_lock, machine_toggle;
  logic [2:0] phase_step_enable, phase_step_direction, pulser_enable;
  logic [17:0] pulser_base;
  logic [4:0]  pulser_random;
  logic [1:0] pll_phase_select;
  logic pll_phase_direction, pll_phase_step, pll_phase_load;

  clocks clocks (
    .machine_clock (machine_clock_p),
    .oscillator,
    .rgmii_rxc,
    .clk_tdc, .clk_bunch, .clk_evt, .clk_reg, .clk_tx, .clk_tx90, .clk_pulser, .clk_rx,
    .tdc_lock, .system_lock, .transmit_lock, .machine_toggle,
    .phase_select (pll_phase_select), .phase_step_direction (pll_phase_direction),
    .phase_step (pll_phase_step), .phase_load (pll_phase_load)
  );

  // Resets
  logic reg_por_rst_n;
  logic [DOMAINS-1:0] reset_request;
  logic [DOMAINS-1:0] soft_hold, soft_data;
  logic soft_write;
  logic [7:0] loss_threshold, return_threshold;
  logic [19:0] settle_cycles;
  logic machine_clock_lost, tdc_held;
  logic [7:0] clock_epoch, window_edges;
  logic [15:0] loss_count, lost_triggers;
  logic [31:0] trigger_count;
  logic [15:0] settled_triggers;
  logic        retire_valid, retire_done, dispatch_idle, dispatch_armed;
  logic [15:0] retire_count, issued_gray;
  logic [7:0]  retire_epoch;

  reset_control reset_control (
    .clk_reg, .system_lock, .tdc_lock, .transmit_lock, .machine_toggle,
    .trigger_raw (trigger_p),
    .soft_write, .soft_data, .soft_hold,
    .loss_threshold, .return_threshold, .settle_cycles,
    .machine_clock_lost, .tdc_held, .clock_epoch, .loss_count, .lost_triggers, .window_edges,
    .trigger_count, .settled_triggers,
    .retire_valid, .retire_count, .retire_epoch, .retire_done, .issued_gray, .dispatch_idle, .dispatch_armed,
    .reg_por_rst_n, .reset_request,
    .clk_tdc, .clk_evt, .clk_tx, .clk_rx, .clk_pulser,
    .tdc_rst_n, .evt_rst_n, .reg_rst_n, .tx_rst_n, .rx_rst_n, .pulser_rst_n
  );

  // Register bus, driven by the link's register master
  logic        bus_request;
  logic        bus_write;
  logic [23:0] bus_address;
  logic [31:0] bus_write_data;
  logic [31:0] bus_read_data;
  logic        bus_done;
  logic        request_taken;
  logic [1:0]  bus_status;

  // Working configuration in the unit domains
  logic [7:0]  tdc_epoch;
  logic        tdc_config_valid;
  logic [10:0] match_offset;
  logic [8:0]  match_width;
  logic [3:0]  match_early, match_late;
  logic [CHANNELS-1:0] active_bank;
  logic        evt_config_valid;
  logic [47:0] tx_mac, rx_mac;
  logic [31:0] tx_ip, rx_ip;
  logic        tx_config_valid, rx_config_valid;

  logic [15:0][31:0] tdc_status;
  logic [63:0][31:0] evt_status;
  logic [15:0][31:0] tx_status;
  logic [15:0][31:0] rx_status;

  logic        table_request, table_write;
  logic [5:0]  table_channel;
  logic [9:0]  table_address;
  logic [11:0] table_write_data;
  logic [11:0] table_read_data;
  logic [1:0]  table_error;
  logic        table_done;
  logic [4:0]  m_log2;
  logic        swap_valid, swap_bank, swap_ready;
  logic [4:0]  swap_channel;

  logic        mdio_out, mdio_enable;
  logic [47:0] net_mac;
  logic [31:0] net_ip;
  logic [15:0][31:0] link_status;

  registers #(
    .CHANNELS         (CHANNELS),
    .COPIES           (COPIES),
    .PHY_RESET_CYCLES (PHY_RESET_CYCLES),
    .CONFIRM_CYCLES   (CONFIRM_CYCLES)
  ) registers (
    .clk_reg, .reg_rst_n, .reg_por_rst_n, .reset_request,
    .bus_request, .bus_write, .bus_address, .bus_write_data, .bus_read_data, .bus_done, .bus_status,
    .system_lock, .tdc_lock, .transmit_lock, .machine_clock_lost, .tdc_held, .clock_epoch,
    .loss_count, .lost_triggers, .window_edges, .trigger_count, .settled_triggers,
    .soft_hold, .soft_write, .soft_data, .loss_threshold, .return_threshold, .settle_cycles,
    .phase_step_enable, .phase_step_direction, .pulser_enable, .pulser_base, .pulser_random,
    .phy_reset_n, .mdc (phy_mdc), .mdio_out, .mdio_enable, .mdio_in (phy_mdio), .request_taken,
    .clk_tdc, .tdc_rst_n, .tdc_epoch, .tdc_config_valid, .tdc_status,
    .clk_evt, .evt_rst_n, .match_offset, .match_width, .match_early, .match_late, .active_bank,
    .evt_config_valid, .evt_status,
    .table_request, .table_write, .table_channel, .table_address, .table_write_data,
    .table_read_data, .table_error, .table_done,
    .m_log2, .swap_valid, .swap_channel ({1'b0, swap_channel}), .swap_bank, .swap_ready,
    .clk_tx, .tx_rst_n, .tx_mac, .tx_ip, .tx_config_valid, .tx_status,
    .clk_rx, .rx_rst_n, .rx_mac, .rx_ip, .rx_config_valid, .rx_status,
    .net_mac, .net_ip, .link_status
  );

  assign phy_mdio = mdio_enable ? mdio_out : 1'bz;

  // Unit resets. The tdc units stay in reset until the coarse count is aligned and
  // the tdc working copy (the clock epoch) has arrived, and the evt units until their
  // working copies have arrived, so nothing is stamped or matched with stale values.
  // Only the release waits. Once out, a unit goes back into reset with its domain
  // only, whatever the working copies do.
  logic coarse_aligned;
  logic tdc_unit_rst_n;
  // Low from configuration. The never-reset stream epoch and destination load
  // at every evt edge, so the sender must be held from the first edge on,
  // before evt_rst_n has reached this flop.
  /* verilator lint_off PROCASSINIT */
  logic evt_unit_rst_n = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_tdc or negedge tdc_rst_n) begin
    if (!tdc_rst_n)                              tdc_unit_rst_n <= 1'b0;
    else if (coarse_aligned && tdc_config_valid) tdc_unit_rst_n <= 1'b1;
  end

  always_ff @(posedge clk_evt or negedge evt_rst_n) begin
    if (!evt_rst_n)            evt_unit_rst_n <= 1'b0;
    else if (evt_config_valid) evt_unit_rst_n <= 1'b1;
  end

  // Coarse count, one sample-index copy per four channels
  localparam int GROUPS = (CHANNELS + 3) / 4;

  logic [31:0] coarse_count;
  logic        phase_error;
  logic [bergamot_pkg::COARSE_BITS-1:0] sample_count [GROUPS];

  coarse_counter #(.SAMPLE_COPIES(GROUPS)) coarse (
    .clk             (clk_tdc),
    .rst_n           (tdc_rst_n),
    .bunch_reference (clk_bunch),
    .count           (coarse_count),
    .aligned         (coarse_aligned),
    .phase_error,
    .sample_count
  );

  // Channel resets, one register per group to keep the fan-out down
  logic [GROUPS-1:0] group_rst_n;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    (* keep *) always_ff @(posedge clk_tdc) group_rst_n[group] <= tdc_unit_rst_n;
  end

  // Pulser, one line and one injection toggle for each of the 32 lanes of the
  // engines. Lane 8e + i is line i of engine e and serves channel 8e + i. A channel
  // beyond the lanes gets no pulse, and a lane without a channel stays idle.
  localparam int ENGINES = 4;
  localparam int LANES   = 8 * ENGINES;

  logic [LANES-1:0]          lane_pulse;
  logic [LANES-1:0]          lane_toggle;
  logic [CHANNELS-1:0]       pulse;
  logic [CHANNELS-1:0]       inject_toggle;
  logic [ENGINES-1:0][2:0]   gate_channel;
  logic [ENGINES-1:0]        gate_enable;
  logic [ENGINES-1:0]        burst_active;

  // The reg side of the pulser's interval crossing is reset with the pulser
  // domain and not with reg, so that the crossing is reset as a unit and a
  // reg reset leaves the pulser's interval alone.
  logic pulser_source_rst_n;

  reset_sync pulser_source_sync (
    .clk (clk_reg), .arst_n (!reset_request[DOMAIN_PULSER]), .rst_n (pulser_source_rst_n)
  );

  pulser #(.ENGINES(ENGINES)) pulser (
    .clk_pulser, .pulser_rst_n,
    .clk_evt, .evt_rst_n (evt_unit_rst_n),
    .gate_channel, .gate_enable, .burst_active,
    .clk_reg, .reg_rst_n (pulser_source_rst_n), .histogram_base (pulser_base), .histogram_random (pulser_random),
    .enable (pulser_enable),
    .phase_enable (phase_step_enable), .phase_direction (phase_step_direction),
    .pulse (lane_pulse), .inject_toggle (lane_toggle),
    .phase_select (pll_phase_select), .phase_step_direction (pll_phase_direction),
    .phase_step (pll_phase_step), .phase_load (pll_phase_load)
  );

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_pulse
    if (channel < LANES) begin : g_lane
      assign pulse[channel]         = lane_pulse[channel];
      assign inject_toggle[channel] = lane_toggle[channel];
    end else begin : g_none
      assign pulse[channel]         = 1'b0;
      assign inject_toggle[channel] = 1'b0;
    end
  end

  // Channels
  logic [CHANNELS-1:0]                            raw_valid;
  logic [CHANNELS-1:0][bergamot_pkg::RAW_BITS-1:0] raw_word;
  logic [CHANNELS-1:0]                            raw_ready;
  logic [CHANNELS-1:0]                            buffer_reset;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    tdc_channel #(.CHANNEL(channel)) front (
      .clk           (clk_tdc),
      .rst_n         (group_rst_n[channel / 4]),
      .hit           (hit_p[channel]),
      .pulse         (pulse[channel]),
      .inject_toggle (inject_toggle[channel]),
      .sample_count  (sample_count[channel / 4]),
      .raw_valid     (raw_valid[channel]),
      .raw_word      (raw_word[channel]),
      .raw_ready     (raw_ready[channel]),
      .buffer_reset  (buffer_reset[channel])
    );
  end

  // Table port owner. The register port and the engines each hold one access until
  // its table_done. When both ask in the same cycle the register port goes first,
  // and an access keeps the port until it ends, so the other waits for at most one
  // access.
  logic        engine_table_request;
  logic [4:0]  engine_table_channel;
  logic [9:0]  engine_table_address;
  logic [11:0] engine_table_write_data;
  logic        engine_table_done;
  logic        register_owner, engine_owner;
  logic        register_granted, engine_granted;
  logic        port_request, port_write;
  logic [5:0]  port_channel;
  logic [9:0]  port_address;
  logic [11:0] port_write_data;
  logic        port_done;

  assign register_granted = register_owner || (!engine_owner && table_request);
  assign engine_granted   = engine_owner || (!register_owner && !table_request && engine_table_request);

  assign port_request    = register_granted ? table_request : engine_granted;
  assign port_write      = register_granted ? table_write : 1'b1;
  assign port_channel    = register_granted ? table_channel : {1'b0, engine_table_channel};
  assign port_address    = register_granted ? table_address : engine_table_address;
  assign port_write_data = register_granted ? table_write_data : engine_table_write_data;

  always_ff @(posedge clk_evt or negedge evt_unit_rst_n) begin
    if (!evt_unit_rst_n) begin
      register_owner <= 1'b0;
      engine_owner   <= 1'b0;
    end else begin
      register_owner <= register_granted && !port_done;
      engine_owner   <= engine_granted && !port_done;
    end
  end

  assign table_done        = port_done && register_granted;
  assign engine_table_done = port_done && engine_granted;

  // The request is held for the addressed channel until its lookup answers, but
  // only once the back ends are out of reset, because the table RAM would take a
  // write even while they are held.
  logic                      table_previous;
  logic                      table_outside;
  logic [CHANNELS-1:0]       channel_table_request;
  logic [CHANNELS-1:0][11:0] channel_table_read_data;
  logic [CHANNELS-1:0][1:0]  channel_table_error;
  logic [CHANNELS-1:0]       channel_table_done;
  logic [$clog2(CHANNELS)-1:0] table_index;

  assign table_outside = 32'(port_channel) >= CHANNELS;
  assign table_index   = port_channel[$clog2(CHANNELS)-1:0];

  always_comb begin
    channel_table_request = '0;
    if (!table_outside) channel_table_request[table_index] = port_request && evt_unit_rst_n;
  end

  always_ff @(posedge clk_evt or negedge evt_unit_rst_n) begin
    if (!evt_unit_rst_n) table_previous <= 1'b0;
    else                 table_previous <= port_request && !port_done;
  end

  // Only the addressed channel answers, so its table_done selects its data
  // instead of a mux on the channel number. A channel that does not exist
  // answers at once and reads zero.
  always_comb begin
    port_done       = table_outside && port_request && !table_previous && evt_unit_rst_n;
    table_read_data = '0;
    table_error     = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      port_done       |= channel_table_done[channel];
      table_read_data |= channel_table_read_data[channel] & {12{channel_table_done[channel]}};
      table_error     |= channel_table_error[channel] & {2{channel_table_done[channel]}};
    end
  end

  // Shadow banks being built, which the scrubbers leave alone. The engine picks
  // the bank from active_bank in the cycle before it raises finished, and a
  // built table ends with its swap.
  localparam logic [2:0] STATUS_BUILT = 3'd1;

  logic [CHANNELS-1:0] building;
  logic [CHANNELS-1:0] building_bank;
  logic [CHANNELS-1:0] bank_before;
  logic [CHANNELS-1:0] calibrated;
  logic                engine_finished;
  logic [4:0]          finished_channel;
  logic [2:0]          finished_status;

  always_ff @(posedge clk_evt) bank_before <= active_bank;

  always_ff @(posedge clk_evt or negedge evt_unit_rst_n) begin
    if (!evt_unit_rst_n) begin
      building      <= '0;
      building_bank <= '0;
      calibrated    <= '0;
    end else begin
      for (int channel = 0; channel < CHANNELS && channel < LANES; channel++) begin
        if (engine_finished && finished_status == STATUS_BUILT && finished_channel == 5'(channel)) begin
          building[channel]      <= 1'b1;
          building_bank[channel] <= !bank_before[channel];
        end else if (swap_valid && swap_ready && swap_channel == 5'(channel)) begin
          building[channel]   <= 1'b0;
          calibrated[channel] <= 1'b1;
        end
      end
    end
  end

  // Back ends and trigger path
  logic        trigger_valid, trigger_ready;
  logic [31:0] trigger_stamp;
  logic [7:0]  trigger_epoch;
  logic [3:0]  trigger_flags;
  logic [11:0] trigger_lost;
  logic [CHANNELS-1:0]       hit_valid, hit_end, hit_error, hit_ready;
  logic [CHANNELS-1:0][63:0] hit_word;
  logic [CHANNELS-1:0]       calibration_valid;
  logic [CHANNELS-1:0][bergamot_pkg::RAW_BITS-1:0] calibration_word;
  logic [CHANNELS-1:0]       calibration_ready;
  logic [15:0] tdc_lost_triggers;
  logic [15:0] retired_triggers, trigger_single_errors, trigger_double_errors;
  logic [15:0] buffer_single_errors, buffer_double_errors;
  logic [15:0] table_single_errors, table_double_errors;
  logic [15:0] output_single_errors, output_double_errors;
  logic [CHANNELS-1:0] single_seen, double_seen;
  logic [CHANNELS-1:0][15:0] dropped_windows;

  backend_array #(.CHANNELS(CHANNELS)) backend (
    .clk_tdc, .rst_tdc_n (tdc_unit_rst_n),
    .trigger_in (trigger_p), .coarse (coarse_count), .epoch (tdc_epoch),
    .raw_valid, .raw_word, .raw_ready, .buffer_reset,
    .lost_triggers (tdc_lost_triggers),
    .clk_evt, .rst_evt_n (evt_unit_rst_n),
    .window_offset (match_offset), .window_width (match_width),
    .early_margin (match_early), .late_margin (match_late),
    .active_bank,
    .trigger_valid, .trigger_stamp, .trigger_epoch, .trigger_flags, .trigger_lost, .trigger_ready,
    .retire_valid, .retire_count, .retire_epoch, .retire_done, .issued_gray, .dispatch_idle, .dispatch_armed,
    .hit_valid, .hit_word, .hit_end, .hit_error, .hit_ready,
    .table_request (channel_table_request),
    .table_write ({CHANNELS{port_write}}),
    .table_address ({CHANNELS{port_address}}),
    .table_write_data ({CHANNELS{port_write_data}}),
    .table_read_data (channel_table_read_data),
    .table_error (channel_table_error),
    .table_done (channel_table_done),
    .building, .building_bank,
    .calibration_valid, .calibration_word, .calibration_ready,
    .retired_triggers, .trigger_single_errors, .trigger_double_errors,
    .buffer_single_errors, .buffer_double_errors,
    .table_single_errors, .table_double_errors,
    .output_single_errors, .output_double_errors,
    .single_seen, .double_seen,
    .dropped_windows
  );

  // Code-density engines, four on one sequencer
  logic [LANES-1:0]                               lane_valid;
  logic [LANES-1:0][bergamot_pkg::RAW_BITS-1:0]   lane_word;
  logic [LANES-1:0]                               lane_ready;
  logic [LANES-1:0]                               lane_bank;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_stream
    if (lane < CHANNELS) begin : g_channel
      assign lane_valid[lane]        = calibration_valid[lane];
      assign lane_word[lane]         = calibration_word[lane];
      assign lane_bank[lane]         = active_bank[lane];
      assign calibration_ready[lane] = lane_ready[lane];
    end else begin : g_none
      assign lane_valid[lane] = 1'b0;
      assign lane_word[lane]  = '0;
      assign lane_bank[lane]  = 1'b0;
    end
  end

  for (genvar channel = LANES; channel < CHANNELS; channel++) begin : g_drained
    assign calibration_ready[channel] = 1'b1;
  end

  logic       judged;
  logic [2:0] judged_verdict;
  logic       engine_single_error, engine_double_error;
  logic [4:0] unused_judged_channel;
  logic       unused_finished_falling;
  logic [7:0] unused_finished_code, unused_finished_low_codes;

  density_engine #(.ENGINES(ENGINES)) engines (
    .clk (clk_evt), .rst_n (evt_unit_rst_n),
    .m_log2,
    .calibration_valid (lane_valid), .calibration_word (lane_word), .calibration_ready (lane_ready),
    .active_bank (lane_bank), .burst_active,
    .gate_channel, .gate_enable,
    .table_request (engine_table_request), .table_channel (engine_table_channel),
    .table_address (engine_table_address), .table_write_data (engine_table_write_data),
    .table_done (engine_table_done),
    .swap_valid, .swap_channel, .swap_bank, .swap_ready,
    .judged, .judged_channel (unused_judged_channel), .judged_verdict,
    .finished (engine_finished), .finished_channel, .finished_status,
    .finished_falling (unused_finished_falling), .finished_code (unused_finished_code),
    .finished_low_codes (unused_finished_low_codes),
    .single_error (engine_single_error), .double_error (engine_double_error)
  );

  // Engine counters
  logic [15:0] judged_count, accepted_count, finished_count, built_count;
  logic [15:0] engine_single_count, engine_double_count;

  function automatic logic [15:0] counted(logic [15:0] count, logic event_seen);
    return count + 16'(event_seen && count != 16'hFFFF);
  endfunction

  always_ff @(posedge clk_evt or negedge evt_unit_rst_n) begin
    if (!evt_unit_rst_n) begin
      judged_count        <= '0;
      accepted_count      <= '0;
      finished_count      <= '0;
      built_count         <= '0;
      engine_single_count <= '0;
      engine_double_count <= '0;
    end else begin
      judged_count        <= counted(judged_count, judged);
      accepted_count      <= counted(accepted_count, judged && judged_verdict == 3'd0);
      finished_count      <= counted(finished_count, engine_finished);
      built_count         <= counted(built_count, engine_finished && finished_status == STATUS_BUILT);
      engine_single_count <= counted(engine_single_count, engine_single_error);
      engine_double_count <= counted(engine_double_count, engine_double_error);
    end
  end

  // Event builder
  logic        ring_write_valid, ring_write_ready, ring_write_idle, ring_commit;
  logic [63:0] ring_write_word;
  logic [25:0] ring_free_bytes;
  logic [31:0] dropped_events;
  logic [15:0] builder_corrected, builder_uncorrectable;

  event_builder #(.NUM_CHANNELS(CHANNELS)) builder (
    .clk (clk_evt), .rst_n (evt_unit_rst_n),
    .trigger_valid, .trigger_stamp, .trigger_epoch, .trigger_flags, .trigger_lost, .trigger_ready,
    .hit_valid, .hit_word, .hit_end, .hit_error, .hit_ready,
    .ring_write_valid, .ring_write_ready, .ring_write_word, .ring_write_idle, .ring_commit,
    .ring_free_bytes,
    .dropped_events,
    .buffer_corrected (builder_corrected),
    .buffer_uncorrectable (builder_uncorrectable)
  );

  // SDRAM ring
  logic [31:0] write_offset, ack_offset, read_request_offset;
  logic        ack_valid, read_request_valid, read_request_ready;
  logic [8:0]  read_request_words;
  logic        read_valid, read_last;
  logic [63:0] read_word;
  logic        sdram_ready;
  logic [31:0] acked_offset, send_offset;
  logic [15:0] ack_refused_count, read_range_errors;
  logic [15:0] sdram_dq_out;
  logic        sdram_dq_oe;

  event_ring ring (
    .clk (clk_evt), .rst_n (evt_unit_rst_n),
    .write_valid (ring_write_valid), .write_ready (ring_write_ready),
    .write_word (ring_write_word), .write_idle (ring_write_idle),
    .commit (ring_commit), .free_bytes (ring_free_bytes),
    .write_offset, .ack_valid, .ack_offset,
    .read_request_valid, .read_request_offset, .read_request_words, .read_request_ready,
    .read_valid, .read_word, .read_last,
    .sdram_ready, .acked_offset, .send_offset, .ack_refused_count, .read_range_errors,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq_out, .sdram_dq_oe,
    .sdram_dq_in (sdram_dq)
  );

  assign sdram_dq = sdram_dq_oe ? sdram_dq_out : 'z;

  // Link. MDIO and the PHY reset pin are served by the register block, so the
  // link's own management port is left idle and its outputs open.
  logic [15:0] rx_good, rx_bad, rx_ignored, link_errors, rx_overflows;
  logic [15:0] tx_frames, tx_aborts, stream_errors;
  logic [7:0]  stream_epoch;
  logic [15:0] register_dropped, register_executed;

  /* verilator lint_off PINCONNECTEMPTY */
  net_top network (
    .rx_clk (clk_rx), .rx_rst_n,
    .tx_clk (clk_tx), .tx_clk_shifted (clk_tx90), .tx_rst_n,
    .reg_clk (clk_reg), .reg_rst_n,
    .evt_clk (clk_evt), .evt_rst_n (evt_unit_rst_n),
    .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txd, .rgmii_tx_ctl, .rgmii_txc,
    .mdc (), .mdio_out (), .mdio_enable (), .mdio_in (1'b1), .phy_reset_n (),
    .rx_mac, .rx_ip, .rx_config_valid, .tx_mac, .tx_ip, .tx_config_valid,
    .config_rate (net_pkg::DEFAULT_RATE),
    .config_packet_words (net_pkg::DEFAULT_PACKET_WORDS),
    .config_phy_reset (1'b0),
    .mdio_command_valid (1'b0), .mdio_command_read (1'b0), .mdio_command_phy ('0),
    .mdio_command_register ('0), .mdio_command_data ('0),
    .mdio_busy (), .mdio_done (), .mdio_read_data (),
    .bus_request, .bus_write, .bus_address, .bus_write_data,
    .bus_read_data, .bus_status, .bus_done, .request_taken,
    .write_offset, .ack_offset, .ack_valid,
    .read_request_valid, .read_request_offset, .read_request_words, .read_request_ready,
    .read_valid, .read_word, .read_last,
    .status_rx_good (rx_good), .status_rx_bad (rx_bad), .status_rx_ignored (rx_ignored),
    .status_link_errors (link_errors), .status_rx_overflows (rx_overflows),
    .status_tx_frames (tx_frames), .status_tx_aborts (tx_aborts),
    .status_stream_errors (stream_errors), .status_epoch (stream_epoch),
    .status_register_dropped (register_dropped), .status_register_executed (register_executed)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Status windows
  always_comb begin
    tdc_status = '0;
    tdc_status[0][0] = 1'b1;
    tdc_status[1]    = 32'(tdc_lost_triggers);
    tdc_status[2][0] = coarse_aligned;
    tdc_status[2][1] = phase_error;
  end

  always_comb begin
    evt_status = '0;
    evt_status[0][0] = 1'b1;
    evt_status[1]    = 32'(retired_triggers);
    evt_status[2]    = {trigger_double_errors, trigger_single_errors};
    evt_status[3]    = dropped_events;
    evt_status[4]    = {builder_uncorrectable, builder_corrected};
    evt_status[5]    = {read_range_errors, ack_refused_count};
    evt_status[6][0] = sdram_ready;
    evt_status[7]    = write_offset;
    evt_status[8]    = acked_offset;
    evt_status[9]    = send_offset;
    evt_status[10]   = {buffer_double_errors, buffer_single_errors};
    evt_status[11]   = {table_double_errors, table_single_errors};
    evt_status[12]   = {output_double_errors, output_single_errors};
    evt_status[13]   = {accepted_count, judged_count};
    evt_status[14]   = {built_count, finished_count};
    evt_status[15]   = {engine_double_count, engine_single_count};
    for (int channel = 0; channel < CHANNELS && channel < 48; channel++) begin
      evt_status[16 + channel][15:0] = dropped_windows[channel];
      evt_status[16 + channel][16]   = single_seen[channel];
      evt_status[16 + channel][17]   = double_seen[channel];
      evt_status[16 + channel][18]   = calibrated[channel];
    end
  end

  always_comb begin
    tx_status = '0;
    rx_status = '0;
    tx_status[0][0] = 1'b1;
    rx_status[0][0] = 1'b1;
  end

  always_comb begin
    link_status = '0;
    link_status[0]  = 32'(rx_good);
    link_status[1]  = 32'(rx_bad);
    link_status[2]  = 32'(rx_ignored);
    link_status[3]  = 32'(link_errors);
    link_status[4]  = 32'(rx_overflows);
    link_status[5]  = 32'(tx_frames);
    link_status[6]  = 32'(tx_aborts);
    link_status[7]  = 32'(stream_errors);
    link_status[8]  = 32'(stream_epoch);
    link_status[9]  = 32'(register_dropped);
    link_status[10] = 32'(register_executed);
  end

  // Signals without a user. The link takes its addresses from the tx and rx
  // working copies, not from the reg-domain masters, and the engines' verdict
  // details are for the testbenches.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_signals;
  assign unused_signals = ^{net_mac, net_ip, port_channel[5:$clog2(CHANNELS)],
                            unused_judged_channel, unused_finished_falling, unused_finished_code,
                            unused_finished_low_codes};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
