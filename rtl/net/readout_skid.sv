// Sixteen-word buffer between the ring read port and the packet FIFO
module readout_skid (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic [63:0] write_data,

  output logic        read_valid,
  output logic [63:0] read_data,
  output logic        read_error,
  input  logic        read_ready
);

  logic [71:0] words [16];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [7:0]  check;
  logic [4:0]  count;

  secded_encoder #(.DATA_BITS(64)) encoder (.data(write_data), .ecc(check));

  always_ff @(posedge clk) begin
    if (write_valid) words[write_pointer] <= {check, write_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (write_valid) write_pointer <= write_pointer + 1'b1;
      if (read_valid && read_ready) read_pointer <= read_pointer + 1'b1;
      count <= count + 5'(write_valid) - 5'(read_valid && read_ready);
    end
  end

  logic [71:0] word;
  // single errors are corrected on the way out and not counted
  /* verilator lint_off UNUSEDSIGNAL */
  logic        corrected;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_valid = count != '0;
  assign word       = words[read_pointer];

  secded_decoder #(.DATA_BITS(64)) decoder (
    .data_in(word[63:0]), .ecc_in(word[71:64]),
    .data_out(read_data), .corrected(corrected), .detected(read_error)
  );

endmodule
