// Readout sender in the evt domain. It forms data packets from the ring,
// keeps the packet table, applies acknowledgements and resync requests
// from the DAQ, and runs the retransmission timer that drives replay,
// probes and the announcement of a new stream after a readout reset. Each
// packet is written to the packet FIFO as a length word, three destination
// words, four header words and the payload, and committed when complete.
module readout_sender
  import net_pkg::*;
#(
  parameter int TIMER_CYCLES = 180_000,
  parameter int FLUSH_CYCLES = 1_800,
  parameter int CHUNK_WORDS  = 8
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
  // chunk ends are counted here, so the ring's last flag is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         read_last,
  /* verilator lint_on UNUSEDSIGNAL */

  // acknowledgements and resync requests from rx
  input  logic         control_valid,
  input  logic [128:0] control_data,
  output logic         control_ready,

  // packet FIFO to tx
  output logic         fifo_valid,
  output logic [35:0]  fifo_data,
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

  function automatic logic [3:0] byte_parity(input logic [31:0] word);
    return {^word[31:24], ^word[23:16], ^word[15:8], ^word[7:0]};
  endfunction

  // protected state
  stream_offsets_t offsets;
  stream_offsets_t offsets_next;
  logic            offsets_load;
  logic            epoch_load;
  logic [7:0]      epoch_next;
  destination_t    destination;
  destination_t    destination_next;
  logic            destination_load;

  readout_pointers pointers (
    .clk, .rst_n,
    .offsets_load, .offsets_next, .offsets,
    .epoch_load, .epoch_next, .epoch,
    .destination_load, .destination_next, .destination
  );

  // packet table
  logic       table_write;
  logic [5:0] table_read_index;
  logic [7:0] table_length;
  logic [7:0] table_first;
  logic       table_error;
  logic [7:0] packet_length;
  logic [7:0] packet_first;

  readout_table packet_table (
    .clk,
    .write_enable(table_write), .write_index(offsets.tail[5:0]),
    .write_length(packet_length), .write_first(packet_first),
    .read_index(table_read_index), .read_length(table_length), .read_first(table_first),
    .read_error(table_error)
  );

  // rate limit
  logic rate_spend;
  logic rate_allowed;

  readout_rate limiter (
    .clk, .rst_n, .rate, .spend(rate_spend),
    .spend_bytes({packet_length, 3'b000}), .allowed(rate_allowed)
  );

  // ring words wait here while each goes out as two FIFO entries
  logic        skid_valid;
  logic [63:0] skid_word;
  logic        skid_error;
  logic        skid_pop;

  readout_skid skid (
    .clk, .rst_n,
    .write_valid(read_valid), .write_data(read_word),
    .read_valid(skid_valid), .read_data(skid_word), .read_error(skid_error),
    .read_ready(skid_pop)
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


    if (!rst_n || offsets.send != offsets.high || !offset_before(offsets.send, write_offset))
      flush <= '0;
    else if (!flush_expired)
      flush <= flush + 1'b1;
  end

  // candidate new packet
  // offsets are whole words, so the low three bits are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] available_bytes;
  logic [31:0] credit_bytes;
  logic [31:0] header_distance;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  maximum_words;
  logic [7:0]  available_words;
  logic [7:0]  credit_words;
  logic [7:0]  new_length;
  logic [7:0]  new_first;
  logic        new_ready;

  assign maximum_words   = (packet_words == '0 || packet_words > 8'(MAX_PACKET_WORDS))
                           ? 8'(MAX_PACKET_WORDS) : packet_words;
  assign available_bytes = write_offset - offsets.send;
  assign credit_bytes    = offsets.limit - offsets.send;
  assign header_distance = offsets.next_header - offsets.send;
  assign available_words = |available_bytes[31:11] ? 8'hFF : available_bytes[10:3];
  assign credit_words    = |credit_bytes[31:11]    ? 8'hFF : credit_bytes[10:3];

  always_comb begin
    new_length = maximum_words;
    if (available_words < new_length) new_length = available_words;
    if (credit_words < new_length)    new_length = credit_words;
    new_first = (header_distance[31:3] < 29'(new_length)) ? header_distance[10:3] : 8'hFF;
    new_ready = new_length == maximum_words || credit_words <= available_words || flush_expired;
  end

  // The decisions are registered to keep the 32-bit compares off the state
  // logic. Every change of the offsets is followed by two settle cycles, so
  // IDLE never acts on a decision taken from old offsets.
  logic       sending_allowed;
  logic       replaying;
  logic       table_full;
  logic       replay_due;
  logic       probe_due;
  logic [7:0] next_length;
  logic [7:0] next_first;
  logic       next_ready;
  logic [1:0] settle;
  logic       settled;

  always_ff @(posedge clk) begin
    replaying       <= offsets.send != offsets.high;
    table_full      <= offsets.tail - offsets.head == 7'd64;
    sending_allowed <= !offsets.announce && destination.valid && rate_allowed
                       && offset_before(offsets.send, write_offset)
                       && offset_before(offsets.send, offsets.limit);
    replay_due      <= offset_before(offsets.acknowledged, offsets.high);
    probe_due       <= offset_before(offsets.high, write_offset)
                       && !offset_before(offsets.high, offsets.limit);
    next_length     <= new_length;
    next_first      <= new_first;
    next_ready      <= new_ready && new_length != '0;
  end

  // packet being formed
  typedef enum logic [2:0] {START, IDLE, WALK, HEADER, STREAM, FINISH} state_t;
  state_t state;

  logic        answer_pending;
  logic [15:0] answer_flags;
  logic [31:0] answer_token;
  logic        probe_pending;

  logic [7:0]   packet_type;
  logic         packet_new;
  logic [2:0]   header_index;
  logic [31:0]  header_word [1:7];
  logic [8:0]   requested;
  logic [8:0]   consumed;
  logic         low_half;
  logic         packet_lost;
  logic [31:0]  word_offset;

  logic [31:0] walk_position;
  logic [6:0]  walk_index;
  logic [31:0] ack_position;
  logic [31:0] ack_limit;

  logic [8:0]  entry_count;
  assign entry_count = 9'd8 + {packet_length, 1'b0};

  // an expiry waits until IDLE can act on it
  always_ff @(posedge clk) begin
    if (!rst_n || timer_restart) timer_pending <= 1'b0;
    else if (timer_expired)      timer_pending <= 1'b1;
    else if (state == IDLE && settled && !control_valid && !answer_pending && !probe_pending)
                                 timer_pending <= 1'b0;
  end

  assign table_read_index = state == WALK ? walk_index[5:0] : offsets.send_index[5:0];

  assign settled       = settle == '0 && !offsets_load && !epoch_load && !destination_load && !rate_spend;
  assign control_ready = state == IDLE && settled;
  assign ack_offset    = offsets.acknowledged;

  // ring reads in chunks that always fit the skid buffer
  logic [8:0] in_flight;
  logic [8:0] chunk;
  assign in_flight = requested - consumed;
  assign chunk     = (9'(packet_length) - requested > 9'(CHUNK_WORDS)) ? 9'(CHUNK_WORDS)
                                                                      : 9'(packet_length) - requested;

  assign read_request_valid  = state == STREAM && requested != 9'(packet_length)
                               && in_flight + 9'(CHUNK_WORDS) <= 9'd16;
  assign read_request_offset = offsets.send + {20'd0, requested, 3'b000};
  assign read_request_words  = chunk;

  // FIFO entries
  assign skid_pop   = state == STREAM && skid_valid && low_half;
  assign fifo_valid = state == HEADER || (state == STREAM && skid_valid);

  always_comb begin
    logic [31:0] word;
    logic        bad;
    if (state == HEADER && header_index == '0) begin
      // entry count three times, so the reader can vote out one upset
      word = {5'd0, entry_count, entry_count, entry_count};
      bad  = 1'b0;
    end else if (state == HEADER) begin
      word = header_word[header_index];
      bad  = 1'b0;
    end else begin
      word = low_half ? skid_word[31:0] : skid_word[63:32];
      bad  = skid_error;
    end
    // an uncorrectable word leaves with a parity error, so tx drops the frame
    fifo_data = {byte_parity(word) ^ {3'b000, bad}, word};
  end

  assign word_offset = offsets.send + {20'd0, consumed, 3'b000};

  // header, its hit and status words and the trailer
  logic [10:0] event_words;
  assign event_words = 11'(skid_word[55:48]) + 11'd2;

  always_ff @(posedge clk) begin
    ack_valid   <= 1'b0;
    fifo_commit <= 1'b0;
    fifo_abort  <= 1'b0;

    offsets_load     <= 1'b0;
    epoch_load       <= 1'b0;
    destination_load <= 1'b0;
    table_write      <= 1'b0;
    rate_spend       <= 1'b0;
    timer_restart    <= 1'b0;

    if (offsets_load || epoch_load || destination_load || rate_spend || state != IDLE) settle <= 2'd2;
    else if (settle != '0)                                                          settle <= settle - 1'b1;

    if (!rst_n) begin
      state          <= START;
      settle         <= 2'd2;
      answer_pending <= 1'b0;
      probe_pending  <= 1'b0;
      error_count    <= '0;
      packet_length  <= '0;
    end else begin
      unique case (state)
        // a readout reset starts a new epoch and announces it
        START: begin
          epoch_load     <= 1'b1;
          epoch_next     <= epoch + 1'b1;
          answer_pending <= destination.valid;
          answer_flags   <= 16'h0003;
          answer_token   <= '0;
          ack_valid      <= 1'b1;
          state          <= IDLE;
        end

        IDLE: begin
          offsets_next <= offsets;
          header_index <= '0;
          requested    <= '0;
          consumed     <= '0;
          low_half     <= 1'b0;
          packet_lost  <= 1'b0;

          if (!settled) begin
            // wait for the state just written and the decisions taken from it
          end else if (control_valid && control_data[128]) begin
            // resync request
            if (control_data[127:96] == offsets.token) begin
              answer_pending <= 1'b1;
              answer_flags   <= '0;
              answer_token   <= control_data[127:96];
            end else begin
              epoch_load                <= 1'b1;
              epoch_next                <= epoch + 1'b1;
              offsets_load              <= 1'b1;
              offsets_next.token        <= control_data[127:96];
              offsets_next.send         <= offsets.acknowledged;
              offsets_next.send_index   <= offsets.head;
              offsets_next.limit        <= offsets.acknowledged;
              offsets_next.announce     <= 1'b0;
              destination_load          <= 1'b1;
              destination_next          <= {1'b1, control_data[95:0]};
              answer_pending            <= 1'b1;
              answer_flags              <= '0;
              answer_token              <= control_data[127:96];
              probe_pending             <= 1'b0;
            end
          end else if (control_valid) begin
            // acknowledgement
            ack_position  <= control_data[63:32];
            ack_limit     <= control_data[31:0];
            walk_position <= offsets.acknowledged;
            walk_index    <= offsets.head;
            if (control_data[71:64] == epoch && !offset_before(control_data[63:32], offsets.acknowledged))
              state <= WALK;
          end else if (answer_pending) begin
            if (fifo_free >= 10'd8) begin
              answer_pending <= 1'b0;
              packet_type    <= TYPE_RESYNC_ANSWER;
              packet_length  <= '0;
              header_word[4] <= {TYPE_RESYNC_ANSWER, epoch, answer_flags};
              header_word[5] <= offsets.acknowledged;
              header_word[6] <= answer_token;
              header_word[7] <= write_offset;
              state          <= HEADER;
            end
          end else if (probe_pending) begin
            if (fifo_free >= 10'd8) begin
              probe_pending  <= 1'b0;
              packet_type    <= TYPE_PROBE;
              packet_length  <= '0;
              header_word[4] <= {TYPE_PROBE, epoch, 16'd0};
              header_word[5] <= offsets.send;
              header_word[6] <= 32'hFFFF_0000;
              header_word[7] <= write_offset;
              state          <= HEADER;
            end
          end else if (timer_pending) begin
            if (offsets.announce) begin
              answer_pending <= destination.valid;
              answer_flags   <= 16'h0003;
              answer_token   <= '0;
            end else if (replay_due) begin
              offsets_load            <= 1'b1;
              offsets_next.send       <= offsets.acknowledged;
              offsets_next.send_index <= offsets.head;
            end else if (probe_due) begin
              probe_pending <= destination.valid;
            end
          end else if (sending_allowed && replaying) begin
            if (fifo_free >= 10'd8 + {1'b0, table_length, 1'b0}) begin
              packet_type    <= TYPE_DATA;
              packet_new     <= 1'b0;
              packet_length  <= table_length;
              packet_first   <= table_first;
              rate_spend     <= 1'b1;
              if (table_error) error_count <= error_count + 1'b1;
              header_word[4] <= {TYPE_DATA, epoch, 5'd0, table_length, 3'd0};
              header_word[5] <= offsets.send;
              header_word[6] <= {table_first == 8'hFF ? 16'hFFFF : {5'd0, table_first, 3'd0}, 16'd0};
              header_word[7] <= write_offset;
              state          <= HEADER;
            end
          end else if (sending_allowed && !table_full && next_ready) begin
            if (fifo_free >= 10'd8 + {1'b0, next_length, 1'b0}) begin
              packet_type    <= TYPE_DATA;
              packet_new     <= 1'b1;
              packet_length  <= next_length;
              packet_first   <= next_first;
              rate_spend     <= 1'b1;
              header_word[4] <= {TYPE_DATA, epoch, 5'd0, next_length, 3'd0};
              header_word[5] <= offsets.send;
              header_word[6] <= {next_first == 8'hFF ? 16'hFFFF : {5'd0, next_first, 3'd0}, 16'd0};
              header_word[7] <= write_offset;
              state          <= HEADER;
            end
          end

          header_word[1] <= destination.mac[47:16];
          header_word[2] <= {destination.mac[15:0], destination.port};
          header_word[3] <= destination.ip;
        end

        // the table is walked from the head to find the acknowledged start
        WALK: begin
          if (walk_position == ack_position) begin
            offsets_load               <= 1'b1;
            offsets_next.acknowledged  <= ack_position;
            offsets_next.head          <= walk_index;
            offsets_next.announce      <= 1'b0;
            if (offset_before(offsets.send, ack_position)) begin
              offsets_next.send       <= ack_position;
              offsets_next.send_index <= walk_index;
            end
            if (offset_before(offsets.limit, ack_limit)) offsets_next.limit <= ack_limit;
            if (ack_position != offsets.acknowledged) begin
              ack_valid     <= 1'b1;
              timer_restart <= 1'b1;
            end
            state <= IDLE;
          end else if (walk_index == offsets.tail || offset_before(ack_position, walk_position)) begin
            error_count <= error_count + 1'b1;
            state       <= IDLE;
          end else begin
            walk_position <= walk_position + {21'd0, table_length, 3'b000};
            walk_index    <= walk_index + 1'b1;
          end
        end

        HEADER: begin
          if (!fifo_ready || fifo_resetting) packet_lost <= 1'b1;
          header_index <= header_index + 1'b1;
          if (header_index == 3'd7) state <= packet_length == '0 ? FINISH : STREAM;
        end

        STREAM: begin
          // a reset of the FIFO's far side between two writes also loses the packet
          if (fifo_resetting) packet_lost <= 1'b1;
          if (read_request_valid && read_request_ready) requested <= requested + chunk;
          if (skid_valid) begin
            if (!fifo_ready) packet_lost <= 1'b1;
            low_half <= !low_half;
            if (low_half) begin
              consumed <= consumed + 1'b1;
              // follow the event headers through new data
              if (packet_new && word_offset == offsets_next.next_header)
                offsets_next.next_header <= offsets_next.next_header + {18'd0, event_words, 3'b000};
              if (consumed + 1'b1 == 9'(packet_length)) state <= FINISH;
            end
          end
        end

        FINISH: begin
          timer_restart <= 1'b1;
          if (packet_lost) begin
            fifo_abort <= 1'b1;
          end else begin
            fifo_commit  <= 1'b1;
            offsets_load <= packet_type == TYPE_DATA;
            offsets_next.send <= offsets.send + {21'd0, packet_length, 3'b000};
            if (packet_new) begin
              table_write             <= 1'b1;
              offsets_next.tail       <= offsets.tail + 1'b1;
              offsets_next.send_index <= offsets.tail + 1'b1;
              offsets_next.high       <= offsets.send + {21'd0, packet_length, 3'b000};
            end else begin
              offsets_next.send_index <= offsets.send_index + 1'b1;
            end
          end
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
