// RGMII receive pins: DDR capture into bytes for the framing
module rgmii_rx (
  input  logic        rx_clk,
  input  logic        rx_rst_n,

  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,

  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic        frame_start,
  output logic        frame_end,
  output logic        frame_good,

  output logic [15:0] good_count,
  output logic [15:0] bad_count
);

  // DDR capture
  logic [3:0] low_nibble;
  logic [3:0] high_nibble;
  logic       ctl_rise;
  logic       ctl_fall;

  for (genvar i = 0; i < 4; i++) begin : g_data
    IDDRX1F data_ddr (
      .D(rgmii_rxd[i]), .SCLK(rx_clk), .RST(1'b0),
      .Q0(low_nibble[i]), .Q1(high_nibble[i])
    );
  end

  IDDRX1F control_ddr (
    .D(rgmii_rx_ctl), .SCLK(rx_clk), .RST(1'b0),
    .Q0(ctl_rise), .Q1(ctl_fall)
  );

  logic       data_valid;
  logic       data_error;
  logic [7:0] data;

  always_ff @(posedge rx_clk) begin
    data_valid <= ctl_rise;
    data_error <= ctl_rise ^ ctl_fall;
    data       <= {high_nibble, low_nibble};
  end

  mac_rx framing (
    .clk(rx_clk), .rst_n(rx_rst_n), .data_valid, .data_error, .data,
    .byte_valid, .byte_data, .frame_start, .frame_end, .frame_good, .good_count, .bad_count
  );

endmodule
