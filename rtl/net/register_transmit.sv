// Register replies from the reply FIFO to the frame builder, in tx. The
// FIFO carries SECDED code words, which are corrected here in two registered
// steps, and the corrected word shifts out a byte at a time.
module register_transmit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] register_port,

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

  typedef enum logic [1:0] {ADDRESS, OFFER, STREAM} state_t;
  state_t state;

  logic       address_index;
  logic [2:0] byte_index;
  logic       damaged;

  // One decoder in one cycle is too slow for tx, so the syndrome and the
  // overall parity are registered as a word leaves the FIFO, and the flip
  // is applied on the way into the shifting word. Errors are located as in
  // secded_decoder.
  localparam logic [7:0][127:0] MASKS     = secded_pkg::check_masks(64);
  localparam logic [127:0][7:0] POSITIONS = secded_pkg::positions(64);

  logic        checked;
  logic [63:0] checked_data;
  logic [6:0]  syndrome;
  logic        parity_error;
  logic        held;
  logic [63:0] word;
  logic        word_error;
  logic        word_done;
  logic        word_load;

  always_comb begin
    unique case (state)
      ADDRESS: word_done = held;
      STREAM:  word_done = payload_ready && byte_index == 3'd7;
      default: word_done = 1'b0;
    endcase
  end

  // The syndrome step takes a word only when it is empty, so the MAC's
  // ready never reaches the FIFO's read enable. It refills in the cycle
  // after it hands a word on, which is early enough because a payload word
  // lasts eight cycles.
  assign word_load  = !held || word_done;
  assign fifo_ready = !checked;

  // syndrome step
  always_ff @(posedge clk) begin
    if (!rst_n || fifo_resetting) checked <= 1'b0;
    else if (!checked)            checked <= fifo_valid;
    else if (word_load)           checked <= 1'b0;

    if (fifo_ready) begin
      checked_data <= fifo_data[63:0];
      for (int j = 0; j < 7; j++) syndrome[j] <= fifo_data[64+j] ^ ^(fifo_data[63:0] & MASKS[j][63:0]);
      parity_error <= ^fifo_data;
    end
  end

  // correction step, the flip position decoded in two halves
  logic [7:0]  low_select;
  logic [15:0] high_select;
  logic [63:0] corrected_data;
  logic        uncorrectable;

  always_comb begin
    for (int i = 0; i < 8; i++)  low_select[i]  = syndrome[2:0] == 3'(i);
    for (int i = 0; i < 16; i++) high_select[i] = parity_error && syndrome[6:3] == 4'(i);
    for (int i = 0; i < 64; i++)
      corrected_data[i] = checked_data[i] ^ (low_select[POSITIONS[i][2:0]] && high_select[POSITIONS[i][6:3]]);
  end

  // a syndrome beyond the last of the 71 code positions means three or more flips
  assign uncorrectable = (!parity_error && syndrome != '0) || (parity_error && syndrome > 7'd71);

  always_ff @(posedge clk) begin
    if (!rst_n || fifo_resetting) held <= 1'b0;
    else if (word_load)           held <= checked;

    if (word_load) begin
      word       <= corrected_data;
      word_error <= uncorrectable;
    end else if (state == STREAM && payload_ready) begin
      word <= word << 8;
    end
  end

  assign udp_valid       = state == OFFER && held && !fifo_resetting;
  assign udp_source_port = register_port;
  assign udp_length      = {word[55:48], 3'b000} + 11'd8;

  assign payload_data = word[63:56];
  assign payload_bad  = damaged || !held || word_error || fifo_resetting;

  // The damage flag is written as gates, not as an if chain, because synthesis
  // would make the set condition this one flop's LSR net, which keeps it apart
  // from its logic.
  logic address_word;
  logic damage_start;
  logic damage_add;

  assign address_word = state == ADDRESS && !fifo_resetting && held;
  assign damage_start = address_word && !address_index;
  assign damage_add   = (address_word && word_error) || (state == STREAM && payload_ready && payload_bad);

  always_ff @(posedge clk) damaged <= (damaged && !damage_start) || damage_add;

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
          end else if (held) begin
            address_index <= !address_index;
            if (!address_index) begin
              {udp_mac, udp_destination_port} <= word;
            end else begin
              udp_ip <= word[63:32];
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
