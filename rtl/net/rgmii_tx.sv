// RGMII transmit pins: framing, then DDR output of data, control and TXC
module rgmii_tx #(
  parameter bit TXC_SHIFTED = 1'b1
) (
  input  logic        tx_clk,
  input  logic        tx_clk_shifted,
  input  logic        tx_rst_n,

  input  logic        in_valid,
  input  logic [7:0]  in_data,
  input  logic        in_last,
  input  logic        in_bad,
  output logic        in_ready,

  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        rgmii_txc,

  output logic [15:0] frame_count,
  output logic [15:0] abort_count
);

  logic [7:0] out_data;
  logic       out_enable;
  logic       out_error;

  mac_tx framing (
    .clk(tx_clk), .rst_n(tx_rst_n), .in_valid, .in_data, .in_last, .in_bad, .in_ready,
    .out_data, .out_enable, .out_error, .frame_count, .abort_count
  );

  // DDR output
  for (genvar i = 0; i < 4; i++) begin : g_data
    ODDRX1F data_ddr (
      .SCLK(tx_clk), .RST(1'b0),
      .D0(out_data[i]), .D1(out_data[i+4]), .Q(rgmii_txd[i])
    );
  end

  ODDRX1F control_ddr (
    .SCLK(tx_clk), .RST(1'b0),
    .D0(out_enable), .D1(out_enable ^ out_error), .Q(rgmii_tx_ctl)
  );

  // TXC from the shifted clock, or edge-aligned for a PHY with its own delay
  ODDRX1F clock_ddr (
    .SCLK(TXC_SHIFTED ? tx_clk_shifted : tx_clk), .RST(1'b0),
    .D0(1'b1), .D1(1'b0), .Q(rgmii_txc)
  );

endmodule
