// Word crossing by toggle handshake, refreshed continuously.
// The destination register is not reset, so a domain coming out of reset
// keeps the last value it had until the next transfer lands.
module net_cdc_word #(
  parameter int              WIDTH = 32,
  parameter logic [WIDTH-1:0] INIT = '0
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic [WIDTH-1:0] source_data,

  input  logic             destination_clk,
  input  logic             destination_rst_n,
  // The initial value stands in for a reset, so the word is valid from configuration on
  /* verilator lint_off PROCASSINIT */
  output logic [WIDTH-1:0] destination_data = INIT
  /* verilator lint_on PROCASSINIT */
);

  // reset both sides together
  logic both_rst_n;
  logic source_side_rst_n;
  logic destination_side_rst_n;

  assign both_rst_n = source_rst_n & destination_rst_n;

  reset_sync source_reset      (.clk(source_clk),      .arst_n(both_rst_n), .rst_n(source_side_rst_n));
  reset_sync destination_reset (.clk(destination_clk), .arst_n(both_rst_n), .rst_n(destination_side_rst_n));

  logic             acknowledge;
  logic             request_synced;
  // Low from configuration, because it gates the loads of the never-reset
  // word and must be known at the first edge, before the reset has reached it.
  /* verilator lint_off PROCASSINIT */
  logic             destination_running = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // source holds the word until the toggle comes back
  logic             request;
  logic             acknowledge_synced;
  logic [WIDTH-1:0] hold;

  sync_bits acknowledge_sync (.clk(source_clk), .d(acknowledge), .q(acknowledge_synced));

  always_ff @(posedge source_clk or negedge source_side_rst_n) begin
    if (!source_side_rst_n) begin
      request <= 1'b0;
    end else if (acknowledge_synced == request) begin
      request <= !request;
    end
  end

  always_ff @(posedge source_clk) begin
    if (acknowledge_synced == request) hold <= source_data;
  end

  // destination takes the word on each new toggle

  sync_bits request_sync (.clk(destination_clk), .d(request), .q(request_synced));

  always_ff @(posedge destination_clk or negedge destination_side_rst_n) begin
    if (!destination_side_rst_n) acknowledge <= 1'b0;
    else                         acknowledge <= request_synced;
  end

  always_ff @(posedge destination_clk or negedge destination_side_rst_n) begin
    if (!destination_side_rst_n) destination_running <= 1'b0;
    else                         destination_running <= 1'b1;
  end

  always_ff @(posedge destination_clk) begin
    if (destination_running && request_synced != acknowledge) destination_data <= hold;
  end

endmodule
