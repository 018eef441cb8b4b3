// Behavioral EHXPLLL for simulation (Verilator --timing or Icarus)
//
// The model measures the input period at the phase detector and places every
// output edge on an ideal VCO time base that is re-anchored at each phase
// detector edge, so the outputs follow a drifting input. LOCK rises after
// LOCK_CYCLES steady detector periods and falls when the input stops or
// jumps, while the outputs keep running at the last frequency. Phases are
// counted in eighths of a VCO cycle, the resolution of FPHASE and of one
// dynamic phase step.
module EHXPLLL #(
  parameter int    CLKI_DIV        = 1,
  parameter int    CLKFB_DIV       = 1,
  parameter int    CLKOP_DIV       = 8,
  parameter int    CLKOS_DIV       = 8,
  parameter int    CLKOS2_DIV      = 8,
  parameter int    CLKOS3_DIV      = 8,
  // The string parameters are left untyped because Icarus 13 aborts when it
  // compares a string parameter with a literal of another length.
  parameter        CLKOP_ENABLE    = "ENABLED",
  parameter        CLKOS_ENABLE    = "DISABLED",
  parameter        CLKOS2_ENABLE   = "DISABLED",
  parameter        CLKOS3_ENABLE   = "DISABLED",
  parameter int    CLKOP_CPHASE    = 0,
  parameter int    CLKOS_CPHASE    = 0,
  parameter int    CLKOS2_CPHASE   = 0,
  parameter int    CLKOS3_CPHASE   = 0,
  parameter int    CLKOP_FPHASE    = 0,
  parameter int    CLKOS_FPHASE    = 0,
  parameter int    CLKOS2_FPHASE   = 0,
  parameter int    CLKOS3_FPHASE   = 0,
  parameter        FEEDBK_PATH     = "CLKOP",
  parameter        DPHASE_SOURCE   = "DISABLED",
  parameter        PLLRST_ENA      = "DISABLED",
  parameter        INTFB_WAKE      = "DISABLED",
  parameter        STDBY_ENABLE    = "DISABLED",
  parameter        OUTDIVIDER_MUXA = "DIVA",
  parameter        OUTDIVIDER_MUXB = "DIVB",
  parameter        OUTDIVIDER_MUXC = "DIVC",
  parameter        OUTDIVIDER_MUXD = "DIVD",

  // model only
  parameter int    LOCK_CYCLES     = 64,
  parameter real   MIN_PFD_MHZ     = 10.0
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  timeunit 1ns;
  timeprecision 1ps;

  // Unused pins are tied off in the design and have no effect here
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_pins;
  assign unused_pins = ^{CLKFB, PHASELOADREG, STDBY, PLLWAKESYNC, RST,
                         ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3};
  /* verilator lint_on UNUSEDSIGNAL */

  // Per-output settings by index. Functions stand in for localparam arrays,
  // which Icarus 13 does not support.
  function automatic int divider(input int k);
    return k == 0 ? CLKOP_DIV : k == 1 ? CLKOS_DIV : k == 2 ? CLKOS2_DIV : CLKOS3_DIV;
  endfunction

  function automatic int phase(input int k);
    return k == 0 ? 8 * CLKOP_CPHASE + CLKOP_FPHASE :
           k == 1 ? 8 * CLKOS_CPHASE + CLKOS_FPHASE :
           k == 2 ? 8 * CLKOS2_CPHASE + CLKOS2_FPHASE : 8 * CLKOS3_CPHASE + CLKOS3_FPHASE;
  endfunction

  function automatic bit enabled(input int k);
    return k == 0 ? CLKOP_ENABLE == "ENABLED" : k == 1 ? CLKOS_ENABLE == "ENABLED" :
           k == 2 ? CLKOS2_ENABLE == "ENABLED" : CLKOS3_ENABLE == "ENABLED";
  endfunction

  localparam int FEEDBACK = FEEDBK_PATH == "CLKOS"  ? 1 :
                            FEEDBK_PATH == "CLKOS2" ? 2 :
                            FEEDBK_PATH == "CLKOS3" ? 3 : 0;
  localparam longint EIGHTHS_PER_PFD = 64'(8 * CLKFB_DIV * divider(FEEDBACK));

  // Phase detector and VCO time base
  realtime last_input   = 0.0;
  realtime input_period = 0.0;
  realtime last_pfd     = -1.0;
  realtime pfd_period   = 0.0;
  realtime anchor_time  = 0.0;
  realtime eighth       = 0.0;
  longint  anchor_count = 0;
  int      input_count  = 0;
  int      steady       = 0;
  bit      running      = 1'b0;
  bit      reacquire    = 1'b0;
  bit      checked      = 1'b0;
  logic    locked       = 1'b0;

  task automatic check_rules(input realtime period);
    real pfd_mhz;
    real vco_mhz;
    pfd_mhz = 1000.0 / period;
    vco_mhz = pfd_mhz * CLKFB_DIV * divider(FEEDBACK);
    if (pfd_mhz < MIN_PFD_MHZ)
      $fatal(1, "%m: phase detector at %0.3f MHz, below %0.1f MHz", pfd_mhz, MIN_PFD_MHZ);
    if (vco_mhz < 400.0 || vco_mhz > 800.0)
      $fatal(1, "%m: VCO at %0.3f MHz, outside 400 to 800 MHz", vco_mhz);
    for (int k = 0; k < 4; k++) begin
      if (enabled(k) && vco_mhz / divider(k) > 400.0)
        $fatal(1, "%m: output %0d at %0.3f MHz, above 400 MHz", k, vco_mhz / divider(k));
      if (enabled(k) && (phase(k) < 0 || phase(k) > 8 * 127 + 7))
        $fatal(1, "%m: output %0d phase out of range", k);
    end
    if (!enabled(FEEDBACK))
      $fatal(1, "%m: feedback output %s is disabled", FEEDBK_PATH);
  endtask

  always @(posedge CLKI) begin
    if (last_input > 0.0) input_period = $realtime - last_input;
    last_input  = $realtime;
    input_count = input_count + 1;

    if (input_count % CLKI_DIV == 0) begin
      if (last_pfd >= 0.0) begin
        realtime period;
        period = $realtime - last_pfd;
        if (pfd_period > 0.0 && period > 0.995 * pfd_period && period < 1.005 * pfd_period)
          steady = steady + 1;
        else
          steady = 0;
        pfd_period = period;
        if (!checked) begin
          check_rules(period);
          checked = 1'b1;
        end

        // Anchor the feedback output's rising edge on this detector edge.
        // After a loss the count jumps to the free-running position.
        if (reacquire) begin
          longint elapsed;
          elapsed      = longint'(($realtime - anchor_time) / eighth) + EIGHTHS_PER_PFD;
          anchor_count = anchor_count + elapsed - (elapsed % EIGHTHS_PER_PFD);
          reacquire    = 1'b0;
        end else begin
          anchor_count = anchor_count + EIGHTHS_PER_PFD;
        end
        eighth       = period / EIGHTHS_PER_PFD;
        anchor_time  = $realtime;
        running      = 1'b1;
        locked       = steady >= LOCK_CYCLES;
      end
      last_pfd = $realtime;
    end
  end

  // Input loss: no edge for four input periods
  always begin
    #20.0;
    if (input_period > 0.0 && $realtime - last_input > 4.0 * input_period) begin
      locked     = 1'b0;
      reacquire  = running;
      steady     = 0;
      pfd_period = 0.0;
      last_pfd   = -1.0;
      input_count = 0;
    end
  end

  // Dynamic phase steps, applied on the falling edge of PHASESTEP
  int dynamic_phase [4] = '{0, 0, 0, 0};

  always @(negedge PHASESTEP) begin
    if (DPHASE_SOURCE == "ENABLED") begin
      int selected;
      selected = ({PHASESEL1, PHASESEL0} == 2'b11) ? 0 : int'({PHASESEL1, PHASESEL0}) + 1;
      dynamic_phase[selected] = dynamic_phase[selected] + (PHASEDIR ? -1 : 1);
    end
  end

  // Output dividers on the VCO time base
  for (genvar k = 0; k < 4; k++) begin : gen_output
    logic    level      = 1'b0;
    longint  next_count = 0;
    int      applied    = 0;
    bit      started    = 1'b0;
    realtime edge_time;

    always begin
      if (!running || !enabled(k)) begin
        #1.0;
      end else begin
        if (!started) begin
          longint now_count;
          longint offset;
          now_count = anchor_count + longint'(($realtime - anchor_time) / eighth);
          offset    = longint'(phase(k) - phase(FEEDBACK));
          next_count = now_count - ((now_count - offset) % longint'(8 * divider(k)))
                       + longint'(8 * divider(k));
          started    = 1'b1;
        end
        next_count = next_count + longint'(dynamic_phase[k] - applied);
        applied    = dynamic_phase[k];

        edge_time = anchor_time + real'(next_count - anchor_count) * eighth;
        if (edge_time > $realtime) #(edge_time - $realtime);
        level      = ((next_count - longint'(phase(k) - phase(FEEDBACK)) - longint'(applied))
                      % longint'(8 * divider(k))) == 0;
        next_count = next_count + longint'(4 * divider(k));
      end
    end
  end

  assign CLKOP    = gen_output[0].level;
  assign CLKOS    = gen_output[1].level;
  assign CLKOS2   = gen_output[2].level;
  assign CLKOS3   = gen_output[3].level;
  assign CLKINTFB = gen_output[FEEDBACK].level;
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;

endmodule
