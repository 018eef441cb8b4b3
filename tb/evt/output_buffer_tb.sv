// Output buffers of every group and their one reader, against the words each channel wrote
`ifndef OUTPUT_WORD
`define OUTPUT_WORD(group, address) g_group[group].buffer.ram.memory[address]
`endif
`ifndef READ_POINTER
`define READ_POINTER(group, channel) g_group[group].buffer.read_pointer[channel]
`endif

module output_buffer_tb #(
  parameter int CHANNELS = 32
);
  import bergamot_pkg::*;

  localparam int GROUPS    = (CHANNELS + 3) / 4;
  localparam int ROOM_MOST = 126;
  localparam int AHEAD     = 3;
  // Every per-channel array has 32 entries, because version 5.046 of the
  // simulator loses pushes to a queue in an unpacked array of three
  localparam int SLOTS     = 32;

  if (CHANNELS < 1 || CHANNELS > SLOTS) begin : g_bad_channels
    $error("output_buffer_tb: CHANNELS must be 1 to 32");
  end

  logic clk = 0;
  logic rst_n = 0;

  initial forever #5.555 clk = ~clk;

  // Design
  logic                      release_valid = 0;
  logic                      trigger_take = 0;
  logic                      trigger_pending;
  logic [7:0]                release_tag;
  logic [CHANNELS-1:0]       waiting;
  logic [CHANNELS-1:0]       single_word;
  logic [CHANNELS-1:0][7:0]  write_pointer;
  logic [CHANNELS-1:0][7:0]  read_pointer;
  logic [GROUPS-1:0]         read_enable;
  logic [8:0]                read_address;
  logic [GROUPS-1:0][71:0]   read_data;
  logic [CHANNELS-1:0]       read_advance;
  logic [CHANNELS-1:0]       hit_valid;
  logic [CHANNELS-1:0][63:0] hit_word;
  logic [CHANNELS-1:0]       hit_end;
  logic [CHANNELS-1:0]       hit_error;
  logic [CHANNELS-1:0]       hit_ready = '0;
  logic [CHANNELS-1:0]       single_error;
  logic [CHANNELS-1:0]       double_error;
  logic [CHANNELS-1:0]       tag_error;
  logic [CHANNELS-1:0]       room;

  logic [GROUPS-1:0]         write_valid = '0;
  logic [GROUPS-1:0][1:0]    write_channel = '0;
  logic [GROUPS-1:0][1:0]    write_kind = '0;
  logic [GROUPS-1:0][53:0]   write_word = '0;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST = group * 4;
    localparam int SIZE  = CHANNELS - FIRST < 4 ? CHANNELS - FIRST : 4;

    output_buffer #(.CHANNELS(SIZE)) buffer (
      .clk, .rst_n, .release_valid, .release_tag,
      .write_valid(write_valid[group]), .write_channel(write_channel[group]), .write_kind(write_kind[group]),
      .write_word(write_word[group]), .room(room[FIRST +: SIZE]),
      .waiting(waiting[FIRST +: SIZE]), .single_word(single_word[FIRST +: SIZE]),
      .write_pointer(write_pointer[FIRST +: SIZE]), .read_pointer(read_pointer[FIRST +: SIZE]),
      .read_enable(read_enable[group]), .read_address, .read_data(read_data[group]),
      .read_advance(read_advance[FIRST +: SIZE])
    );
  end

  output_reader #(.CHANNELS(CHANNELS)) reader (
    .clk, .rst_n, .release_valid, .trigger_take, .trigger_pending, .release_tag,
    .waiting, .single_word, .write_pointer, .read_pointer, .read_enable, .read_address, .read_data,
    .read_advance, .hit_valid, .hit_word, .hit_end, .hit_error, .hit_ready,
    .single_error, .double_error, .tag_error, .any_single_error(), .any_double_error()
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(string message);
    if (errors < 30) $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Words as planned by the lookup stand-in, and as the builder must see them
  typedef struct {
    int          event_number;
    logic [1:0]  kind;
    logic [53:0] word;
    logic [71:0] flip;
  } planned_t;

  typedef struct {
    int          event_number;
    logic        last;
    logic        status;
    logic [53:0] word;
    logic        error;
  } beat_t;

  planned_t plan [SLOTS][$];
  beat_t    want [SLOTS][$];
  int       ends_written [SLOTS];
  int       last_damaged [SLOTS];

  // Event numbers: released to the matchers and taken by the builder
  int released = 0;
  int taken = 0;
  int closed = 0;
  int closed_total = 0;

  // Stimulus settings, changed by the phases
  int write_percent = 100;
  int stall_percent = 0;
  int hits_most = 2;
  int status_percent = 20;
  int single_percent = 0;
  bit hold_builder = 0;
  bit hold_release = 0;

  // Counts the pulses must reach
  int singles_want = 0;
  int doubles_want = 0;
  int tags_want = 0;
  int singles_seen = 0;
  int doubles_seen = 0;
  int tags_seen = 0;
  int flagged_seen [SLOTS];

  function automatic planned_t make(int number, logic [1:0] kind);
    planned_t p;
    p.event_number = number;
    p.kind         = kind;
    p.word         = kind == 2'd3 ? '0 : 54'({$urandom, $urandom});
    p.flip         = '0;
    return p;
  endfunction

  function automatic beat_t beat_of(planned_t p, logic error);
    beat_t b;
    b.event_number = p.event_number;
    b.last         = p.kind == 2'd3;
    b.status       = p.kind == 2'd2;
    b.word         = p.word;
    b.error        = error;
    return b;
  endfunction

  // Plan one event: per channel an optional status word, hits and an end
  // mark. With a hit count given, those hits are spread over the channels.
  task automatic plan_event(int hits);
    int number = released + 1;
    int count [SLOTS];
    for (int c = 0; c < CHANNELS; c++) count[c] = hits < 0 ? $urandom_range(0, hits_most) : 0;
    for (int h = 0; h < hits; h++) count[$urandom_range(0, CHANNELS - 1)]++;
    for (int c = 0; c < CHANNELS; c++) begin
      planned_t p;
      if (hits < 0 && $urandom_range(0, 99) < status_percent) begin
        p = make(number, 2'd2);
        plan[c].push_back(p);
        want[c].push_back(beat_of(p, 0));
      end
      repeat (count[c]) begin
        p = make(number, 2'd1);
        if ($urandom_range(0, 99) < single_percent) begin
          p.flip = 72'(1) << $urandom_range(0, 71);
          singles_want++;
        end
        plan[c].push_back(p);
        want[c].push_back(beat_of(p, 0));
      end
      p = make(number, 2'd3);
      plan[c].push_back(p);
      want[c].push_back(beat_of(p, 0));
    end
  endtask

  // Matchers: a release pulse starts the planned event on every channel. It
  // comes only when every channel has written the end mark of the event
  // before, as the dispatcher's ready rule makes sure, and at most AHEAD
  // events ahead of the builder.
  bit release_due = 0;
  int release_cycle [int];

  function automatic bit release_allowed();
    if (released - taken >= AHEAD) return 0;
    for (int c = 0; c < CHANNELS; c++) if (ends_written[c] < released - 1) return 0;
    return 1;
  endfunction

  // Lookup stand-ins, one word a group a cycle, from 3 cycles after the
  // release of its event, into a channel with room
  int written [SLOTS];
  int writes_total = 0;

  always @(posedge clk) begin
    cycle++;
    release_valid <= 1'b0;
    if (rst_n && !hold_release && release_due && release_allowed()) begin
      release_valid <= 1'b1;
      released++;
      release_cycle[released] = cycle;
      release_due = 0;
    end

    for (int g = 0; g < GROUPS; g++) begin
      automatic int choices [$];
      write_valid[g] <= 1'b0;
      for (int local_channel = 0; local_channel < 4; local_channel++) begin
        automatic int c = g * 4 + local_channel;
        if (c < CHANNELS && plan[c].size() != 0 && room[c] &&
            plan[c][0].event_number <= released && cycle >= release_cycle[plan[c][0].event_number] + 3)
          choices.push_back(local_channel);
      end
      if (rst_n && choices.size() != 0 && $urandom_range(0, 99) < write_percent) begin
        automatic int local_channel = choices[$urandom_range(0, choices.size() - 1)];
        automatic int c = g * 4 + local_channel;
        automatic planned_t p = plan[c].pop_front();
        write_valid[g]   <= 1'b1;
        write_channel[g] <= 2'(local_channel);
        write_kind[g]    <= p.kind;
        write_word[g]    <= p.word;
        if (p.kind == 2'd3) ends_written[c]++;
        if (p.flip != '0) begin
          plant(g, {2'(local_channel), 7'(written[c])}, p.flip);
          last_damaged[c] = written[c];
        end
        written[c]++;
        writes_total++;
      end
    end
  end

  // Upsets go into the stored copy at the falling edge after the RAM takes
  // the word, so no read sees the word before them. Pointer upsets are applied at a
  // falling edge as well.
  typedef struct {
    int          due;
    logic [8:0]  address;
    logic [71:0] flip;
  } upset_t;

  upset_t word_upsets [SLOTS][$];
  logic [7:0] pointer_flip [SLOTS];

  task automatic plant(int group, logic [8:0] address, logic [71:0] flip);
    word_upsets[group].push_back('{due: cycle + 1, address: address, flip: flip});
  endtask

  for (genvar group = 0; group < GROUPS; group++) begin : g_plant
    localparam int SIZE = CHANNELS - group * 4 < 4 ? CHANNELS - group * 4 : 4;

    always @(negedge clk) begin
      while (word_upsets[group].size() != 0 && word_upsets[group][0].due <= cycle) begin
        automatic upset_t u = word_upsets[group].pop_front();
        `OUTPUT_WORD(group, u.address) = `OUTPUT_WORD(group, u.address) ^ u.flip;
      end
      for (int local_channel = 0; local_channel < SIZE; local_channel++) begin
        if (pointer_flip[group * 4 + local_channel] != '0) begin
          `READ_POINTER(group, local_channel) = `READ_POINTER(group, local_channel) ^
                                               pointer_flip[group * 4 + local_channel];
          pointer_flip[group * 4 + local_channel] = '0;
        end
      end
    end
  end

  // Builder stand-in. It takes the next released trigger when it is idle,
  // then asks for one channel at a time and checks every beat.
  bit  filling = 0;
  bit  just_taken = 0;
  int  channel = 0;
  int  fill_start = 0;
  int  fill_cycles = 0;

  always @(negedge clk) begin
    hit_ready <= '0;
    if (rst_n && filling && !just_taken && $urandom_range(0, 99) >= stall_percent)
      hit_ready <= CHANNELS'(1) << channel;
  end

  // A released trigger that the builder has not taken, as the dispatcher's
  // trigger_valid
  assign trigger_pending = released > taken;

  // The builder asks for its first channel from the cycle after the edge
  // that takes the trigger, as the RTL builder does.
  always @(posedge clk) begin
    trigger_take <= 1'b0;
    just_taken = 0;
    if (!rst_n) begin
      filling = 0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        singles_seen += int'(single_error[c]);
        doubles_seen += int'(double_error[c]);
        tags_seen    += int'(tag_error[c]);
        if (double_error[c] || tag_error[c]) flagged_seen[c]++;
        if (hit_valid[c] && hit_ready[c] && !(filling && c == channel))
          fail($sformatf("channel %0d: beat taken while the builder asks for channel %0d", c, channel));
      end

      if (filling && hit_valid[channel] && hit_ready[channel]) begin
        automatic beat_t got;
        got.event_number = taken;
        got.last   = hit_end[0];
        got.status = hit_word[0][63:60] == TAG_STATUS;
        got.word   = hit_word[0][53:0];
        got.error  = hit_error[0];
        if (hit_word[channel][59:54] != 6'(channel)) fail($sformatf("channel %0d: channel field %0d", channel,
                                                                   hit_word[channel][59:54]));
        if (want[channel].size() == 0) begin
          fail($sformatf("channel %0d event %0d: beat with nothing planned", channel, taken));
        end else begin
          automatic beat_t w = want[channel].pop_front();
          if (got.event_number != w.event_number || got.last != w.last || got.error != w.error ||
              !got.last && (got.status != w.status || got.word != w.word))
            fail($sformatf("channel %0d event %0d: got last %0d status %0d error %0d word %h, want event %0d last %0d status %0d error %0d word %h",
                           channel, taken, got.last, got.status, got.error, got.word, w.event_number, w.last,
                           w.status, w.error, w.word));
        end
        if (got.last) begin
          if (channel == CHANNELS - 1) begin
            filling = 0;
            closed++;
            closed_total++;
            fill_cycles = cycle - fill_start;
          end else begin
            channel++;
          end
        end
      end

      if (!filling && !hold_builder && taken < released && taken == closed) begin
        trigger_take <= 1'b1;
        taken++;
        filling = 1;
        just_taken = 1;
        channel = 0;
        fill_start = cycle + 1;
      end
    end
  end

  // Phases
  task automatic wait_settled(int limit);
    int start = cycle;
    while (closed < released || release_due) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("not settled after %0d cycles: released %0d taken %0d closed %0d", limit, released, taken,
                       closed));
        break;
      end
    end
    repeat (10) @(posedge clk);
  endtask

  task automatic run_events(int count, int hits);
    repeat (count) begin
      while (release_due) @(posedge clk);
      plan_event(hits);
      release_due = 1;
      @(posedge clk);
    end
  endtask

  task automatic check_drained(string phase);
    for (int c = 0; c < CHANNELS; c++) begin
      if (want[c].size() != 0) fail($sformatf("%s: channel %0d has %0d beats never seen", phase, c, want[c].size()));
      if (plan[c].size() != 0) fail($sformatf("%s: channel %0d has %0d words never written", phase, c, plan[c].size()));
      if (waiting[c]) fail($sformatf("%s: channel %0d has words left in its segment", phase, c));
    end
    if (singles_seen != singles_want || doubles_seen != doubles_want || tags_seen != tags_want)
      fail($sformatf("%s: %0d single, %0d double and %0d tag errors seen, %0d, %0d and %0d expected", phase,
                     singles_seen, doubles_seen, tags_seen, singles_want, doubles_want, tags_want));
  endtask

  // Fill time: words of one event (and of the next, when asked) in place
  // before the builder takes its trigger
  int fill_runs = 0;
  int fill_total = 0;
  int fill_most = 0;

  task automatic measure_fill(int trials, int hits, bit next_behind, output int mean, output int most);
    int target;
    fill_runs = 0;
    fill_total = 0;
    fill_most = 0;
    repeat (trials) begin
      wait_settled(20000);
      hold_builder = 1;
      target = closed + 1;
      run_events(next_behind ? 2 : 1, hits);
      while (release_due || taken + (next_behind ? 2 : 1) > released) @(posedge clk);
      for (int c = 0; c < CHANNELS; c++)
        while (ends_written[c] < released) @(posedge clk);
      repeat (8) @(posedge clk);
      hold_builder = 0;
      while (closed < target) @(posedge clk);
      fill_runs++;
      fill_total += fill_cycles;
      if (fill_cycles > fill_most) fill_most = fill_cycles;
    end
    wait_settled(20000);
    mean = fill_total / fill_runs;
    most = fill_most;
  endtask

  // Planted faults of DR53. A double error that turns a hit into an end mark
  // closes the channel early with the error flag, and the rest of its words
  // are skipped as out of step in the next event, which is complete.
  task automatic plant_false_end(int target);
    int number;
    wait_settled(20000);
    hold_builder = 1;
    number = released + 1;
    plan_event(-1);
    // Make sure the target has two hits and damage the first
    begin
      planned_t p;
      beat_t    keep [$];
      while (want[target].size() != 0 && want[target][$].event_number == number) begin
        void'(want[target].pop_back());
        void'(plan[target].pop_back());
      end
      repeat (2) begin
        p = make(number, 2'd1);
        plan[target].push_back(p);
        want[target].push_back(beat_of(p, 0));
      end
      p = make(number, 2'd3);
      plan[target].push_back(p);
      // The damaged hit arrives as an end mark with the error flag, and the
      // second hit and the true end mark are skipped in the next event
      plan[target][plan[target].size() - 3].flip = (72'(1) << 55) | (72'(1) << 7);
      void'(want[target].pop_back());
      void'(want[target].pop_back());
      begin
        beat_t b;
        b.event_number = number;
        b.last = 1;
        b.status = 0;
        b.word = '0;
        b.error = 1;
        want[target].push_back(b);
      end
    end
    doubles_want++;
    tags_want += 2;
    $display("output_buffer_tb: hit of channel %0d in event %0d made an end mark, channel closed flagged, 2 words skipped in event %0d",
             target, number, number + 1);
    release_due = 1;
    @(posedge clk);
    run_events(1, -1);
    hold_builder = 0;
    wait_settled(20000);
  endtask

  // An upset in a read pointer. Bit 0 set while the channel's only word of
  // the event is its end mark and the next event's words are in place moves
  // the reader into the next event: the channel is closed with the error
  // flag, and its end mark is never read. A bit cleared moves the pointer back
  // over words already read, which are skipped as out of step.
  task automatic plant_pointer(int target, bit forward);
    int number;
    bit even_seen = 0;
    wait_settled(20000);

    // An event without hits adds one word to every channel, so it turns the
    // read pointers even when the forward upset would find no candidate
    for (int c = 4; c < CHANNELS; c++) if (!read_pointer[c][0]) even_seen = 1;
    if (forward && !even_seen) begin
      run_events(1, 0);
      wait_settled(20000);
    end

    hold_builder = 1;
    number = released + 1;
    run_events(2, 0);
    while (release_due || released < number + 1) @(posedge clk);
    for (int c = 0; c < CHANNELS; c++)
      while (ends_written[c] < number + 1) @(posedge clk);
    repeat (4) @(posedge clk);
    if (forward) begin
      // A channel whose pointer is even loses its end mark and is flagged.
      // While the builder waits the reader keeps reading the first four
      // channels, and an upset under a read in flight has no single outcome,
      // so those channels are left alone.
      automatic int candidates [$];
      for (int c = 4; c < CHANNELS; c++) if (!read_pointer[c][0]) candidates.push_back(c);
      if (candidates.size() == 0) begin
        fail("no channel with an even read pointer for the forward upset");
      end else begin
        beat_t b;
        target = candidates[$urandom_range(0, candidates.size() - 1)];
        b.event_number = number;
        b.last = 1;
        b.status = 0;
        b.word = '0;
        b.error = 1;
        pointer_flip[target] = 8'd1;
        void'(want[target].pop_front());
        want[target].push_front(b);
        tags_want++;
        pointer_plants++;
        $display("output_buffer_tb: read pointer %0d of channel %0d to %0d before event %0d, channel closed flagged",
                 read_pointer[target], target, read_pointer[target] ^ 8'd1, number);
      end
    end else begin
      // back over words already read, none of them planted with an upset
      logic [7:0] pointer = read_pointer[target];
      int bit_index = -1;
      for (int b = 3; b >= 1; b--) if (pointer[b] && bit_index < 0) bit_index = b;
      if (bit_index >= 0) begin
        pointer_flip[target] = 8'd1 << bit_index;
        tags_want += 1 << bit_index;
        pointer_plants++;
        $display("output_buffer_tb: read pointer %0d of channel %0d to %0d before event %0d, %0d old words skipped",
                 pointer, target, pointer ^ (8'd1 << bit_index), number, 1 << bit_index);
      end else begin
        $display("output_buffer_tb: read pointer %0d of channel %0d has no bit to clear", pointer, target);
      end
    end
    @(posedge clk);
    hold_builder = 0;
    wait_settled(20000);
  endtask

  // Reset in the middle of traffic. The ports are closed while the buffers'
  // and the reader's registered resets are low, and a write in the first
  // cycle that room allows is read back.
  int resets = 0;
  int pointer_plants = 0;

  task automatic reset_in_traffic();
    run_events(6, -1);
    repeat ($urandom_range(20, 200)) @(posedge clk);
    @(negedge clk);
    rst_n = 0;
    @(posedge clk);
    @(posedge clk);
    for (int i = 0; i < 6; i++) begin
      @(posedge clk);
      if (room != '0) fail("room high during reset");
      if (hit_valid != '0) fail("beat during reset");
    end
    for (int c = 0; c < SLOTS; c++) begin
      plan[c].delete();
      want[c].delete();
      ends_written[c] = 0;
      written[c] = 0;
    end
    released = 0;
    taken = 0;
    closed = 0;
    release_due = 0;
    singles_seen = 0;
    doubles_seen = 0;
    tags_seen = 0;
    singles_want = 0;
    doubles_want = 0;
    tags_want = 0;
    @(negedge clk);
    rst_n = 1;
    @(posedge clk);
    if (room != '0) fail("room high in the first cycle after the unit reset, before the buffers' own");
    @(posedge clk);
    if (room != '1) fail("room low once the buffers' reset has ended");
    resets++;
  endtask

  int fill_mean [4];
  int fill_worst [4];

  initial begin
    for (int c = 0; c < SLOTS; c++) begin
      pointer_flip[c] = '0;
      last_damaged[c] = -1000;
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    repeat (4) @(posedge clk);

    // Random traffic with stalls and slow writes, then corrected upsets
    stall_percent = 20;
    write_percent = 70;
    run_events(60, -1);
    wait_settled(200000);
    check_drained("traffic");

    single_percent = 10;
    hits_most = 6;
    run_events(40, -1);
    wait_settled(200000);
    check_drained("single upsets");
    single_percent = 0;
    hits_most = 2;

    // A segment filled to its room limit by one channel
    stall_percent = 0;
    write_percent = 100;
    hold_builder = 1;
    plan_event(0);
    repeat (140) begin
      automatic planned_t p = make(released + 1, 2'd1);
      void'(want[CHANNELS - 1].pop_back());
      void'(plan[CHANNELS - 1].pop_back());
      plan[CHANNELS - 1].push_back(p);
      want[CHANNELS - 1].push_back(beat_of(p, 0));
      p = make(released + 1, 2'd3);
      plan[CHANNELS - 1].push_back(p);
      want[CHANNELS - 1].push_back(beat_of(p, 0));
    end
    release_due = 1;
    repeat (400) @(posedge clk);
    if (room[CHANNELS - 1]) fail("room high with 127 words in the segment");
    hold_builder = 0;
    wait_settled(200000);
    check_drained("full segment");

    // Fill time of an event of 13 hits over the channels
    measure_fill(20, 13, 0, fill_mean[0], fill_worst[0]);
    measure_fill(20, 13, 1, fill_mean[1], fill_worst[1]);
    measure_fill(20, 0, 0, fill_mean[2], fill_worst[2]);
    check_drained("fill time");

    // Planted faults
    for (int i = 0; i < 4; i++) plant_false_end($urandom_range(0, CHANNELS - 1));
    check_drained("false end marks");
    for (int i = 0; i < 4; i++) plant_pointer(0, 1);
    for (int i = 0; i < 4; i++) begin
      automatic int candidates [$];
      for (int c = 4; c < CHANNELS; c++) if (written[c] - last_damaged[c] > 16) candidates.push_back(c);
      if (candidates.size() != 0) plant_pointer(candidates[$urandom_range(0, candidates.size() - 1)], 0);
    end
    check_drained("pointer upsets");

    // Resets in traffic, then traffic again
    stall_percent = 20;
    write_percent = 70;
    repeat (3) begin
      reset_in_traffic();
      run_events(10, -1);
      wait_settled(200000);
      check_drained("after reset");
    end

    $display("output_buffer_tb: %0d channels, %0d events closed, %0d resets, %0d pointer upsets", CHANNELS,
             closed_total, resets, pointer_plants);
    $display("output_buffer_tb: fill of 13 hits with the words in place: mean %0d, worst %0d cycles",
             fill_mean[0], fill_worst[0]);
    $display("output_buffer_tb: fill of 13 hits with the next event's words behind: mean %0d, worst %0d cycles",
             fill_mean[1], fill_worst[1]);
    $display("output_buffer_tb: fill of end marks only: mean %0d, worst %0d cycles", fill_mean[2], fill_worst[2]);
    begin
      automatic string text = "";
      for (int c = 0; c < CHANNELS; c++) if (flagged_seen[c] != 0) text = {text, $sformatf(" %0d:%0d", c, flagged_seen[c])};
      $display("output_buffer_tb: words flagged by channel (channel:count)%s", text);
    end
    if (errors != 0) $display("FAIL output_buffer_tb: %0d errors", errors);
    else             $display("PASS output_buffer_tb");
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL output_buffer_tb: timeout");
    $finish;
  end

endmodule
