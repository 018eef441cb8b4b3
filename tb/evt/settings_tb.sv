// Window settings written while a trigger is matched, and triggers released
// while the builder holds an earlier one, checked on the events
module settings_tb #(
  parameter int CHANNELS = 8,
  parameter int ROUNDS   = 60,
  parameter int QUEUED   = 3
);
  import bergamot_pkg::*;

  localparam int OFFSET = 40;

  logic clk_tdc = 0;
  logic clk_evt = 0;
  logic rst_tdc_n = 0;
  logic rst_evt_n = 0;

  initial forever #4.167 clk_tdc = ~clk_tdc;
  initial forever begin
    #(1ps * $urandom_range(5545, 5567));
    clk_evt = ~clk_evt;
  end

  // Ports
  logic                              trigger_in = 0;
  logic [31:0]                       coarse = 0;
  logic [7:0]                        epoch = 8'd3;
  logic [CHANNELS-1:0]               raw_valid;
  logic [CHANNELS-1:0][RAW_BITS-1:0] raw_word;
  logic [CHANNELS-1:0]               raw_ready;

  logic [10:0]                       window_offset = 11'(OFFSET);
  logic [8:0]                        window_width = 9'd12;
  logic [3:0]                        early_margin = 4'd3;
  logic [3:0]                        late_margin = 4'd4;
  logic [CHANNELS-1:0]               active_bank = '0;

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

  // Counters and the calibration streams are left open
  /* verilator lint_off PINMISSING */
  /* verilator lint_off PINCONNECTEMPTY */
  backend_array #(.CHANNELS(CHANNELS)) array (
    .clk_tdc, .rst_tdc_n, .trigger_in, .coarse, .epoch,
    .raw_valid, .raw_word, .raw_ready,
    .clk_evt, .rst_evt_n,
    .window_offset, .window_width, .early_margin, .late_margin, .active_bank,
    .trigger_valid, .trigger_stamp, .trigger_epoch, .trigger_flags, .trigger_lost, .trigger_ready,
    .retire_valid(1'b0), .retire_count('0), .retire_epoch('0),
    .hit_valid, .hit_word, .hit_end, .hit_error, .hit_ready,
    .table_request, .table_write, .table_address, .table_write_data,
    .table_read_data, .table_error, .table_done,
    .building ('0), .building_bank ('0),
    .calibration_ready('1)
  );

  // A held builder takes no trigger, as while it fills a long event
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

  // Walk constant A of each channel. Tables are zero, so a hit's t_rel is
  // d * 2048 - A, and A = +5120 moves the kept range to d = 3 .. W + 2 while
  // A = -5120 moves it to d = -2 .. W - 3. Both ends of the widening show.
  function automatic int walk_of(int channel);
    return channel % 2 == 0 ? 5120 : -5120;
  endfunction

  // Settings of one trigger
  typedef struct {
    int width;
    int early;
    int late;
  } settings_t;

  function automatic string text_of(settings_t s);
    return $sformatf("W %0d early %0d late %0d", s.width, s.early, s.late);
  endfunction

  // Raw words, written at their leading sample + 2 in sample order
  typedef struct {
    int          written;
    logic [28:0] word;
  } record_t;

  record_t     accepted [CHANNELS][$];
  logic [28:0] pending [CHANNELS][$];
  int          due [CHANNELS][$];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_front
    always @(posedge clk_tdc) begin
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

  task automatic add_hit(int channel, int sample);
    logic [7:0] trail;
    trail = $urandom_range(0, 4) == 0 ? CODE_NO_TRAIL : 8'($urandom_range(1, 191));
    pending[channel].push_back({11'(sample), 8'($urandom_range(1, 191)), trail, 2'($urandom_range(0, 3))});
    due[channel].push_back(sample + 2);
  endtask

  function automatic int signed_distance(int sample, int start);
    int d = (sample - start) & 2047;
    return d >= 1024 ? d - 2048 : d;
  endfunction

  // Expected hit words of one channel for one trigger
  task automatic expected_words(int channel, int stamp, settings_t s, ref logic [63:0] words [$]);
    int start = stamp - OFFSET;
    foreach (accepted[channel][i]) begin
      logic [28:0] w;
      int          d;
      int          t_rel;
      int          tot;
      if (accepted[channel][i].written < start - 400 || accepted[channel][i].written > start + 900) continue;
      w = accepted[channel][i].word;
      d = signed_distance(int'(w[28:18]), start & 2047);
      if (d < -s.early || d >= s.width + s.late) continue;
      t_rel = d * 2048 - (w[9:2] == CODE_NO_TRAIL ? 0 : walk_of(channel));
      if (t_rel < 0 || t_rel >= s.width * 2048) continue;
      tot = w[9:2] == CODE_NO_TRAIL ? TOT_MAX : int'(w[1:0]) * 2048;
      words.push_back({TAG_HIT, 6'(channel), 1'b0, w[9:2] == CODE_NO_TRAIL, 20'(t_rel), 16'(tot),
                       w[17:10], w[9:2]});
    end
  endtask

  // Ring and event check
  typedef struct {
    int        stamp;
    settings_t settings;
    int        round;
    int        order;
  } expected_t;

  expected_t   expected_events [$];
  logic [63:0] event_words [$];
  int          events_checked = 0;
  int          hits_checked = 0;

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

  // Words listed as channel:d, with d taken back from t_rel
  task automatic show(string label, logic [63:0] words [$]);
    string line = "";
    foreach (words[i]) begin
      automatic int channel = int'(words[i][59:54]);
      automatic int d = (int'(words[i][51:32]) + (words[i][52] ? 0 : walk_of(channel))) / 2048;
      line = {line, $sformatf(" %0d:%0d", channel, d)};
    end
    $display("  %s%s", label, line);
  endtask

  task automatic check_event();
    expected_t   e;
    logic [63:0] want [$];
    logic [63:0] body [$];
    int          number = events_checked;
    bit          truncated;
    if (expected_events.size() == 0) begin
      fail("event with none expected");
      return;
    end
    e = expected_events.pop_front();
    for (int channel = 0; channel < CHANNELS; channel++) expected_words(channel, e.stamp, e.settings, want);
    truncated = want.size() > 255;
    if (truncated) want = want[0:254];
    body = event_words[1:$-1];
    if (event_words[0][63:60] != TAG_HEADER || event_words[0][31:0] != 32'(e.stamp) ||
        event_words[0][39:32] != epoch || event_words[0][59:56] != {2'b00, truncated, 1'b0} ||
        event_words[0][55:48] != 8'(want.size()) || event_words[0][47:40] != 8'd0)
      fail($sformatf("event %0d header %h, stamp %0d and %0d words expected", number, event_words[0],
                     e.stamp, want.size()));
    if (event_words[$][63:32] != {TAG_TRAILER, 16'(number), 12'd0})
      fail($sformatf("event %0d trailer %h", number, event_words[$]));
    if (event_words[$][31:0] != crc_of(event_words))
      fail($sformatf("event %0d CRC %h, computed %h", number, event_words[$][31:0], crc_of(event_words)));
    if (body != want) begin
      fail($sformatf("event %0d round %0d %s trigger, %s: %0d words, expected %0d", number, e.round,
                     e.order == 1 ? "first" : "second", text_of(e.settings), body.size(), want.size()));
      if (errors < 10) begin
        show("got     ", body);
        show("expected", want);
      end
    end else begin
      hits_checked += want.size();
    end
    events_checked++;
  endtask

  always @(posedge clk_evt) begin
    if (ring_write_valid && ring_write_ready) begin
      event_words.push_back(ring_write_word);
      if (ring_write_word[63:60] == TAG_TRAILER) begin
        check_event();
        event_words.delete();
      end
    end
    ring_write_ready <= $urandom_range(0, 4) != 0;
  end

  // First word of a trigger that the lookup writes for channel 1, and the end
  // mark of channel 0. The builder sees them only in channel order, so they
  // are taken where the first group's lookup writes its output buffer.
  bit armed = 0;
  int word_seen_cycle = -1;
  int end_seen_cycle = -1;
  int evt_cycle = 0;

  always @(posedge clk_evt) begin
    evt_cycle++;
    if (armed && word_seen_cycle < 0 && array.g_group[0].write_valid && array.g_group[0].write_channel == 2'd1 &&
        array.g_group[0].write_kind != 2'd3)
      word_seen_cycle = evt_cycle;
    if (armed && end_seen_cycle < 0 && array.g_group[0].write_valid && array.g_group[0].write_channel == 2'd0 &&
        array.g_group[0].write_kind == 2'd3)
      end_seen_cycle = evt_cycle;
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

  task automatic apply(settings_t s);
    @(posedge clk_evt);
    #1;
    window_width = 9'(s.width);
    early_margin = 4'(s.early);
    late_margin  = 4'(s.late);
  endtask

  // The stamp is the count after the edge that first samples the input high
  task automatic pulse_at(int stamp);
    forever begin
      @(posedge clk_tdc);
      #1;
      if (int'(coarse) + 1 >= stamp) break;
    end
    trigger_in = 1;
    repeat (4) @(posedge clk_tdc);
    #1;
    trigger_in = 0;
  endtask

  // Hits of one trigger: dense at both edges, sparse inside
  task automatic plan_window(int start, int width, int early_from, int step);
    for (int k = start - early_from; k <= start + 1; k++)
      for (int channel = 0; channel < CHANNELS; channel++) add_hit(channel, k);
    for (int k = start + 2; k < start + width - 2; k += step)
      for (int channel = 0; channel < CHANNELS; channel++) add_hit(channel, k);
    for (int k = start + (width - 2 > 2 ? width - 2 : 2); k <= start + width + 16; k++)
      for (int channel = 0; channel < CHANNELS; channel++) add_hit(channel, k);
  endtask

  int mid_trigger_writes = 0;
  int late_ends = 0;

  // Releases to the matchers, and those while the builder takes nothing
  int releases = 0;
  int releases_held = 0;

  always @(posedge clk_evt) begin
    if (array.match_valid) begin
      releases++;
      if (builder_hold) releases_held++;
    end
  end

  initial begin
    settings_t first;
    settings_t second;
    int        start;
    int        gap;

    repeat (4) @(posedge clk_evt);
    rst_evt_n = 1;
    rst_tdc_n = 1;

    // Walk A and the calibrated flag of bank 0
    for (int channel = 0; channel < CHANNELS; channel++) begin
      automatic logic [17:0] a = 18'(walk_of(channel));
      table_write_word(channel, 192, a[11:0]);
      table_write_word(channel, 193, {6'd0, a[17:12]});
      table_write_word(channel, 198, 12'd1);
    end

    for (int round = 0; round < ROUNDS; round++) begin
      automatic int change = round % 4;
      first.width  = $urandom_range(16, 40);
      first.early  = $urandom_range(0, 15);
      first.late   = $urandom_range(0, 15);
      second       = first;
      if (change == 0 || change == 3) second.width = $urandom_range(0, 1) == 0 ? $urandom_range(1, 15) : $urandom_range(41, 200);
      if (change == 1 || change == 3) while (second.early == first.early) second.early = $urandom_range(0, 15);
      if (change == 2 || change == 3) while (second.late == first.late) second.late = $urandom_range(0, 15);

      // previous round out, then the first trigger's settings
      wait (expected_events.size() == 0);
      repeat (20) @(posedge clk_evt);
      apply(first);
      repeat (20) @(posedge clk_evt);

      start = int'(coarse) + 40;
      gap   = $urandom_range(first.width + first.late + 40, 300);
      plan_window(start, first.width, 4, 3);
      plan_window(start + gap, second.width, 16, second.width / 6 + 1);
      expected_events.push_back('{stamp: start + OFFSET, settings: first, round: round, order: 1});
      expected_events.push_back('{stamp: start + gap + OFFSET, settings: second, round: round, order: 2});

      word_seen_cycle = -1;
      end_seen_cycle  = -1;
      armed           = 1;
      fork
        begin
          pulse_at(start + OFFSET);
          pulse_at(start + gap + OFFSET);
        end
        begin
          wait (word_seen_cycle >= 0);
          apply(second);
          wait (end_seen_cycle >= 0);
          if (end_seen_cycle - word_seen_cycle >= 40) mid_trigger_writes++;
          else late_ends++;
        end
      join
      armed = 0;
    end

    // Triggers released while the builder holds the first of them. Every
    // trigger after the first must reach the matchers before the builder
    // takes any, and the events must still come out whole and in order.
    wait (expected_events.size() == 0);
    repeat (20) @(posedge clk_evt);
    first.width = 24;
    first.early = 3;
    first.late  = 4;
    apply(first);
    repeat (20) @(posedge clk_evt);
    builder_hold = 1;
    start = int'(coarse) + 40;
    for (int trigger = 0; trigger < QUEUED; trigger++) begin
      plan_window(start + 80 * trigger, first.width, 4, 3);
      expected_events.push_back('{stamp: start + 80 * trigger + OFFSET, settings: first, round: ROUNDS,
                                  order: trigger + 1});
    end
    begin
      automatic int released_before = releases;
      for (int trigger = 0; trigger < QUEUED; trigger++) pulse_at(start + 80 * trigger + OFFSET);
      for (int cycle = 0; cycle < 2000 && releases - released_before < QUEUED; cycle++) @(posedge clk_evt);
    end
    #1;
    builder_hold = 0;
    if (releases_held != QUEUED)
      fail($sformatf("%0d of %0d triggers released while the builder held the first", releases_held, QUEUED));

    wait (expected_events.size() == 0);
    repeat (200) @(posedge clk_evt);
    if (event_words.size() != 0) fail("words after the last trailer");
    if (mid_trigger_writes < ROUNDS) fail($sformatf("%0d writes landed late in the first trigger", late_ends));

    $display("settings_tb: %0d events, %0d hit words checked, %0d writes inside a trigger, %0d of %0d triggers released while the builder held the first, %0d errors",
             events_checked, hits_checked, mid_trigger_writes, releases_held, QUEUED, errors);
    if (errors != 0 || events_checked != 2 * ROUNDS + QUEUED) begin
      $display("FAIL settings_tb");
      $fatal(1);
    end
    $display("PASS settings_tb");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL settings_tb: timeout, %0d events", events_checked);
    $fatal(1);
  end

endmodule
