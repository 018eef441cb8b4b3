// Readout packets from the packet FIFO to the frame builder, in tx.
// A byte with a parity error, or a FIFO that empties under a frame because
// its far side was reset, marks the byte bad so the MAC aborts the frame,
// and the DAQ recovers it by the replay.
module readout_transmit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] stream_port,

  input  logic        fifo_valid,
  input  logic [35:0] fifo_data,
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
  input  logic        payload_ready
);

  typedef enum logic [2:0] {COUNT, DESTINATION, OFFER, STREAM} state_t;
  state_t state;

  logic [8:0]  entries;
  logic [1:0]  destination_index;
  logic [1:0]  byte_index;
  logic [10:0] remaining;
  logic        damaged;

  logic [8:0] vote_a;
  logic [8:0] vote_b;
  logic [8:0] vote_c;
  logic [8:0] voted;

  assign vote_a = fifo_data[26:18];
  assign vote_b = fifo_data[17:9];
  assign vote_c = fifo_data[8:0];
  assign voted  = (vote_a & vote_b) | (vote_a & vote_c) | (vote_b & vote_c);

  logic parity_ok;
  assign parity_ok = fifo_data[35:32] == {^fifo_data[31:24], ^fifo_data[23:16], ^fifo_data[15:8], ^fifo_data[7:0]};

  assign udp_valid            = state == OFFER;
  assign udp_source_port      = stream_port;
  assign udp_length           = {entries - 9'd4, 2'b00};

  logic [1:0] lane;
  assign lane = 2'd3 - byte_index;

  assign payload_data = fifo_data[{1'b0, lane, 3'b000} +: 8];
  assign payload_bad  = damaged || !fifo_valid || fifo_resetting
                        || fifo_data[{4'b1000, lane}] != ^payload_data;

  always_comb begin
    fifo_ready = 1'b0;
    unique case (state)
      COUNT, DESTINATION: fifo_ready = 1'b1;
      STREAM:             fifo_ready = payload_ready && byte_index == 2'd3;
      default:            fifo_ready = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= COUNT;
    end else begin
      unique case (state)
        COUNT: begin
          destination_index <= '0;
          byte_index        <= '0;
          damaged           <= 1'b0;
          if (fifo_valid && !fifo_resetting) begin
            entries <= voted;
            damaged <= !parity_ok;
            state   <= DESTINATION;
          end
        end

        DESTINATION: begin
          if (fifo_resetting) begin
            state <= COUNT;
          end else if (fifo_valid) begin
            destination_index <= destination_index + 1'b1;
            if (!parity_ok) damaged <= 1'b1;
            unique case (destination_index)
              2'd0:    udp_mac[47:16] <= fifo_data[31:0];
              2'd1:    {udp_mac[15:0], udp_destination_port} <= fifo_data[31:0];
              default: udp_ip <= fifo_data[31:0];
            endcase
            if (destination_index == 2'd2) state <= OFFER;
          end
        end

        OFFER: begin
          remaining <= udp_length;
          if (udp_start)           state <= STREAM;
          else if (fifo_resetting) state <= COUNT;
        end

        STREAM: begin
          if (payload_ready) begin
            byte_index <= byte_index + 1'b1;
            remaining  <= remaining - 1'b1;
            if (payload_bad) damaged <= 1'b1;
            if (remaining == 11'd1) state <= COUNT;
          end
        end

        default: state <= COUNT;
      endcase
    end
  end

endmodule
