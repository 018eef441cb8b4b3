// Start delay of every trigger and busy time of every event, bound into the system testbench
module dispatch_rate_monitor (
  input logic        clk,
  input logic        release_trigger,
  input logic        retire,
  input logic [15:0] age,
  input logic [10:0] window_offset
);
  always_ff @(posedge clk)
    if (release_trigger)
      $display("RATE release behind %0d retire %0d", $signed(age) + int'(window_offset), retire);
endmodule

module builder_rate_monitor (
  input logic clk,
  input logic trigger_take,
  input logic close_event,
  input logic keep_word
);
  longint cycle = 0;
  longint start = 0;
  longint words = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (trigger_take) begin
      start <= cycle;
      words <= 0;
    end else if (keep_word) begin
      words <= words + 1;
    end
    if (close_event) $display("RATE event busy %0d words %0d", cycle - start + 1, words);
  end
endmodule

// How far the window start lies behind the tdc time when the matcher of
// channel 0 starts the trigger, from the tdc-domain count
module start_rate_monitor (
  input logic        clk,
  input logic [31:0] coarse,
  input logic        release_trigger,
  input logic [31:0] stamp,
  input logic [10:0] window_offset,
  input logic        pending
);
  logic [31:0] released_stamp;
  logic        started = 1'b1;
  logic        pending_before = 1'b0;

  always_ff @(posedge clk) begin
    pending_before <= pending;
    if (release_trigger) begin
      released_stamp <= stamp;
      started        <= 1'b0;
    end else if (pending_before && !pending && !started) begin
      $display("RATE start behind %0d", int'(coarse[15:0] - released_stamp[15:0]) + int'(window_offset));
      started <= 1'b1;
    end
  end
endmodule

bind backend_array start_rate_monitor start_rate (
  .clk(clk_evt), .coarse, .release_trigger(dispatch.release_trigger), .stamp(dispatch.hold_stamp),
  .window_offset, .pending(g_channel[0].backend.channel_matcher.pending_valid)
);

bind trigger_dispatch dispatch_rate_monitor dispatch_rate (
  .clk, .release_trigger, .retire, .age(hold_age), .window_offset
);

bind event_builder builder_rate_monitor builder_rate (
  .clk, .trigger_take, .close_event, .keep_word
);
