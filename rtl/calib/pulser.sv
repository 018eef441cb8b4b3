// Pulser of the four code-density engines
//
// Histogram pulses of each engine go to the channel that the engine gates,
// and every 2^30 cycles each engine sends a burst of 256 pulses to each of
// its eight channels in turn, with a quiet guard before and after it that is
// raised to the engines as burst_active. A
// channel's injection toggle flips 8 cycles before its pulse, and the pulse
// is one high phase of the pulser clock, cut from a rising-edge and a
// falling-edge flop so that no clock reaches a LUT.
module pulser #(
  parameter int          ENGINES             = 4,
  parameter int          CHANNELS            = 8,
  parameter int          HISTOGRAM_BASE      = 92232,
  parameter int          BURST_BASE          = 2048,
  parameter logic [15:0] BURST_MASK          = 16'h0FFF,
  parameter int          BURST_LENGTH        = 256,
  parameter int          BURST_INTERVAL_BITS = 30,
  parameter int          GUARD_CYCLES        = 1 << 15,
  parameter int          TOGGLE_LEAD         = 8,
  parameter int          PHASE_INTERVAL_BITS = 10,
  parameter int          PHASE_STEP_CYCLES   = 5,
  parameter logic [15:0] LFSR_SEED           = 16'hACE1
) (
  input  logic                                   clk_pulser,
  input  logic                                   pulser_rst_n,

  // gate settings of the engines
  input  logic                                   clk_evt,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                                   evt_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [ENGINES-1:0][2:0]                gate_channel,
  input  logic [ENGINES-1:0]                     gate_enable,
  output logic [ENGINES-1:0]                     burst_active,

  // PULSER_INTERVAL, reg domain
  input  logic                                   clk_reg,
  input  logic                                   reg_rst_n,
  input  logic [17:0]                            histogram_base,
  input  logic [4:0]                             histogram_random,

  // CALIBRATION.PULSER and PULSER_PHASE, static
  input  logic [2:0]                             enable,
  input  logic [2:0]                             phase_enable,
  input  logic [2:0]                             phase_direction,

  // to the channels
  output logic [ENGINES*CHANNELS-1:0]            pulse,
  output logic [ENGINES*CHANNELS-1:0]            inject_toggle,

  // transmit PLL dynamic phase port
  output logic [1:0]                             phase_select,
  output logic                                   phase_step_direction,
  output logic                                   phase_step,
  output logic                                   phase_load
);

  localparam int COUNT_BITS   = 19;
  localparam int BURST_BITS   = $clog2(BURST_LENGTH);
  localparam int LINES        = ENGINES * CHANNELS;

  logic [ENGINES-1:0] burst_active_pulser;

  if (CHANNELS != 8) begin : g_bad_channels
    $error("pulser: an engine serves 8 channels");
  end
  if ((1 << BURST_BITS) != BURST_LENGTH) begin : g_bad_burst
    $error("pulser: the burst length must be a power of two");
  end
  if ((1 << 18) - 1 + 65536 >= (1 << COUNT_BITS) || GUARD_CYCLES >= (1 << COUNT_BITS)) begin : g_bad_count
    $error("pulser: intervals exceed the interval counter");
  end
  if (BURST_BASE < 2 || GUARD_CYCLES < 2) begin : g_bad_interval
    $error("pulser: every interval must last two cycles or more");
  end
  if (TOGGLE_LEAD < 2) begin : g_bad_lead
    $error("pulser: the toggle must lead the pulse by two cycles or more");
  end
  if (BURST_INTERVAL_BITS <= PHASE_INTERVAL_BITS) begin : g_bad_burst_interval
    $error("pulser: the burst interval must be longer than the phase interval");
  end

  // Gate settings from evt. The source resends every 1024 evt cycles, so the
  // pulser side recovers its copy after a reset of its own.
  localparam int GATE_BITS = ENGINES * 4;

  logic [GATE_BITS-1:0] gate_master;
  logic [GATE_BITS-1:0] gate_previous;
  logic [9:0]           refresh_count;
  logic [GATE_BITS-1:0] gate_working;
  logic                 gate_valid;
  logic                 unused_gate_update;
  logic                 unused_gate_idle;

  for (genvar e = 0; e < ENGINES; e++) begin : g_master
    assign gate_master[e*4 +: 4] = {gate_enable[e], gate_channel[e]};
  end

  always_ff @(posedge clk_evt or negedge evt_rst_n) begin
    if (!evt_rst_n) begin
      gate_previous <= '0;
      refresh_count <= '0;
    end else begin
      gate_previous <= gate_master;
      refresh_count <= refresh_count + 10'd1;
    end
  end

  cdc_config #(
    .WIDTH   (GATE_BITS),
    .ENTRIES (1),
    .COPIES  (1)
  ) gate_crossing (
    .clk_src       (clk_evt),
    .rst_src_n     (evt_rst_n),
    .master        (gate_master),
    .written       (gate_master != gate_previous),
    .refresh       (refresh_count == '1),
    .clk_dst       (clk_pulser),
    .rst_dst_n     (pulser_rst_n),
    .rst_working_n (pulser_rst_n),
    .working       (gate_working),
    .valid         (gate_valid),
    .update        (unused_gate_update),
    .idle          (unused_gate_idle)
  );

  // While CALIBRATION.PULSER is clear the schedule keeps running and only the
  // toggles and pulses stop.
  logic [2:0] enable_copies;
  logic       pulses_enabled;

  for (genvar copy = 0; copy < 3; copy++) begin : g_enable
    sync_bits #(.WIDTH(1)) enable_sync (.clk(clk_pulser), .d(enable[copy]), .q(enable_copies[copy]));
  end

  assign pulses_enabled = (enable_copies[0] & enable_copies[1]) | (enable_copies[0] & enable_copies[2]) |
                          (enable_copies[1] & enable_copies[2]);

  // Burst interval. Its low bits are the phase counter, which counts every
  // cycle from the same reset.
  logic [PHASE_INTERVAL_BITS-1:0]                     phase_count;
  logic [BURST_INTERVAL_BITS-PHASE_INTERVAL_BITS-1:0] burst_timer;
  logic                                               burst_start;

  always_ff @(posedge clk_pulser or negedge pulser_rst_n) begin
    if (!pulser_rst_n)          burst_timer <= '0;
    else if (phase_count == '1) burst_timer <= burst_timer + 1'b1;
  end

  assign burst_start = burst_timer == '1 && phase_count == '1;

  // One schedule for all engines. Every engine's LFSR starts from the same
  // seed and steps at the same reloads, so one LFSR and one interval counter
  // give each engine exactly its own sequence, and only the gate differs.
  typedef enum logic [1:0] {HISTOGRAM, GUARD_IN, BURST, GUARD_OUT} mode_t;

  mode_t                 mode;
  logic [15:0]           lfsr;
  logic [15:0]           lfsr_next;
  logic [COUNT_BITS-1:0] count;
  logic                  burst_due;
  logic [2:0]            burst_channel;
  logic [BURST_BITS-1:0] burst_count;
  logic                  burst_flag;
  logic                  expire;
  logic                  lead;

  // The counter ends an interval at 1 rather than 0, so that a reload is the
  // interval itself and needs no decrement.
  assign lfsr_next = lfsr[0] ? (lfsr >> 1) ^ 16'hB400 : lfsr >> 1;
  assign expire    = count == COUNT_BITS'(1);
  assign lead      = count == COUNT_BITS'(TOGGLE_LEAD + 1);

  // The interval crosses from reg in a configuration crossing and is taken
  // at each reload
  logic [17:0]           base_sync;
  logic [4:0]            random_sync;
  logic [15:0]           histogram_mask;
  logic [COUNT_BITS-1:0] histogram_reload;
  logic [COUNT_BITS-1:0] burst_reload;
  logic [22:0]           interval_previous;
  logic [9:0]            interval_refresh;
  logic                  unused_interval_valid;
  logic                  unused_interval_update;
  logic                  unused_interval_idle;

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      interval_previous <= '0;
      interval_refresh  <= '0;
    end else begin
      interval_previous <= {histogram_random, histogram_base};
      interval_refresh  <= interval_refresh + 10'd1;
    end
  end

  cdc_config #(
    .WIDTH       (23),
    .COPIES      (3),
    .RESET_VALUE ({5'd16, 18'(HISTOGRAM_BASE)})
  ) interval_crossing (
    .clk_src       (clk_reg),
    .rst_src_n     (reg_rst_n),
    .master        ({histogram_random, histogram_base}),
    .written       ({histogram_random, histogram_base} != interval_previous),
    .refresh       (interval_refresh == '1),
    .clk_dst       (clk_pulser),
    .rst_dst_n     (pulser_rst_n),
    .rst_working_n (pulser_rst_n),
    .working       ({random_sync, base_sync}),
    .valid         (unused_interval_valid),
    .update        (unused_interval_update),
    .idle          (unused_interval_idle)
  );

  // The mask and the reloads are registered, because the vote of the
  // interval's working copies, the mask and the adder take a whole cycle.
  // The LFSR moves only at an expiry and the next one is two cycles or more
  // away, so each expiry finds the reload of its own LFSR value. A new
  // setting reaches the reload two cycles late, long before it is used.
  always_ff @(posedge clk_pulser) begin
    histogram_mask   <= 16'((17'd1 << random_sync) - 17'd1);
    histogram_reload <= COUNT_BITS'(base_sync) + COUNT_BITS'(lfsr_next & histogram_mask);
    burst_reload     <= COUNT_BITS'(BURST_BASE) + COUNT_BITS'(lfsr_next & BURST_MASK);
  end

  // A new setting restarts the histogram interval with its BASE, so that a
  // shorter one takes effect at once and not after the interval in progress.
  // Comparing the setting with the one in use is cheaper than comparing the
  // count with the longest interval. Between a toggle and its pulse the
  // count is left alone, because a restart there would leave the toggle
  // without its pulse. The next reload takes the new setting anyway.
  logic [22:0] interval_used;
  logic        restart;

  assign restart = mode == HISTOGRAM && {random_sync, base_sync} != interval_used &&
                   count > COUNT_BITS'(TOGGLE_LEAD + 1);

  always_ff @(posedge clk_pulser or negedge pulser_rst_n) begin
    if (!pulser_rst_n) begin
      mode          <= HISTOGRAM;
      interval_used <= {5'd16, 18'(HISTOGRAM_BASE)};
      lfsr          <= LFSR_SEED;
      count         <= COUNT_BITS'(HISTOGRAM_BASE + 1);
      burst_due     <= 1'b0;
      burst_channel <= '0;
      burst_count   <= '0;
      burst_flag    <= 1'b0;
    end else begin
      count <= count - 1'b1;
      if (burst_start) burst_due <= 1'b1;
      interval_used <= {random_sync, base_sync};
      if (restart) count <= COUNT_BITS'(base_sync);

      // The LFSR steps at every reload, which is once a pulse and once at
      // each change of schedule.
      if (expire) begin
        lfsr <= lfsr_next;
        case (mode)
          HISTOGRAM: begin
            if (burst_due) begin
              mode       <= GUARD_IN;
              burst_due  <= 1'b0;
              burst_flag <= 1'b1;
              count      <= COUNT_BITS'(GUARD_CYCLES);
            end else begin
              count <= histogram_reload;
            end
          end

          GUARD_IN: begin
            mode  <= BURST;
            count <= burst_reload;
          end

          BURST: begin
            {burst_channel, burst_count} <= {burst_channel, burst_count} + 1'b1;
            if ({burst_channel, burst_count} == '1) begin
              mode  <= GUARD_OUT;
              count <= COUNT_BITS'(GUARD_CYCLES);
            end else begin
              count <= burst_reload;
            end
          end

          GUARD_OUT: begin
            mode       <= HISTOGRAM;
            burst_flag <= 1'b0;
            count      <= histogram_reload;
          end
        endcase
      end
    end
  end

  // Gates of the engines. The channel is taken with the toggle, and a burst
  // that falls due between toggle and pulse still gets its pulse.
  logic [LINES-1:0] toggle_any;
  logic [LINES-1:0] fire_any;

  // The toggle and the fire of an engine are registered next to the
  // schedule and decoded next to each line, one cycle after the lead and the
  // expiry. Both move by the same cycle, and only flops drive the long nets
  // to the lines across the chip.
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic       armed;
    logic [2:0] target;
    logic       wanted;
    logic [2:0] channel;
    logic       toggle_due;
    logic       fire_due;

    assign wanted  = pulses_enabled &&
                     (mode == BURST || (mode == HISTOGRAM && gate_valid && gate_working[e*4 + 3] && !burst_due));
    assign channel = mode == BURST ? burst_channel : gate_working[e*4 +: 3];

    always_ff @(posedge clk_pulser or negedge pulser_rst_n) begin
      if (!pulser_rst_n) begin
        armed      <= 1'b0;
        target     <= '0;
        toggle_due <= 1'b0;
        fire_due   <= 1'b0;
      end else begin
        toggle_due <= lead && wanted;
        fire_due   <= expire && armed;
        if (lead) begin
          armed  <= wanted;
          target <= channel;
        end else if (expire) begin
          armed <= 1'b0;
        end
      end
    end

    // target is loaded at the lead and the next lead comes at least a cycle
    // after the expiry, so it still names the line in the cycle after either
    for (genvar c = 0; c < CHANNELS; c++) begin : g_line
      assign toggle_any[e*CHANNELS + c] = toggle_due && target == 3'(c);
      assign fire_any[e*CHANNELS + c]   = fire_due && target == 3'(c);
    end
  end

  assign burst_active_pulser = {ENGINES{burst_flag}};

  // Toggles and pulses. The pulse is high from the rising edge that sets
  // rise_flop to the falling edge that sets fall_flop, and each of the two
  // flops changes on its own edge, so the AND never sees two inputs move at
  // once and cannot glitch.
  //
  // fall_flop has no reset. It sits next to its line across the chip and is
  // clocked on the falling edge, so a reset net would have half a pulser
  // period to reach it. It needs none: it follows rise_flop, which is held
  // low by the reset, at every falling edge, so the pulse is low during a
  // reset and fall_flop is low from the first falling edge of it, and it
  // starts low from configuration.
  logic [LINES-1:0] toggle_flop;
  logic [LINES-1:0] rise_flop;
  /* verilator lint_off PROCASSINIT */
  logic [LINES-1:0] fall_flop = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_pulser or negedge pulser_rst_n) begin
    if (!pulser_rst_n) begin
      toggle_flop <= '0;
      rise_flop   <= '0;
    end else begin
      toggle_flop <= toggle_flop ^ toggle_any;
      rise_flop   <= fire_any;
    end
  end

  always_ff @(negedge clk_pulser) fall_flop <= rise_flop;

  assign pulse         = rise_flop & ~fall_flop;
  assign inject_toggle = toggle_flop;

  // Burst flags to evt
  sync_bits #(.WIDTH(ENGINES)) burst_sync (.clk(clk_evt), .d(burst_active_pulser), .q(burst_active));

  // Phase stepping of the pulser clock. Enable and direction are taken in
  // the middle of the interval, well away from the step, so PHASEDIR never
  // changes around a falling edge of PHASESTEP.
  logic [1:0]                     phase_settings;
  logic [2:0]                     phase_enable_copies;
  logic [2:0]                     phase_direction_copies;
  logic                           step_enable;

  for (genvar copy = 0; copy < 3; copy++) begin : g_phase
    sync_bits #(.WIDTH(2)) phase_sync (
      .clk (clk_pulser),
      .d   ({phase_enable[copy], phase_direction[copy]}),
      .q   ({phase_enable_copies[copy], phase_direction_copies[copy]})
    );
  end

  assign phase_settings[1] = (phase_enable_copies[0] & phase_enable_copies[1]) |
                             (phase_enable_copies[0] & phase_enable_copies[2]) |
                             (phase_enable_copies[1] & phase_enable_copies[2]);
  assign phase_settings[0] = (phase_direction_copies[0] & phase_direction_copies[1]) |
                             (phase_direction_copies[0] & phase_direction_copies[2]) |
                             (phase_direction_copies[1] & phase_direction_copies[2]);

  always_ff @(posedge clk_pulser or negedge pulser_rst_n) begin
    if (!pulser_rst_n) begin
      phase_count          <= '0;
      step_enable          <= 1'b0;
      phase_step_direction <= 1'b0;
      phase_step           <= 1'b0;
    end else begin
      phase_count <= phase_count + 1'b1;
      if (phase_count == PHASE_INTERVAL_BITS'(1 << (PHASE_INTERVAL_BITS - 1)))
        {step_enable, phase_step_direction} <= phase_settings;
      phase_step <= step_enable && phase_count < PHASE_INTERVAL_BITS'(PHASE_STEP_CYCLES);
    end
  end

  assign phase_select = 2'b00;
  assign phase_load   = 1'b0;

endmodule
