// Trigger matcher for one channel
//
// The matcher reads the latency buffer one word at a time and measures each
// sample from the window start (or from the oldest window start still possible)
// with one subtractor, and every window test is then a sign or a small compare
// on that distance. Words that no later window can reach are freed from the
// head of the buffer, between triggers and during the flag pass of a trigger,
// and markers and the hits of an injection span go to the calibration stream.
// For a trigger the matcher reads from the oldest live word twice, first for
// the overflow and injection flags and then to copy the hits, so the status
// word can go ahead of them.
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

  typedef enum logic [3:0] {
    IDLE, START, ISSUE, WAIT, EVALUATE, FORWARD, STATUS, PUSH, CLOSE
  } state_t;

  typedef enum logic [1:0] {PASS_FREE, PASS_FLAGS, PASS_COPY} pass_t;

  state_t state;
  pass_t  pass;

  // pending and current trigger
  logic        pending_valid;
  logic [10:0] pending_start;
  logic        pending_retire;
  logic        retire;
  logic        bank;
  logic [3:0]  early;
  logic [9:0]  window_end;

  // Window start, or the oldest window start a later trigger can have while
  // no trigger is open
  logic [10:0] reference;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      reference  <= pending_valid ? pending_start : horizon;
      early      <= early_margin;
      window_end <= 10'(window_width) + 10'(late_margin);
    end
  end

  // walk state
  logic [ADDRESS_BITS:0] pointer;
  logic [ADDRESS_BITS:0] scan_end;
  logic [RAW_BITS-1:0]   word;
  logic                  word_error;
  logic [10:0]           difference;
  logic                  overflow_flag;
  logic                  inject_flag;
  logic                  skip_copy;
  logic                  at_head;
  logic                  previous_below_end;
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

  // Window tests on the distance from the window start. A word is freed
  // below the largest early margin, so a margin raised between two triggers
  // still finds its words, and an injection marker only once its whole span
  // lies below that. The excess over the window end is taken in 12 bits, so a
  // distance far below the window cannot wrap into it.
  logic        [10:0] widened;
  logic        [11:0] excess;
  logic        [10:0] span_distance;
  logic               free_hit;
  logic               free_inject;
  logic               freeable;
  logic               below_window;
  logic               below_inject;
  logic               below_end;
  logic               below_inject_end;
  logic               below_stop;
  logic               in_span;

  assign widened          = difference + 11'(early);
  assign excess           = {difference[10], difference} - {2'b00, window_end};
  assign free_hit         = $signed(difference) < -11'(EARLY_MOST);
  assign free_inject      = $signed(difference) < -11'(EARLY_MOST + SPAN_LAST);
  assign freeable         = is_inject ? free_inject : free_hit;
  assign below_window     = widened[10];
  assign below_inject     = $signed(widened) < -11'(SPAN_LAST);
  assign below_end        = excess[11];
  assign below_inject_end = $signed(excess) < -12'(SPAN_FIRST);
  assign below_stop       = $signed(excess) < 12'(SCAN_SLACK);

  assign span_distance = sample - last_inject;
  assign in_span       = last_inject_valid && span_distance >= 11'(SPAN_FIRST) &&
                         span_distance <= 11'(SPAN_LAST);

  logic [ADDRESS_BITS:0] occupancy;
  logic                  pass_done;

  assign occupancy = write_pointer - free_pointer;
  assign pass_done = pass == PASS_COPY ? pointer == scan_end : pointer == write_pointer;

  // A trigger is taken only by an idle matcher, so its window is no older than
  // the dispatch allowed at the release and stays inside the 11-bit reach.
  assign trigger_ready = !pending_valid && (state == IDLE || pass == PASS_FREE);
  assign read_enable   = state == ISSUE && !pass_done && !buffer_reset;
  assign read_address  = pointer[ADDRESS_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state             <= IDLE;
      pass              <= PASS_FREE;
      pending_valid     <= 1'b0;
      free_advance      <= 1'b0;
      entry_valid       <= 1'b0;
      calibration_valid <= 1'b0;
      last_inject_valid <= 1'b0;
    end else begin
      free_advance <= 1'b0;

      if (trigger_valid && !pending_valid) begin
        pending_valid  <= 1'b1;
        pending_start  <= trigger_window_start;
        pending_retire <= trigger_retire;
      end

      if (entry_valid && entry_ready) entry_valid <= 1'b0;
      if (calibration_valid && calibration_ready) calibration_valid <= 1'b0;

      case (state)
        IDLE: begin
          pointer <= free_pointer;
          if (pending_valid) begin
            retire        <= pending_retire;
            bank          <= active_bank;
            pending_valid <= 1'b0;
            state         <= START;
          end else if (!buffer_reset && free_pointer != write_pointer) begin
            pass  <= PASS_FREE;
            state <= ISSUE;
          end
        end

        START: begin
          overflow_flag      <= 1'b0;
          inject_flag        <= 1'b0;
          skip_copy          <= 1'b0;
          at_head            <= 1'b1;
          previous_below_end <= 1'b1;
          pass               <= PASS_FLAGS;
          pointer            <= free_pointer;
          // A retired window runs the flag pass only as far as it frees words
          // at the head, and then closes without a status word or hits.
          if (retire) begin
            state <= ISSUE;
          end else if (!entry_valid) begin
            entry_valid <= 1'b1;
            entry_kind  <= KIND_WINDOW;
            entry_bank  <= bank;
            entry_word  <= '0;
            state       <= ISSUE;
          end
        end

        ISSUE: begin
          if (pass_done) begin
            case (pass)
              PASS_FLAGS: begin
                scan_end <= pointer;
                // A full buffer at the scan end may still be losing window hits
                if (occupancy[ADDRESS_BITS]) overflow_flag <= 1'b1;
                state <= STATUS;
              end
              PASS_COPY: state <= CLOSE;
              default:   state <= IDLE;
            endcase
          end else begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (read_valid) begin
            word       <= read_data;
            word_error <= read_error;
            difference <= read_data[28:18] - reference;
            state      <= EVALUATE;
          end
        end

        EVALUATE: begin
          case (pass)
            // The free edge follows the horizon, which moves on as soon as a
            // trigger is released. Once that trigger is pending the word is
            // left for later rather than freed against the newer horizon.
            PASS_FREE: begin
              if (!pending_valid && freeable) begin
                free_advance <= 1'b1;
                pointer      <= pointer + 1'b1;
                state        <= is_marker || in_span ? FORWARD : ISSUE;
              end else begin
                state <= IDLE;
              end
            end

            // Words freed here lie below every window from this one on, so
            // they raise no flag.
            PASS_FLAGS: begin
              previous_below_end <= below_end;
              if (word_error) overflow_flag <= 1'b1;
              if (is_overflow && !below_window && previous_below_end) overflow_flag <= 1'b1;
              if (is_inject && !below_inject && below_inject_end) inject_flag <= 1'b1;
              pointer <= pointer + 1'b1;
              if (at_head && freeable) free_advance <= 1'b1;
              else                     at_head <= 1'b0;
              if (!below_stop || (retire && !(at_head && freeable))) begin
                scan_end <= pointer + 1'b1;
                state    <= STATUS;
              end else if (at_head && freeable && (is_marker || in_span)) begin
                state <= FORWARD;
              end else begin
                state <= ISSUE;
              end
            end

            default: begin
              if (!is_marker && !word_error && !below_window && below_end) begin
                state <= PUSH;
              end else begin
                pointer <= pointer + 1'b1;
                state   <= ISSUE;
              end
            end
          endcase
        end

        FORWARD: begin
          if (!calibration_valid || calibration_ready) begin
            calibration_valid <= 1'b1;
            calibration_word  <= word;
            state             <= ISSUE;
          end
        end

        STATUS: begin
          if (retire) begin
            state <= CLOSE;
          end else if (!overflow_flag && !inject_flag) begin
            pass    <= PASS_COPY;
            pointer <= free_pointer;
            state   <= skip_copy ? CLOSE : ISSUE;
          end else if (!entry_valid) begin
            entry_valid <= 1'b1;
            entry_kind  <= KIND_STATUS;
            entry_word  <= RAW_BITS'({overflow_flag, inject_flag});
            pass        <= PASS_COPY;
            pointer     <= free_pointer;
            state       <= skip_copy ? CLOSE : ISSUE;
          end
        end

        PUSH: begin
          if (!entry_valid) begin
            entry_valid <= 1'b1;
            entry_kind  <= KIND_HIT;
            entry_word  <= {difference, word[17:0]};
            pointer     <= pointer + 1'b1;
            state       <= ISSUE;
          end
        end

        CLOSE: begin
          if (!entry_valid) begin
            entry_valid <= 1'b1;
            entry_kind  <= KIND_END;
            entry_word  <= '0;
            pass        <= PASS_FREE;
            state       <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase

      // Latest injection of the freed words. The span is forgotten once a
      // freed word lies well past it, before the 11-bit distance can wrap round.
      if (state == EVALUATE && pass != PASS_COPY && freeable &&
          (pass == PASS_FLAGS ? at_head : !pending_valid)) begin
        if (is_inject) begin
          last_inject_valid <= 1'b1;
          last_inject       <= sample;
        end else if (!span_distance[10] && span_distance > 11'(SPAN_LAST + SCAN_SLACK)) begin
          last_inject_valid <= 1'b0;
        end
      end

      // A reset of the buffer's tdc side empties it under us and the read
      // pipeline returns nothing more. A window still collecting flags is
      // flagged and closed without hits, and one already copying is closed
      // with the hits sent so far.
      if (buffer_reset) begin
        last_inject_valid <= 1'b0;
        if (state inside {ISSUE, WAIT, EVALUATE}) begin
          case (pass)
            PASS_FLAGS: begin
              overflow_flag <= 1'b1;
              skip_copy     <= 1'b1;
              state         <= STATUS;
            end
            PASS_COPY: state <= CLOSE;
            default:   state <= IDLE;
          endcase
        end
      end
    end
  end

endmodule
