// Four channels of shared_lookup against a reference written from the
// interface formulas, writing into a model of their output buffer

// Upsets are planted straight into the table EBR of one channel. The make
// file replaces the path for a design that keeps its RAM elsewhere.
`ifndef TABLE_WORD
`define TABLE_WORD(channel, address) dut.g_table[channel].table_ram[address]
`endif

module shared_lookup_tb;

  import bergamot_pkg::*;

  localparam int CHANNELS = 4;

  localparam logic [1:0] KIND_WINDOW = 2'd0;
  localparam logic [1:0] KIND_HIT    = 2'd1;
  localparam logic [1:0] KIND_STATUS = 2'd2;
  localparam logic [1:0] KIND_END    = 2'd3;

  localparam int ENTRY_TIMEOUT  = 20000;
  localparam int TABLE_TIMEOUT  = 2000;
  localparam int DRAIN_TIMEOUT  = 20000;
  localparam int STALL_CYCLES   = 4000;
  localparam int FILL_TIMEOUT   = 60000;
  localparam int STALL_MINIMUM  = 4;
  localparam int HIT_LATENCY    = 12;
  localparam int WINDOW_BUSY    = 12;
  localparam int SEGMENT_MOST   = 127;
  localparam int ROOM_MOST      = 126;

  logic                              clk = 1'b0;
  logic                              rst_n = 1'b0;
  logic [8:0]                        window_width = 9'd12;
  logic [CHANNELS-1:0]               entry_valid = '0;
  logic [CHANNELS-1:0][1:0]          entry_kind = '0;
  logic [CHANNELS-1:0]               entry_bank = '0;
  logic [CHANNELS-1:0][RAW_BITS-1:0] entry_word = '0;
  logic [CHANNELS-1:0]               entry_ready;
  logic [CHANNELS-1:0]               room;
  logic                              write_valid;
  logic [1:0]                        write_channel;
  logic [1:0]                        write_kind;
  logic [53:0]                       write_word;
  logic [CHANNELS-1:0]               table_request = '0;
  logic [CHANNELS-1:0]               table_write = '0;
  logic [CHANNELS-1:0][9:0]          table_address = '0;
  logic [CHANNELS-1:0][11:0]         table_write_data = '0;
  logic [CHANNELS-1:0][11:0]         table_read_data;
  logic [CHANNELS-1:0][1:0]          table_error;
  logic [CHANNELS-1:0]               table_done;
  logic [CHANNELS-1:0]               single_error;
  logic [CHANNELS-1:0]               double_error;

  shared_lookup #(.CHANNELS(CHANNELS)) dut (
    .clk, .rst_n, .window_width, .entry_valid, .entry_kind, .entry_bank, .entry_word, .entry_ready,
    .room, .write_valid, .write_channel, .write_kind, .write_word,
    .table_request, .table_write, .table_address, .table_write_data, .table_read_data, .table_error,
    .table_done, .building ('0), .building_bank ('0), .single_error, .double_error
  );

  always #5 clk = ~clk;

  // Failures
  int    errors = 0;
  string phase = "start";
  int    reported [string];

  // Ten lines per check and phase are enough to see a pattern
  function automatic void fail(string check, string message);
    string key = {check, "/", phase};
    errors++;
    if (!reported.exists(key)) reported[key] = 0;
    reported[key]++;
    if (reported[key] <= 10) $display("FAIL %s [%s] at %0t: %s", check, phase, $time, message);
  endfunction

  // Reference arithmetic
  function automatic longint wrap22(longint value);
    return value & longint'(22'h3FFFFF);
  endfunction

  function automatic longint signed22(longint value);
    longint wrapped = wrap22(value);
    return wrapped >= (longint'(1) << 21) ? wrapped - (longint'(1) << 22) : wrapped;
  endfunction

  typedef struct packed {
    logic        keep;
    logic [53:0] word;
  } hit_result_t;

  function automatic hit_result_t reference_hit(
      logic [10:0] distance, logic [1:0] tot_coarse, logic [7:0] lead_code, logic [7:0] trail_code,
      logic [11:0] lead_entry, logic [11:0] trail_entry, logic [15:0] scale,
      int a, int b, int cq, int width, logic flag);
    hit_result_t result;
    longint      sample     = longint'(distance);
    longint      coarse     = longint'(tot_coarse);
    longint      fine_lead  = (longint'(lead_entry) * longint'(scale)) >> 15;
    longint      fine_trail = (longint'(trail_entry) * longint'(scale)) >> 15;
    longint      t_lead     = wrap22((sample << 11) - fine_lead);
    longint      t_trail    = wrap22(((sample + coarse) << 11) - fine_trail);
    longint      tot;
    longint      walk;
    longint      t_rel;
    logic        no_trail   = trail_code == CODE_NO_TRAIL;

    if (no_trail) tot = TOT_MAX;
    else begin
      tot = signed22(t_trail - t_lead);
      if (tot < 0) tot = 0;
      if (tot > TOT_MAX) tot = TOT_MAX;
    end

    // A hit without a trailing edge keeps its leading time
    if (no_trail) walk = 0;
    else walk = longint'(a) + ((longint'(b) * tot) >>> 16) + ((longint'(cq) * ((tot * tot) >> 10)) >>> 22);
    t_rel = signed22(t_lead - walk);

    result.keep = t_rel >= 0 && t_rel < (longint'(width) << 11);
    result.word = {flag, no_trail, t_rel[19:0], tot[15:0], lead_code, trail_code};
    return result;
  endfunction

  // Hand-worked hits, so the reference itself is checked
  task automatic check_reference;
    hit_result_t r;

    // t_lead 8940, t_trail 11638, tot 2698, walk -2000 + 123 - 9
    r = reference_hit(11'd5, 2'd1, 8'd100, 8'd50, 12'd1300, 12'd650, 16'h8000, -2000, 3000, -5000, 12, 1'b0);
    if (!r.keep || r.word !== {1'b0, 1'b0, 20'd10826, 16'd2698, 8'd100, 8'd50})
      fail("reference", $sformatf("hand hit 1 gives %0d/%h", r.keep, r.word));

    // S = 0x8400 scales the entries to 1340 and 670
    r = reference_hit(11'd5, 2'd1, 8'd100, 8'd50, 12'd1300, 12'd650, 16'h8400, -2000, 3000, -5000, 12, 1'b0);
    if (!r.keep || r.word !== {1'b0, 1'b0, 20'd10785, 16'd2718, 8'd100, 8'd50})
      fail("reference", $sformatf("hand hit 2 gives %0d/%h", r.keep, r.word));

    // No trailing edge, fine 251 and no walk, although tot 16383 would give
    // 1500 - 17499 + 5624
    r = reference_hit(11'd7, 2'd2, 8'd20, 8'd255, 12'd260, 12'd0, 16'h7C00, 1500, -70000, 90000, 12, 1'b1);
    if (!r.keep || r.word !== {1'b1, 1'b1, 20'd14085, 16'd16383, 8'd20, 8'd255})
      fail("reference", $sformatf("hand hit 3 gives %0d/%h", r.keep, r.word));

    // Both window edges with walk = A = -100
    r = reference_hit(11'd0, 2'd0, 8'd1, 8'd32, 12'd101, 12'd0, 16'h8000, -100, 0, 0, 12, 1'b0);
    if (r.keep) fail("reference", "t_rel -1 kept");
    r = reference_hit(11'd0, 2'd0, 8'd1, 8'd32, 12'd100, 12'd0, 16'h8000, -100, 0, 0, 12, 1'b0);
    if (!r.keep || r.word[51:32] != 20'd0) fail("reference", "t_rel 0 not kept");
    r = reference_hit(11'd12, 2'd0, 8'd1, 8'd32, 12'd101, 12'd0, 16'h8000, -100, 0, 0, 12, 1'b0);
    if (!r.keep || r.word[51:32] != 20'd24575) fail("reference", "t_rel 24575 not kept");
    r = reference_hit(11'd12, 2'd0, 8'd1, 8'd32, 12'd100, 12'd0, 16'h8000, -100, 0, 0, 12, 1'b0);
    if (r.keep) fail("reference", "t_rel 24576 kept");

    // No trailing edge in the window's last cycle and two cycles before it,
    // with the model's fitted walk, which is -6327 u at tot 16383
    r = reference_hit(11'd12, 2'd3, 8'd30, 8'd255, 12'd100, 12'd0, 16'h8000, 1005, -36963, 30559, 12, 1'b0);
    if (!r.keep || r.word !== {1'b0, 1'b1, 20'd24476, 16'd16383, 8'd30, 8'd255})
      fail("reference", $sformatf("hand hit 4 gives %0d/%h", r.keep, r.word));
    r = reference_hit(11'h7FE, 2'd3, 8'd30, 8'd255, 12'd100, 12'd0, 16'h8000, 1005, -36963, 30559, 12, 1'b0);
    if (r.keep) fail("reference", "hit without trailing edge before the window kept");
  endtask

  // Table contents as the testbench wrote them, and the bits flipped since
  logic [11:0] image  [CHANNELS][1024];
  logic [17:0] upset  [CHANNELS][1024];

  function automatic bit is_double(int channel, int address);
    return $countones(upset[channel][address]) == 2;
  endfunction

  // A double error hands on the stored data bits uncorrected
  function automatic logic [11:0] stored_value(int channel, int address);
    logic [17:0] mask = upset[channel][address];
    return is_double(channel, address) ? image[channel][address] ^ mask[11:0] : image[channel][address];
  endfunction

  task automatic plant(int channel, int address, logic [17:0] mask);
    upset[channel][address] ^= mask;
    case (channel)
      0: `TABLE_WORD(0, address) = `TABLE_WORD(0, address) ^ mask;
      1: `TABLE_WORD(1, address) = `TABLE_WORD(1, address) ^ mask;
      2: `TABLE_WORD(2, address) = `TABLE_WORD(2, address) ^ mask;
      3: `TABLE_WORD(3, address) = `TABLE_WORD(3, address) ^ mask;
      default: fail("secded", "no such channel");
    endcase
  endtask

  // Scoreboard
  typedef struct packed {
    logic [1:0]  kind;
    logic [53:0] word;
    logic [31:0] number;
  } expected_t;

  expected_t   expected [CHANNELS][$];

  logic        window_bank  [CHANNELS];
  int          window_a     [CHANNELS];
  int          window_b     [CHANNELS];
  int          window_c     [CHANNELS];
  logic [15:0] window_scale [CHANNELS];
  logic        window_flag  [CHANNELS];

  int          entry_count  [CHANNELS];
  int          result_count [CHANNELS];
  int          expect_single[CHANNELS];
  int          expect_double[CHANNELS];
  int          seen_single  [CHANNELS];
  int          seen_double  [CHANNELS];

  int          most_waiting [CHANNELS];

  int          hits_kept = 0;
  int          hits_cut = 0;
  int          hits_no_trail = 0;
  int          tot_zero = 0;
  int          cut_early = 0;
  int          cut_late = 0;
  int          kept_first_cycle = 0;
  int          kept_last_cycle = 0;
  int          no_trail_last_cycle = 0;
  int          flagged_hits = 0;
  int          status_words = 0;
  int          end_words = 0;
  int          table_reads = 0;
  int          table_writes = 0;
  int          table_overlaps = 0;
  int          longest_table = 0;
  int          scrub_reads = 0;

  function automatic void count_read(int channel, int address);
    int weight = $countones(upset[channel][address]);
    if (weight == 1) expect_single[channel]++;
    if (weight == 2) expect_double[channel]++;
  endfunction

  function automatic void take_window(int channel, logic bank);
    int          addresses [9];
    logic [11:0] values [9];
    logic        bad = 1'b0;
    logic signed [17:0] wide;

    addresses = '{192, 193, 194, 195, 196, 197, 512 * bank + 198, 512 * bank + 199, 512 * bank + 200};
    for (int i = 0; i < 9; i++) begin
      count_read(channel, addresses[i]);
      values[i] = stored_value(channel, addresses[i]);
      bad |= is_double(channel, addresses[i]);
    end

    wide = {values[1][5:0], values[0]};
    window_a[channel] = int'(wide);
    wide = {values[3][5:0], values[2]};
    window_b[channel] = int'(wide);
    wide = {values[5][5:0], values[4]};
    window_c[channel] = int'(wide);
    window_scale[channel] = {values[8][3:0], values[7]};
    window_flag[channel]  = bad || !values[6][0];
    window_bank[channel]  = bank;
  endfunction

  function automatic void take_hit(int channel, logic [RAW_BITS-1:0] word);
    logic [10:0] distance   = word[28:18];
    logic [7:0]  lead_code  = word[17:10];
    logic [7:0]  trail_code = word[9:2];
    int          lead_address  = {window_bank[channel], 1'b0, lead_code};
    int          trail_address = {window_bank[channel], 1'b1, trail_code};
    logic        no_trail = trail_code == CODE_NO_TRAIL;
    logic        flag;
    hit_result_t r;
    expected_t   e;

    count_read(channel, lead_address);
    count_read(channel, trail_address);
    flag = window_flag[channel] || is_double(channel, lead_address) ||
           (!no_trail && is_double(channel, trail_address));

    r = reference_hit(distance, word[1:0], lead_code, trail_code,
                      stored_value(channel, lead_address), stored_value(channel, trail_address),
                      window_scale[channel], window_a[channel], window_b[channel], window_c[channel],
                      int'(window_width), flag);

    if (no_trail) hits_no_trail++;
    if (r.word[31:16] == 16'd0) tot_zero++;
    if (r.keep) begin
      hits_kept++;
      if (r.word[51:43] == 9'd0) kept_first_cycle++;
      if (r.word[51:43] == 9'(window_width - 1'b1)) kept_last_cycle++;
      if (r.word[51:43] == 9'(window_width - 1'b1) && no_trail) no_trail_last_cycle++;
      e.kind   = KIND_HIT;
      e.word   = r.word;
      e.number = 32'(entry_count[channel]);
      expected[channel].push_back(e);
    end else begin
      hits_cut++;
      if (r.word[51:43] == 9'h1FF) cut_early++;
      if (r.word[51:43] == 9'(window_width)) cut_late++;
    end
  endfunction

  function automatic void take_entry(int channel);
    expected_t e;
    e.number = 32'(entry_count[channel]);
    case (entry_kind[channel])
      KIND_WINDOW: take_window(channel, entry_bank[channel]);
      KIND_HIT:    take_hit(channel, entry_word[channel]);
      KIND_STATUS: begin
        e.kind = KIND_STATUS;
        e.word = {entry_word[channel][1:0], window_flag[channel], 51'd0};
        expected[channel].push_back(e);
      end
      default: begin
        e.kind = KIND_END;
        e.word = '0;
        expected[channel].push_back(e);
      end
    endcase
    entry_count[channel]++;
  endfunction

  function automatic string describe(logic [1:0] kind, logic [53:0] word);
    if (kind == KIND_HIT)
      return $sformatf("hit flag %0d no_trail %0d t_rel %0d tot %0d lead %0d trail %0d", word[53], word[52],
                       word[51:32], word[31:16], word[15:8], word[7:0]);
    return $sformatf("kind %0d word %h", kind, word);
  endfunction

  function automatic void check_result(int channel, logic [1:0] kind, logic [53:0] word);
    expected_t e;
    if (expected[channel].size() == 0) begin
      fail("result", $sformatf("channel %0d gave %s with nothing expected", channel, describe(kind, word)));
      return;
    end
    e = expected[channel].pop_front();
    result_count[channel]++;
    if (kind !== e.kind || word !== e.word)
      fail("result", $sformatf("channel %0d entry %0d gave %s, expected %s", channel, e.number,
                               describe(kind, word), describe(e.kind, e.word)));
    if (e.kind == KIND_HIT && e.word[53]) flagged_hits++;
    if (e.kind == KIND_STATUS) status_words++;
    if (e.kind == KIND_END) end_words++;
  endfunction

  // Output buffer model and builder stand-in. Each channel's segment is a
  // queue of the words written into it, and a word leaves it when the
  // stand-in takes it, at random per channel. room is registered from the
  // count of the next cycle, as in output_buffer, so it is high while the
  // segment holds at most 126 words. It is low while rst_n or the buffer's
  // copy of it one cycle later is low, and that copy clears every segment.
  // The words taken are decided at the falling edge, so the model and the
  // RTL buffer beside it see the same reads.
  typedef struct packed {
    logic [1:0]  kind;
    logic [53:0] word;
  } stored_t;

  stored_t             segment [CHANNELS][$];
  logic                buffer_rst_n = 1'b0;
  logic [CHANNELS-1:0] room_held = '1;
  int                  ready_percent [CHANNELS];
  logic [CHANNELS-1:0] stall = '0;
  logic [CHANNELS-1:0] take = '0;
  logic [CHANNELS-1:0] advance = '0;

  assign room = rst_n && buffer_rst_n ? room_held : '0;

  always @(negedge clk)
    for (int channel = 0; channel < CHANNELS; channel++)
      advance[channel] = buffer_rst_n && rst_n && take[channel] && segment[channel].size() != 0;

  always @(posedge clk) begin
    buffer_rst_n <= rst_n;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      automatic int count = segment[channel].size();
      automatic bit write = buffer_rst_n && write_valid && write_channel == 2'(channel);
      if (!buffer_rst_n) begin
        segment[channel].delete();
        room_held[channel] <= 1'b1;
      end else begin
        room_held[channel] <= count + int'(write) - int'(advance[channel]) <= ROOM_MOST;
        if (advance[channel]) begin
          check_result(channel, segment[channel][0].kind, segment[channel][0].word);
          void'(segment[channel].pop_front());
        end
        if (write) segment[channel].push_back({write_kind, write_word});
      end
    end
  end

  always @(posedge clk) begin
    #1;
    for (int channel = 0; channel < CHANNELS; channel++)
      take[channel] = !stall[channel] && $urandom_range(0, 99) < ready_percent[channel];
  end

  // RTL buffer on the same writes and reads, with no trigger released and
  // nothing read from its RAM. Its room and word count must equal the
  // model's in every cycle.
  logic [CHANNELS-1:0]      buffer_room;
  logic [CHANNELS-1:0]      buffer_waiting;
  logic [CHANNELS-1:0]      buffer_single_word;
  logic [CHANNELS-1:0][7:0] buffer_write_pointer;
  logic [CHANNELS-1:0][7:0] buffer_read_pointer;
  logic [71:0]              buffer_read_data;

  output_buffer #(.CHANNELS(CHANNELS)) buffer (
    .clk, .rst_n, .release_valid(1'b0), .release_tag(8'd0),
    .write_valid, .write_channel, .write_kind, .write_word, .room(buffer_room),
    .waiting(buffer_waiting), .single_word(buffer_single_word), .write_pointer(buffer_write_pointer),
    .read_pointer(buffer_read_pointer), .read_enable(1'b0), .read_address(9'd0), .read_data(buffer_read_data),
    .read_advance(advance)
  );

  // Port monitor. Everything is sampled at the falling edge, where the inputs
  // of the coming rising edge have settled.
  int                        reset_edges = 0;
  int                        cycle = 0;
  int                        taken_cycle [CHANNELS];
  logic [CHANNELS-1:0][1:0]  taken_kind;
  logic [CHANNELS-1:0]       taken_waiting = '0;
  int                        last_hit_cycle = -100;
  int                        hits_two_apart = 0;
  int                        taken_after_window = 0;

  always @(negedge clk) begin
    cycle++;
    if ($countones(table_request) > 1) table_overlaps++;

    // Scrubber. Its reads are expected to pulse like the lookup's, and every
    // write into a table RAM, a write-back too, leaves a clean word. This
    // runs ahead of the entries, because an entry taken in the cycle of a
    // write-back reads the written word.
    for (int channel = 0; channel < CHANNELS; channel++)
      if (dut.ram_write[channel]) upset[channel][dut.ram_address] = '0;
    if (rst_n && dut.scrub_issue && !dut.access_write) begin
      count_read(int'(dut.access_channel), int'(dut.access_address));
      scrub_reads++;
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (rst_n) begin
        if (write_valid && write_channel == 2'(channel)) begin
          if (!room[channel])
            fail("room", $sformatf("channel %0d written without room, %0d words in its segment", channel,
                                   segment[channel].size()));
          if (taken_waiting[channel]) begin
            if (taken_kind[channel] == KIND_HIT ? cycle - taken_cycle[channel] != HIT_LATENCY :
                                                  !(cycle - taken_cycle[channel] inside {1, 2}))
              fail("latency", $sformatf("channel %0d word of kind %0d written after %0d cycles", channel,
                                        taken_kind[channel], cycle - taken_cycle[channel]));
            taken_waiting[channel] = 1'b0;
          end
        end
        if (entry_valid[channel] && entry_ready[channel]) begin
          if (segment[channel].size() >= SEGMENT_MOST)
            fail("entry rule", $sformatf("channel %0d took an entry with %0d words in its segment", channel,
                                         segment[channel].size()));
          if (taken_kind[channel] == KIND_WINDOW && cycle - taken_cycle[channel] <= WINDOW_BUSY) begin
            if (cycle - taken_cycle[channel] < WINDOW_BUSY)
              fail("entry rule", $sformatf("channel %0d took an entry %0d cycles after a window", channel,
                                           cycle - taken_cycle[channel]));
            taken_after_window++;
          end
          if (entry_kind[channel] == KIND_HIT) begin
            if (cycle - last_hit_cycle < 2) fail("spacing", "two hits taken in consecutive cycles");
            if (cycle - last_hit_cycle == 2) hits_two_apart++;
            last_hit_cycle = cycle;
          end
          taken_cycle[channel]   = cycle;
          taken_kind[channel]    = entry_kind[channel];
          taken_waiting[channel] = entry_kind[channel] != KIND_WINDOW;
          take_entry(channel);
        end

        if (room[channel] !== buffer_room[channel] ||
            buffer_rst_n && 8'(segment[channel].size()) != buffer_write_pointer[channel] - buffer_read_pointer[channel])
          fail("room", $sformatf("channel %0d model room %b with %0d words, output_buffer room %b with %0d", channel,
                                 room[channel], segment[channel].size(), buffer_room[channel],
                                 buffer_write_pointer[channel] - buffer_read_pointer[channel]));
        if (segment[channel].size() > most_waiting[channel]) most_waiting[channel] = segment[channel].size();
        if (segment[channel].size() > SEGMENT_MOST)
          fail("segment", $sformatf("channel %0d segment holds %0d words", channel, segment[channel].size()));

        if (single_error[channel]) seen_single[channel]++;
        if (double_error[channel]) seen_double[channel]++;
        if (table_done[channel] && !table_request[channel] && !table_pulsed[channel])
          fail("table", $sformatf("channel %0d table_done without a request", channel));
      end else begin
        taken_waiting[channel] = 1'b0;
        taken_kind[channel]    = KIND_END;
        if (entry_valid[channel] && entry_ready[channel])
          fail("reset", $sformatf("channel %0d takes an entry in reset", channel));
        if (reset_edges > 0) begin
          if (write_valid && write_channel == 2'(channel))
            fail("reset", $sformatf("channel %0d word written in reset", channel));
          if (table_done[channel])
            fail("reset", $sformatf("channel %0d table_done in reset", channel));
          if (single_error[channel] || double_error[channel])
            fail("reset", $sformatf("channel %0d error pulse in reset", channel));
        end
      end
    end
    reset_edges = rst_n ? 0 : reset_edges + 1;
  end

  // Table port. A request is held until table_done, or with pulse for one
  // cycle only while the other inputs stay, and one access runs per channel
  // at a time.
  logic [CHANNELS-1:0] table_lock = '0;
  logic [CHANNELS-1:0] table_pulsed = '0;

  task automatic table_access(int channel, logic write, int address, logic [11:0] data,
                              output logic [11:0] read_data, output logic [1:0] error,
                              input bit same_value = 1'b0, input bit now = 1'b0,
                              input bit pulse = 1'b0);
    int cycles = 0;
    while (table_lock[channel]) @(negedge clk);
    table_lock[channel] = 1'b1;
    if (same_value) data = image[channel][address];

    if (!now) begin
      @(posedge clk);
      #1;
    end
    table_request[channel]    = 1'b1;
    table_write[channel]      = write;
    table_address[channel]    = 10'(address);
    table_write_data[channel] = data;
    if (pulse) begin
      table_pulsed[channel] = 1'b1;
      @(posedge clk);
      #1;
      table_request[channel] = 1'b0;
    end
    do begin
      @(negedge clk);
      cycles++;
    end while (!table_done[channel] && cycles < TABLE_TIMEOUT);
    if (!table_done[channel])
      fail("table", $sformatf("channel %0d access to %03h never done", channel, address));
    if (cycles > longest_table) longest_table = cycles;
    read_data = table_read_data[channel];
    error     = table_error[channel];
    if (write) begin
      image[channel][address] = data;
      upset[channel][address] = '0;
      table_writes++;
    end else table_reads++;

    // Address and data are scrambled once the request drops
    @(posedge clk);
    #1;
    table_request[channel]    = 1'b0;
    table_write[channel]      = 1'($urandom);
    table_address[channel]    = 10'($urandom);
    table_write_data[channel] = 12'($urandom);
    table_pulsed[channel]     = 1'b0;
    table_lock[channel]       = 1'b0;
  endtask

  task automatic table_put(int channel, int address, logic [11:0] data);
    logic [11:0] read_data;
    logic [1:0]  error;
    table_access(channel, 1'b1, address, data, read_data, error);
  endtask

  // Rewrites a word with the value it holds when the port is free
  task automatic table_refresh(int channel, int address);
    logic [11:0] read_data;
    logic [1:0]  error;
    table_access(channel, 1'b1, address, '0, read_data, error, 1'b1);
  endtask

  task automatic table_check(int channel, int address, bit now = 1'b0, bit pulse = 1'b0);
    logic [11:0] read_data;
    logic [1:0]  error;
    logic [11:0] want;
    int          weight;
    logic [1:0]  want_error;
    table_access(channel, 1'b0, address, 'x, read_data, error, 1'b0, now, pulse);
    want       = stored_value(channel, address);
    weight     = $countones(upset[channel][address]);
    want_error = weight == 2 ? 2'b10 : weight == 1 ? 2'b01 : 2'b00;
    if (read_data !== want || error !== want_error)
      fail("table", $sformatf("channel %0d read %03h gave %03h error %b, expected %03h error %b",
                              channel, address, read_data, error, want, want_error));
  endtask

  task automatic put_constants(int channel, int a, int b, int cq);
    table_put(channel, 192, 12'(a));
    table_put(channel, 193, 12'(6'(a >>> 12)));
    table_put(channel, 194, 12'(b));
    table_put(channel, 195, 12'(6'(b >>> 12)));
    table_put(channel, 196, 12'(cq));
    table_put(channel, 197, 12'(6'(cq >>> 12)));
  endtask

  // Bits 11:4 of word 200 are ignored, so they are written at random
  task automatic put_scale(int channel, logic bank, logic [15:0] scale);
    table_put(channel, 512 * bank + 199, scale[11:0]);
    table_put(channel, 512 * bank + 200, {8'($urandom), scale[15:12]});
  endtask

  function automatic logic [15:0] random_scale();
    if ($urandom_range(0, 3) == 0) return 16'($urandom);
    return 16'($urandom_range(16'h7000, 16'h9000));
  endfunction

  // Words that no lookup reads: lead codes above the scale words, the
  // coefficient codes of bank 1, trailing codes 192 to 254 and code 0
  function automatic int unused_address();
    logic bank = 1'($urandom);
    case ($urandom_range(0, 3))
      0:       return {bank, 1'b0, 8'($urandom_range(201, 255))};
      1:       return {1'b1, 1'b0, 8'($urandom_range(192, 197))};
      2:       return {bank, 1'b1, 8'($urandom_range(192, 254))};
      default: return {bank, 1'($urandom), 8'd0};
    endcase
  endfunction

  // Random table traffic in the middle of lookups. Words that a lookup may
  // read are only rewritten with their own value, because a hit may read
  // either the old or the new entry.
  bit table_traffic = 1'b0;

  task automatic table_traffic_loop(int channel);
    forever begin
      while (!table_traffic) @(negedge clk);
      repeat ($urandom_range(0, 30)) @(posedge clk);
      if (!table_traffic) continue;
      case ($urandom_range(0, 2))
        0: table_check(channel, $urandom_range(0, 1023));
        1: begin
          int address = unused_address();
          table_put(channel, address, 12'($urandom));
          if ($urandom_range(0, 1) == 0) table_check(channel, address);
        end
        default: begin
          int address = $urandom_range(0, 1023);
          if (upset[channel][address] == '0) table_refresh(channel, address);
        end
      endcase
    end
  endtask

  // Entry drivers
  bit   run_traffic = 1'b0;
  bit   abort = 1'b0;
  bit   allow_rewrite = 1'b1;
  int   windows_done [CHANNELS];
  logic [CHANNELS-1:0] driver_busy = '0;

  task automatic offer(int channel, logic [1:0] kind, logic bank, logic [RAW_BITS-1:0] word,
                       output bit taken, input bit at_once = 1'b0);
    int gap;
    int cycles = 0;
    case ($urandom_range(0, 9))
      0, 1, 2, 3, 4: gap = 0;
      5, 6, 7, 8:    gap = $urandom_range(1, 4);
      default:       gap = $urandom_range(5, 40);
    endcase
    if (at_once) gap = 0;
    if (gap > 0) begin
      entry_valid[channel] = 1'b0;
      entry_kind[channel]  = 2'($urandom);
      entry_word[channel]  = RAW_BITS'($urandom);
      repeat (gap) @(posedge clk);
      #1;
    end
    entry_valid[channel] = 1'b1;
    entry_kind[channel]  = kind;
    entry_bank[channel]  = bank;
    entry_word[channel]  = word;
    taken = 1'b0;
    forever begin
      @(negedge clk);
      if (abort) return;
      if (rst_n && entry_ready[channel]) break;
      if (++cycles == ENTRY_TIMEOUT) fail("entry", $sformatf("channel %0d entry never taken", channel));
    end
    @(posedge clk);
    #1;
    taken = 1'b1;
  endtask

  task automatic wait_drained(int channel);
    int cycles = 0;
    while (expected[channel].size() != 0 && cycles < DRAIN_TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    if (expected[channel].size() != 0)
      fail("result", $sformatf("channel %0d: %0d results missing", channel, expected[channel].size()));
  endtask

  function automatic logic [RAW_BITS-1:0] random_hit();
    int          distance;
    logic [7:0]  trail = $urandom_range(0, 4) == 0 ? CODE_NO_TRAIL : 8'($urandom_range(1, 191));
    if ($urandom_range(0, 3) == 0) distance = $urandom_range(0, 2047);
    else distance = $urandom_range(0, int'(window_width) + 6) - 3;
    return {11'(distance), 8'($urandom_range(1, 191)), trail, 2'($urandom)};
  endfunction

  // New coefficients, scales, flags and some entries, written while the
  // channel has nothing in flight
  task automatic rewrite_channel(int channel);
    wait_drained(channel);
    put_constants(channel, $urandom_range(0, 262143) - 131072, $urandom_range(0, 262143) - 131072,
                  $urandom_range(0, 262143) - 131072);
    for (int bank = 0; bank < 2; bank++) begin
      table_put(channel, 512 * bank + 198, 12'($urandom_range(0, 4095)));
      put_scale(channel, 1'(bank), random_scale());
    end
    repeat (8) table_put(channel, {1'($urandom), 1'($urandom), 8'($urandom_range(1, 191))}, 12'($urandom));
  endtask

  task automatic send_window(int channel, int hits);
    logic bank = 1'($urandom);
    bit   taken;
    offer(channel, KIND_WINDOW, bank, '0, taken);
    if (!taken) return;
    if ($urandom_range(0, 3) == 0) begin
      offer(channel, KIND_STATUS, bank, RAW_BITS'($urandom_range(1, 3)), taken);
      if (!taken) return;
    end
    repeat (hits) begin
      offer(channel, KIND_HIT, bank, random_hit(), taken);
      if (!taken) return;
    end
    offer(channel, KIND_END, bank, '0, taken);
    if (!taken) return;
    @(posedge clk);
    #1;
    entry_valid[channel] = 1'b0;
  endtask

  task automatic driver(int channel);
    forever begin
      while (!run_traffic || abort) @(negedge clk);
      driver_busy[channel] = 1'b1;
      if (allow_rewrite && $urandom_range(0, 5) == 0) rewrite_channel(channel);
      send_window(channel, $urandom_range(0, 9) == 0 ? $urandom_range(13, 40) : $urandom_range(0, 12));
      windows_done[channel]++;
      driver_busy[channel] = 1'b0;
      @(negedge clk);
    end
  endtask

  // Phases
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic drain_all;
    int cycles = 0;
    while (driver_busy != '0 && cycles < DRAIN_TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    if (driver_busy != '0) fail("entry", $sformatf("drivers %b never finished", driver_busy));
    while (table_lock != '0) @(negedge clk);
    for (int channel = 0; channel < CHANNELS; channel++) wait_drained(channel);
    wait_cycles(30);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (segment[channel].size() != 0)
        fail("result", $sformatf("channel %0d holds words with nothing expected", channel));
  endtask

  task automatic check_counts;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (seen_single[channel] != expect_single[channel] || seen_double[channel] != expect_double[channel])
        fail("secded", $sformatf("channel %0d lookup pulses %0d single %0d double, expected %0d and %0d",
                                 channel, seen_single[channel], seen_double[channel], expect_single[channel],
                                 expect_double[channel]));
    end
  endtask

  task automatic traffic(string name, int width, int windows, bit tables);
    int target [CHANNELS];
    phase = name;
    window_width = 9'(width);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      ready_percent[channel] = $urandom_range(0, 2) == 0 ? $urandom_range(5, 30) : $urandom_range(50, 100);
      target[channel] = windows_done[channel] + windows;
    end
    table_traffic = tables;
    run_traffic = 1'b1;
    for (int channel = 0; channel < CHANNELS; channel++)
      while (windows_done[channel] < target[channel]) @(negedge clk);
    run_traffic = 1'b0;
    table_traffic = 1'b0;
    drain_all();
    check_counts();
  endtask

  // Work done on several channels side by side
  typedef enum {
    JOB_READ_ALL, JOB_LOAD_ENTRIES, JOB_FILL, JOB_EDGES, JOB_COLLIDE, JOB_SECDED_PREPARE, JOB_SECDED,
    JOB_CONSTANT_UPSET, JOB_CONSTANT_LAST, JOB_RELEASE, JOB_READ_BACK
  } job_t;

  int forks_running = 0;

  task automatic run_job(job_t job, int c, int argument);
    case (job)
      JOB_READ_ALL:       for (int address = 0; address < 1024; address++) table_check(c, address);
      JOB_LOAD_ENTRIES:   load_entries(c);
      JOB_FILL: begin
        for (int address = 0; address < 1024; address++) table_put(c, address, 12'($urandom));
        rewrite_channel(c);
      end
      JOB_EDGES:          edges_channel(c);
      JOB_COLLIDE:        collide_channel(c);
      JOB_SECDED_PREPARE: secded_prepare(c);
      JOB_SECDED:         secded_channel(c);
      JOB_CONSTANT_UPSET: constant_upset_channel(c, argument);
      JOB_CONSTANT_LAST:  constant_upset_channel(c, 8, 1'b1);
      JOB_RELEASE:        release_channel(c);
      default:            repeat (64) table_check(c, $urandom_range(0, 1023));
    endcase
  endtask

  task automatic every_channel(job_t job, int argument = 0, logic [CHANNELS-1:0] group = '1);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (!group[channel]) continue;
      forks_running++;
      fork
        automatic int c = channel;
        begin
          run_job(job, c, argument);
          forks_running--;
        end
      join_none
    end
    while (forks_running != 0) @(negedge clk);
  endtask

  // Coefficients, flags and entries, but never the scale words
  task automatic load_entries(int c);
    put_constants(c, $urandom_range(0, 4000) - 2000, $urandom_range(0, 8000) - 4000,
                  $urandom_range(0, 40000) - 20000);
    table_put(c, 198, 12'd1);
    table_put(c, 512 + 198, 12'($urandom_range(0, 1)));
    for (int address = 0; address < 1024; address++)
      if (address[7:0] >= 8'd1 && address[7:0] <= 8'd191)
        table_put(c, address, 12'($urandom_range(0, 4095)));
  endtask

  // Power-up contents, then hits with the scales never written
  task automatic power_up;
    phase = "power-up";
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int address = 0; address < 1024; address++) begin
        image[channel][address] = address[8:0] == 9'd200 ? 12'h008 : 12'h000;
        upset[channel][address] = '0;
      end
    end
    every_channel(JOB_READ_ALL);

    phase = "power-up scale";
    every_channel(JOB_LOAD_ENTRIES);
    allow_rewrite = 1'b0;
    traffic("power-up scale", 12, 20, 1'b0);
    allow_rewrite = 1'b1;
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int bank = 0; bank < 2; bank++)
        if ({image[channel][512 * bank + 200][3:0], image[channel][512 * bank + 199]} != 16'h8000)
          fail("power-up", $sformatf("channel %0d bank %0d scale words were written", channel, bank));
  endtask

  // Every word random, then constants and scales
  task automatic fill_tables;
    phase = "fill";
    every_channel(JOB_FILL);
  endtask

  // Both window edges, with status and end entries between
  task automatic edges_channel(int c);
    logic bank = 1'(c);
    bit   taken;
    put_constants(c, -100, 0, 0);
    table_put(c, 512 * bank + 198, 12'd1);
    put_scale(c, bank, 16'h8000);
    table_put(c, {bank, 1'b0, 8'd30}, 12'd100);
    table_put(c, {bank, 1'b0, 8'd31}, 12'd101);
    offer(c, KIND_WINDOW, bank, '0, taken);
    offer(c, KIND_STATUS, bank, 29'd2, taken);
    offer(c, KIND_HIT, bank, {11'd0, 8'd31, 8'd32, 2'd1}, taken);
    offer(c, KIND_HIT, bank, {11'd0, 8'd30, 8'd32, 2'd3}, taken);
    offer(c, KIND_HIT, bank, {11'd12, 8'd31, 8'd32, 2'd0}, taken);
    offer(c, KIND_HIT, bank, {11'd12, 8'd30, 8'd32, 2'd2}, taken);
    offer(c, KIND_END, bank, '0, taken);
    offer(c, KIND_WINDOW, !bank, '0, taken);
    offer(c, KIND_STATUS, !bank, 29'd1, taken);
    offer(c, KIND_END, !bank, '0, taken);

    // Without a trailing edge a hit keeps its leading time. With these
    // constants tot 16383 would give a walk of -6327 u, which would push the
    // hits of the last cycle out and pull the one two cycles early in.
    put_constants(c, 1005, -36963, 30559);
    offer(c, KIND_WINDOW, bank, '0, taken);
    offer(c, KIND_HIT, bank, {11'd12, 8'd30, 8'hFF, 2'd3}, taken);
    offer(c, KIND_HIT, bank, {11'd12, 8'd31, 8'hFF, 2'd3}, taken);
    offer(c, KIND_HIT, bank, {11'd13, 8'd30, 8'hFF, 2'd3}, taken);
    offer(c, KIND_HIT, bank, {11'h7FE, 8'd30, 8'hFF, 2'd3}, taken);
    offer(c, KIND_END, bank, '0, taken);
    @(posedge clk);
    #1;
    entry_valid[c] = 1'b0;
  endtask

  task automatic window_edges;
    phase = "window edges";
    window_width = 9'd12;
    every_channel(JOB_EDGES);
    for (int channel = 0; channel < CHANNELS; channel++) ready_percent[channel] = 60;
    drain_all();
    if (kept_first_cycle == 0 || kept_last_cycle == 0 || cut_early == 0 || cut_late == 0)
      fail("coverage", "window edges not reached");
    if (no_trail_last_cycle < 2 * CHANNELS)
      fail("coverage", $sformatf("%0d hits without a trailing edge kept in the last cycle", no_trail_last_cycle));
    for (int channel = 0; channel < CHANNELS; channel++) rewrite_channel(channel);
  endtask

  // One channel's results wait while the others keep going. The others are
  // measured first over the same time without the stall, because the shared
  // datapath sets their rate. The stalled channel fills its segment and then
  // sends no more entries.
  function automatic string counts(int first [CHANNELS], int last [CHANNELS]);
    return $sformatf("%0d %0d %0d %0d", last[0] - first[0], last[1] - first[1], last[2] - first[2],
                     last[3] - first[3]);
  endfunction

  task automatic stall_one(int stalled);
    int start_count [CHANNELS];
    int before_count [CHANNELS];
    int middle_count [CHANNELS];
    int end_count [CHANNELS];
    phase = $sformatf("stall %0d", stalled);
    allow_rewrite = 1'b0;
    window_width = 9'($urandom_range(4, 40));
    for (int channel = 0; channel < CHANNELS; channel++) ready_percent[channel] = 70;
    table_traffic = 1'b1;
    run_traffic = 1'b1;

    start_count = result_count;
    repeat (STALL_CYCLES) @(negedge clk);
    before_count = result_count;
    while (segment[stalled].size() == 0) @(negedge clk);
    @(posedge clk);
    #1;
    stall[stalled] = 1'b1;
    take[stalled]  = 1'b0;
    most_waiting[stalled] = 0;
    for (int cycles = 0; cycles < FILL_TIMEOUT && most_waiting[stalled] < SEGMENT_MOST; cycles++)
      @(negedge clk);
    if (most_waiting[stalled] != SEGMENT_MOST)
      fail("blocking", $sformatf("stalled channel filled its segment to %0d words", most_waiting[stalled]));
    middle_count = result_count;
    repeat (STALL_CYCLES) @(negedge clk);
    end_count = result_count;

    if (segment[stalled].size() != SEGMENT_MOST)
      fail("blocking", $sformatf("stalled channel holds %0d words at the end", segment[stalled].size()));
    if (end_count[stalled] != middle_count[stalled]) fail("blocking", "stalled channel gave results");
    if (most_waiting[stalled] != SEGMENT_MOST)
      fail("blocking", $sformatf("stalled channel went to %0d words", most_waiting[stalled]));
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channel != stalled && (end_count[channel] - middle_count[channel] < STALL_MINIMUM ||
          2 * (end_count[channel] - middle_count[channel]) < before_count[channel] - start_count[channel]))
        fail("blocking", $sformatf("channel %0d gave %0d results while channel %0d waited, %0d before",
                                   channel, end_count[channel] - middle_count[channel], stalled,
                                   before_count[channel] - start_count[channel]));
    $display("stall %0d: results in %0d cycles before %s, during %s, %0d words waiting", stalled, STALL_CYCLES,
             counts(start_count, before_count), counts(middle_count, end_count), most_waiting[stalled]);

    @(posedge clk);
    #1;
    stall[stalled] = 1'b0;
    run_traffic = 1'b0;
    table_traffic = 1'b0;
    allow_rewrite = 1'b1;
    drain_all();
    check_counts();
  endtask

  task automatic collide_channel(int c);
    int address = unused_address();
    table_put(c, address, 12'($urandom));
    table_check(c, address);
    table_check(c, $urandom_range(0, 1023));
  endtask

  // Table requests of several channels in one cycle, during lookups
  task automatic collisions;
    phase = "table collisions";
    window_width = 9'd20;
    run_traffic = 1'b1;
    allow_rewrite = 1'b0;
    for (int round = 0; round < 40; round++) begin
      int                  first;
      int                  second;
      logic [CHANNELS-1:0] group;
      first  = $urandom_range(0, CHANNELS - 1);
      second = (first + $urandom_range(1, CHANNELS - 1)) % CHANNELS;
      group  = round % 2 == 0 ? '1 : CHANNELS'((1 << first) | (1 << second));
      while (table_lock != '0) @(negedge clk);
      wait_cycles($urandom_range(0, 20));
      every_channel(JOB_COLLIDE, 0, group);
    end
    run_traffic = 1'b0;
    allow_rewrite = 1'b1;
    drain_all();
    check_counts();
  endtask

  // Planted upsets. No table request runs while entries flow, so every
  // count is exact.
  task automatic secded_prepare(int c);
    logic bank = 1'(c);
    put_constants(c, $urandom_range(0, 1000) - 500, $urandom_range(0, 2000) - 1000, $urandom_range(0, 8000) - 4000);
    table_put(c, 198, 12'd1);
    table_put(c, 512 + 198, 12'd1);
    put_scale(c, bank, 16'($urandom_range(16'h7800, 16'h8800)));
    for (int address = 0; address < 1024; address++)
      if (address[7:0] >= 8'd1 && address[7:0] <= 8'd191) table_put(c, address, 12'($urandom_range(0, 4095)));
  endtask

  task automatic secded_channel(int c);
    logic bank = 1'(c);
    int   lead_single  = 40 + c;
    int   trail_single = 60 + c;
    int   lead_double  = 80 + c;
    int   trail_double = 100 + c;
    int   lead_clean   = 120 + c;
    int   trail_clean  = 140 + c;
    bit   taken;

    // Single upsets in A, in a check bit of S and in two entries, double upsets in two entries
    plant(c, 192, 18'(1) << $urandom_range(0, 11));
    plant(c, 512 * bank + 200, 18'(1) << $urandom_range(12, 17));
    plant(c, {bank, 1'b0, 8'(lead_single)}, 18'(1) << $urandom_range(0, 17));
    plant(c, {bank, 1'b1, 8'(trail_single)}, 18'(1) << $urandom_range(0, 11));
    plant(c, {bank, 1'b0, 8'(lead_double)}, 18'h00005 << $urandom_range(0, 9));
    plant(c, {bank, 1'b1, 8'(trail_double)}, 18'h01001 << $urandom_range(0, 5));

    repeat (3) begin
      offer(c, KIND_WINDOW, bank, '0, taken);
      offer(c, KIND_STATUS, bank, 29'd3, taken);
      offer(c, KIND_HIT, bank, {11'd5, 8'(lead_single), 8'(trail_single), 2'd1}, taken);
      offer(c, KIND_HIT, bank, {11'd6, 8'(lead_double), 8'(trail_clean), 2'd1}, taken);
      offer(c, KIND_HIT, bank, {11'd7, 8'(lead_clean), 8'(trail_double), 2'd1}, taken);
      offer(c, KIND_HIT, bank, {11'd8, 8'(lead_clean), 8'(trail_clean), 2'd2}, taken);
      offer(c, KIND_HIT, bank, {11'd9, 8'(lead_single), CODE_NO_TRAIL, 2'd3}, taken);
      offer(c, KIND_END, bank, '0, taken);
    end
    @(posedge clk);
    #1;
    entry_valid[c] = 1'b0;
  endtask

  task automatic constant_upset_channel(int c, int word, bit at_once = 1'b0);
    logic bank = 1'($urandom);
    int   address = word < 6 ? 192 + word : 512 * bank + 192 + word;
    bit   taken;
    plant(c, address, 18'h00003 << $urandom_range(0, 10));
    offer(c, KIND_WINDOW, bank, '0, taken, at_once);
    offer(c, KIND_STATUS, bank, 29'd1, taken, at_once);
    repeat (4) offer(c, KIND_HIT, bank, {11'($urandom_range(2, 10)), 8'($urandom_range(1, 191)),
                                         8'($urandom_range(1, 191)), 2'($urandom)}, taken);
    offer(c, KIND_END, bank, '0, taken);
    @(posedge clk);
    #1;
    entry_valid[c] = 1'b0;
  endtask

  task automatic secded;
    phase = "secded entries";
    window_width = 9'd12;
    for (int channel = 0; channel < CHANNELS; channel++) ready_percent[channel] = 50;
    every_channel(JOB_SECDED_PREPARE);
    every_channel(JOB_SECDED);
    drain_all();
    check_counts();
    if (expect_single[0] == 0 || expect_double[0] == 0 || flagged_hits == 0)
      fail("coverage", "no upset reached a lookup");

    // Table reads see the upsets but do not count them
    phase = "secded port";
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int address = 0; address < 1024; address++)
        if (upset[channel][address] != '0) table_check(channel, address);
    wait_cycles(10);
    check_counts();

    // A double upset in any window constant flags the whole window
    for (int word = 0; word < 9; word++) begin
      phase = $sformatf("secded constant %0d", word);
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int address = 0; address < 1024; address++)
          if (upset[channel][address] != '0 && address[7:0] >= 8'd192)
            table_put(channel, address, image[channel][address]);
      every_channel(JOB_CONSTANT_UPSET, word);
      drain_all();
      check_counts();
    end

    // A status entry right behind its window, one channel at a time, must
    // see the flag of the window's last constant
    phase = "secded last constant";
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int address = 0; address < 1024; address++)
        if (upset[channel][address] != '0 && address[7:0] >= 8'd192)
          table_put(channel, address, image[channel][address]);
      every_channel(JOB_CONSTANT_LAST, 0, CHANNELS'(1) << channel);
      drain_all();
      check_counts();
    end
    clear_upsets();
  endtask

  // The same count while table requests meet the constant reads
  task automatic secded_with_tables;
    allow_rewrite = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      plant(channel, 192 + $urandom_range(0, 5), 18'(1) << $urandom_range(0, 17));
      plant(channel, 512 * $urandom_range(0, 1) + 199 + $urandom_range(0, 1), 18'(1) << $urandom_range(0, 17));
    end
    traffic("secded with table traffic", 12, 60, 1'b1);
    allow_rewrite = 1'b1;
  endtask

  task automatic clear_upsets;
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int address = 0; address < 1024; address++)
        if (upset[channel][address] != '0) table_put(channel, address, image[channel][address]);
  endtask

  // The window entry offered through the reset is taken first
  task automatic release_channel(int c);
    bit taken;
    while (!entry_ready[c]) @(negedge clk);
    @(posedge clk);
    #1;
    repeat (6) offer(c, KIND_HIT, entry_bank[c], random_hit(), taken);
    offer(c, KIND_END, entry_bank[c], '0, taken);
    @(posedge clk);
    #1;
    entry_valid[c] = 1'b0;
  endtask

  // Reset with entries, results and lookups in flight, then an entry in the
  // first cycle after the release
  task automatic reset_in_traffic;
    logic [CHANNELS-1:0] first_cycle;
    phase = "reset";
    window_width = 9'd16;
    allow_rewrite = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) ready_percent[channel] = 40;
    run_traffic = 1'b1;
    wait_cycles($urandom_range(300, 900));
    while (table_lock != '0) @(negedge clk);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    abort = 1'b1;
    run_traffic = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      expected[channel].delete();
      expect_single[channel]        = 0;
      expect_double[channel]        = 0;
      seen_single[channel]          = 0;
      seen_double[channel]          = 0;
    end
    while (driver_busy != '0) @(negedge clk);
    @(posedge clk);
    #1;
    // The other bank than the last window's, so a window lost at the release
    // shows in the hits after it
    for (int channel = 0; channel < CHANNELS; channel++) begin
      entry_valid[channel] = 1'b1;
      entry_kind[channel]  = KIND_WINDOW;
      entry_bank[channel]  = !window_bank[channel];
      entry_word[channel]  = '0;
    end
    wait_cycles(6);
    rst_n = 1'b1;
    abort = 1'b0;

    // Table reads from the first cycle after the release, held on two
    // channels and for one cycle only on channel 0
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (channel % 2 == 1 || channel == 0) begin
        forks_running++;
        fork
          automatic int c = channel;
          begin
            table_check(c, $urandom_range(0, 1023), 1'b1, c == 0);
            forks_running--;
          end
        join_none
      end
    end

    @(negedge clk);
    first_cycle = entry_ready;
    $display("reset: entries taken in the first cycle after the release on channels %b", first_cycle);
    every_channel(JOB_RELEASE);
    drain_all();
    check_counts();

    // The table is kept, upsets included
    phase = "after reset";
    every_channel(JOB_READ_BACK);
    allow_rewrite = 1'b1;
  endtask

  // End entries offered on every channel in the same cycle as the reset
  // starts must not be taken then, and are taken after the release
  task automatic reset_first_cycle;
    logic [CHANNELS-1:0] taken;
    int                  cycles = 0;
    phase = "reset first cycle";
    drain_all();
    @(posedge clk);
    #1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      entry_valid[channel] = 1'b1;
      entry_kind[channel]  = KIND_END;
      entry_bank[channel]  = window_bank[channel];
      entry_word[channel]  = '0;
    end
    rst_n = 1'b0;
    wait_cycles(3);
    rst_n = 1'b1;
    while (entry_valid != '0 && cycles < ENTRY_TIMEOUT) begin
      @(negedge clk);
      taken = entry_valid & entry_ready;
      cycles++;
      @(posedge clk);
      #1;
      entry_valid &= ~taken;
    end
    if (entry_valid != '0) fail("entry", $sformatf("entries %b offered through the reset never taken", entry_valid));
    drain_all();
    check_counts();
  endtask

  // Drivers and table requesters, one of each a channel
  initial begin
    #1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      fork
        automatic int c = channel;
        driver(c);
        table_traffic_loop(c);
      join_none
    end
  end

  initial begin
    #100ms;
    fail("timeout", "simulation did not finish");
    $display("FAIL shared_lookup_tb");
    $fatal(1);
  end

  initial begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      windows_done[channel]  = 0;
      entry_count[channel]   = 0;
      result_count[channel]  = 0;
      expect_single[channel] = 0;
      expect_double[channel] = 0;
      seen_single[channel]   = 0;
      seen_double[channel]   = 0;
      most_waiting[channel]  = 0;
      ready_percent[channel] = 100;
      window_flag[channel]   = 1'b1;
    end
    check_reference();

    wait_cycles(5);
    rst_n = 1'b1;
    wait_cycles(5);

    power_up();
    fill_tables();
    window_edges();
    traffic("random width 12", 12, 150, 1'b1);
    traffic("random width 1", 1, 100, 1'b1);
    traffic("random width 511", 511, 100, 1'b1);
    traffic("random width", $urandom_range(2, 200), 150, 1'b1);
    for (int channel = 0; channel < CHANNELS; channel++) stall_one(channel);
    collisions();
    secded();
    secded_with_tables();
    reset_in_traffic();
    reset_first_cycle();
    clear_upsets();
    traffic("random after reset", 12, 100, 1'b1);

    if (table_overlaps == 0 || tot_zero == 0 || hits_no_trail == 0 || hits_cut == 0)
      fail("coverage", "table overlaps, zero ToT, missing trailing edges or cut hits not seen");
    if (hits_two_apart == 0) fail("coverage", "no two hits taken two cycles apart");
    if (taken_after_window == 0) fail("coverage", "no entry taken as soon as a window allows");
    $display("shared_lookup_tb: %0d hits kept, %0d cut (%0d one cycle early, %0d at W), %0d flagged, %0d status, %0d end",
             hits_kept, hits_cut, cut_early, cut_late, flagged_hits, status_words, end_words);
    $display("shared_lookup_tb: %0d table reads, %0d writes, %0d cycles with overlapping requests, longest access %0d cycles",
             table_reads, table_writes, table_overlaps, longest_table);
    $display("shared_lookup_tb: %0d hits taken two cycles after the one before, %0d entries %0d cycles after a window",
             hits_two_apart, taken_after_window, WINDOW_BUSY);
    $display("shared_lookup_tb: %0d scrub reads", scrub_reads);
    $display("shared_lookup_tb: results per channel %0d %0d %0d %0d, %0d errors", result_count[0],
             result_count[1], result_count[2], result_count[3], errors);
    if (errors != 0) begin
      $display("FAIL shared_lookup_tb");
      $fatal(1);
    end
    $display("PASS shared_lookup_tb");
    $finish;
  end

endmodule
