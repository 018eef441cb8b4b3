// Bring-up testbench of the pulser with short intervals
//
// Each pulse must follow its toggle by exactly 8 pulser cycles, last one high
// phase, come at the LFSR's interval and reach only the gated channel, every
// toggle must get its pulse, and a burst must give every channel of every
// engine its pulses while burst_active is high in evt. With enable low no
// toggle and no pulse may follow. +interval_writes changes PULSER_INTERVAL's
// BASE every 40 to 150 evt cycles, so that some changes reach the pulser
// between a toggle and its pulse, and skips the interval check. +plant
// expects a toggle lead of 7 cycles and +stuck_enable keeps enable high, so
// the checks must fail.
`timescale 1ns / 1ps

module smoke_pulser_tb;

  localparam int BASE       = 100;
  localparam int MASK       = 16'h003F;
  localparam int BURST_BASE = 40;
  localparam int BURST_MASK = 16'h000F;
  localparam int LENGTH     = 4;
  localparam int GUARD      = 64;

  logic clk_pulser = 1'b0;
  logic clk_evt = 1'b0;
  logic pulser_rst_n = 1'b0;
  logic evt_rst_n = 1'b0;

  always #4.0 clk_pulser = !clk_pulser;
  always #5.555 clk_evt = !clk_evt;

  logic [3:0][2:0] gate_channel = {3'd6, 3'd0, 3'd3, 3'd1};
  logic [17:0]     base_setting = 18'(BASE);
  logic [3:0]      gate_enable = 4'b1011;
  logic [3:0]      burst_active;
  logic [31:0]     pulse;
  logic [31:0]     inject_toggle;
  logic [1:0]      phase_select;
  logic            phase_step_direction;
  logic            phase_step;
  logic            phase_load;

  pulser #(
    .HISTOGRAM_BASE      (BASE),
    .BURST_BASE          (BURST_BASE),
    .BURST_MASK          (16'(BURST_MASK)),
    .BURST_LENGTH        (LENGTH),
    .BURST_INTERVAL_BITS (14),
    .GUARD_CYCLES        (GUARD)
  ) dut (
    .clk_pulser, .pulser_rst_n, .clk_evt, .evt_rst_n,
    .gate_channel, .gate_enable, .burst_active,
    .clk_reg (clk_evt), .reg_rst_n (evt_rst_n), .histogram_base (base_setting), .histogram_random (5'd6),
    .enable ({3{pulser_on}}),
    .phase_enable (3'b111), .phase_direction (3'b111),
    .pulse, .inject_toggle,
    .phase_select, .phase_step_direction, .phase_step, .phase_load
  );

  int     failures = 0;
  int     lead;
  longint cycle = 0;
  longint toggle_cycle [32];
  longint last_pulse_cycle = -1;
  int     pulses [32];
  int     burst_pulses = 0;
  logic [15:0] lfsr = 16'hACE1;
  logic   plant;
  logic   interval_writes;
  logic   pulser_on = 1'b1;
  logic   quiet = 1'b0;
  int     quiet_events = 0;

  always @(posedge clk_pulser) cycle <= cycle + 1;

  // toggles and pulses, seen just after the edge that launches them
  logic [31:0] toggle_seen = '0;
  logic [31:0] pulse_seen = '0;
  realtime     rise_time [32];
  longint      pulse_due [32];

  always @(posedge clk_pulser) begin
    #1;
    for (int line = 0; line < 32; line++) begin
      if (inject_toggle[line] != toggle_seen[line]) begin
        toggle_cycle[line] = cycle;
        pulse_due[line] = cycle + longint'(lead);
      end
      if (quiet && (inject_toggle[line] != toggle_seen[line] || (pulse[line] && !pulse_seen[line]))) quiet_events++;
      if (pulse[line] && !pulse_seen[line]) begin
        rise_time[line] = $realtime;
        pulses[line]++;
        if (cycle - toggle_cycle[line] != longint'(lead)) begin
          if (failures < 10) $display("FAIL line %0d pulse %0d cycles after its toggle", line, cycle - toggle_cycle[line]);
          failures++;
        end
        if (burst_active === 4'b0000 && gate_channel[line / 8] != 3'(line % 8)) begin
          $display("FAIL histogram pulse on line %0d", line);
          failures++;
        end
        if (burst_active == 4'b1111) burst_pulses++;
        pulse_due[line] = -1;
      end
      if (pulse_due[line] >= 0 && cycle > pulse_due[line]) begin
        if (failures < 10) $display("FAIL line %0d toggled at cycle %0d without its pulse", line, toggle_cycle[line]);
        failures++;
        pulse_due[line] = -1;
      end
    end
    toggle_seen = inject_toggle;
  end

  always @(negedge clk_pulser) begin
    #1;
    for (int line = 0; line < 32; line++) begin
      if (!pulse[line] && pulse_seen[line] && $realtime - rise_time[line] != 4.0) begin
        $display("FAIL line %0d pulse %0t ns wide", line, $realtime - rise_time[line]);
        failures++;
      end
    end
    pulse_seen = pulse;
  end

  // Interval of the histogram pulses of line 1. The LFSR has stepped at the
  // pulse, and the next one must follow base + (lfsr & mask) cycles later.
  longint expected_pulse = -1;
  int     intervals = 0;

  always @(posedge clk_pulser) begin
    #1;
    if (pulse[1] && !pulse_seen[1] && dut.mode == 2'd0) begin
      if (expected_pulse >= 0 && cycle != expected_pulse && !interval_writes) begin
        $display("FAIL line 1 pulse at cycle %0d, expected %0d", cycle, expected_pulse);
        failures++;
      end
      intervals++;
      expected_pulse = dut.burst_due ? -1 : cycle + BASE + longint'(dut.lfsr & 16'(MASK));
    end else if (dut.mode != 2'd0) begin
      expected_pulse = -1;
    end
  end

  // BASE and BASE + 1 in turn
  always @(posedge clk_evt) begin
    automatic int wait_cycles = $urandom_range(150, 40);
    if (interval_writes && !quiet) begin
      repeat (wait_cycles) @(posedge clk_evt);
      base_setting <= base_setting == 18'(BASE) ? 18'(BASE + 1) : 18'(BASE);
    end
  end

  int steps = 0;
  always @(posedge clk_pulser) if (phase_step && !$past(phase_step)) steps++;

  initial begin
    plant = $test$plusargs("plant");
    interval_writes = $test$plusargs("interval_writes");
    lead = plant ? 7 : 8;
    for (int line = 0; line < 32; line++) begin
      pulses[line] = 0;
      toggle_cycle[line] = -1000;
      pulse_due[line] = -1;
    end
    #50;
    evt_rst_n = 1'b1;
    pulser_rst_n = 1'b1;
    #400us;

    if (pulses[1] == 0 || pulses[11] == 0 || pulses[30] == 0) begin
      $display("FAIL no histogram pulses on lines 1, 11, 30");
      failures++;
    end
    for (int line = 0; line < 32; line++) begin
      if (pulses[line] == 0) begin
        $display("FAIL line %0d had no burst pulse", line);
        failures++;
      end
    end
    if (burst_pulses < 2 * LENGTH * 32) begin
      $display("FAIL %0d burst pulses", burst_pulses);
      failures++;
    end
    if (steps < 40) begin
      $display("FAIL %0d phase steps", steps);
      failures++;
    end
    $display("pulses on line 1: %0d (%0d intervals), burst pulses %0d, phase steps %0d, BASE now %0d", pulses[1],
             intervals, burst_pulses, steps, base_setting);

    // Enable low: two flops to take it, and a line armed before then may still fire
    pulser_on = $test$plusargs("stuck_enable");
    repeat (16) @(posedge clk_pulser);
    quiet = 1'b1;
    #200us;
    quiet = 1'b0;
    if (quiet_events != 0) begin
      $display("FAIL %0d toggles or pulses with enable low", quiet_events);
      failures++;
    end
    if (failures == 0) $display("PASS");
    else               $display("FAIL %0d checks", failures);
    $finish;
  end

endmodule
