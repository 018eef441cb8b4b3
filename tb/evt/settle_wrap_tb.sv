// Reg-side trigger books across the wrap of the 16-bit issued count, with a
// dispatcher stand-in that issues one event for every trigger
module settle_wrap_tb;

  localparam int TRIGGERS = 65537;

  logic clk_evt = 0;
  logic clk_reg = 0;
  logic rst_reg_por_n = 0;
  logic rst_evt_n = 0;

  initial forever #10 clk_reg = ~clk_reg;
  initial forever begin
    #(1ps * $urandom_range(5545, 5567));
    clk_evt = ~clk_evt;
  end

  logic        trigger_in = 0;
  logic        tdc_request = 0;
  logic [7:0]  epoch = 8'd1;

  logic [31:0] trigger_count;
  logic [15:0] settled_triggers;
  logic        settled;
  logic        retire_valid;
  logic [15:0] retire_count;
  logic [7:0]  retire_epoch;
  logic        retire_done;
  logic [15:0] issued_gray;
  logic        dispatch_idle;
  logic        dispatch_armed;

  trigger_settle settle (
    .clk_reg, .reg_por_rst_n (rst_reg_por_n), .trigger_raw (trigger_in),
    .tdc_request, .evt_request (1'b0), .reg_request (1'b0),
    .clock_epoch (epoch), .trigger_count, .retired_count (settled_triggers), .settled,
    .clk_evt, .retire_valid, .retire_count, .retire_epoch, .retire_done,
    .issued_gray, .evt_idle (dispatch_idle), .evt_armed (dispatch_armed)
  );

  // Dispatcher stand-in. Every trigger edge seen in evt becomes one issued
  // event 16 cycles later, and retired events asked for by reg are issued one
  // a cycle, with the answer once all are out, as the dispatcher gives it.
  logic [1:0]  trigger_sync;
  logic        trigger_previous;
  logic [15:0] pipeline;
  logic [15:0] issued;
  logic [15:0] issued_next;
  logic [31:0] owed;
  logic [2:0]  held_sync;
  logic [5:0]  arming;

  assign issued_next = issued + 16'(pipeline[15]) + 16'(owed != 0);
  assign retire_done = !retire_valid && owed == 0;

  always_ff @(posedge clk_evt) begin
    held_sync    <= {held_sync[1:0], tdc_request};
    trigger_sync <= {trigger_sync[0], trigger_in};
    if (!rst_evt_n) begin
      trigger_previous <= 1'b1;
      pipeline         <= '0;
      issued           <= '0;
      issued_gray      <= '0;
      owed             <= '0;
      dispatch_idle    <= 1'b0;
      dispatch_armed   <= 1'b0;
      arming           <= '0;
    end else begin
      trigger_previous <= trigger_sync[1];
      pipeline         <= {pipeline[14:0], trigger_sync[1] && !trigger_previous};
      owed             <= owed + (retire_valid ? 32'(retire_count) : 32'd0) - 32'(owed != 0);
      issued           <= issued_next;
      issued_gray      <= issued_next ^ (issued_next >> 1);
      dispatch_idle    <= pipeline == '0 && owed == 0 && !retire_valid && trigger_sync[1] == trigger_previous;

      // the time crossing is valid again some time after the tdc release
      if (held_sync[2]) arming <= '0;
      else if (arming != '1) arming <= arming + 1'b1;
      dispatch_armed <= arming == '1;
    end
  end

  int errors = 0;

  task automatic fail(string message);
    if (errors < 30) $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // Retired events asked for by reg, and whether it ever stopped settling
  longint requested = 0;
  int     requests = 0;

  always @(posedge clk_evt)
    if (retire_valid) begin
      requests++;
      requested += retire_count;
    end

  // Triggers at the shortest legal spacing, off the grid of both clocks
  int triggers_sent = 0;

  task automatic triggers(int count);
    repeat (count) begin
      trigger_in = 1;
      #25.3ns;
      trigger_in = 0;
      #25.3ns;
      triggers_sent++;
    end
  endtask

  // Settled within a few quiet points, with nothing asked of the dispatcher
  task automatic expect_settled(string when);
    int cycles = 0;
    while (!settled && cycles < 400) begin
      @(posedge clk_reg);
      cycles++;
    end
    if (!settled)
      fail($sformatf("%s: not settled after %0d reg cycles, %0d triggers counted, %0d issued", when, cycles,
                     trigger_count, issued));
    if (int'(trigger_count) != triggers_sent)
      fail($sformatf("%s: %0d triggers counted, %0d sent", when, trigger_count, triggers_sent));
    if (requested != 0)
      fail($sformatf("%s: %0d retired events asked for in %0d requests", when, requested, requests));
  endtask

  initial begin
    repeat (4) @(posedge clk_reg);
    rst_reg_por_n = 1;
    repeat (4) @(posedge clk_evt);
    rst_evt_n = 1;
    repeat (300) @(posedge clk_reg);
    expect_settled("after power-up");

    // Up to the last count before the wrap, then across it
    triggers(TRIGGERS - 2);
    expect_settled("after 65,535 triggers");
    triggers(2);
    expect_settled("after 65,537 triggers");

    // A clock-loss hold with no trigger in it owes nothing
    @(posedge clk_reg);
    #1;
    tdc_request = 1;
    repeat (2000) @(posedge clk_reg);
    if (!settled) fail($sformatf("hold: not settled, %0d retired events asked for", requested));
    if (requested != 0) fail($sformatf("hold: %0d retired events asked for in %0d requests", requested, requests));
    @(posedge clk_reg);
    #1;
    tdc_request = 0;
    epoch++;
    repeat (200) @(posedge clk_reg);
    expect_settled("after the release");

    // The books keep step with more triggers after the release
    triggers(10);
    expect_settled("after 10 more triggers");
    repeat (500) @(posedge clk_reg);
    if (settled_triggers != 0) fail($sformatf("SETTLED_TRIGGERS %0d, 0 expected", settled_triggers));
    if (requested != 0) fail($sformatf("end: %0d retired events asked for in %0d requests", requested, requests));

    $display("settle_wrap_tb: %0d triggers sent, %0d counted, issued count %0d, %0d retired events asked for",
             triggers_sent, trigger_count, issued, requested);
    if (errors == 0) $display("PASS settle_wrap_tb");
    else             $display("FAIL settle_wrap_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #12ms;
    $display("FAIL settle_wrap_tb: time-out");
    $finish;
  end

endmodule
