// Domain resets and the machine-clock supervisor
//
// Every domain reset starts as a request flop in the reg domain, which is
// asserted from PLL lock, from the domain's soft-reset bit and, for tdc, from
// the machine-clock supervisor. The requests are passed to each domain's own
// reset synchronizer and to every crossing. The supervisor counts edges of
// the divided machine clock in fixed windows, flags a loss below one
// threshold and a return above another, and releases tdc only after the tdc
// PLL has locked, a settle time has passed and every trigger counted during
// the hold has been retired. A soft tdc reset waits for its triggers in the
// same way. Every trigger is counted here and settled against the events
// that evt issues (trigger_settle).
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
  // the device sets the request flops at configuration
  /* verilator lint_off PROCASSINIT */
  output logic [top_pkg::DOMAINS-1:0] reset_request = '1,
  /* verilator lint_on PROCASSINIT */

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

  // Soft resets. The reg, tx and rx bits are fixed 16-cycle pulses that clear
  // themselves, because a reset of reg or rx would stop the request that
  // clears it from reaching us, and a held tx would stop every reply. A write
  // of 0 does not cut a pulse short. Sixteen reg cycles hold rx and tx for 40
  // clock cycles, and every synchronizer and crossing reset that the request
  // feeds asserts asynchronously within the first.
  localparam logic [DOMAINS-1:0] PULSE_DOMAINS = DOMAINS'(1 << DOMAIN_REG) | DOMAINS'(1 << DOMAIN_TX)
                                                 | DOMAINS'(1 << DOMAIN_RX);

  logic [3:0]         pulse_count;
  logic [DOMAINS-1:0] soft_next;

  always_comb begin
    soft_next = soft_hold;
    if (pulse_count == 4'd1) soft_next = soft_hold & ~PULSE_DOMAINS;
    if (soft_write)          soft_next = soft_data | (soft_next & PULSE_DOMAINS);
  end

  always_ff @(posedge clk_reg or negedge reg_por_rst_n) begin
    if (!reg_por_rst_n) begin
      soft_hold   <= '0;
      pulse_count <= '0;
    end else begin
      soft_hold <= soft_next;

      if (soft_write && |(soft_data & PULSE_DOMAINS)) pulse_count <= 4'd15;
      else if (pulse_count != 0)                       pulse_count <= pulse_count - 4'd1;
    end
  end

  // Supervisor state, in three voted copies: the edge count per window of
  // 256 reg cycles (102.4 edges at 40 MHz), the lost flag and loss count,
  // the tdc hold with the lock seen before and its settle counter, the end
  // of a soft tdc reset with its wait counter, and the tdc request of the
  // cycle before with the epoch
  typedef struct packed {
    logic        locked_previous;
    logic        toggle_previous;
    logic [7:0]  window_count;
    logic [7:0]  edge_count;
    logic        machine_clock_lost;
    logic [15:0] loss_count;
    logic [19:0] settle_count;
    logic        tdc_held;
    logic [7:0]  clock_epoch;
    logic        soft_settling;
    logic [11:0] soft_wait_count;
    logic        tdc_requested;
  } supervisor_t;

  localparam supervisor_t SUPERVISOR_RESET = '{machine_clock_lost: 1'b1, tdc_held: 1'b1, tdc_requested: 1'b1,
                                               default: '0};

  // A hold whose triggers are not yet settled is released anyway this many
  // cycles after its settle time, so a trigger input that never rests cannot
  // keep the tdc domain in reset
  localparam int SETTLE_WAIT_CYCLES = 4096;

  supervisor_t [2:0] supervisor_copies;
  supervisor_t       supervisor;
  supervisor_t       supervisor_next;
  logic              settled;
  logic              settle_passed;
  logic              wait_over;
  logic              tdc_request_next;

  assign supervisor = (supervisor_copies[0] & supervisor_copies[1]) | (supervisor_copies[0] & supervisor_copies[2]) |
                      (supervisor_copies[1] & supervisor_copies[2]);

  assign machine_clock_lost = supervisor.machine_clock_lost;
  assign loss_count         = supervisor.loss_count;
  assign tdc_held           = supervisor.tdc_held;
  assign clock_epoch        = supervisor.clock_epoch;

  assign settle_passed = supervisor.settle_count >= settle_cycles;
  assign wait_over     = 21'(supervisor.settle_count) >= 21'(settle_cycles) + 21'(SETTLE_WAIT_CYCLES) ||
                         &supervisor.settle_count;

  always_comb begin
    supervisor_next = supervisor;

    // edges per window, loss and return
    supervisor_next.locked_previous = tdc_locked;
    supervisor_next.toggle_previous = toggle_sync;
    supervisor_next.window_count    = supervisor.window_count + 8'd1;

    if (supervisor.window_count == 8'hFF) begin
      supervisor_next.edge_count = {7'd0, toggle_sync != supervisor.toggle_previous};

      if (!supervisor.machine_clock_lost && supervisor.edge_count < loss_threshold) begin
        supervisor_next.machine_clock_lost = 1'b1;
        if (supervisor.loss_count != 16'hFFFF) supervisor_next.loss_count = supervisor.loss_count + 16'd1;
      end else if (supervisor.machine_clock_lost && supervisor.edge_count >= return_threshold) begin
        supervisor_next.machine_clock_lost = 1'b0;
      end
    end else if (toggle_sync != supervisor.toggle_previous && supervisor.edge_count != 8'hFF) begin
      supervisor_next.edge_count = supervisor.edge_count + 8'd1;
    end

    // tdc hold: loss, PLL unlocked, settle time not yet passed, or triggers
    // of the hold not yet settled. An unlock counts only when the
    // synchronized lock is low in two cycles running, because one upset in
    // its synchronizer would otherwise hold tdc for the whole settle time.
    if (supervisor.machine_clock_lost || (!tdc_locked && !supervisor.locked_previous)) begin
      supervisor_next.settle_count = '0;
      supervisor_next.tdc_held     = 1'b1;
    end else if (!settle_passed || (supervisor.tdc_held && !settled && !wait_over)) begin
      supervisor_next.settle_count = supervisor.settle_count + 20'd1;
    end else begin
      supervisor_next.tdc_held = 1'b0;
    end

    // soft tdc reset: kept after the host clears the bit until the triggers
    // are settled, for at most 4095 cycles, as a clock-loss hold is
    if (soft_hold[DOMAIN_TDC]) begin
      supervisor_next.soft_settling   = 1'b1;
      supervisor_next.soft_wait_count = '0;
    end else if (supervisor.soft_settling && !settled && !(&supervisor.soft_wait_count)) begin
      supervisor_next.soft_wait_count = supervisor.soft_wait_count + 12'd1;
    end else begin
      supervisor_next.soft_settling = 1'b0;
    end

    // The epoch advances at every end of the tdc reset request, after a loss
    // or through SOFT_RESET, because the coarse count restarts and stamps
    // from before must never repeat
    tdc_request_next = supervisor_next.tdc_held || soft_hold[DOMAIN_TDC] || supervisor_next.soft_settling;
    supervisor_next.tdc_requested = tdc_request_next;
    if (supervisor.tdc_requested && !tdc_request_next) supervisor_next.clock_epoch = supervisor.clock_epoch + 8'd1;
  end

  always_ff @(posedge clk_reg or negedge reg_por_rst_n) begin
    if (!reg_por_rst_n) supervisor_copies <= {3{SUPERVISOR_RESET}};
    else                supervisor_copies <= {3{supervisor_next}};
  end

  // Edges of the last window, read by the host only, a single copy
  always_ff @(posedge clk_reg or negedge reg_por_rst_n) begin
    if (!reg_por_rst_n)                     window_edges <= '0;
    else if (supervisor.window_count == 8'hFF) window_edges <= supervisor.edge_count;
  end

  // Triggers that arrive while tdc is held, read by the host only, a single copy
  logic trigger_previous;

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
    .clock_epoch, .trigger_count, .retired_count (settled_triggers), .settled,
    .clk_evt, .retire_valid, .retire_count, .retire_epoch, .retire_done,
    .issued_gray, .evt_idle (dispatch_idle), .evt_armed (dispatch_armed)
  );

  // Request flops, all asserted during power-on
  always_ff @(posedge clk_reg or negedge reg_por_rst_n) begin
    if (!reg_por_rst_n) begin
      reset_request <= '1;
    end else begin
      reset_request[DOMAIN_TDC]    <= tdc_held || soft_hold[DOMAIN_TDC] || supervisor.soft_settling;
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
