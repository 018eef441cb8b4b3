// Receive framing: preamble strip and FCS check.
// Bytes after the SFD go out through a four-byte delay, so the FCS itself
// never reaches the parser, and the verdict comes one cycle after the last
// byte. A frame with RX_ER, a bad FCS or fewer than 64 bytes is reported bad
// and counted, and the parser discards what it took from it.
module mac_rx
  import net_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        data_valid,
  input  logic        data_error,
  input  logic [7:0]  data,

  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic        frame_start,
  output logic        frame_end,
  output logic        frame_good,

  output logic [15:0] good_count,
  output logic [15:0] bad_count
);

  // frame state
  typedef enum logic [1:0] {IDLE, PREAMBLE, BODY, DISCARD} state_t;
  state_t state;

  logic [31:0] crc;
  logic [10:0] length;
  logic        errored;
  logic [7:0]  delay [4];

  always_ff @(posedge clk) begin
    byte_valid  <= 1'b0;
    frame_start <= 1'b0;
    frame_end   <= 1'b0;

    if (!rst_n) begin
      state      <= IDLE;
      frame_good <= 1'b0;
      good_count <= '0;
      bad_count  <= '0;
      length     <= '0;
      errored    <= 1'b0;
      crc        <= CRC_INIT;
    end else begin
      // counted from the registered verdict, one cycle after it
      if (frame_end && frame_good)  good_count <= good_count + 1'b1;
      if (frame_end && !frame_good) bad_count  <= bad_count + 1'b1;

      unique case (state)
        IDLE: begin
          if (data_valid && !data_error && data == 8'h55) state <= PREAMBLE;
          else if (data_valid)                            state <= DISCARD;
        end

        PREAMBLE: begin
          crc     <= CRC_INIT;
          length  <= '0;
          errored <= 1'b0;
          if (!data_valid)                       state <= IDLE;
          else if (data_error)                   state <= DISCARD;
          else if (data == 8'hD5)                state <= BODY;
          else if (data != 8'h55)                state <= DISCARD;
        end

        BODY: begin
          if (data_valid) begin
            crc      <= crc32_byte(crc, data);
            delay[0] <= data;
            for (int i = 1; i < 4; i++) delay[i] <= delay[i-1];
            if (length != '1) length <= length + 1'b1;
            if (data_error) errored <= 1'b1;
            if (length >= 4) begin
              byte_valid  <= 1'b1;
              byte_data   <= delay[3];
              frame_start <= (length == 4);
            end
          end else begin
            state      <= IDLE;
            frame_end  <= 1'b1;
            frame_good <= !errored && crc == CRC_RESIDUE && |length[10:6];
          end
        end

        DISCARD: begin
          if (!data_valid) state <= IDLE;
        end
      endcase
    end
  end

endmodule
