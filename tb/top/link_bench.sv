// system_bench with the SDRAM ring, the SDRAM model and the network block behind it
module link_bench
  import bergamot_pkg::*;
#(
  parameter int  CHANNELS     = NUM_CHANNELS,
  parameter int  TIMER_CYCLES = 180_000,
  parameter int  FLUSH_CYCLES = 1_800,
  parameter int  QUIET_CYCLES = 5_000_000,
  parameter int  RING_BITS    = 25,
  parameter real BOARD_OUT    = 4.0,
  parameter real BOARD_IN     = 1.5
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

  // builder to ring, watched by the testbench
  output logic                              ring_write_valid,
  output logic                              ring_write_ready,
  output logic [63:0]                       ring_write_word,
  output logic                              ring_commit,
  output logic [25:0]                       ring_free_bytes,
  output logic [31:0]                       dropped_events,
  output logic [15:0]                       retired_triggers,
  output logic                              dispatch_valid,
  output logic [31:0]                       dispatch_stamp,
  output logic                              sdram_ready,

  // network
  input  logic                              clk_rx,
  input  logic                              rst_rx_n,
  input  logic                              clk_tx,
  input  logic                              clk_tx90,
  input  logic                              rst_tx_n,
  input  logic                              clk_reg,
  input  logic                              rst_reg_n,
  input  logic [3:0]                        rgmii_rxd,
  input  logic                              rgmii_rx_ctl,
  output logic [3:0]                        rgmii_txd,
  output logic                              rgmii_tx_ctl,
  output logic                              rgmii_txc,
  output logic                              bus_request,
  output logic                              bus_write,
  output logic [23:0]                       bus_address,
  output logic [31:0]                       bus_write_data,
  input  logic [31:0]                       bus_read_data,
  input  logic [1:0]                        bus_status,
  input  logic                              bus_done,
  output logic [15:0]                       status_rx_bad,
  output logic [15:0]                       status_register_dropped,
  output logic [15:0]                       status_register_executed,
  output logic [7:0]                        status_epoch
);

  logic ring_write_idle;

  system_bench #(.CHANNELS(CHANNELS)) system (
    .clk_tdc, .clk_bunch, .rst_tdc_n, .trigger_in, .epoch, .inject_toggle,
    .count, .aligned, .phase_error, .raw_valid, .raw_ready, .raw_word, .lost_triggers,
    .clk_evt, .rst_evt_n, .window_offset, .window_width, .early_margin, .late_margin,
    .active_bank, .table_request, .table_write, .table_address, .table_write_data,
    .table_done, .table_read_data, .table_error,
    .ring_write_valid, .ring_write_ready, .ring_write_word, .ring_write_idle, .ring_commit,
    .ring_free_bytes, .dropped_events, .retired_triggers, .dispatch_valid, .dispatch_stamp,
    // the trigger books are held in reset here, the system cases run them
    .clk_reg, .rst_reg_por_n (1'b0), .reg_epoch ('0), .trigger_count (), .settled_triggers ()
  );

  // ring in SDRAM
  logic [31:0] write_offset;
  logic        ack_valid;
  logic [31:0] ack_offset;
  logic        read_request_valid;
  logic [31:0] read_request_offset;
  logic [8:0]  read_request_words;
  logic        read_request_ready;
  logic        read_valid;
  logic [63:0] read_word;
  logic        read_last;
  logic [31:0] acked_offset, send_offset;
  logic [15:0] ack_refused_count, read_range_errors;

  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dq_oe;
  logic [1:0]  sdram_ba, sdram_dqm;
  logic [12:0] sdram_a;
  logic [15:0] sdram_dq_out, sdram_dq_in;

  event_ring #(.RING_BITS(RING_BITS)) ring (
    .clk(clk_evt), .rst_n(rst_evt_n),
    .write_valid(ring_write_valid), .write_ready(ring_write_ready), .write_word(ring_write_word),
    .write_idle(ring_write_idle), .commit(ring_commit), .free_bytes(ring_free_bytes),
    .write_offset, .ack_valid, .ack_offset,
    .read_request_valid, .read_request_offset, .read_request_words, .read_request_ready,
    .read_valid, .read_word, .read_last,
    .sdram_ready, .acked_offset, .send_offset, .ack_refused_count, .read_range_errors,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in
  );

  // board traces, assumed delays
  logic        chip_clk, chip_cke, chip_cs_n, chip_ras_n, chip_cas_n, chip_we_n, chip_dq_oe;
  logic [1:0]  chip_ba, chip_dqm;
  logic [12:0] chip_a;
  logic [15:0] chip_dq_in, chip_dq_out;
  logic        chip_dq_driven;
  logic [15:0] pin_dq;

  assign #(BOARD_OUT) chip_clk   = sdram_clk;
  assign #(BOARD_OUT) chip_cke   = sdram_cke;
  assign #(BOARD_OUT) chip_cs_n  = sdram_cs_n;
  assign #(BOARD_OUT) chip_ras_n = sdram_ras_n;
  assign #(BOARD_OUT) chip_cas_n = sdram_cas_n;
  assign #(BOARD_OUT) chip_we_n  = sdram_we_n;
  assign #(BOARD_OUT) chip_ba    = sdram_ba;
  assign #(BOARD_OUT) chip_a     = sdram_a;
  assign #(BOARD_OUT) chip_dqm   = sdram_dqm;
  assign #(BOARD_OUT) chip_dq_in = sdram_dq_out;
  assign #(BOARD_OUT) chip_dq_oe = sdram_dq_oe;

  assign pin_dq = chip_dq_driven ? chip_dq_out : 16'h3C3C;
  assign #(BOARD_IN) sdram_dq_in = pin_dq;

  sdram_model sdram (
    .clk(chip_clk), .cke(chip_cke), .cs_n(chip_cs_n), .ras_n(chip_ras_n), .cas_n(chip_cas_n),
    .we_n(chip_we_n), .ba(chip_ba), .a(chip_a), .dqm(chip_dqm),
    .dq_in(chip_dq_in), .dq_in_driven(chip_dq_oe), .dq_out(chip_dq_out), .dq_driven(chip_dq_driven)
  );

  // network block
  logic        mdc, mdio_out, mdio_enable, phy_reset_n, mdio_busy, mdio_done;
  logic [15:0] mdio_read_data;
  logic [15:0] status_rx_good, status_rx_ignored, status_link_errors, status_rx_overflows;
  logic [15:0] status_tx_frames, status_tx_aborts, status_stream_errors;

  net_top #(.TIMER_CYCLES(TIMER_CYCLES), .FLUSH_CYCLES(FLUSH_CYCLES), .QUIET_CYCLES(QUIET_CYCLES)) network (
    .rx_clk(clk_rx), .rx_rst_n(rst_rx_n), .tx_clk(clk_tx), .tx_clk_shifted(clk_tx90), .tx_rst_n(rst_tx_n),
    .reg_clk(clk_reg), .reg_rst_n(rst_reg_n), .evt_clk(clk_evt), .evt_rst_n(rst_evt_n),
    .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txd, .rgmii_tx_ctl, .rgmii_txc,
    .mdc, .mdio_out, .mdio_enable, .mdio_in(1'b1), .phy_reset_n,
    .rx_mac(48'h02_00_00_00_00_10), .rx_ip(32'hC0A8640A), .rx_config_valid(1'b1),
    .tx_mac(48'h02_00_00_00_00_10), .tx_ip(32'hC0A8640A), .tx_config_valid(1'b1),
    .config_rate(16'd55342), .config_packet_words(8'd182),
    .config_phy_reset(1'b0),
    .mdio_command_valid(1'b0), .mdio_command_read(1'b0), .mdio_command_phy('0),
    .mdio_command_register('0), .mdio_command_data('0), .mdio_busy, .mdio_done, .mdio_read_data,
    .bus_request, .bus_write, .bus_address, .bus_write_data, .bus_read_data, .bus_status, .bus_done,
    .request_taken (),
    .write_offset, .ack_offset, .ack_valid,
    .read_request_valid, .read_request_offset, .read_request_words, .read_request_ready,
    .read_valid, .read_word, .read_last,
    .status_rx_good, .status_rx_bad, .status_rx_ignored, .status_link_errors, .status_rx_overflows,
    .status_tx_frames, .status_tx_aborts, .status_stream_errors, .status_epoch,
    .status_register_dropped, .status_register_executed
  );

endmodule
