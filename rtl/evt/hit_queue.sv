// Output queue of one channel in distributed RAM with SECDED
module hit_queue #(
  parameter int WIDTH        = 56,
  parameter int ECC_BITS     = 7,
  parameter int ADDRESS_BITS = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             pop,
  output logic [15:0]      single_errors,
  output logic [15:0]      double_errors
);

  localparam int DEPTH     = 1 << ADDRESS_BITS;
  localparam int WORD_BITS = WIDTH + ECC_BITS;

  (* ram_style = "distributed" *) logic [WORD_BITS-1:0] memory [DEPTH];

  logic [ADDRESS_BITS:0] write_pointer;
  logic [ADDRESS_BITS:0] read_pointer;
  logic [ECC_BITS-1:0]   push_ecc;
  logic [WORD_BITS-1:0]  stored;
  logic [WIDTH-1:0]      corrected_data;
  logic                  corrected;
  logic                  detected;
  logic                  load;

  secded_encoder #(.DATA_BITS(WIDTH), .ECC_BITS(ECC_BITS)) encoder (.data(push_data), .ecc(push_ecc));

  always_ff @(posedge clk) begin
    if (push) memory[write_pointer[ADDRESS_BITS-1:0]] <= {push_ecc, push_data};
  end

  assign stored = memory[read_pointer[ADDRESS_BITS-1:0]];

  secded_decoder #(.DATA_BITS(WIDTH), .ECC_BITS(ECC_BITS)) decoder (
    .data_in(stored[WIDTH-1:0]), .ecc_in(stored[WORD_BITS-1:WIDTH]),
    .data_out(corrected_data), .corrected, .detected
  );

  assign load = read_pointer != write_pointer && (!out_valid || pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      out_valid     <= 1'b0;
      single_errors <= '0;
      double_errors <= '0;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (load) read_pointer <= read_pointer + 1'b1;
      if (load)     out_valid <= 1'b1;
      else if (pop) out_valid <= 1'b0;
      if (load && corrected && single_errors != '1) single_errors <= single_errors + 1'b1;
      if (load && detected && double_errors != '1) double_errors <= double_errors + 1'b1;
    end
    if (load) out_data <= corrected_data;
  end

endmodule
