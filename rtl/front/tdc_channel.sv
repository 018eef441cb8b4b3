// One tdc channel: delay line, encoder, pairing, markers and output queue.
//
// Every sample that yields words becomes one bundle: an optional overflow marker, up
// to two hits from the pairing, the rising and falling period markers and the
// injection marker, in that order. Period markers are written only for old edges
// two to ten samples after the latest injection. A bundle is accepted whole when the
// queue holds fewer than BUNDLE_DEPTH bundles, and dropped whole otherwise, adding its
// word count to the lost count. The first bundle accepted after a loss carries the
// overflow marker, and a marker-only bundle is written as soon as there is room. One
// more bundle waits in a head register, and the drain hands out one word per cycle on
// a valid/ready port.
module tdc_channel
  import bergamot_pkg::*;
  import tdc_front_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hit,
  input  logic                   pulse,
  input  logic                   inject_toggle,
  input  logic [COARSE_BITS-1:0] sample_count,
  output logic                   raw_valid,
  output logic [RAW_BITS-1:0]    raw_word,
  input  logic                   raw_ready
);

  localparam int LOST_BITS = 10;
  localparam int SLOTS     = 6;

  typedef enum logic [2:0] {
    SLOT_OVERFLOW, SLOT_FIRST_HIT, SLOT_SECOND_HIT, SLOT_RISE_PERIOD, SLOT_FALL_PERIOD,
    SLOT_INJECT
  } slot_e;

  // line and encoder
  logic [TAPS-1:0]      taps;
  logic                 rise_new;
  logic [CODE_BITS-1:0] rise_code;
  logic                 fall_new;
  logic [CODE_BITS-1:0] fall_code;
  logic                 rise_period_valid;
  logic [CODE_BITS-1:0] rise_period;
  logic                 fall_period_valid;
  logic [CODE_BITS-1:0] fall_period;
  logic                 line_low;

  tdc_line #(.CHANNEL(CHANNEL)) line (
    .clk  (clk),
    .hit  (hit),
    .pulse(pulse),
    .taps (taps)
  );

  tdc_encoder encoder (
    .clk              (clk),
    .rst_n            (rst_n),
    .taps             (taps),
    .rise_new         (rise_new),
    .rise_code        (rise_code),
    .fall_new         (fall_new),
    .fall_code        (fall_code),
    .rise_period_valid(rise_period_valid),
    .rise_period      (rise_period),
    .fall_period_valid(fall_period_valid),
    .fall_period      (fall_period),
    .line_low         (line_low)
  );

  // pairing
  logic [1:0] hit_valid;
  raw_hit_t   hit_word [2];
  logic       hit_open;

  edge_pairing pairing (
    .clk       (clk),
    .rst_n     (rst_n),
    .sample    (sample_count),
    .rise_new  (rise_new),
    .rise_code (rise_code),
    .fall_new  (fall_new),
    .fall_code (fall_code),
    .word_valid(hit_valid),
    .word      (hit_word),
    .open      (hit_open)
  );

  // injection toggle
  // The previous-value flop follows the synchronizer in reset too, so a toggle left
  // high by the pulser side does not look like an injection after release.
  logic                     inject_sync;
  logic                     inject_previous;
  logic [SAMPLE_OFFSET-1:0] inject_delay;

  sync_bits #(.WIDTH(1), .STAGES(2)) inject_sampler (
    .clk(clk),
    .d  (inject_toggle),
    .q  (inject_sync)
  );

  always_ff @(posedge clk) begin
    inject_previous <= inject_sync;
    if (!rst_n) inject_delay <= '0;
    else        inject_delay <= {inject_delay[SAMPLE_OFFSET-2:0], inject_sync != inject_previous};
  end

  // markers aligned with the pairing outputs
  localparam int SPAN_FIRST = 2;
  localparam int SPAN_LAST  = 10;
  localparam int AGE_BITS   = 4;

  logic [COARSE_BITS-1:0] sample;
  logic                   rise_old;
  logic                   fall_old;
  logic [CODE_BITS-1:0]   rise_marker_period;
  logic [CODE_BITS-1:0]   fall_marker_period;
  logic                   sample_low;
  logic                   inject_marker;
  logic [AGE_BITS-1:0]    inject_age;
  logic                   in_span;
  logic                   rise_marker;
  logic                   fall_marker;
  logic [8:0]             inject_count;
  logic [9:0]             inject_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rise_old      <= 1'b0;
      fall_old      <= 1'b0;
      inject_marker <= 1'b0;
    end else begin
      rise_old      <= rise_period_valid;
      fall_old      <= fall_period_valid;
      inject_marker <= inject_delay[SAMPLE_OFFSET-1];
    end
    sample             <= sample_count;
    rise_marker_period <= rise_period;
    fall_marker_period <= fall_period;
    sample_low         <= line_low;
  end

  // Samples since the latest injection, held at SPAN_LAST + 1 once past the span and
  // after reset.
  assign in_span     = inject_age >= AGE_BITS'(SPAN_FIRST) && inject_age <= AGE_BITS'(SPAN_LAST);
  assign rise_marker = rise_old && in_span;
  assign fall_marker = fall_old && in_span;

  // injection payload: bit 9 line low and no hit open, bits 8:0 injection count
  assign inject_payload = {sample_low && !hit_open, inject_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_age   <= AGE_BITS'(SPAN_LAST + 1);
      inject_count <= '0;
    end else if (inject_marker) begin
      inject_age   <= AGE_BITS'(1);
      inject_count <= inject_count + 1'b1;
    end else if (inject_age <= AGE_BITS'(SPAN_LAST)) begin
      inject_age   <= inject_age + 1'b1;
    end
  end

  // bundle queue
  typedef struct packed {
    logic [COARSE_BITS-1:0] sample;
    logic [SLOTS-1:0]       slots;
    logic [LOST_BITS-1:0]   lost;
    raw_hit_t               first_hit;
    logic [CODE_BITS-1:0]   second_lead;
    logic [CODE_BITS-1:0]   second_trail;
    logic [CODE_BITS-1:0]   rise_period;
    logic [CODE_BITS-1:0]   fall_period;
    logic [9:0]             inject;
  } bundle_t;

  localparam int POINTER_BITS = $clog2(BUNDLE_DEPTH);

  bundle_t                 queue [BUNDLE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   held;
  logic [LOST_BITS-1:0]    lost;
  logic [SLOTS-1:0]        due;
  logic [2:0]              due_count;
  logic                    push;
  logic                    pop;
  bundle_t                 incoming;

  assign due = {inject_marker, fall_marker, rise_marker, hit_valid[1], hit_valid[0], 1'b0};

  always_comb begin
    due_count = '0;
    for (int slot = 0; slot < SLOTS; slot++) due_count += 3'(due[slot]);
  end

  assign push = (|due || lost != '0) && held < (POINTER_BITS+1)'(BUNDLE_DEPTH);

  always_comb begin
    incoming              = '0;
    incoming.sample       = sample;
    incoming.slots        = due | {5'b0, lost != '0};
    incoming.lost         = lost;
    incoming.first_hit    = hit_word[0];
    incoming.second_lead  = hit_word[1].lead_code;
    incoming.second_trail = hit_word[1].trail_code;
    incoming.rise_period  = rise_marker_period;
    incoming.fall_period  = fall_marker_period;
    incoming.inject       = inject_payload;
  end

  always_ff @(posedge clk) begin
    if (push) queue[write_pointer] <= incoming;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      held          <= '0;
      lost          <= '0;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      held <= held + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
      if (push)
        lost <= '0;
      else if (|due)
        lost <= (lost > LOST_BITS'((1 << LOST_BITS) - 1) - LOST_BITS'(due_count))
                ? '1 : lost + LOST_BITS'(due_count);
    end
  end

  // head bundle
  // The head is copied out of the queue memory first, so that the memory read and
  // the slot selection do not share a cycle.
  // its slot mask is tracked in head_left instead
  /* verilator lint_off UNUSEDSIGNAL */
  bundle_t          head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             head_valid;
  logic [SLOTS-1:0] head_left;
  logic [SLOTS-1:0] next_slot;
  logic             load;
  logic             head_done;
  logic             fetch;
  raw_hit_t         word;

  always_comb begin
    next_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--)
      if (head_left[slot]) next_slot = SLOTS'(1) << slot;
  end

  assign load      = head_valid && (!raw_valid || raw_ready);
  assign head_done = load && (head_left & ~next_slot) == '0;
  assign fetch     = held != '0 && (!head_valid || head_done);
  assign pop       = fetch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      head_valid   <= 1'b0;
      head_left    <= '0;
    end else if (fetch) begin
      read_pointer <= read_pointer + 1'b1;
      head_valid   <= 1'b1;
      head_left    <= queue[read_pointer].slots;
    end else if (load) begin
      head_valid   <= !head_done;
      head_left    <= head_left & ~next_slot;
    end
    if (fetch) head <= queue[read_pointer];
  end

  // drain
  always_comb begin
    word = '0;
    case (1'b1)
      next_slot[SLOT_OVERFLOW]:    word = '{head.sample, MARKER_OVERFLOW, head.lost[9:2], head.lost[1:0]};
      next_slot[SLOT_FIRST_HIT]:   word = head.first_hit;
      next_slot[SLOT_SECOND_HIT]:  word = '{head.sample, head.second_lead, head.second_trail, 2'd0};
      next_slot[SLOT_RISE_PERIOD]: word = '{head.sample, MARKER_PERIOD, head.rise_period, 2'b00};
      next_slot[SLOT_FALL_PERIOD]: word = '{head.sample, MARKER_PERIOD, head.fall_period, 2'b10};
      next_slot[SLOT_INJECT]:      word = '{head.sample, MARKER_INJECT, head.inject[9:2], head.inject[1:0]};
      default:                     word = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)         raw_valid <= 1'b0;
    else if (load)      raw_valid <= 1'b1;
    else if (raw_ready) raw_valid <= 1'b0;
    if (load) raw_word <= word;
  end

`ifndef SYNTHESIS
  // the second hit of a sample always opened and closed in that sample
  always_ff @(posedge clk) begin
    if (rst_n && hit_valid[1])
      assert (hit_word[1].sample == sample && hit_word[1].tot_coarse == 2'd0)
      else $error("tdc_channel %0d: second hit not from its own sample", CHANNEL);
  end
`endif

endmodule
