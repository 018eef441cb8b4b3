// RAM of the code-density engines, one 36-bit word per row
//
// Up to 512 rows it is one block_ram. Above that each EBR holds nine bits of
// every row in the 2048 x 9 mode, so a read of any engine's row needs no
// multiplexer behind the EBRs. Timing is that of block_ram: a word read with
// read_enable shows on read_data two clocks later, and a read of the row
// written in the same cycle is undefined. With write_twin the word is also
// written into the row of the upper half through the read port, which halves
// the time to initialize; no read may go out in that cycle.
module engine_ram #(
  parameter int ADDRESS_BITS = 11
) (
  input  logic                    clk,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [35:0]             write_data,
  input  logic                    write_twin,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [35:0]             read_data
);

  localparam logic [ADDRESS_BITS-1:0] UPPER = 1 << (ADDRESS_BITS - 1);

  if (ADDRESS_BITS > 11) begin : g_bad_depth
    $error("engine_ram: four EBRs in the 9-bit mode hold 2048 rows");
  end

`ifdef SYNTHESIS

  if (ADDRESS_BITS <= 9) begin : g_one_block
    block_ram #(.WIDTH(36), .ADDRESS_BITS(ADDRESS_BITS)) ram (
      .clk_write (clk), .write_enable, .write_address, .write_data,
      .clk_read (clk), .read_enable, .read_address, .read_data
    );
  end else begin : g_slices
    logic [10:0] write_row;
    logic [10:0] read_row;
    logic        twin;

    assign twin      = write_enable && write_twin;
    assign write_row = 11'(write_address);
    assign read_row  = 11'(twin ? write_address | UPPER : read_address);

    // Port A writes and port B reads. In the 9-bit mode the row sits at
    // address bits 3 to 13.
    for (genvar s = 0; s < 4; s++) begin : g_slice
      logic [8:0] data_in;
      logic [8:0] data_out;

      assign data_in              = write_data[s*9 +: 9];
      assign read_data[s*9 +: 9] = data_out;

      DP16KD #(
        .DATA_WIDTH_A(9),
        .DATA_WIDTH_B(9),
        .REGMODE_A("NOREG"),
        .REGMODE_B("OUTREG"),
        .RESETMODE("SYNC"),
        .CSDECODE_A("0b000"),
        .CSDECODE_B("0b000"),
        .WRITEMODE_A("NORMAL"),
        .WRITEMODE_B("NORMAL")
      ) ram (
        // write port
        .CLKA(clk), .CEA(write_enable), .WEA(1'b1), .OCEA(1'b1), .RSTA(1'b0),
        .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
        .ADA0(1'b0), .ADA1(1'b0), .ADA2(1'b0),
        .ADA3(write_row[0]), .ADA4(write_row[1]), .ADA5(write_row[2]), .ADA6(write_row[3]),
        .ADA7(write_row[4]), .ADA8(write_row[5]), .ADA9(write_row[6]), .ADA10(write_row[7]),
        .ADA11(write_row[8]), .ADA12(write_row[9]), .ADA13(write_row[10]),
        .DIA0(data_in[0]), .DIA1(data_in[1]), .DIA2(data_in[2]), .DIA3(data_in[3]), .DIA4(data_in[4]),
        .DIA5(data_in[5]), .DIA6(data_in[6]), .DIA7(data_in[7]), .DIA8(data_in[8]),
        .DIA9(1'b0), .DIA10(1'b0), .DIA11(1'b0), .DIA12(1'b0), .DIA13(1'b0), .DIA14(1'b0),
        .DIA15(1'b0), .DIA16(1'b0), .DIA17(1'b0),
        .DOA0(), .DOA1(), .DOA2(), .DOA3(), .DOA4(), .DOA5(), .DOA6(), .DOA7(), .DOA8(), .DOA9(), .DOA10(), .DOA11(), .DOA12(), .DOA13(), .DOA14(), .DOA15(), .DOA16(), .DOA17(),

        // read port
        .CLKB(clk), .CEB(read_enable || twin), .WEB(twin), .OCEB(1'b1), .RSTB(1'b0),
        .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
        .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0),
        .ADB3(read_row[0]), .ADB4(read_row[1]), .ADB5(read_row[2]), .ADB6(read_row[3]),
        .ADB7(read_row[4]), .ADB8(read_row[5]), .ADB9(read_row[6]), .ADB10(read_row[7]),
        .ADB11(read_row[8]), .ADB12(read_row[9]), .ADB13(read_row[10]),
        .DIB0(data_in[0]), .DIB1(data_in[1]), .DIB2(data_in[2]), .DIB3(data_in[3]), .DIB4(data_in[4]),
        .DIB5(data_in[5]), .DIB6(data_in[6]), .DIB7(data_in[7]), .DIB8(data_in[8]),
        .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0), .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0),
        .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
        .DOB0(data_out[0]), .DOB1(data_out[1]), .DOB2(data_out[2]), .DOB3(data_out[3]),
        .DOB4(data_out[4]), .DOB5(data_out[5]), .DOB6(data_out[6]), .DOB7(data_out[7]),
        .DOB8(data_out[8]),
        .DOB9(), .DOB10(), .DOB11(), .DOB12(), .DOB13(), .DOB14(), .DOB15(), .DOB16(), .DOB17()
      );
    end
  end

`else

  logic [35:0] memory [1 << ADDRESS_BITS];
  logic [35:0] read_latch;

  initial begin
    for (int i = 0; i < (1 << ADDRESS_BITS); i++) memory[i] = '0;
  end

  always_ff @(posedge clk) begin
    if (write_enable) memory[write_address] <= write_data;
    if (ADDRESS_BITS > 9 && write_enable && write_twin) memory[write_address | UPPER] <= write_data;
  end

  always_ff @(posedge clk) begin
    if (read_enable) read_latch <= memory[read_address];
    read_data <= read_latch;
  end

`endif

endmodule
