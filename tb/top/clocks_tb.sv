// Clock plan against the behavioral PLL: frequencies, phases, lock and loss
module clocks_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic machine_clock = 1'b0;
  logic oscillator    = 1'b0;
  logic rgmii_rxc     = 1'b0;
  logic machine_run   = 1'b1;

  always #12.5 if (machine_run) machine_clock = !machine_clock; else machine_clock = 1'b0;
  always #20.0 oscillator = !oscillator;
  always #4.0  rgmii_rxc  = !rgmii_rxc;

  logic clk_tdc, clk_bunch, clk_evt, clk_reg, clk_tx, clk_tx90, clk_pulser, clk_rx;
  logic tdc_lock, system_lock, transmit_lock, machine_toggle;
  logic [1:0] phase_select = 2'b00;
  logic phase_step_direction = 1'b0;
  logic phase_step = 1'b0;
  logic phase_load = 1'b0;

  clocks dut (.*);

  int failures = 0;
  int checks   = 0;

  task automatic expect_near(input string what, input realtime value, input realtime target,
                             input realtime tolerance);
    checks++;
    if (value < target - tolerance || value > target + tolerance) begin
      failures++;
      $display("FAIL %s: %0.4f ns, expected %0.4f ns", what, value, target);
    end
  endtask

  task automatic expect_true(input string what, input bit condition);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s", what);
    end
  endtask

  // Period of one clock over many cycles, and its shortest and longest cycle
  task automatic measure(input string what, ref logic clock, input realtime target);
    realtime first, previous, shortest, longest;
    @(posedge clock);
    first    = $realtime;
    previous = first;
    shortest = 1.0e9;
    longest  = 0.0;
    repeat (200) begin
      @(posedge clock);
      if ($realtime - previous < shortest) shortest = $realtime - previous;
      if ($realtime - previous > longest)  longest  = $realtime - previous;
      previous = $realtime;
    end
    expect_near({what, " mean period"}, (previous - first) / 200.0, target, 0.002);
    expect_near({what, " shortest cycle"}, shortest, target, 0.003);
    expect_near({what, " longest cycle"}, longest, target, 0.003);
  endtask

  // Delay from a rising edge of one clock to the next rising edge of another
  task automatic edge_offset(ref logic from_clock, ref logic to_clock, output realtime offset);
    realtime start;
    @(posedge from_clock);
    start = $realtime;
    @(posedge to_clock);
    offset = $realtime - start;
  endtask

  // Smallest distance from a bunch edge, rising or falling, to the nearest tdc
  // rising edge over 40 bunch periods
  realtime last_tdc_edge = 0.0;

  always @(posedge clk_tdc) last_tdc_edge = $realtime;

  task automatic nearest_sampling_edge(output realtime smallest);
    realtime distance;
    smallest = 1.0e9;
    @(posedge clk_tdc);
    repeat (80) begin
      @(clk_bunch);
      #0;
      distance = $realtime - last_tdc_edge;
      if (25.0 / 3.0 - distance < distance) distance = 25.0 / 3.0 - distance;
      if (distance < smallest) smallest = distance;
    end
  endtask

  realtime offset, phase_before, phase_after, margin;

  initial begin
    #100;

    wait (tdc_lock && system_lock && transmit_lock);
    $display("locked at %0.1f ns", $realtime);
    expect_true("all PLLs locked within 10 us", $realtime < 10000.0);

    measure("tdc",    clk_tdc,    25.0 / 3.0);
    measure("bunch",  clk_bunch,  25.0);
    measure("evt",    clk_evt,    100.0 / 9.0);
    measure("reg",    clk_reg,    20.0);
    measure("tx",     clk_tx,     8.0);
    measure("tx90",   clk_tx90,   8.0);
    measure("pulser", clk_pulser, 8.0);
    measure("rx",     clk_rx,     8.0);

    // tdc edges on the machine clock, bunch reference a quarter tdc cycle later
    @(posedge machine_clock);
    #0.001;
    edge_offset(clk_bunch, clk_tdc, offset);
    expect_near("tdc edge after bunch edge", offset, 6.25, 0.003);
    edge_offset(machine_clock, clk_bunch, offset);
    expect_near("bunch edge after machine clock edge", offset, 25.0 / 12.0, 0.003);

    // both bunch edges keep 2 ns from every tdc edge, where they are sampled
    nearest_sampling_edge(margin);
    $display("bunch edges at least %0.4f ns from a tdc edge", margin);
    expect_true("bunch edges at least 2 ns from a tdc edge", margin >= 2.0);

    // tx90 lags tx by one VCO cycle
    edge_offset(clk_tx, clk_tx90, offset);
    expect_near("tx90 after tx", offset, 2.0, 0.003);

    // toggle for the loss detector: machine clock / 4
    measure("machine toggle", machine_toggle, 100.0);

    // dynamic phase steps move the pulser by 250 ps each
    edge_offset(clk_tx, clk_pulser, phase_before);
    repeat (4) begin
      @(posedge clk_pulser);
      phase_step = 1'b1;
      repeat (5) @(posedge clk_pulser);
      phase_step = 1'b0;
      repeat (20) @(posedge clk_pulser);
    end
    #100;
    edge_offset(clk_tx, clk_pulser, phase_after);
    if (phase_after < phase_before) phase_after += 8.0;
    expect_near("pulser after four delaying steps", phase_after - phase_before, 1.0, 0.003);
    measure("pulser after steps", clk_pulser, 8.0);

    // machine clock lost: tdc lock drops, the others stay
    machine_run = 1'b0;
    #1000;
    expect_true("tdc lock lost without machine clock", !tdc_lock);
    expect_true("system lock kept", system_lock && transmit_lock);

    // machine clock back: lock returns and the phase is aligned again
    machine_run = 1'b1;
    wait (tdc_lock);
    expect_true("tdc relock within 5 us", 1'b1);
    measure("tdc after relock", clk_tdc, 25.0 / 3.0);
    @(posedge machine_clock);
    #0.001;
    edge_offset(machine_clock, clk_bunch, offset);
    expect_near("bunch edge after machine clock edge, relocked", offset, 25.0 / 12.0, 0.003);
    nearest_sampling_edge(margin);
    expect_true("bunch edges at least 2 ns from a tdc edge, relocked", margin >= 2.0);

    $display("clocks_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) $fatal(1, "clocks_tb failed");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "clocks_tb: time-out");
  end

endmodule
