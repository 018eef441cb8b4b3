// Configuration working copies refreshed from a reg-domain master
//
// An entry is sent whenever it is written, after every reset of the crossing
// and on each refresh pulse, to all copies together. Each copy has its own
// transaction crossing, whose destination register holds the word until the
// next transfer, and every word carries an update tag that flips with each
// send. Once two holding registers hold the new tag and the same word, or all
// three hold the new tag, the decision and the vote of the holding words are
// registered, one of each per working copy, and the working copies load from
// them in the next cycle. Between updates each working copy loads the vote of
// all copies every cycle. The crossing (source, transfers, holding and
// decision registers) and the working copies have separate resets, so a reset
// of the source's domain reloads the copies but never clears them.
module cdc_config #(
  parameter int              WIDTH       = 8,
  parameter int              ENTRIES     = 1,
  parameter int              COPIES      = 3,   // 1 or 3
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic                            clk_src,
  input  logic                            rst_src_n,
  input  logic [ENTRIES-1:0][WIDTH-1:0]   master,
  input  logic [ENTRIES-1:0]              written,
  input  logic                            refresh,

  input  logic                            clk_dst,
  // also read as data by the working tag, safe because it is released
  // synchronously to clk_dst
  /* verilator lint_off SYNCASYNCNET */
  input  logic                            rst_dst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                            rst_working_n,
  output logic [ENTRIES-1:0][WIDTH-1:0]   working,
  output logic                            valid,
  output logic                            update,
  // No entry waits to be sent and every copy's transfer has been answered.
  // Each destination answers in the cycle after its word arrives, and the
  // answer reaches the source through two flops and the busy flop, at least
  // two source cycles later. The working copies load two destination cycles
  // after the second agreeing word arrives, so with a destination clock at
  // least as fast as the source's, every word sent has been loaded by then.
  output logic                            idle
);

  localparam int INDEX_BITS = ENTRIES > 1 ? $clog2(ENTRIES) : 1;
  localparam int WORD_BITS  = 1 + INDEX_BITS + WIDTH;

  if (COPIES != 1 && COPIES != 3) begin : g_bad_copies
    $error("cdc_config: COPIES must be 1 or 3");
  end

  // Bitwise majority of three copies, which reduces to the copy itself when
  // there is only one
  localparam int MIDDLE = COPIES / 2;
  localparam int LAST   = COPIES - 1;

  function automatic logic [ENTRIES-1:0] vote_flags(input logic [COPIES-1:0][ENTRIES-1:0] flags);
    return (flags[0] & flags[MIDDLE]) | (flags[MIDDLE] & flags[LAST]) | (flags[0] & flags[LAST]);
  endfunction

  function automatic logic vote_bit(input logic [COPIES-1:0] flags);
    return (flags[0] && flags[MIDDLE]) || (flags[MIDDLE] && flags[LAST]) || (flags[0] && flags[LAST]);
  endfunction

  function automatic logic [WORD_BITS-1:0] vote_word(input logic [COPIES-1:0][WORD_BITS-1:0] word);
    return (word[0] & word[MIDDLE]) | (word[MIDDLE] & word[LAST]) | (word[0] & word[LAST]);
  endfunction

  function automatic logic [ENTRIES-1:0][WIDTH-1:0] vote_entries(input logic [COPIES-1:0][ENTRIES-1:0][WIDTH-1:0] word);
    return (word[0] & word[MIDDLE]) | (word[MIDDLE] & word[LAST]) | (word[0] & word[LAST]);
  endfunction

  // Source flags, voted. The dirty flags and the tag share one word per copy
  // because synthesis (wreduce) would fold a vector of three one-bit copies
  // with the same input into one flop, keep or not.
  typedef struct packed {
    logic               tag;
    logic [ENTRIES-1:0] dirty;
  } source_t;

  source_t [COPIES-1:0]           source_copies;
  logic [COPIES-1:0][ENTRIES-1:0] dirty_votes;
  logic [COPIES-1:0]              tag_votes;
  logic [ENTRIES-1:0]             dirty;
  logic                           tag;

  always_comb begin
    for (int c = 0; c < COPIES; c++) begin
      dirty_votes[c] = source_copies[c].dirty;
      tag_votes[c]   = source_copies[c].tag;
    end
  end

  assign dirty = vote_flags(dirty_votes);
  assign tag   = vote_bit(tag_votes);

  // Lowest dirty entry first
  logic [COPIES-1:0]     copy_ready;
  logic [INDEX_BITS-1:0] next_index;
  logic                  any_dirty;

  always_comb begin
    next_index = '0;
    any_dirty  = 1'b0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (dirty[e]) begin
        next_index = INDEX_BITS'(e);
        any_dirty  = 1'b1;
      end
    end
  end

  logic send;
  assign send = any_dirty && &copy_ready;
  assign idle = !any_dirty && &copy_ready;

  source_t source_next;

  always_comb begin
    source_next.tag = tag ^ send;
    for (int e = 0; e < ENTRIES; e++)
      source_next.dirty[e] = written[e] || refresh || (dirty[e] && !(send && next_index == INDEX_BITS'(e)));
  end

  always_ff @(posedge clk_src or negedge rst_src_n) begin
    if (!rst_src_n) source_copies <= {COPIES{source_t'{tag: 1'b0, dirty: '1}}};
    else            source_copies <= {COPIES{source_next}};
  end

  // One crossing per copy, its request register being the holding register
  logic [COPIES-1:0]                arrived;
  logic [COPIES-1:0][WORD_BITS-1:0] holding_copies;

  for (genvar c = 0; c < COPIES; c++) begin : gen_crossing
    logic unused_done;
    logic unused_response;

    cdc_transaction #(
      .REQUEST_BITS  (WORD_BITS),
      .RESPONSE_BITS (1)
    ) crossing (
      .clk_src       (clk_src),
      .rst_src_n     (rst_src_n),
      .start         (send),
      .request       ({!tag, next_index, master[next_index]}),
      .ready         (copy_ready[c]),
      .done          (unused_done),
      .response      (unused_response),
      .clk_dst       (clk_dst),
      .rst_dst_n     (rst_dst_n),
      .request_valid (arrived[c]),
      .request_data  (holding_copies[c]),
      .respond       (arrived[c]),
      .response_data (1'b1)
    );
  end

  // Working state of each copy: the entries, the valid flag and the tag of
  // the last update
  typedef struct packed {
    logic [ENTRIES-1:0][WIDTH-1:0] entries;
    logic                          valid;
    logic                          tag;
  } working_t;

  working_t [COPIES-1:0] working_copies;
  working_t              voted;

  always_comb begin
    logic [COPIES-1:0][ENTRIES-1:0][WIDTH-1:0] entries;
    logic [COPIES-1:0]                         valids;
    logic [COPIES-1:0]                         tags;
    for (int c = 0; c < COPIES; c++) begin
      entries[c] = working_copies[c].entries;
      valids[c]  = working_copies[c].valid;
      tags[c]    = working_copies[c].tag;
    end
    voted.entries = vote_entries(entries);
    voted.valid   = vote_bit(valids);
    voted.tag     = vote_bit(tags);
  end

  // A holding register is fresh while its tag differs from the working tag.
  // Two fresh registers load only if they agree, because the third may still
  // hold the previous word and a vote with it would mix the two words.
  logic [COPIES-1:0] fresh;
  logic              agreed;

  // The three compares are kept as nets of their own, so that synthesis
  // builds each as a tree and does not fold them into one deep chain with
  // the tags.
  (* keep *) logic   same_first;
  (* keep *) logic   same_second;
  (* keep *) logic   same_third;

  assign same_first  = holding_copies[0] == holding_copies[MIDDLE];
  assign same_second = holding_copies[MIDDLE] == holding_copies[LAST];
  assign same_third  = holding_copies[0] == holding_copies[LAST];
  logic              load;
  logic              pending;

  always_comb begin
    for (int c = 0; c < COPIES; c++) fresh[c] = holding_copies[c][WORD_BITS-1] != voted.tag;

    if (COPIES == 1)
      agreed = fresh[0];
    else
      agreed = (fresh[0] && fresh[MIDDLE] && same_first)
            || (fresh[MIDDLE] && fresh[LAST] && same_second)
            || (fresh[0] && fresh[LAST] && same_third);
  end

  assign load = (agreed || &fresh) && !pending;

  // Registered decision and word, one of each per working copy. The word is
  // the vote taken in the cycle of the decision, so an upset that reaches a
  // holding register after the comparison cannot mix the new word with the
  // old one that a late third holding register still has. An upset in one
  // decision or word flop changes one working copy only, which the vote of
  // the next cycle restores. The decision is not taken again while one is
  // pending, so every update loads once.
  typedef struct packed {
    logic                 load;
    logic [WORD_BITS-1:0] word;
  } decision_t;

  decision_t [COPIES-1:0] decision_copies;
  logic [COPIES-1:0]      load_votes;

  always_comb
    for (int c = 0; c < COPIES; c++) load_votes[c] = decision_copies[c].load;

  assign pending = vote_bit(load_votes);

  always_ff @(posedge clk_dst or negedge rst_dst_n) begin
    if (!rst_dst_n) decision_copies <= '0;
    else            decision_copies <= {COPIES{decision_t'{load: load, word: vote_word(holding_copies)}}};
  end

  // Each copy loads its own registered word
  working_t [COPIES-1:0] working_next;

  always_comb begin
    for (int c = 0; c < COPIES; c++) begin
      logic                  loaded_tag;
      logic [INDEX_BITS-1:0] loaded_index;
      logic [WIDTH-1:0]      loaded_value;

      {loaded_tag, loaded_index, loaded_value} = decision_copies[c].word;
      working_next[c] = voted;

      // The tag belongs to the crossing. It follows the holding registers
      // to 0 while the crossing is held, so that the first transfer after
      // the release is fresh and a cleared holding register is not.
      if (!rst_dst_n) working_next[c].tag = 1'b0;

      if (decision_copies[c].load) begin
        working_next[c].tag = loaded_tag;
        for (int e = 0; e < ENTRIES; e++)
          if (ENTRIES == 1 || loaded_index == INDEX_BITS'(e)) working_next[c].entries[e] = loaded_value;
        if (loaded_index == INDEX_BITS'(ENTRIES - 1)) working_next[c].valid = 1'b1;
      end
    end
  end

  // The valid flag is read through a synchronizer in reg, which must see a
  // flop, so the vote is registered once more
  always_ff @(posedge clk_dst or negedge rst_working_n) begin
    if (!rst_working_n) begin
      working_copies <= {COPIES{working_t'{entries: {ENTRIES{RESET_VALUE}}, valid: 1'b0, tag: 1'b0}}};
      update         <= 1'b0;
      valid          <= 1'b0;
    end else begin
      working_copies <= working_next;
      update         <= pending;
      valid          <= voted.valid;
    end
  end

  assign working = voted.entries;

endmodule
