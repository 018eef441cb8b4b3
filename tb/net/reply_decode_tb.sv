// register_transmit against SECDED errors in the reply FIFO: every single
// flip of a code word is corrected, and a double flip marks the frame bad
module reply_decode_tb;

  logic        clk;
  logic        rst_n = 1'b0;
  logic        fifo_valid;
  logic [71:0] fifo_data;
  logic        fifo_ready;
  logic        udp_valid;
  logic [47:0] udp_mac;
  logic [31:0] udp_ip;
  logic [15:0] udp_destination_port;
  logic [10:0] udp_length;
  logic        udp_start = 1'b0;
  logic [7:0]  payload_data;
  logic        payload_bad;
  logic        payload_ready = 1'b0;
  logic        payload_last = 1'b0;

  /* verilator lint_off PINCONNECTEMPTY */
  register_transmit dut (
    .clk, .rst_n, .register_port(16'd7000),
    .fifo_valid, .fifo_data, .fifo_resetting(1'b0), .fifo_ready,
    .udp_valid, .udp_mac, .udp_ip, .udp_source_port(), .udp_destination_port, .udp_length, .udp_start,
    .payload_data, .payload_bad, .payload_ready, .payload_last
  );
  /* verilator lint_on PINCONNECTEMPTY */

  initial begin
    clk = 1'b0;
    forever #4 clk = !clk;
  end

  logic [63:0] encoder_data;
  logic [7:0]  encoder_check;
  secded_encoder #(.DATA_BITS(64)) encoder (.data(encoder_data), .ecc(encoder_check));

  // reply FIFO, read through a registered index so the read never races the clock
  logic [71:0] queue [$];
  int          taken;
  assign fifo_valid = taken < queue.size();
  assign fifo_data  = fifo_valid ? queue[taken] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n)                         taken <= 0;
    else if (fifo_valid && fifo_ready) taken <= taken + 1;
  end

  int failures = 0;
  int frames = 0;

  task automatic push(input logic [63:0] data, input int flip_a, input int flip_b);
    logic [71:0] code;
    encoder_data = data;
    #1;
    code = {encoder_check, data};
    if (flip_a >= 0) code[flip_a] = !code[flip_a];
    if (flip_b >= 0) code[flip_b] = !code[flip_b];
    queue.push_back(code);
  endtask

  // One reply of two operations, with flips in word number flip_word
  task automatic reply(input int flip_word, input int flip_a, input int flip_b, input bit expect_bad);
    logic [63:0] words [5];
    logic        any_bad;
    int          count;
    words[0] = {48'h02_11_22_33_44_55, 16'd5000};
    words[1] = {32'hC0A8_0102, 32'd0};
    words[2] = {8'h82, 3'd0, 5'd2, 16'($urandom), 32'($urandom)};
    words[3] = {$urandom, $urandom};
    words[4] = {$urandom, $urandom};
    for (int w = 0; w < 5; w++) push(words[w], w == flip_word ? flip_a : -1, w == flip_word ? flip_b : -1);

    count = 0;
    while (!udp_valid && count < 50) begin
      @(posedge clk);
      count++;
    end
    if (!udp_valid) begin
      $display("FAIL no reply offered, flips %0d %0d in word %0d", flip_a, flip_b, flip_word);
      failures++;
      taken = queue.size();
      return;
    end

    any_bad = udp_mac != words[0][63:16] || udp_destination_port != words[0][15:0]
              || udp_ip != words[1][63:32] || udp_length != 11'd24;
    @(negedge clk) udp_start = 1'b1;
    @(negedge clk) udp_start = 1'b0;
    @(negedge clk);
    for (int i = 0; i < 24; i++) begin
      payload_ready = 1'b1;
      payload_last  = i == 23;
      #1;
      if (payload_bad) any_bad = 1'b1;
      if (!expect_bad && payload_data != words[2 + i / 8][8*(7 - i % 8) +: 8]) begin
        $display("FAIL byte %0d is %02x, flips %0d %0d in word %0d", i, payload_data, flip_a, flip_b, flip_word);
        failures++;
      end
      @(negedge clk);
    end
    payload_ready = 1'b0;
    payload_last  = 1'b0;
    frames++;

    if (any_bad != expect_bad) begin
      $display("FAIL bad flag %0d, flips %0d %0d in word %0d", any_bad, flip_a, flip_b, flip_word);
      failures++;
    end
    repeat (3) @(negedge clk);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    reply(-1, -1, -1, 1'b0);
    for (int w = 0; w < 5; w++)
      for (int bit_a = 0; bit_a < 72; bit_a++) reply(w, bit_a, -1, 1'b0);
    for (int trial = 0; trial < 400; trial++) begin
      automatic int bit_a = $urandom_range(71);
      automatic int bit_b = (bit_a + 1 + $urandom_range(70)) % 72;
      reply(trial % 5, bit_a, bit_b, 1'b1);
    end

    if (failures == 0 && frames == 761) $display("reply_decode_tb: %0d frames, PASSED", frames);
    else $display("reply_decode_tb: %0d frames, %0d failures, FAILED", frames, failures);
    if (failures != 0 || frames != 761) $fatal(1);
    $finish;
  end

endmodule
