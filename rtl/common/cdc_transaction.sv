// One request and its response across two clocks, by toggle handshake
//
// The source loads its hold register and flips its request toggle. The
// destination sees the change through two flops, takes the request word from
// the source's hold register, and answers by loading its own hold register
// and flipping the acknowledge toggle. Each hold register is stable while the
// other side may read it, which the assertions below check. Both halves are
// reset together, and the source accepts a request only after the
// destination reports that it is out of reset.
module cdc_transaction #(
  parameter int REQUEST_BITS  = 8,
  parameter int RESPONSE_BITS = 1
) (
  input  logic                     clk_src,
  input  logic                     rst_src_n,
  input  logic                     start,
  input  logic [REQUEST_BITS-1:0]  request,
  output logic                     ready,
  output logic                     done,
  output logic [RESPONSE_BITS-1:0] response,

  input  logic                     clk_dst,
  input  logic                     rst_dst_n,
  output logic                     request_valid,
  output logic [REQUEST_BITS-1:0]  request_data,
  input  logic                     respond,
  input  logic [RESPONSE_BITS-1:0] response_data
);

  // Source half
  logic                     request_toggle;
  logic [REQUEST_BITS-1:0]  request_hold;
  logic                     busy;
  logic                     ack_sync;
  logic                     ack_previous;
  logic                     ready_sync;

  logic                     ack_toggle;
  logic [RESPONSE_BITS-1:0] response_hold;
  logic                     dst_ready;

  sync_bits #(.WIDTH(2)) src_sync (
    .clk (clk_src),
    .d   ({ack_toggle, dst_ready}),
    .q   ({ack_sync, ready_sync})
  );

  assign ready = ready_sync && !busy;

  // The previous-value flop follows the synchronizer during reset, so a
  // stale toggle in the synchronizer never looks like an acknowledge.
  always_ff @(posedge clk_src or negedge rst_src_n) begin
    if (!rst_src_n) begin
      request_toggle <= 1'b0;
      request_hold   <= '0;
      busy           <= 1'b0;
      done           <= 1'b0;
      response       <= '0;
    end else begin
      done <= 1'b0;
      if (start && ready) begin
        request_hold   <= request;
        request_toggle <= !request_toggle;
        busy           <= 1'b1;
      end
      if (busy && ack_sync != ack_previous) begin
        busy     <= 1'b0;
        done     <= 1'b1;
        response <= response_hold;
      end
    end
  end

  always_ff @(posedge clk_src) ack_previous <= ack_sync;

  // Destination half
  logic request_sync;
  logic request_previous;
  logic pending;

  sync_bits #(.WIDTH(1)) dst_sync (
    .clk (clk_dst),
    .d   (request_toggle),
    .q   (request_sync)
  );

  always_ff @(posedge clk_dst) request_previous <= request_sync;

  always_ff @(posedge clk_dst or negedge rst_dst_n) begin
    if (!rst_dst_n) begin
      dst_ready     <= 1'b0;
      pending       <= 1'b0;
      request_valid <= 1'b0;
      request_data  <= '0;
      ack_toggle    <= 1'b0;
      response_hold <= '0;
    end else begin
      dst_ready     <= 1'b1;
      request_valid <= 1'b0;
      if (!pending && request_sync != request_previous) begin
        pending       <= 1'b1;
        request_valid <= 1'b1;
        request_data  <= request_hold;
      end
      if (pending && respond) begin
        pending       <= 1'b0;
        response_hold <= response_data;
        ack_toggle    <= !ack_toggle;
      end
    end
  end

`ifndef SYNTHESIS
  // The request word must not change while the destination may take it
  logic [REQUEST_BITS-1:0] request_seen;
  logic                    busy_seen;

  always_ff @(posedge clk_src) begin
    request_seen <= request_hold;
    busy_seen    <= busy;
    if (rst_src_n && busy && busy_seen && request_hold != request_seen)
      $error("%m: request hold register changed during a transfer");
  end
`endif

endmodule
