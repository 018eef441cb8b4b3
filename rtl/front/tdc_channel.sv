// One tdc channel: delay line, encoder, pairing, markers and the bundle register.
//
// Every sample that yields words becomes one bundle: an optional overflow marker, up to
// two hits, the period markers, the unpaired-edge marker and the injection marker, in
// that order. The bundle register takes a bundle when it is empty or gives its last word
// in that cycle, and hands out one word per cycle on a valid/ready port. A bundle that
// finds it busy is lost whole, its words are added to the lost count, and the next bundle
// taken leads with the overflow marker. While the latency buffer's write side is in
// reset no bundle is taken and the held words are dropped, so no word waits through a
// reset with a stale sample. Dropped words are not counted, so the lost count saturates
// instead.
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
  input  logic                   raw_ready,
  input  logic                   buffer_reset
);

  localparam int LOST_BITS = 10;
  localparam int SLOTS     = 7;

  typedef enum logic [2:0] {
    SLOT_OVERFLOW, SLOT_FIRST_HIT, SLOT_SECOND_HIT, SLOT_RISE_PERIOD, SLOT_FALL_PERIOD,
    SLOT_UNPAIRED, SLOT_INJECT
  } slot_e;

  // line and encoder
  // A polarity is either new or old in one sample, so its code output holds the
  // period on an old edge, and the second hit's codes are this sample's codes.
  logic [TAPS-1:0]      taps;
  logic                 rise_new;
  logic [CODE_BITS-1:0] rise_field;
  logic                 fall_new;
  logic [CODE_BITS-1:0] fall_field;
  logic                 rise_old;
  logic                 fall_old;
  logic                 rise_earlier;
  logic                 sample_low;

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
    .rise_code        (rise_field),
    .fall_new         (fall_new),
    .fall_code        (fall_field),
    .rise_period_valid(rise_old),
    .fall_period_valid(fall_old),
    .rise_earlier     (rise_earlier),
    .line_low         (sample_low)
  );

  // pairing, in the cycle of the encoder outputs
  logic [1:0] hit_valid;
  raw_hit_t   hit_word [2];
  raw_hit_t   first_hit;
  raw_hit_t   second_hit;
  logic [2:0] first_back;
  logic       first_no_trail;
  logic       hit_open;
  logic       unpaired;

  edge_pairing pairing (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample        (sample_count),
    .rise_new      (rise_new),
    .rise_code     (rise_field),
    .fall_new      (fall_new),
    .fall_code     (fall_field),
    .rise_earlier  (rise_earlier),
    .word_valid    (hit_valid),
    .word          (hit_word),
    .first_back    (first_back),
    .first_no_trail(first_no_trail),
    .open          (hit_open),
    .unpaired      (unpaired)
  );

  // Icarus cannot select a member of an unpacked array element, so the words are copied out.
  assign first_hit  = hit_word[0];
  assign second_hit = hit_word[1];

  // injection toggle
  // The previous-value flop follows the synchronizer in reset too, so a toggle left
  // high by the pulser side does not look like an injection after release. The delay
  // brings the toggle to the cycle of its sample's encoder outputs.
  logic                     inject_sync;
  logic                     inject_previous;
  logic [SAMPLE_OFFSET-1:0] inject_delay;
  logic                     toggle_seen;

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

  assign toggle_seen = inject_delay[SAMPLE_OFFSET-1];

  // injection span and marker
  // The age counts samples since the latest toggle and rests at SPAN_LAST + 1. Only a
  // toggle restarts it, so it passes MARKER_DELAY once per toggle, and a toggle that
  // comes before the marker of the previous one replaces it.
  localparam int AGE_BITS = $clog2(SPAN_LAST + 2);

  logic [AGE_BITS-1:0] inject_age;
  logic [AGE_BITS-1:0] next_age;
  logic                in_span;
  logic                inject_marker;
  logic [8:0]          inject_count;
  logic [9:0]          inject_payload;

  // The restart is written as logic, so that toggle_seen does not become a
  // set/reset net of the age flops.
  assign next_age       = ((inject_age + AGE_BITS'(inject_age <= AGE_BITS'(SPAN_LAST))) &
                           {AGE_BITS{!toggle_seen}}) | AGE_BITS'(toggle_seen);
  assign inject_payload = {sample_low && !hit_open, inject_count};

  assign in_span       = inject_age >= AGE_BITS'(SPAN_FIRST) && inject_age <= AGE_BITS'(SPAN_LAST);
  assign inject_marker = inject_age == AGE_BITS'(MARKER_DELAY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_age   <= AGE_BITS'(SPAN_LAST + 1);
      inject_count <= '0;
    end else begin
      inject_age   <= next_age;
      if (inject_marker) inject_count <= inject_count + 1'b1;
    end
  end

  // bundle register
  // A first hit with no trailing edge is never from the bundle's own sample, so a
  // timeout, four samples back, is kept as no trailing edge and distance 0.
  typedef struct packed {
    logic [COARSE_BITS-1:0] sample;
    logic [LOST_BITS-1:0]   lost;
    logic                   first_no_trail;
    logic [1:0]             first_back;
    logic [CODE_BITS-1:0]   first_lead;
    logic [CODE_BITS-1:0]   rise;
    logic [CODE_BITS-1:0]   fall;
    logic [9:0]             inject;
  } bundle_t;

  logic [SLOTS-1:0]     due;
  logic [2:0]           due_count;
  logic                 lost_any;
  logic [LOST_BITS-1:0] lost_total;
  logic                 take;
  bundle_t              incoming;

  assign due[SLOT_OVERFLOW]    = lost_any;
  assign due[SLOT_FIRST_HIT]   = hit_valid[0];
  assign due[SLOT_SECOND_HIT]  = hit_valid[1];
  assign due[SLOT_RISE_PERIOD] = rise_old && in_span;
  assign due[SLOT_FALL_PERIOD] = fall_old && in_span;
  assign due[SLOT_UNPAIRED]    = unpaired && in_span;
  assign due[SLOT_INJECT]      = inject_marker;

  // Word count of a lost bundle, written out as two full adders so that synthesis
  // does not build carry chains for it. The overflow slot is not counted.
  logic [1:0] low_count;
  logic [1:0] high_count;

  assign low_count  = {(due[1] & due[2]) | (due[1] & due[3]) | (due[2] & due[3]), due[1] ^ due[2] ^ due[3]};
  assign high_count = {(due[4] & due[5]) | (due[4] & due[6]) | (due[5] & due[6]), due[4] ^ due[5] ^ due[6]};
  assign due_count  = {(low_count[1] & high_count[1]) |
                       ((low_count[1] ^ high_count[1]) & low_count[0] & high_count[0]),
                       low_count[1] ^ high_count[1] ^ (low_count[0] & high_count[0]),
                       low_count[0] ^ high_count[0]};

  // lost count
  // The words of a lost bundle wait one cycle in lost_pending before they are added,
  // which keeps the adder off the path from the pairing through take. lost_total is
  // the count up to the previous sample.
  logic [LOST_BITS-1:0] lost;
  logic [2:0]           lost_pending;
  logic [LOST_BITS:0]   lost_sum;

  assign lost_sum   = {1'b0, lost} + (LOST_BITS+1)'(lost_pending);
  assign lost_total = lost_sum[LOST_BITS-1:0] | {LOST_BITS{lost_sum[LOST_BITS]}};
  assign lost_any   = lost != '0 || lost_pending != '0;

  // The first hit's leading sample is at most four samples back, so the register keeps
  // only the distance. Its trailing code is either none or the sample's falling code.
  always_comb begin
    incoming.sample         = sample_count;
    incoming.lost           = lost_total;
    incoming.first_no_trail = first_no_trail;
    incoming.first_back     = first_back[1:0];
    incoming.first_lead     = first_hit.lead_code;
    incoming.rise           = rise_field;
    incoming.fall           = fall_field;
    incoming.inject         = inject_payload;
  end

  // latency buffer reset
  // The write side's reset comes from the latency buffer, across the chip, so it is
  // registered here first. The buffer refuses words from the start of its reset and
  // shows ready only a cycle after its release, so seeing the reset a cycle late at
  // either end loses no word and writes none. A buffer reset clears the valid flags
  // and saturates the lost count through their logic. As a second reset term it would
  // give each channel's flags a set/reset net, and so a logic tile, of their own.
  logic buffer_held;

  always_ff @(posedge clk) buffer_held <= buffer_reset;

  // held bundle
  // head_left keeps the slots still to give, and the lowest of them is the next word.
  /* verilator lint_off UNUSEDSIGNAL */
  bundle_t          head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             head_valid;
  logic [SLOTS-1:0] head_left;
  logic             head_single;
  logic [SLOTS-1:0] next_slot;
  logic [SLOTS-1:0] left_after;
  logic             load;
  logic             head_done;
  logic             drop;

  function automatic logic single_slot(input logic [SLOTS-1:0] slots);
    logic seen;
    logic several;
    seen    = 1'b0;
    several = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      several = several | (seen & slots[slot]);
      seen    = seen | slots[slot];
    end
    return seen && !several;
  endfunction

  always_comb begin
    next_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--)
      if (head_left[slot]) next_slot = SLOTS'(1) << slot;
  end

  // The last-word flag is a flop, so that take and the lost count do not wait for the
  // slot pick.
  assign left_after = head_left & ~next_slot;
  assign load       = head_valid && (!raw_valid || raw_ready);
  assign head_done  = load && head_single;
  assign take       = |due && (!head_valid || head_done) && !buffer_held;
  assign drop       = buffer_held && (head_valid || raw_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      head_left   <= '0;
      head_single <= 1'b0;
      lost        <= '0;
      lost_pending <= '0;
    end else begin
      head_valid <= take || (head_valid && !head_done && !buffer_held);
      if (take) begin
        head_left   <= due;
        head_single <= single_slot(due);
      end else if (load) begin
        head_left   <= left_after;
        head_single <= single_slot(left_after);
      end
      lost         <= (lost_total | {LOST_BITS{drop}}) & {LOST_BITS{!take}};
      lost_pending <= due_count & {3{!take}};
    end
    if (take) head <= incoming;
  end

  // drain
  logic                   first_timeout;
  logic [2:0]             back;
  logic [COARSE_BITS-1:0] word_sample;
  logic [1:0]             first_tot;
  logic [CODE_BITS-1:0]   first_trail;
  raw_hit_t               word;

  assign first_timeout = head.first_no_trail && head.first_back == 2'd0;
  assign back          = next_slot[SLOT_FIRST_HIT] ? (first_timeout ? 3'd4 : {1'b0, head.first_back})
                       : next_slot[SLOT_INJECT]    ? 3'(MARKER_DELAY) : 3'd0;
  assign word_sample   = head.sample - COARSE_BITS'(back);
  assign first_tot     = first_timeout ? 2'd3 : head.first_back;
  assign first_trail   = head.first_no_trail ? CODE_NO_TRAIL : head.fall;

  // Exactly one slot is picked whenever the word is loaded, so the word needs no
  // default value. Every marker code holds the bits of the injection code, so the
  // codes can be ORed onto it.
  logic [CODE_BITS-1:0] marker_code;
  logic [9:0]           marker_payload;

  assign marker_code = MARKER_INJECT | (next_slot[SLOT_OVERFLOW] ? MARKER_OVERFLOW : '0)
                     | (next_slot[SLOT_RISE_PERIOD] || next_slot[SLOT_FALL_PERIOD] ? MARKER_PERIOD : '0)
                     | (next_slot[SLOT_UNPAIRED] ? MARKER_UNPAIRED : '0);

  always_comb begin
    marker_payload = {head.fall, next_slot[SLOT_FALL_PERIOD], 1'b0};
    if (next_slot[SLOT_OVERFLOW])    marker_payload = head.lost[9:0];
    if (next_slot[SLOT_INJECT])      marker_payload = head.inject;
    if (next_slot[SLOT_RISE_PERIOD]) marker_payload[9:2] = head.rise;
  end

  // The second hit's zero ToT coarse is masked in, so that the slot bit does not
  // become a reset net of the two word flops.
  logic [1:0] word_tot;

  assign word_tot = next_slot[SLOT_FIRST_HIT] ? first_tot
                  : marker_payload[1:0] & {2{!next_slot[SLOT_SECOND_HIT]}};

  always_comb begin
    word = '{word_sample, marker_code, marker_payload[9:2], word_tot};
    if (next_slot[SLOT_FIRST_HIT])  word = '{word_sample, head.first_lead, first_trail, word_tot};
    if (next_slot[SLOT_SECOND_HIT]) word = '{word_sample, head.rise, head.fall, word_tot};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) raw_valid <= 1'b0;
    else        raw_valid <= (load || (raw_valid && !raw_ready)) && !buffer_held;
    if (load) raw_word <= word;
  end

`ifndef SYNTHESIS
  // The register rebuilds both hits from fields that these assertions show to be
  // sufficient: the second hit opened and closed in its own sample, and the first
  // hit's ToT coarse follows from its distance to the sample.
  always_ff @(posedge clk) begin
    if (rst_n && head_valid)
      assert (head_single == ($countones(head_left) == 1))
      else $error("tdc_channel %0d: last-word flag %b with slots %b", CHANNEL, head_single, head_left);
    if (rst_n && hit_valid[1])
      assert (second_hit.sample == sample_count && second_hit.tot_coarse == 2'd0 &&
              second_hit.lead_code == rise_field && second_hit.trail_code == fall_field)
      else $error("tdc_channel %0d: second hit not from its own sample", CHANNEL);
    if (rst_n && hit_valid[0])
      assert (first_back == 3'(sample_count - first_hit.sample) && first_back <= 3'd4 &&
              (first_back == 3'd4) == (first_no_trail && first_back[1:0] == 2'd0) &&
              first_hit.tot_coarse == (first_back[2] ? 2'd3 : first_back[1:0]) &&
              first_hit.trail_code == (first_no_trail ? CODE_NO_TRAIL : fall_field))
      else $error("tdc_channel %0d: first hit %0d samples back with ToT coarse %0d", CHANNEL,
                  first_back, first_hit.tot_coarse);
  end
`endif

endmodule
