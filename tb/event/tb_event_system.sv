// Event builder, ring and SDRAM controller against the SDRAM model

// The testbench is procedural: it updates its own state with blocking
// assignments, initializes at declaration and drives the design with
// non-blocking assignments from initial blocks.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off INITIALDLY */

module tb_event_system #(
  parameter int RING_BITS = 25,
  parameter int FAULT     = 0
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHANNELS  = 32;
  localparam real PERIOD    = 100.0 / 9.0;
  // Assumed board figures: FPGA output plus trace, and trace plus input buffer
  localparam real BOARD_OUT = 4.0;
  localparam real BOARD_IN  = 1.5;

  // Planted faults: 1 shortens tRCD to one cycle, 2 captures reads one cycle early
  localparam int T_RCD          = FAULT == 1 ? 1 : 2;
  localparam int CAPTURE_CYCLES = FAULT == 2 ? 3 : 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // Design under test
  logic                          trigger_valid = 1'b0;
  logic [31:0]                   trigger_stamp = '0;
  logic [7:0]                    trigger_epoch = '0;
  logic [3:0]                    trigger_flags = '0;
  logic [11:0]                   trigger_lost = '0;
  logic                          trigger_ready;
  logic [CHANNELS-1:0]           hit_valid = '0;
  logic [CHANNELS-1:0][63:0]     hit_word = '0;
  logic [CHANNELS-1:0]           hit_end = '0;
  logic [CHANNELS-1:0]           hit_error = '0;
  logic [CHANNELS-1:0]           hit_ready;

  logic        ring_write_valid, ring_write_ready, ring_write_idle, ring_commit;
  logic [63:0] ring_write_word;
  logic [25:0] ring_free_bytes;
  logic [31:0] dropped_events;
  logic [15:0] buffer_corrected, buffer_uncorrectable;

  logic [31:0] write_offset;
  logic        ack_valid = 1'b0;
  logic [31:0] ack_offset = '0;
  logic        read_request_valid = 1'b0;
  logic [31:0] read_request_offset = '0;
  logic [8:0]  read_request_words = '0;
  logic        read_request_ready;
  logic        read_valid, read_last;
  logic [63:0] read_word;
  logic        sdram_ready;
  logic [31:0] acked_offset, send_offset;
  logic [15:0] ack_refused_count, read_range_errors;

  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dq_oe;
  logic [1:0]  sdram_ba, sdram_dqm;
  logic [12:0] sdram_a;
  logic [15:0] sdram_dq_out, sdram_dq_in;

  event_builder #(.NUM_CHANNELS(CHANNELS)) builder (
    .clk, .rst_n,
    .trigger_valid, .trigger_stamp, .trigger_epoch, .trigger_flags, .trigger_lost, .trigger_ready,
    .hit_valid, .hit_word, .hit_end, .hit_error, .hit_ready,
    .ring_write_valid, .ring_write_ready, .ring_write_word, .ring_write_idle, .ring_commit, .ring_free_bytes,
    .dropped_events, .buffer_corrected, .buffer_uncorrectable
  );

  event_ring #(
    .RING_BITS      (RING_BITS),
    .T_RCD          (T_RCD),
    .CAPTURE_CYCLES (CAPTURE_CYCLES)
  ) ring (
    .clk, .rst_n,
    .write_valid (ring_write_valid), .write_ready (ring_write_ready), .write_word (ring_write_word),
    .write_idle (ring_write_idle), .commit (ring_commit), .free_bytes (ring_free_bytes),
    .write_offset, .ack_valid, .ack_offset,
    .read_request_valid, .read_request_offset, .read_request_words, .read_request_ready,
    .read_valid, .read_word, .read_last,
    .sdram_ready, .acked_offset, .send_offset, .ack_refused_count, .read_range_errors,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in
  );

  // Board
  logic        chip_clk, chip_cke, chip_cs_n, chip_ras_n, chip_cas_n, chip_we_n, chip_dq_oe;
  logic [1:0]  chip_ba, chip_dqm;
  logic [12:0] chip_a;
  logic [15:0] chip_dq_in, chip_dq_out;
  logic        chip_dq_driven;
  logic [15:0] pin_dq;

  assign #(BOARD_OUT) chip_clk   = sdram_clk;
  assign #(BOARD_OUT) chip_cke   = sdram_cke;
  assign #(BOARD_OUT) chip_cs_n  = sdram_cs_n;
  assign #(BOARD_OUT) chip_ras_n = sdram_ras_n;
  assign #(BOARD_OUT) chip_cas_n = sdram_cas_n;
  assign #(BOARD_OUT) chip_we_n  = sdram_we_n;
  assign #(BOARD_OUT) chip_ba    = sdram_ba;
  assign #(BOARD_OUT) chip_a     = sdram_a;
  assign #(BOARD_OUT) chip_dqm   = sdram_dqm;
  assign #(BOARD_OUT) chip_dq_in = sdram_dq_out;
  assign #(BOARD_OUT) chip_dq_oe = sdram_dq_oe;

  // An undriven bus reads as a pattern that no test word uses
  assign pin_dq = chip_dq_driven ? chip_dq_out : 16'h3C3C;
  assign #(BOARD_IN) sdram_dq_in = pin_dq;

  sdram_model sdram (
    .clk (chip_clk), .cke (chip_cke), .cs_n (chip_cs_n), .ras_n (chip_ras_n), .cas_n (chip_cas_n),
    .we_n (chip_we_n), .ba (chip_ba), .a (chip_a), .dqm (chip_dqm),
    .dq_in (chip_dq_in), .dq_in_driven (chip_dq_oe), .dq_out (chip_dq_out), .dq_driven (chip_dq_driven)
  );

  // Test settings
  string test_name;
  int    errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string what);
    $display("FAIL %0t: %s", $time, what);
    errors++;
    if (errors > 20) $fatal(1, "tb_event_system: too many errors");
  endtask

  // Back end: expected events and the streams that carry them
  typedef struct packed {
    logic        last;
    logic        error;
    logic [63:0] word;
  } beat_t;

  typedef struct packed {
    logic [31:0] stamp;
    logic [7:0]  epoch;
    logic [3:0]  flags;
  } trigger_t;

  beat_t       lanes [CHANNELS][$];
  trigger_t    trigger_queue [$];
  logic [63:0] expected_header [$];
  int          expected_start [$];
  logic [63:0] expected_words [$];
  int          generated = 0;
  int          spoiled = 0;
  bit          bad_crc_expected [int];
  int          gap_percent = 0;

  // A spoiled event has one beat, a word or an end mark, that a back end
  // hands over with its uncorrectable flag set
  task automatic make_event(int hits, int status_percent, bit spoil = 1'b0);
    int          per_channel [CHANNELS];
    bit          flagged [CHANNELS];
    trigger_t    trigger;
    int          total = 0;
    bit          any_status = 1'b0;
    logic [3:0]  flags;

    for (int c = 0; c < CHANNELS; c++) begin
      per_channel[c] = 0;
      flagged[c]     = $urandom_range(99) < status_percent;
    end
    for (int h = 0; h < hits; h++) begin
      logic [4:0] channel = 5'($urandom_range(CHANNELS - 1));
      per_channel[channel]++;
    end

    trigger.stamp = $urandom;
    trigger.epoch = 8'($urandom);
    trigger.flags = 4'($urandom) & 4'b0011;
    trigger_queue.push_back(trigger);
    expected_start.push_back(expected_words.size());

    for (int c = 0; c < CHANNELS; c++) begin
      if (flagged[c]) begin
        logic [63:0] status = {4'h5, 6'(c), 3'($urandom), 51'h0};
        lanes[c].push_back({2'b00, status});
        if (total < 255) expected_words.push_back(status);
        total++;
        any_status = 1'b1;
      end
      for (int h = 0; h < per_channel[c]; h++) begin
        logic [63:0] hit = {4'h1, 6'(c), 22'($urandom), $urandom};
        lanes[c].push_back({2'b00, hit});
        if (total < 255) expected_words.push_back(hit);
        total++;
      end
      lanes[c].push_back({2'b10, 64'($urandom)});
    end

    if (spoil) begin
      logic [4:0] channel = 5'($urandom_range(CHANNELS - 1));
      int         beat = lanes[channel].size() - 1 - (flagged[channel] ? 1 : 0) - per_channel[channel];
      beat += $urandom_range(per_channel[channel] + (flagged[channel] ? 1 : 0));
      lanes[channel][beat].error = 1'b1;
      bad_crc_expected[generated] = 1'b1;
      spoiled++;
    end

    flags = {trigger.flags[0] | trigger.flags[1], any_status, total > 255, 1'b0};
    expected_header.push_back({4'hA, flags, 8'(total > 255 ? 255 : total), 8'h00, trigger.epoch, trigger.stamp});
    generated++;
  endtask

  // Stream drivers, with optional gaps between beats
  longint trigger_wait = 0, longest_trigger_wait = 0;

  always @(posedge clk) begin
    if (trigger_valid && trigger_ready) begin
      void'(trigger_queue.pop_front());
      trigger_wait = 0;
    end else if (trigger_valid) begin
      trigger_wait++;
      if (trigger_wait > longest_trigger_wait) longest_trigger_wait = trigger_wait;
    end
    if (trigger_queue.size() != 0) begin
      trigger_valid <= 1'b1;
      trigger_stamp <= trigger_queue[0].stamp;
      trigger_epoch <= trigger_queue[0].epoch;
      trigger_flags <= trigger_queue[0].flags;
    end else begin
      trigger_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      bit shown;
      shown = hit_valid[c];
      if (hit_valid[c] && hit_ready[c]) begin
        void'(lanes[c].pop_front());
        shown = 1'b0;
      end
      if (lanes[c].size() != 0 && (shown || $urandom_range(99) >= gap_percent)) hit_valid[c] <= 1'b1;
      else                                                                        hit_valid[c] <= 1'b0;
    end
  end

  // The builder reads the beat from element 0 of the word and flags, so every
  // element carries the head of the lane that it asks for
  always @(negedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (hit_ready[c] && lanes[c].size() != 0) begin
        hit_word  <= {CHANNELS{lanes[c][0].word}};
        hit_end   <= {CHANNELS{lanes[c][0].last}};
        hit_error <= {CHANNELS{lanes[c][0].error}};
      end
    end
  end

  // Readout: sequential reads that parse and check every event, replays of
  // earlier offsets compared with the first read, and acknowledges.
  typedef struct packed {
    logic [31:0] offset;
    logic [8:0]  words;
    logic        replay;
    logic        probe;
  } request_t;

  request_t    outstanding [$];
  logic [63:0] first_read [longint];
  longint      read_next = 0;
  longint      read_done = 0;
  longint      ack_target = 0;
  int          request_words = 64;
  int          replay_percent = 0;
  bit          replay_any = 1'b0;
  bit          probe_any = 1'b0;
  bit          probe_pending = 1'b0;
  int          expected_range_errors = 0;
  logic [31:0] last_request_end = '0;
  bit          acks_enabled = 1'b1;
  longint      ack_lag_bytes = 0;
  real         read_limit_mbps = 0.0;
  real         read_tokens = 0.0;
  int          returned = 0;

  longint      read_bytes = 0, write_bytes = 0, replay_bytes = 0;

  // Replays stay above any acknowledge that may land before they are taken
  function automatic longint replay_floor();
    longint floor = longint'(acked_offset);
    if (ack_target - ack_lag_bytes > floor) floor = ack_target - ack_lag_bytes;
    return floor;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      read_request_valid <= 1'b0;
    end else if (read_request_valid && read_request_ready) begin
      outstanding.push_back({read_request_offset, read_request_words, replay_any, probe_any});
      last_request_end = read_request_offset + {20'h0, read_request_words, 3'b000};
      read_request_valid <= 1'b0;
    end else if (!read_request_valid && sdram_ready && outstanding.size() < 2) begin
      longint available;
      int     words;
      available = longint'(write_offset) - read_next;
      probe_any <= 1'b0;
      if (probe_pending) begin
        // One word past the write offset, which the ring must count
        read_request_valid  <= 1'b1;
        read_request_offset <= write_offset;
        read_request_words  <= 9'd1;
        replay_any          <= 1'b0;
        probe_any           <= 1'b1;
        probe_pending        = 1'b0;
      end else if (read_limit_mbps > 0.0 && read_tokens < 8.0 * request_words) begin
        // wait for tokens
      end else if (replay_percent > 0 && $urandom_range(99) < replay_percent && read_done - replay_floor() >= 8) begin
        int     span;
        longint start;
        span  = int'((read_done - replay_floor()) / 8);
        start = replay_floor() + 8 * longint'($urandom_range(span - 1));
        words = int'((read_done - start) / 8);
        if (words > request_words) words = request_words;
        read_request_valid  <= 1'b1;
        read_request_offset <= 32'(start);
        read_request_words  <= 9'(words);
        replay_any          <= 1'b1;
        if (read_limit_mbps > 0.0) read_tokens -= 8.0 * words;
      end else if (available >= 8) begin
        words = available / 8 > longint'(request_words) ? request_words : int'(available / 8);
        read_request_valid  <= 1'b1;
        read_request_offset <= 32'(read_next);
        read_request_words  <= 9'(words);
        replay_any          <= 1'b0;
        read_next           = read_next + 8 * words;
        if (read_limit_mbps > 0.0) read_tokens -= 8.0 * words;
      end
    end
    if (read_limit_mbps > 0.0 && read_tokens < 16384.0) read_tokens += read_limit_mbps * PERIOD * 1.0e-3;
  end

  // Event parser
  longint      parse_offset = 0;
  int          parse_count = 0;
  logic [63:0] parse_words [$];
  longint      last_trigger = -1;
  int          received = 0;
  int          dropped_seen = 0;
  int          drop_reports = 0;
  int          unreported = 0;

  function automatic logic [31:0] reference_crc(logic [63:0] words[$], logic [31:0] trailer_high);
    logic [31:0] state = 32'hFFFFFFFF;
    logic [7:0]  bytes [$];
    foreach (words[i]) for (int b = 7; b >= 0; b--) bytes.push_back(words[i][8*b +: 8]);
    for (int b = 3; b >= 0; b--) bytes.push_back(trailer_high[8*b +: 8]);
    state = {<<{state}};
    foreach (bytes[i]) begin
      logic [7:0] reflected = {<<{bytes[i]}};
      state ^= {reflected, 24'h0};
      for (int k = 0; k < 8; k++) state = state[31] ? (state << 1) ^ 32'h04C11DB7 : state << 1;
    end
    return ~{<<{state}};
  endfunction

  task automatic check_event(logic [63:0] words[$]);
    logic [63:0] header  = words[0];
    logic [63:0] trailer = words[words.size() - 1];
    logic [63:0] body [$];
    logic [63:0] covered [$];
    longint      number;
    int          skipped;
    int          reported;
    int          start;

    for (int i = 1; i < words.size() - 1; i++) body.push_back(words[i]);
    for (int i = 0; i < words.size() - 1; i++) covered.push_back(words[i]);
    if (trailer[63:60] != 4'hE) begin
      fail($sformatf("trailer tag %h at offset %0d", trailer[63:60], parse_offset));
      return;
    end
    if (trailer[43:32] != '0) fail("trailer bits 43:32 not zero");
    skipped = int'(16'(trailer[59:44] - 16'(last_trigger + 1)));
    number  = last_trigger + 1 + longint'(skipped);

    // a header reports up to 255 missing events, the rest go to the next
    unreported += skipped;
    reported    = unreported > 255 ? 255 : unreported;
    unreported -= reported;

    // A double upset in the buffer must show as a CRC error, never pass silently
    if (bad_crc_expected.exists(int'(number))) begin
      if (trailer[31:0] == reference_crc(covered, trailer[63:32]))
        fail($sformatf("trigger %0d: uncorrectable buffer error not flagged by the CRC", number));
      dropped_seen += skipped;
      last_trigger  = number;
      received++;
      return;
    end
    if (trailer[31:0] != reference_crc(covered, trailer[63:32]))
      fail($sformatf("CRC mismatch at offset %0d", parse_offset));
    if (header[47:40] != 8'(reported))
      fail($sformatf("trigger %0d: dropped count %0d, %0d expected", number, header[47:40], reported));
    if (skipped != 0) drop_reports++;
    dropped_seen += skipped;
    last_trigger  = number;

    if (number >= longint'(generated)) begin
      fail($sformatf("trigger number %0d never generated", number));
      return;
    end
    if ({header[63:48], header[39:0]} != {expected_header[number][63:48], expected_header[number][39:0]})
      fail($sformatf("trigger %0d: header %h, expected %h", number, header, expected_header[number]));
    start = expected_start[number];
    for (int i = 0; i < body.size(); i++)
      if (body[i] != expected_words[start + i]) begin
        fail($sformatf("trigger %0d word %0d: %h, expected %h", number, i, body[i], expected_words[start + i]));
        break;
      end
    received++;
  endtask

  task automatic parse(logic [63:0] word);
    if (parse_words.size() == 0) begin
      if (word[63:60] != 4'hA) begin
        fail($sformatf("expected a header at offset %0d, got %h", parse_offset, word));
        return;
      end
      parse_count = int'(word[55:48]);
    end
    parse_words.push_back(word);
    if (parse_words.size() == parse_count + 2) begin
      check_event(parse_words);
      parse_offset += 8 * parse_words.size();
      parse_words   = '{};
      ack_target    = parse_offset;
    end
  endtask

  // Read data
  always @(posedge clk) begin
    if (read_valid) begin
      request_t head;
      longint   offset;
      if (outstanding.size() == 0) begin
        fail("read data with no request");
      end else begin
        head   = outstanding[0];
        offset = longint'(head.offset) + 8 * returned;
        if (head.probe) begin
          // contents are not defined
        end else if (head.replay) begin
          replay_bytes += 8;
          if (!first_read.exists(offset)) fail($sformatf("replay of offset %0d never read", offset));
          else if (first_read[offset] != read_word)
            fail($sformatf("replay at %0d: %h, first read %h", offset, read_word, first_read[offset]));
        end else begin
          first_read[offset] = read_word;
          read_done          = offset + 8;
          parse(read_word);
        end
        returned++;
        if (read_last != (returned == int'(head.words))) fail("read_last misplaced");
        if (returned == int'(head.words)) begin
          void'(outstanding.pop_front());
          returned = 0;
        end
      end
      read_bytes += 8;
    end
    if (ring_write_valid && ring_write_ready) write_bytes += 8;
  end

  // Acknowledges trail the parser by ack_lag_bytes and never pass the start
  // of a replay, which would let the builder overwrite what it reads.
  always @(posedge clk) begin
    longint target;
    target = ack_target - ack_lag_bytes;
    if (read_request_valid && replay_any && longint'(read_request_offset) < target) target = longint'(read_request_offset);
    foreach (outstanding[i])
      if (outstanding[i].replay && longint'(outstanding[i].offset) < target) target = longint'(outstanding[i].offset);
    ack_valid <= 1'b0;
    if (acks_enabled && target > longint'(acked_offset) && !ack_valid) begin
      ack_valid  <= 1'b1;
      ack_offset <= 32'(target);
    end
    // Forget first reads that can no longer be replayed
    if (first_read.size() > 65536) begin
      longint oldest;
      void'(first_read.first(oldest));
      while (oldest < longint'(acked_offset) && first_read.size() > 1024) begin
        first_read.delete(oldest);
        void'(first_read.first(oldest));
      end
    end
  end

  // Free space is registered in the ring. Where the builder uses it, it must
  // match the current write pointer and the acknowledge of one cycle before.
  logic [31:0] acked_before = '0;

  always @(posedge clk) begin
    acked_before <= acked_offset;
    if (rst_n && sdram_ready && builder.room_check) begin
      logic [31:0] used;
      used = ring.pointers.write_pointer - acked_before;
      if (ring_free_bytes != 26'((33'd1 << RING_BITS) - 33'(used)))
        fail($sformatf("free space %0d, expected %0d", ring_free_bytes, (33'd1 << RING_BITS) - 33'(used)));
    end
  end

  // Upsets in the event buffer: a word is flipped in the cycle after it is
  // written, before the commit side can read it.
  int          upset_bits = 0;
  bit          upset_slot = 1'b0;
  bit          flip_pending = 1'b0;
  logic [8:0]  flip_address;
  logic [71:0] flip_mask;
  int          accepted_triggers = 0;
  int          corrected_expected = 0;
  int          uncorrectable_expected = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      accepted_triggers = 0;
    end else if (trigger_valid && trigger_ready) begin
      accepted_triggers++;
    end
    if (flip_pending) begin
      builder.buffer.memory[flip_address] = builder.buffer.memory[flip_address] ^ flip_mask;
      flip_pending = 1'b0;
    end
    if (upset_bits != 0 && rst_n && builder.stage_write && builder.stage_slot == upset_slot) begin
      automatic int first = int'($urandom_range(71));
      automatic int second = (first + 1 + int'($urandom_range(70))) % 72;
      flip_address = builder.stage_address;
      flip_mask    = 72'(1) << first;
      if (upset_bits == 2) begin
        flip_mask |= 72'(1) << second;
        bad_crc_expected[accepted_triggers - 1] = 1'b1;
        uncorrectable_expected++;
      end else begin
        corrected_expected++;
      end
      flip_pending = 1'b1;
      upset_bits   = 0;
    end
  end

  // Scenarios
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // Reset of the evt domain alone. The back end and the readout lose their
  // state with it, and nothing may be accepted while it lasts.
  task automatic apply_reset(int cycles);
    @(posedge clk);
    rst_n <= 1'b0;
    @(posedge clk);
    trigger_queue.delete();
    for (int c = 0; c < CHANNELS; c++) lanes[c].delete();
    expected_header.delete();
    expected_start.delete();
    expected_words.delete();
    outstanding.delete();
    first_read.delete();
    parse_words.delete();
    generated = 0;
    received = 0;
    dropped_seen = 0;
    unreported   = 0;
    last_trigger = -1;
    parse_offset = 0;
    read_next = 0;
    read_done = 0;
    ack_target = 0;
    returned = 0;
    for (int i = 0; i < cycles; i++) begin
      ack_valid  <= 1'b1;
      ack_offset <= 32'd64;
      if (i == cycles - 1) begin
        make_event(13, 5);
        first_trigger_check = 1'b1;
      end
      @(posedge clk);
      if (trigger_ready || hit_ready != '0 || read_request_ready || ring_write_ready)
        fail("a port accepts a transfer during reset");
      if (read_valid) fail("read data during reset");
    end
    rst_n <= 1'b1;
  endtask

  // The builder's registered reset ends one cycle after the unit reset, and
  // the trigger queued during reset must be taken in that first cycle
  bit first_trigger_check = 1'b0;
  int released = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      released = 0;
    end else if (released < 2) begin
      released++;
      if (released == 1 && trigger_ready) fail("trigger taken before the builder's reset ends");
      if (released == 2) begin
        if (first_trigger_check && !(trigger_valid && trigger_ready))
          fail("trigger not taken in the first cycle after reset");
        first_trigger_check = 1'b0;
      end
    end
  end

  task automatic wait_drained(longint limit);
    longint start = cycle;
    while (received + int'(dropped_events) < generated || read_next < longint'(write_offset)
           || outstanding.size() != 0 || read_request_valid) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        $display("received %0d dropped %0d generated %0d", received, dropped_events, generated);
        $fatal(1, "tb_event_system: timed out waiting for the stream to drain");
      end
    end
    wait_cycles(200);
  endtask

  task automatic check_lanes_empty();
    for (int c = 0; c < CHANNELS; c++)
      if (lanes[c].size() != 0 || hit_valid[c]) fail($sformatf("channel %0d not drained", c));
    if (trigger_queue.size() != 0) fail("triggers not drained");
  endtask

  task automatic run_at_rate(int triggers, int spacing, int hits, int status_percent);
    for (int n = 0; n < triggers; n++) begin
      make_event(hits, status_percent);
      wait_cycles(spacing);
    end
  endtask

  task automatic report_rates(longint cycles, longint reads, longint writes);
    real seconds = real'(cycles) * PERIOD * 1.0e-9;
    $display("  writes %0.1f MB/s, reads %0.1f MB/s, sum %0.1f MB/s over %0.1f us",
             real'(writes) / seconds / 1.0e6, real'(reads) / seconds / 1.0e6,
             real'(writes + reads) / seconds / 1.0e6, seconds * 1.0e6);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "events";
    $display("tb_event_system: test %s, ring 2^%0d bytes, fault %0d", test_name, RING_BITS, FAULT);

    wait_cycles(8);
    rst_n <= 1'b1;
    wait (sdram_ready);
    wait_cycles(10);

    case (test_name)
      "events": begin
        static int sizes [] = '{0, 1, 13, 255, 256, 300, 600, 13, 0};
        gap_percent    = 20;
        replay_percent = 10;
        foreach (sizes[i]) begin
          make_event(sizes[i], i == 5 ? 50 : 0);
          wait_cycles(20);
        end
        for (int n = 0; n < 300; n++) begin
          make_event($urandom_range(40), 10);
          wait_cycles($urandom_range(400));
        end
        wait_drained(2000000);
        if (dropped_events != 0) fail("events dropped with an empty ring");

        // An acknowledge past the write offset is refused and counted
        @(posedge clk);
        acks_enabled = 1'b0;
        wait_cycles(2);
        ack_valid  <= 1'b1;
        ack_offset <= write_offset + 32'd8;
        @(posedge clk);
        ack_valid <= 1'b0;
        wait_cycles(2);
        if (ack_refused_count != 16'd1) fail($sformatf("ack refused count %0d, expected 1", ack_refused_count));
        if (acked_offset != write_offset) fail("refused acknowledge moved the pointer");

        // A read past the write offset is served and counted
        probe_pending = 1'b1;
        expected_range_errors++;
        wait_cycles(100);
        if (outstanding.size() != 0) fail("probe read not answered");
      end

      "full": begin
        // The readout stops acknowledging while triggers keep coming, so the
        // ring fills and whole events are dropped, then it resumes.
        gap_percent    = 10;
        replay_percent = 5;
        run_at_rate(100, 150, 13, 5);
        acks_enabled = 1'b0;
        run_at_rate(400, 150, 13, 5);
        acks_enabled = 1'b1;
        run_at_rate(200, 150, 13, 5);
        // A shorter pause drops fewer than 255, which one header reports
        acks_enabled = 1'b0;
        run_at_rate(120, 150, 13, 5);
        acks_enabled = 1'b1;
        run_at_rate(100, 150, 13, 5);
        wait_drained(2000000);
        if (dropped_events == 0) fail("no event was dropped with the ring full");
        if (drop_reports < 2) fail("fewer than two headers reported drops");
        $display("  %0d dropped, %0d reported in %0d headers", dropped_events, dropped_seen, drop_reports);
      end

      "wrap": begin
        gap_percent    = 10;
        replay_percent = 25;
        request_words  = 37;
        for (int n = 0; n < 1000; n++) begin
          make_event($urandom_range(60), 5);
          wait_cycles($urandom_range(1000));
        end
        wait_drained(4000000);
        if (dropped_events != 0) fail("events dropped while the readout kept up");
        if (write_offset < (32'd8 << RING_BITS)) fail("ring wrapped fewer than eight times");
        $display("  write offset %0d, %0d wraps", write_offset, write_offset >> RING_BITS);
      end

      "bandwidth", "rate": begin
        // 300 kHz of 13-hit events. Acknowledges lag by 1 MB so that replays
        // have data to read, and replays fill the read side to saturation or
        // to the 76 MB/s limit.
        longint start_cycle, start_reads, start_writes;
        request_words   = 128;
        ack_lag_bytes   = 1 << 20;
        replay_percent  = 90;
        if (test_name == "rate") read_limit_mbps = 76.0;
        run_at_rate(300, 300, 13, 0);
        start_cycle  = cycle;
        start_reads  = read_bytes;
        start_writes = write_bytes;
        run_at_rate(1200, 300, 13, 0);
        report_rates(cycle - start_cycle, read_bytes - start_reads, write_bytes - start_writes);
        replay_percent = 0;
        ack_lag_bytes  = 0;
        wait_drained(2000000);
        if (dropped_events != 0) fail("events dropped at the specified load");
      end

      "upsets": begin
        // Single flips in body words and header slots are corrected, double
        // flips are passed on as a CRC error in their own event only, and so
        // is a word that a back end flags as uncorrectable.
        for (int n = 0; n < 200; n++) begin
          wait (upset_bits == 0 && !flip_pending);
          if (n % 10 == 3) begin
            upset_slot = n % 20 == 3;
            upset_bits = 1;
          end else if (n % 25 == 7) begin
            upset_slot = 1'b0;
            upset_bits = 2;
          end
          make_event(13, 5, n % 25 == 16);
          wait_cycles(200);
        end
        wait_drained(2000000);
        if (int'(buffer_corrected) != corrected_expected)
          fail($sformatf("%0d corrected, expected %0d", buffer_corrected, corrected_expected));
        if (int'(buffer_uncorrectable) != uncorrectable_expected)
          fail($sformatf("%0d uncorrectable, expected %0d", buffer_uncorrectable, uncorrectable_expected));
        if (spoiled == 0) fail("no word flagged by a back end");
        $display("  %0d single and %0d double upsets, %0d words flagged by a back end", corrected_expected,
                 uncorrectable_expected, spoiled);
      end

      "reset": begin
        // Reset in mid-traffic, then a trigger in the first cycle after it.
        // The SDRAM is not ready yet, so that event is dropped and counted
        // in the first header after the controller has restarted.
        longint release_cycle;
        gap_percent    = 10;
        replay_percent = 10;
        run_at_rate(150, 150, 13, 5);
        for (int n = 0; n < 10; n++) make_event(13, 5);
        wait_cycles(41);
        apply_reset(12);
        release_cycle = cycle;
        @(posedge clk);
        @(posedge clk);
        if (acked_offset != 0 || write_offset != 0) fail("pointers not cleared by reset");
        wait (sdram_ready);
        if (cycle - release_cycle > 100) fail("SDRAM restart took the full power-up wait");
        run_at_rate(150, 150, 13, 5);
        wait_drained(2000000);
      end

      default: $fatal(1, "tb_event_system: unknown test %s", test_name);
    endcase

    check_lanes_empty();
    if (received + int'(dropped_events) != generated)
      fail($sformatf("%0d received + %0d dropped != %0d generated", received, dropped_events, generated));
    if (int'(buffer_corrected) != corrected_expected || int'(buffer_uncorrectable) != uncorrectable_expected)
      fail("event buffer reported ECC errors");
    if (send_offset != last_request_end) fail("send offset is not the end of the last read");
    if (int'(read_range_errors) != expected_range_errors)
      fail($sformatf("%0d read range errors, expected %0d", read_range_errors, expected_range_errors));
    $display("  %0d events generated, %0d received, %0d dropped, longest trigger wait %0d cycles",
             generated, received, dropped_events, longest_trigger_wait);
    $display("  reads %0d bytes of which %0d replayed, %0d read range errors", read_bytes, replay_bytes, read_range_errors);
    if (errors != 0) $fatal(1, "tb_event_system: %s FAILED with %0d errors", test_name, errors);
    $display("tb_event_system: %s PASS", test_name);
    $finish;
  end

endmodule

/* verilator lint_on INITIALDLY */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
