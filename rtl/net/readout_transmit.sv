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

  // the word count is sent three times, so one upset is outvoted
  logic [8:0] vote_a;
  logic [8:0] vote_b;
  logic [8:0] vote_c;
  logic [8:0] voted;

  assign vote_a = fifo_data[63:55];
  assign vote_b = fifo_data[54:46];
  assign vote_c = fifo_data[45:37];
  assign voted  = (vote_a & vote_b) | (vote_a & vote_c) | (vote_b & vote_c);

  logic [7:0] parity;
  logic       parity_ok;
  always_comb begin
    for (int i = 0; i < 8; i++) parity[i] = ^fifo_data[8*i +: 8];
  end
  assign parity_ok = parity == fifo_data[71:64];

  assign udp_valid       = state == OFFER;
  assign udp_source_port = stream_port;
  assign udp_length      = {words, 3'b000};

  logic [2:0] lane;
  assign lane = 3'd7 - byte_index;

  assign payload_data = fifo_data[{1'b0, lane, 3'b000} +: 8];
  assign payload_bad  = damaged || !fifo_valid || fifo_resetting || fifo_data[{4'b1000, lane}] != ^payload_data;

  always_comb begin
    unique case (state)
      COUNT, DESTINATION: fifo_ready = 1'b1;
      STREAM:             fifo_ready = payload_ready && byte_index == 3'd7;
      default:            fifo_ready = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= COUNT;
    end else begin
      unique case (state)
        COUNT: begin
          byte_index <= '0;
          if (fifo_valid && !fifo_resetting) begin
            words          <= voted[7:0];
            udp_mac[47:16] <= fifo_data[31:0];
            damaged        <= !parity_ok || voted[8];
            state          <= DESTINATION;
          end
        end

        DESTINATION: begin
          if (fifo_resetting) begin
            state <= COUNT;
          end else if (fifo_valid) begin
            {udp_mac[15:0], udp_destination_port, udp_ip} <= fifo_data[63:0];
            if (!parity_ok) damaged <= 1'b1;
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
            if (payload_bad) damaged <= 1'b1;
            if (payload_last) state <= COUNT;
          end
        end

        default: state <= COUNT;
      endcase
    end
  end

endmodule
