// Transmit framing: preamble, padding to 60 bytes, FCS and interframe gap.
// Once the SFD is out the source must offer a byte every cycle until its
// last one. A gap, or a byte flagged bad, ends the frame with
// TX_ER and an inverted FCS, so no receiver accepts it.
module mac_tx
  import net_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [7:0]  in_data,
  input  logic        in_last,
  input  logic        in_bad,
  output logic        in_ready,

  output logic [7:0]  out_data,
  output logic        out_enable,
  output logic        out_error,

  output logic [15:0] frame_count,
  output logic [15:0] abort_count
);

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, FCS, GAP} state_t;
  state_t state;

  logic [3:0]  count;
  logic [5:0]  length;
  logic [31:0] crc;
  logic        aborted;

  // The CRC takes each data and padding byte from out_data one cycle after
  // it was loaded, so the source's byte path ends at a register. The first
  // FCS byte therefore folds in the last byte itself.
  logic        crc_pending;
  logic [31:0] crc_next;
  logic [31:0] crc_final;
  logic [7:0]  crc_last;

  assign crc_next  = crc32_byte(crc, out_data);
  assign crc_final = aborted ? crc : ~crc;
  assign crc_last  = aborted ? crc_next[7:0] : ~crc_next[7:0];

  assign in_ready = (state == DATA);

  always_ff @(posedge clk) begin
    crc_pending <= rst_n && (state == DATA || state == PAD);
    if (crc_pending) crc <= crc_next;

    if (!rst_n) begin
      state       <= IDLE;
      count       <= '0;
      length      <= '0;
      crc         <= CRC_INIT;
      aborted     <= 1'b0;
      out_data    <= '0;
      out_enable  <= 1'b0;
      out_error   <= 1'b0;
      frame_count <= '0;
      abort_count <= '0;
    end else begin
      unique case (state)
        IDLE: begin
          out_enable <= 1'b0;
          out_error  <= 1'b0;
          if (in_valid) begin
            state <= PREAMBLE;
            count <= '0;
          end
        end

        PREAMBLE: begin
          out_enable <= 1'b1;
          out_data   <= (count == 4'd7) ? 8'hD5 : 8'h55;
          count      <= count + 1'b1;
          crc        <= CRC_INIT;
          length     <= '0;
          aborted    <= 1'b0;
          if (count == 4'd7) state <= DATA;
        end

        DATA: begin
          out_data <= in_data;
          if (length != 6'd63) length <= length + 1'b1;
          if (!in_valid || in_bad) begin
            aborted   <= 1'b1;
            out_error <= 1'b1;
          end
          if (!in_valid || in_last) begin
            count <= '0;
            state <= (length >= 6'd59) ? FCS : PAD;
          end
        end

        PAD: begin
          out_data <= 8'h00;
          length   <= length + 1'b1;
          if (length == 6'd59) state <= FCS;
        end

        FCS: begin
          out_data <= count == 4'd0 ? crc_last : crc_final[8*count[1:0] +: 8];
          count    <= count + 1'b1;
          if (count == 4'd3) begin
            state <= GAP;
            count <= '0;
            if (aborted) abort_count <= abort_count + 1'b1;
            else         frame_count <= frame_count + 1'b1;
          end
        end

        GAP: begin
          out_enable <= 1'b0;
          out_error  <= 1'b0;
          count      <= count + 1'b1;
          if (count == 4'd11) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
