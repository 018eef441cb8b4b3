// Trigger matcher for one channel
//
// Between triggers the matcher frees latency-buffer entries that no pending or
// later window can reach, and forwards injection and period words to the
// calibration stream as they are freed. For each trigger it scans the buffer
// from the free pointer to just past the widened window, collecting the
// overflow and injection flags and counting candidate hits, then reserves room
// in the channel's output queue for the whole window. When the room is there
// it re-reads the same entries and copies the hits, each with the bank bit
// taken at the start of the trigger. When it is not, the hits are dropped, the
// channel is flagged as overflowed in this window and the drop is counted.
module matcher
  import bergamot_pkg::*;
#(
  parameter int ADDRESS_BITS = 9,
  parameter int CREDIT_BITS  = 6,
  parameter int SCAN_SLACK   = 8,
  parameter int INJECT_SPAN  = 4,
  parameter int REORDER_SPAN = 4,
  parameter int UNKNOWN_SPAN = 255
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

  // entries to the lookup
  output logic                    entry_valid,
  output logic [1:0]              entry_kind,
  output logic                    entry_bank,
  output logic [RAW_BITS-1:0]     entry_word,
  input  logic                    entry_ready,

  // output queue room
  input  logic [CREDIT_BITS-1:0]  credit_available,
  output logic                    reserve_valid,
  output logic [CREDIT_BITS-1:0]  reserve_count,
  output logic                    release_valid,
  output logic [CREDIT_BITS-1:0]  release_count,

  // calibration stream
  output logic                    calibration_valid,
  output logic [RAW_BITS-1:0]     calibration_word,
  input  logic                    calibration_ready,

  output logic [15:0]             dropped_windows
);

  localparam logic [1:0] KIND_WINDOW = 2'd0;
  localparam logic [1:0] KIND_HIT    = 2'd1;
  localparam logic [1:0] KIND_STATUS = 2'd2;
  localparam logic [1:0] KIND_END    = 2'd3;

  typedef enum logic [3:0] {
    IDLE,
    FREE_READ,
    FREE_HELD,
    FREE_FORWARD,
    START,
    SCAN_ISSUE,
    SCAN_READ,
    DECIDE,
    STATUS,
    COPY_ISSUE,
    COPY_READ,
    COPY_PUSH,
    CLOSE
  } state_t;

  state_t state;

  // pending trigger
  logic        pending_valid;
  logic [10:0] pending_start;
  logic        pending_retire;

  // current trigger
  logic        active;
  logic [10:0] window_start;
  logic        retire;
  logic        bank;

  // scan results
  logic [ADDRESS_BITS:0]  scan_pointer;
  logic [ADDRESS_BITS:0]  scan_end;
  logic [CREDIT_BITS-1:0] hit_count;
  logic [CREDIT_BITS-1:0] hits_left;
  logic                   overflow_flag;
  logic                   inject_flag;
  logic                   inject_valid;
  logic [10:0]            inject_first;
  logic [10:0]            inject_last;
  logic                   previous_valid;
  logic [10:0]            previous_sample;
  logic                   drop_window;

  // free side
  logic                  freed_valid;
  logic [10:0]           freed_sample;
  logic                  held_valid;
  logic [RAW_BITS-1:0]   held_word;
  logic                  last_inject_valid;
  logic [10:0]           last_inject;
  logic [RAW_BITS-1:0]   word;
  logic                  forward_word;

  // Entry decode
  logic [10:0] sample;
  logic [7:0]  kind_code;
  logic        is_marker;
  logic        is_overflow;
  logic        is_inject;
  logic        is_period;

  assign sample      = read_data[28:18];
  assign kind_code   = read_data[17:10];
  assign is_marker   = kind_code[7:6] == 2'b11;
  assign is_overflow = kind_code == MARKER_OVERFLOW;
  assign is_inject   = kind_code == MARKER_INJECT;
  assign is_period   = kind_code == MARKER_PERIOD;

  // Window arithmetic, all relative to the window start in 13-bit signed
  logic signed [12:0] offset;
  logic signed [12:0] early_limit;
  logic signed [12:0] late_limit;
  logic signed [12:0] span_length;
  logic               in_window;
  logic               past_scan;
  logic               inject_overlap;
  logic               overflow_overlap;
  logic               inject_tagged;
  logic [10:0]        first_distance;
  logic [10:0]        last_distance;

  assign offset      = 13'(signed'(sample - window_start));
  assign early_limit = -13'(early_margin);
  assign late_limit  = 13'(window_width) + 13'(late_margin);

  assign in_window = offset >= early_limit && offset < late_limit;
  assign past_scan = offset >= late_limit + 13'(SCAN_SLACK);

  assign inject_overlap = offset + 13'(INJECT_SPAN) >= early_limit &&
                          offset - 13'(INJECT_SPAN) < late_limit;

  // The words lost before an overflow marker lie between the previous entry,
  // less the pairing timeout, and the marker itself.
  assign span_length = previous_valid ?
                       13'(sample - previous_sample) + 13'(REORDER_SPAN) : 13'(UNKNOWN_SPAN);
  assign overflow_overlap = offset >= early_limit && offset - span_length < late_limit;

  // Pulser hits lie within the injection span of the first or the last
  // injection seen by the scan. Two injections in one window are already far
  // above the engines' rate, so a third is not tracked.
  assign first_distance = sample - inject_first;
  assign last_distance  = sample - inject_last;
  assign inject_tagged  = inject_valid &&
                          ((signed'(first_distance) <= 11'(INJECT_SPAN) &&
                            signed'(first_distance) >= -11'(INJECT_SPAN)) ||
                           (signed'(last_distance) <= 11'(INJECT_SPAN) &&
                            signed'(last_distance) >= -11'(INJECT_SPAN)));

  // Free rule against the oldest window start still possible
  logic [10:0]        free_horizon;
  logic signed [12:0] free_offset;
  logic               freeable;
  logic [10:0]        forward_distance;
  logic               after_inject;
  logic               held_before;

  always_comb begin
    if (active)             free_horizon = window_start;
    else if (pending_valid) free_horizon = pending_start;
    else                    free_horizon = horizon;
  end

  assign free_offset = 13'(signed'(sample - free_horizon)) + (is_inject ? 13'(INJECT_SPAN) : 13'd0);
  assign freeable    = free_offset < early_limit;

  assign forward_distance = sample - last_inject;
  assign after_inject = last_inject_valid && !forward_distance[10] &&
                        forward_distance <= 11'(INJECT_SPAN);
  assign held_before  = held_valid &&
                        (sample - held_word[28:18]) <= 11'(INJECT_SPAN);

  logic [ADDRESS_BITS:0] occupancy;
  assign occupancy = write_pointer - free_pointer;

  assign trigger_ready = !pending_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state             <= IDLE;
      pending_valid     <= 1'b0;
      active            <= 1'b0;
      read_enable       <= 1'b0;
      free_advance      <= 1'b0;
      entry_valid       <= 1'b0;
      reserve_valid     <= 1'b0;
      release_valid     <= 1'b0;
      calibration_valid <= 1'b0;
      freed_valid       <= 1'b0;
      held_valid        <= 1'b0;
      last_inject_valid <= 1'b0;
      dropped_windows   <= '0;
    end else begin
      read_enable   <= 1'b0;
      free_advance  <= 1'b0;
      reserve_valid <= 1'b0;
      release_valid <= 1'b0;

      if (trigger_valid && !pending_valid) begin
        pending_valid  <= 1'b1;
        pending_start  <= trigger_window_start;
        pending_retire <= trigger_retire;
      end

      if (entry_valid && entry_ready) entry_valid <= 1'b0;
      if (calibration_valid && calibration_ready) calibration_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (!active && pending_valid) begin
            active        <= 1'b1;
            window_start  <= pending_start;
            retire        <= pending_retire;
            bank          <= active_bank;
            pending_valid <= 1'b0;
          end else if (!buffer_reset && free_pointer != write_pointer) begin
            read_enable  <= 1'b1;
            read_address <= free_pointer[ADDRESS_BITS-1:0];
            state        <= FREE_READ;
          end else if (active) begin
            state <= START;
          end
        end

        FREE_READ: begin
          if (read_valid) begin
            word <= read_data;
            if (!freeable) begin
              state <= active ? START : IDLE;
            end else begin
              free_advance <= 1'b1;
              freed_valid  <= 1'b1;
              freed_sample <= sample;
              if (is_inject) begin
                last_inject_valid <= 1'b1;
                last_inject       <= sample;
                held_valid        <= 1'b0;
                forward_word      <= 1'b1;
                state             <= held_before ? FREE_HELD : FREE_FORWARD;
              end else if (is_period || (!is_marker && after_inject)) begin
                forward_word <= 1'b1;
                state        <= FREE_FORWARD;
              end else begin
                if (!is_marker) begin
                  held_valid <= 1'b1;
                  held_word  <= read_data;
                end
                forward_word <= 1'b0;
                state        <= FREE_FORWARD;
              end
            end
          end
        end

        // Forward the hit just before an injection marker
        FREE_HELD: begin
          if (!calibration_valid || calibration_ready) begin
            calibration_valid <= 1'b1;
            calibration_word  <= held_word;
            state             <= FREE_FORWARD;
          end
        end

        // Also waits out the free pointer update before the next read
        FREE_FORWARD: begin
          if (!forward_word) begin
            state <= IDLE;
          end else if (!calibration_valid || calibration_ready) begin
            calibration_valid <= 1'b1;
            calibration_word  <= word;
            state             <= IDLE;
          end
        end

        START: begin
          scan_pointer    <= free_pointer;
          previous_valid  <= freed_valid;
          previous_sample <= freed_sample;
          hit_count       <= '0;
          hits_left       <= '0;
          overflow_flag   <= 1'b0;
          inject_flag     <= 1'b0;
          inject_valid    <= 1'b0;
          drop_window     <= retire;
          if (retire) begin
            state <= DECIDE;
          end else if (!entry_valid) begin
            entry_valid <= 1'b1;
            entry_kind  <= KIND_WINDOW;
            entry_bank  <= bank;
            entry_word  <= RAW_BITS'(window_start);
            state       <= SCAN_ISSUE;
          end
        end

        // First pass: flags and candidate count
        SCAN_ISSUE: begin
          if (scan_pointer == write_pointer) begin
            scan_end <= scan_pointer;
            // A full buffer at the scan end may still be losing window hits
            if (occupancy[ADDRESS_BITS]) overflow_flag <= 1'b1;
            state <= DECIDE;
          end else begin
            read_enable  <= 1'b1;
            read_address <= scan_pointer[ADDRESS_BITS-1:0];
            state        <= SCAN_READ;
          end
        end

        SCAN_READ: begin
          if (read_valid) begin
            previous_valid  <= 1'b1;
            previous_sample <= sample;
            scan_pointer    <= scan_pointer + 1'b1;
            if (read_error) overflow_flag <= 1'b1;
            if (is_overflow && overflow_overlap) overflow_flag <= 1'b1;
            if (is_inject && inject_overlap) begin
              inject_flag  <= 1'b1;
              inject_valid <= 1'b1;
              inject_last  <= sample;
              if (!inject_valid) inject_first <= sample;
            end
            if (!is_marker && in_window && hit_count != '1) hit_count <= hit_count + 1'b1;
            if (past_scan) begin
              scan_end <= scan_pointer + 1'b1;
              state    <= DECIDE;
            end else begin
              state <= SCAN_ISSUE;
            end
          end
        end

        DECIDE: begin
          if (drop_window) begin
            if (credit_available != '0) begin
              reserve_valid <= 1'b1;
              reserve_count <= CREDIT_BITS'(1);
              state         <= CLOSE;
            end
          end else if (32'(credit_available) >= 32'(hit_count) + 32'(overflow_flag | inject_flag) + 1) begin
            reserve_valid <= 1'b1;
            reserve_count <= hit_count + CREDIT_BITS'(overflow_flag | inject_flag) + 1'b1;
            hits_left     <= hit_count;
            scan_pointer  <= free_pointer;
            state         <= (overflow_flag | inject_flag) ? STATUS : COPY_ISSUE;
          end else if (credit_available >= CREDIT_BITS'(2)) begin
            reserve_valid <= 1'b1;
            reserve_count <= CREDIT_BITS'(2);
            overflow_flag <= 1'b1;
            drop_window   <= 1'b1;
            hits_left     <= '0;
            if (dropped_windows != '1) dropped_windows <= dropped_windows + 1'b1;
            state <= STATUS;
          end
        end

        STATUS: begin
          if (!entry_valid) begin
            entry_valid <= 1'b1;
            entry_kind  <= KIND_STATUS;
            entry_word  <= RAW_BITS'({overflow_flag, inject_flag});
            state       <= drop_window ? CLOSE : COPY_ISSUE;
          end
        end

        // Second pass: copy
        COPY_ISSUE: begin
          if (scan_pointer == scan_end) begin
            state <= CLOSE;
          end else begin
            read_enable  <= 1'b1;
            read_address <= scan_pointer[ADDRESS_BITS-1:0];
            state        <= COPY_READ;
          end
        end

        COPY_READ: begin
          if (read_valid) begin
            scan_pointer <= scan_pointer + 1'b1;
            word         <= read_data;
            state        <= COPY_ISSUE;
            if (!is_marker && in_window && hits_left != '0) begin
              hits_left <= hits_left - 1'b1;
              if (inject_tagged || read_error) begin
                release_valid <= 1'b1;
                release_count <= CREDIT_BITS'(1);
              end else begin
                state <= COPY_PUSH;
              end
            end
          end
        end

        COPY_PUSH: begin
          if (!entry_valid) begin
            entry_valid <= 1'b1;
            entry_kind  <= KIND_HIT;
            entry_bank  <= bank;
            entry_word  <= word;
            state       <= COPY_ISSUE;
          end
        end

        CLOSE: begin
          if (!entry_valid) begin
            entry_valid <= 1'b1;
            entry_kind  <= KIND_END;
            entry_word  <= '0;
            if (hits_left != '0) begin
              release_valid <= 1'b1;
              release_count <= hits_left;
            end
            hits_left <= '0;
            active    <= 1'b0;
            state  <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase

      // A reset of the buffer's tdc side empties it under us. A window still
      // scanning is flagged and closed without hits, and one already copying
      // is closed with the hits sent so far.
      if (buffer_reset) begin
        freed_valid       <= 1'b0;
        held_valid        <= 1'b0;
        last_inject_valid <= 1'b0;
        read_enable       <= 1'b0;
        free_advance      <= 1'b0;
        case (state)
          FREE_READ, FREE_HELD, FREE_FORWARD: state <= IDLE;
          SCAN_ISSUE, SCAN_READ: begin
            overflow_flag <= 1'b1;
            hit_count     <= '0;
            state         <= DECIDE;
          end
          COPY_ISSUE, COPY_READ, COPY_PUSH: state <= CLOSE;
          default: ;
        endcase
      end
    end
  end

endmodule
