// Table lookup, period scale, walk correction and window cut for a group of channels
//
// Every channel keeps its own 1024 x 18 table EBR, while one sequencer, three
// multipliers and one SECDED decoder serve them all. A window entry reads A,
// B, Cq, the calibrated flag and the period scale of the window's bank into
// the channel's row of small LUT RAMs. Hits then run through a twelve-stage
// pipeline that can take a new hit every second cycle, and status and end
// markers give their words a cycle or two after they are taken. At most one
// entry of each channel is inside at a time, so one channel sees the same
// rate as from a lookup of its own. Finished words go straight into the
// group's output buffer, one a cycle. A scrubber reads one table word every
// 16 cycles in port cycles that the lookup leaves free, channel by channel,
// and writes a corrected word back.
module shared_lookup
  import bergamot_pkg::*;
#(
  parameter int CHANNELS = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [8:0]                        window_width,

  // entries from the matchers, hits carry the sample minus the window start
  input  logic [CHANNELS-1:0]               entry_valid,
  input  logic [CHANNELS-1:0][1:0]          entry_kind,
  input  logic [CHANNELS-1:0]               entry_bank,
  input  logic [CHANNELS-1:0][RAW_BITS-1:0] entry_word,
  output logic [CHANNELS-1:0]               entry_ready,

  // finished words into the output buffer, bits 53:0 of the event word
  input  logic [CHANNELS-1:0]               room,
  output logic                              write_valid,
  output logic [1:0]                        write_channel,
  output logic [1:0]                        write_kind,
  output logic [53:0]                       write_word,

  // table access
  input  logic [CHANNELS-1:0]               table_request,
  input  logic [CHANNELS-1:0]               table_write,
  input  logic [CHANNELS-1:0][9:0]          table_address,
  input  logic [CHANNELS-1:0][11:0]         table_write_data,
  output logic [CHANNELS-1:0][11:0]         table_read_data,
  output logic [CHANNELS-1:0][1:0]          table_error,
  output logic [CHANNELS-1:0]               table_done,

  // shadow bank that the code-density engine is writing, left to it by the scrubber
  input  logic [CHANNELS-1:0]               building,
  input  logic [CHANNELS-1:0]               building_bank,

  // lookup reads with a corrected or an uncorrectable word
  output logic [CHANNELS-1:0]               single_error,
  output logic [CHANNELS-1:0]               double_error
);

  localparam logic [1:0] KIND_WINDOW = 2'd0;
  localparam logic [1:0] KIND_HIT    = 2'd1;
  localparam logic [1:0] KIND_STATUS = 2'd2;
  localparam int         WORD_BITS   = TABLE_BITS + TABLE_ECC_BITS;
  localparam int         INDEX_BITS  = CHANNELS > 1 ? $clog2(CHANNELS) : 1;
  localparam int         LAST        = 11;
  localparam logic [3:0] READ_HIT    = 4'd15;

  typedef logic [INDEX_BITS-1:0] index_t;

  // Local reset. The evt reset reaches only this flop, the table request
  // flags and the pulse outputs, so its net ends here instead of in the
  // enables of the whole lookup. It starts low so that no RAM is written
  // before the first edge.
  /* verilator lint_off PROCASSINIT */
  logic running = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) running <= rst_n;

  if (CHANNELS > 4) begin : g_bad_channels
    $error("shared_lookup: an output buffer takes at most four channels");
  end

  // Power-up contents
  localparam logic [7:0][127:0] MASKS = secded_pkg::check_masks(TABLE_BITS);
  localparam logic [127:0]      EVEN  = secded_pkg::even_mask(TABLE_BITS);

  function automatic logic [WORD_BITS-1:0] encoded(logic [TABLE_BITS-1:0] data);
    logic [TABLE_ECC_BITS-1:0] ecc;
    for (int j = 0; j < TABLE_ECC_BITS - 1; j++) ecc[j] = ^(data & MASKS[j][TABLE_BITS-1:0]);
    ecc[TABLE_ECC_BITS-1] = ^(data & EVEN[TABLE_BITS-1:0]);
    return {ecc, data};
  endfunction

  // Both period scales start at 0x8000, so code 200 of polarity 0 holds 0x008
  // in each bank. Every other word is data 0, whose check bits are also 0.
  localparam logic [WORD_BITS-1:0] SCALE_HIGH_WORD = encoded(12'h008);

  // Pipeline stages. Stage 0 is the cycle after an entry is taken, and a hit
  // moves on one stage a cycle. A marker stops at stage 0, where it writes
  // its word unless a hit writes its own on stage 11, and then waits there
  // for one cycle. Windows do not enter, they only read.
  logic [LAST:0]             stage_valid;
  logic [1:0]                kind;
  index_t [LAST:0]           stage_channel;
  logic [LAST:1]             stage_no_trail;
  logic [4:0][1:0]           stage_tot_coarse;
  logic [4:0][10:0]          stage_distance;
  logic [LAST:4]             stage_error;
  logic [7:0]                lead_code;
  logic [1:0][7:0]           trail_code;
  logic                      marker_write;
  logic                      marker_wait;

  function automatic logic hit_at(int stage);
    return stage_valid[stage] && (stage != 0 || kind == KIND_HIT);
  endfunction

  assign marker_write = stage_valid[0] && kind != KIND_HIT && !stage_valid[LAST];
  assign marker_wait  = stage_valid[0] && kind != KIND_HIT && stage_valid[LAST];

  // Window reads, nine on consecutive cycles
  logic       window_active;
  logic [3:0] window_step;
  index_t     window_channel;

  // Constants of each channel's open window. The wide ones sit in LUT RAMs
  // with one row a channel, whose asynchronous read does the channel select.
  // The bits that are read for two channels in one cycle stay in flops.
  logic [CHANNELS-1:0]                                 window_bank;
  (* ram_style = "distributed" *) logic [8:0]  window_span   [CHANNELS];
  (* ram_style = "distributed" *) logic [17:0] coefficient_a [CHANNELS];
  (* ram_style = "distributed" *) logic [17:0] coefficient_b [CHANNELS];
  (* ram_style = "distributed" *) logic [17:0] coefficient_c [CHANNELS];
  (* ram_style = "distributed" *) logic [15:0] scale         [CHANNELS];
  logic [CHANNELS-1:0]                                 calibrated;
  logic [CHANNELS-1:0]                                 constant_error;
  logic [CHANNELS-1:0]                                 uncalibrated;

  assign uncalibrated = constant_error | ~calibrated;

  // Table RAMs. Each channel has one EBR with a single port, shared in time
  // between the lookup reads, the table port and the scrubber, so every read
  // goes through the one decoder and a lookup read never meets a write.
  logic                               read_enable;
  logic [9:0]                         read_address;
  index_t                             read_channel;
  logic [3:0]                         read_tag;
  logic                               access_issue;
  index_t                             access_channel;
  logic [CHANNELS-1:0]                ram_enable;
  logic [CHANNELS-1:0]                ram_write;
  logic [9:0]                         ram_address;
  logic [WORD_BITS-1:0]               ram_write_word;
  logic [TABLE_ECC_BITS-1:0]          write_ecc;
  logic [CHANNELS-1:0][WORD_BITS-1:0] ram_data;

  // The leading entry is read on stage 0, the trailing one on stage 1, and a
  // window reads A, B and Cq from bank 0, then the calibrated flag and both
  // halves of S from its own bank. Read tags name the constant, or a hit.
  always_comb begin
    read_enable  = 1'b1;
    read_channel = stage_channel[0];
    read_tag     = READ_HIT;
    read_address = {window_bank[stage_channel[0]], 1'b0, lead_code};
    if (hit_at(1)) begin
      read_channel = stage_channel[1];
      read_address = {window_bank[stage_channel[1]], 1'b1, trail_code[1]};
    end else if (!hit_at(0)) begin
      read_enable  = window_active;
      read_channel = window_channel;
      read_tag     = window_step;
      read_address = {window_step >= 4'd6 && window_bank[window_channel], 1'b0, 8'd192 + 8'(window_step)};
    end
  end

  // Table port arbitration. A request is taken once and then remembered, so
  // it may be held until table_done or be a single cycle. An access is
  // chosen one cycle ahead into registers, which keeps the write data coder
  // off the EBR inputs, and only for a cycle that no lookup read has
  // claimed. No entry is taken while an access waits, so an access waits at
  // most for the rest of one window's reads. Of several waiting channels the
  // lowest goes first.
  logic [CHANNELS-1:0] table_busy;
  logic [CHANNELS-1:0] table_waiting;
  logic [CHANNELS-1:0] table_candidates;
  logic [CHANNELS-1:0] table_allowed;
  logic                port_free;
  logic                access_schedule;
  index_t              access_next;
  logic                access_write;
  logic [9:0]          access_address;
  logic [11:0]         access_data;

  // Scrubber state, declared here for the port schedule
  logic [3:0]          scrub_phase;
  logic [11:0]         scrub_position;
  logic [1:0]          scrub_owed;
  logic                scrub_finish;
  logic [9:0]          scrub_address;
  logic [1:0]          scrub_slot;
  index_t              scrub_channel;
  logic                scrub_due;
  logic                scrub_skip;
  logic                scrub_urgent;
  logic                scrub_schedule;
  logic                scrub_issue;
  logic [1:0]          scrub_pending;
  logic                scrub_clean;
  logic                scrub_busy;
  logic                scrub_open;
  logic                scrub_fixing;
  logic                fix_schedule;
  logic [11:0]         fix_data;
  logic [CHANNELS-1:0] scrub_hold;
  logic                entry_taken;

  assign table_candidates = table_waiting | (table_request & ~table_busy);
  assign table_allowed    = table_candidates & ~scrub_hold;
  assign port_free        = running && !hit_at(0) && !(window_active && window_step < 4'd8);

  // The request flags follow rst_n itself, so a request in the first cycle
  // after a reset is kept while the local reset still holds the schedule.
  always_comb begin
    access_schedule = 1'b0;
    access_next     = '0;
    if (port_free && !scrub_fixing) begin
      for (int c = CHANNELS - 1; c >= 0; c--) begin
        if (table_allowed[c]) begin
          access_schedule = 1'b1;
          access_next     = index_t'(c);
        end
      end
    end
  end

  // A scrub write-back goes ahead of the table port. A scrub read takes only
  // a cycle that nothing else wants, with no access waiting and no entry
  // taken, so it never delays a lookup.
  assign fix_schedule   = port_free && scrub_fixing;
  assign scrub_schedule = port_free && scrub_due && !scrub_skip && !(|table_candidates) && !entry_taken;

  assign access_data = scrub_fixing ? fix_data : table_write_data[access_next];

  secded_encoder #(.DATA_BITS(TABLE_BITS), .ECC_BITS(TABLE_ECC_BITS)) table_encoder (
    .data(access_data), .ecc(write_ecc)
  );

  // The scrub address is loaded whenever no table access is scheduled, so
  // the entry grant stays off the address registers
  always_ff @(posedge clk) begin
    access_channel <= access_schedule ? access_next : scrub_channel;
    access_write   <= access_schedule ? table_write[access_next] : scrub_fixing;
    access_address <= access_schedule ? table_address[access_next] : scrub_address;
    ram_write_word <= {write_ecc, access_data};
    access_issue   <= access_schedule || scrub_schedule || fix_schedule;
    scrub_issue    <= scrub_schedule || fix_schedule;
    if (!rst_n) begin
      table_busy    <= '0;
      table_waiting <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        table_busy[c]    <= (table_busy[c] && !table_done[c]) || (table_request[c] && !table_busy[c]);
        table_waiting[c] <= table_candidates[c] && !(access_schedule && access_next == index_t'(c));
      end
    end
  end

  assign ram_address = access_issue ? access_address : read_address;

  // Nothing reaches the RAMs during the local reset, in whose first cycle the
  // access registers still hold what was scheduled before it
  always_comb begin
    ram_enable = '0;
    ram_write  = '0;
    if (running) begin
      if (access_issue) begin
        ram_enable[access_channel] = 1'b1;
        ram_write[access_channel]  = access_write;
      end else if (read_enable) begin
        ram_enable[read_channel] = 1'b1;
      end
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_table
    (* ram_style = "block", no_rw_check *) logic [WORD_BITS-1:0] table_ram [1024];

    initial begin
      for (int address = 0; address < 1024; address++) table_ram[address] = '0;
      table_ram[{1'b0, 1'b0, 8'd200}] = SCALE_HIGH_WORD;
      table_ram[{1'b1, 1'b0, 8'd200}] = SCALE_HIGH_WORD;
    end

    // A write returns the old word, as the table port reports its errors. An
    // EBR that is not read clears its output latch, which the synchronous
    // reset of the DP16KD does for free.
    always_ff @(posedge clk) begin
      if (ram_enable[c]) begin
        if (ram_write[c]) table_ram[ram_address] <= ram_write_word;
        ram_data[c] <= table_ram[ram_address];
      end else begin
        ram_data[c] <= '0;
      end
    end
  end

  // Read pipeline. Each EBR output is registered on its own, because the EBR
  // clock-to-out alone is half the cycle. At most one EBR is read in a cycle
  // and the others give zero, so in the next cycle an OR of the four copies
  // selects the word, and the syndrome, the correction and the write into
  // the destination follow in the same cycle. A read still takes two cycles.
  //
  // The copies are kept apart on purpose. With the OR taken straight behind
  // the EBRs and one register after it, the 18 nets that joined all four
  // EBRs held two of them on one site, and the static placer of nextpnr 0.11
  // never finished out of context.
  logic [1:0]                         read_pending;
  logic [1:0]                         access_pending;
  index_t [1:0]                       read_stage_channel;
  logic [1:0][3:0]                    read_stage_tag;
  logic [CHANNELS-1:0][WORD_BITS-1:0] read_copy;
  logic [WORD_BITS-1:0]               read_word;
  logic [TABLE_ECC_BITS-2:0]          syndrome;
  logic                               parity_error;

  always_comb begin
    read_word = '0;
    for (int c = 0; c < CHANNELS; c++) read_word |= read_copy[c];
  end

  secded_syndrome #(.DATA_BITS(TABLE_BITS), .ECC_BITS(TABLE_ECC_BITS), .FLAT_PARITY(1)) table_check (
    .data_in(read_word[TABLE_BITS-1:0]), .ecc_in(read_word[WORD_BITS-1:TABLE_BITS]),
    .syndrome, .parity_error
  );

  // One-hot copy of the channel whose last window constant lands in this cycle
  logic [CHANNELS-1:0] window_done;

  always_ff @(posedge clk) begin
    read_stage_channel <= {read_stage_channel[0], access_issue ? access_channel : read_channel};
    read_stage_tag     <= {read_stage_tag[0], read_tag};
    for (int c = 0; c < CHANNELS; c++)
      window_done[c] <= running && read_pending[0] && read_stage_tag[0] == 4'd8 &&
                        read_stage_channel[0] == index_t'(c);
    read_copy <= ram_data;
  end

  // Shared correction
  logic        [11:0] corrected_data;
  logic               corrected;
  logic               detected;
  logic        [11:0] table_value;
  logic               table_value_error;
  index_t             decoded_channel;
  logic               constant_read;
  logic        [3:0]  constant_index;

  assign decoded_channel = read_stage_channel[1];
  assign constant_index  = read_stage_tag[1];
  assign constant_read   = read_pending[1] && constant_index != READ_HIT;

  secded_correct #(.DATA_BITS(TABLE_BITS), .ECC_BITS(TABLE_ECC_BITS)) table_correct (
    .data_in(read_word[TABLE_BITS-1:0]), .syndrome, .parity_error,
    .data_out(corrected_data), .corrected, .detected
  );

  // The pulse outputs are cleared by rst_n itself, so none leaves from the
  // second cycle of a reset on
  always_ff @(posedge clk) begin
    if (!running) begin
      read_pending   <= '0;
      access_pending <= '0;
      scrub_pending  <= '0;
    end else begin
      read_pending   <= {read_pending[0], read_enable};
      access_pending <= {access_pending[0], access_issue && !scrub_issue};
      scrub_pending  <= {scrub_pending[0], scrub_issue && !access_write};
    end
    if (!rst_n) begin
      table_done   <= '0;
      single_error <= '0;
      double_error <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        table_done[c]   <= access_pending[1] && decoded_channel == index_t'(c);
        single_error[c] <= (read_pending[1] || scrub_pending[1]) && decoded_channel == index_t'(c) && corrected;
        double_error[c] <= (read_pending[1] || scrub_pending[1]) && decoded_channel == index_t'(c) && detected;
      end
    end
    if (access_pending[1]) begin
      table_read_data[decoded_channel] <= corrected_data;
      table_error[decoded_channel]     <= {detected, corrected};
    end
    if (read_pending[1] && !constant_read) begin
      table_value       <= corrected_data;
      table_value_error <= detected;
    end
  end

  // Scrubber. A slot is owed every 16 cycles and the channels take turns,
  // so each table gets one read-modify-write every 64 cycles and a pass
  // over its 1024 words takes 65,536 cycles. The word is read like a table
  // access, counted on single_error or double_error, and written back only
  // when its error was corrected. A double error stays and is counted again
  // on the next pass.
  //
  // While a read-modify-write is open, from the read until the write-back
  // has gone, the table port of that channel waits, so a register write to
  // the word lands after the write-back and wins. Slots that the port had
  // no free cycle for are owed and run as soon as it has. Once two are owed,
  // and while a write-back waits, new entries are held back like a waiting
  // access, so the scrubber never falls behind by more than a slot.
  //
  // A word that needs no write-back ends its slot one cycle after the check,
  // from scrub_clean, which keeps the syndrome off the slot counters. The
  // hold on the table port already ends with the check.
  assign scrub_slot    = scrub_position[1:0];
  assign scrub_address = scrub_position[11:2];
  assign scrub_channel = index_t'(scrub_slot);
  assign scrub_busy    = scrub_issue || scrub_pending != '0 || scrub_fixing;
  assign scrub_open    = scrub_busy || scrub_clean;
  assign scrub_due     = scrub_owed != '0 && !scrub_open;
  assign scrub_urgent  = scrub_owed[1];
  assign scrub_hold    = scrub_busy ? CHANNELS'(1) << scrub_channel : '0;
  assign scrub_finish  = (scrub_due && scrub_skip) || scrub_clean || fix_schedule;

  assign scrub_skip    = 32'(scrub_slot) >= CHANNELS ||
                         (building[scrub_channel] && building_bank[scrub_channel] == scrub_address[9]);

  always_ff @(posedge clk) begin
    if (!running) begin
      scrub_phase    <= '0;
      scrub_position <= '0;
      scrub_owed     <= '0;
      scrub_clean    <= 1'b0;
      scrub_fixing   <= 1'b0;
    end else begin
      scrub_phase <= scrub_phase + 1'b1;
      if (scrub_finish) scrub_position <= scrub_position + 1'b1;
      if (scrub_phase == 4'hF && !scrub_finish && scrub_owed != 2'd3) scrub_owed <= scrub_owed + 1'b1;
      else if (scrub_phase != 4'hF && scrub_finish)                   scrub_owed <= scrub_owed - 1'b1;
      scrub_clean  <= scrub_pending[1] && !corrected;
      scrub_fixing <= scrub_fixing ? !fix_schedule : scrub_pending[1] && corrected;
    end
    if (!scrub_fixing) fix_data <= corrected_data;
  end

  // Window constants land from the decoder into the channel's registers
  always_ff @(posedge clk) begin
    if (constant_read) begin
      case (constant_index)
        4'd0: coefficient_a[decoded_channel][11:0]  <= corrected_data;
        4'd1: coefficient_a[decoded_channel][17:12] <= corrected_data[5:0];
        4'd2: coefficient_b[decoded_channel][11:0]  <= corrected_data;
        4'd3: coefficient_b[decoded_channel][17:12] <= corrected_data[5:0];
        4'd4: coefficient_c[decoded_channel][11:0]  <= corrected_data;
        4'd5: coefficient_c[decoded_channel][17:12] <= corrected_data[5:0];
        4'd6: calibrated[decoded_channel]           <= corrected_data[0];
        4'd7: scale[decoded_channel][11:0]          <= corrected_data;
        default: scale[decoded_channel][15:12]      <= corrected_data[3:0];
      endcase
      if (constant_index == 4'd0) constant_error[decoded_channel] <= detected;
      else if (detected) constant_error[decoded_channel] <= 1'b1;
    end
  end

  // Entry arbitration. A channel may hand over an entry only while its
  // segment of the output buffer has room and none of its entries is in
  // flight, so a channel that waits for the builder never holds up the
  // others and each channel's words stay in order. An entry is taken only
  // when its reads can start on the next cycle. One channel at a time holds
  // the grant, which is chosen a cycle ahead from registered state to keep
  // the choice off the entry paths: the first channel from the round-robin
  // start that offers an entry, or else the next one free, so that a channel
  // which waits for entry_ready before it offers an entry still gets its
  // turn. A channel taken in this cycle may hold the grant for one more
  // cycle, in which its in_flight keeps entry_ready low.
  //
  // The channels that leave in this cycle come from one-hot registers set a
  // cycle ahead, and the round robin works on fixed bit positions. No channel
  // number is decoded or indexed on the way into the grant, which was the
  // longest evt path at 32 channels.
  logic [CHANNELS-1:0] in_flight;
  logic [CHANNELS-1:0] still_in_flight;
  logic [CHANNELS-1:0] free_next;
  logic [CHANNELS-1:0] front_select;
  logic [CHANNELS-1:0] last_select;
  logic [CHANNELS-1:0] offered;
  logic [CHANNELS-1:0] from_first;
  logic [CHANNELS-1:0] after_grant;
  logic                front_free;
  logic                grant_valid;
  index_t              grant_channel;
  index_t              first_channel;
  logic                next_valid;
  index_t              next_channel;

  logic [CHANNELS-1:0] entry_open;

  // entry_ready also drops with rst_n, so no entry is taken in the first
  // cycle of a reset. The lookup itself may start on an entry offered in
  // that cycle, which the local reset then clears, and this keeps rst_n out
  // of the enables behind entry_taken.
  assign front_free    = !hit_at(0) && !marker_wait && !(window_active && window_step < 4'd8) &&
                         !(|table_candidates) && !scrub_fixing && !scrub_urgent;
  assign entry_open    = running && front_free && grant_valid ?
                         CHANNELS'(1) << grant_channel & room & ~in_flight : '0;
  assign entry_ready   = rst_n ? entry_open : '0;
  assign entry_taken   = |(entry_open & entry_valid);

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      still_in_flight[c] = in_flight[c] && !last_select[c] && !(marker_write && front_select[c]) &&
                           !window_done[c];
      free_next[c]       = room[c] && !still_in_flight[c];

      // The constant stays on the right. Yosys 0.69 maps a compare with a
      // constant left operand under -cmp2softlogic with > and >= swapped.
      from_first[c]      = first_channel <= index_t'(c);
      after_grant[c]     = grant_channel < index_t'(c);
    end
  end

  function automatic index_t lowest(logic [CHANNELS-1:0] bits);
    lowest = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) if (bits[c]) lowest = index_t'(c);
  endfunction

  // Round robin, first from the start, then wrapped around
  assign offered    = free_next & entry_valid;
  assign next_valid = |free_next;

  always_comb begin
    if      (|(offered & from_first))    next_channel = lowest(offered & from_first);
    else if (|offered)                   next_channel = lowest(offered);
    else if (|(free_next & after_grant)) next_channel = lowest(free_next & after_grant);
    else if (|free_next)                 next_channel = lowest(free_next);
    else                                 next_channel = grant_channel;
  end

  // Hit arithmetic. The decoder and each multiplier are used on at most two
  // stages, one cycle apart, and no register holds a value for more than two
  // cycles, so hits two cycles apart never meet. Every adder has a stage of
  // its own, because an adder shared by two stages costs more in operand
  // selects than a second carry chain. The table values arrive on stages 3
  // and 4 and their scaled values one stage later. The ToT and time sums take
  // the leading fine time on stage 4, the ToT takes the trailing one on stage
  // 5, and the walk terms are taken off the time on stage 5 (A) and stages 9
  // and 10.
  logic        [15:0] hit_scale;
  logic signed [17:0] hit_a;
  logic signed [17:0] hit_b;
  logic        [17:0] hit_c;
  logic        [27:0] scale_product;
  logic signed [35:0] walk_product;
  // The low half of Cq * square never reaches the walk
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [35:0] square_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        [21:0] fine_time;
  logic        [15:0] lead_sum;
  logic        [15:0] tot_sum;
  logic        [21:0] time_sum;
  logic [1:0]  [21:0] time_delay;
  logic        [21:0] linear_sum;
  logic        [21:0] final_sum;
  logic        [13:0] tot_next;
  logic        [13:0] tot;
  logic [1:0]  [13:0] tot_delay;
  logic signed [17:0] walk_right;
  logic        [17:0] square;
  logic signed [18:0] square_term;
  logic               keep;

  assign fine_time  = 22'(scale_product >> 15);
  assign walk_right = hit_at(8) ? hit_b : 18'(tot);

  // The ToT before the clamp lies between -8189 and 14333 u (fine times
  // below 2^13, ToT coarse at most 3), so 16 bits hold it exactly.
  //
  // A hit without a trailing edge has no ToT and keeps its leading time. It
  // enters the walk with tot 0, which zeroes the B and Cq terms, A is
  // dropped when it is copied, and the word still shows 16383.
  always_comb begin
    if (stage_no_trail[6] || tot_sum[15]) tot_next = '0;
    else if (tot_sum[14])                 tot_next = 14'd16383;
    else                                  tot_next = tot_sum[13:0];
  end

  always_ff @(posedge clk) begin
    scale_product  <= table_value * hit_scale;
    walk_product   <= $signed(18'(tot)) * walk_right;
    square_product <= hit_c * walk_product[27:10];

    // Cq * square is formed unsigned, so for a negative Cq the square is
    // taken off again at bit 18. Only bits 35:18 reach the walk, because the
    // >>> 22 that follows drops the rest.
    square_term <= $signed({1'b0, square_product[35:18]}) -
                   $signed({1'b0, hit_c[17] ? square : 18'd0});

    // Constants are copied from the channel as late as each use allows
    if (hit_at(2)) hit_scale <= scale[stage_channel[2]];
    if (hit_at(4)) hit_a <= coefficient_a[stage_channel[4]];
    if (hit_at(4) && stage_no_trail[4]) hit_a <= '0;
    if (hit_at(7)) begin
      hit_b <= coefficient_b[stage_channel[7]];
      hit_c <= coefficient_c[stage_channel[7]];
    end

    if (hit_at(4)) begin
      lead_sum <= {3'd0, stage_tot_coarse[4], 11'd0} + fine_time[15:0];
      time_sum <= {stage_distance[4], 11'd0} - fine_time;
    end
    if (hit_at(5)) begin
      tot_sum       <= lead_sum - fine_time[15:0];
      time_delay[0] <= time_sum - 22'(hit_a);
    end
    if (hit_at(6)) tot <= tot_next;
    if (hit_at(7)) time_delay[1] <= time_delay[0];
    if (hit_at(8)) begin
      square       <= walk_product[27:10];
      tot_delay[0] <= stage_no_trail[8] ? 14'd16383 : tot;
    end
    if (hit_at(10)) tot_delay[1] <= tot_delay[0];
    if (hit_at(9))  linear_sum <= time_delay[1] - 22'(walk_product >>> 16);
    if (hit_at(10)) final_sum <= linear_sum - 22'(square_term >>> 4);
  end

  // W is taken with the window entry, so a write of W between two triggers
  // never cuts the last hits of the earlier one
  logic [8:0] hit_span;

  always_ff @(posedge clk) begin
    if (hit_at(10)) hit_span <= window_span[stage_channel[10]];
  end

  assign keep = final_sum[21:20] == 2'b00 && final_sum[19:11] < hit_span;

  // Finished words. A marker gives its word from stage 0 and a kept hit from
  // stage 11, over one write port. Markers carry zeros in the ToT and time
  // fields.
  //
  // A hit's codes are parked on stage 0 in its channel's row of a LUT RAM and
  // picked up again on stage 11. One row a channel is enough, because only
  // one entry of a channel is inside at a time.
  (* ram_style = "distributed" *) logic [15:0] hit_codes [CHANNELS];

  always_ff @(posedge clk) begin
    if (stage_valid[0]) hit_codes[stage_channel[0]] <= {lead_code, trail_code[0]};
  end

  always_comb begin
    write_valid   = running && (stage_valid[LAST] && keep || marker_write);
    write_channel = 2'(stage_channel[LAST]);
    write_kind    = KIND_HIT;
    write_word    = {stage_error[LAST] | uncalibrated[stage_channel[LAST]], stage_no_trail[LAST],
                     final_sum[19:0], 2'b00, tot_delay[1], hit_codes[stage_channel[LAST]]};
    if (marker_write) begin
      write_channel = 2'(stage_channel[0]);
      write_kind    = kind;
      write_word    = {kind == KIND_STATUS ? {stage_tot_coarse[0], uncalibrated[stage_channel[0]]} : 3'b000,
                       35'd0, lead_code, trail_code[0]};
    end
  end

  // Sequencer
  always_ff @(posedge clk) begin
    // A waiting marker keeps stage 0
    if (!marker_wait) begin
      kind                <= entry_kind[grant_channel];
      stage_channel[0]    <= grant_channel;
      front_select        <= CHANNELS'(1) << grant_channel;
      stage_tot_coarse[0] <= entry_word[grant_channel][1:0];
      lead_code           <= entry_word[grant_channel][17:10];
      trail_code[0]       <= entry_word[grant_channel][9:2];
    end
    stage_channel[LAST:1]    <= stage_channel[LAST-1:0];
    for (int c = 0; c < CHANNELS; c++)
      last_select[c] <= running && stage_valid[LAST-1] && stage_channel[LAST-1] == index_t'(c);
    stage_tot_coarse[4:1]    <= stage_tot_coarse[3:0];
    trail_code[1]            <= trail_code[0];
    stage_no_trail           <= {stage_no_trail[LAST-1:1], trail_code[0] == CODE_NO_TRAIL};
    stage_distance           <= {stage_distance[3:0], entry_word[grant_channel][28:18]};
    stage_error              <= {stage_error[LAST-1:5],
                                 stage_error[4] || (table_value_error && !stage_no_trail[4]), table_value_error};

    if (!running) begin
      stage_valid    <= '0;
      window_active  <= 1'b0;
      window_step    <= '0;
      window_channel <= '0;
      in_flight      <= '0;
      first_channel  <= '0;
      grant_valid    <= 1'b0;
      grant_channel  <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST-1:1], hit_at(0),
                      marker_wait || (entry_taken && entry_kind[grant_channel] != KIND_WINDOW)};

      if (window_active) begin
        window_step <= window_step + 1'b1;
        if (window_step == 4'd8) window_active <= 1'b0;
      end

      in_flight <= still_in_flight;

      grant_valid   <= next_valid;
      grant_channel <= next_channel;

      if (entry_taken) begin
        in_flight[grant_channel] <= 1'b1;
        first_channel            <= 32'(grant_channel) == CHANNELS - 1 ? '0 : grant_channel + 1'b1;
        if (entry_kind[grant_channel] == KIND_WINDOW) begin
          window_bank[grant_channel] <= entry_bank[grant_channel];
          window_span[grant_channel] <= window_width;
          window_active              <= 1'b1;
          window_step                <= '0;
          window_channel             <= grant_channel;
        end
      end
    end
  end

endmodule
