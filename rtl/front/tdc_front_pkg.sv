// Front-end pipeline depths and marker constants shared by the channel and the coarse counter
package tdc_front_pkg;

  // cycles from the line vector at the encoder input to the encoder outputs
  localparam int ENCODER_LATENCY = 3;

  // The channel feeds the pairing stage with sample_count = C - SAMPLE_OFFSET,
  // the index of the sample whose encoder outputs arrive in that cycle. One
  // cycle is the second flop rank.
  localparam int SAMPLE_OFFSET = 1 + ENCODER_LATENCY;

  // injection span and injection marker, in samples after the toggle sample
  localparam int SPAN_FIRST   = 2;
  localparam int SPAN_LAST    = 10;
  localparam int MARKER_DELAY = 4;

  localparam logic [7:0] MARKER_UNPAIRED = 8'hF3;

endpackage
