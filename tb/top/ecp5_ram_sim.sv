// Block RAM model for the gate-level and four-state runs

// DP16KD block RAM. Both ports of a cell must have the same width, and the
// 36-bit mode writes on port A and reads on port B. The pins and contents are
// laid out as in the RAM mapping of Yosys (brams_map_16kd.v). The model keeps the array as
// 1024 words of 18 bits, the 9th bit of each byte being the parity bit. Output
// latches and registers start at zero, as after configuration.
module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter GSR                 = "ENABLED",
  parameter INIT_DATA           = "STATIC",
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA,
  input  logic CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB,
  input  logic CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  logic [17:0] words [1024];

  logic [17:0] data_in_a, data_in_b;
  logic [13:0] address_a, address_b;
  logic [2:0]  select_a, select_b;

  assign data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign select_a  = {CSA2, CSA1, CSA0};
  assign select_b  = {CSB2, CSB1, CSB0};

  function automatic logic [2:0] decode(input logic [39:0] text);
    return {text[16], text[8], text[0]};
  endfunction

  localparam logic [2:0] CS_A = decode(CSDECODE_A);
  localparam logic [2:0] CS_B = decode(CSDECODE_B);
  localparam bit WIDE = DATA_WIDTH_A == 36;

  // Contents
  task automatic load_row(input int row, input logic [319:0] value);
    for (int w = 0; w < 16; w++) words[row * 16 + w] = value[w * 20 +: 18];
  endtask

  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B)
      $fatal(1, "%m: DP16KD with port widths %0d and %0d is not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
      $fatal(1, "%m: inverted RAM clocks are not modelled");
    load_row(0, INITVAL_00);
    load_row(1, INITVAL_01);
    load_row(2, INITVAL_02);
    load_row(3, INITVAL_03);
    load_row(4, INITVAL_04);
    load_row(5, INITVAL_05);
    load_row(6, INITVAL_06);
    load_row(7, INITVAL_07);
    load_row(8, INITVAL_08);
    load_row(9, INITVAL_09);
    load_row(10, INITVAL_0A);
    load_row(11, INITVAL_0B);
    load_row(12, INITVAL_0C);
    load_row(13, INITVAL_0D);
    load_row(14, INITVAL_0E);
    load_row(15, INITVAL_0F);
    load_row(16, INITVAL_10);
    load_row(17, INITVAL_11);
    load_row(18, INITVAL_12);
    load_row(19, INITVAL_13);
    load_row(20, INITVAL_14);
    load_row(21, INITVAL_15);
    load_row(22, INITVAL_16);
    load_row(23, INITVAL_17);
    load_row(24, INITVAL_18);
    load_row(25, INITVAL_19);
    load_row(26, INITVAL_1A);
    load_row(27, INITVAL_1B);
    load_row(28, INITVAL_1C);
    load_row(29, INITVAL_1D);
    load_row(30, INITVAL_1E);
    load_row(31, INITVAL_1F);
    load_row(32, INITVAL_20);
    load_row(33, INITVAL_21);
    load_row(34, INITVAL_22);
    load_row(35, INITVAL_23);
    load_row(36, INITVAL_24);
    load_row(37, INITVAL_25);
    load_row(38, INITVAL_26);
    load_row(39, INITVAL_27);
    load_row(40, INITVAL_28);
    load_row(41, INITVAL_29);
    load_row(42, INITVAL_2A);
    load_row(43, INITVAL_2B);
    load_row(44, INITVAL_2C);
    load_row(45, INITVAL_2D);
    load_row(46, INITVAL_2E);
    load_row(47, INITVAL_2F);
    load_row(48, INITVAL_30);
    load_row(49, INITVAL_31);
    load_row(50, INITVAL_32);
    load_row(51, INITVAL_33);
    load_row(52, INITVAL_34);
    load_row(53, INITVAL_35);
    load_row(54, INITVAL_36);
    load_row(55, INITVAL_37);
    load_row(56, INITVAL_38);
    load_row(57, INITVAL_39);
    load_row(58, INITVAL_3A);
    load_row(59, INITVAL_3B);
    load_row(60, INITVAL_3C);
    load_row(61, INITVAL_3D);
    load_row(62, INITVAL_3E);
    load_row(63, INITVAL_3F);
  end

  // Position of data bit i of a narrow word within the 18-bit word, parity skipped
  function automatic int data_bit(input int i);
    return i + i / 8;
  endfunction

  function automatic logic [17:0] read_narrow(input int width, input logic [13:0] address);
    logic [17:0] word;
    logic [17:0] value;
    int index;
    value = '0;
    case (width)
      18: value = words[address[13:4]];
      9: begin
        word  = words[address[13:4]];
        value = 18'(address[3] ? word[17:9] : word[8:0]);
      end
      default: begin
        index = int'(address) >> $clog2(width);
        word  = words[index * width / 16];
        for (int i = 0; i < width; i++) value[i] = word[data_bit((index * width) % 16 + i)];
      end
    endcase
    return value;
  endfunction

  task automatic write_narrow(input int width, input logic [13:0] address, input logic [17:0] value);
    int index;
    case (width)
      18: begin
        if (address[0]) words[address[13:4]][8:0]  = value[8:0];
        if (address[1]) words[address[13:4]][17:9] = value[17:9];
      end
      9: begin
        if (address[3]) words[address[13:4]][17:9] = value[8:0];
        else            words[address[13:4]][8:0]  = value[8:0];
      end
      default: begin
        index = int'(address) >> $clog2(width);
        for (int i = 0; i < width; i++) words[index * width / 16][data_bit((index * width) % 16 + i)] = value[i];
      end
    endcase
  endtask

  // An asynchronous reset is not modelled, and none is expected to be used
  always @(RSTA or RSTB)
    if (RESETMODE == "ASYNC" && (RSTA || RSTB)) $fatal(1, "%m: asynchronous RAM reset asserted");

  // Ports
  logic [17:0] latch_a = '0, latch_b = '0, register_a = '0, register_b = '0;

  always @(posedge CLKA) begin
    if (WIDE) begin
      if (CEA && WEA && select_a == CS_A) begin
        if (address_a[0]) words[{address_a[13:5], 1'b0}][8:0]  = data_in_a[8:0];
        if (address_a[1]) words[{address_a[13:5], 1'b0}][17:9] = data_in_a[17:9];
        if (address_a[2]) words[{address_a[13:5], 1'b1}][8:0]  = data_in_b[8:0];
        if (address_a[3]) words[{address_a[13:5], 1'b1}][17:9] = data_in_b[17:9];
      end
    end else begin
      if (RSTA) begin
        latch_a    <= '0;
        register_a <= '0;
      end else begin
        if (CEA && select_a == CS_A) begin
          if (WEA) begin
            if (WRITEMODE_A == "READBEFOREWRITE") latch_a <= read_narrow(DATA_WIDTH_A, address_a);
            write_narrow(DATA_WIDTH_A, address_a, data_in_a);
            if (WRITEMODE_A == "WRITETHROUGH") latch_a <= read_narrow(DATA_WIDTH_A, address_a);
          end else begin
            latch_a <= read_narrow(DATA_WIDTH_A, address_a);
          end
        end
        if (OCEA) register_a <= latch_a;
      end
    end
  end

  // In the 36-bit mode port B reads the whole word and both output registers
  // run on CLKB, as in the PDPW16KD that nextpnr lowers to this cell.
  always @(posedge CLKB) begin
    if (WIDE) begin
      if (RSTB) begin
        latch_a    <= '0;
        latch_b    <= '0;
        register_a <= '0;
        register_b <= '0;
      end else begin
        if (CEB && select_b == CS_B) begin
          latch_a <= words[{address_b[13:5], 1'b0}];
          latch_b <= words[{address_b[13:5], 1'b1}];
        end
        if (OCEA) register_a <= latch_a;
        if (OCEB) register_b <= latch_b;
      end
    end else begin
      if (RSTB) begin
        latch_b    <= '0;
        register_b <= '0;
      end else begin
        if (CEB && select_b == CS_B) begin
          if (WEB) begin
            if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= read_narrow(DATA_WIDTH_B, address_b);
            write_narrow(DATA_WIDTH_B, address_b, data_in_b);
            if (WRITEMODE_B == "WRITETHROUGH") latch_b <= read_narrow(DATA_WIDTH_B, address_b);
          end else begin
            latch_b <= read_narrow(DATA_WIDTH_B, address_b);
          end
        end
        if (OCEB) register_b <= latch_b;
      end
    end
  end

  logic [17:0] out_a, out_b;

  assign out_a = REGMODE_A == "OUTREG" ? register_a : latch_a;
  assign out_b = REGMODE_B == "OUTREG" ? register_b : latch_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule
