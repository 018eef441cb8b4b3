// Trigger release to the matchers and the event builder
//
// The trigger at the head of the FIFO is held until the synchronized tdc time
// has passed the end of its widened window plus the write-side pipeline, and
// is then handed to every matcher at once and put in a small queue for the
// event builder, so the matchers can run a few triggers ahead of it. A trigger
// held while the tdc side is in reset, or one so late that its window is
// outside the 11-bit reach of the matchers, is retired: it still reaches the
// builder, flagged and with a zero stamp, and every channel closes it without
// hits. Reg can ask for retired events for triggers that never reached the
// FIFO, and they take the hold ahead of the FIFO in the same way.
module trigger_dispatch #(
  parameter int GROUPS          = 8,
  parameter int PIPELINE_CYCLES = 16,
  parameter int REACH_CYCLES    = 896,
  parameter int START_CYCLES    = 12,
  parameter int QUEUE_DEPTH     = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // trigger FIFO
  input  logic                    fifo_valid,
  input  logic [51:0]             fifo_data,
  output logic                    fifo_pop,
  input  logic                    fifo_empty,

  // tdc time
  input  logic                    time_valid,
  input  logic [15:0]             time_sync,

  // registers
  input  logic [10:0]             window_offset,
  input  logic [8:0]              window_width,
  input  logic [3:0]              early_margin,
  input  logic [3:0]              late_margin,

  // matchers, through the group copies, with the widened window's first
  // sample and the sample past its end
  output logic                    match_valid,
  output logic [10:0]             match_window_start,
  output logic [10:0]             match_window_low,
  output logic [10:0]             match_window_high,
  output logic [8:0]              match_width,
  output logic                    match_retire,
  input  logic [GROUPS-1:0]       group_ready,
  output logic [10:0]             horizon,

  // event builder
  output logic                    trigger_valid,
  output logic [31:0]             trigger_stamp,
  output logic [7:0]              trigger_epoch,
  output logic [3:0]              trigger_flags,
  output logic [11:0]             trigger_lost,
  input  logic                    trigger_ready,

  // retired events asked for by reg, and what reg needs to ask
  input  logic                    retire_valid,
  input  logic [15:0]             retire_count,
  input  logic [7:0]              retire_epoch,
  output logic                    retire_done,
  output logic [15:0]             issued_gray,
  output logic                    idle,
  output logic                    armed,

  output logic [15:0]             retired_triggers
);

  // Local reset, one register behind the unit reset like the groups' own
  logic local_rst_n;

  // The synchronized time lags the tdc time by up to five cycles, and the
  // matchers start a released trigger four evt cycles later, 10 to 12 tdc
  // cycles after the time that the release saw. Every reach test is made
  // against LIMIT in place of the reach, so that no matcher starts a trigger
  // whose window start lies the full reach behind the tdc time.
  localparam int LIMIT = REACH_CYCLES - START_CYCLES;

  always_ff @(posedge clk) local_rst_n <= rst_n;

  // Window settings. Three copies are loaded from the working copy every
  // cycle and voted where they are read, because one upset in a single copy
  // could release a trigger before its window is written or give every
  // channel a wrong window. A written value reaches the held trigger's limits
  // two cycles after the working copy.
  typedef struct packed {
    logic [10:0] offset;
    logic [10:0] high_shift;
    logic [15:0] reach_shift;
    logic        beyond_reach;
    logic [11:0] epoch_limit;    // L + E_early
    logic [8:0]  width;
  } window_t;

  window_t         loaded;
  window_t [2:0]   window_copies;
  window_t         settings;

  assign loaded = '{
    offset:       window_offset,
    high_shift:   11'(window_width) + 11'(late_margin) - window_offset,
    reach_shift:  16'(LIMIT) - 16'(window_offset),
    beyond_reach: 12'(window_offset) >= 12'(LIMIT),
    epoch_limit:  12'(window_offset) + 12'(early_margin),
    width:        window_width
  };

  (* keep *) always_ff @(posedge clk)
    for (int copy = 0; copy < 3; copy++) window_copies[copy] <= loaded;

  assign settings = (window_copies[0] & window_copies[1]) | (window_copies[0] & window_copies[2]) |
                    (window_copies[1] & window_copies[2]);

  // Held trigger
  logic        hold_valid;
  logic        hold_forced;
  logic [11:0] hold_lost;
  logic [7:0]  hold_epoch;
  logic [31:0] hold_stamp;
  logic [10:0] hold_start;
  logic [10:0] head_start;
  logic [15:0] owed;
  logic [7:0]  owed_epoch;
  logic        retire_take;

  assign hold_start = hold_stamp[10:0] - settings.offset;
  assign head_start = fifo_data[10:0] - settings.offset;

  // Limits of the held trigger, in tdc time: the sample past its widened
  // window, and the time from which its window start lies beyond the reach.
  // They follow the settings while the trigger is held, and are loaded with
  // the stamp.
  logic [15:0] next_stamp;
  logic [10:0] hold_high;
  logic [15:0] hold_late;

  assign next_stamp = fifo_pop ? fifo_data[15:0] : retire_take ? '0 : hold_stamp[15:0];

  always_ff @(posedge clk) begin
    hold_high <= next_stamp[10:0] + settings.high_shift;
    hold_late <= next_stamp + settings.reach_shift;
  end

  // Release tests, each a sign of one difference from the tdc time
  logic [15:0] hold_age;
  logic [15:0] late_past;
  logic        window_passed;
  logic        hold_too_late;
  logic        before_epoch;
  logic        retire;
  logic        matchers_ready;
  logic        queue_room;
  logic        release_trigger;

  // The window has passed once the time less the window end, less
  // PIPELINE_CYCLES, is not negative as an 11-bit number. With a power of
  // two the test is made on the upper bits without a second subtraction.
  localparam int PIPELINE_BITS = $clog2(PIPELINE_CYCLES);
  localparam int PAST_BITS     = 11 - PIPELINE_BITS;

  if (PIPELINE_CYCLES != 1 << PIPELINE_BITS) begin : g_bad_pipeline
    $error("trigger_dispatch: PIPELINE_CYCLES must be a power of two");
  end

  logic [PAST_BITS-1:0] time_past;

  assign time_past     = PAST_BITS'((time_sync[10:0] - hold_high) >> PIPELINE_BITS);
  assign window_passed = time_past[PAST_BITS-1] ? time_past[PAST_BITS-2:0] == '0 : time_past[PAST_BITS-2:0] != '0;

  // A stamp can be a cycle or two ahead of the synchronized time, so a
  // negative age is taken as fresh. With the age below 2^15 and the reach
  // shift below 2^15, the age has reached the shift exactly when the time
  // minus hold_late is not negative.
  assign hold_age      = time_sync - hold_stamp[15:0];
  assign late_past     = time_sync - hold_late;
  assign hold_too_late = $signed(hold_age) >= 0 && (settings.beyond_reach || $signed(late_past) >= 0);
  assign before_epoch  = hold_stamp < 32'(settings.epoch_limit);
  assign retire        = !time_valid || hold_too_late || hold_forced;

  // After a release the group ready flags are stale for three cycles, while
  // the trigger passes the match registers, the group copies and the
  // matchers' ready flops. No trigger is released in that time.
  logic [2:0] recent;

  assign matchers_ready  = &group_ready && recent == '0;
  assign release_trigger = local_rst_n && hold_valid && matchers_ready && queue_room &&
                           (retire || window_passed);

  // The next trigger is taken into the hold only once it is empty, which
  // keeps the release off the FIFO's read side and the hold's enables. This
  // costs no release slot, because the group flags block the cycles after a
  // release anyway. Retired events owed to reg go first, because their
  // triggers came before any trigger now in the FIFO.
  assign retire_take = local_rst_n && owed != '0 && !hold_valid;
  assign fifo_pop    = local_rst_n && fifo_valid && !hold_valid && owed == '0;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      hold_valid       <= 1'b0;
      hold_forced      <= 1'b0;
      match_valid      <= 1'b0;
      recent           <= '0;
      retired_triggers <= '0;
    end else begin
      match_valid <= release_trigger;
      recent      <= {recent[1:0], release_trigger};

      if (fifo_pop) begin
        hold_valid  <= 1'b1;
        hold_forced <= 1'b0;
        {hold_lost, hold_epoch, hold_stamp} <= fifo_data;
      end else if (retire_take) begin
        hold_valid  <= 1'b1;
        hold_forced <= 1'b1;
        {hold_lost, hold_epoch, hold_stamp} <= {12'd0, owed_epoch, 32'd0};
      end else if (release_trigger) begin
        hold_valid <= 1'b0;
      end

      if (release_trigger && retire && retired_triggers != '1) retired_triggers <= retired_triggers + 1'b1;
    end
  end

  // The group copies load these in the cycle after a release and read them
  // nowhere else, so they are single copies. All come from the settings of
  // the release cycle, so the window is consistent even when a write lands
  // then.
  always_ff @(posedge clk) begin
    if (release_trigger) begin
      match_window_start <= hold_start;
      match_window_low   <= hold_stamp[10:0] - settings.epoch_limit[10:0];
      match_window_high  <= hold_stamp[10:0] + settings.high_shift;
      match_width        <= settings.width;
      match_retire       <= retire;
    end
  end

  // Trigger queue for the builder. A trigger is released only with room in
  // it, so the matchers run at most QUEUE_DEPTH triggers ahead of the
  // builder's fill side. The free entry at the write pointer takes the held
  // trigger's record in every cycle with room, and a release only moves the
  // pointer, which keeps the release off the entries' enables.
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  if (QUEUE_DEPTH < 2 || QUEUE_DEPTH != 1 << QUEUE_BITS) begin : g_bad_queue
    $error("trigger_dispatch: QUEUE_DEPTH must be a power of two from 2");
  end

  typedef struct packed {
    logic [11:0] lost;
    logic [1:0]  flags;
    logic [7:0]  epoch;
    logic [31:0] stamp;
  } record_t;

  record_t [QUEUE_DEPTH-1:0] queue;
  logic    [QUEUE_BITS-1:0]  queue_write;
  logic    [QUEUE_BITS-1:0]  queue_read;
  logic    [QUEUE_BITS:0]    queue_used;
  logic                      queue_pop;
  record_t                   head;

  assign queue_pop  = trigger_valid && trigger_ready;
  assign queue_room = queue_used != (QUEUE_BITS + 1)'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (queue_room)
      queue[queue_write] <= '{lost: hold_lost, flags: {retire, before_epoch || !time_valid}, epoch: hold_epoch,
                              stamp: hold_stamp};
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      queue_write   <= '0;
      queue_read    <= '0;
      queue_used    <= '0;
      trigger_valid <= 1'b0;
    end else begin
      if (release_trigger) queue_write <= queue_write + 1'b1;
      if (queue_pop) queue_read <= queue_read + 1'b1;
      queue_used    <= queue_used + (QUEUE_BITS + 1)'(release_trigger) - (QUEUE_BITS + 1)'(queue_pop);
      trigger_valid <= queue_used + (QUEUE_BITS + 1)'(release_trigger) - (QUEUE_BITS + 1)'(queue_pop) != '0;
    end
  end

  // The stamp is cleared behind the queue, to keep the retire flag off the
  // entries' set/reset inputs.
  assign head          = queue[queue_read];
  assign trigger_stamp = head.flags[1] ? '0 : head.stamp;
  assign trigger_epoch = head.epoch;
  assign trigger_flags = {1'b0, head.lost != '0, head.flags};
  assign trigger_lost  = head.lost;

  // Retired events for reg, the events issued and the idle flag. Reg asks
  // only while idle, and its answer waits until every retired record it
  // asked for has been taken by the builder and counted, so the issued count
  // that reg reads after the answer includes them. Each trigger lost ahead of
  // a record is one more event, which the builder counts as dropped.
  //
  // Reg reads the issued count through a Gray crossing, so it moves by at
  // most one a cycle. The events of a record wait in the backlog and are
  // counted over the next cycles. The backlog stays below 2^16, because it
  // holds only triggers that have already arrived and drains at one an evt
  // cycle, more than four times the fastest trigger rate.
  logic [15:0] issued;
  logic [15:0] issued_next;
  logic [15:0] backlog;
  logic        counting;

  assign counting    = backlog != '0;
  assign issued_next = issued + 16'(counting);
  assign retire_done = !retire_valid && owed == '0 && !(hold_valid && hold_forced) && queue_used == '0 &&
                       !counting;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      owed        <= '0;
      owed_epoch  <= '0;
      backlog     <= '0;
      issued      <= '0;
      issued_gray <= '0;
      idle        <= 1'b0;
      armed       <= 1'b0;
    end else begin
      owed        <= owed + (retire_valid ? retire_count : 16'd0) - 16'(retire_take);
      if (retire_valid) owed_epoch <= retire_epoch;
      backlog     <= backlog + (queue_pop ? 16'(head.lost) + 16'd1 : 16'd0) - 16'(counting);
      issued      <= issued_next;
      issued_gray <= issued_next ^ (issued_next >> 1);
      idle        <= !fifo_valid && fifo_empty && !hold_valid && queue_used == '0 && owed == '0 && !retire_valid &&
                     !counting;
      armed       <= time_valid;
    end
  end

  // Reach test of the FIFO head for the horizon, while nothing is held
  logic [15:0] head_age;
  logic        head_too_late;
  logic        too_late;

  assign head_age      = time_sync - fifo_data[15:0];
  assign head_too_late = $signed(head_age) >= 0 && (17'(head_age) + 17'(settings.offset)) >= 17'(LIMIT);
  assign too_late      = hold_valid ? hold_too_late : head_too_late;

  // Oldest window start any later trigger can have. While the FIFO fetches
  // its next word after a pop, neither the hold nor the FIFO output shows the
  // queued trigger, so the horizon stays where it was instead of jumping to
  // the time-based value and letting the matchers free that trigger's hits.
  // A trigger beyond the reach will be retired and needs no words, so the
  // horizon never lies more than the reach behind the tdc time. Newer words
  // then stay within the 11-bit distance of it after a burst of triggers.
  // A retired record for reg has no window and leaves the horizon alone.
  always_ff @(posedge clk) begin
    if (hold_valid && hold_forced)
      horizon <= horizon;
    else if ((hold_valid || fifo_valid) && too_late)
      horizon <= time_sync[10:0] - 11'(LIMIT);
    else if (hold_valid)
      horizon <= hold_start;
    else if (fifo_valid)
      horizon <= head_start;
    else if (fifo_empty)
      horizon <= time_sync[10:0] - settings.offset - 11'(PIPELINE_CYCLES);
  end

endmodule
