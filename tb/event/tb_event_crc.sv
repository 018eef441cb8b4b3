// CRC-32 known answer and random cross-check of the 64, 32 and 8-bit datapaths

module tb_event_crc;

  timeunit 1ns;
  timeprecision 1ps;

  logic [31:0] wide_in, wide_out, half_in, half_out, byte_in, byte_out;
  logic [63:0] wide_data;
  logic [31:0] half_data;
  logic [7:0]  byte_data;
  int          errors = 0;

  event_crc #(.DATA_BITS(64)) wide (.crc_in(wide_in), .data(wide_data), .crc_out(wide_out));
  event_crc #(.DATA_BITS(32)) half (.crc_in(half_in), .data(half_data), .crc_out(half_out));
  event_crc #(.DATA_BITS(8))  one  (.crc_in(byte_in), .data(byte_data), .crc_out(byte_out));

  // Independent reference in the non-reflected form: reflect each byte, shift
  // MSB first through 0x04C11DB7, and reflect the register at the end.
  function automatic logic [31:0] reference(logic [31:0] state, logic [7:0] bytes[$]);
    foreach (bytes[i]) begin
      logic [7:0] reflected = {<<{bytes[i]}};
      state ^= {reflected, 24'h0};
      for (int k = 0; k < 8; k++) state = state[31] ? (state << 1) ^ 32'h04C11DB7 : state << 1;
    end
    return state;
  endfunction

  function automatic logic [31:0] reflect32(logic [31:0] value);
    return {<<{value}};
  endfunction

  task automatic check(string what, logic [31:0] got, logic [31:0] want);
    if (got !== want) begin
      $display("FAIL %s: got %08x, want %08x", what, got, want);
      errors++;
    end
  endtask

  initial begin
    logic [7:0]  message[$];
    logic [31:0] state;

    // "123456789" through 64 + 8 bits
    wide_in   = 32'hFFFFFFFF;
    wide_data = "12345678";
    #1;
    byte_in   = wide_out;
    byte_data = "9";
    #1;
    check("known answer, 64 + 8 bits", ~byte_out, 32'hCBF43926);

    // The same through 32 + 32 + 8 bits
    half_in   = 32'hFFFFFFFF;
    half_data = "1234";
    #1;
    half_in   = half_out;
    half_data = "5678";
    #1;
    byte_in   = half_out;
    byte_data = "9";
    #1;
    check("known answer, 32 + 32 + 8 bits", ~byte_out, 32'hCBF43926);

    message = '{"1", "2", "3", "4", "5", "6", "7", "8", "9"};
    check("known answer, reference", ~reflect32(reference(32'hFFFFFFFF, message)), 32'hCBF43926);

    // Random words against the reference
    for (int n = 0; n < 2000; n++) begin
      logic [7:0] bytes[$];
      state     = {$urandom, $urandom} [31:0];
      wide_data = {$urandom, $urandom};
      half_data = $urandom;
      wide_in   = state;
      half_in   = state;
      #1;
      bytes = '{};
      for (int b = 7; b >= 0; b--) bytes.push_back(wide_data[8*b +: 8]);
      check("64-bit step", wide_out, reflect32(reference(reflect32(state), bytes)));
      bytes = '{};
      for (int b = 3; b >= 0; b--) bytes.push_back(half_data[8*b +: 8]);
      check("32-bit step", half_out, reflect32(reference(reflect32(state), bytes)));
      if (errors > 10) break;
    end

    if (errors != 0) $fatal(1, "tb_event_crc: %0d errors", errors);
    $display("tb_event_crc: PASS");
    $finish;
  end

endmodule
