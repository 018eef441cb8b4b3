// bergamot-tdc top level
//
// The top holds the pads, the PLLs, the domain resets, the register block and
// the crossings between domains, and connects the units. Every LVDS pair is
// one port on its positive pin; the pin plan gives it IO_TYPE=LVDS and the
// tools place the complement.
module bergamot_top #(
  parameter int CHANNELS         = bergamot_pkg::NUM_CHANNELS,
  parameter int COPIES           = 3,
  parameter int PHY_RESET_CYCLES = 1 << 19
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
  logic tdc_rst_n, evt_rst_n, reg_rst_n, tx_rst_n, rx_rst_n, pulser_rst_n;
  logic clk_tdc, clk_bunch, clk_evt, clk_reg, clk_tx, clk_tx90, clk_pulser, clk_rx;
  logic tdc_lock, system_lock, transmit_lock, machine_toggle;
  logic phase_step_enable, phase_step_direction;
  logic [15:0] phase_step_interval;

  clocks clocks (
    .machine_clock (machine_clock_p),
    .oscillator,
    .rgmii_rxc,
    .clk_tdc, .clk_bunch, .clk_evt, .clk_reg, .clk_tx, .clk_tx90, .clk_pulser, .clk_rx,
    .tdc_lock, .system_lock, .transmit_lock, .machine_toggle,
    .reg_rst_n (reg_rst_n),
    .phase_step_enable, .phase_step_direction, .phase_step_interval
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

  reset_control reset_control (
    .clk_reg, .system_lock, .tdc_lock, .transmit_lock, .machine_toggle,
    .trigger_raw (trigger_p),
    .soft_write, .soft_data, .soft_hold,
    .loss_threshold, .return_threshold, .settle_cycles,
    .machine_clock_lost, .tdc_held, .clock_epoch, .loss_count, .lost_triggers, .window_edges,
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
  logic [1:0]  bus_status;

  // Working configuration in the unit domains
  logic [7:0]  tdc_epoch;
  logic        tdc_config_valid;
  logic [10:0] match_offset;
  logic [8:0]  match_width;
  logic [3:0]  match_early, match_late;
  logic [CHANNELS-1:0] active_bank;
  logic [CHANNELS-1:0][15:0] period_scale;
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

  logic        mdio_out, mdio_enable;

  registers #(
    .CHANNELS         (CHANNELS),
    .COPIES           (COPIES),
    .PHY_RESET_CYCLES (PHY_RESET_CYCLES)
  ) registers (
    .clk_reg, .reg_rst_n, .reg_por_rst_n, .reset_request,
    .bus_request, .bus_write, .bus_address, .bus_write_data, .bus_read_data, .bus_done, .bus_status,
    .system_lock, .tdc_lock, .transmit_lock, .machine_clock_lost, .tdc_held, .clock_epoch,
    .loss_count, .lost_triggers, .window_edges,
    .soft_hold, .soft_write, .soft_data, .loss_threshold, .return_threshold, .settle_cycles,
    .phase_step_enable, .phase_step_direction, .phase_step_interval,
    .phy_reset_n, .mdc (phy_mdc), .mdio_out, .mdio_enable, .mdio_in (phy_mdio),
    .clk_tdc, .tdc_epoch, .tdc_config_valid, .tdc_status,
    .clk_evt, .match_offset, .match_width, .match_early, .match_late, .active_bank, .period_scale,
    .evt_config_valid, .evt_status,
    .table_request, .table_write, .table_channel, .table_address, .table_write_data,
    .table_read_data, .table_error, .table_done,
    .clk_tx, .tx_mac, .tx_ip, .tx_config_valid, .tx_status,
    .clk_rx, .rx_mac, .rx_ip, .rx_config_valid, .rx_status
  );

  assign phy_mdio = mdio_enable ? mdio_out : 1'bz;

  // Domain alive words, first word of each status window
  always_comb begin
    tdc_status = '0;
    evt_status = '0;
    tx_status  = '0;
    rx_status  = '0;
    tdc_status[0][0] = 1'b1;
    evt_status[0][0] = 1'b1;
    tx_status[0][0]  = 1'b1;
    rx_status[0][0]  = 1'b1;
  end

  // Units not yet connected: tables answer with no error, the bus is idle,
  // SDRAM and RGMII outputs are parked.
  assign table_read_data = '0;
  assign table_error     = '0;
  assign table_done      = table_request;

  assign bus_request    = 1'b0;
  assign bus_write      = 1'b0;
  assign bus_address    = '0;
  assign bus_write_data = '0;

  assign sdram_clk   = 1'b0;
  assign sdram_cke   = 1'b0;
  assign sdram_cs_n  = 1'b1;
  assign sdram_ras_n = 1'b1;
  assign sdram_cas_n = 1'b1;
  assign sdram_we_n  = 1'b1;
  assign sdram_ba    = '0;
  assign sdram_a     = '0;
  assign sdram_dqm   = '1;
  assign sdram_dq    = 'z;

  assign rgmii_txc    = 1'b0;
  assign rgmii_tx_ctl = 1'b0;
  assign rgmii_txd    = '0;

  // Inputs and working copies that only the units use. The waiver goes
  // with the units: each signal leaves this list when its unit is connected.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_until_units;
  assign unused_until_units = ^{hit_p, rgmii_rx_ctl, rgmii_rxd, tdc_rst_n, evt_rst_n, tx_rst_n,
                                rx_rst_n, pulser_rst_n, clk_bunch, clk_tx90, bus_read_data, bus_done,
                                bus_status, tdc_epoch, tdc_config_valid, match_offset, match_width,
                                match_early, match_late, active_bank, period_scale, evt_config_valid,
                                tx_mac, rx_mac, tx_ip, rx_ip, tx_config_valid, rx_config_valid,
                                table_write, table_channel, table_address, table_write_data};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
