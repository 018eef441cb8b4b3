// Extended Hamming SECDED coder shared by every RAM
//
// Check bit j sits at Hamming position 2^j and covers the data bits whose
// position has bit j set. Data bits fill the other positions from 3 upward
// in ascending order. The top ECC bit is the parity of all other stored bits.

// The package of shared functions and both coders live in this one file, so every RAM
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

  // Data bits whose position has an even number of ones. The overall parity
  // of a codeword equals the parity of these bits alone, because every other
  // data bit is counted an even number of times across itself and its checks.
  function automatic logic [127:0] even_mask(int data_bits);
    logic [127:0] mask = '0;
    int next = 0;
    for (int pos = 3; next < data_bits; pos++) begin
      if ((pos & (pos - 1)) == 0) continue;
      mask[next] = ($countones(pos) % 2) == 0;
      next++;
    end
    return mask;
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
  localparam logic [127:0]      EVEN  = secded_pkg::even_mask(DATA_BITS);

  logic [CHECK_BITS-1:0] hamming;

  always_comb begin
    for (int j = 0; j < CHECK_BITS; j++) hamming[j] = ^(data & MASKS[j][DATA_BITS-1:0]);
  end

  assign ecc = {^(data & EVEN[DATA_BITS-1:0]), hamming};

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

  logic [ECC_BITS-2:0] syndrome;
  logic                parity_error;

  secded_syndrome #(.DATA_BITS(DATA_BITS), .ECC_BITS(ECC_BITS)) check (
    .data_in, .ecc_in, .syndrome, .parity_error
  );

  secded_correct #(.DATA_BITS(DATA_BITS), .ECC_BITS(ECC_BITS)) correct (
    .data_in, .syndrome, .parity_error, .data_out, .corrected, .detected
  );

endmodule

// First half of the decoder. A pipelined read registers the syndrome and the
// parity error with the data word and corrects on the next cycle.
module secded_syndrome #(
  parameter int DATA_BITS   = 29,
  parameter int ECC_BITS    = secded_pkg::check_bits(DATA_BITS) + 1,
  parameter bit FLAT_PARITY = 1'b0
) (
  input  logic [DATA_BITS-1:0] data_in,
  input  logic [ECC_BITS-1:0]  ecc_in,
  output logic [ECC_BITS-2:0]  syndrome,
  output logic                 parity_error
);

  localparam int CHECK_BITS = ECC_BITS - 1;

  if (CHECK_BITS != secded_pkg::check_bits(DATA_BITS) || DATA_BITS > 120 || DATA_BITS < 5) begin : g_bad_width
    $error("secded_syndrome: ECC_BITS does not match DATA_BITS");
  end

  localparam logic [7:0][127:0] MASKS = secded_pkg::check_masks(DATA_BITS);
  localparam logic [127:0]      EVEN  = secded_pkg::even_mask(DATA_BITS);

  always_comb begin
    for (int j = 0; j < CHECK_BITS; j++) syndrome[j] = ecc_in[j] ^ ^(data_in & MASKS[j][DATA_BITS-1:0]);
  end

  // Overall parity, reusing the syndrome for the odd-weight data bits. Behind
  // an EBR output the flat parity of all stored bits is taken instead, which
  // costs a few LUTs but keeps the parity as shallow as the syndrome.
  if (FLAT_PARITY) begin : g_flat
    assign parity_error = ^{ecc_in, data_in};
  end else begin : g_reuse
    assign parity_error = ecc_in[CHECK_BITS] ^ ^syndrome ^ ^(data_in & EVEN[DATA_BITS-1:0]);
  end

endmodule

// Second half of the decoder: flip and flags from the syndrome
module secded_correct #(
  parameter int DATA_BITS = 29,
  parameter int ECC_BITS  = secded_pkg::check_bits(DATA_BITS) + 1
) (
  input  logic [DATA_BITS-1:0] data_in,
  input  logic [ECC_BITS-2:0]  syndrome,
  input  logic                 parity_error,
  output logic [DATA_BITS-1:0] data_out,
  output logic                 corrected,
  output logic                 detected
);

  localparam int CHECK_BITS = ECC_BITS - 1;
  localparam int CODE_BITS  = DATA_BITS + CHECK_BITS;
  localparam int HIGH_BITS  = CHECK_BITS - 3;

  if (CHECK_BITS != secded_pkg::check_bits(DATA_BITS) || DATA_BITS > 120 || DATA_BITS < 5) begin : g_bad_width
    $error("secded_correct: ECC_BITS does not match DATA_BITS");
  end

  localparam logic [127:0][7:0] POSITIONS = secded_pkg::positions(DATA_BITS);

  logic syndrome_valid;

  // A syndrome beyond the last code position can only come from three or more
  // flips, so it is reported as uncorrectable rather than steering a flip.
  assign syndrome_valid = 32'(syndrome) <= CODE_BITS;

  // Flip position, decoded in two halves so each data bit needs one small gate
  logic [7:0]                low_select;
  logic [(1<<HIGH_BITS)-1:0] high_select;

  always_comb begin
    for (int i = 0; i < 8; i++) low_select[i] = syndrome[2:0] == 3'(i);
    for (int i = 0; i < (1 << HIGH_BITS); i++)
      high_select[i] = parity_error && syndrome[CHECK_BITS-1:3] == HIGH_BITS'(i);
    for (int i = 0; i < DATA_BITS; i++)
      data_out[i] = data_in[i] ^ (low_select[POSITIONS[i][2:0]] &&
                                  high_select[POSITIONS[i][CHECK_BITS-1:3]]);
  end

  assign corrected = parity_error && syndrome_valid;
  assign detected  = (!parity_error && syndrome != '0) || (parity_error && !syndrome_valid);

endmodule

/* verilator lint_on DECLFILENAME */
