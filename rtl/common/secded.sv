// Extended Hamming SECDED coder shared by every RAM
//
// Check bit j sits at Hamming position 2^j and covers the data bits whose
// position has bit j set. Data bits fill the other positions from 3 upward
// in ascending order. The top ECC bit is the parity of all other stored bits.

// The helper package and both coders live in this one file, so every RAM
// pulls in a single source.
/* verilator lint_off DECLFILENAME */

package secded_pkg;

  function automatic int check_bits(int data_bits);
    int r = 1;
    while ((1 << r) < data_bits + r + 1) r++;
    return r;
  endfunction

  // Data bits covered by each check bit
  function automatic logic [7:0][127:0] check_masks(int data_bits);
    logic [7:0][127:0] masks = '0;
    int next = 0;
    for (int pos = 3; next < data_bits; pos++) begin
      if ((pos & (pos - 1)) == 0) continue;
      for (int j = 0; j < 8; j++) masks[j][next] = ((pos >> j) & 1) != 0;
      next++;
    end
    return masks;
  endfunction

  // Hamming position of each data bit
  function automatic logic [127:0][7:0] positions(int data_bits);
    logic [127:0][7:0] table_of_positions = '0;
    int next = 0;
    for (int pos = 3; next < data_bits; pos++) begin
      if ((pos & (pos - 1)) == 0) continue;
      table_of_positions[next] = 8'(pos);
      next++;
    end
    return table_of_positions;
  endfunction

endpackage

module secded_encoder #(
  parameter int DATA_BITS = 29,
  parameter int ECC_BITS  = secded_pkg::check_bits(DATA_BITS) + 1
) (
  input  logic [DATA_BITS-1:0] data,
  output logic [ECC_BITS-1:0]  ecc
);

  localparam int CHECK_BITS = ECC_BITS - 1;

  if (CHECK_BITS != secded_pkg::check_bits(DATA_BITS) || DATA_BITS > 120) begin : g_bad_width
    $error("secded_encoder: ECC_BITS does not match DATA_BITS");
  end

  localparam logic [7:0][127:0] MASKS = secded_pkg::check_masks(DATA_BITS);

  logic [CHECK_BITS-1:0] hamming;

  always_comb begin
    for (int j = 0; j < CHECK_BITS; j++) hamming[j] = ^(data & MASKS[j][DATA_BITS-1:0]);
  end

  assign ecc = {^{data, hamming}, hamming};

endmodule

module secded_decoder #(
  parameter int DATA_BITS = 29,
  parameter int ECC_BITS  = secded_pkg::check_bits(DATA_BITS) + 1
) (
  input  logic [DATA_BITS-1:0] data_in,
  input  logic [ECC_BITS-1:0]  ecc_in,
  output logic [DATA_BITS-1:0] data_out,
  output logic                 corrected,
  output logic                 detected
);

  localparam int CHECK_BITS = ECC_BITS - 1;
  localparam int CODE_BITS  = DATA_BITS + CHECK_BITS;

  if (CHECK_BITS != secded_pkg::check_bits(DATA_BITS) || DATA_BITS > 120) begin : g_bad_width
    $error("secded_decoder: ECC_BITS does not match DATA_BITS");
  end

  logic [CHECK_BITS-1:0] syndrome;
  logic                  parity_error;
  logic                  syndrome_valid;

  localparam logic [7:0][127:0]  MASKS     = secded_pkg::check_masks(DATA_BITS);
  localparam logic [127:0][7:0]  POSITIONS = secded_pkg::positions(DATA_BITS);

  always_comb begin
    for (int j = 0; j < CHECK_BITS; j++) syndrome[j] = ecc_in[j] ^ ^(data_in & MASKS[j][DATA_BITS-1:0]);
  end

  assign parity_error = ^{data_in, ecc_in};

  // A syndrome beyond the last code position can only come from three or more
  // flips, so it is reported as uncorrectable rather than steering a flip.
  assign syndrome_valid = 32'(syndrome) <= CODE_BITS;

  always_comb begin
    for (int i = 0; i < DATA_BITS; i++)
      data_out[i] = data_in[i] ^ (parity_error && 8'(syndrome) == POSITIONS[i]);
  end

  assign corrected = parity_error && syndrome_valid;
  assign detected  = (!parity_error && syndrome != '0) || (parity_error && !syndrome_valid);

endmodule

/* verilator lint_on DECLFILENAME */
