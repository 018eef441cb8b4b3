// Register block, domain resets and crossings on the behavioral PLLs
module registers_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import regmap_pkg::*;
  import top_pkg::*;

  localparam int CHANNELS = 32;
  localparam int CONFIRM_CYCLES = 20_000;
  localparam logic [23:0] OLD_SCALE_ADDRESSES [4] = '{24'h00_0100, 24'h00_0105, 24'h00_0146, 24'h00_017F};

  // Board clocks
  logic machine_clock = 1'b0;
  logic oscillator    = 1'b0;
  logic rgmii_rxc     = 1'b0;
  logic machine_run   = 1'b1;
  logic trigger       = 1'b0;

  always #12.5 machine_clock = machine_run ? !machine_clock : 1'b0;
  always #20.0 oscillator = !oscillator;
  always #4.0  rgmii_rxc  = !rgmii_rxc;

  // Frame: the same wiring as bergamot_top, with the bus driven from here
  logic clk_tdc, clk_bunch, clk_evt, clk_reg, clk_tx, clk_tx90, clk_pulser, clk_rx;
  logic tdc_lock, system_lock, transmit_lock, machine_toggle;
  logic [2:0] phase_step_enable, phase_step_direction, pulser_enable;
  logic [4:0] m_log2;
  logic swap_ready;
  logic swap_valid = 1'b0;
  logic [5:0] swap_channel = '0;
  logic swap_bank = 1'b0;
  logic tdc_rst_n, evt_rst_n, reg_rst_n, tx_rst_n, rx_rst_n, pulser_rst_n, reg_por_rst_n;
  logic [DOMAINS-1:0] reset_request, soft_hold, soft_data;
  logic soft_write;
  logic [7:0] loss_threshold, return_threshold, clock_epoch, window_edges;
  logic [19:0] settle_cycles;
  logic machine_clock_lost, tdc_held;
  logic [15:0] loss_count, lost_triggers;
  logic [31:0] trigger_count;
  logic [15:0] settled_triggers;
  logic        retire_valid, retire_done, dispatch_idle, dispatch_armed;
  logic [15:0] retire_count, issued_gray;
  logic [7:0]  retire_epoch;

  clocks clocks (
    .machine_clock, .oscillator, .rgmii_rxc,
    .clk_tdc, .clk_bunch, .clk_evt, .clk_reg, .clk_tx, .clk_tx90, .clk_pulser, .clk_rx,
    .tdc_lock, .system_lock, .transmit_lock, .machine_toggle,
    .phase_select (2'b00), .phase_step_direction (1'b0), .phase_step (1'b0), .phase_load (1'b0)
  );

  reset_control reset_control (
    .clk_reg, .system_lock, .tdc_lock, .transmit_lock, .machine_toggle, .trigger_raw (trigger),
    .soft_write, .soft_data, .soft_hold, .loss_threshold, .return_threshold, .settle_cycles,
    .machine_clock_lost, .tdc_held, .clock_epoch, .loss_count, .lost_triggers, .window_edges,
    .trigger_count, .settled_triggers,
    .retire_valid, .retire_count, .retire_epoch, .retire_done, .issued_gray, .dispatch_idle, .dispatch_armed,
    .reg_por_rst_n, .reset_request,
    .clk_tdc, .clk_evt, .clk_tx, .clk_rx, .clk_pulser,
    .tdc_rst_n, .evt_rst_n, .reg_rst_n, .tx_rst_n, .rx_rst_n, .pulser_rst_n
  );

  logic        bus_request = 1'b0;
  logic        bus_write = 1'b0;
  logic [23:0] bus_address = '0;
  logic [31:0] bus_write_data = '0;
  logic [31:0] bus_read_data;
  logic        bus_done;
  logic [1:0]  bus_status;

  logic [7:0]  tdc_epoch;
  logic        tdc_config_valid, evt_config_valid, tx_config_valid, rx_config_valid;
  logic [10:0] match_offset;
  logic [8:0]  match_width;
  logic [3:0]  match_early, match_late;
  logic [CHANNELS-1:0] active_bank;
  logic [47:0] tx_mac, rx_mac;
  logic [31:0] tx_ip, rx_ip;
  logic [15:0][31:0] tdc_status, tx_status, rx_status;
  logic [63:0][31:0] evt_status;
  logic        table_request, table_write;
  logic [5:0]  table_channel;
  logic [9:0]  table_address;
  logic [11:0] table_write_data;
  logic [11:0] table_read_data;
  logic [1:0]  table_error;
  logic        table_done;
  logic        phy_reset_n, mdc, mdio_out, mdio_enable;
  logic        request_taken = 1'b0;
  logic [47:0] net_mac;
  logic [31:0] net_ip;
  logic [15:0][31:0] link_status;

  always_comb begin
    link_status = '0;
    for (int word = 0; word < 11; word++) link_status[word] = 32'h11C0_0000 + 32'(word);
  end

  registers #(.CHANNELS(CHANNELS), .COPIES(3), .PHY_RESET_CYCLES(100), .CONFIRM_CYCLES(CONFIRM_CYCLES)) registers (
    .clk_reg, .reg_rst_n, .reg_por_rst_n, .reset_request,
    .bus_request, .bus_write, .bus_address, .bus_write_data, .bus_read_data, .bus_done, .bus_status,
    .system_lock, .tdc_lock, .transmit_lock, .machine_clock_lost, .tdc_held, .clock_epoch,
    .loss_count, .lost_triggers, .window_edges, .trigger_count, .settled_triggers,
    .soft_hold, .soft_write, .soft_data, .loss_threshold, .return_threshold, .settle_cycles,
    .phase_step_enable, .phase_step_direction, .pulser_enable,
    .phy_reset_n, .mdc, .mdio_out, .mdio_enable, .mdio_in (1'b1), .request_taken,
    .clk_tdc, .tdc_rst_n, .tdc_epoch, .tdc_config_valid, .tdc_status,
    .clk_evt, .evt_rst_n, .match_offset, .match_width, .match_early, .match_late, .active_bank,
    .evt_config_valid, .evt_status,
    .table_request, .table_write, .table_channel, .table_address, .table_write_data,
    .table_read_data, .table_error, .table_done,
    .m_log2, .swap_valid, .swap_channel, .swap_bank, .swap_ready,
    .clk_tx, .tx_rst_n, .tx_mac, .tx_ip, .tx_config_valid, .tx_status,
    .clk_rx, .rx_rst_n, .rx_mac, .rx_ip, .rx_config_valid, .rx_status,
    .net_mac, .net_ip, .link_status
  );

  // Unit stand-ins: a status word per domain that counts its own cycles
  logic [31:0] tdc_cycles, evt_cycles, tx_cycles, rx_cycles;

  always_ff @(posedge clk_tdc or negedge tdc_rst_n) tdc_cycles <= !tdc_rst_n ? '0 : tdc_cycles + 1;
  always_ff @(posedge clk_evt or negedge evt_rst_n) evt_cycles <= !evt_rst_n ? '0 : evt_cycles + 1;
  always_ff @(posedge clk_tx  or negedge tx_rst_n)  tx_cycles  <= !tx_rst_n  ? '0 : tx_cycles + 1;
  always_ff @(posedge clk_rx  or negedge rx_rst_n)  rx_cycles  <= !rx_rst_n  ? '0 : rx_cycles + 1;

  always_comb begin
    tdc_status = '0;
    evt_status = '0;
    tx_status  = '0;
    rx_status  = '0;
    tdc_status[0] = 32'h1;
    evt_status[0] = 32'h1;
    tx_status[0]  = 32'h1;
    rx_status[0]  = 32'h1;
    tdc_status[1] = tdc_cycles;
    evt_status[1] = evt_cycles;
    evt_status[63] = 32'hE0E0_0063;
    tx_status[1]  = tx_cycles;
    rx_status[1]  = rx_cycles;
  end

  // Dispatcher stand-in: every retired event asked for is issued at once
  logic [15:0] issued;

  always_ff @(posedge clk_evt or negedge evt_rst_n) begin
    if (!evt_rst_n) issued <= '0;
    else if (retire_valid) issued <= issued + retire_count;
  end

  // Epoch of the last request and the time it arrived
  logic [7:0] retire_epoch_seen = '0;
  realtime    retire_seen_at = 0;

  always @(posedge clk_evt) begin
    if (retire_valid) begin
      retire_epoch_seen <= retire_epoch;
      retire_seen_at    <= $realtime;
    end
  end

  assign issued_gray    = issued ^ (issued >> 1);
  assign retire_done    = !retire_valid;
  assign dispatch_idle  = evt_rst_n && !retire_valid;
  assign dispatch_armed = tdc_rst_n;

  // Table RAM stand-in in the evt domain, answering three cycles after a request.
  // A write returns the word it replaced, as the lookups do.
  logic [11:0] table_memory [64][1024];
  logic [1:0]  table_delay;

  initial
    for (int channel = 0; channel < 64; channel++)
      for (int address = 0; address < 1024; address++) table_memory[channel][address] = '0;

  always_ff @(posedge clk_evt) begin
    table_done <= 1'b0;
    if (!evt_rst_n) begin
      table_delay <= '0;
    end else if (table_request && !table_done) begin
      table_delay <= table_delay + 2'd1;
      if (table_delay == 2'd2) begin
        table_delay <= '0;
        table_done  <= 1'b1;
        table_error <= table_address == 10'h3FF ? 2'd2 : 2'd0;
        table_read_data <= table_memory[table_channel][table_address];
        if (table_write) table_memory[table_channel][table_address] <= table_write_data;
      end
    end
  end

  // Working copies watched through a reg reset
  logic watch_copies = 1'b0;
  int   copy_disturbances = 0;

  always @(posedge clk_reg)
    if (watch_copies && (!tdc_config_valid || !evt_config_valid || !tx_config_valid || !rx_config_valid
                         || match_offset != 11'd700 || tx_ip != 32'h0A00_0001 || rx_ip != 32'h0A00_0001))
      copy_disturbances++;

  // Recovery time as the bench sees it: reg cycles from the cycle after the
  // loss flag clears until the tdc hold is released and the tdc copy is
  // valid again
  logic [23:0] recovery_timer = '0;
  logic [23:0] recovery_seen = '0;
  logic [23:0] startup_recovery = '0;
  logic        recovery_open = 1'b0;
  logic        startup_done = 1'b0;

  always @(posedge clk_reg) begin
    if (machine_clock_lost) begin
      recovery_open  <= 1'b1;
      recovery_timer <= '0;
    end else if (recovery_open) begin
      recovery_timer <= recovery_timer + 24'd1;
      if (recovery_timer != 0 && !tdc_held && registers.config_valid[0]) begin
        recovery_open <= 1'b0;
        recovery_seen <= recovery_timer;
        if (!startup_done) startup_recovery <= recovery_timer;
        startup_done <= 1'b1;
      end
    end
  end

  // Checks
  int failures = 0;
  int checks   = 0;

  task automatic expect_equal(input string what, input logic [31:0] value, input logic [31:0] target);
    checks++;
    if (value !== target) begin
      failures++;
      $display("FAIL %s: 0x%08h, expected 0x%08h at %0t", what, value, target, $time);
    end
  endtask

  // Bus access as the link's register master makes it: request held until
  // done, dropped on the edge that sees done
  task automatic access(input logic write, input logic [23:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic [1:0] status);
    @(posedge clk_reg);
    bus_request    <= 1'b1;
    bus_write      <= write;
    bus_address    <= address;
    bus_write_data <= data;
    do @(posedge clk_reg); while (!bus_done);
    bus_request <= 1'b0;
    read_data = bus_read_data;
    status    = bus_status;
  endtask

  logic [31:0] data;
  logic [1:0]  status;
  logic [29:0] stale_word;
  realtime     late_trigger_at;
  realtime     late_released_at;
  realtime     soft_cleared_at;
  logic [31:0] storm_triggers;

  // Trigger every eight cycles while storm is set
  logic storm = 1'b0;

  always begin
    wait (storm);
    trigger = 1'b1;
    wait_cycles(4);
    trigger = 1'b0;
    wait_cycles(4);
  end

  task automatic write_register(input logic [23:0] address, input logic [31:0] value);
    access(1'b1, address, value, data, status);
    expect_equal($sformatf("write 0x%04h status", address), 32'(status), 0);
  endtask

  task automatic read_expect(input string what, input logic [23:0] address, input logic [31:0] value);
    access(1'b0, address, '0, data, status);
    expect_equal({what, " status"}, 32'(status), 0);
    expect_equal(what, data, value);
  endtask

  // An engine swap, held in evt until the crossing takes it
  task automatic swap(input int channel, input logic bank);
    @(posedge clk_evt);
    #1;
    swap_valid   = 1'b1;
    swap_channel = 6'(channel);
    swap_bank    = bank;
    do @(negedge clk_evt); while (!swap_ready);
    @(posedge clk_evt);
    #1;
    swap_valid = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_reg);
  endtask

  // The link's pulse for the next request taken for execution
  task automatic take_request();
    @(posedge clk_reg);
    request_taken <= 1'b1;
    @(posedge clk_reg);
    request_taken <= 1'b0;
  endtask

  // The documented confirmation of a link write: read MDIO_COMMAND until BUSY
  // is clear, each read in a request of its own, then one more request. The
  // crossings of an address write take well under 100 cycles.
  task automatic confirm_link();
    logic [31:0] busy_word;
    logic [1:0]  busy_status;
    do begin
      take_request();
      access(1'b0, ADDR_MDIO_COMMAND, '0, busy_word, busy_status);
    end while (busy_word[31]);
    wait_cycles(100);
    take_request();
  endtask

  // PHY reset pulses seen
  int phy_resets = 0;

  always @(negedge phy_reset_n) phy_resets++;

  task automatic table_command(input logic write);
    write_register(ADDR_TABLE_COMMAND, 32'(write));
    do access(1'b0, ADDR_TABLE_COMMAND, '0, data, status); while (data[31]);
  endtask

  // TABLE_DATA holds the host's word through a write command, so one word
  // can be written to several addresses
  task automatic table_data_kept();
    write_register(ADDR_TABLE_DATA, 32'hCD2);
    write_register(ADDR_TABLE_SELECT, 32'h00A1_0000);
    table_command(1'b1);
    expect_equal("table write of 0xCD2 to 0x0A1", data, 32'h0);
    read_expect("TABLE_DATA after a table write", ADDR_TABLE_DATA, 32'hCD2);
    write_register(ADDR_TABLE_SELECT, 32'h00A2_0000);
    table_command(1'b1);
    expect_equal("table write of TABLE_DATA to 0x0A2", data, 32'h0);
    for (int address = 'h0A1; address <= 'h0A2; address++) begin
      write_register(ADDR_TABLE_DATA, 32'h0);
      write_register(ADDR_TABLE_SELECT, 32'(address) << 16);
      table_command(1'b0);
      read_expect($sformatf("table word 0x%03h of channel 0 read back", address), ADDR_TABLE_DATA, 32'hCD2);
    end
  endtask

  // MDC period in reg cycles over a whole write frame. Clause 22 asks for at
  // least 400 ns, which must hold with the oscillator 50 ppm fast.
  task automatic mdc_period();
    int cycles, shortest, high, shortest_high, low, shortest_low, rises;
    realtime period_ns;
    shortest = 1 << 30;
    shortest_high = 1 << 30;
    shortest_low = 1 << 30;
    rises = 0;
    cycles = -1;
    write_register(ADDR_MDIO_COMMAND, 32'h1234_0022);
    high = 0;
    low = 0;
    for (int cycle = 0; cycle < 4000; cycle++) begin
      @(posedge clk_reg);
      #1;
      if (mdc) begin
        if (low > 0 && low < shortest_low && rises > 0) shortest_low = low;
        if (low > 0) begin
          rises++;
          if (cycles > 0 && cycles < shortest) shortest = cycles;
          cycles = 0;
        end
        low = 0;
        high++;
      end else begin
        if (high > 0 && high < shortest_high) shortest_high = high;
        high = 0;
        low++;
      end
      if (cycles >= 0) cycles++;
      if (!registers.mdio_busy && cycle > 10) break;
    end
    period_ns = real'(shortest) * 20.0 / 1.00005;
    $display("MDC: %0d rising edges, shortest period %0d reg cycles (%.2f ns at +50 ppm), high %0d, low %0d cycles",
             rises, shortest, period_ns, shortest_high, shortest_low);
    checks++;
    if (rises != 64 || period_ns < 400.0 || real'(shortest_high) * 20.0 / 1.00005 < 160.0
        || real'(shortest_low) * 20.0 / 1.00005 < 160.0) begin
      failures++;
      $display("FAIL MDC period %.2f ns at +50 ppm against 400 ns (%0d reg cycles, %0d high, %0d low, %0d rises)",
               period_ns, shortest, shortest_high, shortest_low, rises);
    end
    confirm_link();
  endtask

  // Copies of a working value must agree with each other and with the output
  task automatic expect_copies_agree(input string what);
    for (int c = 0; c < 3; c++)
      expect_equal($sformatf("%s copy %0d", what, c), 32'(registers.match_config.working_copies[c].entries[0]),
                   32'({match_offset, match_width, match_early, match_late}));
  endtask

  // Reset of one domain alone, with reads of every domain count_before, during and
  // right after it
  task automatic domain_reset(input int domain, input logic [23:0] window, input string name);
    logic [31:0] count_before;
    read_expect({name, " status before reset"}, window, 32'h1);
    access(1'b0, window + 24'd1, '0, count_before, status);

    write_register(ADDR_SOFT_RESET, 32'(1 << domain));
    wait_cycles(8);
    access(1'b0, window, '0, data, status);
    expect_equal({name, " read during reset status"}, 32'(status), 3);
    expect_equal({name, " read during reset data"}, data, 0);
    for (int d = 0; d < 4; d++) begin
      logic [23:0] other;
      other = d == 0 ? ADDR_TDC_STATUS : d == 1 ? ADDR_EVT_STATUS : d == 2 ? ADDR_TX_STATUS : ADDR_RX_STATUS;
      if (other != window) read_expect({name, " reset leaves other domains"}, other, 32'h1);
    end

    // First access right after the release: refused while the crossing is
    // still in reset, then served, never hung or wrong
    write_register(ADDR_SOFT_RESET, 32'h0);
    for (int attempt = 0; attempt < 20; attempt++) begin
      access(1'b0, window, '0, data, status);
      if (status == 0) break;
      expect_equal({name, " first access after release"}, 32'(status), 3);
    end
    expect_equal({name, " served after release"}, 32'(status), 0);
    expect_equal({name, " data after release"}, data, 32'h1);
    access(1'b0, window + 24'd1, '0, data, status);
    checks++;
    if (data >= count_before) begin
      failures++;
      $display("FAIL %s: cycle count %0d not restarted (was %0d)", name, data, count_before);
    end
  endtask

  initial begin
    wait (reg_rst_n && tdc_rst_n && evt_rst_n && tx_rst_n && rx_rst_n);
    $display("all domains out of reset at %0t", $time);

    // Identity, local registers, status codes
    read_expect("ID", ADDR_ID, 32'h4254_4443);
    read_expect("VERSION", ADDR_VERSION, 32'h0001_0020);
    write_register(ADDR_SCRATCH, 32'hCAFE_F00D);
    read_expect("SCRATCH", ADDR_SCRATCH, 32'hCAFE_F00D);
    access(1'b1, ADDR_ID, 32'h0, data, status);
    expect_equal("write to ID status", 32'(status), 2);
    read_expect("ID unchanged", ADDR_ID, 32'h4254_4443);
    access(1'b0, 24'h00_7FFF, '0, data, status);
    expect_equal("unmapped address status", 32'(status), 1);
    access(1'b1, ADDR_EVT_STATUS, 32'h0, data, status);
    expect_equal("write to status window", 32'(status), 2);

    // The period scales are table words, so the range 0x0100 to 0x017F that
    // held them answers like any unused address
    foreach (OLD_SCALE_ADDRESSES[i]) begin
      access(1'b0, OLD_SCALE_ADDRESSES[i], '0, data, status);
      expect_equal($sformatf("old PERIOD_SCALE 0x%04h read status", OLD_SCALE_ADDRESSES[i]), 32'(status), 1);
      expect_equal($sformatf("old PERIOD_SCALE 0x%04h read data", OLD_SCALE_ADDRESSES[i]), data, 0);
      access(1'b1, OLD_SCALE_ADDRESSES[i], 32'h7F00, data, status);
      expect_equal($sformatf("old PERIOD_SCALE 0x%04h write status", OLD_SCALE_ADDRESSES[i]), 32'(status), 1);
    end

    // Status windows through the crossings
    read_expect("TDC_STATUS[0]", ADDR_TDC_STATUS, 32'h1);
    read_expect("EVT_STATUS[0]", ADDR_EVT_STATUS, 32'h1);
    read_expect("EVT_STATUS[63]", ADDR_EVT_STATUS + 24'd63, 32'hE0E0_0063);
    read_expect("TX_STATUS[0]", ADDR_TX_STATUS, 32'h1);
    read_expect("RX_STATUS[0]", ADDR_RX_STATUS, 32'h1);
    read_expect("LINK_STATUS[0]", ADDR_LINK_STATUS, 32'h11C0_0000);
    read_expect("LINK_STATUS[10]", ADDR_LINK_STATUS + 24'd10, 32'h11C0_000A);
    read_expect("LINK_STATUS[15]", ADDR_LINK_STATUS + 24'd15, 32'h0);
    access(1'b1, ADDR_LINK_STATUS + 24'd3, 32'h0, data, status);
    expect_equal("write to LINK_STATUS", 32'(status), 2);

    // Working copies: defaults, then written values
    wait (evt_config_valid && tdc_config_valid && tx_config_valid && rx_config_valid);
    expect_equal("match offset default", 32'(match_offset), 600);
    expect_equal("match width default", 32'(match_width), 12);
    expect_equal("tx MAC default", 32'(tx_mac[31:0]), RESET_MAC_LOW);
    write_register(ADDR_MATCH_OFFSET, 32'd700);
    write_register(ADDR_MATCH_WIDEN, 32'h0000_0502);
    write_register(ADDR_ACTIVE_BANK_LOW, 32'h8000_0001);
    write_register(ADDR_IP_ADDRESS, 32'h0A00_0001);
    wait_cycles(100);
    take_request();
    take_request();
    wait_cycles(40);
    expect_equal("match offset written", 32'(match_offset), 700);
    expect_equal("match early written", 32'(match_early), 2);
    expect_equal("match late written", 32'(match_late), 5);
    expect_equal("active bank written", active_bank, 32'h8000_0001);
    expect_equal("tx IP written", tx_ip, 32'h0A00_0001);
    expect_equal("rx IP written", rx_ip, 32'h0A00_0001);
    expect_equal("link IP written", net_ip, 32'h0A00_0001);
    expect_equal("link MAC default", net_mac[31:0], RESET_MAC_LOW);
    expect_copies_agree("match");

    // Calibration settings, and engine swaps landing in ACTIVE_BANK
    expect_equal("m default", 32'(m_log2), 18);
    write_register(ADDR_CALIBRATION, 32'h0000_0003);
    read_expect("M below 12 taken as 12", ADDR_CALIBRATION, 32'h0000_000C);
    wait_cycles(40);
    expect_equal("m written", 32'(m_log2), 12);
    write_register(ADDR_CALIBRATION, RESET_CALIBRATION);
    swap(5, 1'b1);
    wait_cycles(40);
    read_expect("swap sets the channel's bank bit", ADDR_ACTIVE_BANK_LOW, 32'h8000_0021);
    expect_equal("swap reaches the evt copy", active_bank, 32'h8000_0021);
    swap(31, 1'b0);
    wait_cycles(40);
    read_expect("swap clears the channel's bank bit", ADDR_ACTIVE_BANK_LOW, 32'h0000_0021);
    expect_equal("second swap reaches the evt copy", active_bank, 32'h0000_0021);
    write_register(ADDR_ACTIVE_BANK_LOW, 32'h8000_0001);
    wait_cycles(40);

    // An upset in one working copy is outvoted and repaired on the next edge
    @(negedge clk_evt);
    registers.match_config.working_copies[1].entries[0][20] = !registers.match_config.working_copies[1].entries[0][20];
    #0.1;
    expect_equal("match offset with one copy upset", 32'(match_offset), 700);
    @(posedge clk_evt);
    #0.1;
    expect_copies_agree("match after repair");

    // An upset in one holding register as an update lands is outvoted by the
    // other two
    write_register(ADDR_MATCH_OFFSET, 32'd650);
    wait (registers.match_config.arrived[0]);
    @(negedge clk_evt);
    registers.match_config.gen_crossing[0].crossing.request_data[20] = !registers.match_config.gen_crossing[0].crossing.request_data[20];
    wait_cycles(10);
    expect_equal("match offset with one holding register upset", 32'(match_offset), 650);
    expect_copies_agree("match after a holding upset");

    // The third transfer late and an upset in one of the first two, in a bit
    // (offset bit 1) where 650 and 700 differ: the two disagree, so the
    // working copies keep the old word until the third lands and never load
    // a mix of the old and the new word
    stale_word = registers.match_config.gen_crossing[2].crossing.request_data;
    write_register(ADDR_MATCH_OFFSET, 32'd700);
    wait (registers.match_config.arrived[0]);
    @(negedge clk_evt);
    registers.match_config.gen_crossing[2].crossing.request_data = stale_word;
    registers.match_config.gen_crossing[0].crossing.request_data[18] = !registers.match_config.gen_crossing[0].crossing.request_data[18];
    wait_cycles(10);
    expect_equal("old match offset while the third transfer is late", 32'(match_offset), 650);
    expect_copies_agree("match while the third transfer is late");
    @(negedge clk_evt);
    registers.match_config.gen_crossing[2].crossing.request_data = registers.match_config.gen_crossing[1].crossing.request_data;
    wait_cycles(4);
    expect_equal("match offset once the third transfer lands", 32'(match_offset), 700);
    expect_copies_agree("match after the late transfer");

    // The third transfer late, the first two agreeing, and an upset in the
    // first holding register after the load was decided but before it is
    // taken. Offset bit 1 is 1 in 650 and 0 in 700, so a vote of the holding
    // words at the load would give 648.
    stale_word = registers.match_config.gen_crossing[2].crossing.request_data;
    write_register(ADDR_MATCH_OFFSET, 32'd650);
    wait (registers.match_config.arrived[0]);
    @(negedge clk_evt);
    registers.match_config.gen_crossing[2].crossing.request_data = stale_word;
    @(negedge clk_evt);
    expect_equal("load decided with the third transfer late", 32'(registers.match_config.pending), 1);
    registers.match_config.gen_crossing[0].crossing.request_data[18] = !registers.match_config.gen_crossing[0].crossing.request_data[18];
    wait_cycles(10);
    expect_equal("match offset with an upset between decision and load", 32'(match_offset), 650);
    expect_copies_agree("match after an upset between decision and load");
    @(negedge clk_evt);
    registers.match_config.gen_crossing[2].crossing.request_data = registers.match_config.gen_crossing[1].crossing.request_data;
    registers.match_config.gen_crossing[0].crossing.request_data = registers.match_config.gen_crossing[1].crossing.request_data;
    wait_cycles(4);
    expect_equal("match offset after the decided load", 32'(match_offset), 650);
    expect_copies_agree("match after the decided load");
    write_register(ADDR_MATCH_OFFSET, 32'd700);
    wait_cycles(40);
    expect_equal("match offset restored", 32'(match_offset), 700);

    // Table port
    write_register(ADDR_TABLE_SELECT, 32'h00C5_0007);
    write_register(ADDR_TABLE_DATA, 32'h123);
    write_register(ADDR_TABLE_COMMAND, 32'h1);
    do access(1'b0, ADDR_TABLE_COMMAND, '0, data, status); while (data[31]);
    expect_equal("table write result", data, 32'h0);
    write_register(ADDR_TABLE_DATA, 32'h0);
    write_register(ADDR_TABLE_COMMAND, 32'h0);
    do access(1'b0, ADDR_TABLE_COMMAND, '0, data, status); while (data[31]);
    expect_equal("table read result", data, 32'h0);
    read_expect("table word read back", ADDR_TABLE_DATA, 32'h123);
    write_register(ADDR_TABLE_SELECT, 32'h03FF_0007);
    write_register(ADDR_TABLE_COMMAND, 32'h0);
    do access(1'b0, ADDR_TABLE_COMMAND, '0, data, status); while (data[31]);
    expect_equal("table error passed back", data, 32'h2);
    table_data_kept();
    mdc_period();

    // Each domain reset alone
    domain_reset(DOMAIN_EVT, ADDR_EVT_STATUS, "evt");
    for (int cycle = 0; cycle < 2000 && !evt_config_valid; cycle++) @(posedge clk_reg);
    wait_cycles(4);
    expect_equal("evt copy valid after an evt reset", 32'(evt_config_valid), 1);
    expect_equal("evt copy reloaded from the master", 32'(match_offset), 700);
    domain_reset(DOMAIN_TDC, ADDR_TDC_STATUS, "tdc");
    expect_equal("epoch advanced by a soft tdc reset", 32'(clock_epoch), 2);
    wait (tdc_config_valid);
    wait_cycles(4);
    expect_equal("tdc working epoch after a soft tdc reset", 32'(tdc_epoch), 2);
    domain_reset(DOMAIN_TX, ADDR_TX_STATUS, "tx");
    domain_reset(DOMAIN_RX, ADDR_RX_STATUS, "rx");
    wait (rx_config_valid);
    expect_equal("rx IP reloaded from the master", rx_ip, 32'h0A00_0001);

    // Table access refused while evt is in reset
    write_register(ADDR_SOFT_RESET, 32'(1 << DOMAIN_EVT));
    wait_cycles(8);
    access(1'b1, ADDR_TABLE_COMMAND, 32'h0, data, status);
    expect_equal("table command during evt reset", 32'(status), 3);
    read_expect("table refused flag", ADDR_TABLE_COMMAND, 32'h4);
    write_register(ADDR_SOFT_RESET, 32'h0);

    // Reload after an evt reset alone, following an even and an odd number
    // of updates, so that the update tag has both values at the reset
    for (int writes = 2; writes <= 3; writes++) begin
      for (int w = 0; w < writes; w++) write_register(ADDR_MATCH_OFFSET, 32'(500 + 10 * writes + w));
      wait_cycles(40);
      expect_equal($sformatf("match offset after %0d updates", writes), 32'(match_offset),
                   32'(500 + 11 * writes - 1));
      write_register(ADDR_SOFT_RESET, 32'(1 << DOMAIN_EVT));
      wait_cycles(8);
      write_register(ADDR_SOFT_RESET, 32'h0);
      wait (!evt_config_valid);
      for (int cycle = 0; cycle < 2000 && !evt_config_valid; cycle++) @(posedge clk_reg);
      wait_cycles(4);
      expect_equal($sformatf("evt copy valid after %0d updates and an evt reset", writes),
                   32'(evt_config_valid), 1);
      expect_equal($sformatf("evt copy reloaded after %0d updates and an evt reset", writes),
                   32'(match_offset), 32'(500 + 11 * writes - 1));
    end
    write_register(ADDR_MATCH_OFFSET, 32'd700);
    wait_cycles(40);

    // Machine clock lost and back
    expect_equal("epoch before loss", 32'(clock_epoch), 2);
    read_expect("no trigger counted before the loss", ADDR_TRIGGER_COUNT, 32'h0);
    read_expect("recovery time of the start-up", ADDR_RECOVERY_TIME, 32'(startup_recovery));
    machine_run = 1'b0;
    wait_cycles(600);
    trigger = 1'b1;
    wait_cycles(10);
    trigger = 1'b0;
    access(1'b0, ADDR_RECOVERY_TIME, '0, data, status);
    expect_equal("recovery timed during the loss", 32'(data[RECOVERY_TIME_RUNNING_LSB]), 1);
    expect_equal("last recovery kept during the loss", 32'(data[23:0]), 32'(startup_recovery));
    access(1'b0, ADDR_STATUS, '0, data, status);
    expect_equal("clock lost flagged", 32'(data[STATUS_CLOCK_LOST_LSB]), 1);
    expect_equal("tdc held", 32'(data[STATUS_TDC_HELD_LSB]), 1);
    expect_equal("tdc reset asserted", 32'(tdc_rst_n), 0);
    expect_equal("evt kept running", 32'(evt_rst_n), 1);
    read_expect("lost trigger counted", ADDR_LOST_TRIGGERS, 32'h1);
    read_expect("registers kept through the loss", ADDR_MATCH_OFFSET, 32'd700);
    machine_run = 1'b1;
    wait (tdc_rst_n);
    $display("tdc released %0t after the machine clock returned", $time);
    expect_equal("epoch after recovery", 32'(clock_epoch), 3);
    wait (tdc_config_valid);
    wait_cycles(4);
    expect_equal("tdc working epoch", 32'(tdc_epoch), 3);
    access(1'b0, ADDR_CLOCK_STATUS, '0, data, status);
    expect_equal("one loss counted", data[31:16], 1);
    read_expect("recovery time of the loss", ADDR_RECOVERY_TIME, 32'(recovery_seen));
    checks++;
    if (recovery_seen < 24'(settle_cycles) || recovery_seen > 24'(settle_cycles) + 24'd100) begin
      failures++;
      $display("FAIL recovery time %0d cycles against a settle time of %0d", recovery_seen, settle_cycles);
    end
    read_expect("trigger of the loss counted", ADDR_TRIGGER_COUNT, 32'h1);
    read_expect("trigger of the loss settled", ADDR_SETTLED_TRIGGERS, 32'h1);
    expect_equal("retired event issued", 32'(issued), 1);

    // reg soft reset: SCRATCH back to its reset value, the configuration and
    // every working copy kept, also through the next refresh
    watch_copies = 1'b1;
    write_register(ADDR_SOFT_RESET, 32'(1 << DOMAIN_REG));
    wait (!reg_rst_n);
    wait (reg_rst_n);
    read_expect("SCRATCH after reg reset", ADDR_SCRATCH, RESET_SCRATCH);
    read_expect("recovery time kept through a reg reset", ADDR_RECOVERY_TIME, 32'(recovery_seen));
    read_expect("trigger count kept through a reg reset", ADDR_TRIGGER_COUNT, 32'h1);
    read_expect("MATCH_OFFSET kept through a reg reset", ADDR_MATCH_OFFSET, 32'd700);
    read_expect("IP_ADDRESS kept through a reg reset", ADDR_IP_ADDRESS, 32'h0A00_0001);
    @(negedge clk_reg);
    registers.refresh_count = 16'hFFF0;
    wait_cycles(80);
    watch_copies = 1'b0;
    expect_equal("reg cycles with a working copy invalid or changed by the reg reset", 32'(copy_disturbances), 0);
    expect_equal("evt copy kept through a reg reset", 32'(match_offset), 700);

    // Trigger late in the hold. It rises eight cycles before the settle time
    // ends and is counted about five before, so no quiet point falls between
    // it and the earliest release. It must be retired with the epoch of the
    // hold and ahead of the release.
    machine_run = 1'b0;
    wait (machine_clock_lost);
    machine_run = 1'b1;
    wait (!machine_clock_lost && tdc_lock);
    wait_cycles(int'(settle_cycles) - 8);
    late_trigger_at = $realtime;
    trigger = 1'b1;
    wait_cycles(10);
    trigger = 1'b0;
    wait (tdc_rst_n);
    late_released_at = $realtime;
    expect_equal("epoch after the second recovery", 32'(clock_epoch), 4);
    expect_equal("late trigger retired with the epoch of the hold", 32'(retire_epoch_seen), 3);
    checks++;
    if (!(retire_seen_at > late_trigger_at && retire_seen_at < late_released_at)) begin
      failures++;
      $display("FAIL late trigger at %0t not retired before the tdc release at %0t (last request %0t)",
               late_trigger_at, late_released_at, retire_seen_at);
    end
    expect_equal("late trigger issued", 32'(issued), 2);
    wait (tdc_config_valid);
    wait_cycles(4);
    checks++;
    if (recovery_seen < 24'(settle_cycles) || recovery_seen > 24'(settle_cycles) + 24'd100) begin
      failures++;
      $display("FAIL recovery time %0d cycles with a late trigger, settle time %0d", recovery_seen, settle_cycles);
    end
    read_expect("recovery time with a late trigger", ADDR_RECOVERY_TIME, 32'(recovery_seen));
    read_expect("late trigger counted", ADDR_TRIGGER_COUNT, 32'h2);
    read_expect("late trigger settled", ADDR_SETTLED_TRIGGERS, 32'h2);

    // A synchronized lock that drops for one cycle, as one upset in its
    // synchronizer makes it, must not hold tdc. The forced value stays until
    // the synchronizer's next edge, so it is seen in exactly one cycle.
    @(posedge clk_reg);
    #1 force reset_control.tdc_locked = 1'b0;
    #1 release reset_control.tdc_locked;
    wait_cycles(4);
    expect_equal("tdc kept running through a one-cycle lock drop", 32'(tdc_held), 0);
    expect_equal("epoch kept through a one-cycle lock drop", 32'(clock_epoch), 4);

    // A trigger every eight cycles leaves no quiet point, so the hold ends at
    // the wait limit of 4096 cycles past the settle time. The triggers still
    // owed are settled after the release.
    machine_run = 1'b0;
    wait (machine_clock_lost);
    machine_run = 1'b1;
    wait (!machine_clock_lost);
    storm = 1'b1;
    wait (tdc_rst_n);
    storm = 1'b0;
    wait (tdc_config_valid);
    wait_cycles(4);
    checks++;
    if (recovery_seen < 24'(settle_cycles) + 24'd4096 || recovery_seen > 24'(settle_cycles) + 24'd4196) begin
      failures++;
      $display("FAIL recovery time %0d cycles in a trigger storm, settle time %0d and a wait of 4096",
               recovery_seen, settle_cycles);
    end
    wait_cycles(100);
    access(1'b0, ADDR_TRIGGER_COUNT, '0, data, status);
    storm_triggers = data;
    read_expect("storm triggers all settled", ADDR_SETTLED_TRIGGERS, storm_triggers);

    // Trigger just before the host ends a soft tdc reset. The write clears
    // the bit before any quiet point, and the release must still wait for
    // the trigger's retired event.
    write_register(ADDR_SOFT_RESET, 32'(1 << DOMAIN_TDC));
    wait (!tdc_rst_n);
    wait_cycles(100);
    late_trigger_at = $realtime;
    trigger = 1'b1;
    write_register(ADDR_SOFT_RESET, 32'h0);
    trigger = 1'b0;
    wait (tdc_rst_n);
    late_released_at = $realtime;
    checks++;
    if (!(retire_seen_at > late_trigger_at && retire_seen_at < late_released_at)) begin
      failures++;
      $display("FAIL trigger at %0t not retired before the soft tdc release at %0t (last request %0t)",
               late_trigger_at, late_released_at, retire_seen_at);
    end
    expect_equal("epoch advanced by the soft tdc reset", 32'(clock_epoch), 6);
    wait_cycles(100);
    read_expect("trigger of the soft tdc reset counted", ADDR_TRIGGER_COUNT, storm_triggers + 1);
    read_expect("trigger of the soft tdc reset settled", ADDR_SETTLED_TRIGGERS, storm_triggers + 1);

    // The same in a trigger storm ends at the wait limit of 4095 cycles
    write_register(ADDR_SOFT_RESET, 32'(1 << DOMAIN_TDC));
    wait (!tdc_rst_n);
    storm = 1'b1;
    wait_cycles(100);
    write_register(ADDR_SOFT_RESET, 32'h0);
    soft_cleared_at = $realtime;
    wait (tdc_rst_n);
    storm = 1'b0;
    late_released_at = $realtime;
    checks++;
    if (late_released_at - soft_cleared_at < 4095 * 20ns || late_released_at - soft_cleared_at > 4200 * 20ns) begin
      failures++;
      $display("FAIL soft tdc reset in a trigger storm released %0t after the write, 4095 cycles expected",
               late_released_at - soft_cleared_at);
    end
    expect_equal("epoch advanced by the soft tdc reset in a storm", 32'(clock_epoch), 7);
    wait_cycles(100);
    access(1'b0, ADDR_TRIGGER_COUNT, '0, data, status);
    storm_triggers = data;
    read_expect("storm triggers of the soft tdc reset all settled", ADDR_SETTLED_TRIGGERS, storm_triggers);

    // Link writes: undone without a confirming request, kept with one
    wait (phy_reset_n);
    phy_resets = 0;
    read_expect("nothing undone yet", ADDR_PHY_CONTROL, 32'h0);
    write_register(ADDR_MDIO_COMMAND, 32'h1940_0000);
    wait_cycles(CONFIRM_CYCLES + 20);
    expect_equal("PHY reset after an unconfirmed write frame", 32'(phy_resets), 1);
    read_expect("one write undone", ADDR_PHY_CONTROL, 32'h0001_0001);
    wait (phy_reset_n);
    do access(1'b0, ADDR_MDIO_COMMAND, '0, data, status); while (data[31]);

    // Requests taken while the frame runs confirm nothing, however many, and
    // BUSY reads set in each of them, even once the frame has ended. The
    // first request after the frame is not enough either.
    write_register(ADDR_MDIO_COMMAND, 32'h1940_0000);
    for (int i = 0; i < 4; i++) begin
      wait_cycles(200);
      take_request();
    end
    wait (!registers.mdio_busy);
    access(1'b0, ADDR_MDIO_COMMAND, '0, data, status);
    expect_equal("BUSY set in a request taken during the frame", 32'(data[31]), 1);
    take_request();
    access(1'b0, ADDR_MDIO_COMMAND, '0, data, status);
    expect_equal("BUSY clear in the first request after the frame", 32'(data[31]), 0);
    wait_cycles(CONFIRM_CYCLES + 20);
    expect_equal("PHY reset after requests during the frame and one after it", 32'(phy_resets), 2);
    read_expect("two write frames undone", ADDR_PHY_CONTROL, 32'h0002_0000);
    wait (phy_reset_n);
    do access(1'b0, ADDR_MDIO_COMMAND, '0, data, status); while (data[31]);

    write_register(ADDR_MDIO_COMMAND, 32'h1940_0000);
    wait_cycles(CONFIRM_CYCLES / 2);
    confirm_link();
    wait_cycles(CONFIRM_CYCLES + 20);
    expect_equal("no PHY reset after a confirmed write frame", 32'(phy_resets), 2);
    do access(1'b0, ADDR_MDIO_COMMAND, '0, data, status); while (data[31]);

    write_register(ADDR_MDIO_COMMAND, 32'h0000_0401);
    wait_cycles(CONFIRM_CYCLES + 20);
    expect_equal("no PHY reset after a read frame", 32'(phy_resets), 2);
    do access(1'b0, ADDR_MDIO_COMMAND, '0, data, status); while (data[31]);

    write_register(ADDR_MDIO_COMMAND, 32'h1940_0000);
    write_register(ADDR_PHY_CONTROL, 32'h1);
    wait (phy_reset_n);
    wait_cycles(CONFIRM_CYCLES + 20);
    expect_equal("the PHY_CONTROL.RESET pulse alone after a write frame", 32'(phy_resets), 3);
    read_expect("a PHY_CONTROL.RESET pulse undoes nothing", ADDR_PHY_CONTROL, 32'h0002_0000);
    do access(1'b0, ADDR_MDIO_COMMAND, '0, data, status); while (data[31]);

    write_register(ADDR_IP_ADDRESS, 32'h0A00_0002);
    write_register(ADDR_MAC_LOW, 32'h0000_0BAD);
    wait_cycles(CONFIRM_CYCLES + 200);
    read_expect("IP_ADDRESS back at reset", ADDR_IP_ADDRESS, RESET_IP_ADDRESS);
    read_expect("MAC_LOW back at reset", ADDR_MAC_LOW, RESET_MAC_LOW);
    expect_equal("tx IP back at reset", tx_ip, RESET_IP_ADDRESS);
    expect_equal("rx IP back at reset", rx_ip, RESET_IP_ADDRESS);
    expect_equal("no PHY reset for an address write", 32'(phy_resets), 3);
    read_expect("three writes undone", ADDR_PHY_CONTROL, 32'h0003_0000);

    // A request taken before the working copies hold the new address, and one
    // after, do not confirm it
    write_register(ADDR_IP_ADDRESS, 32'h0A00_0004);
    take_request();
    wait_cycles(100);
    take_request();
    wait_cycles(CONFIRM_CYCLES + 200);
    read_expect("IP_ADDRESS confirmed too early back at reset", ADDR_IP_ADDRESS, RESET_IP_ADDRESS);
    read_expect("four writes undone", ADDR_PHY_CONTROL, 32'h0004_0000);

    write_register(ADDR_IP_ADDRESS, 32'h0A00_0003);
    wait_cycles(100);
    take_request();
    take_request();
    wait_cycles(CONFIRM_CYCLES + 200);
    read_expect("confirmed IP_ADDRESS kept", ADDR_IP_ADDRESS, 32'h0A00_0003);
    expect_equal("confirmed tx IP kept", tx_ip, 32'h0A00_0003);
    read_expect("still four writes undone", ADDR_PHY_CONTROL, 32'h0004_0000);

    // A TX soft reset is a pulse
    write_register(ADDR_SOFT_RESET, 32'(1 << DOMAIN_TX));
    wait (!tx_rst_n);
    wait (tx_rst_n);
    wait_cycles(20);
    read_expect("SOFT_RESET.TX clears itself", ADDR_SOFT_RESET, 32'h0);

    $display("registers_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) $fatal(1, "registers_tb failed");
    $finish;
  end

  initial begin
    #8ms;
    $fatal(1, "registers_tb: time-out");
  end

endmodule
