// tdc front end of all channels with the coarse counter, for the front-end stage
module front_bench
  import bergamot_pkg::*;
#(
  parameter int CHANNELS      = NUM_CHANNELS,
  parameter int SAMPLE_COPIES = 8
) (
  input  logic                              clk_tdc,
  input  logic                              clk_bunch,
  input  logic                              rst_tdc_n,
  input  logic [CHANNELS-1:0]               inject_toggle,
  input  logic [CHANNELS-1:0]               raw_ready,
  output logic [31:0]                       count,
  output logic                              aligned,
  output logic                              phase_error,
  output logic [CHANNELS-1:0]               raw_valid,
  output logic [CHANNELS-1:0][RAW_BITS-1:0] raw_word
);

  logic [COARSE_BITS-1:0]    sample_count [SAMPLE_COPIES];
  logic [RAW_BITS-1:0]       channel_word [CHANNELS];

  coarse_counter #(.SAMPLE_COPIES(SAMPLE_COPIES)) counter (
    .clk            (clk_tdc),
    .rst_n          (rst_tdc_n),
    .bunch_reference(clk_bunch),
    .count          (count),
    .aligned        (aligned),
    .phase_error    (phase_error),
    .sample_count   (sample_count)
  );

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    tdc_channel #(.CHANNEL(channel)) front (
      .clk          (clk_tdc),
      .rst_n        (rst_tdc_n),
      .hit          (1'b0),
      .pulse        (1'b0),
      .inject_toggle(inject_toggle[channel]),
      .sample_count (sample_count[channel * SAMPLE_COPIES / CHANNELS]),
      .raw_valid    (raw_valid[channel]),
      .raw_word     (channel_word[channel]),
      .raw_ready    (raw_ready[channel]),
      .buffer_reset (1'b0)
    );

`ifdef TB_PLANT_FLIP
    // planted fault: one leading-code bit of channel 5 inverted on the way out
    if (channel == 5) begin : g_plant
      assign raw_word[channel] = channel_word[channel] ^ RAW_BITS'(1 << 10);
    end else begin : g_clean
      assign raw_word[channel] = channel_word[channel];
    end
`else
    assign raw_word[channel] = channel_word[channel];
`endif
  end

endmodule
