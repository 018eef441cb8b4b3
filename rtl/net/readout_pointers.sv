// Readout offsets, epoch and stream destination, updated by the sender's commands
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

  // Epoch and destination have no reset and start from their initial values
  // at configuration, because they must outlive a readout reset.
  /* verilator lint_off PROCASSINIT */
  output logic [7:0]      epoch = 8'd0,
  output destination_t    destination = '0
  /* verilator lint_on PROCASSINIT */
);

  logic [31:0] sent_end;
  assign sent_end = offsets.send + {21'd0, sent_words, 3'b000};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offsets          <= '0;
      offsets.announce <= 1'b1;
    end else begin
      // send offset and its table index
      if (resync || replay) begin
        offsets.send       <= offsets.acknowledged;
        offsets.send_index <= offsets.head;
      end else if (acknowledge && ack_moves_send) begin
        offsets.send       <= ack_position;
        offsets.send_index <= ack_index;
      end else if (sent) begin
        offsets.send       <= sent_end;
        offsets.send_index <= sent_new ? offsets.tail + 1'b1 : offsets.send_index + 1'b1;
      end

      // new packets extend the table
      if (sent && sent_new) begin
        offsets.high        <= sent_end;
        offsets.tail        <= offsets.tail + 1'b1;
        offsets.next_header <= sent_end + {20'd0, sent_header_words, 3'b000};
      end

      if (acknowledge) begin
        offsets.acknowledged <= ack_position;
        offsets.head         <= ack_index;
        offsets.announce     <= 1'b0;
      end

      if (resync) begin
        offsets.limit    <= offsets.acknowledged;
        offsets.token    <= resync_token;
        offsets.announce <= 1'b0;
      end else if (acknowledge && ack_raises_limit) begin
        offsets.limit <= ack_limit;
      end

      // These offsets only ever move by whole words, because an
      // acknowledgement that is not a whole number of words above A is
      // refused. Their low bits are tied to zero so that synthesis drops them
      // from every difference and compare.
      offsets.send[2:0]         <= '0;
      offsets.high[2:0]         <= '0;
      offsets.acknowledged[2:0] <= '0;
      offsets.next_header[2:0]  <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (epoch_step) epoch <= epoch + 1'b1;
    if (resync) destination <= resync_destination;
  end

endmodule
