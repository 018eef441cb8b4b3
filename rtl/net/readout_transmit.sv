// Readout packets from the packet FIFO to the frame builder, in tx.
// A byte with a parity error, or a FIFO that empties under a frame because
// its far side was reset, marks the byte bad so the MAC aborts the frame,
// and the DAQ recovers it by the replay.
module readout_transmit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] stream_port,

  input  logic        fifo_valid,
  input  logic [71:0] fifo_data,
  input  logic        fifo_resetting,
  output logic        fifo_ready,

  output logic        udp_valid,
  output logic [47:0] udp_mac,
  output logic [31:0] udp_ip,
  output logic [15:0] udp_source_port,
  output logic [15:0] udp_destination_port,
  output logic [10:0] udp_length,
  input  logic        udp_start,

  output logic [7:0]  payload_data,
  output logic        payload_bad,
  input  logic        payload_ready,
  input  logic        payload_last
);

  typedef enum logic [1:0] {COUNT, DESTINATION, OFFER, STREAM} state_t;
  state_t state;

  logic [7:0]  words;
  logic [2:0]  byte_index;
  logic        damaged;

  // One word is held ahead of the FIFO and shifts up a byte, with the
  // parity bits still to be checked, for every payload byte taken. The parity checks of the
  // whole word and of the top byte are registered with it, so the byte out
  // and its bad flag come straight from flops. The shift rotates rather than
  // filling with zeros, because a constant fill became a reset net driven by
  // the damage flag through payload_ready; the rotated bits are never sent.
  logic        held;
  logic [70:0] word;
  logic        parity_ok;
  logic        byte_bad;
  logic        word_done;
  logic [7:0]  fifo_parity;

  always_comb begin
    for (int i = 0; i < 8; i++) fifo_parity[i] = ^fifo_data[8*i +: 8];
  end

  always_comb begin
    unique case (state)
      COUNT, DESTINATION: word_done = held;
      STREAM:             word_done = payload_ready && byte_index == 3'd7;
      default:            word_done = 1'b0;
    endcase
  end

  assign fifo_ready = !held || word_done;

  always_ff @(posedge clk) begin
    if (!rst_n || fifo_resetting) held <= 1'b0;
    else if (fifo_ready)          held <= fifo_valid;

    if (fifo_ready) begin
      word      <= fifo_data[70:0];
      parity_ok <= fifo_parity == fifo_data[71:64];
      byte_bad  <= fifo_parity[7] != fifo_data[71];
    end else if (state == STREAM && payload_ready) begin
      word      <= {word[69:64], word[70], word[55:0], word[63:56]};
      byte_bad  <= word[70] != ^word[55:48];
    end
  end

  // the word count is sent three times, so one upset is outvoted
  logic [8:0] vote_a;
  logic [8:0] vote_b;
  logic [8:0] vote_c;
  logic [8:0] voted;

  assign vote_a = word[63:55];
  assign vote_b = word[54:46];
  assign vote_c = word[45:37];
  assign voted  = (vote_a & vote_b) | (vote_a & vote_c) | (vote_b & vote_c);

  assign udp_valid       = state == OFFER;
  assign udp_source_port = stream_port;
  assign udp_length      = {words, 3'b000};

  assign payload_data = word[63:56];
  assign payload_bad  = damaged || !held || fifo_resetting || byte_bad;

  // The damage flag is written as gates, so that synthesis does not make its
  // set condition this one flop's LSR net
  logic count_word;
  logic damage_add;

  assign count_word = state == COUNT && held && !fifo_resetting;
  assign damage_add = (state == DESTINATION && !fifo_resetting && held && !parity_ok) ||
                      (state == STREAM && payload_ready && payload_bad);

  always_ff @(posedge clk)
    damaged <= count_word ? (!parity_ok || voted[8]) : (damaged || damage_add);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= COUNT;
    end else begin
      unique case (state)
        COUNT: begin
          byte_index <= '0;
          if (held && !fifo_resetting) begin
            words          <= voted[7:0];
            udp_mac[47:16] <= word[31:0];
            state          <= DESTINATION;
          end
        end

        DESTINATION: begin
          if (fifo_resetting) begin
            state <= COUNT;
          end else if (held) begin
            {udp_mac[15:0], udp_destination_port, udp_ip} <= word[63:0];
            state <= OFFER;
          end
        end

        OFFER: begin
          if (udp_start)           state <= STREAM;
          else if (fifo_resetting) state <= COUNT;
        end

        STREAM: begin
          if (payload_ready) begin
            byte_index <= byte_index + 1'b1;
            if (payload_last) state <= COUNT;
          end
        end

        default: state <= COUNT;
      endcase
    end
  end

endmodule
