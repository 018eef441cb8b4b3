// Carry chains for $alu cells, used by flow/synth.ys in place of the default mapping.
//
// nextpnr gives a chain whose carry-in is a constant or a logic signal an extra CCU2C to
// bring that carry in, and an extra CCU2C to bring a carry-out back to logic. Here the
// chain brings in its own carry-in: its first half has no propagate and generates CI.
// When the chain ends on a free half, that half passes the top carry out as its sum. A
// chain of an odd width then needs one CCU2C fewer, and a compare of an even width gets
// its result without a feed-out. Cells of four bits or fewer are left to the default map.
(* techmap_celltype = "$alu" *)
module bergamot_carry_alu (A, B, CI, BI, X, Y, CO);

  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH  = 1;
  parameter B_WIDTH  = 1;
  parameter Y_WIDTH  = 1;

  (* force_downto *) input  [A_WIDTH-1:0] A;
  (* force_downto *) input  [B_WIDTH-1:0] B;
  input                                   CI;
  input                                   BI;
  (* force_downto *) output [Y_WIDTH-1:0] X;
  (* force_downto *) output [Y_WIDTH-1:0] Y;
  (* force_downto *) output [Y_WIDTH-1:0] CO;

  wire _TECHMAP_FAIL_ = Y_WIDTH <= 4;

  // A half computes propagate from its LUT4 with D = 1 and generate from the LUT2 entries
  // with C = D = 0. A bit half propagates A ^ B ^ C (C carries BI) and generates A.
  localparam [15:0] BIT_INIT   = 16'h96AA;
  localparam [15:0] CARRY_INIT = 16'h000A;
  localparam [15:0] PASS_INIT  = 16'h0000;

  localparam TAIL      = (Y_WIDTH % 2 == 0) ? 1 : 0;
  localparam POSITIONS = Y_WIDTH + 1 + TAIL;
  localparam CELLS     = POSITIONS / 2;

  (* force_downto *) wire [Y_WIDTH-1:0] a_ext;
  (* force_downto *) wire [Y_WIDTH-1:0] b_ext;
  (* force_downto *) wire [Y_WIDTH-1:0] b_used;

  \$pos #(.A_SIGNED(A_SIGNED), .A_WIDTH(A_WIDTH), .Y_WIDTH(Y_WIDTH)) a_extend (.A(A), .Y(a_ext));
  \$pos #(.A_SIGNED(B_SIGNED), .A_WIDTH(B_WIDTH), .Y_WIDTH(Y_WIDTH)) b_extend (.A(B), .Y(b_ext));

  assign b_used = BI ? ~b_ext : b_ext;
  assign X      = a_ext ^ b_used;

  // position 0 brings in CI, positions 1 to Y_WIDTH hold the bits, the tail passes the carry
  (* force_downto *) wire [POSITIONS-1:0] in_a;
  (* force_downto *) wire [POSITIONS-1:0] in_b;
  (* force_downto *) wire [POSITIONS-1:0] in_c;
  (* force_downto *) wire [POSITIONS-1:0] sum;
  (* force_downto *) wire [CELLS-1:0]     carry;

  // The first CIN is left undriven, because a tied one makes the packer add a feed-in.
  (* keep *) wire open_carry;

  assign in_a = TAIL ? {1'b0, a_ext, CI} : {a_ext, CI};
  assign in_b = TAIL ? {1'b0, b_ext, 1'b0} : {b_ext, 1'b0};
  assign in_c = TAIL ? {1'b0, {Y_WIDTH{BI}}, 1'b0} : {{Y_WIDTH{BI}}, 1'b0};

  genvar cell;
  generate
    for (cell = 0; cell < CELLS; cell = cell + 1) begin : chain
      localparam LOW  = 2 * cell;
      localparam HIGH = 2 * cell + 1;

      // Y_WIDTH > 4 gives at least three cells
      if (cell == 0) begin : first
        CCU2C #(
          .INIT0(CARRY_INIT), .INIT1(BIT_INIT), .INJECT1_0("NO"), .INJECT1_1("NO")
        ) ccu2c (
          .CIN(open_carry),
          .A0(in_a[LOW]), .B0(in_b[LOW]), .C0(in_c[LOW]), .D0(1'b1),
          .A1(in_a[HIGH]), .B1(in_b[HIGH]), .C1(in_c[HIGH]), .D1(1'b1),
          .S0(sum[LOW]), .S1(sum[HIGH]), .COUT(carry[cell])
        );
      end else if (cell == CELLS - 1 && TAIL) begin : last
        // the tail's carry-out is never used, so the chain ends without one
        CCU2C #(
          .INIT0(BIT_INIT), .INIT1(PASS_INIT), .INJECT1_0("NO"), .INJECT1_1("NO")
        ) ccu2c (
          .CIN(carry[cell-1]),
          .A0(in_a[LOW]), .B0(in_b[LOW]), .C0(in_c[LOW]), .D0(1'b1),
          .A1(in_a[HIGH]), .B1(in_b[HIGH]), .C1(in_c[HIGH]), .D1(1'b1),
          .S0(sum[LOW]), .S1(sum[HIGH]), .COUT()
        );
      end else begin : middle
        CCU2C #(
          .INIT0(BIT_INIT), .INIT1(BIT_INIT), .INJECT1_0("NO"), .INJECT1_1("NO")
        ) ccu2c (
          .CIN(carry[cell-1]),
          .A0(in_a[LOW]), .B0(in_b[LOW]), .C0(in_c[LOW]), .D0(1'b1),
          .A1(in_a[HIGH]), .B1(in_b[HIGH]), .C1(in_c[HIGH]), .D1(1'b1),
          .S0(sum[LOW]), .S1(sum[HIGH]), .COUT(carry[cell])
        );
      end
    end
  endgenerate

  assign Y = sum[Y_WIDTH:1];

  // Bit j sits at position j + 1, so a cell's carry-out is the carry out of an even bit.
  // An odd bit's carry is rebuilt from the even carry below it, except the top one when
  // the tail passes it.
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < Y_WIDTH; bit_index = bit_index + 1) begin : carries
      if (bit_index == Y_WIDTH - 1 && TAIL) begin : passed
        assign CO[bit_index] = sum[POSITIONS-1];
      end else if (bit_index % 2 == 0) begin : chained
        assign CO[bit_index] = carry[bit_index / 2];
      end else begin : rebuilt
        assign CO[bit_index] = (a_ext[bit_index] & b_used[bit_index]) |
                               (CO[bit_index-1] & (a_ext[bit_index] | b_used[bit_index]));
      end
    end
  endgenerate

endmodule
