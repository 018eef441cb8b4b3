// Bench assertions: no port accepts a transfer while the logic behind it is in reset

// Every flop starts random in these benches and a reset held from time zero acts only
// at the first clock edge, so each check waits for four edges of its clock. The bench
// may change a reset without evaluating the design until the next edge of another
// clock, so a check starts at the second edge that sees the reset.

// Crossing reset as a unit, both sides refuse until both have left reset
module crossing_reset_check (
  input logic write_clk,
  input logic write_rst_n,
  input logic write_ready,
  input logic read_clk,
  input logic read_rst_n,
  input logic read_valid
);

  int write_edges = 0;
  int read_edges = 0;
  logic write_seen_reset = 1'b0;
  logic read_seen_reset = 1'b0;

  always @(posedge write_clk) begin
    if (write_edges >= 4 && write_seen_reset && !(write_rst_n && read_rst_n))
      assert (!write_ready) else $error("%m: write side ready while the crossing is in reset");
    if (write_edges < 4) write_edges <= write_edges + 1;
    write_seen_reset <= !(write_rst_n && read_rst_n);
  end

  always @(posedge read_clk) begin
    if (read_edges >= 4 && read_seen_reset && !(write_rst_n && read_rst_n))
      assert (!read_valid) else $error("%m: read side offers a word while the crossing is in reset");
    if (read_edges < 4) read_edges <= read_edges + 1;
    read_seen_reset <= !(write_rst_n && read_rst_n);
  end

endmodule

// A port whose logic resets synchronously may finish the transfer of the cycle before the
// reset, so the check starts at the second edge of the reset.
module synchronous_reset_check #(
  parameter int    WIDTH = 1,
  parameter int    SETTLE_EDGES = 1,
  parameter string PORT = "port"
) (
  input logic             clk,
  input logic             rst_n,
  input logic [WIDTH-1:0] transfer
);

  int edges = 0;
  int edges_in_reset = 0;

  always @(posedge clk) begin
    if (edges >= 4 && !rst_n && edges_in_reset >= SETTLE_EDGES)
      assert (transfer == '0) else $error("%m: %s transfer in reset (%0d edges in)", PORT, edges_in_reset);
    if (edges < 4) edges <= edges + 1;
    edges_in_reset <= rst_n ? 0 : edges_in_reset + 1;
  end

endmodule

// raw words into the latency buffers, reset as a unit with the evt side
module raw_port_reset_check (
  input logic clk_tdc,
  input logic rst_tdc_n,
  input logic rst_evt_n,
  input logic raw_ready
);

  int edges = 0;
  logic seen_reset = 1'b0;

  always @(posedge clk_tdc) begin
    if (edges >= 4 && seen_reset && !(rst_tdc_n && rst_evt_n))
      assert (!raw_ready) else $error("%m: latency buffer ready while tdc or evt is in reset");
    if (edges < 4) edges <= edges + 1;
    seen_reset <= !(rst_tdc_n && rst_evt_n);
  end

endmodule

bind net_async_fifo crossing_reset_check reset_check (
  .write_clk, .write_rst_n, .write_ready, .read_clk, .read_rst_n, .read_valid
);

bind net_flop_fifo crossing_reset_check reset_check (
  .write_clk, .write_rst_n, .write_ready, .read_clk, .read_rst_n, .read_valid
);

bind trigger_fifo crossing_reset_check reset_check (
  .write_clk(clk_tdc), .write_rst_n(rst_tdc_n), .write_ready,
  .read_clk(clk_evt), .read_rst_n(rst_evt_n), .read_valid
);

bind latency_buffer raw_port_reset_check reset_check (.clk_tdc, .rst_tdc_n, .rst_evt_n, .raw_ready);

// evt ports of the bench
module system_reset_checks #(
  parameter int CHANNELS = 32
) (
  input logic                clk_evt,
  input logic                rst_evt_n,
  input logic [CHANNELS-1:0] table_done,
  input logic                dispatch_valid,
  input logic                ring_write_valid,
  input logic                ring_write_ready
);

  synchronous_reset_check #(.WIDTH(CHANNELS), .PORT("table_done")) table_port (
    .clk(clk_evt), .rst_n(rst_evt_n), .transfer(table_done)
  );
  synchronous_reset_check #(.PORT("trigger dispatch")) dispatch (
    .clk(clk_evt), .rst_n(rst_evt_n), .transfer(dispatch_valid)
  );
  synchronous_reset_check #(.PORT("ring write")) ring_write (
    .clk(clk_evt), .rst_n(rst_evt_n), .transfer(ring_write_valid && ring_write_ready)
  );

endmodule

bind system_bench system_reset_checks #(.CHANNELS(CHANNELS)) reset_checks (
  .clk_evt, .rst_evt_n, .table_done, .dispatch_valid, .ring_write_valid, .ring_write_ready
);
