// Four-state power-up run of bergamot_top, failing on an unknown control output
module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // must equal the channel count of the elaborated top
  parameter int  CHANNELS         = 2;

  // Run times in microseconds
  parameter real RELEASE_LIMIT    = 200.0;
  parameter real CHECK_TIME       = 20.0;
  parameter real MINIMUM_END      = 45.0;

  // Board delays in nanoseconds
  parameter real BOARD_OUT        = 4.0;
  parameter real BOARD_IN         = 1.5;

  logic [CHANNELS-1:0] hit_p;
  logic        machine_clock_p, trigger_p, oscillator;
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba, sdram_dqm;
  logic [12:0] sdram_a;
  wire  [15:0] sdram_dq;
  logic        rgmii_txc, rgmii_tx_ctl, rgmii_rxc, rgmii_rx_ctl;
  logic [3:0]  rgmii_txd, rgmii_rxd;
  logic        phy_mdc, phy_reset_n;
  wire         phy_mdio;

  // The top comes elaborated, its parameters already set
  bergamot_top dut (
    .hit_p, .machine_clock_p, .trigger_p, .oscillator,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .phy_mdc, .phy_mdio, .phy_reset_n
  );

  // Clocks, started at unrelated phases
  initial begin
    oscillator = 1'b0;
    #3.0;
    forever #20.0 oscillator = !oscillator;
  end

  initial begin
    machine_clock_p = 1'b0;
    #11.0;
    forever #12.5 machine_clock_p = !machine_clock_p;
  end

  initial begin
    rgmii_rxc = 1'b0;
    #1.3;
    forever #4.0 rgmii_rxc = !rgmii_rxc;
  end

  // Idle inputs. The PHY sends no frame, and MDIO has the board's pull-up.
  assign hit_p        = '0;
  assign trigger_p    = 1'b0;
  assign rgmii_rx_ctl = 1'b0;
  assign rgmii_rxd    = 4'h0;

  pullup (phy_mdio);

  // SDRAM behind the board traces, as in top_bench
  logic        chip_clk, chip_cke, chip_cs_n, chip_ras_n, chip_cas_n, chip_we_n, chip_dq_oe;
  logic [1:0]  chip_ba, chip_dqm;
  logic [12:0] chip_a;
  logic [15:0] chip_dq_in, chip_dq_out, board_dq;
  logic        chip_dq_driven, board_driven;

  assign #(BOARD_OUT) chip_clk   = sdram_clk;
  assign #(BOARD_OUT) chip_cke   = sdram_cke;
  assign #(BOARD_OUT) chip_cs_n  = sdram_cs_n;
  assign #(BOARD_OUT) chip_ras_n = sdram_ras_n;
  assign #(BOARD_OUT) chip_cas_n = sdram_cas_n;
  assign #(BOARD_OUT) chip_we_n  = sdram_we_n;
  assign #(BOARD_OUT) chip_ba    = sdram_ba;
  assign #(BOARD_OUT) chip_a     = sdram_a;
  assign #(BOARD_OUT) chip_dqm   = sdram_dqm;
  assign #(BOARD_OUT) chip_dq_in = sdram_dq;
  assign #(BOARD_OUT) chip_dq_oe = dut.sdram_dq_oe;

  assign #(BOARD_IN) board_dq     = chip_dq_out;
  assign #(BOARD_IN) board_driven = chip_dq_driven;
  assign sdram_dq = board_driven ? board_dq : 'z;

  sdram_model sdram (
    .clk(chip_clk), .cke(chip_cke), .cs_n(chip_cs_n), .ras_n(chip_ras_n), .cas_n(chip_cas_n),
    .we_n(chip_we_n), .ba(chip_ba), .a(chip_a), .dqm(chip_dqm),
    .dq_in(chip_dq_in), .dq_in_driven(chip_dq_oe), .dq_out(chip_dq_out), .dq_driven(chip_dq_driven)
  );

  // Domain resets
  localparam int DOMAINS = 9;

  string       domain_name [DOMAINS];
  logic [DOMAINS-1:0] released;
  bit   [DOMAINS-1:0] asserted;
  bit   [DOMAINS-1:0] seen;
  int          reasserted;
  realtime     last_release;

  // Ports are checked from the release of the domain that drives them
  bit armed_reg, armed_tx, armed_evt;

  assign released = {dut.tdc_unit_rst_n, dut.tdc_rst_n, dut.evt_unit_rst_n, dut.evt_rst_n,
                     dut.pulser_rst_n, dut.rx_rst_n, dut.tx_rst_n, dut.reg_rst_n,
                     dut.reg_por_rst_n};

  initial begin
    domain_name[0] = "reg_por_rst_n";
    domain_name[1] = "reg_rst_n";
    domain_name[2] = "tx_rst_n";
    domain_name[3] = "rx_rst_n";
    domain_name[4] = "pulser_rst_n";
    domain_name[5] = "evt_rst_n";
    domain_name[6] = "evt_unit_rst_n";
    domain_name[7] = "tdc_rst_n";
    domain_name[8] = "tdc_unit_rst_n";
  end

  // A release counts only after the reset has been seen asserted, because the
  // synchronizers shift in ones while their request flops are still unknown.
  // Once out of reset, a domain must stay out of it for the rest of the run.
  always @(released) begin
    for (int d = 0; d < DOMAINS; d++) begin
      if (released[d] === 1'b0) asserted[d] = 1'b1;
      if (released[d] === 1'b1 && asserted[d] && !seen[d]) begin
        seen[d]      = 1'b1;
        last_release = $realtime;
        if (d == 1) armed_reg = 1'b1;
        if (d == 2) armed_tx = 1'b1;
        if (d == 6) armed_evt = 1'b1;
        $display("xcheck: %s released at %0.3f us", domain_name[d], $realtime / 1000.0);
      end else if (released[d] !== 1'b1 && seen[d]) begin
        reasserted++;
        $display("XCHECK %s = %b at %0.3f us, after its release", domain_name[d], released[d],
                 $realtime / 1000.0);
      end
    end
  end

  localparam int PORTS = 20;

  string port_name [PORTS];
  string port_rule [PORTS];
  int    offences [PORTS];

  initial begin
    port_name[0]  = "sdram_clk";    port_rule[0]  = "never X or Z";
    port_name[1]  = "sdram_cke";    port_rule[1]  = "never X or Z";
    port_name[2]  = "sdram_cs_n";   port_rule[2]  = "never X or Z";
    port_name[3]  = "sdram_ras_n";  port_rule[3]  = "never X or Z";
    port_name[4]  = "sdram_cas_n";  port_rule[4]  = "never X or Z";
    port_name[5]  = "sdram_we_n";   port_rule[5]  = "never X or Z";
    port_name[6]  = "sdram_dqm";    port_rule[6]  = "never X or Z";
    port_name[7]  = "sdram_dq_oe";  port_rule[7]  = "never X or Z";
    port_name[8]  = "sdram_ba";     port_rule[8]  = "known at a rising sdram_clk with CS low and a command other than NOP";
    port_name[9]  = "sdram_a";      port_rule[9]  = "known at a rising sdram_clk with CS low and a command other than NOP";
    port_name[10] = "sdram_dq";     port_rule[10] = "bytes with DQM low known at a rising sdram_clk with WRITE";
    port_name[11] = "rgmii_txc";    port_rule[11] = "never X or Z";
    port_name[12] = "rgmii_tx_ctl"; port_rule[12] = "low, nothing is sent to the board";
    port_name[13] = "rgmii_txd";    port_rule[13] = "known at a rising TXC with TX_CTL high and at the falling TXC after it";
    port_name[14] = "phy_mdc";      port_rule[14] = "never X or Z";
    port_name[15] = "mdio_enable";  port_rule[15] = "never X or Z";
    port_name[16] = "phy_mdio";     port_rule[16] = "never X, Z is pulled up";
    port_name[17] = "phy_reset_n";  port_rule[17] = "never X or Z";
    port_name[18] = "udp_valid";    port_rule[18] = "low, no stream packet before a resync request and no reply";
    port_name[19] = "status_epoch"; port_rule[19] = "zero from 2 us after the reg and evt releases, no resync request";
  end

  task automatic offence(input int port, input string value);
    if (offences[port] == 0)
      $display("XCHECK %s = %s at %0.3f us", port_name[port], value, $realtime / 1000.0);
    offences[port]++;
  endtask

  // Control outputs, checked at every change and when armed
  `define XCHECK_ALWAYS(port, signal, armed) \
    always @(signal or armed) if (armed && $isunknown(signal)) offence(port, $sformatf("%b", signal));

  `XCHECK_ALWAYS(0,  sdram_clk,       armed_evt)
  `XCHECK_ALWAYS(1,  sdram_cke,       armed_evt)
  `XCHECK_ALWAYS(2,  sdram_cs_n,      armed_evt)
  `XCHECK_ALWAYS(3,  sdram_ras_n,     armed_evt)
  `XCHECK_ALWAYS(4,  sdram_cas_n,     armed_evt)
  `XCHECK_ALWAYS(5,  sdram_we_n,      armed_evt)
  `XCHECK_ALWAYS(6,  sdram_dqm,       armed_evt)
  `XCHECK_ALWAYS(7,  dut.sdram_dq_oe, armed_evt)
  `XCHECK_ALWAYS(11, rgmii_txc,       armed_tx)
  `XCHECK_ALWAYS(14, phy_mdc,         armed_reg)
  `XCHECK_ALWAYS(15, dut.mdio_enable, armed_reg)
  `XCHECK_ALWAYS(16, phy_mdio,        armed_reg)
  `XCHECK_ALWAYS(17, phy_reset_n,     armed_reg)

  // Nothing reaches the board, so no frame may leave it. A stream packet or
  // reply offered to the transmitter is judged too, because the frame that it
  // starts can stay hidden at the pins when the transmitter decodes an unknown
  // state as idle.
  always @(rgmii_tx_ctl or armed_tx) if (armed_tx && rgmii_tx_ctl !== 1'b0) offence(12, $sformatf("%b", rgmii_tx_ctl));
  always @(dut.network.udp_valid or armed_tx)
    if (armed_tx && dut.network.udp_valid !== '0) offence(18, $sformatf("%b", dut.network.udp_valid));

  // The stream epoch reaches reg (LINK_STATUS[8]) through a word crossing that
  // holds no value until its first transfer after both releases.
  bit armed_epoch;

  initial begin
    wait (armed_reg && armed_evt);
    #2000.0;
    armed_epoch = 1'b1;
  end

  always @(dut.network.status_epoch or armed_epoch)
    if (armed_epoch && dut.network.status_epoch !== '0) offence(19, $sformatf("%b", dut.network.status_epoch));

  // SDRAM address, bank and write data where the device samples them
  int commands, writes;

  always @(posedge sdram_clk) begin
    if (armed_evt && sdram_cs_n === 1'b0 && {sdram_ras_n, sdram_cas_n, sdram_we_n} !== 3'b111) begin
      commands++;
      if ($isunknown(sdram_ba)) offence(8, $sformatf("%b", sdram_ba));
      if ($isunknown(sdram_a))  offence(9, $sformatf("%b", sdram_a));
      if ({sdram_ras_n, sdram_cas_n, sdram_we_n} === 3'b100) begin
        writes++;
        if ((!sdram_dqm[0] && $isunknown(sdram_dq[7:0])) || (!sdram_dqm[1] && $isunknown(sdram_dq[15:8])))
          offence(10, $sformatf("%b", sdram_dq));
      end
    end
  end

  // RGMII data: the low nibble at the rising TXC edge, the high one at the falling edge
  int transmit_cycles;
  bit transmit_enable;

  always @(posedge rgmii_txc) begin
    transmit_enable = armed_tx && rgmii_tx_ctl === 1'b1;
    if (transmit_enable) begin
      transmit_cycles++;
      if ($isunknown(rgmii_txd)) offence(13, $sformatf("%b", rgmii_txd));
    end
  end

  always @(negedge rgmii_txc) begin
    if (transmit_enable && $isunknown(rgmii_txd)) offence(13, $sformatf("%b", rgmii_txd));
  end

  // Run: every domain released within the limit, then the check time
  initial begin
    int failures;

    while (seen != '1 && $realtime < RELEASE_LIMIT * 1000.0) #10.0;

    if (seen != '1) begin
      for (int d = 0; d < DOMAINS; d++)
        if (!seen[d])
          $display("XCHECK %s still %b at %0.3f us", domain_name[d], released[d], $realtime / 1000.0);
      $display("FAIL xcheck_tb: domains in reset after %0.1f us", RELEASE_LIMIT);
      $finish;
    end

    #(CHECK_TIME * 1000.0);
    while ($realtime < MINIMUM_END * 1000.0) #10.0;

    failures = reasserted;
    $display("xcheck: %0d SDRAM commands other than NOP, %0d writes, %0d RGMII cycles with TX_CTL high",
             commands, writes, transmit_cycles);
    for (int p = 0; p < PORTS; p++) begin
      if (offences[p] != 0)
        $display("xcheck: %-12s %6d offences, rule: %s", port_name[p], offences[p], port_rule[p]);
      failures += offences[p];
    end

    if (failures == 0)
      $display("PASS xcheck_tb: no unknown control output for %0.1f us after the last release at %0.3f us",
               CHECK_TIME, last_release / 1000.0);
    else
      $display("FAIL xcheck_tb: %0d offences", failures);
    $finish;
  end

endmodule
