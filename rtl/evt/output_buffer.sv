// Finished words of the back ends on their way to the event builder
//
// Every lookup group writes into its own output_buffer, a 512 x 72 block RAM
// with 128 words and a write and a read pointer for each of its channels. One
// output_reader serves every buffer. It follows the builder's order, one
// channel after another, and reads ahead through a request register, the
// RAM's output register and its SECDED decoder with up to five reads in
// flight. Each word carries the low eight bits of its trigger number, which
// the reader checks against the event that the builder is filling.

// The group buffers and their reader share this file, so every file list that
// names the output buffer pulls in both.
/* verilator lint_off DECLFILENAME */

module output_buffer
  import bergamot_pkg::*;
#(
  parameter int CHANNELS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // trigger releases and the tag of the newest one, from the reader
  input  logic                     release_valid,
  input  logic [7:0]               release_tag,

  // from the lookup
  input  logic                     write_valid,
  input  logic [1:0]               write_channel,
  input  logic [1:0]               write_kind,
  input  logic [53:0]              write_word,
  output logic [CHANNELS-1:0]      room,

  // to the reader
  output logic [CHANNELS-1:0]      waiting,
  output logic [CHANNELS-1:0]      single_word,
  output logic [CHANNELS-1:0][7:0] write_pointer,
  output logic [CHANNELS-1:0][7:0] read_pointer,
  input  logic                     read_enable,
  input  logic [8:0]               read_address,
  output logic [71:0]              read_data,
  input  logic [CHANNELS-1:0]      read_advance
);

  localparam int DATA_BITS = 64;
  localparam int ECC_BITS  = 8;
  localparam int ROOM_MOST = 126;

  if (CHANNELS < 1 || CHANNELS > 4) begin : g_bad_channels
    $error("output_buffer: CHANNELS must be 1 to 4");
  end

  // Local reset, one cycle behind the unit reset and low from configuration
  // on. It is kept so that every group has its own copy next to its EBR,
  // instead of one flop merged with the others that reaches across the chip.
  // Room is gated with this copy alone. The lookup gates its writes with its
  // own flop of the same unit reset, so both ends of the port enter and leave
  // reset in the same cycle and no word is taken while the pointers are held.
  /* verilator lint_off PROCASSINIT */
  logic local_rst_n = 1'b0;
  /* verilator lint_on PROCASSINIT */

  (* keep *) always_ff @(posedge clk) local_rst_n <= rst_n;

  // Open triggers of each channel: released, with the end mark not yet
  // written. A channel's words belong to the oldest. A matcher can take the
  // next trigger while its last end mark still waits for the lookup and
  // another is owed, so the count goes to three. We keep three copies and
  // vote, because a wrong count would tag every later word of the channel
  // wrongly.
  logic [CHANNELS-1:0]           write_select;
  logic [CHANNELS-1:0]           end_written;
  logic [2:0][CHANNELS-1:0][1:0] open_copies;
  logic [CHANNELS-1:0][1:0]      open;
  logic [CHANNELS-1:0][1:0]      open_next;
  logic                          release_seen;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      write_select[c] = write_valid && write_channel == 2'(c);
      end_written[c]  = write_select[c] && write_kind == 2'd3;
      open[c]         = (open_copies[0][c] & open_copies[1][c]) | (open_copies[0][c] & open_copies[2][c]) |
                        (open_copies[1][c] & open_copies[2][c]);
      open_next[c]    = open[c];
      if (release_seen && !end_written[c] && open[c] != 2'd3) open_next[c] = open[c] + 2'd1;
      if (!release_seen && end_written[c] && open[c] != 2'd0) open_next[c] = open[c] - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    release_seen <= local_rst_n && release_valid;
    for (int copy = 0; copy < 3; copy++) open_copies[copy] <= local_rst_n ? open_next : '0;
  end

  // Write side. The reset stays out of the RAM's write enable, because a word
  // written while the pointers are held is never read. A word carries the
  // newest tag less the channel's open triggers after the first. The code is
  // linear, so the check bits of the three possible tags are formed from
  // registers and added to those of the word once the channel is known, which
  // keeps the late write channel off the encoder.
  logic [2:0][7:0]          tags;
  logic [2:0][ECC_BITS-1:0] tag_ecc;
  logic [ECC_BITS-1:0]      body_ecc;
  logic [1:0]               write_open;
  logic [7:0]               write_tag;
  logic [ECC_BITS-1:0]      write_tag_ecc;
  logic [DATA_BITS-1:0]     write_data;
  logic [ECC_BITS-1:0]      write_ecc;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) tags[k] <= release_tag - 8'(k);
  end

  secded_encoder #(.DATA_BITS(DATA_BITS), .ECC_BITS(ECC_BITS)) body_encoder (
    .data({8'd0, write_kind, write_word}), .ecc(body_ecc)
  );
  for (genvar k = 0; k < 3; k++) begin : g_tag
    secded_encoder #(.DATA_BITS(DATA_BITS), .ECC_BITS(ECC_BITS)) encoder (.data({tags[k], 56'd0}), .ecc(tag_ecc[k]));
  end

  always_comb begin
    write_open    = open[write_channel];
    write_tag     = tags[0];
    write_tag_ecc = tag_ecc[0];
    if (write_open == 2'd2) begin
      write_tag     = tags[1];
      write_tag_ecc = tag_ecc[1];
    end else if (write_open == 2'd3) begin
      write_tag     = tags[2];
      write_tag_ecc = tag_ecc[2];
    end
  end

  assign write_data = {write_tag, write_kind, write_word};
  assign write_ecc  = body_ecc ^ write_tag_ecc;

  block_ram #(.WIDTH(DATA_BITS + ECC_BITS), .ADDRESS_BITS(9)) ram (
    .clk_write(clk), .write_enable(|write_select),
    .write_address({write_channel, write_pointer[write_channel][6:0]}),
    .write_data({write_ecc, write_data}),
    .clk_read(clk), .read_enable, .read_address, .read_data
  );

  // Pointers and room. The next room is taken from the count at the start
  // of the cycle and the two strobes, because the write strobe comes late
  // from the lookup's window cut.
  logic [CHANNELS-1:0][7:0] count;
  logic [CHANNELS-1:0]      room_held;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      count[c]       = write_pointer[c] - read_pointer[c];
      waiting[c]     = count[c] != '0;
      single_word[c] = count[c] == 8'd1;
    end
  end

  assign room = local_rst_n ? room_held : '0;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      room_held     <= '1;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        write_pointer[c] <= write_pointer[c] + 8'(write_select[c]);
        read_pointer[c]  <= read_pointer[c] + 8'(read_advance[c]);
        room_held[c]     <= count[c] < 8'(ROOM_MOST) ||
                            count[c] == 8'(ROOM_MOST) && (!write_select[c] || read_advance[c]) ||
                            count[c] == 8'(ROOM_MOST + 1) && read_advance[c] && !write_select[c];
      end
    end
  end

`ifndef SYNTHESIS
  // A fourth open trigger would be counted as the third, and the channel's
  // tags would run one ahead from then on
  always_ff @(posedge clk)
    for (int c = 0; c < CHANNELS; c++)
      if (local_rst_n && release_seen && !end_written[c])
        assert (open[c] != 2'd3) else $error("output_buffer: channel %0d has a fourth trigger open", c);
`endif

endmodule

module output_reader
  import bergamot_pkg::*;
#(
  parameter int  CHANNELS = NUM_CHANNELS,
  localparam int GROUPS   = (CHANNELS + 3) / 4
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // trigger releases to the matchers and triggers taken by the builder
  input  logic                       release_valid,
  input  logic                       trigger_take,
  input  logic                       trigger_pending,
  output logic [7:0]                 release_tag,

  // output buffers, four channels each
  input  logic [CHANNELS-1:0]        waiting,
  input  logic [CHANNELS-1:0]        single_word,
  input  logic [CHANNELS-1:0][7:0]   write_pointer,
  input  logic [CHANNELS-1:0][7:0]   read_pointer,
  output logic [GROUPS-1:0]          read_enable,
  output logic [8:0]                 read_address,
  input  logic [GROUPS-1:0][71:0]    read_data,
  output logic [CHANNELS-1:0]        read_advance,

  // event builder
  output logic [CHANNELS-1:0]        hit_valid,
  output logic [CHANNELS-1:0][63:0]  hit_word,
  output logic [CHANNELS-1:0]        hit_end,
  output logic [CHANNELS-1:0]        hit_error,
  input  logic [CHANNELS-1:0]        hit_ready,

  // words taken or skipped with a corrected or an uncorrectable error, or
  // with a tag of another event, by channel and for any channel
  output logic [CHANNELS-1:0]        single_error,
  output logic [CHANNELS-1:0]        double_error,
  output logic [CHANNELS-1:0]        tag_error,
  output logic                       any_single_error,
  output logic                       any_double_error
);

  localparam int INDEX_BITS = CHANNELS > 1 ? $clog2(CHANNELS) : 1;
  localparam int DEPTH        = 5;

  // Local reset, kept apart from the builder's and the buffers' copies of the
  // same unit reset, which switch in the same cycle
  /* verilator lint_off PROCASSINIT */
  logic local_rst_n = 1'b0;
  /* verilator lint_on PROCASSINIT */

  (* keep *) always_ff @(posedge clk) local_rst_n <= rst_n;

  // Trigger numbers. The releases give the tags that the buffers write, and
  // the triggers taken give the event that the builder fills. Both counts
  // are voted from three copies, because a wrong count would put every
  // later word out of step.
  logic [2:0][7:0] release_copies;
  logic [2:0][7:0] taken_copies;
  logic [7:0]      released;
  logic [7:0]      taken;
  logic [7:0]      released_next;
  logic [7:0]      taken_next;
  logic [7:0]      expected;

  assign released      = (release_copies[0] & release_copies[1]) | (release_copies[0] & release_copies[2]) |
                         (release_copies[1] & release_copies[2]);
  assign taken         = (taken_copies[0] & taken_copies[1]) | (taken_copies[0] & taken_copies[2]) |
                         (taken_copies[1] & taken_copies[2]);
  assign released_next = released + 8'(release_valid);
  assign taken_next    = taken + 8'(trigger_take);

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 3; copy++) begin
      release_copies[copy] <= local_rst_n ? released_next : '0;
      taken_copies[copy]   <= local_rst_n ? taken_next : '0;
    end
    release_tag <= local_rst_n ? released_next : '0;
    expected    <= local_rst_n ? taken_next : '0;
  end

  // Issue. A fresh channel starts at its read pointer, and a channel that
  // keeps going counts on from the last read. A word is taken to be the
  // channel's end mark when it is the last one written, or whenever a
  // released trigger waits for the builder, because the segments then may
  // hold the next event's words behind the end marks. The reader moves on to
  // the next channel's first word right behind a word taken as an end mark.
  logic [INDEX_BITS-1:0] issue_channel;
  logic [CHANNELS-1:0]   issue_select;
  logic                  issue_stream;
  logic [7:0]            issue_next;
  logic [7:0]            issue_pointer;
  logic [7:0]            issue_write;
  logic                  issue_waiting;
  logic                  issue_last;
  logic                  issue_blocked;
  logic                  issue;
  logic [INDEX_BITS-1:0] following;

  // Reads in flight: 1 in the request register, 2 in the RAM, 3 at its
  // output register, 4 past the group multiplexer, 5 decoded
  logic [DEPTH:1]                 stage_valid;
  logic [DEPTH:1][INDEX_BITS-1:0] stage_channel;
  logic [DEPTH:1]                 stage_last;
  logic [3:1][7:0]                stage_pointer;
  logic [3:2][GROUPS-1:0]         stage_group;

  function automatic logic [INDEX_BITS-1:0] next_channel(logic [INDEX_BITS-1:0] channel);
    return 32'(channel) == CHANNELS - 1 ? '0 : channel + 1'b1;
  endfunction

  always_comb begin
    issue_pointer = '0;
    issue_write   = '0;
    issue_waiting = 1'b0;
    issue_last    = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (issue_select[c]) begin
        issue_pointer |= read_pointer[c];
        issue_write   |= write_pointer[c];
        issue_waiting |= waiting[c];
        issue_last    |= single_word[c];
      end
    end
    if (issue_stream) begin
      issue_pointer = issue_next;
      issue_waiting = issue_next != issue_write;
      issue_last    = issue_next + 8'd1 == issue_write;
    end
    issue_last |= trigger_pending;

    issue_blocked = 1'b0;
    for (int s = 1; s <= DEPTH; s++)
      if (stage_valid[s] && stage_channel[s] == issue_channel) issue_blocked = !issue_stream;
    if ((read_advance & issue_select) != '0) issue_blocked = !issue_stream;

    following = next_channel(issue_channel);
  end

  // Early check of the guess on the stored kind at the RAM's output register.
  // A wrong guess drops the two younger reads and costs three read slots.
  // The decoded kind is checked again at the end of the pipeline, which
  // catches a kind bit corrected there.
  logic [1:0] stored_kind;
  logic       stored_end;
  logic       early_redirect;

  always_comb begin
    stored_kind = '0;
    for (int g = 0; g < GROUPS; g++) stored_kind |= read_data[g][55:54] & {2{stage_group[3][g]}};
  end

  assign stored_end     = stored_kind == 2'd3;
  assign early_redirect = stage_valid[3] && stored_end != stage_last[3];

  // Decoder behind the group multiplexer
  logic [71:0] selected;
  logic [63:0] decoded;
  logic [6:0]  syndrome;
  logic        parity_error;
  logic        corrected;
  logic        detected;
  logic [63:0] out_word;
  logic        out_corrected;
  logic        out_detected;

  secded_syndrome #(.DATA_BITS(64), .ECC_BITS(8), .FLAT_PARITY(1)) check (
    .data_in(selected[63:0]), .ecc_in(selected[71:64]), .syndrome, .parity_error
  );

  secded_correct #(.DATA_BITS(64), .ECC_BITS(8)) correct (
    .data_in(selected[63:0]), .syndrome, .parity_error, .data_out(decoded), .corrected, .detected
  );

  // Word at the end of the pipeline. A tag behind the event being filled
  // belongs to an event already closed, and the word is skipped. A tag ahead
  // of it means that the channel's words for this event are gone, so the
  // channel is closed with an end mark flagged as an error and its words wait
  // for their own event. An uncorrectable word is taken as read, because its
  // tag cannot be trusted.
  logic [CHANNELS-1:0]   out_select;
  logic [7:0]            distance;
  logic                  behind;
  logic                  ahead;
  logic                  skip;
  logic                  ready;
  logic                  take;
  logic                  out_end;
  logic                  flush;
  logic [INDEX_BITS-1:0] restart_channel;
  logic [INDEX_BITS-1:0] ready_channel;

  always_comb begin
    out_select = '0;
    out_select[stage_channel[DEPTH]] = 1'b1;

    ready_channel = '0;
    for (int c = 0; c < CHANNELS; c++) if (hit_ready[c]) ready_channel |= INDEX_BITS'(c);
  end

  assign distance = out_word[63:56] - expected;
  assign behind   = !out_detected && distance[7];
  assign ahead    = !out_detected && distance != '0 && !distance[7];
  assign skip     = stage_valid[DEPTH] && behind;
  assign ready    = |(hit_ready & out_select);
  assign take     = stage_valid[DEPTH] && !behind && ready;
  assign out_end  = ahead || out_word[55:54] == 2'd3;

  // After a skipped word the reader still needs the channel, after a word
  // that was not taken it returns to where the builder is, and after a taken
  // word whose kind was guessed wrong it goes on from that word. The read
  // pointer of the channel has moved past every older word by then.
  always_comb begin
    flush           = 1'b0;
    restart_channel = stage_channel[DEPTH];
    if (skip) begin
      flush = stage_last[DEPTH];
    end else if (stage_valid[DEPTH] && !ready) begin
      flush = 1'b1;
      if (hit_ready != '0) restart_channel = ready_channel;
    end else if (take) begin
      flush = out_end != stage_last[DEPTH];
      if (out_end) restart_channel = next_channel(stage_channel[DEPTH]);
    end
  end

  assign issue = local_rst_n && issue_waiting && !issue_blocked && !flush && !early_redirect;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      issue_channel <= '0;
      issue_select  <= CHANNELS'(1);
      issue_stream  <= 1'b0;
      stage_valid   <= '0;
    end else begin
      if (flush) begin
        issue_channel <= restart_channel;
        issue_select  <= CHANNELS'(1) << restart_channel;
        issue_stream  <= 1'b0;
      end else if (early_redirect) begin
        // The older words of the channel are still in flight, so a channel
        // that goes on counts from the word at the output register
        issue_channel <= stored_end ? next_channel(stage_channel[3]) : stage_channel[3];
        issue_select  <= CHANNELS'(1) << (stored_end ? next_channel(stage_channel[3]) : stage_channel[3]);
        issue_stream  <= !stored_end;
        issue_next    <= stage_pointer[3] + 8'd1;
      end else if (issue) begin
        issue_next   <= issue_pointer + 8'd1;
        issue_stream <= !issue_last;
        if (issue_last) begin
          issue_channel <= following;
          issue_select  <= CHANNELS'(1) << following;
        end
      end

      stage_valid <= {stage_valid[DEPTH-1:3] & {(DEPTH - 3){!flush}},
                      stage_valid[2:1] & {2{!flush && !early_redirect}}, issue};
    end

    stage_channel <= {stage_channel[DEPTH-1:1], issue_channel};
    stage_last    <= {stage_last[DEPTH-1:4], early_redirect ? stored_end : stage_last[3], stage_last[2:1], issue_last};
    stage_pointer <= {stage_pointer[2:1], issue_pointer};
    stage_group   <= {stage_group[2], read_enable};
  end

  // RAM reads, one address for every buffer. The request is registered, so
  // the enables and the address leave a flop on their way across the chip.
  // A request killed by a flush or a redirect still reads, which is
  // harmless, and its word is dropped with its stage.
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) read_enable[g] <= issue && 32'(issue_channel) / 4 == g;
    read_address <= {2'(issue_channel), issue_pointer[6:0]};
  end

  // Group multiplexer and decoder, a cycle each
  logic [71:0] group_word;

  always_comb begin
    group_word = '0;
    for (int g = 0; g < GROUPS; g++) group_word |= read_data[g] & {72{stage_group[3][g]}};
  end

  always_ff @(posedge clk) begin
    selected      <= group_word;
    out_word      <= decoded;
    out_corrected <= corrected;
    out_detected  <= detected;
  end

  // Builder port. Every element carries the same word and flags, with its
  // own channel number, so the builder reads them from element 0. hit_valid
  // offers the word at the end of the pipeline whether or not the builder
  // asks for its channel, and the word is taken where hit_ready meets it, so
  // the builder's ready and this valid each leave flops of their own side
  // and the take is formed on each side from both.
  logic offer;
  assign offer = stage_valid[DEPTH] && !behind;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      hit_valid[c]    = offer && out_select[c];
      hit_word[c]     = {out_word[55:54] == 2'd2 && !ahead ? TAG_STATUS : TAG_HIT, 6'(c),
                         ahead ? 54'd0 : out_word[53:0]};
      hit_end[c]      = out_end;
      hit_error[c]    = out_detected || ahead;
      single_error[c] = (skip || take && !ahead) && out_select[c] && out_corrected;
      double_error[c] = (skip || take && !ahead) && out_select[c] && out_detected;
      tag_error[c]    = (skip || take && ahead) && out_select[c];
    end
  end

  // The flags of one word, for the error counters. A word has one channel, so
  // these equal the OR of the flags by channel.
  assign any_single_error = (skip || take && !ahead) && out_corrected;
  assign any_double_error = ((skip || take && !ahead) && out_detected) || skip || (take && ahead);

  // Read pointers. The advance is registered, because it comes from the
  // builder's ready and goes to every buffer. A pointer therefore moves a
  // cycle after its word is taken, and a fresh read of that channel waits for
  // it in issue_blocked.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) read_advance[c] <= local_rst_n && (skip || take && !ahead) && out_select[c];
  end

`ifndef SYNTHESIS
  // The builder serves one channel at a time
  always_ff @(posedge clk)
    if (rst_n && local_rst_n) assert ($onehot0(hit_ready)) else $error("output_reader: hit_ready is not one-hot");
`endif

endmodule

/* verilator lint_on DECLFILENAME */
