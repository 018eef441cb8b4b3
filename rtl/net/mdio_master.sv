// MDC/MDIO management master (clause 22 frames)
module mdio_master #(
  parameter int HALF_PERIOD = 10
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        command_valid,
  input  logic        command_read,
  input  logic [4:0]  command_phy,
  input  logic [4:0]  command_register,
  input  logic [15:0] command_data,
  output logic        busy,
  output logic        done,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_enable,
  input  logic        mdio_in
);

  logic mdio_synced;
  sync_bits mdio_sync (.clk(clk), .d(mdio_in), .q(mdio_synced));

  localparam int PHASE_BITS = $clog2(2 * HALF_PERIOD);

  // the 32 preamble ones are counted, not stored
  logic [31:0]           frame;
  logic [6:0]            bit_index;
  logic [PHASE_BITS-1:0] phase;
  logic                  reading;

  always_ff @(posedge clk) begin
    done <= 1'b0;

    if (!rst_n) begin
      busy        <= 1'b0;
      mdc         <= 1'b0;
      mdio_out    <= 1'b1;
      mdio_enable <= 1'b0;
      bit_index   <= '0;
      phase       <= '0;
      reading     <= 1'b0;
      read_data   <= '0;
    end else if (!busy) begin
      mdc         <= 1'b0;
      mdio_enable <= 1'b0;
      if (command_valid) begin
        busy      <= 1'b1;
        reading   <= command_read;
        bit_index <= '0;
        phase     <= '0;
        frame     <= {2'b01, command_read ? 2'b10 : 2'b01, command_phy, command_register, 2'b10, command_data};
      end
    end else begin
      phase <= (phase == PHASE_BITS'(2 * HALF_PERIOD - 1)) ? '0 : phase + 1'b1;

      // drive while MDC is low, the PHY samples on the rising edge
      if (phase == '0) begin
        mdc         <= 1'b0;
        mdio_out    <= bit_index < 7'd32 || frame[31];
        mdio_enable <= !(reading && bit_index >= 7'd46);
        if (bit_index >= 7'd32) frame <= {frame[30:0], 1'b0};
      end

      // sample just before our own rising edge
      if (phase == PHASE_BITS'(HALF_PERIOD - 1) && reading && bit_index >= 7'd48)
        read_data <= {read_data[14:0], mdio_synced};

      if (phase == PHASE_BITS'(HALF_PERIOD)) mdc <= 1'b1;

      if (phase == PHASE_BITS'(2 * HALF_PERIOD - 1)) begin
        bit_index <= bit_index + 1'b1;
        if (bit_index == 7'd63) begin
          busy        <= 1'b0;
          done        <= 1'b1;
          mdio_enable <= 1'b0;
        end
      end
    end
  end

endmodule
