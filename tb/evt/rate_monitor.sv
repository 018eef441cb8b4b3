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

bind trigger_dispatch dispatch_rate_monitor dispatch_rate (
  .clk, .release_trigger, .retire, .age(hold_age), .window_offset
);

bind event_builder builder_rate_monitor builder_rate (
  .clk, .trigger_take, .close_event, .keep_word
);
