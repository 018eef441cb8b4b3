// Packet table: length and first-header offset of each packet in flight.
// The entries sit in block RAM read through its output register, and the
// SECDED decoder is registered behind it, so an entry appears three cycles
// after its index. The sender presents each index one cycle ahead, so an
// entry follows the index that the controller sees by two cycles.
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

  logic [5:0]  check;
  logic [21:0] word;

  secded_encoder #(.DATA_BITS(16)) encoder (.data({write_length, write_first}), .ecc(check));

  block_ram #(.WIDTH(22), .ADDRESS_BITS(6)) entries (
    .clk_write(clk), .write_enable, .write_address(write_index),
    .write_data({check, write_length, write_first}),
    .clk_read(clk), .read_enable(1'b1), .read_address(read_index), .read_data(word)
  );

  logic [15:0] corrected_data;
  logic        uncorrectable;
  // single errors are corrected on the way out and not counted
  /* verilator lint_off UNUSEDSIGNAL */
  logic        corrected;
  /* verilator lint_on UNUSEDSIGNAL */

  secded_decoder #(.DATA_BITS(16)) decoder (
    .data_in(word[15:0]), .ecc_in(word[21:16]),
    .data_out(corrected_data), .corrected(corrected), .detected(uncorrectable)
  );

  always_ff @(posedge clk) begin
    {read_length, read_first} <= corrected_data;
    read_error                <= uncorrectable;
  end

endmodule
