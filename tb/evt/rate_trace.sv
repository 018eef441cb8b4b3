// What a held trigger waits for, and where each matcher spends a trigger, for the rate bench
module dispatch_wait_trace #(
  parameter int GROUPS = 8
) (
  input logic              clk,
  input logic              local_rst_n,
  input logic              hold_valid,
  input logic              retire,
  input logic              window_passed,
  input logic              release_trigger,
  input logic              queue_room,
  input logic [2:0]        recent,
  input logic [GROUPS-1:0] group_ready,
  input logic [15:0]       hold_age,
  input logic [10:0]       window_offset
);
  longint cycle = 0;
  int     released = 0;
  int     waited = 0;
  int     for_queue = 0;
  int     for_recent = 0;
  int     for_groups = 0;
  int     group_wait [GROUPS];
  string  groups;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;

    // Cycles in which the held trigger could go but for one of these
    if (local_rst_n && hold_valid && (retire || window_passed) && !release_trigger) begin
      waited++;
      if (!queue_room) for_queue++;
      else if (recent != '0) for_recent++;
      else begin
        for_groups++;
        for (int group = 0; group < GROUPS; group++) if (!group_ready[group]) group_wait[group]++;
      end
    end

    if (release_trigger) begin
      groups = "";
      for (int group = 0; group < GROUPS; group++) groups = {groups, $sformatf(" %0d", group_wait[group])};
      $display("TRACE release %0d cycle %0d behind %0d waited %0d: queue %0d recent %0d groups %0d, by group%s",
               released, cycle, $signed(hold_age) + int'(window_offset), waited, for_queue, for_recent,
               for_groups, groups);
      released++;
      waited     = 0;
      for_queue  = 0;
      for_recent = 0;
      for_groups = 0;
      for (int group = 0; group < GROUPS; group++) group_wait[group] = 0;
    end
  end
endmodule

module matcher_busy_trace (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] state,
  input logic [1:0] mode,
  input logic       trigger_ready,
  input logic       entry_valid,
  input logic       entry_ready,
  input logic       push_hit,
  input logic       restart
);
  localparam logic [3:0] START = 4'd1;

  longint cycle = 0;
  longint began = 0;
  bit     busy = 0;
  int     trigger = 0;
  int     in_state [6];
  int     in_mode [4];
  int     entry_wait = 0;
  int     hits = 0;
  int     restarts = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && state == START) begin
      busy  = 1;
      began = cycle;
    end
    if (busy) begin
      if (state < 4'd6) in_state[state]++;
      in_mode[mode]++;
      if (entry_valid && !entry_ready) entry_wait++;
      if (push_hit) hits++;
      if (restart && mode != 2'd0) restarts++;

      // Busy from START to the ready flop, by state (scan, status, copy) and
      // by read mode (age, scan, copy)
      if (trigger_ready) begin
        $display("TRACE matcher %m trigger %0d began %0d busy %0d: scan %0d status %0d copy %0d | age %0d scan %0d copy %0d | entry waits %0d hits %0d restarts %0d",
                 trigger, began, cycle - began, in_state[2], in_state[3], in_state[4], in_mode[1], in_mode[2],
                 in_mode[3], entry_wait, hits, restarts);
        trigger++;
        busy       = 0;
        entry_wait = 0;
        hits       = 0;
        restarts   = 0;
        for (int i = 0; i < 6; i++) in_state[i] = 0;
        for (int i = 0; i < 4; i++) in_mode[i] = 0;
      end
    end
  end
endmodule

bind trigger_dispatch dispatch_wait_trace #(.GROUPS(GROUPS)) dispatch_wait (
  .clk, .local_rst_n, .hold_valid, .retire, .window_passed, .release_trigger, .queue_room, .recent,
  .group_ready, .hold_age, .window_offset
);

bind matcher matcher_busy_trace matcher_busy (
  .clk, .rst_n, .state(4'(state)), .mode(2'(mode)), .trigger_ready, .entry_valid, .entry_ready, .push_hit,
  .restart
);
