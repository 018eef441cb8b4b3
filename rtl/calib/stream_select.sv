// One-hot select of the calibration words on carry chains
//
// Every output bit is the OR over the inputs of word and select. As LUT4
// alone that costs 21 LUTs a bit for 32 inputs, so in synthesis each bit is a
// carry chain instead. A half ANDs two words with their selects and its
// propagate passes the carry only while both are zero, with the generate tied
// high, so the carry out is the OR of the carry in and its own pair. The first
// half brings in one pair as its generate, and the last half hands the carry
// out as its sum. With 32 inputs a bit takes 18 halves (9 CCU2C).
module stream_select #(
  parameter int INPUTS = 32,
  parameter int WIDTH  = 29
) (
  input  logic [INPUTS-1:0][WIDTH-1:0] word,
  input  logic [INPUTS-1:0]            select,
  output logic [WIDTH-1:0]             selected
);

`ifdef SYNTHESIS

  localparam int PAIRS  = INPUTS / 2;
  localparam int HALVES = 1 + PAIRS + 1;
  localparam int CELLS  = (HALVES + 1) / 2;

  if (INPUTS % 2 != 0 || INPUTS < 4) begin : g_bad_inputs
    $error("stream_select: INPUTS must be even and at least 4");
  end

  // Pair halves propagate on !(A & C | B & D), which is 1 with C = D = 0, so
  // their generate is 1. The first half has C = D = 1, never propagates and
  // generates A & B. The sum half and a spare one are all zero.
  function automatic logic [2*CELLS-1:0][15:0] half_inits();
    logic [2*CELLS-1:0][15:0] inits = '0;
    inits[0] = 16'h0008;
    for (int p = 1; p <= PAIRS; p++)
      for (int index = 0; index < 16; index++)
        inits[p][index] = !((index[0] && index[2]) || (index[1] && index[3]));
    return inits;
  endfunction

  localparam logic [2*CELLS-1:0][15:0] HALF_INIT = half_inits();

  // Half p takes input 0 when p = 0, inputs 2p - 1 and 2p up to the last
  // pair, and hands the carry out as its sum after that.
  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    logic [2*CELLS-1:0][3:0] inputs;
    logic [CELLS:0]          carry;
    logic [2*CELLS-1:0]      sum;

    always_comb begin
      inputs    = '0;
      inputs[0] = {2'b11, select[0], word[0][b]};
      for (int p = 1; p <= PAIRS; p++) begin
        // {D, C, B, A} = {select j, select i, word j, word i}
        if (2 * p < INPUTS) inputs[p] = {select[2*p], select[2*p-1], word[2*p][b], word[2*p-1][b]};
        else                inputs[p] = {1'b0, select[2*p-1], 1'b0, word[2*p-1][b]};
      end
    end

    assign carry[0] = 1'b0;

    for (genvar k = 0; k < CELLS; k++) begin : g_cell
      CCU2C #(
        .INIT0     (HALF_INIT[2*k]),
        .INIT1     (HALF_INIT[2*k+1]),
        .INJECT1_0 ("NO"),
        .INJECT1_1 ("NO")
      ) carry_cell (
        .CIN  (carry[k]),
        .A0   (inputs[2*k][0]),   .B0 (inputs[2*k][1]),   .C0 (inputs[2*k][2]),   .D0 (inputs[2*k][3]),
        .A1   (inputs[2*k+1][0]), .B1 (inputs[2*k+1][1]), .C1 (inputs[2*k+1][2]), .D1 (inputs[2*k+1][3]),
        .S0   (sum[2*k]),
        .S1   (sum[2*k+1]),
        .COUT (carry[k+1])
      );
    end

    assign selected[b] = sum[HALVES-1];
  end

`else

  always_comb begin
    selected = '0;
    for (int i = 0; i < INPUTS; i++) selected |= word[i] & {WIDTH{select[i]}};
  end

`endif

endmodule
