// bergamot_top on its pins, for the comparison of the RTL with the synthesized netlist
module gate_bench #(
  parameter longint unsigned SEED      = 1,
  parameter real             BOARD_OUT = 4.0,
  parameter real             BOARD_IN  = 1.5,

  // Stimulus and run times in microseconds. The tdc domain is released at
  // about 108 us and the SDRAM takes its first command after 200 us.
  parameter real             HITS_FROM = 112.0,
  parameter real             HITS_TO   = 250.0,
  parameter real             RUN_TIME  = 330.0
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHANNELS = bergamot_pkg::NUM_CHANNELS;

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

  // the netlist has the default parameters, so the RTL takes them too
  bergamot_top dut (
    .hit_p, .machine_clock_p, .trigger_p, .oscillator,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .phy_mdc, .phy_mdio, .phy_reset_n
  );

  // Board and SDRAM, as in top_bench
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

  // Clocks at unrelated phases, the PHY idle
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

  assign rgmii_rx_ctl = 1'b0;
  assign rgmii_rxd    = 4'h0;

  // Hits reach the line model of the model library directly. The pins are
  // driven as well, although neither the RTL line model nor the netlist's
  // replacement of the first flop rank looks at them.
  import "DPI-C" function void bergamot_line_setup(input longint unsigned seed, input int corner,
                                                   input int channels);
  import "DPI-C" function void bergamot_line_add_pulse(input int channel, input real rise_ps,
                                                       input real fall_ps);

  initial begin
    bergamot_line_setup(SEED, 1, CHANNELS);
    hit_p     = '0;
    trigger_p = 1'b0;
  end

  // Each channel has its own draw, so the pulses of different channels overlap
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_hits
    initial begin
      int unsigned state;
      real rise_ns;
      real width_ns;

      state = 32'(SEED) * 2654435761 + 32'(channel) * 40503 + 1;
      rise_ns = HITS_FROM * 1000.0;
      forever begin
        state    = state * 1664525 + 1013904223;
        rise_ns  = rise_ns + 300.0 + real'(state % 1700) + real'(state >> 22) / 1024.0;
        state    = state * 1664525 + 1013904223;
        width_ns = 6.0 + real'(state % 30) + real'(state >> 24) / 256.0;
        if (rise_ns > HITS_TO * 1000.0) break;
        #(rise_ns - $realtime);
        bergamot_line_add_pulse(channel, rise_ns * 1000.0, (rise_ns + width_ns) * 1000.0);
        hit_p[channel] = 1'b1;
        #(width_ns);
        hit_p[channel] = 1'b0;
      end
    end
  end

  initial begin
    int unsigned state;
    real time_ns;

    state   = 32'(SEED) * 362437 + 7;
    time_ns = (HITS_FROM + 2.0) * 1000.0;
    while (time_ns < HITS_TO * 1000.0) begin
      #(time_ns - $realtime);
      trigger_p = 1'b1;
      #40.0;
      trigger_p = 1'b0;
      state   = state * 1664525 + 1013904223;
      time_ns = time_ns + 1500.0 + real'(state % 3000);
    end
  end

  // Transcript of the pins
  int transcript;
  int commands, writes, transmit_edges, management_changes;

  initial begin
    string name;
    if (!$value$plusargs("transcript=%s", name)) name = "transcript.txt";
    transcript = $fopen(name, "w");
    if (transcript == 0) $fatal(1, "gate_bench: cannot open %s", name);
  end

  // SDRAM commands other than NOP, where the device samples them
  always @(posedge sdram_clk) begin
    if (sdram_cs_n == 1'b0 && {sdram_ras_n, sdram_cas_n, sdram_we_n} != 3'b111) begin
      commands++;
      if ({sdram_ras_n, sdram_cas_n, sdram_we_n} == 3'b100) begin
        writes++;
        $fdisplay(transcript, "%0t sdram %b%b%b ba %h a %h dqm %b dq %h", $time, sdram_ras_n, sdram_cas_n,
                  sdram_we_n, sdram_ba, sdram_a, sdram_dqm, sdram_dq);
      end else begin
        $fdisplay(transcript, "%0t sdram %b%b%b ba %h a %h dqm %b", $time, sdram_ras_n, sdram_cas_n,
                  sdram_we_n, sdram_ba, sdram_a, sdram_dqm);
      end
    end
  end

  always @(sdram_cke) $fdisplay(transcript, "%0t sdram cke %b", $time, sdram_cke);

  // RGMII at both TXC edges while TX_CTL is high, and at its changes
  logic transmit_previous = 1'b0;

  always @(rgmii_txc) begin
    if (rgmii_tx_ctl || transmit_previous) begin
      transmit_edges++;
      $fdisplay(transcript, "%0t rgmii %b %b %h", $time, rgmii_txc, rgmii_tx_ctl, rgmii_txd);
    end
    transmit_previous = rgmii_tx_ctl;
  end

  always @(phy_mdc or phy_mdio or phy_reset_n) begin
    management_changes++;
    $fdisplay(transcript, "%0t phy mdc %b mdio %b reset_n %b", $time, phy_mdc, phy_mdio, phy_reset_n);
  end

  initial begin
    #(RUN_TIME * 1000.0);
    $fdisplay(transcript, "end %0d commands %0d writes %0d transmit edges %0d management changes",
              commands, writes, transmit_edges, management_changes);
    $fclose(transcript);
    $display("gate_bench: %0.1f us, %0d SDRAM commands other than NOP, %0d writes, %0d RGMII edges with TX_CTL high, %0d management changes",
             RUN_TIME, commands, writes, transmit_edges, management_changes);
    $finish;
  end

endmodule
