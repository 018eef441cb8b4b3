// PLLs, the receive clock and the machine-clock toggle
//
// Three PLLs make every internal clock. The tdc PLL multiplies the 40 MHz
// machine clock by three and also returns it at 40 MHz as the bunch-phase
// reference. The system PLL makes evt and reg from the 25 MHz oscillator, and
// the transmit PLL makes tx, its 90 degree copy and the pulser clock, whose
// phase the pulser itself steps through the PLL's dynamic phase port.
module clocks (
  input  logic        machine_clock,
  input  logic        oscillator,
  input  logic        rgmii_rxc,

  output logic        clk_tdc,
  output logic        clk_bunch,
  output logic        clk_evt,
  output logic        clk_reg,
  output logic        clk_tx,
  output logic        clk_tx90,
  output logic        clk_pulser,
  output logic        clk_rx,

  output logic        tdc_lock,
  output logic        system_lock,
  output logic        transmit_lock,
  output logic        machine_toggle,

  // dynamic phase port of the transmit PLL, pulser domain
  input  logic [1:0]  phase_select,
  input  logic        phase_step_direction,
  input  logic        phase_step,
  input  logic        phase_load
);

  // Unused PLL outputs are left open
  /* verilator lint_off PINCONNECTEMPTY */

  // tdc PLL: PFD 40 MHz, VCO 600 MHz, CLKOP 120 MHz, CLKOS 40 MHz.
  // The bunch reference is sampled as data by tdc flops. CLKOS runs 1.25 VCO cycles
  // (2.08 ns, a quarter of a tdc cycle) behind CLKOP, so both of its edges sit
  // 2.08 ns from the nearest tdc edge. Its high time is 1.5 tdc cycles, so no phase
  // keeps both edges half a cycle away, and in phase its rising edge would coincide.
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV        (1),
    .CLKFB_DIV       (3),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (5),
    .CLKOP_CPHASE    (2),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (15),
    .CLKOS_CPHASE    (3),
    .CLKOS_FPHASE    (2),
    .CLKOS2_ENABLE   ("DISABLED"),
    .CLKOS2_DIV      (1),
    .CLKOS2_CPHASE   (0),
    .CLKOS2_FPHASE   (0),
    .CLKOS3_ENABLE   ("DISABLED"),
    .CLKOS3_DIV      (1),
    .CLKOS3_CPHASE   (0),
    .CLKOS3_FPHASE   (0),
    .DPHASE_SOURCE   ("DISABLED"),
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD")
  ) tdc_pll (
    .CLKI         (machine_clock),
    .CLKFB        (clk_tdc),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_tdc),
    .CLKOS        (clk_bunch),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (tdc_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // System PLL: PFD 25 MHz, VCO 450 MHz, CLKOP 90 MHz, CLKOS 50 MHz.
  // Feedback is taken from the 50 MHz output so the phase detector runs at
  // 25 MHz. Feedback from 90 MHz would need CLKI_DIV 5 and a 5 MHz PFD.
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV        (1),
    .CLKFB_DIV       (2),
    .FEEDBK_PATH     ("CLKOS"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (5),
    .CLKOP_CPHASE    (2),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (9),
    .CLKOS_CPHASE    (2),
    .CLKOS_FPHASE    (0),
    .CLKOS2_ENABLE   ("DISABLED"),
    .CLKOS2_DIV      (1),
    .CLKOS2_CPHASE   (0),
    .CLKOS2_FPHASE   (0),
    .CLKOS3_ENABLE   ("DISABLED"),
    .CLKOS3_DIV      (1),
    .CLKOS3_CPHASE   (0),
    .CLKOS3_FPHASE   (0),
    .DPHASE_SOURCE   ("DISABLED"),
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD")
  ) system_pll (
    .CLKI         (oscillator),
    .CLKFB        (clk_reg),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_evt),
    .CLKOS        (clk_reg),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (system_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // Transmit PLL: PFD 25 MHz, VCO 500 MHz, tx on CLKOP, pulser on CLKOS and
  // the 90 degree tx copy on CLKOS2 (one VCO cycle later, 2 ns). The pulser
  // drives the dynamic phase port from its own clock, CLKOS. PHASESEL 00
  // selects CLKOS, and each step moves it by 1/8 of a VCO cycle (250 ps) on
  // the falling edge of PHASESTEP.
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV        (1),
    .CLKFB_DIV       (5),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (4),
    .CLKOP_CPHASE    (2),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (4),
    .CLKOS_CPHASE    (2),
    .CLKOS_FPHASE    (0),
    .CLKOS2_ENABLE   ("ENABLED"),
    .CLKOS2_DIV      (4),
    .CLKOS2_CPHASE   (3),
    .CLKOS2_FPHASE   (0),
    .CLKOS3_ENABLE   ("DISABLED"),
    .CLKOS3_DIV      (1),
    .CLKOS3_CPHASE   (0),
    .CLKOS3_FPHASE   (0),
    .DPHASE_SOURCE   ("ENABLED"),
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD")
  ) transmit_pll (
    .CLKI         (oscillator),
    .CLKFB        (clk_tx),
    .PHASESEL1    (phase_select[1]),
    .PHASESEL0    (phase_select[0]),
    .PHASEDIR     (phase_step_direction),
    .PHASESTEP    (phase_step),
    .PHASELOADREG (phase_load),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_tx),
    .CLKOS        (clk_pulser),
    .CLKOS2       (clk_tx90),
    .CLKOS3       (),
    .LOCK         (transmit_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // RGMII receive clock from PCLKT0_0
  assign clk_rx = rgmii_rxc;

  // Machine clock divided by four for the loss detector in the reg domain.
  // No reset exists in the raw machine-clock domain, so the divider starts
  // from its configuration value.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] machine_divider = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge machine_clock) machine_divider <= machine_divider + 2'd1;

  assign machine_toggle = machine_divider[1];

endmodule
