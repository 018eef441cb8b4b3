// Trigger matcher for one channel
//
// The matcher keeps the latency buffer's read port busy with one read a cycle
// and judges each returned word by its distance from a reference. Between
// triggers, and while a trigger waits for the lookup, it ages words against
// the horizon and frees every word that no later window can reach, after
// passing markers and injection hits to the calibration stream. A trigger
// gets one flag scan from the oldest word that has not aged to the first word
// past its widened window, and the copy pass reads again only from the first
// of those words that did not age, so the status entry goes ahead of the
// hits. Reads in flight behind a stop, or behind a word that waits for a busy
// output, are dropped and issued again. The end entry is owed rather than
// waited for, so the matcher is ready for the next trigger once its last hit
// is in the entry register.
module matcher
  import bergamot_pkg::*;
#(
  parameter int ADDRESS_BITS = 9,
  parameter int SCAN_SLACK   = 8,
  parameter int SPAN_FIRST   = 2,
  parameter int SPAN_LAST    = 10,
  parameter int EARLY_MOST   = 15
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Widened window from the group copy, its first sample (ws - E_early) and
  // the sample past its end (ws + W + E_late). They and the trigger's window
  // start and retire flag change only at a release, which waits for this
  // matcher's ready, so they are used without a copy.
  input  logic [10:0]             window_low,
  input  logic [10:0]             window_high,
  input  logic                    active_bank,

  // triggers
  input  logic                    trigger_valid,
  input  logic [10:0]             trigger_window_start,
  input  logic                    trigger_retire,
  output logic                    trigger_ready,
  input  logic [10:0]             horizon,

  // latency buffer read side
  input  logic                    buffer_reset,
  output logic                    read_enable,
  output logic [ADDRESS_BITS-1:0] read_address,
  input  logic                    read_valid,
  input  logic [RAW_BITS-1:0]     read_data,
  input  logic                    read_error,
  input  logic [ADDRESS_BITS:0]   write_pointer,
  input  logic [ADDRESS_BITS:0]   free_pointer,
  output logic                    free_advance,

  // entries to the lookup, hits carry the sample minus the window start
  output logic                    entry_valid,
  output logic [1:0]              entry_kind,
  output logic                    entry_bank,
  output logic [RAW_BITS-1:0]     entry_word,
  input  logic                    entry_ready,

  // calibration stream
  output logic                    calibration_valid,
  output logic [RAW_BITS-1:0]     calibration_word,
  input  logic                    calibration_ready
);

  localparam logic [1:0] KIND_WINDOW = 2'd0;
  localparam logic [1:0] KIND_HIT    = 2'd1;
  localparam logic [1:0] KIND_STATUS = 2'd2;
  localparam logic [1:0] KIND_END    = 2'd3;

  // limits of the compares
  localparam longint AGED_HIT       = -longint'(EARLY_MOST);
  localparam longint AGED_INJECT    = -(longint'(EARLY_MOST) + longint'(SPAN_LAST));
  localparam longint INJECT_EARLY   = -longint'(SPAN_LAST);
  localparam longint INJECT_LATE    = -longint'(SPAN_FIRST);
  localparam longint STOP           = longint'(SCAN_SLACK);
  localparam longint SPAN_START     = longint'(SPAN_FIRST);
  localparam longint SPAN_END       = longint'(SPAN_LAST) + 1;
  localparam longint SPAN_FORGOTTEN = longint'(SPAN_LAST) + longint'(SCAN_SLACK) + 1;

  typedef enum logic [3:0] {IDLE, START, SCAN, STATUS, COPY, CLOSE} state_t;

  // What the reads in flight are for: aging words against the horizon, the
  // flag scan of a trigger, or the copy pass
  typedef enum logic [1:0] {READ_NONE, READ_AGE, READ_SCAN, READ_COPY} read_t;

  state_t state;
  read_t  mode;
  read_t  next_mode;

  // pending and current trigger
  logic        pending_valid;
  logic        bank;

  // window and end entries still owed to the lookup
  logic window_due;
  logic end_due;

  // The window entry is asked for only once the trigger has a hit to copy
  // or a flag to report. It costs the shared lookup nine port cycles, and
  // about half of all channels have neither in a window at 4 MHz.
  logic window_asked;

  // Every word below old_end lies below every later window and has gone to
  // the calibration stream, so it can be freed once no copy pass needs it.
  logic [ADDRESS_BITS:0] old_end;
  logic [ADDRESS_BITS:0] pointer;

  // An aging round is owed after every fourth copied hit and every 32
  // scanned words
  logic                  age_due;
  logic [1:0]            hits_pushed;

  // read pipeline
  logic [2:0]            in_flight;
  logic                  word_valid;
  logic [RAW_BITS-1:0]   word;
  logic                  word_error;
  logic                  copy_hold;

  // flag scan
  logic                  overflow_flag;
  logic                  inject_flag;
  logic                  at_head;
  logic                  previous_below_end;

  // Hits that the scan found and the copy pass has still to push, where 7
  // stands for seven or more. The copy pass ends at the last of them
  // instead of reading on to the stop word, which saves the read latency
  // and an aging round on the slowest channel of a trigger.
  logic [2:0]            copies;
  logic                  copy_any;

  assign copy_any = copies != '0;

  // First word that may not be freed yet, which is the head during the flag
  // scan, then the scan's first word that did not age, and during the copy
  // pass the word being copied
  logic [ADDRESS_BITS:0] keep;

  // latest injection among the aged words
  logic                  last_inject_valid;
  logic [10:0]           last_inject;

  // Word decode and window tests, made on the returned word and registered
  // with it. A word ages below the largest early margin, so a margin raised
  // between two triggers still finds its words, and an injection marker only
  // once its whole span lies below that. Distances are read as signed 11-bit
  // numbers. The distance past the window end is exact only for a word that
  // is not below the window start, so a word below the start counts as below
  // the end and the stop. The word and its verdicts load in every cycle
  // without an enable, because they are read only with word_valid.
  logic [10:0] read_sample;
  logic [7:0]  read_code;
  logic [10:0] distance;
  logic [10:0] above_low;
  logic [10:0] above_high;

  // Words age against the horizon alone, never against a window start, which
  // can lie more than the 11-bit reach behind the newest words once its
  // trigger has taken long.
  assign read_sample = read_data[28:18];
  assign read_code   = read_data[17:10];
  assign distance    = read_sample - (mode == READ_AGE ? horizon : trigger_window_start);
  assign above_low   = read_sample - window_low;
  assign above_high  = read_sample - window_high;

  logic [10:0] sample;
  logic        is_marker;
  logic        is_inject;
  logic        is_overflow;
  logic        aged;
  logic        below_window;
  logic        below_inject;
  logic        below_end;
  logic        below_inject_end;
  logic        below_stop;

  assign sample = word[28:18];

  always_ff @(posedge clk) begin
    word             <= read_data;
    word_error       <= read_error;
    is_marker        <= read_code[7:6] == 2'b11;
    is_inject        <= read_code == MARKER_INJECT;
    is_overflow      <= read_code == MARKER_OVERFLOW && read_data[9:0] != '0;
    aged             <= read_code == MARKER_INJECT ? below_constant(16'(distance), 11, AGED_INJECT, 1'b1) :
                                                     below_constant(16'(distance), 11, AGED_HIT, 1'b1);
    below_window     <= above_low[10];
    below_inject     <= below_constant(16'(above_low), 11, INJECT_EARLY, 1'b1);
    below_end        <= distance[10] || above_high[10];
    below_inject_end <= below_constant(16'(above_high), 11, INJECT_LATE, 1'b1);
    below_stop       <= distance[10] || below_constant(16'(above_high), 11, STOP, 1'b1);
  end

  logic [10:0] span_distance;
  logic        in_span;
  logic        candidate;
  logic        forwarded;

  assign span_distance = sample - last_inject;
  assign in_span       = last_inject_valid && !below_constant(16'(span_distance), 11, SPAN_START, 1'b0) &&
                         below_constant(16'(span_distance), 11, SPAN_END, 1'b0);

  assign candidate = !is_marker && !word_error && !below_window && below_end;
  assign forwarded = is_marker || in_span;

  // Outputs free for the next entry or forwarded word
  logic entry_free;
  logic forward_free;

  assign entry_free   = !entry_valid && !window_due && !end_due;
  assign forward_free = !calibration_valid || calibration_ready;

  // Verdict on the word in hand. A word that is not consumed stops the
  // pipeline, and the reads behind it are issued again from that word.
  logic consume;
  logic age_word;
  logic push_hit;

  always_comb begin
    consume  = 1'b0;
    age_word = 1'b0;
    push_hit = 1'b0;
    if (word_valid) begin
      case (mode)
        // The horizon moves on as soon as a trigger is released, so no word
        // ages once that trigger is pending. A word ages only while the
        // calibration output is free, whether or not it goes there, which
        // keeps the span arithmetic off the path that restarts the reads.
        READ_AGE: begin
          consume  = !pending_valid && aged && forward_free;
          age_word = consume;
        end

        // Words that age at the head lie below every window from this one on,
        // so they raise no flag.
        READ_SCAN: begin
          consume  = !(at_head && aged) || forward_free;
          age_word = at_head && aged && forward_free;
        end

        READ_COPY: begin
          consume  = !candidate || entry_free;
          push_hit = candidate && entry_free;
        end

        default: ;
      endcase
    end
  end

  // Address of the word in hand, the address after it and whether the word in
  // hand would be the write pointer. One increment serves both pointers,
  // because a word ages in the flag scan only at the head, where pointer and
  // old_end are equal. START takes old_end without the increment, so the scan
  // and keep start there through the same path.
  logic [ADDRESS_BITS:0] base;
  logic [ADDRESS_BITS:0] next_address;
  logic                  at_write;

  assign base         = mode == READ_AGE || state == START ? old_end : pointer;
  assign next_address = base + (ADDRESS_BITS + 1)'(state != START);
  assign at_write     = base == write_pointer;

  // The buffer is full when the pointers differ in their top bit alone
  logic                  buffer_full;
  logic                  caught_up;
  logic                  scan_stop;

  assign buffer_full = (write_pointer ^ free_pointer) == (ADDRESS_BITS + 1)'(1 << ADDRESS_BITS);
  assign caught_up = at_write && !word_valid;
  assign scan_stop = (mode == READ_SCAN || mode == READ_COPY) && word_valid && !below_stop;

  // Between triggers, and whenever a trigger waits for the lookup, the words
  // from old_end on are aged against the horizon. The copy pass also gives
  // way to one aging round after every fourth hit, and a long flag scan after
  // every 32 words. The oldest live word is thus judged again before the
  // horizon can move more than the 11-bit reach past it, however long a
  // trigger takes. The scan gives way only once it has left the head, because
  // the words it ages there must not be aged twice.
  always_comb begin
    case (state)
      IDLE:    next_mode = pending_valid ? READ_NONE : READ_AGE;
      SCAN:    next_mode = age_due && !at_head ? READ_AGE : READ_SCAN;
      COPY:    next_mode = copy_hold || age_due ? READ_AGE : READ_COPY;
      STATUS,
      CLOSE:   next_mode = READ_AGE;
      default: next_mode = READ_NONE;
    endcase
  end

  // Reads go out back to back from the word being judged, so the next address
  // is that word's address plus the reads still in flight.
  logic [2:0]            reads_ahead;
  logic [ADDRESS_BITS:0] read_pointer;

  assign reads_ahead  = 3'(word_valid) + 3'(in_flight[0]) + 3'(in_flight[1]) + 3'(in_flight[2]);
  assign read_pointer = base + (ADDRESS_BITS + 1)'(reads_ahead);
  assign read_enable  = mode != READ_NONE && read_pointer != write_pointer && !buffer_reset;
  assign read_address = read_pointer[ADDRESS_BITS-1:0];

  // Aged words are freed at once, except those that the flag scan has still
  // to judge or the copy pass to read.
  assign free_advance = !buffer_reset && free_pointer != old_end &&
                        !(state != IDLE && free_pointer == keep);

  // Entries to the lookup. Owed entries go out in order, the previous
  // trigger's end before this trigger's window, and the window while the
  // flag scan runs on from its first candidate.
  logic load_window;
  logic load_status;
  logic load_end;

  assign load_end    = !entry_valid && end_due;
  assign load_window = !entry_valid && !end_due && window_due;
  assign load_status = state == STATUS && (overflow_flag || inject_flag) && entry_free && window_asked;

  logic entry_load;
  logic entry_next;

  assign entry_load = load_window || load_status || load_end;
  assign entry_next = entry_load || push_hit || (entry_valid && !entry_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) entry_valid <= 1'b0;
    else        entry_valid <= entry_next;

    if (rst_n && (entry_load || push_hit))
      entry_kind <= KIND_WINDOW | ({2{push_hit}} & KIND_HIT) | ({2{load_status}} & KIND_STATUS) |
                    ({2{load_end}} & KIND_END);
    if (rst_n && load_window) entry_bank <= bank;

    // The entry register takes every returned word, with its distance from
    // the window start in place of its sample, whenever it will be empty in
    // the next cycle. A hit in hand is thus already in it, and push_hit only
    // sets entry_valid. The distance then needs no register of its own.
    if (entry_load)      entry_word <= RAW_BITS'({2{load_status}} & {overflow_flag || buffer_reset, inject_flag});
    else if (!entry_next) entry_word <= {distance, read_data[17:0]};
  end

  // Read pipeline and its flags. The reads in flight are dropped behind a
  // word that is not consumed, at a change of mode and at a buffer reset.
  // These flops clear through their logic rather than a set/reset net of
  // their own, which would take a logic tile each.
  logic restart;
  logic age_set;
  logic age_clear;

  assign restart   = (word_valid && !consume) || mode != next_mode || buffer_reset;
  assign age_set   = (push_hit && hits_pushed == '1) ||
                     (mode == READ_SCAN && consume && !at_head && pointer[4:0] == '1);
  assign age_clear = mode == READ_AGE && ((word_valid && !consume) || at_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight  <= '0;
      word_valid <= 1'b0;
      copy_hold  <= 1'b0;
      age_due    <= 1'b0;
    end else begin
      in_flight  <= {in_flight[1:0], read_enable} & {3{!restart}};
      word_valid <= in_flight[2] && read_valid && !restart;
      copy_hold  <= state != STATUS &&
                    (copy_hold ? !entry_free : mode == READ_COPY && word_valid && !consume);
      age_due    <= (age_due || age_set) && !age_clear;
    end

    // A flag scan starts as if below the window end
    if (rst_n && (state == START || (state == SCAN && mode == READ_SCAN && word_valid)))
      previous_below_end <= state == START || below_end;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state             <= IDLE;
      trigger_ready     <= 1'b1;
      mode              <= READ_NONE;
      pending_valid     <= 1'b0;
      window_due        <= 1'b0;
      end_due           <= 1'b0;
      copies            <= '0;
      hits_pushed       <= '0;
      pointer           <= '0;
      old_end           <= '0;
      calibration_valid <= 1'b0;
      last_inject_valid <= 1'b0;
    end else begin
      // Ready has a flop of its own, because the ready flags of all channels
      // are combined across the chip. It equals IDLE without a pending trigger.
      trigger_ready <= !trigger_valid && !pending_valid &&
                       (state == IDLE || (state == CLOSE && !end_due && !window_due));

      if (trigger_valid) pending_valid <= 1'b1;

      if (calibration_valid && calibration_ready) calibration_valid <= 1'b0;

      if (consume && mode != READ_AGE) pointer <= next_address;
      if (age_word) old_end <= next_address;
      if (push_hit) hits_pushed <= hits_pushed + 1'b1;

      // A change of mode drops the reads in flight and starts again from the
      // new mode's word one cycle later.
      if (mode != next_mode) mode <= mode == READ_NONE ? next_mode : READ_NONE;

      if (forwarded && age_word) begin
        calibration_valid <= 1'b1;
        calibration_word  <= word;
      end

      // The span is forgotten once an aged word lies well past it, before the
      // 11-bit distance can wrap round.
      if (age_word) begin
        if (is_inject) begin
          last_inject_valid <= 1'b1;
          last_inject       <= sample;
        end else if (!span_distance[10] && !below_constant(16'(span_distance), 11, SPAN_FORGOTTEN, 1'b0)) begin
          last_inject_valid <= 1'b0;
        end
      end

      if (load_end) end_due <= 1'b0;
      if (load_window) window_due <= 1'b0;

      case (state)
        IDLE: begin
          if (pending_valid) begin
            bank          <= active_bank;
            pending_valid <= 1'b0;
            state         <= START;
          end
        end

        START: begin
          pointer       <= next_address;
          keep          <= base;
          overflow_flag <= 1'b0;
          inject_flag   <= 1'b0;
          at_head       <= 1'b1;
          copies        <= '0;
          window_asked  <= 1'b0;
          state         <= trigger_retire ? CLOSE : SCAN;
        end

        SCAN: begin
          // A word that ages at the head but waits for the calibration output
          // is judged again, and it raises no flag either time.
          if (at_head) keep <= base;
          if (mode == READ_SCAN && word_valid) begin
            if (word_error) overflow_flag <= 1'b1;
            if (is_overflow && !below_window && previous_below_end) overflow_flag <= 1'b1;
            if (is_inject && !below_inject && below_inject_end) inject_flag <= 1'b1;
            if (!aged) at_head <= 1'b0;
            if (candidate && copies != '1) copies <= copies + 1'b1;
            if (candidate && !window_asked) begin
              window_due   <= 1'b1;
              window_asked <= 1'b1;
            end
          end
          if (scan_stop) begin
            state <= STATUS;
          end else if (mode == READ_SCAN && caught_up) begin
            // A full buffer at the scan end may still be losing window hits
            if (buffer_full) overflow_flag <= 1'b1;
            state <= STATUS;
          end
        end

        STATUS: begin
          pointer <= keep;
          if ((overflow_flag || inject_flag) && !window_asked) begin
            window_due   <= 1'b1;
            window_asked <= 1'b1;
          end
          if (load_status || (!overflow_flag && !inject_flag)) state <= copy_any ? COPY : CLOSE;
        end

        // The copy pass reads on to its last hit, or with seven hits or
        // more to the word that stopped the scan or to the write pointer as
        // the scan did. A hit that has turned into an uncorrectable word
        // since the scan leaves the count above zero, and the pass then ends
        // at the stop too. During an aging round base is old_end, and keep
        // already equals the copy pointer, which does not move.
        COPY: begin
          if (mode != READ_AGE) keep <= base;
          if (push_hit && copies != '1) copies <= copies - 1'b1;
          if (scan_stop || (mode == READ_COPY && caught_up) || (push_hit && copies == 3'd1)) begin
            copies <= '0;
            state  <= CLOSE;
          end
        end

        // The next trigger may start while this end entry is owed. Its
        // window entry still follows the end entry, so the shared lookup
        // never reads constants ahead of hits that the builder waits for.
        CLOSE: begin
          if (!end_due && !window_due) begin
            end_due <= 1'b1;
            state   <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase

      // A reset of the buffer's tdc side empties it under us and the read
      // pipeline returns nothing more. The window is flagged as overflowed
      // and closed without further hits. A copy pass that the reset cuts
      // still sends its status entry, after the hits already sent, because
      // closing it quietly would drop its other hits unflagged. A status
      // entry loaded in the reset cycle carries the overflow, and one sent
      // before it already flags the window.
      if (buffer_reset) begin
        mode              <= READ_NONE;
        old_end           <= '0;
        pointer           <= '0;
        last_inject_valid <= 1'b0;
        case (state)
          START, SCAN: begin
            if (!trigger_retire) begin
              overflow_flag <= 1'b1;
              copies        <= '0;
              state         <= STATUS;
            end
          end
          STATUS: begin
            overflow_flag <= 1'b1;
            copies        <= '0;
            state         <= load_status ? CLOSE : STATUS;
          end
          COPY: begin
            overflow_flag <= 1'b1;
            copies        <= '0;
            state         <= overflow_flag || inject_flag ? CLOSE : STATUS;
          end
          default: ;
        endcase
      end
    end
  end

endmodule
