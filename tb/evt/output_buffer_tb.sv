// Output buffer of one lookup group against a cycle reference of its reader
`ifndef OUTPUT_WORD
`define OUTPUT_WORD(address) dut.ram.memory[address]
`endif

module output_buffer_tb #(
  parameter int CHANNELS      = 4,
  parameter int FIRST_CHANNEL = 4
);
  import bergamot_pkg::*;

  localparam int HELD_MOST = 127;
  localparam int ROOM_MOST = 126;
  localparam int LATENCY   = 3;
  localparam int ROWS      = 512;
  // Every per-channel array has four entries, because version 5.046 of the
  // simulator loses pushes to a queue in an unpacked array of three
  localparam int SLOTS     = 4;

  logic clk = 0;
  logic rst_n = 0;

  initial forever #5.555 clk = ~clk;

  logic                      write_valid = 0;
  logic [1:0]                write_channel = '0;
  logic [1:0]                write_kind = '0;
  logic [53:0]               write_word = '0;
  logic [CHANNELS-1:0]       room;
  logic [CHANNELS-1:0]       hit_valid;
  logic [CHANNELS-1:0][63:0] hit_word;
  logic [CHANNELS-1:0]       hit_end;
  logic [CHANNELS-1:0]       hit_error;
  logic [CHANNELS-1:0]       hit_ready = '1;
  logic [CHANNELS-1:0]       single_error;
  logic [CHANNELS-1:0]       double_error;

  output_buffer #(.CHANNELS(CHANNELS), .FIRST_CHANNEL(FIRST_CHANNEL)) dut (.*);

  int errors = 0;
  int cycle = 0;

  task automatic fail(string message);
    if (errors < 30) $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // A word as written, with the upset planted in its stored copy
  typedef struct {
    logic [1:0]  kind;
    logic [53:0] word;
    int          upset;
    logic [62:0] flip;
  } stored_t;

  function automatic stored_t make(logic [1:0] kind);
    stored_t s;
    s.kind  = kind;
    s.word  = kind == 2'd3 ? '0 : 54'({$urandom, $urandom});
    s.upset = 0;
    s.flip  = '0;
    return s;
  endfunction

  // Words written and not yet handed over, oldest first, and the counts
  // behind the segment's fill (a word leaves the segment at its read)
  stored_t segment [SLOTS][$];
  int      written [SLOTS];
  int      reads [SLOTS];
  int      delivered [SLOTS];
  int      held_most [SLOTS];

  // Stimulus settings, changed by the phases
  int take_percent = 100;
  int entry_most = 12;
  int write_percent = 100;
  int plant_percent = 0;
  bit reset_request = 0;
  bit write_in_reset = 0;

  // Planned words of each channel: per event an optional status word, hits
  // and an end mark
  stored_t plan [SLOTS][$];

  task automatic plan_event(int channel, int hits_most);
    if ($urandom_range(0, 3) == 0) plan[channel].push_back(make(2'd2));
    repeat ($urandom_range(0, hits_most)) plan[channel].push_back(make(2'd1));
    plan[channel].push_back(make(2'd3));
  endtask

  task automatic plan_events(int count, int hits_most);
    for (int c = 0; c < CHANNELS; c++) repeat (count) plan_event(c, hits_most);
  endtask

  // Lookup stand-in. A channel takes an entry in a cycle with room high and
  // no entry of its own inside, writes its word 1 to entry_most cycles later
  // and can take the next entry in the cycle after the write. The group
  // writes one word a cycle.
  bit entry_busy [SLOTS];
  int entry_due [SLOTS];
  int entry_free_from [SLOTS];
  int next_writer = 0;

  // Builder stand-in. A holding register is free, or is emptied, in a cycle
  // with hit_ready. The builder drains one channel up to its end mark, then
  // the next channel.
  bit      held [SLOTS];
  stored_t held_word [SLOTS];
  bit      take [SLOTS];
  int      builder_channel = 0;
  int      events_drained = 0;

  // Reference reads by cycle. A read keeps its channel out for LATENCY cycles.
  int expected_read [int];
  int held_now [SLOTS];
  int singles_planted [SLOTS];
  int doubles_planted [SLOTS];
  int room_checks = 0;
  int deliveries = 0;
  int reset_cycles = 0;
  int resets = 0;
  int first_writes_after_reset = 0;

  function automatic bit in_flight(int channel, int now);
    for (int back = 1; back <= LATENCY; back++)
      if (expected_read.exists(now - back) && expected_read[now - back] == channel) return 1'b1;
    return 1'b0;
  endfunction

  // Row of the RAM that holds {kind, word}, -1 if none and -2 if several
  function automatic int row_of(logic [55:0] data);
    int found = -1;
    for (int r = 0; r < ROWS; r++) begin
      logic [62:0] row = `OUTPUT_WORD(r);
      if (row[55:0] == data) begin
        if (found >= 0) return -2;
        found = r;
      end
    end
    return found;
  endfunction

  // An upset in a waiting word. The head of the segment may be read at this
  // edge and a word written at this edge is not in the RAM yet, so both are
  // left alone, and so are end marks, which all look alike.
  task automatic plant(int channel, bit just_written);
    int          index;
    int          row;
    int          first_bit;
    logic [62:0] flip;
    if (segment[channel].size() < 2 + just_written) return;
    index = $urandom_range(1, segment[channel].size() - 1 - just_written);
    if (segment[channel][index].kind == 2'd3 || segment[channel][index].upset != 0) return;
    row = row_of({segment[channel][index].kind, segment[channel][index].word});
    if (row < 0) begin
      fail($sformatf("channel %0d word %h not found once in the RAM (%0d)", channel,
                     segment[channel][index].word, row));
      return;
    end
    flip = '0;
    if ($urandom_range(0, 2) != 0) begin
      flip[$urandom_range(0, 62)] = 1'b1;
      segment[channel][index].upset = 1;
      singles_planted[channel]++;
    end else begin
      // the kind stays, so a damaged word keeps its place in the stream
      first_bit = $urandom_range(0, 53);
      flip[first_bit] = 1'b1;
      flip[$urandom_range(0, 1) == 0 ? $urandom_range(56, 62) : (first_bit + $urandom_range(1, 53)) % 54] = 1'b1;
      segment[channel][index].upset = 2;
      doubles_planted[channel]++;
    end
    segment[channel][index].flip = flip;
    `OUTPUT_WORD(row) = `OUTPUT_WORD(row) ^ flip;
  endtask

  task automatic take_word(int channel);
    held[channel] = 1'b0;
    if (held_word[channel].kind == 2'd3) begin
      builder_channel = (builder_channel + 1) % CHANNELS;
      if (builder_channel == 0) events_drained++;
    end
  endtask

  task automatic check_delivery(int channel);
    stored_t     s;
    logic [55:0] stored;
    int          number = delivered[channel];
    if (segment[channel].size() == 0) begin
      fail($sformatf("channel %0d: word with none written", channel));
      return;
    end
    s      = segment[channel].pop_front();
    stored = {s.kind, s.word} ^ s.flip[55:0];
    delivered[channel]++;
    if (hit_end[channel] != (s.kind == 2'd3))
      fail($sformatf("channel %0d word %0d: end %b for kind %0d", channel, number, hit_end[channel], s.kind));
    if (hit_error[channel] != (s.upset == 2) || double_error[channel] != (s.upset == 2) ||
        single_error[channel] != (s.upset == 1))
      fail($sformatf("channel %0d word %0d: error %b, single %b, double %b with %0d upsets", channel, number,
                     hit_error[channel], single_error[channel], double_error[channel], s.upset));
    if (hit_word[channel] != {s.kind == 2'd2 ? TAG_STATUS : TAG_HIT, 6'(FIRST_CHANNEL + channel),
                              s.upset == 2 ? stored[53:0] : s.word})
      fail($sformatf("channel %0d word %0d: %h, expected kind %0d %h with %0d upsets", channel, number,
                     hit_word[channel], s.kind, s.word, s.upset));
    if (held[channel] && !take[channel]) fail($sformatf("channel %0d: word reached a full holding register", channel));
    if (held[channel] && take[channel]) take_word(channel);
    held[channel]      = 1'b1;
    held_word[channel] = s;
    take[channel]      = 1'b0;
  endtask

  // Everything empties with the reset, the builder's registers too
  task automatic clear();
    for (int c = 0; c < CHANNELS; c++) begin
      segment[c].delete();
      plan[c].delete();
      written[c]         = 0;
      reads[c]           = 0;
      held_now[c]        = 0;
      held[c]            = 1'b0;
      take[c]            = 1'b0;
      entry_busy[c]      = 1'b0;
      entry_free_from[c] = 0;
    end
    expected_read.delete();
    builder_channel = 0;
  endtask

  always @(posedge clk) begin
    int chosen;
    bit written_now [SLOTS];
    cycle++;

    if (!rst_n) begin
      // A word may still come out in the first cycle of the reset
      reset_cycles++;
      if (reset_cycles > 1 && hit_valid != '0) fail($sformatf("hit_valid %b in reset", hit_valid));
      if (reset_cycles == 1) resets++;
      clear();
      hit_ready <= '1;

      // A write in reset is not stored. The first cycle after the reset
      // writes channel 0's end mark, which opens the next event.
      if (reset_request) begin
        write_valid   <= write_in_reset;
        write_channel <= 2'($urandom_range(0, CHANNELS - 1));
        write_kind    <= 2'd1;
        write_word    <= 54'({$urandom, $urandom});
      end else begin
        write_valid   <= 1'b1;
        write_channel <= 2'd0;
        write_kind    <= 2'd3;
        write_word    <= '0;
        entry_busy[0] = 1'b1;
        entry_due[0]  = 1 << 30;
        for (int c = 1; c < CHANNELS; c++) plan[c].push_back(make(2'd3));
        plan_events(3, 4);
        first_writes_after_reset++;
      end
    end else begin
      reset_cycles = 0;

      // Room in the cycle just ended against the words held in it
      for (int c = 0; c < CHANNELS; c++) begin
        room_checks++;
        if (room[c] != (held_now[c] <= ROOM_MOST))
          fail($sformatf("channel %0d: room %b with %0d words held", c, room[c], held_now[c]));
      end

      // Words out against the reference read LATENCY cycles ago
      for (int c = 0; c < CHANNELS; c++) begin
        automatic bit want = expected_read.exists(cycle - LATENCY) && expected_read[cycle - LATENCY] == c;
        if (hit_valid[c] && !want)
          fail($sformatf("channel %0d: word out, the reference has no read at cycle %0d", c, cycle - LATENCY));
        if (!hit_valid[c] && want)
          fail($sformatf("channel %0d: no word, the reference has a read at cycle %0d", c, cycle - LATENCY));
        if (!hit_valid[c] && (single_error[c] || double_error[c]))
          fail($sformatf("channel %0d: error pulse without a word", c));
        if (hit_valid[c]) begin
          deliveries++;
          check_delivery(c);
        end
      end
      for (int c = 0; c < CHANNELS; c++) if (held[c] && take[c]) take_word(c);

      // Write in the cycle just ended
      for (int c = 0; c < CHANNELS; c++) written_now[c] = 1'b0;
      if (write_valid) begin
        stored_t s;
        s.kind  = write_kind;
        s.word  = write_word;
        s.upset = 0;
        s.flip  = '0;
        segment[write_channel].push_back(s);
        written[write_channel]++;
        written_now[write_channel]      = 1'b1;
        entry_busy[write_channel]       = 1'b0;
        entry_free_from[write_channel] = cycle + 1;
      end

      // Reference read in the cycle just ended
      chosen = -1;
      for (int c = CHANNELS - 1; c >= 0; c--)
        if (hit_ready[c] && written[c] - written_now[c] - reads[c] > 0 && !in_flight(c, cycle)) chosen = c;
      if (chosen >= 0) begin
        expected_read[cycle] = chosen;
        reads[chosen]++;
      end
      if (expected_read.exists(cycle - 2 * LATENCY)) expected_read.delete(cycle - 2 * LATENCY);
      for (int c = 0; c < CHANNELS; c++) begin
        held_now[c] = written[c] - reads[c];
        if (held_now[c] > held_most[c]) held_most[c] = held_now[c];
        if (held_now[c] > HELD_MOST) fail($sformatf("channel %0d: %0d words held", c, held_now[c]));
      end

      if (plant_percent > 0 && $urandom_range(0, 99) < plant_percent) begin
        automatic int channel = $urandom_range(0, CHANNELS - 1);
        plant(channel, written_now[channel]);
      end

      // Entries taken in the cycle just ended, written from this cycle on
      for (int c = 0; c < CHANNELS; c++)
        if (!entry_busy[c] && cycle >= entry_free_from[c] && room[c] && plan[c].size() > 0 &&
            $urandom_range(0, 99) < write_percent) begin
          entry_busy[c] = 1'b1;
          entry_due[c]  = cycle - 1 + $urandom_range(1, entry_most);
        end

      write_valid <= 1'b0;
      for (int i = 0; i < CHANNELS; i++) begin
        automatic int c = (next_writer + i) % CHANNELS;
        if (entry_busy[c] && entry_due[c] <= cycle) begin
          automatic stored_t s = plan[c].pop_front();
          write_valid   <= 1'b1;
          write_channel <= 2'(c);
          write_kind    <= s.kind;
          write_word    <= s.word;
          entry_due[c]  = 1 << 30;
          next_writer   = c + 1;
          break;
        end
      end

      // Takes in the next cycle, only from the channel being drained
      for (int c = 0; c < CHANNELS; c++) begin
        take[c]      = held[c] && c == builder_channel && $urandom_range(0, 99) < take_percent;
        hit_ready[c] <= !held[c] || take[c];
      end
    end

    rst_n <= !reset_request;
  end

  task automatic run_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    int limit = 0;
    take_percent = 100;
    while (limit < 20000) begin
      bit empty = 1;
      for (int c = 0; c < CHANNELS; c++)
        if (plan[c].size() != 0 || segment[c].size() != 0 || entry_busy[c] || held[c]) empty = 0;
      if (empty) break;
      @(posedge clk);
      limit++;
    end
    if (limit == 20000) fail("buffer not drained");
  endtask

  task automatic reset_for(int count, bit write);
    write_in_reset = write;
    reset_request  = 1;
    run_cycles(count);
    reset_request  = 0;
    run_cycles(2);
  endtask

  initial begin
    run_cycles(4);

    // Lone words, builder always ready
    write_percent = 3;
    plan_events(10, 3);
    drain();

    // Full segments: the builder stops, entries follow each other at once
    take_percent  = 0;
    entry_most    = 1;
    write_percent = 100;
    plan_events(40, 6);
    run_cycles(2000);
    for (int c = 0; c < CHANNELS; c++)
      if (held_now[c] != HELD_MOST)
        fail($sformatf("channel %0d holds %0d words with the builder stopped", c, held_now[c]));
    drain();

    // Random traffic, later with planted upsets and resets in the middle
    entry_most = 12;
    for (int phase = 0; phase < 12; phase++) begin
      take_percent  = phase % 3 == 0 ? 100 : phase % 3 == 1 ? 40 : 3;
      write_percent = $urandom_range(10, 100);
      plant_percent = phase < 4 ? 0 : 2;
      plan_events(60, 6);
      run_cycles(1500);
      if (phase % 4 == 3) reset_for($urandom_range(1, 6), phase % 8 == 7);
      run_cycles(1500);
    end
    plant_percent = 0;
    drain();

    for (int c = 0; c < CHANNELS; c++)
      if (held_most[c] != HELD_MOST) fail($sformatf("channel %0d never held %0d words", c, HELD_MOST));
    if (first_writes_after_reset != resets) fail("a reset without a write right after it");

    $display("output_buffer_tb: %0d channels, %0d words out, %0d events drained, %0d room checks, %0d resets",
             CHANNELS, deliveries, events_drained, room_checks, resets);
    for (int c = 0; c < CHANNELS; c++)
      $display("output_buffer_tb: channel %0d, %0d words, %0d single and %0d double upsets planted", c,
               delivered[c], singles_planted[c], doubles_planted[c]);
    if (errors != 0) begin
      $display("FAIL output_buffer_tb: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS output_buffer_tb");
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL output_buffer_tb: timeout");
    $fatal(1);
  end

endmodule
