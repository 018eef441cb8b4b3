// Network ports of the link bench, no transfer while their domain is in reset

// TX_CTL leaves through the DDR output register, so it may still show the
// frame at the first edge after the one that sees the reset.
module link_reset_checks (
  input logic clk_reg,
  input logic rst_reg_n,
  input logic bus_request,
  input logic clk_tx,
  input logic rst_tx_n,
  input logic rgmii_tx_ctl
);

  synchronous_reset_check #(.PORT("register bus")) register_bus (
    .clk(clk_reg), .rst_n(rst_reg_n), .transfer(bus_request)
  );
  synchronous_reset_check #(.SETTLE_EDGES(2), .PORT("RGMII transmit")) transmit (
    .clk(clk_tx), .rst_n(rst_tx_n), .transfer(rgmii_tx_ctl)
  );

endmodule

bind link_bench link_reset_checks reset_checks (
  .clk_reg, .rst_reg_n, .bus_request, .clk_tx, .rst_tx_n, .rgmii_tx_ctl
);
