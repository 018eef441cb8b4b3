// Coarse count of tdc cycles, aligned to the bunch phase.
//
// The count holds at zero after reset until the 40 MHz reference has been seen, then
// runs so that C mod 3 = 0 in the first tdc cycle after each rising reference edge.
// The reference is sampled as data. Its rising edge coincides with every third tdc
// edge, so that sample is unreliable, but the next two samples sit 4.17 ns from any
// reference edge and read high then low. That high-low pair occurs once per
// reference period whichever way the coincident sample resolves, and we align on it.
// The same pair is found with up to about 4 ns of skew between the two PLL outputs.
// Channels get low count bits through a register tree, already reduced by
// SAMPLE_OFFSET so that each channel sees the index of the sample it is pairing.
module coarse_counter
  import bergamot_pkg::*;
#(
  parameter int SAMPLE_COPIES = 8,
  parameter int SAMPLE_OFFSET = tdc_front_pkg::SAMPLE_OFFSET
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   bunch_reference,
  output logic [31:0]            count,
  output logic                   aligned,
  output logic                   phase_error,
  output logic [COARSE_BITS-1:0] sample_count [SAMPLE_COPIES]
);

  localparam int TREE_DEPTH = 2;

  // reference sampling
  logic reference_sync;
  logic reference_previous;
  logic reference_fell;

  sync_bits #(.WIDTH(1), .STAGES(2)) bunch_sampler (
    .clk(clk),
    .d  (bunch_reference),
    .q  (reference_sync)
  );

  always_ff @(posedge clk) reference_previous <= reference_sync;

  // With two synchronizer stages and one more flop, the high-low pair is seen three
  // cycles after the rising reference edge, so this cycle also has C mod 3 = 0.
  assign reference_fell = reference_previous & ~reference_sync;

  // count and phase check
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count       <= '0;
      phase       <= '0;
      aligned     <= 1'b0;
      phase_error <= 1'b0;
    end else if (!aligned) begin
      count   <= reference_fell ? 32'd1 : 32'd0;
      phase   <= reference_fell ? 2'd1 : 2'd0;
      aligned <= reference_fell;
    end else begin
      count <= count + 1'b1;
      phase <= (phase == 2'd2) ? 2'd0 : phase + 1'b1;
      if (reference_fell && phase != 2'd0) phase_error <= 1'b1;
    end
  end

  // sample index tree
  logic [COARSE_BITS-1:0] sample_base;

  always_ff @(posedge clk)
    sample_base <= count[COARSE_BITS-1:0] + COARSE_BITS'(TREE_DEPTH - SAMPLE_OFFSET);

  // keep on the process stops synthesis from merging the copies into one register
  for (genvar copy = 0; copy < SAMPLE_COPIES; copy++) begin : tree
    (* keep *) always_ff @(posedge clk) sample_count[copy] <= sample_base;
  end

endmodule
