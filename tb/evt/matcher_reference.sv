// The matcher of 2e9a7c7, the cycle reference for the lockstep run of matcher_tb,
// with the window entry sent only for a trigger that needs it and the copy pass
// ended at the last hit that the scan counted
module matcher_reference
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

  // registers
  input  logic [8:0]              window_width,
  input  logic [3:0]              early_margin,
  input  logic [3:0]              late_margin,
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
  logic [10:0] pending_start;
  logic        pending_retire;
  logic        retire;
  logic        bank;
  logic [3:0]  early;
  logic [9:0]  window_end;

  // Window start of the current trigger. Words age against the horizon
  // alone, never against a window start, which can lie more than the 11-bit
  // reach behind the newest words once its trigger has taken long.
  logic [10:0] reference;

  // window and end entries still owed to the lookup
  logic window_due;
  logic end_due;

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
  logic [10:0]           difference;
  logic                  copy_hold;

  // flag scan
  logic                  overflow_flag;
  logic                  inject_flag;
  logic                  at_head;
  logic                  previous_below_end;
  logic                  copy_any;
  logic                  window_wanted;
  logic [2:0]            hits_found;

  // First word that may not be freed yet, which is the head during the flag
  // scan, then the scan's first word that did not age, and during the copy
  // pass the word being copied
  logic [ADDRESS_BITS:0] keep;

  // latest injection among the aged words
  logic                  last_inject_valid;
  logic [10:0]           last_inject;

  // Word decode
  logic [10:0] sample;
  logic [7:0]  code;
  logic        is_marker;
  logic        is_inject;
  logic        is_overflow;

  assign sample      = word[28:18];
  assign code        = word[17:10];
  assign is_marker   = code[7:6] == 2'b11;
  assign is_inject   = code == MARKER_INJECT;
  assign is_overflow = code == MARKER_OVERFLOW && word[9:0] != '0;

  // Window tests on the distance from the horizon or the window start. A word
  // ages below the largest early margin, so a margin raised between two
  // triggers still finds its words, and an injection marker only once its
  // whole span lies below that. The excess over the window end is taken in 12
  // bits, so a distance far below the window cannot wrap into it.
  logic        [10:0] widened;
  logic        [11:0] excess;
  logic        [10:0] span_distance;
  logic               aged_hit;
  logic               aged_inject;
  logic               aged;
  logic               below_window;
  logic               below_inject;
  logic               below_end;
  logic               below_inject_end;
  logic               below_stop;
  logic               in_span;
  logic               candidate;
  logic               forwarded;

  assign widened          = difference + 11'(early);
  assign excess           = {difference[10], difference} - {2'b00, window_end};
  assign aged_hit         = below_constant(16'(difference), 11, AGED_HIT, 1'b1);
  assign aged_inject      = below_constant(16'(difference), 11, AGED_INJECT, 1'b1);
  assign aged             = is_inject ? aged_inject : aged_hit;
  assign below_window     = widened[10];
  assign below_inject     = below_constant(16'(widened), 11, INJECT_EARLY, 1'b1);
  assign below_end        = excess[11];
  assign below_inject_end = below_constant(16'(excess), 12, INJECT_LATE, 1'b1);
  assign below_stop       = below_constant(16'(excess), 12, STOP, 1'b1);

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

  logic [ADDRESS_BITS:0] occupancy;
  logic                  caught_up;
  logic                  scan_stop;

  assign occupancy = write_pointer - free_pointer;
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
  logic [ADDRESS_BITS:0] read_pointer;

  assign read_pointer = base +
                        (ADDRESS_BITS + 1)'(word_valid) + (ADDRESS_BITS + 1)'(in_flight[0]) +
                        (ADDRESS_BITS + 1)'(in_flight[1]) + (ADDRESS_BITS + 1)'(in_flight[2]);
  assign read_enable  = mode != READ_NONE && read_pointer != write_pointer && !buffer_reset;
  assign read_address = read_pointer[ADDRESS_BITS-1:0];
  assign trigger_ready = state == IDLE && !pending_valid;

  // Aged words are freed at once, except those that the flag scan has still
  // to judge or the copy pass to read.
  assign free_advance = !buffer_reset && free_pointer != old_end &&
                        !(state != IDLE && free_pointer == keep);

  // Entries to the lookup, with one load enable. Owed entries go out in
  // order, the previous trigger's end before this trigger's window, and the
  // window while the flag scan runs.
  logic load_window;
  logic load_status;
  logic load_end;

  assign load_end    = !entry_valid && end_due;
  assign load_window = !entry_valid && !end_due && window_due;
  assign load_status = state == STATUS && (overflow_flag || inject_flag) && entry_free && window_wanted;

  always_ff @(posedge clk) begin
    if (!rst_n) entry_valid <= 1'b0;
    else        entry_valid <= load_window || push_hit || load_status || load_end || (entry_valid && !entry_ready);

    if (rst_n && (load_window || push_hit || load_status || load_end)) begin
      entry_kind <= KIND_WINDOW | ({2{push_hit}} & KIND_HIT) | ({2{load_status}} & KIND_STATUS) |
                    ({2{load_end}} & KIND_END);
      entry_word <= push_hit ? {difference, word[17:0]} : RAW_BITS'({2{load_status}} & {overflow_flag || buffer_reset, inject_flag});
    end
    if (rst_n && load_window) entry_bank <= bank;

    // While no entry is held the matcher's entry register follows the
    // returned words, so the lockstep compare sees the same bits. A pushed
    // hit still comes from this matcher's own word and difference.
    if (!(load_window || push_hit || load_status || load_end || (entry_valid && !entry_ready)))
      entry_word <= {read_data[28:18] - (mode == READ_AGE ? horizon : trigger_window_start), read_data[17:0]};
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
      mode              <= READ_NONE;
      pending_valid     <= 1'b0;
      window_due        <= 1'b0;
      end_due           <= 1'b0;
      copy_any          <= 1'b0;
      hits_pushed       <= '0;
      pointer           <= '0;
      old_end           <= '0;
      calibration_valid <= 1'b0;
      last_inject_valid <= 1'b0;
    end else begin
      if (trigger_valid && !pending_valid) begin
        pending_valid  <= 1'b1;
        pending_start  <= trigger_window_start;
        pending_retire <= trigger_retire;
      end

      if (calibration_valid && calibration_ready) calibration_valid <= 1'b0;

      if (read_valid) begin
        word       <= read_data;
        word_error <= read_error;
        difference <= read_data[28:18] - (mode == READ_AGE ? horizon : reference);
      end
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
            reference     <= pending_start;
            retire        <= pending_retire;
            bank          <= active_bank;
            early         <= early_margin;
            window_end    <= 10'(window_width) + 10'(late_margin);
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
          copy_any      <= 1'b0;
          window_wanted <= 1'b0;
          hits_found    <= '0;
          state         <= retire ? CLOSE : SCAN;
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
            if (candidate) copy_any <= 1'b1;
            if (candidate && hits_found != 3'd7) hits_found <= hits_found + 3'd1;
            if (candidate && !window_wanted) begin
              window_wanted <= 1'b1;
              window_due    <= 1'b1;
            end
          end
          if (scan_stop) begin
            state <= STATUS;
          end else if (mode == READ_SCAN && caught_up) begin
            // A full buffer at the scan end may still be losing window hits
            if (occupancy[ADDRESS_BITS]) overflow_flag <= 1'b1;
            state <= STATUS;
          end
        end

        STATUS: begin
          pointer <= keep;
          if ((overflow_flag || inject_flag) && !window_wanted) begin
            window_wanted <= 1'b1;
            window_due    <= 1'b1;
          end
          if (load_status || (!overflow_flag && !inject_flag)) state <= copy_any ? COPY : CLOSE;
        end

        // The copy pass reads on to the word that stopped the scan, or to
        // the write pointer as the scan did.
        // During an aging round base is old_end, and keep already equals
        // the copy pointer, which does not move.
        COPY: begin
          if (mode != READ_AGE) keep <= base;
          if (push_hit && hits_found != 3'd7) hits_found <= hits_found - 3'd1;
          if (scan_stop || (mode == READ_COPY && caught_up) || (push_hit && hits_found == 3'd1)) begin
            copy_any <= 1'b0;
            state    <= CLOSE;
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
      // pipeline returns nothing more. The window is flagged and closed
      // without further hits, and a cut copy pass sends its status entry
      // after the hits already sent unless one went out before them.
      if (buffer_reset) begin
        mode              <= READ_NONE;
        old_end           <= '0;
        pointer           <= '0;
        last_inject_valid <= 1'b0;
        case (state)
          START, SCAN: begin
            if (!retire) begin
              overflow_flag <= 1'b1;
              copy_any      <= 1'b0;
              state         <= STATUS;
            end
          end
          STATUS: begin
            overflow_flag <= 1'b1;
            copy_any      <= 1'b0;
            state         <= load_status ? CLOSE : STATUS;
          end
          COPY: begin
            overflow_flag <= 1'b1;
            copy_any      <= 1'b0;
            state         <= overflow_flag || inject_flag ? CLOSE : STATUS;
          end
          default: ;
        endcase
      end
    end
  end

endmodule
