// Leading and trailing edge pairing into raw hits.
//
// One sample is processed per cycle, and its words and flags leave in the same cycle,
// so only the open hit is kept in flops. A pending timeout is emitted first, then the
// sample's new edges in time order (larger code first). A rising edge opens a hit and
// emits any hit still open with no trailing edge, a falling edge closes the open hit,
// and a hit still open four samples after its leading edge is emitted without one.
// At most two words result per sample, and when there are two the second is always
// the hit opened and closed inside this sample. A falling edge that finds no open hit
// gives no word and is flagged as unpaired. The open output is the state after the sample.
module edge_pairing
  import bergamot_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [COARSE_BITS-1:0] sample,
  input  logic                   rise_new,
  input  logic [CODE_BITS-1:0]   rise_code,
  input  logic                   fall_new,
  input  logic [CODE_BITS-1:0]   fall_code,
  input  logic                   rise_earlier,
  output logic [1:0]             word_valid,
  output raw_hit_t               word [2],
  output logic [2:0]             first_back,
  output logic                   first_no_trail,
  output logic                   open,
  output logic                   unpaired
);

  localparam int GROUP_BITS = 4;

  logic                   hit_open;
  logic [2:0]             age;
  logic [COARSE_BITS-1:0] lead_sample;
  logic [CODE_BITS-1:0]   lead_code;

  // edges of this sample in time order
  // Two new edges of one sample come from different encoder groups, so their group
  // numbers alone decide the order, and the encoder compares them a stage earlier.
  logic timeout;
  logic held;
  logic rise_first;
  logic own_hit;
  logic older_word;

  assign timeout    = hit_open && age == 3'd4;
  assign held       = hit_open && !timeout;
  assign rise_first = rise_new && (!fall_new || rise_earlier);
  assign own_hit    = rise_first && fall_new;
  assign older_word = timeout || (held && (rise_new || fall_new));

  // words
  // The first word is the older hit when there is one, else the hit of this sample.
  // An older hit ends without a trailing edge on a timeout or when a new leading edge
  // comes first.
  logic older_no_trail;

  assign older_no_trail = timeout || rise_first;
  assign word_valid     = {older_word && own_hit, older_word || own_hit};
  assign word[1]        = '{sample, rise_code, fall_code, 2'd0};
  assign word[0]        = older_word ? '{lead_sample, lead_code,
                                         older_no_trail ? CODE_NO_TRAIL : fall_code,
                                         timeout ? 2'd3 : age[1:0]}
                                     : word[1];
  assign first_back     = {3{older_word}} & (timeout ? 3'd4 : age);
  assign first_no_trail = older_word && older_no_trail;
  assign unpaired       = fall_new && !rise_first && !held;

  // a rising edge that comes last leaves its hit open
  logic open_next;

  assign open_next = rise_new ? !own_hit : held && !fall_new;
  assign open      = open_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_open <= 1'b0;
      age      <= '0;
    end else begin
      hit_open <= open_next;
      // Age only matters while a hit is open, and every opening restarts it. The
      // restart is written as logic so that rise_new does not become a set/reset net
      // of its own, which would hold a whole logic tile's flop control.
      age      <= ((age + 3'd1) & {3{!rise_new}}) | {2'b00, rise_new};
    end
    if (rise_new) begin
      lead_sample <= sample;
      lead_code   <= rise_code;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (rst_n && rise_new && fall_new)
      assert (rise_code[CODE_BITS-1 -: GROUP_BITS] != fall_code[CODE_BITS-1 -: GROUP_BITS] &&
              rise_earlier == (rise_code[CODE_BITS-1 -: GROUP_BITS] > fall_code[CODE_BITS-1 -: GROUP_BITS]))
      else $error("edge_pairing: rising code %0d and falling code %0d share a group or are out of order",
                  rise_code, fall_code);
`endif

endmodule
