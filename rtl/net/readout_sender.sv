// Readout sender in the evt domain. It forms data packets from the ring,
// keeps the packet table, applies acknowledgements and resync requests, and
// runs the retransmission timer for replays, probes and announcements. The
// controller takes one event at a time and changes the offsets only through
// one command at its end. Its decisions are registered from the offsets in
// up to three stages, so IDLE waits three settle cycles after each command.
module readout_sender
  import net_pkg::*;
#(
  parameter int TIMER_CYCLES = 180_000,
  parameter int FLUSH_CYCLES = 1_800
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [15:0]  rate,
  input  logic [7:0]   packet_words,

  // event ring
  input  logic [31:0]  write_offset,
  output logic [31:0]  ack_offset,
  output logic         ack_valid,
  output logic         read_request_valid,
  output logic [31:0]  read_request_offset,
  output logic [8:0]   read_request_words,
  input  logic         read_request_ready,
  input  logic         read_valid,
  input  logic [63:0]  read_word,
  // words are counted here, so the ring's last flag is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         read_last,
  /* verilator lint_on UNUSEDSIGNAL */

  // acknowledgements and resync requests from rx
  input  logic         control_valid,
  input  logic [168:0] control_data,
  output logic         control_ready,

  // packet FIFO to tx, 64-bit words with byte parity
  output logic         fifo_valid,
  output logic [71:0]  fifo_data,
  output logic         fifo_commit,
  output logic         fifo_abort,
  input  logic         fifo_ready,
  input  logic [9:0]   fifo_free,
  input  logic         fifo_resetting,

  output logic [7:0]   epoch,
  output logic [15:0]  error_count
);

  localparam int TIMER_BITS = $clog2(TIMER_CYCLES + 1);
  localparam int FLUSH_BITS = $clog2(FLUSH_CYCLES + 1);
  localparam logic [9:0] HEADER_ENTRIES = 10'd4;

  typedef enum logic [1:0] {KIND_DATA, KIND_PROBE, KIND_ANSWER} kind_t;
  typedef enum logic [2:0] {START, IDLE, ACK_WAIT, ACK_CHECK, WALK, HEADER, STREAM, FINISH} state_t;
  state_t state;

  // commands to the protected state
  logic [31:0]     resync_token;
  logic            command_replay;
  logic            command_ack;
  logic [31:0]     ack_position;
  logic [6:0]      walk_index;
  logic            ack_moves_send;
  logic            ack_raises_limit;
  logic [31:0]     ack_limit;
  logic            command_sent;
  logic            packet_new;
  logic [7:0]      packet_length;
  logic [8:0]      header_countdown;
  // The epoch and destination outlive resets, so the flops that step and
  // load them start cleared at configuration instead of acting on the first
  // edges, before the reset has arrived.
  /* verilator lint_off PROCASSINIT */
  logic            epoch_step         = 1'b0;
  logic            command_resync     = 1'b0;
  destination_t    resync_destination = '0;
  /* verilator lint_on PROCASSINIT */

  stream_offsets_t offsets;
  logic [5:0]      next_send_index;
  destination_t    destination;

  readout_pointers pointers (
    .clk, .rst_n,
    .resync(command_resync), .resync_token, .resync_destination,
    .replay(command_replay),
    .acknowledge(command_ack), .ack_position, .ack_index(walk_index),
    .ack_moves_send, .ack_raises_limit, .ack_limit,
    .sent(command_sent), .sent_new(packet_new), .sent_words(packet_length),
    .sent_header_words(header_countdown),
    .epoch_step, .offsets, .next_send_index, .epoch, .destination
  );

  // The packet table's read takes three cycles, so it is given each index one
  // cycle ahead: the send index that the pointers load, the head while the
  // walk starts, and the walk index as it steps. An entry then follows the
  // index by two cycles, as the controller expects. A walk or check that ends
  // has read ahead for a walk that does not come, so the cycle after it
  // counts as a command and restarts the settle cycles (table_ahead).
  logic [5:0] table_index;
  logic       table_ahead;
  logic       table_write;
  logic [7:0] packet_first;
  logic [7:0] entry_length;
  logic [7:0] entry_first;
  logic       entry_error;

  readout_table packet_table (
    .clk,
    .write_enable(table_write), .write_index(offsets.tail[5:0]),
    .write_length(packet_length), .write_first(packet_first),
    .read_index(table_index),
    .read_length(entry_length), .read_first(entry_first), .read_error(entry_error)
  );

  // rate limit
  logic rate_spend;
  logic rate_allowed;

  readout_rate limiter (
    .clk, .rst_n, .rate, .spend(rate_spend),
    .spend_bytes({packet_length, 3'b000}), .allowed(rate_allowed)
  );

  // timers
  logic [TIMER_BITS-1:0] timer;
  logic                  timer_restart;
  logic                  timer_expired;
  logic                  timer_pending;
  logic [FLUSH_BITS-1:0] flush;
  logic                  flush_expired;

  assign timer_expired = timer == TIMER_BITS'(TIMER_CYCLES);
  assign flush_expired = flush == FLUSH_BITS'(FLUSH_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_n || timer_restart || timer_expired) timer <= '0;
    else                                          timer <= timer + 1'b1;

    if (!rst_n || offsets.send[16:0] != offsets.high || offsets.send == write_offset) flush <= '0;
    else if (!flush_expired)                                                   flush <= flush + 1'b1;
  end

  // Decisions are registered in three stages: differences of the offsets,
  // the candidate packet, then its first-header offset and the room checks.
  // The low three bits of every offset are zero and go unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] available_bytes;
  logic [31:0] credit_bytes;
  logic [12:0] header_distance;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  maximum_words;
  logic [7:0]  available_words;
  logic [7:0]  credit_words;
  logic [8:0]  distance_words;
  logic        replaying;
  logic        pending;
  logic        table_full;
  logic        replay_due;

  // W - S is at most 2^25 (W - A <= 2^25), so 26 bits of it are exact
  assign available_bytes = write_offset[25:0] - offsets.send[25:0];
  assign credit_bytes    = offsets.limit - offsets.send;
  // The next header never lies below H, and a new packet starts at H, so the
  // distance is short whenever it is used and 13 bits of it are enough.
  assign header_distance = offsets.next_header - offsets.send[12:0];

  always_ff @(posedge clk) begin
    maximum_words   <= (packet_words == '0 || packet_words > 8'(MAX_PACKET_WORDS))
                       ? 8'(MAX_PACKET_WORDS) : packet_words;
    available_words <= |available_bytes[25:11] ? 8'hFF : available_bytes[10:3];
    credit_words    <= credit_bytes[31] ? 8'h00 : |credit_bytes[30:11] ? 8'hFF : credit_bytes[10:3];
    distance_words  <= header_distance[12] ? 9'h1FF : header_distance[11:3];
    replaying       <= offsets.send[16:0] != offsets.high;
    pending         <= offsets.send != write_offset;
    table_full      <= offsets.tail - offsets.head == 7'd64;
    replay_due      <= offsets.acknowledged != offsets.send;
  end

  // candidate new packet
  logic [7:0] new_length;
  logic [7:0] next_length;
  logic [8:0] next_distance;
  logic       next_ready;
  logic       credit_open;
  logic       candidate_ready;

  always_comb begin
    new_length = maximum_words;
    if (available_words < new_length) new_length = available_words;
    if (credit_words < new_length)    new_length = credit_words;
  end

  always_ff @(posedge clk) begin
    next_length     <= new_length;
    next_distance   <= distance_words;
    candidate_ready <= new_length != '0 && (new_length == maximum_words || credit_words <= available_words
                                            || flush_expired);
    credit_open     <= credit_words != '0;
  end

  // First-header offset and room in the packet FIFO. W, the FIFO space and
  // the rate budget move without a command, so the new packet is taken from
  // this one stage, where length, first-header offset, room and readiness
  // all come from the same candidate.
  logic [7:0] send_length;
  logic [7:0] send_first;
  logic [8:0] send_distance;
  logic       replay_fits;
  logic       room_header;
  logic       room_replay;
  logic       room_new;

  always_ff @(posedge clk) begin
    send_length   <= next_length;
    send_distance <= next_distance;
    send_first    <= next_distance < 9'(next_length) ? next_distance[7:0] : 8'hFF;
    next_ready    <= candidate_ready;
    replay_fits   <= credit_words >= entry_length;
    room_header   <= fifo_free >= HEADER_ENTRIES;
    room_replay   <= fifo_free >= HEADER_ENTRIES + 10'(entry_length);
    room_new      <= fifo_free >= HEADER_ENTRIES + 10'(next_length);
  end

  logic send_enabled;
  logic probe_due;
  assign send_enabled = !offsets.announce && destination.valid && rate_allowed;
  assign probe_due    = replaying ? !replay_fits : pending && (!credit_open || table_full);

  // ack checks against the latched acknowledgement
  logic        ack_epoch_ok;
  logic [31:0] ack_distance;
  logic [16:0] high_distance;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] send_beyond;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0] remaining;
  logic [14:0] remaining_after;
  logic [1:0]  walk_wait;

  always_comb begin
    unique case (state)
      ACK_CHECK: table_index = offsets.head[5:0];
      WALK:      table_index = walk_wait == '0 ? walk_index[5:0] + 1'b1 : walk_index[5:0];
      default:   table_index = next_send_index;
    endcase
  end

  // the borrow of the step also tells whether the entry still fits
  assign remaining_after = {1'b0, remaining} - 15'(entry_length);

  // S, H and an accepted acknowledgement lie within 2^17 bytes above A, so
  // an acknowledgement that is applied lies less than 2^17 from S and the
  // sign of an 18-bit difference orders them
  assign send_beyond = offsets.send[17:0] - ack_position[17:0];

  always_ff @(posedge clk) begin
    ack_distance     <= ack_position - offsets.acknowledged;
    high_distance    <= offsets.high - offsets.acknowledged[16:0];
    ack_moves_send   <= send_beyond[17];
    ack_raises_limit <= offset_before(offsets.limit, ack_limit);
  end

  // settle after every command and every event
  logic [1:0] settle;
  logic       settled;
  logic       commanding;

  assign commanding = command_resync || command_replay || command_ack || command_sent || rate_spend
                      || table_ahead;
  assign settled    = settle == '0 && !commanding;

  logic answer_pending;
  logic probe_pending;
  logic ack_advanced;

  always_ff @(posedge clk) begin
    if (!rst_n || timer_restart) timer_pending <= 1'b0;
    else if (timer_expired)      timer_pending <= 1'b1;
    else if (state == IDLE && settled && !control_valid && !answer_pending && !probe_pending)
                                 timer_pending <= 1'b0;
  end

  assign control_ready = state == IDLE && settled;
  assign ack_offset    = offsets.acknowledged;

  // The replay command is a gate, not a default cleared under a condition,
  // so that synthesis does not turn its condition into the flop's LSR net
  logic replay_command;

  assign replay_command = rst_n && state == IDLE && settled && !control_valid && !answer_pending &&
                          !probe_pending && timer_pending && !offsets.announce && replay_due;

  always_ff @(posedge clk) command_replay <= replay_command;

  // packet being formed
  kind_t      packet_kind;
  logic [1:0] header_index;
  logic       requested;
  logic [7:0] consumed;
  logic       packet_lost;
  logic       lost_now;
  logic [8:0] count;

  assign read_request_valid  = state == STREAM && !requested;
  assign read_request_offset = offsets.send;
  assign read_request_words  = {1'b0, packet_length};

  assign count    = 9'd2 + 9'(packet_length);
  assign lost_now = packet_lost || (fifo_valid && !fifo_ready) || fifo_resetting;

  // header entries
  logic [63:0] header_entry;
  logic [7:0]  packet_type;
  logic [15:0] type_field;
  logic [31:0] offset_field;
  logic [31:0] word_field;

  always_comb begin
    unique case (packet_kind)
      KIND_DATA: begin
        packet_type = TYPE_DATA;
        type_field  = {5'd0, packet_length, 3'd0};
        word_field  = {packet_first == 8'hFF ? 16'hFFFF : {5'd0, packet_first, 3'd0}, 16'd0};
      end
      KIND_PROBE: begin
        packet_type = TYPE_PROBE;
        type_field  = '0;
        word_field  = 32'hFFFF_0000;
      end
      default: begin
        packet_type = TYPE_RESYNC_ANSWER;
        type_field  = offsets.announce ? 16'h0003 : 16'h0000;
        word_field  = offsets.token;
      end
    endcase
    offset_field = packet_kind == KIND_ANSWER ? offsets.acknowledged : offsets.send;

    unique case (header_index)
      2'd0:    header_entry = {count, count, count, 5'd0, destination.mac[47:16]};
      2'd1:    header_entry = {destination.mac[15:0], destination.port, destination.ip};
      2'd2:    header_entry = {packet_type, epoch, type_field, offset_field};
      default: header_entry = {word_field, write_offset};
    endcase
  end

  function automatic logic [7:0] byte_parity(input logic [63:0] word);
    logic [7:0] parity;
    for (int i = 0; i < 8; i++) parity[i] = ^word[8*i +: 8];
    return parity;
  endfunction

  // FIFO writes, registered, with one parity tree behind the word select
  logic [63:0] fifo_word;
  assign fifo_word = state == HEADER ? header_entry : read_word;

  always_ff @(posedge clk) begin
    fifo_valid <= rst_n && (state == HEADER || (state == STREAM && read_valid));
    fifo_data  <= {byte_parity(fifo_word), fifo_word};
  end

`ifdef VERILATOR
  // The decisions are a pipeline of up to three stages from the offsets,
  // and the settle cycles are what keeps IDLE from acting on stale ones.
  // Whenever IDLE may act, the testbench checks each decision against its
  // value from the offsets and the table as they are now. W, the FIFO space
  // and the rate budget only grow between commands, so a candidate may lag
  // behind them but never exceed what they allow.
  logic [15:0] table_now;
  logic [7:0]  credit_now;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] credit_now_bytes;
  logic [31:0] available_now_bytes;
  /* verilator lint_on UNUSEDSIGNAL */

  assign table_now           = packet_table.entries.memory[offsets.send_index[5:0]][15:0];
  assign credit_now_bytes    = offsets.limit - offsets.send;
  assign available_now_bytes = write_offset - offsets.send;
  assign credit_now          = credit_now_bytes[31] ? 8'h00 : |credit_now_bytes[30:11] ? 8'hFF : credit_now_bytes[10:3];

  always_ff @(posedge clk) begin
    if (rst_n && state == IDLE && settled) begin
      assert (replaying == (offsets.send[16:0] != offsets.high)) else $error("stale replaying");
      assert (replay_due == (offsets.acknowledged != offsets.send)) else $error("stale replay_due");
      assert (table_full == (offsets.tail - offsets.head == 7'd64)) else $error("stale table_full");
      assert (credit_open == (credit_now != '0)) else $error("stale credit_open");
      if (replaying) begin
        assert ({entry_length, entry_first} == table_now) else $error("stale table entry");
        assert (replay_fits == (credit_now >= entry_length)) else $error("stale replay_fits");
      end else if (next_ready) begin
        assert (send_length <= credit_now) else $error("candidate beyond the credit");
        assert (32'(send_length) <= available_now_bytes[31:3]) else $error("candidate beyond W");
      end
    end
  end
`endif

  // controller
  always_ff @(posedge clk) begin
    ack_valid      <= command_ack && ack_advanced;
    fifo_commit    <= 1'b0;
    fifo_abort     <= 1'b0;
    command_resync <= 1'b0;
    command_ack    <= 1'b0;
    command_sent   <= 1'b0;
    epoch_step     <= 1'b0;
    table_write    <= 1'b0;
    rate_spend     <= 1'b0;
    timer_restart  <= 1'b0;

    table_ahead <= state == ACK_CHECK || (state == WALK && walk_wait == '0);

    if (commanding || state != IDLE) settle <= 2'd3;
    else if (settle != '0)           settle <= settle - 1'b1;

    if (fifo_valid && !fifo_ready) packet_lost <= 1'b1;
    if (fifo_resetting && state != IDLE) packet_lost <= 1'b1;

    if (!rst_n) begin
      state          <= START;
      settle         <= 2'd3;
      answer_pending <= 1'b0;
      probe_pending  <= 1'b0;
      error_count    <= '0;
      packet_length  <= '0;
      ack_valid      <= 1'b0;
    end else begin
      unique case (state)
        // a readout reset starts a new epoch if a stream was ever opened,
        // announces it, and tells the ring that nothing is acknowledged
        START: begin
          epoch_step     <= destination.valid;
          answer_pending <= destination.valid;
          ack_valid      <= 1'b1;
          state          <= IDLE;
        end

        IDLE: begin
          header_index <= '0;
          requested    <= 1'b0;
          consumed     <= '0;
          packet_lost  <= 1'b0;

          if (!settled) begin
            // the offsets or the decisions taken from them are still moving
          end else if (control_valid && control_data[168]) begin
            // resync request
            answer_pending <= 1'b1;
            if (control_data[159:128] != offsets.token) begin
              command_resync     <= 1'b1;
              epoch_step         <= 1'b1;
              resync_token       <= control_data[159:128];
              resync_destination <= {1'b1, control_data[95:0]};
              probe_pending      <= 1'b0;
            end
          end else if (control_valid) begin
            // acknowledgement
            ack_position <= control_data[159:128];
            ack_limit    <= control_data[127:96];
            ack_epoch_ok <= control_data[167:160] == epoch;
            state        <= ACK_WAIT;
          end else if (answer_pending || probe_pending) begin
            if (room_header) begin
              answer_pending <= 1'b0;
              if (!answer_pending) probe_pending <= 1'b0;
              packet_kind    <= answer_pending ? KIND_ANSWER : KIND_PROBE;
              packet_length  <= '0;
              state          <= HEADER;
            end
          end else if (timer_pending) begin
            if (offsets.announce)  answer_pending <= destination.valid;
            else if (!replay_due && probe_due) probe_pending <= destination.valid;
          end else if (send_enabled && replaying) begin
            if (replay_fits && room_replay) begin
              packet_kind   <= KIND_DATA;
              packet_new    <= 1'b0;
              packet_length <= entry_length;
              packet_first  <= entry_first;
              rate_spend    <= 1'b1;
              if (entry_error) error_count <= error_count + 1'b1;
              state         <= HEADER;
            end
          end else if (send_enabled && pending && credit_open && !table_full && next_ready) begin
            if (room_new) begin
              packet_kind      <= KIND_DATA;
              packet_new       <= 1'b1;
              packet_length    <= send_length;
              packet_first     <= send_first;
              header_countdown <= send_distance;
              rate_spend       <= 1'b1;
              state            <= HEADER;
            end
          end
        end

        // the differences to the latched acknowledgement settle here
        ACK_WAIT: state <= ACK_CHECK;

        ACK_CHECK: begin
          walk_index <= offsets.head;
          walk_wait  <= 2'd2;
          remaining  <= ack_distance[16:3];
          if (!ack_epoch_ok || ack_distance[31]) begin
            // another epoch, or older than A
            state <= IDLE;
          end else if (|ack_distance[30:17] || ack_distance[16:0] > high_distance || |ack_distance[2:0]) begin
            error_count <= error_count + 1'b1;
            state       <= IDLE;
          end else begin
            state <= WALK;
          end
        end

        // the table is walked from the head to the acknowledged start
        WALK: begin
          if (walk_wait != '0) begin
            walk_wait <= walk_wait - 1'b1;
          end else if (remaining == '0) begin
            command_ack   <= 1'b1;
            ack_advanced  <= ack_distance != '0;
            timer_restart <= ack_distance != '0;
            state         <= IDLE;
          end else if (walk_index == offsets.tail || remaining_after[14]) begin
            error_count <= error_count + 1'b1;
            state       <= IDLE;
          end else begin
            remaining  <= remaining_after[13:0];
            walk_index <= walk_index + 1'b1;
            walk_wait  <= 2'd2;
          end
        end

        HEADER: begin
          header_index <= header_index + 1'b1;
          if (header_index == 2'd3) state <= packet_length == '0 ? FINISH : STREAM;
        end

        STREAM: begin
          if (read_request_valid && read_request_ready) requested <= 1'b1;
          if (read_valid) begin
            consumed <= consumed + 1'b1;
            // follow the event headers through new data
            if (header_countdown == '0) header_countdown <= 9'(read_word[55:48]) + 9'd1;
            else                        header_countdown <= header_countdown - 1'b1;
            if (consumed + 1'b1 == packet_length) state <= FINISH;
          end
        end

        // the last entry is written in this cycle
        FINISH: begin
          timer_restart <= 1'b1;
          if (lost_now) begin
            fifo_abort <= 1'b1;
          end else begin
            fifo_commit  <= 1'b1;
            command_sent <= packet_kind == KIND_DATA;
            table_write  <= packet_kind == KIND_DATA && packet_new;
          end
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
