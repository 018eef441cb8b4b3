// Trigger path, matchers and shared lookups of a few channels against a scoreboard
//
// Bank 1 tables hold one cycle (2048 u) for every code and bank 0 holds zero,
// so each hit word shows the bank it was corrected with. Bank 0 has a period
// scale near 2, so a bank 1 hit scaled with the wrong bank's S shows too.
module backend_tb #(
  parameter int CHANNELS = 2
);

  localparam int TRIGGERS = 400;

  logic clk_tdc = 0;
  logic clk_evt = 0;
  logic rst_tdc_n = 0;
  logic rst_evt_n = 0;

  initial forever #4.167 clk_tdc = ~clk_tdc;
  initial forever begin
    #(1ps * $urandom_range(5545, 5567));
    clk_evt = ~clk_evt;
  end

  logic                     trigger_in = 0;
  logic [31:0]              coarse = 0;
  logic [CHANNELS-1:0]      raw_valid;
  logic [CHANNELS-1:0][28:0] raw_word;
  logic [CHANNELS-1:0]      raw_ready;
  logic [CHANNELS-1:0]      buffer_reset;
  logic [15:0]              lost_triggers;
  logic [10:0]              window_offset = 11'd40;
  logic [8:0]               window_width = 9'd12;
  logic [3:0]               early_margin = 4'd3;
  logic [3:0]               late_margin = 4'd4;
  logic [CHANNELS-1:0]      active_bank = '0;
  logic                     trigger_valid;
  logic [31:0]              trigger_stamp;
  logic [7:0]               trigger_epoch;
  logic [3:0]               trigger_flags;
  logic [11:0]              trigger_lost;
  logic                     trigger_ready = 0;
  logic [CHANNELS-1:0]      hit_valid;
  logic [CHANNELS-1:0][63:0] hit_word;
  logic [CHANNELS-1:0]      hit_end;
  logic [CHANNELS-1:0]      hit_error;
  logic [CHANNELS-1:0]      hit_ready;
  logic [CHANNELS-1:0]      table_request = '0;
  logic [CHANNELS-1:0]      table_write = '0;
  logic [CHANNELS-1:0][9:0] table_address;
  logic [CHANNELS-1:0][11:0] table_write_data;
  logic [CHANNELS-1:0][11:0] table_read_data;
  logic [CHANNELS-1:0][1:0] table_error;
  logic [CHANNELS-1:0]      table_done;
  logic [CHANNELS-1:0]      building      = '0;
  logic [CHANNELS-1:0]      building_bank = '0;
  logic [CHANNELS-1:0]      calibration_valid;
  logic [CHANNELS-1:0][28:0] calibration_word;
  logic [CHANNELS-1:0]      calibration_ready = '1;
  logic [15:0]              retired_triggers;
  logic [15:0]              trigger_single_errors;
  logic [15:0]              trigger_double_errors;
  logic [15:0]              buffer_single_errors;
  logic [15:0]              buffer_double_errors;
  logic [15:0]              table_single_errors;
  logic [15:0]              table_double_errors;
  logic [15:0]              output_single_errors;
  logic [15:0]              output_double_errors;
  logic [CHANNELS-1:0]      single_seen;
  logic [CHANNELS-1:0]      double_seen;
  logic [CHANNELS-1:0][15:0] dropped_windows;

  logic [7:0] epoch = 8'd0;

  // no retired events asked for by reg here
  logic        retire_valid = 1'b0;
  logic [15:0] retire_count = '0;
  logic [7:0]  retire_epoch = '0;
  logic        retire_done;
  logic [15:0] issued_gray;
  logic        dispatch_idle;
  logic        dispatch_armed;

  backend_array #(.CHANNELS(CHANNELS)) dut (.*);

  int errors = 0;

  task automatic fail(string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // Coarse count
  always @(posedge clk_tdc) coarse <= rst_tdc_n ? coarse + 1 : 0;

  // Words accepted by each buffer, in buffer order
  typedef struct {
    int          index;
    int          time_written;
    logic [28:0] word;
  } record_t;

  record_t accepted [CHANNELS][$];
  bit      bank_at_start [CHANNELS][$];
  int      generated_injections [CHANNELS];
  int      forwarded_injections [CHANNELS];
  int      forwarded_periods [CHANNELS];
  int      generated_periods [CHANNELS];

  function automatic int signed_distance(int sample, int start);
    int d = (sample - start) & 2047;
    return d >= 1024 ? d - 2048 : d;
  endfunction

  // Largest distance from a window start to the tdc time when its matcher starts
  int max_lag = 0;
  int late_starts = 0;

  // Starts near the reach in the reach phase, and the triggers retired there
  int near_starts = 0;
  int reach_retired = 0;
  bit reach_phase = 0;

  // Front end stand-in. A hit led at sample k is written between k + 2 and
  // k + 9, in order. Injection markers come with a pulser hit just before
  // them, and overflow and period markers are written now and then.
  bit generate_on = 0;
  logic [CHANNELS-1:0] drained;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_front
    logic [28:0] pending [$];
    int          due [$];
    int          index = 0;
    int          last_due = 0;

    always @(posedge clk_tdc) begin
      int now;
      int roll;
      logic [7:0] trail;
      now = int'(coarse);
      if (raw_valid[channel] && raw_ready[channel]) begin
        record_t r;
        r.index        = index;
        r.time_written = now;
        r.word         = raw_word[channel];
        accepted[channel].push_back(r);
        index++;
        void'(pending.pop_front());
        void'(due.pop_front());
      end else if (raw_valid[channel]) begin
        fail("front end stand-in expects raw_ready");
      end

      if (generate_on) begin
        roll = $urandom_range(0, 999);
        if (roll < 33) begin
          trail = $urandom_range(0, 5) == 0 ? 8'hFF : 8'($urandom_range(1, 191));
          pending.push_back({11'(now), 8'($urandom_range(1, 191)), trail, 2'($urandom_range(0, 3))});
          last_due = (last_due + 1 > now + $urandom_range(2, 9)) ? last_due + 1 : now + $urandom_range(2, 9);
          due.push_back(last_due);
        end else if (roll < 35) begin
          pending.push_back({11'(now - 4), 8'hF0, 10'd0});
          pending.push_back({11'(now + 2), 8'd60, 8'd40, 2'd0});
          last_due = (last_due + 1 > now) ? last_due + 1 : now;
          due.push_back(last_due);
          due.push_back(last_due + 7);
          last_due += 7;
          generated_injections[channel]++;
        end else if (roll < 36) begin
          pending.push_back({11'(now), 8'hF1, 10'd5});
          last_due = (last_due + 1 > now + 2) ? last_due + 1 : now + 2;
          due.push_back(last_due);
        end else if (roll < 37) begin
          pending.push_back({11'(now), 8'hF2, 8'd157, 2'b10});
          last_due = (last_due + 1 > now + 2) ? last_due + 1 : now + 2;
          due.push_back(last_due);
          generated_periods[channel]++;
        end
      end

      raw_valid[channel] <= pending.size() > 0 && due[0] <= now + 1;
      if (pending.size() > 0) raw_word[channel] <= pending[0];
    end

    always @(posedge clk_evt) begin
      if (calibration_valid[channel] && calibration_ready[channel]) begin
        if (calibration_word[channel][17:10] == 8'hF0) forwarded_injections[channel]++;
        if (calibration_word[channel][17:10] == 8'hF2) forwarded_periods[channel]++;
      end
    end

    assign drained[channel] = dut.g_channel[channel].backend.write_pointer ==
                              dut.g_channel[channel].backend.free_pointer;

    // Latency assertion. When the matcher starts a window, the write pointer
    // it sees must already cover every accepted hit of the widened window.
    // This holds only while both Gray crossings stay within their routed bound.
    // The matcher's START state (value 1) is entered once per trigger, while
    // the dispatcher holds the trigger's window start and retire flag.
    logic active_previous = 0;
    logic active;
    assign active = dut.g_channel[channel].backend.channel_matcher.state == 4'd1;
    always @(posedge clk_evt) begin
      int start;
      int write_pointer;
      int d;
      active_previous <= active;
      if (active && !active_previous && !dut.match_retire) begin
        start = int'(dut.match_window_start);
        write_pointer = int'(dut.g_channel[channel].backend.write_pointer);
        bank_at_start[channel].push_back(dut.g_channel[channel].backend.channel_matcher.bank);
        if (((int'(coarse) - start) & 2047) > max_lag) max_lag = (int'(coarse) - start) & 2047;
        if (((int'(coarse) - start) & 2047) >= 896) begin
          late_starts++;
          fail($sformatf("ch %0d window %0d: matcher started %0d cycles behind", channel, start,
                         (int'(coarse) - start) & 2047));
        end
        if (reach_phase && channel == 0 && ((int'(coarse) - start) & 2047) >= 880) near_starts++;
        foreach (accepted[channel][i]) begin
          if (accepted[channel][i].time_written < int'(coarse) - 1000) continue;
          d = signed_distance(int'(accepted[channel][i].word[28:18]), start);
          if (d >= -int'(early_margin) && d < int'(window_width) + int'(late_margin) &&
              (((write_pointer - accepted[channel][i].index) & 1023) == 0 ||
               ((write_pointer - accepted[channel][i].index) & 1023) > 512))
            fail($sformatf("ch %0d window %0d: word %0d not yet visible, write pointer %0d",
                           channel, start, accepted[channel][i].index, write_pointer));
        end
      end
    end
  end

  // Trigger input. Rising edges are logged with the stamp they must produce,
  // the count of the cycle after the one in which the input rises.
  int expected_stamps [$];

  task automatic pulse_trigger(int high, int low);
    @(posedge clk_tdc);
    #1;
    trigger_in = 1;
    expected_stamps.push_back(int'(coarse) + 1);
    repeat (high) @(posedge clk_tdc);
    #1;
    trigger_in = 0;
    repeat (low) @(posedge clk_tdc);
  endtask

  // Bank swaps at random times
  always @(posedge clk_evt) begin
    if ($urandom_range(0, 60) == 0) active_bank <= active_bank ^ CHANNELS'($urandom_range(1, 3));
  end

  // Event builder stand-in with stalls
  int stall_percent = 20;
  int events = 0;
  int dropped_seen = 0;
  int hits_checked = 0;
  int flagged_windows = 0;

  // Only words written within 600 cycles of the window count, because the
  // 11-bit sample index repeats every 2048 cycles.
  function automatic bit recent(int channel, int i, int stamp);
    int written = accepted[channel][i].time_written;
    return written > stamp - int'(window_offset) - 600 && written < stamp + 600;
  endfunction

  task automatic expected_window(int channel, int stamp, int start, bit bank,
                                 output logic [63:0] words [$], output bit overflow,
                                 output bit inject, output bit late_overflow);
    int last;
    words.delete();
    overflow = 0;
    late_overflow = 0;
    inject = 0;
    last = int'(window_width) + int'(late_margin) - 1;
    foreach (accepted[channel][i]) begin
      logic [28:0] w;
      int d;
      if (!recent(channel, i, stamp)) continue;
      w = accepted[channel][i].word;
      d = signed_distance(int'(w[28:18]), start);
      // Injection span k_t + 2 to k_t + 10 against the widened window
      if (w[17:10] == 8'hF0 && d + 10 >= -int'(early_margin) && d + 2 <= last)
        inject = 1;
      // Lost words lie between the previous word and the overflow marker.
      // A marker written after the matcher may have scanned is optional.
      if (w[17:10] == 8'hF1 && w[9:0] != 0 && i > 0) begin
        int span_start;
        span_start = signed_distance(int'(accepted[channel][i-1].word[28:18]), start);
        if (d >= -int'(early_margin) && span_start <= last) begin
          if (accepted[channel][i].time_written <= stamp - int'(window_offset) +
              int'(window_width) + int'(late_margin) + 16) overflow = 1;
          else late_overflow = 1;
        end
      end
    end
    foreach (accepted[channel][i]) begin
      logic [28:0] w;
      int d;
      if (!recent(channel, i, stamp)) continue;
      w = accepted[channel][i].word;
      d = signed_distance(int'(w[28:18]), start);
      if (w[17:16] == 2'b11) continue;
      if (d < -int'(early_margin) || d > last) continue;
      // bank 1 moves every edge one cycle earlier
      if (d - int'(bank) < 0 || d - int'(bank) >= int'(window_width)) continue;
      words.push_back({4'h1, 6'(channel), 1'b0, w[9:2] == 8'hFF,
                       20'((d - int'(bank)) * 2048),
                       16'(w[9:2] == 8'hFF ? 16383 : int'(w[1:0]) * 2048),
                       w[17:10], w[9:2]});
    end
  endtask

  // The builder stand-in samples and drives on the clock edge like the RTL,
  // so its view of each handshake matches the DUT's. It asks the output
  // reader for one channel at a time, in channel order, and takes a word in
  // every cycle in which it asks and hit_valid comes.
  int          builder_channel = -1;
  bit          builder_retired;
  int          retired_seen = 0;
  int          builder_stamp;
  int          builder_start;
  logic [63:0] got [$];
  logic [CHANNELS-1:0] take_now = '0;
  int                  words_held = 0;

  assign hit_ready = take_now;

  always @(posedge clk_evt) begin
    bit stall;
    stall = $urandom_range(0, 99) < stall_percent;

    for (int c = 0; c < CHANNELS; c++) begin
      if (hit_valid[c] && hit_ready[c]) begin
        if (c != builder_channel) fail($sformatf("ch %0d: word the builder did not ask for", c));
        if (hit_error[c]) fail($sformatf("ch %0d: word flagged uncorrectable", c));
        words_held++;
        if (!hit_end[c]) begin
          got.push_back({hit_word[c][63:60], 6'(c), hit_word[c][53:0]});
        end else begin
          check_window(builder_channel);
          got.delete();
          builder_channel++;
        end
      end
    end

    if (builder_channel == CHANNELS) begin
      builder_channel = -1;
      events++;
      trigger_ready <= !stall;
    end else if (builder_channel < 0) begin
      if (trigger_valid && trigger_ready) begin
        builder_stamp = int'(trigger_stamp);
        if (expected_stamps.size() == 0) fail("trigger with no pulse");
        else if (builder_stamp != (trigger_flags[1] ? 0 : expected_stamps[0]))
          fail($sformatf("stamp %0d, expected %0d", builder_stamp, trigger_flags[1] ? 0 : expected_stamps[0]));
        if (expected_stamps.size() != 0) void'(expected_stamps.pop_front());
        builder_retired = trigger_flags[1];
        if (trigger_flags[1]) retired_seen++;
        if (trigger_flags[1] && reach_phase) reach_retired++;
        if (trigger_flags[3:2] != 2'b00 || trigger_flags[0])
          fail($sformatf("trigger flags %b", trigger_flags));
        builder_start   = (builder_stamp - int'(window_offset)) & 2047;
        builder_channel = 0;
        got.delete();
        trigger_ready <= 1'b0;
      end else begin
        trigger_ready <= !stall;
      end
    end
    take_now <= builder_channel >= 0 && !stall ? CHANNELS'(1) << builder_channel : '0;
  end

  task automatic check_window(int channel);
    logic [63:0] words [$];
    logic [63:0] flagged [$];
    bit overflow, inject, late_overflow, bank;
    if (builder_retired) begin
      if (got.size() != 0) fail($sformatf("ch %0d: retired trigger with %0d words", channel, got.size()));
      return;
    end
    if (bank_at_start[channel].size() == 0) begin
      fail($sformatf("ch %0d: window closed before the matcher started it", channel));
      return;
    end
    bank = bank_at_start[channel].pop_front();
    expected_window(channel, builder_stamp, builder_start, bank, words, overflow, inject, late_overflow);
    flagged = words;
    flagged.push_front({4'h5, 6'(channel), 1'b1, inject, 1'b0, 51'd0});
    if (overflow || inject) begin
      flagged_windows++;
      words.push_front({4'h5, 6'(channel), overflow, inject, 1'b0, 51'd0});
    end
    if (late_overflow && !overflow && got == flagged) words = flagged;
    if (got != words) begin
      fail($sformatf("ch %0d trigger %0d bank %0d: %0d words, expected %0d",
                     channel, builder_stamp, bank, got.size(), words.size()));
      foreach (got[i]) $display("  got      %h", got[i]);
      foreach (words[i]) $display("  expected %h", words[i]);
    end else begin
      hits_checked += words.size();
    end
  endtask

  // Table port access
  // Inputs driven from initial blocks change 1 ns after the edge, clear of
  // the sampling edge.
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

  // Error counters and flags, fed with forced pulses once the traffic is over
  task automatic expect_counts(string step, int buffer_single, int buffer_double, int table_single,
                               int table_double, int output_single, int output_double,
                               logic [CHANNELS-1:0] single, logic [CHANNELS-1:0] double);
    if (buffer_single_errors != 16'(buffer_single) || buffer_double_errors != 16'(buffer_double) ||
        table_single_errors != 16'(table_single) || table_double_errors != 16'(table_double) ||
        output_single_errors != 16'(output_single) || output_double_errors != 16'(output_double) ||
        single_seen != single || double_seen != double)
      fail($sformatf("%s: counts %0d %0d %0d %0d %0d %0d flags %b %b, expected %0d %0d %0d %0d %0d %0d %b %b",
                     step, buffer_single_errors, buffer_double_errors, table_single_errors,
                     table_double_errors, output_single_errors, output_double_errors, single_seen,
                     double_seen, buffer_single, buffer_double, table_single, table_double,
                     output_single, output_double, single, double));
  endtask

  // A forced pulse ends with zero forced until the end, because a released
  // net keeps the forced value until its driver changes. A lookup flags one
  // channel of its group and the reader one word a cycle, so the table flags
  // are forced on the first channel of each group and the reader's word
  // flags along with its channel flags.
  task automatic error_counters;
    int most = 65535 + 4;
    logic [CHANNELS-1:0] group_first = '0;
    for (int channel = 0; channel < CHANNELS; channel += 4) group_first[channel] = 1'b1;
    @(posedge clk_evt);
    #1;
    force dut.buffer_single     = CHANNELS'(1);
    force dut.table_double      = group_first;
    force dut.output_single     = CHANNELS'(2);
    force dut.output_any_single = 1'b1;
    repeat (5) @(posedge clk_evt);
    #1;
    force dut.buffer_single     = '0;
    force dut.table_double      = '0;
    force dut.output_single     = '0;
    force dut.output_any_single = 1'b0;
    force dut.buffer_double = CHANNELS'(2);
    force dut.table_single  = CHANNELS'(1);
    @(posedge clk_evt);
    #1;
    force dut.buffer_double = '0;
    force dut.table_single  = '0;
    repeat (4) @(posedge clk_evt);
    expect_counts("forced pulses", 5, 1, 1, 5 * ((CHANNELS + 3) / 4), 5, 0, CHANNELS'(3), group_first | CHANNELS'(2));

    force dut.output_double     = '1;
    force dut.output_any_double = 1'b1;
    repeat (most) @(posedge clk_evt);
    #1;
    force dut.output_double     = '0;
    force dut.output_any_double = 1'b0;
    repeat (4) @(posedge clk_evt);
    expect_counts("saturation", 5, 1, 1, 5 * ((CHANNELS + 3) / 4), 5, 65535, CHANNELS'(3), '1);

    rst_evt_n = 0;
    repeat (3) @(posedge clk_evt);
    #1;
    rst_evt_n = 1;
    expect_counts("evt reset", 0, 0, 0, 0, 0, 0, '0, '0);
  endtask

  initial begin
    repeat (4) @(posedge clk_evt);
    rst_evt_n = 1;
    rst_tdc_n = 1;

    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int code = 1; code < 256; code++) begin
        table_write_word(channel, {1'b1, 1'b0, 8'(code)}, 12'd2048);
        table_write_word(channel, {1'b1, 1'b1, 8'(code)}, 12'd2048);
      end
      for (int code = 192; code < 198; code++) table_write_word(channel, {2'b00, 8'(code)}, '0);
      table_write_word(channel, {1'b0, 9'd198}, 12'd1);
      table_write_word(channel, {1'b1, 9'd198}, 12'd1);

      // S[0] = 0xFFFF and S[1] = 0x8000, after the fill wrote codes 199 and 200 of bank 1
      table_write_word(channel, {1'b0, 9'd199}, 12'hFFF);
      table_write_word(channel, {1'b0, 9'd200}, 12'h00F);
      table_write_word(channel, {1'b1, 9'd199}, 12'h000);
      table_write_word(channel, {1'b1, 9'd200}, 12'h008);
    end

    generate_on = 1;
    repeat (200) @(posedge clk_tdc);

    // Triggers with a long offset, overlapping windows included
    for (int i = 0; i < TRIGGERS / 2; i++)
      pulse_trigger($urandom_range(3, 6), i % 4 == 0 ? $urandom_range(3, 60) : $urandom_range(100, 500));

    // Short offset: the window is not written yet when the trigger arrives
    repeat (400) @(posedge clk_tdc);
    wait (expected_stamps.size() == 0);
    wait (builder_channel < 0);
    repeat (20) @(posedge clk_evt);
    window_offset = 11'd6;
    for (int i = 0; i < TRIGGERS / 4; i++)
      pulse_trigger($urandom_range(3, 6), i % 4 == 0 ? $urandom_range(3, 40) : $urandom_range(100, 500));

    // A slow builder holds the matchers back, and no hit may be lost
    repeat (400) @(posedge clk_tdc);
    wait (expected_stamps.size() == 0);
    wait (builder_channel < 0);
    repeat (20) @(posedge clk_evt);
    window_offset = 11'd40;
    window_width  = 9'd400;
    stall_percent = 60;
    for (int i = 0; i < TRIGGERS / 4; i++)
      pulse_trigger($urandom_range(3, 6), $urandom_range(3, 10));
    wait (expected_stamps.size() == 0);
    wait (builder_channel < 0);
    stall_percent = 20;

    // Pulses closer than four cycles merge into the first
    repeat (20) @(posedge clk_evt);
    window_width = 9'd12;
    repeat (400) @(posedge clk_tdc);
    pulse_trigger(2, 1);
    #1;
    trigger_in = 1;
    repeat (2) @(posedge clk_tdc);
    #1;
    trigger_in = 0;
    wait (expected_stamps.size() == 0);

    // Triggers held at the reach. The stalled builder leaves four records in
    // the queue and a fifth trigger in the hold, and is let go a stepped time
    // after the fifth stamp, so the held trigger is released on every cycle
    // from well inside the reach to well beyond it. A release that the
    // synchronized time still judges inside can reach the matchers only
    // beyond it, because the time lags and the start follows four evt
    // cycles later.
    repeat (20) @(posedge clk_evt);
    window_offset = 11'd600;
    reach_phase   = 1;

    // Words freed under the shorter L are gone, so the windows start after
    // one new L of traffic
    repeat (700) @(posedge clk_tdc);
    for (int hold = 268; hold < 304; hold++) begin
      stall_percent = 100;
      repeat (5) pulse_trigger(3, 8);
      repeat (hold - 11) @(posedge clk_tdc);
      stall_percent = 0;
      wait (expected_stamps.size() == 0);
      wait (builder_channel < 0);
      repeat (20) @(posedge clk_evt);
    end
    reach_phase   = 0;
    stall_percent = 20;
    if (near_starts == 0 || reach_retired == 0)
      fail($sformatf("reach phase: %0d starts 880 or more behind, %0d triggers retired", near_starts,
                     reach_retired));

    // Let the buffers drain with no triggers
    generate_on = 0;
    repeat (20000) @(posedge clk_tdc);

    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (forwarded_injections[channel] != generated_injections[channel])
        fail($sformatf("ch %0d: %0d injection markers forwarded of %0d", channel,
                       forwarded_injections[channel], generated_injections[channel]));
      if (forwarded_periods[channel] != generated_periods[channel])
        fail($sformatf("ch %0d: %0d period markers forwarded of %0d", channel,
                       forwarded_periods[channel], generated_periods[channel]));
    end
    if (drained != '1) fail("buffers not drained without triggers");
    if (dut.output_waiting != '0) fail("words left in the output buffers");
    if (dropped_windows != '0) fail("windows dropped");
    if ({buffer_single_errors, buffer_double_errors, table_single_errors, table_double_errors,
         output_single_errors, output_double_errors} != '0 || single_seen != '0 || double_seen != '0)
      fail("errors counted without an upset");
    if (lost_triggers != 0) fail("triggers lost");

    error_counters();

    $display("backend_tb: %0d events, %0d hits checked, %0d flagged windows, %0d dropped, %0d retired, %0d errors",
             events, hits_checked, flagged_windows, dropped_seen, retired_seen, errors);
    $display("backend_tb: largest matcher lag %0d cycles, %0d windows started 896 or more behind", max_lag,
             late_starts);
    $display("backend_tb: reach phase, %0d starts 880 or more behind, %0d triggers retired", near_starts,
             reach_retired);
    if (errors != 0 || events < TRIGGERS) begin
      $display("FAIL backend_tb");
      $fatal(1);
    end
    $display("PASS backend_tb");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL backend_tb: timeout, %0d events", events);
    $fatal(1);
  end

endmodule
