// Triggers at a tdc reset and after an evt reset: every trigger ends as one
// event, the retired ones through the dispatcher's release, and the reg
// books restart with the evt stream
module settle_tb #(
  parameter int CHANNELS = 8
);
  import bergamot_pkg::*;

  localparam int OFFSET = 40;
  localparam int WIDTH  = 12;

  logic clk_tdc = 0;
  logic clk_evt = 0;
  logic clk_reg = 0;
  logic rst_tdc_n = 0;
  logic rst_evt_n = 0;
  logic rst_reg_por_n = 0;

  initial forever #4.167 clk_tdc = ~clk_tdc;
  initial forever #10 clk_reg = ~clk_reg;
  initial forever begin
    #(1ps * $urandom_range(5545, 5567));
    clk_evt = ~clk_evt;
  end

  // Ports
  logic                              trigger_in = 0;
  logic [31:0]                       coarse = 0;
  logic [7:0]                        epoch = 8'd1;
  logic [CHANNELS-1:0]               raw_valid;
  logic [CHANNELS-1:0][RAW_BITS-1:0] raw_word;
  logic [CHANNELS-1:0]               raw_ready;

  logic                              trigger_valid;
  logic [31:0]                       trigger_stamp;
  logic [7:0]                        trigger_epoch;
  logic [3:0]                        trigger_flags;
  logic [11:0]                       trigger_lost;
  logic                              trigger_ready;
  logic                              builder_ready;
  logic                              builder_hold = 0;
  logic [CHANNELS-1:0]               hit_valid;
  logic [CHANNELS-1:0][63:0]         hit_word;
  logic [CHANNELS-1:0]               hit_end;
  logic [CHANNELS-1:0]               hit_error;
  logic [CHANNELS-1:0]               hit_ready;

  logic [CHANNELS-1:0]               table_request = '0;
  logic [CHANNELS-1:0]               table_write = '0;
  logic [CHANNELS-1:0][9:0]          table_address;
  logic [CHANNELS-1:0][11:0]         table_write_data;
  logic [CHANNELS-1:0][11:0]         table_read_data;
  logic [CHANNELS-1:0][1:0]          table_error;
  logic [CHANNELS-1:0]               table_done;

  logic                              ring_write_valid;
  logic                              ring_write_ready = 0;
  logic [63:0]                       ring_write_word;
  logic                              ring_commit;
  logic [31:0]                       dropped_events;
  logic [15:0]                       retired_triggers;
  logic [15:0]                       output_double_errors;

  logic        retire_valid;
  logic [15:0] retire_count;
  logic [7:0]  retire_epoch;
  logic        retire_done;
  logic [15:0] issued_gray;
  logic        dispatch_idle;
  logic        dispatch_armed;
  logic [31:0] trigger_count;
  logic [15:0] settled_triggers;
  logic        settled;

  // Reg side as the top wires it, with the domain resets as requests
  trigger_settle settle (
    .clk_reg, .reg_por_rst_n (rst_reg_por_n), .trigger_raw (trigger_in),
    .tdc_request (!rst_tdc_n), .evt_request (!rst_evt_n), .reg_request (1'b0),
    .clock_epoch (epoch), .trigger_count, .retired_count (settled_triggers), .settled,
    .clk_evt, .retire_valid, .retire_count, .retire_epoch, .retire_done,
    .issued_gray, .evt_idle (dispatch_idle), .evt_armed (dispatch_armed)
  );

  /* verilator lint_off PINMISSING */
  /* verilator lint_off PINCONNECTEMPTY */
  backend_array #(.CHANNELS(CHANNELS)) array (
    .clk_tdc, .rst_tdc_n, .trigger_in, .coarse, .epoch,
    .raw_valid, .raw_word, .raw_ready,
    .clk_evt, .rst_evt_n,
    .window_offset(11'(OFFSET)), .window_width(9'(WIDTH)), .early_margin(4'd3), .late_margin(4'd4),
    .active_bank('0),
    .trigger_valid, .trigger_stamp, .trigger_epoch, .trigger_flags, .trigger_lost, .trigger_ready,
    .retire_valid, .retire_count, .retire_epoch, .retire_done, .issued_gray, .dispatch_idle, .dispatch_armed,
    .hit_valid, .hit_word, .hit_end, .hit_error, .hit_ready,
    .table_request, .table_write, .table_address, .table_write_data,
    .table_read_data, .table_error, .table_done,
    .calibration_ready('1),
    .retired_triggers, .output_double_errors
  );

  assign trigger_ready = builder_ready && !builder_hold;

  event_builder #(.NUM_CHANNELS(CHANNELS)) builder (
    .clk(clk_evt), .rst_n(rst_evt_n),
    .trigger_valid(trigger_valid && !builder_hold), .trigger_stamp, .trigger_epoch, .trigger_flags, .trigger_lost,
    .trigger_ready(builder_ready),
    .hit_valid, .hit_word, .hit_end, .hit_error, .hit_ready,
    .ring_write_valid, .ring_write_ready, .ring_write_word, .ring_write_idle(1'b1), .ring_commit,
    .ring_free_bytes(26'h3FF_FFFF), .dropped_events,
    .buffer_corrected(), .buffer_uncorrectable()
  );
  /* verilator lint_on PINCONNECTEMPTY */
  /* verilator lint_on PINMISSING */

  int errors = 0;

  task automatic fail(string message);
    if (errors < 30) $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  always @(posedge clk_tdc) coarse <= rst_tdc_n ? coarse + 1 : 0;

  // Raw words, written at their leading sample + 2 in sample order. A tdc
  // reset empties the latency buffers, so the lists restart with it.
  typedef struct {
    int          written;
    logic [28:0] word;
  } record_t;

  record_t     accepted [CHANNELS][$];
  logic [28:0] pending [CHANNELS][$];
  int          due [CHANNELS][$];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_front
    always @(posedge clk_tdc) begin
      if (!rst_tdc_n) begin
        accepted[channel].delete();
        pending[channel].delete();
        due[channel].delete();
        raw_valid[channel] <= 1'b0;
      end else begin
        if (raw_valid[channel] && raw_ready[channel]) begin
          record_t r;
          r.written = int'(coarse);
          r.word    = raw_word[channel];
          accepted[channel].push_back(r);
          void'(pending[channel].pop_front());
          void'(due[channel].pop_front());
        end
        raw_valid[channel] <= pending[channel].size() > 0 && due[channel][0] <= int'(coarse) + 1;
        if (pending[channel].size() > 0) raw_word[channel] <= pending[channel][0];
      end
    end
  end

  task automatic add_hit(int channel, int sample);
    pending[channel].push_back({11'(sample), 8'($urandom_range(1, 191)), 8'($urandom_range(1, 191)),
                                2'($urandom_range(0, 3))});
    due[channel].push_back(sample + 2);
  endtask

  function automatic int signed_distance(int sample, int start);
    int d = (sample - start) & 2047;
    return d >= 1024 ? d - 2048 : d;
  endfunction

  // Tables are zero apart from the calibrated flag, so t_rel is d * 2048
  task automatic expected_words(int channel, int stamp, ref logic [63:0] words [$]);
    int start = stamp - OFFSET;
    foreach (accepted[channel][i]) begin
      logic [28:0] w;
      int          d;
      if (accepted[channel][i].written < start - 400 || accepted[channel][i].written > start + 900) continue;
      w = accepted[channel][i].word;
      d = signed_distance(int'(w[28:18]), start & 2047);
      if (d < 0 || d >= WIDTH) continue;
      words.push_back({TAG_HIT, 6'(channel), 2'b00, 20'(d * 2048), 16'(int'(w[1:0]) * 2048), w[17:10], w[9:2]});
    end
  endtask

  // Expected events in order. A built event names its stamp, a retired one
  // has none. Retired events of a phase may follow its built ones in any
  // split, so a phase lists its triggers and the check takes built events
  // from their front and retired events for the rest.
  typedef struct {
    int stamp;
    bit stamped;
    int session;
  } trigger_t;

  trigger_t    phase_triggers [$];
  logic [63:0] event_words [$];
  int          events_seen = 0;
  int          built_seen = 0;
  int          retired_seen = 0;
  int          hits_checked = 0;
  int          session = 0;
  int          session_events = 0;
  bit          retired_started = 0;

  function automatic logic [31:0] crc_of(logic [63:0] words [$]);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < words.size(); i++) begin
      for (int b = 7; b >= 0; b--) begin
        if (i == words.size() - 1 && b < 4) break;
        crc ^= 32'(words[i][8*b +: 8]);
        for (int bit_index = 0; bit_index < 8; bit_index++)
          crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
      end
    end
    return ~crc;
  endfunction

  task automatic check_event();
    trigger_t    t;
    logic [63:0] want [$];
    logic [63:0] body [$];
    bit          retired;
    if (phase_triggers.size() == 0) begin
      fail($sformatf("event %0d with no trigger left, header %h", events_seen, event_words[0]));
      return;
    end
    retired = event_words[0][59] && event_words[0][31:0] == 0 && event_words[0][55:48] == 0;
    if (event_words[$][63:32] != {TAG_TRAILER, 16'(session_events), 12'd0})
      fail($sformatf("event %0d trailer %h, trigger number %0d expected", events_seen, event_words[$],
                     session_events));
    if (event_words[$][31:0] != crc_of(event_words))
      fail($sformatf("event %0d CRC", events_seen));
    if (event_words[0][47:40] != 8'd0)
      fail($sformatf("event %0d header %h counts dropped events", events_seen, event_words[0]));
    if (retired) begin
      retired_started = 1;
      retired_seen++;
      void'(phase_triggers.pop_back());
    end else begin
      t = phase_triggers.pop_front();
      if (retired_started)
        fail($sformatf("event %0d built after a retired event of its phase", events_seen));
      if (!t.stamped || event_words[0][31:0] != 32'(t.stamp) || event_words[0][59])
        fail($sformatf("event %0d header %h, stamp %0d expected", events_seen, event_words[0], t.stamp));
      for (int channel = 0; channel < CHANNELS; channel++) expected_words(channel, t.stamp, want);
      body = event_words[1:$-1];
      if (body != want)
        fail($sformatf("event %0d stamp %0d: %0d words, expected %0d", events_seen, t.stamp, body.size(),
                       want.size()));
      else
        hits_checked += want.size();
      built_seen++;
    end
    events_seen++;
    session_events++;
  endtask

  always @(posedge clk_evt) begin
    if (ring_write_valid && ring_write_ready) begin
      event_words.push_back(ring_write_word);
      if (ring_write_word[63:60] == TAG_TRAILER) begin
        check_event();
        event_words.delete();
      end
    end
    ring_write_ready <= $urandom_range(0, 3) != 0;
  end

  // Settled means that every trigger counted since the last evt reset has
  // been issued, so the supervisor can end a clock-loss hold. The counts are
  // still at a quiet point, so the issued count is read here directly.
  int          trigger_base = 0;
  int          issued_base = 0;
  int          settled_checks = 0;
  int          settled_in_reset = 0;
  logic [15:0] issued_binary;

  always_comb
    for (int i = 0; i < 16; i++) issued_binary[i] = ^(issued_gray >> i);

  always @(posedge clk_reg) begin
    if (!rst_evt_n) begin
      trigger_base <= int'(trigger_count);
      issued_base  <= int'(issued_binary);
    end else if (settled && rst_reg_por_n) begin
      settled_checks++;
      if (!rst_tdc_n) settled_in_reset++;
      if (int'(trigger_count) - trigger_base != int'(16'(int'(issued_binary) - issued_base)))
        fail($sformatf("settled with %0d triggers counted and %0d issued", int'(trigger_count) - trigger_base,
                       int'(16'(int'(issued_binary) - issued_base))));
    end
  end

  // Table port
  task automatic table_write_word(int channel, int address, logic [11:0] data);
    @(posedge clk_evt);
    #1;
    table_request[channel]    = 1'b1;
    table_write[channel]      = 1'b1;
    table_address[channel]    = 10'(address);
    table_write_data[channel] = data;
    @(posedge clk_evt);
    #1;
    table_request[channel] = 1'b0;
    while (!table_done[channel]) @(posedge clk_evt);
  endtask

  // A trigger pulse of four tdc cycles. The stamp is the count after the
  // edge that first samples the input high.
  int triggers_sent = 0;

  task automatic pulse(bit stamped);
    trigger_t t;
    @(posedge clk_tdc);
    #1;
    t.stamp   = int'(coarse) + 1;
    t.stamped = stamped;
    t.session = session;
    trigger_in = 1;
    repeat (4) @(posedge clk_tdc);
    #1;
    trigger_in = 0;
    repeat (4) @(posedge clk_tdc);
    phase_triggers.push_back(t);
    triggers_sent++;
  endtask

  // A trigger with hits around its window on every channel
  task automatic trigger_with_hits();
    int start = int'(coarse) + 60;
    for (int k = start - 5; k < start + WIDTH + 6; k += 2)
      for (int channel = 0; channel < CHANNELS; channel++) add_hit(channel, k);
    forever begin
      @(posedge clk_tdc);
      if (int'(coarse) + 4 >= start + OFFSET) break;
    end
    pulse(1);
    repeat (60) @(posedge clk_tdc);
  endtask

  task automatic drain(string what);
    for (int cycle = 0; cycle < 40000 && phase_triggers.size() != 0; cycle++) @(posedge clk_evt);
    if (phase_triggers.size() != 0) fail($sformatf("%s: %0d triggers without an event", what, phase_triggers.size()));
    phase_triggers.delete();
    retired_started = 0;
    repeat (200) @(posedge clk_evt);
  endtask

  task automatic tdc_reset(int cycles, int triggers_during);
    @(posedge clk_tdc);
    #1;
    rst_tdc_n = 0;
    for (int i = 0; i < triggers_during; i++) begin
      repeat (40) @(posedge clk_tdc);
      pulse(0);
    end
    repeat (cycles) @(posedge clk_tdc);
    epoch++;
  endtask

  int settled_before;
  int retired_before;
  int built_before;

  initial begin
    repeat (4) @(posedge clk_evt);
    rst_reg_por_n = 1;
    rst_evt_n = 1;
    rst_tdc_n = 1;

    for (int channel = 0; channel < CHANNELS; channel++) table_write_word(channel, 198, 12'd1);
    repeat (600) @(posedge clk_tdc);

    // Normal triggers with hits
    for (int i = 0; i < 4; i++) trigger_with_hits();
    drain("before the first tdc reset");

    // Builder held so that records fill the queue, one trigger sits in the
    // hold and the rest wait in the FIFO, then a tdc reset with more
    // triggers during it. One more rises just before the release, so the
    // sampler never sees it and reg settles it after the release.
    settled_before = int'(settled_triggers);
    retired_before = retired_seen;
    builder_hold   = 1;
    for (int i = 0; i < 10; i++) pulse(1);
    repeat (100) @(posedge clk_tdc);
    fork
      tdc_reset(3000, 3);
      begin
        repeat (200) @(posedge clk_tdc);
        builder_hold = 0;
      end
    join
    trigger_in = 1;
    #2;
    rst_tdc_n = 1;
    repeat (4) @(posedge clk_tdc);
    trigger_in = 0;
    phase_triggers.push_back('{stamp: 0, stamped: 0, session: session});
    triggers_sent++;
    drain("tdc reset with triggers queued");
    $display("tdc reset: %0d retired, %0d of them settled by reg", retired_seen - retired_before,
             int'(settled_triggers) - settled_before);
    if (retired_seen - retired_before < 9)
      fail($sformatf("only %0d retired events at the tdc reset", retired_seen - retired_before));
    if (int'(settled_triggers) - settled_before != retired_seen - retired_before - 1)
      fail($sformatf("reg settled %0d triggers, %0d retired events less the held one expected",
                     int'(settled_triggers) - settled_before, retired_seen - retired_before));

    // Events after the recovery carry their hits
    repeat (600) @(posedge clk_tdc);
    for (int i = 0; i < 4; i++) trigger_with_hits();
    drain("after the tdc reset");

    // evt reset alone: the stream restarts and the reg books with it, so a
    // tdc reset then settles only its own triggers. Two triggers during
    // the evt reset belong to no stream.
    @(posedge clk_evt);
    #1;
    rst_evt_n = 0;
    repeat (40) @(posedge clk_tdc);
    pulse(0);
    pulse(0);
    phase_triggers.delete();
    repeat (40) @(posedge clk_evt);
    #1;
    rst_evt_n = 1;
    session++;
    session_events = 0;
    for (int channel = 0; channel < CHANNELS; channel++) table_write_word(channel, 198, 12'd1);
    repeat (600) @(posedge clk_tdc);
    for (int i = 0; i < 2; i++) trigger_with_hits();
    drain("after the evt reset");

    settled_before = int'(settled_triggers);
    retired_before = retired_seen;
    built_before   = built_seen;
    builder_hold   = 1;
    for (int i = 0; i < 7; i++) pulse(1);
    repeat (100) @(posedge clk_tdc);
    fork
      tdc_reset(2000, 1);
      begin
        repeat (200) @(posedge clk_tdc);
        builder_hold = 0;
      end
    join
    rst_tdc_n = 1;
    drain("tdc reset after the evt reset");
    $display("tdc reset after the evt reset: %0d built, %0d retired, %0d settled by reg",
             built_seen - built_before, retired_seen - retired_before, int'(settled_triggers) - settled_before);
    if (int'(settled_triggers) - settled_before != retired_seen - retired_before - 1)
      fail($sformatf("reg settled %0d triggers after the evt reset, %0d expected",
                     int'(settled_triggers) - settled_before, retired_seen - retired_before - 1));
    repeat (600) @(posedge clk_tdc);
    for (int i = 0; i < 2; i++) trigger_with_hits();
    drain("end");

    if (output_double_errors != 0) fail($sformatf("%0d output words out of step or uncorrectable",
                                                  output_double_errors));
    if (dropped_events != 0) fail($sformatf("%0d events dropped", dropped_events));
    if (int'(trigger_count) != triggers_sent)
      fail($sformatf("reg counted %0d triggers, %0d sent", trigger_count, triggers_sent));
    if (hits_checked < 100) fail($sformatf("only %0d hits checked", hits_checked));
    if (settled_in_reset == 0) fail("never settled during a tdc reset");

    $display("settle_tb: %0d triggers, %0d events (%0d built, %0d retired), %0d hits checked, %0d settled by reg",
             triggers_sent, events_seen, built_seen, retired_seen, hits_checked, settled_triggers);
    $display("settle_tb: settled in %0d reg cycles, %0d of them in a tdc reset", settled_checks, settled_in_reset);
    if (errors == 0) $display("PASS settle_tb");
    else             $display("FAIL settle_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #3ms;
    $display("FAIL settle_tb: time-out");
    $finish;
  end

endmodule
