// bergamot_top on its pins, with the SDRAM on the board and taps for the testbench
module top_bench #(
  parameter int  CHANNELS         = bergamot_pkg::NUM_CHANNELS,
  parameter int  PHY_RESET_CYCLES = 2_000,
  parameter real BOARD_OUT        = 4.0,
  parameter real BOARD_IN         = 1.5
) (
  input  logic [CHANNELS-1:0] hit_p,
  input  logic                machine_clock_p,
  input  logic                trigger_p,
  input  logic                oscillator,

  output logic                rgmii_txc,
  output logic                rgmii_tx_ctl,
  output logic [3:0]          rgmii_txd,
  input  logic                rgmii_rxc,
  input  logic                rgmii_rx_ctl,
  input  logic [3:0]          rgmii_rxd,
  output logic                phy_mdc,
  output logic                phy_reset_n
);

  timeunit 1ns;
  timeprecision 1ps;

  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba, sdram_dqm;
  logic [12:0] sdram_a;
  wire  [15:0] sdram_dq;
  wire         phy_mdio;

  bergamot_top #(.CHANNELS(CHANNELS), .PHY_RESET_CYCLES(PHY_RESET_CYCLES)) dut (
    .hit_p, .machine_clock_p, .trigger_p, .oscillator,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .phy_mdc, .phy_mdio, .phy_reset_n
  );

  // Board traces with assumed delays. The device needs to know when the FPGA
  // drives DQ to check for contention, which the pin alone does not tell, so
  // that one comes from the output enable inside the top.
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

  // Taps for the reference model. After every rising tdc edge the testbench gets
  // the edge time, the coarse count it left, whether the channels ran at it and
  // the raw words that the next edge writes into the latency buffers.
  import "DPI-C" function void top_bench_tdc_edge(input real t_ps, input int unsigned count,
                                                  input bit aligned, input bit live);
  import "DPI-C" function void top_bench_raw_word(input int channel, input int unsigned raw);
  import "DPI-C" function void top_bench_ring_write(input longint unsigned word);

  real tdc_rise_ps;
  bit  channels_live;

  always @(posedge dut.clk_tdc) begin
    tdc_rise_ps   = $realtime / 1ps;
    channels_live = dut.group_rst_n[0];
  end

  always @(negedge dut.clk_tdc) begin
    if (dut.tdc_unit_rst_n) begin
      for (int channel = 0; channel < CHANNELS; channel++)
        if (dut.raw_valid[channel] && dut.raw_ready[channel])
          top_bench_raw_word(channel, 32'(dut.raw_word[channel]));
    end
    top_bench_tdc_edge(tdc_rise_ps, dut.coarse_count, dut.coarse_aligned, channels_live);
  end

  always @(posedge dut.clk_evt) begin
    if (dut.evt_unit_rst_n && dut.ring_write_valid && dut.ring_write_ready)
      top_bench_ring_write(dut.ring_write_word);
  end

endmodule
