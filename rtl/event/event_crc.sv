// Ethernet CRC-32 over DATA_BITS per cycle, most significant byte first

module event_crc #(
  parameter int DATA_BITS = 64
) (
  input  logic [31:0]          crc_in,
  input  logic [DATA_BITS-1:0] data,
  output logic [31:0]          crc_out
);

  localparam int INPUT_BITS = 32 + DATA_BITS;

  if (DATA_BITS % 8 != 0) begin : g_bad_width
    $error("event_crc: DATA_BITS must be a whole number of bytes");
  end

  // Reflected byte-serial update, the textbook form of the code
  function automatic logic [31:0] serial_update(logic [31:0] crc, logic [DATA_BITS-1:0] bytes);
    for (int b = DATA_BITS / 8 - 1; b >= 0; b--) begin
      crc ^= {24'h0, bytes[8*b +: 8]};
      for (int i = 0; i < 8; i++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return crc;
  endfunction

  // The update is linear, so each output bit is the parity of a fixed set of
  // inputs. Building the sets at elaboration gives one flat XOR per bit, which
  // maps to a shallow LUT tree instead of the deep chain of the serial form.
  function automatic logic [INPUT_BITS-1:0] input_mask(logic [4:0] out_bit);
    logic [INPUT_BITS-1:0] mask = '0;
    logic [INPUT_BITS-1:0] unit;
    logic [31:0]           response;
    for (int i = 0; i < INPUT_BITS; i++) begin
      unit     = INPUT_BITS'(1) << i;
      response = serial_update(unit[31:0], unit[INPUT_BITS-1:32]);
      mask[i]  = response[out_bit];
    end
    return mask;
  endfunction

  logic [INPUT_BITS-1:0] inputs;

  assign inputs = {data, crc_in};

  for (genvar j = 0; j < 32; j++) begin : g_bit
    localparam logic [INPUT_BITS-1:0] MASK = input_mask(5'(j));
    assign crc_out[j] = ^(inputs & MASK);
  end

endmodule
