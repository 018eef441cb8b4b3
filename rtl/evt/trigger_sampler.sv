// Trigger input sampling, edge merge and timestamp
module trigger_sampler #(
  parameter int MERGE_CYCLES = 4
) (
  input  logic        clk_tdc,
  input  logic        rst_tdc_n,
  input  logic        trigger_in,
  input  logic [31:0] coarse,
  input  logic [7:0]  epoch,

  output logic        stamp_valid,
  output logic [51:0] stamp_data,
  input  logic        stamp_ready,
  input  logic        stamp_open,
  output logic [15:0] lost_triggers
);

  logic       trigger_sync;
  logic       trigger_previous;
  logic [31:0] coarse_previous;
  logic [2:0] holdoff;
  logic [15:0] lost_pending;
  logic [11:0] lost_carried;
  logic       rising;

  sync_bits #(.WIDTH(1)) trigger_synchronizer (.clk(clk_tdc), .d(trigger_in), .q(trigger_sync));

  // The synchronizer output shows sample k while the coarse count is already
  // k + 1, so the stamp is the count of the previous cycle.
  always_ff @(posedge clk_tdc) coarse_previous <= coarse;

  assign rising = trigger_sync && !trigger_previous && holdoff == '0;

  // A record carries at most 4,095 lost triggers, and the rest wait for the next
  assign lost_carried = lost_pending[15:12] != '0 ? 12'hFFF : lost_pending[11:0];

  always_ff @(posedge clk_tdc) begin
    if (!rst_tdc_n) begin
      trigger_previous <= 1'b1;
      holdoff          <= '0;
      stamp_valid      <= 1'b0;
      lost_pending     <= '0;
      lost_triggers    <= '0;
    end else begin
      trigger_previous <= trigger_sync;
      stamp_valid      <= 1'b0;

      if (holdoff != '0) holdoff <= holdoff - 1'b1;

      if (rising) begin
        holdoff <= 3'(MERGE_CYCLES - 1);
        // A trigger that meets the FIFO in reset is left to reg, which
        // counts it and settles it as a retired event.
        if (stamp_ready) begin
          stamp_valid  <= 1'b1;
          stamp_data   <= {lost_carried, epoch, coarse_previous};
          lost_pending <= lost_pending - 16'(lost_carried);
        end else if (stamp_open) begin
          if (lost_pending != '1) lost_pending <= lost_pending + 1'b1;
          if (lost_triggers != '1) lost_triggers <= lost_triggers + 1'b1;
        end
      end

      // Losses ahead of an evt reset belong to the stream that it ends, and
      // reg writes them off with it.
      if (!stamp_open) lost_pending <= '0;
    end
  end

endmodule
