// Event builder
//
// The fill side takes one trigger, then drains channels 0 to NUM_CHANNELS-1
// in order, writing status and hit words into a local SECDED-protected buffer
// behind a reserved header slot that it writes once the word count is known.
// It asks the output reader for one channel at a time and takes a word or end
// mark a cycle. The commit side reads finished events back in order and
// either streams header, words and trailer into the ring with the CRC taken
// 32 bits a cycle, or, if the ring has no room, drops the whole event and
// counts it for the next header. Both sides run concurrently, so the back
// end is never held up by a dropped event.

module event_builder #(
  parameter int NUM_CHANNELS = bergamot_pkg::NUM_CHANNELS,
  parameter int BUFFER_DEPTH = 512
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         trigger_valid,
  input  logic [31:0]                  trigger_stamp,
  input  logic [7:0]                   trigger_epoch,
  // trigger_flags: 0 window before the clock epoch, 1 retired without hits,
  // 2 triggers lost ahead of this one, whose number is trigger_lost
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                   trigger_flags,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]                  trigger_lost,
  output logic                         trigger_ready,

  // Every element of hit_word, hit_end and hit_error carries the same beat,
  // so only element 0 is read, and the channel field is rebuilt here
  input  logic [NUM_CHANNELS-1:0]      hit_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NUM_CHANNELS-1:0][63:0] hit_word,
  input  logic [NUM_CHANNELS-1:0]      hit_end,
  input  logic [NUM_CHANNELS-1:0]      hit_error,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [NUM_CHANNELS-1:0]      hit_ready,

  output logic                         ring_write_valid,
  input  logic                         ring_write_ready,
  output logic [63:0]                  ring_write_word,
  input  logic                         ring_write_idle,
  output logic                         ring_commit,
  input  logic [25:0]                  ring_free_bytes,

  output logic [31:0]                  dropped_events,
  output logic [15:0]                  buffer_corrected,
  output logic [15:0]                  buffer_uncorrectable
);

  import bergamot_pkg::TAG_HEADER;
  import bergamot_pkg::TAG_HIT;
  import bergamot_pkg::TAG_STATUS;
  import bergamot_pkg::TAG_TRAILER;

  localparam int ADDRESS_BITS = $clog2(BUFFER_DEPTH);
  localparam int CHANNEL_BITS = $clog2(NUM_CHANNELS);
  localparam logic [7:0] MAX_WORDS = 8'd255;

  if (BUFFER_DEPTH < 2 * 256) begin : g_bad_depth
    $error("event_builder: the buffer must hold two largest events");
  end

  // Local reset, one cycle behind the unit reset and low from configuration
  // on. The input ports are gated with this copy only, which keeps the unit
  // reset net off hit_ready and so off the reader's RAM requests. The
  // dispatcher and the output reader on the other side of the ports each
  // register the same unit reset once, so both ends enter and leave reset in
  // the same cycle. A beat or trigger handed over in the first cycle of the
  // unit reset is taken by logic that is still running, and it is cleared
  // with the rest a cycle later.
  /* verilator lint_off PROCASSINIT */
  logic local_rst_n = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic open_ports;

  (* keep *) always_ff @(posedge clk) local_rst_n <= rst_n;

  assign open_ports = local_rst_n;

  // Event buffer. It is read through the EBR output register, two cycles
  // from address to read_stage. A word read in the cycle that it is written
  // is undefined, which the commit side never uses, because it refetches
  // whenever an event finishes. An inferred memory would get collision
  // logic and a second register instead.
  logic                    stage_write;
  logic                    stage_slot;
  logic [ADDRESS_BITS-1:0] stage_address;
  logic [63:0]             stage_data;
  logic [7:0]              stage_ecc;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [71:0]             read_stage;

  secded_encoder #(.DATA_BITS(64)) encoder (
    .data (stage_data),
    .ecc  (stage_ecc)
  );

  block_ram #(.WIDTH(72), .ADDRESS_BITS(ADDRESS_BITS)) buffer (
    .clk_write(clk), .write_enable(stage_write), .write_address(stage_address),
    .write_data({stage_ecc, stage_data}),
    .clk_read(clk), .read_enable(1'b1), .read_address, .read_data(read_stage)
  );

  // Fill side
  typedef enum logic {FILL_IDLE, FILL_CHANNELS} fill_state_t;

  fill_state_t             fill_state;
  logic [CHANNEL_BITS-1:0] channel;
  logic [NUM_CHANNELS-1:0] channel_select;
  logic [ADDRESS_BITS-1:0] fill_address;
  logic [ADDRESS_BITS-1:0] slot_address;
  logic [ADDRESS_BITS:0]   buffer_used;
  logic [ADDRESS_BITS:0]   events_ready;
  logic [7:0]              fill_count;
  logic                    fill_truncated;
  logic                    fill_status_seen;
  logic                    fill_error;
  logic [31:0]             fill_stamp;
  logic [7:0]              fill_epoch;
  logic [1:0]              fill_flags;
  logic [11:0]             fill_lost;

  logic        buffer_room;
  logic        fill_full;
  logic        fill_ready;
  logic        trigger_take;
  logic        beat_valid;
  logic        beat_end;
  logic        beat_error;
  logic        beat_take;
  logic [63:0] beat_word;
  logic        last_channel;
  logic        keep_word;
  logic        close_event;
  logic [3:0]  header_flags;
  logic [63:0] slot_word;

  // buffer_room (buffer_used below BUFFER_DEPTH) and fill_full (fill_count
  // at MAX_WORDS) are flops, set from the next values of the count and the
  // occupancy, so that hit_ready leaves flops through one gate. The reader's
  // beat and the builder's take then meet in this unit only.
  assign fill_ready    = open_ports && fill_state == FILL_CHANNELS && (buffer_room || fill_full);
  assign trigger_ready = open_ports && fill_state == FILL_IDLE && buffer_room;
  assign trigger_take  = trigger_valid && trigger_ready;

  // Words past the limit are taken and thrown away, so a full buffer never
  // blocks a truncated event. Ready does not look at the beat, which keeps
  // the reader's decision off a loop through this side.
  assign hit_ready  = fill_ready ? channel_select : '0;
  assign beat_valid = |(hit_valid & channel_select);
  assign beat_end   = hit_end[0];
  assign beat_error = hit_error[0];
  assign beat_take  = beat_valid && fill_ready;
  assign beat_word  = {hit_word[0][63:60] == TAG_STATUS ? TAG_STATUS : TAG_HIT, 6'(channel), hit_word[0][53:0]};

  assign last_channel = 32'(channel) == NUM_CHANNELS - 1;
  assign keep_word    = beat_take && !beat_end && !fill_full;
  assign close_event  = beat_take && beat_end && last_channel;

  // Bits 63:60, 56 and 47:41 of the slot carry the number of triggers lost
  // ahead of this one to the commit side, which counts them as dropped events
  // and puts the header tag and a clear bit 56 in their place. Bit 40 carries
  // an uncorrectable word from a back end. The commit side puts the dropped
  // count over bits 47:40, so none of them leaves the builder.
  assign header_flags = {fill_flags[0] | fill_flags[1], fill_status_seen, fill_truncated, fill_lost[7]};
  assign slot_word    = {fill_lost[11:8], header_flags, fill_count, fill_lost[6:0], fill_error | beat_error, fill_epoch,
                         fill_stamp};

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      fill_state       <= FILL_IDLE;
      channel          <= '0;
      channel_select   <= NUM_CHANNELS'(1);
      fill_address     <= '0;
      slot_address     <= '0;
      fill_count       <= '0;
      fill_full        <= 1'b0;
      fill_truncated   <= 1'b0;
      fill_status_seen <= 1'b0;
      fill_error       <= 1'b0;
      fill_stamp       <= '0;
      fill_epoch       <= '0;
      fill_flags       <= '0;
      fill_lost        <= '0;
    end else begin
      if (trigger_take) begin
        fill_state       <= FILL_CHANNELS;
        channel          <= '0;
        channel_select   <= NUM_CHANNELS'(1);
        slot_address     <= fill_address;
        fill_address     <= fill_address + 1'b1;
        fill_count       <= '0;
        fill_full        <= 1'b0;
        fill_truncated   <= 1'b0;
        fill_status_seen <= 1'b0;
        fill_error       <= 1'b0;
        fill_stamp       <= trigger_stamp;
        fill_epoch       <= trigger_epoch;
        fill_flags       <= trigger_flags[1:0];
        fill_lost        <= trigger_lost;
      end

      if (beat_take) begin
        if (beat_error) fill_error <= 1'b1;
        if (beat_end) begin
          channel_select <= channel_select << 1;
          if (last_channel) fill_state <= FILL_IDLE;
          else              channel    <= channel + 1'b1;
        end else begin
          if (fill_full) begin
            fill_truncated <= 1'b1;
          end else begin
            fill_address <= fill_address + 1'b1;
            fill_count   <= fill_count + 1'b1;
            fill_full    <= fill_count == MAX_WORDS - 1;
          end
          if (beat_word[63:60] == TAG_STATUS) fill_status_seen <= 1'b1;
        end
      end
    end
  end

  // One register stage in front of the encoder and the EBR keeps the channel
  // mux and the SECDED tree in separate cycles. Address and data are chosen
  // by the beat's end mark on the last channel and not by the take, which
  // keeps the handshake off the 64-bit select; they are written only with
  // stage_write, which does look at the take.
  logic stage_closing;
  assign stage_closing = beat_end && last_channel;

  always_ff @(posedge clk) begin
    stage_write   <= local_rst_n && (keep_word || close_event);
    stage_slot    <= local_rst_n && close_event;
    stage_address <= stage_closing ? slot_address : fill_address;
    stage_data    <= stage_closing ? slot_word : beat_word;
  end

  // Commit side
  typedef enum logic [3:0] {
    COMMIT_IDLE, COMMIT_SLOT, COMMIT_CHECK, COMMIT_DECIDE, COMMIT_HEADER,
    COMMIT_BODY, COMMIT_CRC, COMMIT_TRAILER, COMMIT_FLUSH
  } commit_state_t;

  commit_state_t commit_state;
  logic [1:0]    fetch_wait;
  logic [63:0]   decoded;
  logic          decoded_corrected;
  logic          decoded_detected;
  logic [63:0]   read_word;
  logic          read_corrected;
  logic          read_detected;
  logic          word_ready;

  secded_decoder #(.DATA_BITS(64)) decoder (
    .data_in   (read_stage[63:0]),
    .ecc_in    (read_stage[71:64]),
    .data_out  (decoded),
    .corrected (decoded_corrected),
    .detected  (decoded_detected)
  );

  // Decode in a cycle of its own
  always_ff @(posedge clk) begin
    read_word      <= decoded;
    read_corrected <= decoded_corrected;
    read_detected  <= decoded_detected;
  end

  assign word_ready = fetch_wait == '0;

  logic [63:48] header_high;
  logic [39:0]  header_low;
  logic [7:0]  event_count;
  logic [8:0]  event_words;
  logic [11:0] required_bytes;
  logic        room_ok;
  logic [7:0]  remaining;
  logic [31:0] crc;
  logic        event_error;
  logic [15:0] dropped_since_header;
  logic [7:0]  dropped_field;
  logic [11:0] slot_lost;
  logic [11:0] dropped_step;
  logic [16:0] dropped_sum;
  logic [15:0] trigger_number;

  // The trigger number goes into every trailer, so it is kept in three
  // copies, each loaded with the voted count plus one
  logic [2:0][15:0] trigger_number_copies;

  assign trigger_number = (trigger_number_copies[0] & trigger_number_copies[1])
                        | (trigger_number_copies[0] & trigger_number_copies[2])
                        | (trigger_number_copies[1] & trigger_number_copies[2]);

  // Observed by the testbench, which checks the registered free space here
  /* verilator lint_off UNUSEDSIGNAL */
  logic        room_check;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] trailer_high;
  logic [63:0] header_out;
  logic        write_take;
  logic        word_consumed;
  logic        release_event;
  logic        fetch_restart;
  logic [31:0] crc_low;
  logic        crc_low_due;
  logic        crc_advance;
  logic [31:0] crc_next;

  assign room_check     = commit_state == COMMIT_CHECK;
  assign trailer_high   = {TAG_TRAILER, trigger_number, 12'h000};
  assign header_out     = {header_high, dropped_field, header_low};

  // Dropped events and lost triggers wait here until a header is written,
  // which reports up to 255 of them and leaves the rest for the next ones
  assign slot_lost    = {read_word[63:60], read_word[56], read_word[47:41]};
  assign dropped_step = commit_state == COMMIT_SLOT ? slot_lost : 12'd1;
  assign dropped_sum  = 17'(dropped_since_header) + 17'(dropped_step);

  always_comb begin
    ring_write_valid = 1'b0;
    ring_write_word  = header_out;
    unique case (commit_state)
      COMMIT_HEADER: ring_write_valid = 1'b1;
      COMMIT_BODY: begin
        ring_write_valid = word_ready && !crc_low_due;
        ring_write_word  = read_word;
      end
      // An uncorrectable buffer word spoils the CRC on purpose, so the event
      // is flagged downstream instead of passing as good data.
      COMMIT_CRC, COMMIT_TRAILER: begin
        ring_write_valid = commit_state == COMMIT_TRAILER;
        ring_write_word  = {trailer_high, ~crc ^ {31'b0, event_error}};
      end
      default: ;
    endcase
  end

  assign write_take  = ring_write_valid && ring_write_ready;
  assign ring_commit = commit_state == COMMIT_FLUSH && ring_write_idle;

  // The CRC takes 32 bits a cycle: the high half of a word as it is
  // written, its low half from a copy in the next cycle, and trailer bits
  // 63:32 in a cycle of their own. The controller takes a word at most every
  // two cycles, so the CRC never holds back a write, and the trailer is
  // ready three cycles after the last word, in time to stay in its run.
  assign crc_advance = (write_take && commit_state != COMMIT_TRAILER) || crc_low_due
                       || commit_state == COMMIT_CRC;

  event_crc #(.DATA_BITS(32)) crc_half (
    .crc_in  (crc),
    .data    (crc_low_due ? crc_low : ring_write_word[63:32]),
    .crc_out (crc_next)
  );

  assign word_consumed = (commit_state == COMMIT_SLOT && word_ready)
                       || (commit_state == COMMIT_BODY && write_take);
  assign release_event = (commit_state == COMMIT_DECIDE && !room_ok)
                       || (commit_state == COMMIT_TRAILER && write_take);
  assign fetch_restart = (commit_state == COMMIT_IDLE && events_ready != '0) || word_consumed
                       || (commit_state == COMMIT_DECIDE && !room_ok);

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      commit_state         <= COMMIT_IDLE;
      read_address         <= '0;
      fetch_wait           <= 2'd3;
      header_high          <= '0;
      header_low           <= '0;
      event_count          <= '0;
      event_words          <= '0;
      required_bytes       <= '0;
      room_ok              <= 1'b0;
      remaining            <= '0;
      crc                  <= '0;
      crc_low_due          <= 1'b0;
      event_error          <= 1'b0;
      dropped_since_header <= '0;
      dropped_field        <= '0;
      dropped_events       <= '0;
      trigger_number_copies <= '0;
      buffer_corrected     <= '0;
      buffer_uncorrectable <= '0;
    end else begin
      // A fetch restarts whenever the address moves or a newly finished
      // event may have rewritten the word under the read port.
      if (fetch_restart)          fetch_wait <= 2'd3;
      else if (fetch_wait != '0)  fetch_wait <= fetch_wait - 1'b1;

      if (word_consumed) begin
        read_address <= read_address + 1'b1;
        if (read_corrected && buffer_corrected != '1)        buffer_corrected     <= buffer_corrected + 1'b1;
        if (read_detected && buffer_uncorrectable != '1)     buffer_uncorrectable <= buffer_uncorrectable + 1'b1;
      end

      crc_low_due <= write_take && commit_state != COMMIT_TRAILER;
      crc_low     <= ring_write_word[31:0];
      if (crc_advance) crc <= crc_next;

      unique case (commit_state)
        COMMIT_IDLE:
          if (events_ready != '0) commit_state <= COMMIT_SLOT;

        COMMIT_SLOT:
          if (word_ready) begin
            header_high  <= {TAG_HEADER, read_word[59:57], 1'b0, read_word[55:48]};
            if (slot_lost != '0) begin
              trigger_number_copies <= {3{trigger_number + 16'(slot_lost)}};
              dropped_since_header  <= dropped_sum[16] ? '1 : dropped_sum[15:0];
            end
            header_low   <= read_word[39:0];
            event_count    <= read_word[55:48];
            event_words    <= {1'b0, read_word[55:48]} + 9'd1;
            required_bytes <= {1'b0, read_word[55:48], 3'b000} + 12'd16;
            event_error    <= read_detected || read_word[40];
            commit_state   <= COMMIT_CHECK;
          end

        // The room compare gets a cycle of its own, off the occupancy update
        COMMIT_CHECK: begin
          room_ok      <= 26'(required_bytes) <= ring_free_bytes;
          commit_state <= COMMIT_DECIDE;
        end

        COMMIT_DECIDE:
          if (room_ok) begin
            crc           <= '1;
            dropped_field <= dropped_since_header[15:8] != '0 ? 8'hFF : dropped_since_header[7:0];
            commit_state  <= COMMIT_HEADER;
          end else begin
            read_address   <= read_address + ADDRESS_BITS'(event_count);
            dropped_events <= dropped_events + 1'b1;
            trigger_number_copies <= {3{trigger_number + 1'b1}};
            dropped_since_header  <= dropped_sum[16] ? '1 : dropped_sum[15:0];
            commit_state   <= COMMIT_IDLE;
          end

        COMMIT_HEADER:
          if (write_take) begin
            dropped_since_header <= dropped_since_header - 16'(dropped_field);
            remaining            <= event_count;
            commit_state         <= event_count == '0 ? COMMIT_CRC : COMMIT_BODY;
          end

        COMMIT_BODY:
          if (write_take) begin
            remaining   <= remaining - 1'b1;
            event_error <= event_error | read_detected;
            if (remaining == 8'd1) commit_state <= COMMIT_CRC;
          end

        COMMIT_CRC:
          if (!crc_low_due) commit_state <= COMMIT_TRAILER;

        COMMIT_TRAILER:
          if (write_take) begin
            trigger_number_copies <= {3{trigger_number + 1'b1}};
            commit_state   <= COMMIT_FLUSH;
          end

        COMMIT_FLUSH:
          if (ring_write_idle) commit_state <= COMMIT_IDLE;

        default: commit_state <= COMMIT_IDLE;
      endcase
    end
  end

  // Buffer occupancy. The release is taken off first and the word the fill
  // side takes, which comes late in the cycle, only chooses between two
  // prepared sums, and the room flag between two prepared compares.
  logic [ADDRESS_BITS:0] used_released;
  logic                  fill_adds;

  assign used_released = buffer_used - (release_event ? (ADDRESS_BITS + 1)'(event_words) : '0);
  assign fill_adds     = trigger_take || keep_word;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      buffer_used  <= '0;
      buffer_room  <= 1'b1;
      events_ready <= '0;
    end else begin
      buffer_used  <= fill_adds ? used_released + 1'b1 : used_released;
      buffer_room  <= fill_adds ? used_released != (ADDRESS_BITS + 1)'(BUFFER_DEPTH - 1)
                                : used_released != (ADDRESS_BITS + 1)'(BUFFER_DEPTH);
      events_ready <= events_ready + (ADDRESS_BITS + 1)'(stage_slot) - (ADDRESS_BITS + 1)'(release_event);
    end
  end

endmodule
