// All delay lines with a parity load, for checking the line placement at full size
module all_lines
  import bergamot_pkg::*;
(
  input  logic                    clk,
  input  logic [NUM_CHANNELS-1:0] hit,
  output logic [NUM_CHANNELS-1:0] parity
);

  for (genvar channel = 0; channel < NUM_CHANNELS; channel++) begin : g_channel
    logic [TAPS-1:0] taps;

    tdc_line #(.CHANNEL(channel)) line (
      .clk  (clk),
      .hit  (hit[channel]),
      .pulse(1'b0),
      .taps (taps)
    );

    always_ff @(posedge clk) parity[channel] <= ^taps;
  end

endmodule
