// Simple dual-port RAM read through the EBR output register
//
// A word read with read_enable shows on read_data two read clocks later. The
// EBR latches it at the first edge, and its output register, which loads at
// every edge, passes it on at the second. We instantiate DP16KD cells in the
// 512 x 36 mode, one for every 36 bits of width, because the Yosys memory
// mapping never turns the output register on. Contents start at zero, in the
// EBR after configuration as in the model. A read of the word that the other
// port writes in the same cycle is undefined, so users must keep them apart.
module block_ram #(
  parameter int WIDTH        = 36,
  parameter int ADDRESS_BITS = 9
) (
  input  logic                    clk_write,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data,

  input  logic                    clk_read,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data
);

`ifdef SYNTHESIS

  localparam int BLOCKS = (WIDTH + 35) / 36;

  if (ADDRESS_BITS > 9) begin : g_bad_depth
    $error("block_ram: a DP16KD in the 36-bit mode holds 512 words");
  end

  // the spare bits of the last block are written as zero and never read
  logic [BLOCKS*36-1:0] write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BLOCKS*36-1:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]           write_row;
  logic [8:0]           read_row;

  assign write_word = (BLOCKS*36)'(write_data);
  assign write_row  = 9'(write_address);
  assign read_row   = 9'(read_address);
  assign read_data  = read_word[WIDTH-1:0];

  // In the 36-bit mode port A writes and port B reads. ADA0 to ADA3 are the
  // byte write enables, and the word address starts at bit 5 on both ports.
  // The low half of the read word leaves on DOA, so REGMODE_A and OCEA are set
  // along with REGMODE_B and OCEB, as nextpnr does when it lowers a PDPW16KD.
  for (genvar b = 0; b < BLOCKS; b++) begin : g_block
    logic [35:0] data_in;
    logic [35:0] data_out;

    assign data_in               = write_word[b*36 +: 36];
    assign read_word[b*36 +: 36] = data_out;

    DP16KD #(
      .DATA_WIDTH_A(36),
      .DATA_WIDTH_B(36),
      .REGMODE_A("OUTREG"),
      .REGMODE_B("OUTREG"),
      .RESETMODE("SYNC"),
      .CSDECODE_A("0b000"),
      .CSDECODE_B("0b000"),
      .WRITEMODE_A("NORMAL"),
      .WRITEMODE_B("NORMAL")
    ) ram (
      // write port
      .CLKA(clk_write), .CEA(write_enable), .WEA(1'b1), .OCEA(1'b1), .RSTA(1'b0),
      .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
      .ADA0(1'b1), .ADA1(1'b1), .ADA2(1'b1), .ADA3(1'b1), .ADA4(1'b0),
      .ADA5(write_row[0]), .ADA6(write_row[1]), .ADA7(write_row[2]), .ADA8(write_row[3]), .ADA9(write_row[4]),
      .ADA10(write_row[5]), .ADA11(write_row[6]), .ADA12(write_row[7]), .ADA13(write_row[8]),
      .DIA0(data_in[0]), .DIA1(data_in[1]), .DIA2(data_in[2]), .DIA3(data_in[3]), .DIA4(data_in[4]), .DIA5(data_in[5]),
      .DIA6(data_in[6]), .DIA7(data_in[7]), .DIA8(data_in[8]), .DIA9(data_in[9]), .DIA10(data_in[10]), .DIA11(data_in[11]),
      .DIA12(data_in[12]), .DIA13(data_in[13]), .DIA14(data_in[14]), .DIA15(data_in[15]), .DIA16(data_in[16]), .DIA17(data_in[17]),
      .DIB0(data_in[18]), .DIB1(data_in[19]), .DIB2(data_in[20]), .DIB3(data_in[21]), .DIB4(data_in[22]), .DIB5(data_in[23]),
      .DIB6(data_in[24]), .DIB7(data_in[25]), .DIB8(data_in[26]), .DIB9(data_in[27]), .DIB10(data_in[28]), .DIB11(data_in[29]),
      .DIB12(data_in[30]), .DIB13(data_in[31]), .DIB14(data_in[32]), .DIB15(data_in[33]), .DIB16(data_in[34]), .DIB17(data_in[35]),

      // read port
      .CLKB(clk_read), .CEB(read_enable), .WEB(1'b0), .OCEB(1'b1), .RSTB(1'b0),
      .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
      .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0), .ADB4(1'b0),
      .ADB5(read_row[0]), .ADB6(read_row[1]), .ADB7(read_row[2]), .ADB8(read_row[3]), .ADB9(read_row[4]),
      .ADB10(read_row[5]), .ADB11(read_row[6]), .ADB12(read_row[7]), .ADB13(read_row[8]),
      .DOA0(data_out[0]), .DOA1(data_out[1]), .DOA2(data_out[2]), .DOA3(data_out[3]), .DOA4(data_out[4]), .DOA5(data_out[5]),
      .DOA6(data_out[6]), .DOA7(data_out[7]), .DOA8(data_out[8]), .DOA9(data_out[9]), .DOA10(data_out[10]), .DOA11(data_out[11]),
      .DOA12(data_out[12]), .DOA13(data_out[13]), .DOA14(data_out[14]), .DOA15(data_out[15]), .DOA16(data_out[16]), .DOA17(data_out[17]),
      .DOB0(data_out[18]), .DOB1(data_out[19]), .DOB2(data_out[20]), .DOB3(data_out[21]), .DOB4(data_out[22]), .DOB5(data_out[23]),
      .DOB6(data_out[24]), .DOB7(data_out[25]), .DOB8(data_out[26]), .DOB9(data_out[27]), .DOB10(data_out[28]), .DOB11(data_out[29]),
      .DOB12(data_out[30]), .DOB13(data_out[31]), .DOB14(data_out[32]), .DOB15(data_out[33]), .DOB16(data_out[34]), .DOB17(data_out[35])
    );
  end

`else

  logic [WIDTH-1:0] memory [1 << ADDRESS_BITS];
  logic [WIDTH-1:0] read_latch;

  initial begin
    for (int i = 0; i < (1 << ADDRESS_BITS); i++) memory[i] = '0;
  end

  always_ff @(posedge clk_write) begin
    if (write_enable) memory[write_address] <= write_data;
  end

  always_ff @(posedge clk_read) begin
    if (read_enable) read_latch <= memory[read_address];
    read_data <= read_latch;
  end

`endif

endmodule
