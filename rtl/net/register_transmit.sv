// Register replies from the reply FIFO to the frame builder, in tx
module register_transmit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] register_port,

  input  logic        fifo_valid,
  input  logic [63:0] fifo_data,
  input  logic        fifo_error,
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

  typedef enum logic [1:0] {ADDRESS, OFFER, STREAM} state_t;
  state_t state;

  logic       address_index;
  logic [2:0] byte_index;
  logic       damaged;

  assign udp_valid       = state == OFFER && fifo_valid && !fifo_resetting;
  assign udp_source_port = register_port;
  assign udp_length      = {fifo_data[55:48], 3'b000} + 11'd8;

  logic [2:0] lane;
  assign lane = 3'd7 - byte_index;

  assign payload_data = fifo_data[{lane, 3'b000} +: 8];
  assign payload_bad  = damaged || !fifo_valid || fifo_error || fifo_resetting;

  always_comb begin
    unique case (state)
      ADDRESS: fifo_ready = 1'b1;
      STREAM:  fifo_ready = payload_ready && byte_index == 3'd7;
      default: fifo_ready = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= ADDRESS;
      address_index <= 1'b0;
    end else begin
      unique case (state)
        ADDRESS: begin
          byte_index <= '0;
          if (fifo_resetting) begin
            address_index <= 1'b0;
          end else if (fifo_valid) begin
            address_index <= !address_index;
            if (!address_index) begin
              {udp_mac, udp_destination_port} <= fifo_data;
              damaged <= fifo_error;
            end else begin
              udp_ip <= fifo_data[63:32];
              if (fifo_error) damaged <= 1'b1;
              state <= OFFER;
            end
          end
        end

        OFFER: begin
          if (udp_start)           state <= STREAM;
          else if (fifo_resetting) state <= ADDRESS;
        end

        STREAM: begin
          if (payload_ready) begin
            byte_index <= byte_index + 1'b1;
            if (payload_bad) damaged <= 1'b1;
            if (payload_last) begin
              state         <= ADDRESS;
              address_index <= 1'b0;
            end
          end
        end

        default: state <= ADDRESS;
      endcase
    end
  end

endmodule
