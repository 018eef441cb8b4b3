// bergamot_top on its pins for the top-level cases, with taps for the clock-loss and calibration checks and a
// model of the PHY's management registers
module case_bench #(
  parameter int  CHANNELS         = bergamot_pkg::NUM_CHANNELS,
  parameter int  PHY_RESET_CYCLES = 2_000,
  parameter int  CONFIRM_CYCLES   = 20_000,
  parameter real MDIO_OUT         = 40.0,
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
  output logic                phy_reset_n,
  output logic [15:0]         phy_basic_control
);

  timeunit 1ns;
  timeprecision 1ps;

  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba, sdram_dqm;
  logic [12:0] sdram_a;
  wire  [15:0] sdram_dq;
  wire         phy_mdio;

  bergamot_top #(.CHANNELS(CHANNELS), .PHY_RESET_CYCLES(PHY_RESET_CYCLES), .CONFIRM_CYCLES(CONFIRM_CYCLES)) dut (
    .hit_p, .machine_clock_p, .trigger_p, .oscillator,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .phy_mdc, .phy_mdio, .phy_reset_n
  );

  // Board, as in top_bench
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

  import "DPI-C" function void case_parameters(input int confirm_cycles, input int phy_reset_cycles);
  import "DPI-C" function void case_link_write(input real t_ps);
  import "DPI-C" function void case_request_taken(input real t_ps, input bit frame_running);
  import "DPI-C" function void case_command_read(input real t_ps, input bit frame_running);
  import "DPI-C" function void case_frame_end(input real t_ps);
  import "DPI-C" function void case_reg_reset(input real t_ps, input int frame_bit);
  import "DPI-C" function void case_mdio_frame(input real t_ps, input bit read, input int phy, input int address,
                                               input int data);
  import "DPI-C" function void case_tdc_edge(input real t_ps, input int unsigned count, input bit aligned,
                                             input bit live, input int unsigned toggles);
  import "DPI-C" function void case_raw_word(input int channel, input int unsigned raw);
  import "DPI-C" function void case_ring_write(input longint unsigned word);
  import "DPI-C" function void case_state(input real t_ps, input int unsigned state);
  import "DPI-C" function void case_pulse(input real t_ps, input int channel, input bit level);
  import "DPI-C" function void case_table_write(input int channel, input int address, input int unsigned word);
  import "DPI-C" function void case_release(input real t_ps, input int unsigned active_bank);
  import "DPI-C" function void case_take(input real t_ps, input int unsigned active_bank);

  // tdc edges, raw words and the synchronized injection toggles after each edge
  real         tdc_rise_ps;
  bit          channels_live;
  logic [31:0] toggle_levels;

  always @(posedge dut.clk_tdc) begin
    tdc_rise_ps   = $realtime / 1ps;
    channels_live = dut.group_rst_n[0];
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_tap
    assign toggle_levels[channel] = dut.g_channel[channel].front.inject_sync;

    // Pulser pulses reach the line model from here, as hits do from the testbench
    always @(dut.g_channel[channel].front.pulse)
      case_pulse($realtime / 1ps, channel, dut.g_channel[channel].front.pulse);
  end

  always @(negedge dut.clk_tdc) begin
    if (dut.tdc_unit_rst_n) begin
      for (int channel = 0; channel < CHANNELS; channel++)
        if (dut.raw_valid[channel] && dut.raw_ready[channel])
          case_raw_word(channel, 32'(dut.raw_word[channel]));
    end
    case_tdc_edge(tdc_rise_ps, dut.coarse_count, dut.coarse_aligned, channels_live, toggle_levels);
  end

  // supervisor and resets, reported on every change
  logic [8:0] state, state_previous = '0;

  assign state = {dut.trigger_valid, dut.tdc_unit_rst_n, dut.tdc_rst_n, dut.tdc_config_valid, dut.tdc_lock,
                  dut.tdc_held, dut.machine_clock_lost, dut.evt_unit_rst_n, dut.backend.fifo_valid};

  always @(posedge dut.clk_reg or posedge dut.clk_tdc) begin
    if (state != state_previous) case_state($realtime / 1ps, 32'(state));
    state_previous <= state;
  end

  // every write into a table RAM, and the triggers released to the matchers and taken by the builder
  for (genvar group = 0; group < (CHANNELS + 3) / 4; group++) begin : g_lookup
    for (genvar lane = 0; lane < 4 && 4 * group + lane < CHANNELS; lane++) begin : g_lane
      always @(posedge dut.clk_evt)
        if (dut.backend.g_group[group].lookup.ram_enable[lane] && dut.backend.g_group[group].lookup.ram_write[lane])
          case_table_write(4 * group + lane, 32'(dut.backend.g_group[group].lookup.ram_address),
                           32'(dut.backend.g_group[group].lookup.ram_write_word));
    end
  end

  always @(posedge dut.clk_evt) begin
    if (dut.evt_unit_rst_n && dut.backend.match_valid) case_release($realtime / 1ps, 32'(dut.active_bank));
    if (dut.evt_unit_rst_n && dut.trigger_valid && dut.trigger_ready) case_take($realtime / 1ps, 32'(dut.active_bank));
    if (dut.evt_unit_rst_n && dut.ring_write_valid && dut.ring_write_ready) case_ring_write(dut.ring_write_word);
  end

  // write frames as the register block starts their wait
  always @(posedge dut.clk_reg)
    if (dut.registers.mdio_written) case_link_write($realtime / 1ps);

  // requests taken, MDIO_COMMAND reads and frame ends, with mdio_busy of that cycle
  logic frame_running_previous = 1'b0;

  always @(posedge dut.clk_reg) begin
    if (dut.request_taken) case_request_taken($realtime / 1ps, dut.registers.mdio_busy);
    if (dut.registers.accept && !dut.bus_write && dut.bus_address == regmap_pkg::ADDR_MDIO_COMMAND)
      case_command_read($realtime / 1ps, dut.registers.mdio_busy);
    if (frame_running_previous && !dut.registers.mdio_busy) case_frame_end($realtime / 1ps);
    frame_running_previous <= dut.registers.mdio_busy;
  end

  // Clause 22 PHY at address 0
  function automatic logic [15:0] phy_reset_value(int index);
    case (index)
      0:       return 16'h1140;
      1:       return 16'h796D;
      2:       return 16'h0022;
      3:       return 16'h1622;
      4:       return 16'h01E1;
      9:       return 16'h0300;
      default: return 16'h0000;
    endcase
  endfunction

  logic [15:0] phy_registers [32];
  logic        mdio_drive = 1'b0, mdio_bit = 1'b1;
  logic        mdio_drive_late, mdio_bit_late;
  int          preamble_ones = 0, frame_bit = -1;
  logic [13:0] frame_head;
  logic [15:0] frame_data, answer;

  initial begin
    case_parameters(CONFIRM_CYCLES, PHY_RESET_CYCLES);
    for (int index = 0; index < 32; index++) phy_registers[index] = phy_reset_value(index);
  end

  assign phy_basic_control = phy_registers[0];

  // MDIO changes MDIO_OUT after the rising MDC edge, and the board pulls the line up
  assign #(MDIO_OUT) mdio_drive_late = mdio_drive;
  assign #(MDIO_OUT) mdio_bit_late   = mdio_bit;
  assign phy_mdio = mdio_drive_late ? mdio_bit_late : 1'bz;
  pullup (phy_mdio);

  // Bit 0 of a frame is the first start bit. frame_head collects start, operation,
  // PHY address and register, and is complete when the first turnaround bit arrives.
  // There is no time-out, so a frame cut short by a pause of MDC takes its remaining
  // bits from the next frame, as in a PHY that keeps its place.
  always @(posedge phy_mdc or negedge phy_reset_n) begin
    if (!phy_reset_n) begin
      for (int index = 0; index < 32; index++) phy_registers[index] <= phy_reset_value(index);
      mdio_drive    <= 1'b0;
      mdio_bit      <= 1'b1;
      preamble_ones <= 0;
      frame_bit     <= -1;
    end else begin
      automatic logic       bit_in = phy_mdio !== 1'b0;
      automatic logic       read   = frame_head[11:10] == 2'b10;
      automatic logic       ours   = frame_head[9:5] == 5'd0;
      automatic int         index  = int'(frame_head[4:0]);
      automatic logic [15:0] value = {frame_data[14:0], bit_in};

      if (frame_bit < 0) begin
        preamble_ones <= bit_in ? preamble_ones + 1 : 0;
        if (!bit_in && preamble_ones >= 32) begin
          frame_head <= '0;
          frame_bit  <= 1;
        end
      end else if (frame_bit < 14) begin
        frame_head <= {frame_head[12:0], bit_in};
        frame_bit  <= frame_bit + 1;
      end else if (frame_bit == 14) begin
        frame_bit <= 15;
        if (frame_head[13:12] != 2'b01 || frame_head[11:10] == 2'b00 || frame_head[11:10] == 2'b11) begin
          frame_bit     <= -1;
          preamble_ones <= 0;
        end else if (read && ours) begin
          answer     <= phy_registers[index];
          mdio_drive <= 1'b1;
          mdio_bit   <= 1'b0;
        end
      end else if (frame_bit < 31) begin
        frame_data <= value;
        frame_bit  <= frame_bit + 1;
        if (read && ours) mdio_bit <= answer[30 - frame_bit];
      end else begin
        mdio_drive    <= 1'b0;
        mdio_bit      <= 1'b1;
        frame_bit     <= -1;
        preamble_ones <= 0;

        // bit 15 of register 0 is a reset that clears itself
        if (!read && ours && index == 0 && value[15])
          for (int other = 0; other < 32; other++) phy_registers[other] <= phy_reset_value(other);
        else if (!read && ours)
          phy_registers[index] <= value;

        case_mdio_frame($realtime / 1ps, read, int'(frame_head[9:5]), index,
                        int'(read ? (ours ? answer : 16'hFFFF) : value));
      end
    end
  end

  // the PHY model's place in its frame when a reg reset starts
  always @(negedge dut.reg_rst_n) case_reg_reset($realtime / 1ps, frame_bit);

endmodule
