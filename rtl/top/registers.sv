// Register block in the reg domain
//
// Local registers answer in the cycle after the request. Status windows and
// the table port of other domains go through request/acknowledge crossings,
// and an access whose domain is in reset ends at once with status 3. The
// configuration masters live here, and every domain that uses them gets its
// own working copies through cdc_config. The code-density engines' bank swaps
// come back from evt through a transaction crossing of their own and land in
// the ACTIVE_BANK master like a host write.
module registers #(
  parameter int CHANNELS         = 32,
  parameter int COPIES           = 3,
  parameter int PHY_RESET_CYCLES = 1 << 19,
  parameter int CONFIRM_CYCLES   = 1 << 23
) (
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  // mdio_master takes its reset synchronously, which is safe here because
  // reg_por_rst_n is released synchronously to clk_reg
  /* verilator lint_off SYNCASYNCNET */
  input  logic        reg_por_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [top_pkg::DOMAINS-1:0] reset_request,

  // register bus
  input  logic        bus_request,
  input  logic        bus_write,
  input  logic [23:0] bus_address,
  input  logic [31:0] bus_write_data,
  output logic [31:0] bus_read_data,
  output logic        bus_done,
  output logic [1:0]  bus_status,

  // clocks and resets, reg domain
  input  logic        system_lock,
  input  logic        tdc_lock,
  input  logic        transmit_lock,
  input  logic        machine_clock_lost,
  input  logic        tdc_held,
  input  logic [7:0]  clock_epoch,
  input  logic [15:0] loss_count,
  input  logic [15:0] lost_triggers,
  input  logic [7:0]  window_edges,
  input  logic [31:0] trigger_count,
  input  logic [15:0] settled_triggers,
  input  logic [top_pkg::DOMAINS-1:0] soft_hold,
  output logic        soft_write,
  output logic [top_pkg::DOMAINS-1:0] soft_data,
  output logic [7:0]  loss_threshold,
  output logic [7:0]  return_threshold,
  output logic [19:0] settle_cycles,
  output logic [2:0]  phase_step_enable,
  output logic [2:0]  phase_step_direction,
  output logic [2:0]  pulser_enable,
  output logic [17:0] pulser_base,
  output logic [4:0]  pulser_random,

  // PHY management
  output logic        phy_reset_n,
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_enable,
  input  logic        mdio_in,
  input  logic        request_taken,

  // tdc domain
  input  logic        clk_tdc,
  input  logic        tdc_rst_n,
  output logic [7:0]  tdc_epoch,
  output logic        tdc_config_valid,
  input  logic [15:0][31:0] tdc_status,

  // evt domain
  input  logic        clk_evt,
  input  logic        evt_rst_n,
  output logic [10:0] match_offset,
  output logic [8:0]  match_width,
  output logic [3:0]  match_early,
  output logic [3:0]  match_late,
  output logic [CHANNELS-1:0] active_bank,
  output logic        evt_config_valid,
  input  logic [63:0][31:0] evt_status,

  output logic        table_request,
  output logic        table_write,
  output logic [5:0]  table_channel,
  output logic [9:0]  table_address,
  output logic [11:0] table_write_data,
  input  logic [11:0] table_read_data,
  input  logic [1:0]  table_error,
  input  logic        table_done,
  output logic [4:0]  m_log2,

  // bank swaps of the code-density engines, evt
  input  logic        swap_valid,
  input  logic [5:0]  swap_channel,
  input  logic        swap_bank,
  output logic        swap_ready,

  // tx and rx domains
  input  logic        clk_tx,
  input  logic        tx_rst_n,
  output logic [47:0] tx_mac,
  output logic [31:0] tx_ip,
  output logic        tx_config_valid,
  input  logic [15:0][31:0] tx_status,

  input  logic        clk_rx,
  input  logic        rx_rst_n,
  output logic [47:0] rx_mac,
  output logic [31:0] rx_ip,
  output logic        rx_config_valid,
  input  logic [15:0][31:0] rx_status,

  // link, reg domain
  output logic [47:0] net_mac,
  output logic [31:0] net_ip,
  input  logic [15:0][31:0] link_status
);

  import regmap_pkg::*;
  import top_pkg::*;

  localparam logic [1:0] STATUS_DONE      = 2'd0;
  localparam logic [1:0] STATUS_NO_SUCH   = 2'd1;
  localparam logic [1:0] STATUS_READ_ONLY = 2'd2;
  localparam logic [1:0] STATUS_IN_RESET  = 2'd3;

  // Crossing resets, one pair per destination domain, taken by the
  // transfers, the holding registers and the sources of the working copies.
  // A reg reset clears them and the copies reload, but the working copies
  // themselves and everything else on the far side take that domain's own
  // reset. The reg-side resets are also read as data, so an access waiting
  // on a crossing ends when the crossing is reset.
  /* verilator lint_off SYNCASYNCNET */
  logic tdc_src_rst_n, tdc_dst_rst_n;
  logic evt_src_rst_n, evt_dst_rst_n;
  logic tx_src_rst_n,  tx_dst_rst_n;
  logic rx_src_rst_n,  rx_dst_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  crossing_reset tdc_crossing_reset (
    .clk_reg, .reg_por_rst_n,
    .request_a (reset_request[DOMAIN_REG]), .request_b (reset_request[DOMAIN_TDC]),
    .clk_a (clk_reg), .clk_b (clk_tdc), .rst_a_n (tdc_src_rst_n), .rst_b_n (tdc_dst_rst_n)
  );

  crossing_reset evt_crossing_reset (
    .clk_reg, .reg_por_rst_n,
    .request_a (reset_request[DOMAIN_REG]), .request_b (reset_request[DOMAIN_EVT]),
    .clk_a (clk_reg), .clk_b (clk_evt), .rst_a_n (evt_src_rst_n), .rst_b_n (evt_dst_rst_n)
  );

  crossing_reset tx_crossing_reset (
    .clk_reg, .reg_por_rst_n,
    .request_a (reset_request[DOMAIN_REG]), .request_b (reset_request[DOMAIN_TX]),
    .clk_a (clk_reg), .clk_b (clk_tx), .rst_a_n (tx_src_rst_n), .rst_b_n (tx_dst_rst_n)
  );

  crossing_reset rx_crossing_reset (
    .clk_reg, .reg_por_rst_n,
    .request_a (reset_request[DOMAIN_REG]), .request_b (reset_request[DOMAIN_RX]),
    .clk_a (clk_reg), .clk_b (clk_rx), .rst_a_n (rx_src_rst_n), .rst_b_n (rx_dst_rst_n)
  );

  // Lock inputs come straight from the PLLs
  logic [2:0] locks;

  sync_bits #(.WIDTH(3)) lock_sync (
    .clk (clk_reg),
    .d   ({system_lock, tdc_lock, transmit_lock}),
    .q   (locks)
  );

  // Masters
  //
  // Every configuration master is kept in three copies that are written
  // together and read through a bitwise vote, because the crossings refresh
  // the working copies from it. An upset in one copy stays until the next
  // write of that register and is outvoted meanwhile.
  logic [31:0] scratch;
  logic [31:0] table_select;
  logic [31:0] table_data;
  logic [2:0][31:0] clock_thresholds_copies;
  logic [2:0][31:0] clock_settle_copies;
  logic [2:0][31:0] pulser_phase_copies;
  logic [2:0][31:0] calibration_copies;
  logic [2:0][31:0] pulser_interval_copies;
  logic [2:0][31:0] match_offset_master_copies;
  logic [2:0][31:0] match_width_master_copies;
  logic [2:0][31:0] match_widen_master_copies;
  logic [2:0][63:0] bank_master_copies;
  logic [2:0][15:0] mac_high_copies;
  logic [2:0][31:0] mac_low_copies;
  logic [2:0][31:0] ip_address_copies;
  logic [31:0] clock_thresholds;
  logic [31:0] clock_settle;
  logic [31:0] pulser_phase;
  logic [31:0] calibration;
  logic [31:0] pulser_interval;
  logic [31:0] match_offset_master;
  logic [31:0] match_width_master;
  logic [31:0] match_widen_master;
  logic [63:0] bank_master;
  logic [15:0] mac_high;
  logic [31:0] mac_low;
  logic [31:0] ip_address;

  function automatic logic [63:0] majority(input logic [63:0] a, input logic [63:0] b, input logic [63:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  assign clock_thresholds = 32'(majority(clock_thresholds_copies[0], clock_thresholds_copies[1], clock_thresholds_copies[2]));
  assign clock_settle = 32'(majority(clock_settle_copies[0], clock_settle_copies[1], clock_settle_copies[2]));
  assign pulser_phase = 32'(majority(pulser_phase_copies[0], pulser_phase_copies[1], pulser_phase_copies[2]));
  assign calibration = 32'(majority(calibration_copies[0], calibration_copies[1], calibration_copies[2]));
  assign pulser_interval = 32'(majority(pulser_interval_copies[0], pulser_interval_copies[1], pulser_interval_copies[2]));
  assign match_offset_master = 32'(majority(match_offset_master_copies[0], match_offset_master_copies[1], match_offset_master_copies[2]));
  assign match_width_master = 32'(majority(match_width_master_copies[0], match_width_master_copies[1], match_width_master_copies[2]));
  assign match_widen_master = 32'(majority(match_widen_master_copies[0], match_widen_master_copies[1], match_widen_master_copies[2]));
  assign bank_master = 64'(majority(bank_master_copies[0], bank_master_copies[1], bank_master_copies[2]));
  assign mac_high = 16'(majority(mac_high_copies[0], mac_high_copies[1], mac_high_copies[2]));
  assign mac_low = 32'(majority(mac_low_copies[0], mac_low_copies[1], mac_low_copies[2]));
  assign ip_address = 32'(majority(ip_address_copies[0], ip_address_copies[1], ip_address_copies[2]));

  logic        phy_reset_start;
  logic        mdio_undo;
  logic [15:0] refused;

  logic        match_written;
  logic        bank_written;
  logic        calibration_written;
  logic        net_written;
  logic        mdio_written;

  assign loss_threshold       = clock_thresholds[CLOCK_THRESHOLDS_LOSS_LSB +: CLOCK_THRESHOLDS_LOSS_BITS];
  assign return_threshold     = clock_thresholds[CLOCK_THRESHOLDS_RETURN_LSB +: CLOCK_THRESHOLDS_RETURN_BITS];
  assign settle_cycles        = clock_settle[CLOCK_SETTLE_CYCLES_LSB +: CLOCK_SETTLE_CYCLES_BITS];

  // The pulser takes every copy through a synchronizer of its own and votes
  // behind them, so no logic sits ahead of the first stage.
  always_comb begin
    for (int copy = 0; copy < 3; copy++) begin
      phase_step_enable[copy]    = pulser_phase_copies[copy][PULSER_PHASE_ENABLE_LSB];
      phase_step_direction[copy] = pulser_phase_copies[copy][PULSER_PHASE_DIRECTION_LSB];
      pulser_enable[copy]        = calibration_copies[copy][CALIBRATION_PULSER_LSB];
    end
  end

  assign pulser_base          = pulser_interval[PULSER_INTERVAL_BASE_LSB +: PULSER_INTERVAL_BASE_BITS];
  assign pulser_random        = pulser_interval[PULSER_INTERVAL_RANDOM_LSB +: PULSER_INTERVAL_RANDOM_BITS] > 5'd16
                                ? 5'd16 : pulser_interval[PULSER_INTERVAL_RANDOM_LSB +: PULSER_INTERVAL_RANDOM_BITS];

  // Status crossings, one per domain
  logic        status_window;
  logic [1:0]  status_domain;
  logic        status_start;
  logic [5:0]  status_index;
  logic [3:0]  status_ready;
  logic [3:0]  status_done;
  logic [3:0][31:0] status_response;

  logic [3:0]  status_valid;
  logic [3:0][5:0] status_request;
  logic [3:0]  status_rst_n;

  assign status_rst_n = {rx_src_rst_n, tx_src_rst_n, evt_src_rst_n, tdc_src_rst_n};

  cdc_transaction #(.REQUEST_BITS(6), .RESPONSE_BITS(32)) tdc_status_crossing (
    .clk_src (clk_reg), .rst_src_n (tdc_src_rst_n),
    .start (status_start && status_domain == 2'd0), .request (status_index),
    .ready (status_ready[0]), .done (status_done[0]), .response (status_response[0]),
    .clk_dst (clk_tdc), .rst_dst_n (tdc_dst_rst_n),
    .request_valid (status_valid[0]), .request_data (status_request[0]),
    .respond (status_valid[0]), .response_data (tdc_status[status_request[0][3:0]])
  );

  cdc_transaction #(.REQUEST_BITS(6), .RESPONSE_BITS(32)) evt_status_crossing (
    .clk_src (clk_reg), .rst_src_n (evt_src_rst_n),
    .start (status_start && status_domain == 2'd1), .request (status_index),
    .ready (status_ready[1]), .done (status_done[1]), .response (status_response[1]),
    .clk_dst (clk_evt), .rst_dst_n (evt_dst_rst_n),
    .request_valid (status_valid[1]), .request_data (status_request[1]),
    .respond (status_valid[1]), .response_data (evt_status[status_request[1]])
  );

  cdc_transaction #(.REQUEST_BITS(6), .RESPONSE_BITS(32)) tx_status_crossing (
    .clk_src (clk_reg), .rst_src_n (tx_src_rst_n),
    .start (status_start && status_domain == 2'd2), .request (status_index),
    .ready (status_ready[2]), .done (status_done[2]), .response (status_response[2]),
    .clk_dst (clk_tx), .rst_dst_n (tx_dst_rst_n),
    .request_valid (status_valid[2]), .request_data (status_request[2]),
    .respond (status_valid[2]), .response_data (tx_status[status_request[2][3:0]])
  );

  cdc_transaction #(.REQUEST_BITS(6), .RESPONSE_BITS(32)) rx_status_crossing (
    .clk_src (clk_reg), .rst_src_n (rx_src_rst_n),
    .start (status_start && status_domain == 2'd3), .request (status_index),
    .ready (status_ready[3]), .done (status_done[3]), .response (status_response[3]),
    .clk_dst (clk_rx), .rst_dst_n (rx_dst_rst_n),
    .request_valid (status_valid[3]), .request_data (status_request[3]),
    .respond (status_valid[3]), .response_data (rx_status[status_request[3][3:0]])
  );

  // Table port crossing. The evt side holds table_request until table_done,
  // through a reset of the crossing too, so the table port is never left
  // with an access cut short.
  logic        table_start;
  logic        table_refuse;
  logic        table_ready;
  logic        table_finished;
  logic [13:0] table_response;
  logic        table_busy;
  logic        table_writing;
  logic [1:0]  table_last_error;
  logic        table_refused;
  logic        table_arrived;
  logic [28:0] table_word;

  cdc_transaction #(.REQUEST_BITS(29), .RESPONSE_BITS(14)) table_crossing (
    .clk_src (clk_reg), .rst_src_n (evt_src_rst_n),
    .start (table_start),
    .request ({bus_write_data[TABLE_COMMAND_WRITE_LSB],
               table_select[TABLE_SELECT_CHANNEL_LSB +: TABLE_SELECT_CHANNEL_BITS],
               table_select[TABLE_SELECT_ADDRESS_LSB +: TABLE_SELECT_ADDRESS_BITS],
               table_data[TABLE_DATA_DATA_LSB +: TABLE_DATA_DATA_BITS]}),
    .ready (table_ready), .done (table_finished), .response (table_response),
    .clk_dst (clk_evt), .rst_dst_n (evt_dst_rst_n),
    .request_valid (table_arrived), .request_data (table_word),
    .respond (table_request && table_done), .response_data ({table_error, table_read_data})
  );

  always_ff @(posedge clk_evt or negedge evt_rst_n) begin
    if (!evt_rst_n) begin
      table_request    <= 1'b0;
      table_write      <= 1'b0;
      table_channel    <= '0;
      table_address    <= '0;
      table_write_data <= '0;
    end else if (table_arrived) begin
      table_request <= 1'b1;
      {table_write, table_channel, table_address, table_write_data} <= table_word;
    end else if (table_done) begin
      table_request <= 1'b0;
    end
  end

  // MDIO
  logic        mdio_start;
  logic        mdio_busy;
  logic        unused_mdio_done;
  logic [15:0] mdio_read_data;

  // MDC is the reg clock divided by 22 (440 ns), because 20 would give 399.98
  // ns with the oscillator 50 ppm fast, below the 400 ns of clause 22. A reg
  // reset lets a frame finish, because a PHY takes the rest of a cut frame
  // from the next one and can write a register that no frame named.
  mdio_master #(.HALF_PERIOD(11)) mdio (
    .clk              (clk_reg),
    .rst_n            (reg_por_rst_n),
    .command_valid    (mdio_start),
    .command_read     (bus_write_data[MDIO_COMMAND_READ_LSB]),
    .command_phy      (bus_write_data[MDIO_COMMAND_PHY_LSB +: MDIO_COMMAND_PHY_BITS]),
    .command_register (bus_write_data[MDIO_COMMAND_REGISTER_LSB +: MDIO_COMMAND_REGISTER_BITS]),
    .command_data     (bus_write_data[MDIO_COMMAND_DATA_LSB +: MDIO_COMMAND_DATA_BITS]),
    .busy             (mdio_busy),
    .done             (unused_mdio_done),
    .read_data        (mdio_read_data),
    .mdc,
    .mdio_out,
    .mdio_enable,
    .mdio_in
  );

  // PHY reset: a pulse of PHY_RESET_CYCLES after power-up and after each
  // write of PHY_CONTROL.RESET. It ends by itself, because the request that
  // would end a held reset could not reach the board.
  logic [$clog2(PHY_RESET_CYCLES + 1)-1:0] phy_reset_count;
  logic                                    phy_resetting;

  assign phy_resetting = phy_reset_count != $bits(phy_reset_count)'(PHY_RESET_CYCLES);

  always_ff @(posedge clk_reg or negedge reg_por_rst_n) begin
    if (!reg_por_rst_n)                       phy_reset_count <= '0;
    else if (phy_reset_start || mdio_undo)    phy_reset_count <= '0;
    else if (phy_resetting)                   phy_reset_count <= phy_reset_count + 1'b1;
  end

  // Link writes. A management write frame or an address write could leave the
  // host with no path back, so it must be confirmed. A write takes effect
  // when its frame ends, or when the tx and rx working copies hold the new
  // addresses. The first request taken after that is answered through the
  // link as the write left it, and the host, which keeps one request
  // outstanding, sends the next only when that reply has reached it, so the
  // second request taken after the effect confirms. A request taken earlier
  // may have crossed the link before the PHY applied the frame and confirms
  // nothing. Without a confirmation the board undoes the writes
  // CONFIRM_CYCLES after the last one: a PHY reset for management frames,
  // the reset addresses for MAC and IP. The wait is kept in three voted
  // copies and only power-up clears it, so a reg reset does not lose it.
  //
  // taken_busy records whether the frame was still running when the request
  // in execution was taken, and BUSY reads set in such a request, so a read
  // of BUSY clear comes from the first request after a frame's effect.
  localparam int CONFIRM_BITS = $clog2(CONFIRM_CYCLES + 1);

  typedef struct packed {
    logic                    taken_busy;
    logic                    mdio;
    logic                    address;
    logic                    effect;    // every pending write has taken effect
    logic                    answered;  // a request was taken after the effect
    logic [CONFIRM_BITS-1:0] count;
  } confirm_t;

  confirm_t [2:0] confirm_copies;
  confirm_t       confirm;
  confirm_t       confirm_next;
  logic           confirm_due;
  logic           effect_now;
  logic           address_undo;
  logic           address_undone;
  logic           tx_address_idle;
  logic           rx_address_idle;
  logic [15:0]    undone;

  assign confirm      = confirm_t'(majority(64'(confirm_copies[0]), 64'(confirm_copies[1]), 64'(confirm_copies[2])));
  assign confirm_due  = (confirm.mdio || confirm.address) && confirm.count == CONFIRM_BITS'(CONFIRM_CYCLES);
  assign mdio_undo    = confirm_due && confirm.mdio;
  assign address_undo = confirm_due && confirm.address;
  assign effect_now   = confirm.effect
                        || ((!confirm.mdio || !mdio_busy) && (!confirm.address || (tx_address_idle && rx_address_idle)));

  always_comb begin
    confirm_next = confirm;
    if (confirm.mdio || confirm.address) begin
      confirm_next.count  = confirm.count + 1'b1;
      confirm_next.effect = effect_now;
      if (request_taken && effect_now) confirm_next.answered = 1'b1;
      if (request_taken && confirm.answered) begin
        confirm_next.mdio    = 1'b0;
        confirm_next.address = 1'b0;
      end
    end
    if (confirm_due)     {confirm_next.mdio, confirm_next.address} = '0;
    if (phy_reset_start) confirm_next.mdio = 1'b0;

    if (mdio_written) confirm_next.mdio = 1'b1;
    if (net_written)  confirm_next.address = 1'b1;

    // a new write starts the wait again, and a closed wait keeps nothing
    if (mdio_written || net_written || !(confirm_next.mdio || confirm_next.address)) begin
      confirm_next.effect   = 1'b0;
      confirm_next.answered = 1'b0;
      confirm_next.count    = '0;
    end

    if (request_taken) confirm_next.taken_busy = mdio_busy;
  end

  always_ff @(posedge clk_reg or negedge reg_por_rst_n) begin
    if (!reg_por_rst_n) begin
      confirm_copies <= '0;
      address_undone <= 1'b0;
      undone         <= '0;
    end else begin
      confirm_copies <= {3{confirm_next}};
      address_undone <= address_undo;
      if (confirm_due && undone != 16'hFFFF) undone <= undone + 16'd1;
    end
  end

  always_ff @(posedge clk_reg) phy_reset_n <= !phy_resetting;

  // Configuration valid flags, synchronized for STATUS
  logic [3:0] config_valid;

  sync_bits #(.WIDTH(4)) valid_sync (
    .clk (clk_reg),
    .d   ({rx_config_valid, tx_config_valid, evt_config_valid, tdc_config_valid}),
    .q   (config_valid)
  );

  // Recovery time, from the window that sees the clock back until the tdc
  // working copy is valid again after the release, which is when the trigger
  // sampler and the channels leave reset. It is kept across a reg reset.
  logic        recovery_running;
  logic        recovery_counting;
  logic [23:0] recovery_count;
  logic [23:0] recovery_cycles;

  always_ff @(posedge clk_reg or negedge reg_por_rst_n) begin
    if (!reg_por_rst_n) begin
      recovery_running  <= 1'b0;
      recovery_counting <= 1'b0;
      recovery_count    <= '0;
      recovery_cycles   <= '0;
    end else if (machine_clock_lost) begin
      recovery_running  <= 1'b1;
      recovery_counting <= 1'b0;
      recovery_count    <= '0;
    end else if (recovery_running) begin
      recovery_counting <= 1'b1;
      if (recovery_count != '1) recovery_count <= recovery_count + 24'd1;
      if (recovery_counting && !tdc_held && config_valid[0]) begin
        recovery_running <= 1'b0;
        recovery_cycles  <= recovery_count;
      end
    end
  end

  // Periodic refresh of every working copy, every 2^16 reg cycles
  logic [15:0] refresh_count;
  logic        refresh;

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      refresh_count <= '0;
      refresh       <= 1'b0;
    end else begin
      refresh_count <= refresh_count + 16'd1;
      refresh       <= refresh_count == 16'hFFFF;
    end
  end

  // Address decode
  logic local_hit;
  logic read_only;
  logic [31:0] local_data;
  logic link_hit;

  assign status_index  = bus_address[5:0];
  assign link_hit      = bus_address[23:4] == ADDR_LINK_STATUS[23:4];

  always_comb begin
    status_window = 1'b1;
    status_domain = 2'd1;
    if (bus_address[23:6] == ADDR_EVT_STATUS[23:6])      status_domain = 2'd1;
    else if (bus_address[23:4] == ADDR_TDC_STATUS[23:4]) status_domain = 2'd0;
    else if (bus_address[23:4] == ADDR_TX_STATUS[23:4])  status_domain = 2'd2;
    else if (bus_address[23:4] == ADDR_RX_STATUS[23:4])  status_domain = 2'd3;
    else status_window = 1'b0;
  end

  always_comb begin
    local_hit  = 1'b1;
    read_only  = 1'b0;
    local_data = '0;
    unique case (bus_address)
      ADDR_ID:               begin local_data = VALUE_ID; read_only = 1'b1; end
      ADDR_VERSION:          begin
        local_data = VALUE_VERSION;
        local_data[VERSION_CHANNELS_LSB +: VERSION_CHANNELS_BITS] = 8'(CHANNELS);
        read_only  = 1'b1;
      end
      ADDR_STATUS:           begin
        local_data[STATUS_SYSTEM_LOCK_LSB]   = locks[2];
        local_data[STATUS_TDC_LOCK_LSB]      = locks[1];
        local_data[STATUS_TRANSMIT_LOCK_LSB] = locks[0];
        local_data[STATUS_CLOCK_LOST_LSB]    = machine_clock_lost;
        local_data[STATUS_TDC_HELD_LSB]      = tdc_held;
        local_data[STATUS_RESET_LSB +: STATUS_RESET_BITS] = reset_request;
        local_data[STATUS_PHY_RESET_LSB]     = !phy_reset_n;
        local_data[STATUS_CONFIG_VALID_LSB +: STATUS_CONFIG_VALID_BITS] = config_valid;
        read_only = 1'b1;
      end
      ADDR_SCRATCH:          local_data = scratch;
      ADDR_SOFT_RESET:       local_data = 32'(soft_hold);
      ADDR_REFUSED:          begin local_data = 32'(refused); read_only = 1'b1; end
      ADDR_CLOCK_THRESHOLDS: local_data = clock_thresholds;
      ADDR_CLOCK_SETTLE:     local_data = clock_settle;
      ADDR_CLOCK_STATUS:     begin
        local_data = {loss_count, clock_epoch, window_edges};
        read_only  = 1'b1;
      end
      ADDR_LOST_TRIGGERS:    begin local_data = 32'(lost_triggers); read_only = 1'b1; end
      ADDR_RECOVERY_TIME:    begin
        local_data[RECOVERY_TIME_RUNNING_LSB] = recovery_running;
        local_data[RECOVERY_TIME_CYCLES_LSB +: RECOVERY_TIME_CYCLES_BITS] = recovery_cycles;
        read_only = 1'b1;
      end
      ADDR_TRIGGER_COUNT:    begin local_data = trigger_count; read_only = 1'b1; end
      ADDR_SETTLED_TRIGGERS: begin local_data = 32'(settled_triggers); read_only = 1'b1; end
      ADDR_PULSER_PHASE:     local_data = pulser_phase;
      ADDR_CALIBRATION:      local_data = calibration;
      ADDR_PULSER_INTERVAL:  local_data = pulser_interval;
      ADDR_MATCH_OFFSET:     local_data = match_offset_master;
      ADDR_MATCH_WIDTH:      local_data = match_width_master;
      ADDR_MATCH_WIDEN:      local_data = match_widen_master;
      ADDR_ACTIVE_BANK_LOW:  local_data = bank_master[31:0];
      ADDR_ACTIVE_BANK_HIGH: local_data = bank_master[63:32];
      ADDR_TABLE_SELECT:     local_data = table_select;
      ADDR_TABLE_DATA:       local_data = table_data;
      ADDR_TABLE_COMMAND:    begin
        local_data[TABLE_COMMAND_BUSY_LSB]    = table_busy;
        local_data[TABLE_COMMAND_REFUSED_LSB] = table_refused;
        local_data[TABLE_COMMAND_ERROR_LSB +: TABLE_COMMAND_ERROR_BITS] = table_last_error;
      end
      ADDR_MAC_HIGH:         local_data = 32'(mac_high);
      ADDR_MAC_LOW:          local_data = mac_low;
      ADDR_IP_ADDRESS:       local_data = ip_address;
      ADDR_MDIO_COMMAND:     begin
        local_data[MDIO_COMMAND_BUSY_LSB] = mdio_busy || confirm.taken_busy;
        local_data[MDIO_COMMAND_READ_DATA_LSB +: MDIO_COMMAND_READ_DATA_BITS] = mdio_read_data;
      end
      ADDR_PHY_CONTROL:      begin
        local_data[PHY_CONTROL_RESET_LSB] = phy_resetting;
        local_data[PHY_CONTROL_UNDONE_LSB +: PHY_CONTROL_UNDONE_BITS] = undone;
      end
      default: begin
        local_hit  = link_hit;
        read_only  = link_hit;
        local_data = link_status[bus_address[3:0]];
      end
    endcase
  end

  // M outside 12 to 20 is taken as the nearest end
  logic [4:0] written_m;
  logic [4:0] clamped_m;

  assign written_m = bus_write_data[CALIBRATION_M_LSB +: CALIBRATION_M_BITS];
  assign clamped_m = written_m < 5'd12 ? 5'd12 : written_m > 5'd20 ? 5'd20 : written_m;

  // Engine swaps from evt into the bank master
  logic       swap_arrived;
  logic [6:0] swap_word;
  logic       unused_swap_done;
  logic       unused_swap_response;

  // A swap lands in the bank master, which a reg reset keeps, so its
  // crossing is reset with evt alone and a swap in flight is never lost.
  logic swap_rst_n;

  reset_sync swap_sync (.clk(clk_reg), .arst_n(!reset_request[DOMAIN_EVT]), .rst_n(swap_rst_n));

  cdc_transaction #(.REQUEST_BITS(7), .RESPONSE_BITS(1)) swap_crossing (
    .clk_src (clk_evt), .rst_src_n (evt_rst_n),
    .start (swap_valid), .request ({swap_channel, swap_bank}),
    .ready (swap_ready), .done (unused_swap_done), .response (unused_swap_response),
    .clk_dst (clk_reg), .rst_dst_n (swap_rst_n),
    .request_valid (swap_arrived), .request_data (swap_word),
    .respond (1'b1), .response_data (1'b0)
  );

  // Bus sequencing
  typedef enum logic [1:0] {IDLE, STATUS_WAIT} bus_state_t;
  bus_state_t state;

  logic accept;
  logic write_local;

  assign accept       = reg_rst_n && state == IDLE && bus_request && !bus_done;
  assign status_start = accept && status_window && !bus_write && status_ready[status_domain];
  assign write_local  = accept && !status_window && local_hit && bus_write && !read_only;

  // Masters. They are retained state, so only the end of configuration
  // clears them and a reg reset leaves the working copies as they are.
  always_ff @(posedge clk_reg or negedge reg_por_rst_n) begin
    if (!reg_por_rst_n) begin
      clock_thresholds_copies    <= {3{RESET_CLOCK_THRESHOLDS}};
      clock_settle_copies        <= {3{RESET_CLOCK_SETTLE}};
      pulser_phase_copies        <= {3{RESET_PULSER_PHASE}};
      calibration_copies         <= {3{RESET_CALIBRATION}};
      pulser_interval_copies     <= {3{RESET_PULSER_INTERVAL}};
      match_offset_master_copies <= {3{RESET_MATCH_OFFSET}};
      match_width_master_copies  <= {3{RESET_MATCH_WIDTH}};
      match_widen_master_copies  <= {3{RESET_MATCH_WIDEN}};
      bank_master_copies         <= {3{{RESET_ACTIVE_BANK_HIGH, RESET_ACTIVE_BANK_LOW}}};
      table_select               <= RESET_TABLE_SELECT;
      mac_high_copies            <= {3{RESET_MAC_HIGH[15:0]}};
      mac_low_copies             <= {3{RESET_MAC_LOW}};
      ip_address_copies          <= {3{RESET_IP_ADDRESS}};
    end else begin
      if (address_undo) begin
        mac_high_copies   <= {3{RESET_MAC_HIGH[15:0]}};
        mac_low_copies    <= {3{RESET_MAC_LOW}};
        ip_address_copies <= {3{RESET_IP_ADDRESS}};
      end

      if (write_local) begin
        unique case (bus_address)
          ADDR_CLOCK_THRESHOLDS: clock_thresholds_copies <= {3{bus_write_data & MASK_CLOCK_THRESHOLDS}};
          ADDR_CLOCK_SETTLE:     clock_settle_copies     <= {3{bus_write_data & MASK_CLOCK_SETTLE}};
          ADDR_PULSER_PHASE:     pulser_phase_copies     <= {3{bus_write_data & MASK_PULSER_PHASE}};
          ADDR_PULSER_INTERVAL:  begin
            pulser_interval_copies <= {3{bus_write_data & MASK_PULSER_INTERVAL}};
            if (bus_write_data[PULSER_INTERVAL_BASE_LSB +: PULSER_INTERVAL_BASE_BITS] < 18'd1024)
              for (int copy = 0; copy < 3; copy++) pulser_interval_copies[copy][PULSER_INTERVAL_BASE_LSB +: PULSER_INTERVAL_BASE_BITS] <= 18'd1024;
          end
          ADDR_CALIBRATION:      begin
            calibration_copies <= {3{bus_write_data & MASK_CALIBRATION}};
            for (int copy = 0; copy < 3; copy++) calibration_copies[copy][CALIBRATION_M_LSB +: CALIBRATION_M_BITS] <= clamped_m;
          end
          ADDR_MATCH_OFFSET:     match_offset_master_copies <= {3{bus_write_data & MASK_MATCH_OFFSET}};
          ADDR_MATCH_WIDTH:      match_width_master_copies  <= {3{bus_write_data & MASK_MATCH_WIDTH}};
          ADDR_MATCH_WIDEN:      match_widen_master_copies  <= {3{bus_write_data & MASK_MATCH_WIDEN}};
          ADDR_ACTIVE_BANK_LOW:  for (int copy = 0; copy < 3; copy++) bank_master_copies[copy][31:0] <= bus_write_data;
          ADDR_ACTIVE_BANK_HIGH: for (int copy = 0; copy < 3; copy++) bank_master_copies[copy][63:32] <= bus_write_data;
          ADDR_TABLE_SELECT:     table_select       <= bus_write_data & MASK_TABLE_SELECT;
          ADDR_MAC_HIGH:         mac_high_copies    <= {3{bus_write_data[15:0]}};
          ADDR_MAC_LOW:          mac_low_copies     <= {3{bus_write_data}};
          ADDR_IP_ADDRESS:       ip_address_copies  <= {3{bus_write_data}};
          default:               ;
        endcase
      end

      // An engine swap lands after a host write of the same cycle, also
      // during a reg reset
      if (swap_arrived)
        for (int copy = 0; copy < 3; copy++) bank_master_copies[copy][swap_word[6:1]] <= swap_word[0];
    end
  end

  // Bus, local registers and the write strobes of the crossings
  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      state               <= IDLE;
      bus_done            <= 1'b0;
      bus_status          <= STATUS_DONE;
      bus_read_data       <= '0;
      scratch             <= RESET_SCRATCH;
      table_data          <= RESET_TABLE_DATA;
      phy_reset_start     <= 1'b0;
      refused             <= '0;
      soft_write          <= 1'b0;
      soft_data           <= '0;
      match_written       <= 1'b0;
      bank_written        <= 1'b0;
      calibration_written <= 1'b0;
      net_written         <= 1'b0;
      table_start         <= 1'b0;
      table_refuse        <= 1'b0;
      mdio_start          <= 1'b0;
      mdio_written        <= 1'b0;
    end else begin
      bus_done            <= 1'b0;
      soft_write          <= 1'b0;
      phy_reset_start     <= 1'b0;
      match_written       <= 1'b0;
      bank_written        <= swap_arrived;
      calibration_written <= 1'b0;
      net_written         <= 1'b0;
      table_start         <= 1'b0;
      table_refuse        <= 1'b0;
      mdio_start          <= 1'b0;
      mdio_written        <= 1'b0;

      if (state == STATUS_WAIT) begin
        if (status_done[status_domain]) begin
          state         <= IDLE;
          bus_done      <= 1'b1;
          bus_status    <= STATUS_DONE;
          bus_read_data <= status_response[status_domain];
        end else if (!status_rst_n[status_domain]) begin
          state      <= IDLE;
          bus_done   <= 1'b1;
          bus_status <= STATUS_IN_RESET;
          if (refused != 16'hFFFF) refused <= refused + 16'd1;
        end
      end else if (accept) begin
        bus_done      <= 1'b1;
        bus_status    <= STATUS_DONE;
        bus_read_data <= '0;

        if (status_window) begin
          if (bus_write) begin
            bus_status <= STATUS_READ_ONLY;
          end else if (status_ready[status_domain]) begin
            bus_done <= 1'b0;
            state    <= STATUS_WAIT;
          end else begin
            bus_status <= STATUS_IN_RESET;
            if (refused != 16'hFFFF) refused <= refused + 16'd1;
          end
        end else if (!local_hit) begin
          bus_status <= STATUS_NO_SUCH;
        end else if (!bus_write) begin
          bus_read_data <= local_data;
        end else if (read_only) begin
          bus_status <= STATUS_READ_ONLY;
        end else begin
          unique case (bus_address)
            ADDR_SCRATCH:          scratch <= bus_write_data;
            ADDR_SOFT_RESET:       begin
              soft_write <= 1'b1;
              soft_data  <= bus_write_data[DOMAINS-1:0];
            end
            ADDR_CALIBRATION:      calibration_written <= 1'b1;
            ADDR_MATCH_OFFSET,
            ADDR_MATCH_WIDTH,
            ADDR_MATCH_WIDEN:      match_written <= 1'b1;
            ADDR_ACTIVE_BANK_LOW,
            ADDR_ACTIVE_BANK_HIGH: bank_written <= 1'b1;
            ADDR_TABLE_DATA:       table_data <= bus_write_data & MASK_TABLE_DATA;
            ADDR_TABLE_COMMAND:    begin
              if (!table_busy && !table_ready) begin
                bus_status <= STATUS_IN_RESET;
                if (refused != 16'hFFFF) refused <= refused + 16'd1;
              end
              table_start  <= !table_busy && table_ready;
              table_refuse <= !table_busy && !table_ready;
            end
            ADDR_MAC_HIGH,
            ADDR_MAC_LOW,
            ADDR_IP_ADDRESS:       net_written <= 1'b1;
            ADDR_MDIO_COMMAND:     begin
              mdio_start   <= !mdio_busy;
              mdio_written <= !mdio_busy && !bus_write_data[MDIO_COMMAND_READ_LSB];
            end
            ADDR_PHY_CONTROL:      phy_reset_start <= bus_write_data[PHY_CONTROL_RESET_LSB];
            default:               ;
          endcase
        end
      end

      // A write never loads TABLE_DATA, because the host may send the same
      // word to several addresses
      if (table_finished && !table_writing) table_data <= 32'(table_response[11:0]) & MASK_TABLE_DATA;
    end
  end

  // Table access status. The request word is taken from bus_write_data one
  // cycle after the command write, while the master still holds it. An evt
  // reset during an access clears the crossing, so the access is reported
  // as refused.
  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      table_busy       <= 1'b0;
      table_writing    <= 1'b0;
      table_last_error <= '0;
      table_refused    <= 1'b0;
    end else if (table_start) begin
      table_busy    <= 1'b1;
      table_writing <= bus_write_data[TABLE_COMMAND_WRITE_LSB];
      table_refused <= 1'b0;
    end else if (table_refuse) begin
      table_refused    <= 1'b1;
      table_last_error <= '0;
    end else if (table_finished) begin
      table_busy       <= 1'b0;
      table_last_error <= table_response[13:12];
    end else if (table_busy && !evt_src_rst_n) begin
      table_busy    <= 1'b0;
      table_refused <= 1'b1;
    end
  end

  // Working copies
  logic unused_tdc_update, unused_evt_update, unused_tx_update, unused_rx_update;
  logic unused_bank_update;
  logic unused_calibration_update;
  logic unused_tdc_idle, unused_evt_idle, unused_bank_idle, unused_calibration_idle;
  logic match_valid, bank_valid, calibration_valid;

  cdc_config #(.WIDTH(8), .COPIES(COPIES)) tdc_config (
    .clk_src (clk_reg), .rst_src_n (tdc_src_rst_n),
    .master (clock_epoch), .written (1'b0), .refresh (refresh),
    .clk_dst (clk_tdc), .rst_dst_n (tdc_dst_rst_n), .rst_working_n (tdc_rst_n),
    .working (tdc_epoch), .valid (tdc_config_valid), .update (unused_tdc_update), .idle (unused_tdc_idle)
  );

  cdc_config #(.WIDTH(28), .COPIES(COPIES),
               .RESET_VALUE({RESET_MATCH_OFFSET[10:0], RESET_MATCH_WIDTH[8:0],
                             RESET_MATCH_WIDEN[3:0], RESET_MATCH_WIDEN[11:8]})) match_config (
    .clk_src (clk_reg), .rst_src_n (evt_src_rst_n),
    .master ({match_offset_master[10:0], match_width_master[8:0],
              match_widen_master[MATCH_WIDEN_E_EARLY_LSB +: 4], match_widen_master[MATCH_WIDEN_E_LATE_LSB +: 4]}),
    .written (match_written), .refresh (refresh),
    .clk_dst (clk_evt), .rst_dst_n (evt_dst_rst_n), .rst_working_n (evt_rst_n),
    .working ({match_offset, match_width, match_early, match_late}),
    .valid (match_valid), .update (unused_evt_update), .idle (unused_evt_idle)
  );

  cdc_config #(.WIDTH(CHANNELS), .COPIES(COPIES)) bank_config (
    .clk_src (clk_reg), .rst_src_n (evt_src_rst_n),
    .master (bank_master[CHANNELS-1:0]), .written (bank_written), .refresh (refresh),
    .clk_dst (clk_evt), .rst_dst_n (evt_dst_rst_n), .rst_working_n (evt_rst_n),
    .working (active_bank), .valid (bank_valid), .update (unused_bank_update), .idle (unused_bank_idle)
  );

  cdc_config #(.WIDTH(5), .COPIES(COPIES), .RESET_VALUE(RESET_CALIBRATION[4:0])) calibration_config (
    .clk_src (clk_reg), .rst_src_n (evt_src_rst_n),
    .master (calibration[CALIBRATION_M_LSB +: CALIBRATION_M_BITS]),
    .written (calibration_written), .refresh (refresh),
    .clk_dst (clk_evt), .rst_dst_n (evt_dst_rst_n), .rst_working_n (evt_rst_n),
    .working (m_log2), .valid (calibration_valid), .update (unused_calibration_update), .idle (unused_calibration_idle)
  );

  // The flags are voted in logic, so they are registered once in evt before
  // they reach the reg synchronizer, which must see a flop.
  always_ff @(posedge clk_evt) evt_config_valid <= match_valid && bank_valid && calibration_valid;

  assign net_mac = {mac_high, mac_low};
  assign net_ip  = ip_address;

  localparam logic [79:0] NET_RESET = {RESET_MAC_HIGH[15:0], RESET_MAC_LOW, RESET_IP_ADDRESS};

  cdc_config #(.WIDTH(80), .COPIES(COPIES), .RESET_VALUE(NET_RESET)) tx_config (
    .clk_src (clk_reg), .rst_src_n (tx_src_rst_n),
    .master ({mac_high, mac_low, ip_address}), .written (net_written || address_undone), .refresh (refresh),
    .clk_dst (clk_tx), .rst_dst_n (tx_dst_rst_n), .rst_working_n (tx_rst_n),
    .working ({tx_mac, tx_ip}), .valid (tx_config_valid), .update (unused_tx_update), .idle (tx_address_idle)
  );

  cdc_config #(.WIDTH(80), .COPIES(COPIES), .RESET_VALUE(NET_RESET)) rx_config (
    .clk_src (clk_reg), .rst_src_n (rx_src_rst_n),
    .master ({mac_high, mac_low, ip_address}), .written (net_written || address_undone), .refresh (refresh),
    .clk_dst (clk_rx), .rst_dst_n (rx_dst_rst_n), .rst_working_n (rx_rst_n),
    .working ({rx_mac, rx_ip}), .valid (rx_config_valid), .update (unused_rx_update), .idle (rx_address_idle)
  );

endmodule
