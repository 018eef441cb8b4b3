// Trigger release to the matchers and the event builder
//
// The trigger at the head of the FIFO is held until the synchronized tdc time
// has passed the end of its widened window plus the write-side pipeline, and
// is then handed to every matcher at once and queued for the event builder.
// A trigger held while the tdc side is in reset, or one so late that its
// window is outside the 11-bit reach of the matchers, is retired: it still
// reaches the builder, flagged and with a zero stamp, and every channel
// closes it without hits.
module trigger_dispatch #(
  parameter int NUM_CHANNELS = 32,
  parameter int PIPELINE_CYCLES = 16,
  parameter int REACH_CYCLES = 896
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // trigger FIFO
  input  logic                    fifo_valid,
  input  logic [40:0]             fifo_data,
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

  // matchers
  output logic                    match_valid,
  output logic [10:0]             match_window_start,
  output logic                    match_retire,
  input  logic [NUM_CHANNELS-1:0] match_ready,
  output logic [10:0]             horizon,

  // event builder
  output logic                    trigger_valid,
  output logic [31:0]             trigger_stamp,
  output logic [7:0]              trigger_epoch,
  output logic [3:0]              trigger_flags,
  input  logic                    trigger_ready,

  output logic [15:0]             retired_triggers
);

  logic        hold_valid;
  logic        hold_lost;
  logic [7:0]  hold_epoch;
  logic [31:0] hold_stamp;
  logic [10:0] hold_start;
  logic [10:0] head_start;

  // Window settings, registered every cycle so that the working copy drives
  // only these flops and no compare. A written value reaches the held
  // trigger's limits two cycles after the working copy.
  logic [10:0] offset;
  logic [10:0] done_shift;
  logic [15:0] reach_shift;
  logic        beyond_reach;
  logic [11:0] epoch_limit;

  always_ff @(posedge clk) begin
    offset       <= window_offset;
    done_shift   <= 11'(window_width) + 11'(late_margin) + 11'(PIPELINE_CYCLES) - window_offset;
    reach_shift  <= 16'(REACH_CYCLES) - 16'(window_offset);
    beyond_reach <= 12'(window_offset) >= 12'(REACH_CYCLES);
    epoch_limit  <= 12'(window_offset) + 12'(early_margin);
  end

  assign hold_start = hold_stamp[10:0] - offset;
  assign head_start = fifo_data[10:0] - offset;

  // Limits of the held trigger, in tdc time: the end of its widened window
  // plus the write-side pipeline, and the time from which its window start
  // lies beyond the reach. They follow the settings while the trigger is
  // held, and are loaded with the stamp.
  logic [15:0] next_stamp;
  logic [10:0] hold_done;
  logic [15:0] hold_late;

  assign next_stamp = fifo_pop ? fifo_data[15:0] : hold_stamp[15:0];

  always_ff @(posedge clk) begin
    hold_done <= next_stamp[10:0] + done_shift;
    hold_late <= next_stamp + reach_shift;
  end

  // Release tests, each a sign of one difference from the tdc time
  logic [10:0] time_past;
  logic [15:0] hold_age;
  logic [15:0] late_past;
  logic        window_passed;
  logic        hold_too_late;
  logic        before_epoch;
  logic        retire;
  logic        release_trigger;
  logic [31:0] release_stamp;

  assign time_past     = time_sync[10:0] - hold_done;
  assign window_passed = $signed(time_past) >= 0;

  // A stamp can be a cycle or two ahead of the synchronized time, so a
  // negative age is taken as fresh. With the age below 2^15 and the reach
  // shift below 2^15, the age has reached the shift exactly when the time
  // minus hold_late is not negative.
  assign hold_age      = time_sync - hold_stamp[15:0];
  assign late_past     = time_sync - hold_late;
  assign hold_too_late = $signed(hold_age) >= 0 && (beyond_reach || $signed(late_past) >= 0);
  assign before_epoch  = hold_stamp < 32'(epoch_limit);
  assign retire        = !time_valid || hold_too_late;

  assign release_trigger = hold_valid && &match_ready && !trigger_valid &&
                           (retire || window_passed);

  // The next trigger is taken into the hold only once it is empty, which
  // keeps the release off the FIFO's read side and the hold's enables. This
  // costs no release slot, because trigger_valid blocks the first cycle after
  // a release and the matchers, busy with the pending trigger, the second.
  assign fifo_pop = fifo_valid && !hold_valid;

  // The stamp is cleared behind its register, not in it, to keep the retire
  // flag off the register's set/reset input.
  assign trigger_stamp = trigger_flags[1] ? '0 : release_stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid       <= 1'b0;
      match_valid      <= 1'b0;
      trigger_valid    <= 1'b0;
      retired_triggers <= '0;
    end else begin
      match_valid <= 1'b0;

      if (fifo_pop) begin
        hold_valid <= 1'b1;
        {hold_lost, hold_epoch, hold_stamp} <= fifo_data;
      end else if (release_trigger) begin
        hold_valid <= 1'b0;
      end

      if (release_trigger) begin
        match_valid        <= 1'b1;
        match_window_start <= hold_start;
        match_retire       <= retire;
        trigger_valid      <= 1'b1;
        release_stamp      <= hold_stamp;
        trigger_epoch      <= hold_epoch;
        trigger_flags      <= {1'b0, hold_lost, retire, before_epoch || !time_valid};
        if (retire && retired_triggers != '1) retired_triggers <= retired_triggers + 1'b1;
      end else if (trigger_ready) begin
        trigger_valid <= 1'b0;
      end
    end
  end

  // Reach test of the FIFO head for the horizon, while nothing is held
  logic [15:0] head_age;
  logic        head_too_late;
  logic        too_late;

  assign head_age      = time_sync - fifo_data[15:0];
  assign head_too_late = $signed(head_age) >= 0 && (17'(head_age) + 17'(offset)) >= 17'(REACH_CYCLES);
  assign too_late      = hold_valid ? hold_too_late : head_too_late;

  // Oldest window start any later trigger can have. While the FIFO fetches
  // its next word after a pop, neither the hold nor the FIFO output shows the
  // queued trigger, so the horizon stays where it was instead of jumping to
  // the time-based value and letting the matchers free that trigger's hits.
  // A trigger beyond the reach will be retired and needs no words, so the
  // horizon never lies more than the reach behind the tdc time. Newer words
  // then stay within the 11-bit distance of it after a burst of triggers.
  always_ff @(posedge clk) begin
    if ((hold_valid || fifo_valid) && too_late)
      horizon <= time_sync[10:0] - 11'(REACH_CYCLES);
    else if (hold_valid)
      horizon <= hold_start;
    else if (fifo_valid)
      horizon <= head_start;
    else if (fifo_empty)
      horizon <= time_sync[10:0] - offset - 11'(PIPELINE_CYCLES);
  end

endmodule
