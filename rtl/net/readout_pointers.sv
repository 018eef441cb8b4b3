// Readout offsets, epoch and stream destination, updated by the sender's commands
//
// We keep three copies of each and vote where they are read. Every copy loads
// the next value computed from the vote, so an upset in one copy is repaired
// on the next edge.
module readout_pointers
  import net_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // one command at a time, operands held by the sender
  input  logic            resync,
  input  logic [31:0]     resync_token,
  input  destination_t    resync_destination,
  input  logic            replay,
  input  logic            acknowledge,
  input  logic [31:0]     ack_position,
  input  logic [6:0]      ack_index,
  input  logic            ack_moves_send,
  input  logic            ack_raises_limit,
  input  logic [31:0]     ack_limit,
  input  logic            sent,
  input  logic            sent_new,
  input  logic [7:0]      sent_words,
  input  logic [8:0]      sent_header_words,
  input  logic            epoch_step,

  output stream_offsets_t offsets,
  output logic [5:0]      next_send_index,
  output logic [7:0]      epoch,
  output destination_t    destination
);

  typedef struct packed {
    logic [7:0]   epoch;
    destination_t destination;
  } stream_t;

  stream_offsets_t [2:0] offset_copies;
  stream_offsets_t       next;

  // Epoch and destination have no reset and start from their initial values
  // at configuration, because they must outlive a readout reset.
  /* verilator lint_off PROCASSINIT */
  stream_t [2:0] stream_copies = '0;
  /* verilator lint_on PROCASSINIT */
  stream_t       stream;
  stream_t       stream_next;

  assign offsets = (offset_copies[0] & offset_copies[1]) | (offset_copies[0] & offset_copies[2])
                 | (offset_copies[1] & offset_copies[2]);
  assign stream  = (stream_copies[0] & stream_copies[1]) | (stream_copies[0] & stream_copies[2])
                 | (stream_copies[1] & stream_copies[2]);

  // what every copy loads, the send index of the next cycle
  assign next_send_index = next.send_index[5:0];

  assign epoch       = stream.epoch;
  assign destination = stream.destination;

  logic [31:0] sent_end;
  assign sent_end = offsets.send + {21'd0, sent_words, 3'b000};

  always_comb begin
    next = offsets;

    if (acknowledge) begin
      next.acknowledged = ack_position;
      next.head         = ack_index;
      next.announce     = 1'b0;
    end

    // Send offset and its table index. A resync, a replay and an
    // acknowledgement beyond S all move S to A as it stands after the
    // command, so they share one source.
    if (resync || replay || (acknowledge && ack_moves_send)) begin
      next.send       = next.acknowledged;
      next.send_index = next.head;
    end else if (sent) begin
      next.send       = sent_end;
      next.send_index = sent_new ? offsets.tail + 1'b1 : offsets.send_index + 1'b1;
    end

    // new packets extend the table
    if (sent && sent_new) begin
      next.high        = sent_end[16:0];
      next.tail        = offsets.tail + 1'b1;
      next.next_header = sent_end[12:0] + {1'b0, sent_header_words, 3'b000};
    end

    if (resync) begin
      next.limit    = offsets.acknowledged;
      next.token    = resync_token;
      next.announce = 1'b0;
    end else if (acknowledge && ack_raises_limit) begin
      next.limit = ack_limit;
    end

    // These offsets only ever move by whole words, because an
    // acknowledgement that is not a whole number of words above A is
    // refused. Their low bits are tied to zero so that synthesis drops them
    // from every difference and compare.
    next.send[2:0]         = '0;
    next.high[2:0]         = '0;
    next.acknowledged[2:0] = '0;
    next.next_header[2:0]  = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        offset_copies[c]          <= '0;
        offset_copies[c].announce <= 1'b1;
      end
    end else begin
      offset_copies <= {3{next}};
    end
  end

  always_comb begin
    stream_next = stream;
    if (epoch_step) stream_next.epoch       = stream.epoch + 1'b1;
    if (resync)     stream_next.destination = resync_destination;
  end

  always_ff @(posedge clk) stream_copies <= {3{stream_next}};

endmodule
