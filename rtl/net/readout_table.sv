// Packet table: length and first-header offset of each packet in flight.
// The read is registered before and after the SECDED decoder, so an entry
// appears two cycles after its index.
module readout_table (
  input  logic       clk,

  input  logic       write_enable,
  input  logic [5:0] write_index,
  input  logic [7:0] write_length,
  input  logic [7:0] write_first,

  input  logic [5:0] read_index,
  output logic [7:0] read_length,
  output logic [7:0] read_first,
  output logic       read_error
);

  logic [21:0] entries [64];
  logic [5:0]  check;

  secded_encoder #(.DATA_BITS(16)) encoder (.data({write_length, write_first}), .ecc(check));

  always_ff @(posedge clk) begin
    if (write_enable) entries[write_index] <= {check, write_length, write_first};
  end

  logic [21:0] word;
  logic [15:0] corrected_data;
  logic        uncorrectable;
  // single errors are corrected on the way out and not counted
  /* verilator lint_off UNUSEDSIGNAL */
  logic        corrected;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) word <= entries[read_index];

  secded_decoder #(.DATA_BITS(16)) decoder (
    .data_in(word[15:0]), .ecc_in(word[21:16]),
    .data_out(corrected_data), .corrected(corrected), .detected(uncorrectable)
  );

  always_ff @(posedge clk) begin
    {read_length, read_first} <= corrected_data;
    read_error                <= uncorrectable;
  end

endmodule
