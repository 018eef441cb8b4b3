// Domain resets and the machine-clock supervisor
//
// Every domain reset starts as a request flop in the reg domain, which is
// asserted from PLL lock, from the domain's soft-reset bit and, for tdc, from
// the machine-clock supervisor. The requests are passed to each domain's own
// reset synchronizer and to every crossing. The supervisor counts edges of
// the divided machine clock in fixed windows, flags a loss below one
// threshold and a return above another, and releases tdc only after the tdc
// PLL has locked and a settle time has passed. Every trigger is counted here
// and settled against the events that evt issues (trigger_settle).
module reset_control (
  input  logic        clk_reg,
  input  logic        system_lock,
  input  logic        tdc_lock,
  input  logic        transmit_lock,
  input  logic        machine_toggle,
  input  logic        trigger_raw,

  // soft resets, written through the register block
  input  logic        soft_write,
  input  logic [top_pkg::DOMAINS-1:0] soft_data,
  output logic [top_pkg::DOMAINS-1:0] soft_hold,

  // supervisor settings
  input  logic [7:0]  loss_threshold,
  input  logic [7:0]  return_threshold,
  input  logic [19:0] settle_cycles,

  // supervisor status
  output logic        machine_clock_lost,
  output logic        tdc_held,
  output logic [7:0]  clock_epoch,
  output logic [15:0] loss_count,
  output logic [15:0] lost_triggers,
  output logic [7:0]  window_edges,
  output logic [31:0] trigger_count,
  output logic [15:0] settled_triggers,

  // retired events for the dispatcher, evt domain
  output logic        retire_valid,
  output logic [15:0] retire_count,
  output logic [7:0]  retire_epoch,
  input  logic        retire_done,
  input  logic [15:0] issued_gray,
  input  logic        dispatch_idle,
  input  logic        dispatch_armed,

  // requests, reg-domain flops, for the domain synchronizers and crossings
  output logic        reg_por_rst_n,
  output logic [top_pkg::DOMAINS-1:0] reset_request,

  // synchronized domain resets
  input  logic        clk_tdc,
  input  logic        clk_evt,
  input  logic        clk_tx,
  input  logic        clk_rx,
  input  logic        clk_pulser,
  output logic        tdc_rst_n,
  output logic        evt_rst_n,
  output logic        reg_rst_n,
  output logic        tx_rst_n,
  output logic        rx_rst_n,
  output logic        pulser_rst_n
);

  import top_pkg::*;

  // Power-on reset of the controller itself: system PLL lock only
  reset_sync por_sync (
    .clk    (clk_reg),
    .arst_n (system_lock),
    .rst_n  (reg_por_rst_n)
  );

  // Lock and toggle synchronizers
  logic tdc_locked;
  logic transmit_locked;
  logic toggle_sync;
  logic trigger_sync;

  sync_bits #(.WIDTH(4)) input_sync (
    .clk (clk_reg),
    .d   ({tdc_lock, transmit_lock, machine_toggle, trigger_raw}),
    .q   ({tdc_locked, transmit_locked, toggle_sync, trigger_sync})
  );

  // Soft resets. The reg bit resets the register block under us, so it is
  // turned into a fixed 16-cycle pulse here and clears itself.
  logic [3:0] reg_pulse_count;

  always_ff @(posedge clk_reg or negedge reg_por_rst_n) begin
    if (!reg_por_rst_n) begin
      soft_hold       <= '0;
      reg_pulse_count <= '0;
    end else begin
      if (soft_write) soft_hold <= soft_data;

      if (soft_write && soft_data[DOMAIN_REG]) begin
        reg_pulse_count <= 4'd15;
      end else if (reg_pulse_count != 0) begin
        reg_pulse_count <= reg_pulse_count - 4'd1;
        if (reg_pulse_count == 4'd1) soft_hold[DOMAIN_REG] <= 1'b0;
      end
    end
  end

  // Edge count per window of 256 reg cycles (102.4 edges at 40 MHz)
  logic       toggle_previous;
  logic       trigger_previous;
  logic [7:0] window_count;
  logic [7:0] edge_count;

  always_ff @(posedge clk_reg or negedge reg_por_rst_n) begin
    if (!reg_por_rst_n) begin
      toggle_previous    <= 1'b0;
      window_count       <= '0;
      edge_count         <= '0;
      window_edges       <= '0;
      machine_clock_lost <= 1'b1;
      loss_count         <= '0;
    end else begin
      toggle_previous <= toggle_sync;
      window_count    <= window_count + 8'd1;

      if (window_count == 8'hFF) begin
        window_edges <= edge_count;
        edge_count   <= {7'd0, toggle_sync != toggle_previous};

        if (!machine_clock_lost && edge_count < loss_threshold) begin
          machine_clock_lost <= 1'b1;
          if (loss_count != 16'hFFFF) loss_count <= loss_count + 16'd1;
        end else if (machine_clock_lost && edge_count >= return_threshold) begin
          machine_clock_lost <= 1'b0;
        end
      end else if (toggle_sync != toggle_previous && edge_count != 8'hFF) begin
        edge_count <= edge_count + 8'd1;
      end
    end
  end

  // tdc hold: loss, PLL unlocked, or settle time not yet passed. The epoch
  // advances at every release, so stamps from before a loss never repeat.
  logic [19:0] settle_count;

  always_ff @(posedge clk_reg or negedge reg_por_rst_n) begin
    if (!reg_por_rst_n) begin
      settle_count <= '0;
      tdc_held     <= 1'b1;
      clock_epoch  <= '0;
    end else if (machine_clock_lost || !tdc_locked) begin
      settle_count <= '0;
      tdc_held     <= 1'b1;
    end else if (settle_count < settle_cycles) begin
      settle_count <= settle_count + 20'd1;
    end else begin
      tdc_held <= 1'b0;
      if (tdc_held) clock_epoch <= clock_epoch + 8'd1;
    end
  end

  // Triggers that arrive while tdc is held
  always_ff @(posedge clk_reg or negedge reg_por_rst_n) begin
    if (!reg_por_rst_n) begin
      trigger_previous <= 1'b0;
      lost_triggers    <= '0;
    end else begin
      trigger_previous <= trigger_sync;
      if (tdc_held && trigger_sync && !trigger_previous && lost_triggers != 16'hFFFF)
        lost_triggers <= lost_triggers + 16'd1;
    end
  end

  // Trigger count and retired events. The raw pad goes to a synchronizer of
  // its own there, like the one above.
  trigger_settle settle (
    .clk_reg, .reg_por_rst_n, .trigger_raw,
    .tdc_request (reset_request[DOMAIN_TDC]),
    .evt_request (reset_request[DOMAIN_EVT]),
    .reg_request (reset_request[DOMAIN_REG]),
    .clock_epoch, .trigger_count, .retired_count (settled_triggers),
    .clk_evt, .retire_valid, .retire_count, .retire_epoch, .retire_done,
    .issued_gray, .evt_idle (dispatch_idle), .evt_armed (dispatch_armed)
  );

  // Request flops, all asserted during power-on
  always_ff @(posedge clk_reg or negedge reg_por_rst_n) begin
    if (!reg_por_rst_n) begin
      reset_request <= '1;
    end else begin
      reset_request[DOMAIN_TDC]    <= tdc_held || soft_hold[DOMAIN_TDC];
      reset_request[DOMAIN_EVT]    <= soft_hold[DOMAIN_EVT];
      reset_request[DOMAIN_REG]    <= soft_hold[DOMAIN_REG];
      reset_request[DOMAIN_TX]     <= !transmit_locked || soft_hold[DOMAIN_TX];
      reset_request[DOMAIN_RX]     <= soft_hold[DOMAIN_RX];
      reset_request[DOMAIN_PULSER] <= !transmit_locked || soft_hold[DOMAIN_PULSER];
    end
  end

  // Domain synchronizers
  reset_sync tdc_sync    (.clk(clk_tdc),    .arst_n(!reset_request[DOMAIN_TDC]),    .rst_n(tdc_rst_n));
  reset_sync evt_sync    (.clk(clk_evt),    .arst_n(!reset_request[DOMAIN_EVT]),    .rst_n(evt_rst_n));
  reset_sync reg_sync    (.clk(clk_reg),    .arst_n(!reset_request[DOMAIN_REG]),    .rst_n(reg_rst_n));
  reset_sync tx_sync     (.clk(clk_tx),     .arst_n(!reset_request[DOMAIN_TX]),     .rst_n(tx_rst_n));
  reset_sync rx_sync     (.clk(clk_rx),     .arst_n(!reset_request[DOMAIN_RX]),     .rst_n(rx_rst_n));
  reset_sync pulser_sync (.clk(clk_pulser), .arst_n(!reset_request[DOMAIN_PULSER]), .rst_n(pulser_rst_n));

endmodule
