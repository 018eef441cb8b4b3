// Directed testbench for the tdc front end: encoder, pairing and bundle register
module tb_front;
  import bergamot_pkg::*;
  import tdc_front_pkg::*;

  import "DPI-C" function void tb_set_line(input int channel, input bit [191:0] bits);

  localparam int CHANNEL = 3;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   inject_toggle = 1'b0;
  logic [31:0]            count = '0;
  logic [COARSE_BITS-1:0] sample_count;
  logic                   raw_valid;
  logic [RAW_BITS-1:0]    raw_word;
  logic                   raw_ready = 1'b1;
  logic                   buffer_reset = 1'b0;

  always #4167 clk = ~clk;

  always_ff @(posedge clk) count <= count + 1'b1;

  assign sample_count = COARSE_BITS'(count - SAMPLE_OFFSET);

  tdc_channel #(.CHANNEL(CHANNEL)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hit          (1'b0),
    .pulse        (1'b0),
    .inject_toggle(inject_toggle),
    .sample_count (sample_count),
    .raw_valid    (raw_valid),
    .raw_word     (raw_word),
    .raw_ready    (raw_ready),
    .buffer_reset (buffer_reset)
  );

  // coarse counter against a 40 MHz reference skewed by REFERENCE_SKEW_PS
  localparam int REFERENCE_SKEW_PS = 0;

  logic                   bunch_reference = 1'b0;
  logic [31:0]            coarse;
  logic                   aligned;
  logic                   phase_error;
  logic [COARSE_BITS-1:0] coarse_sample [8];
  int                     bunch_checks = 0;
  int                     bunch_errors = 0;

  initial begin
    #(4167 + REFERENCE_SKEW_PS);
    forever begin
      bunch_reference = 1'b1;
      #12501;
      bunch_reference = 1'b0;
      #12501;
    end
  end

  coarse_counter counter (
    .clk            (clk),
    .rst_n          (rst_n),
    .bunch_reference(bunch_reference),
    .count          (coarse),
    .aligned        (aligned),
    .phase_error    (phase_error),
    .sample_count   (coarse_sample)
  );

  // C mod 3 = 0 in the tdc cycle that starts at a rising reference edge
  always @(posedge bunch_reference) begin
    #(REFERENCE_SKEW_PS > 0 ? 100 : 100 - REFERENCE_SKEW_PS);
    if (aligned) begin
      bunch_checks++;
      if (coarse % 3 != 0) bunch_errors++;
      foreach (coarse_sample[copy])
        if (coarse > 8 && coarse_sample[copy] != COARSE_BITS'(coarse - SAMPLE_OFFSET)) bunch_errors++;
    end
  end

  // vectors, bit i = input level seen at tap i
  function automatic bit [TAPS-1:0] level(input bit high);
    return high ? '1 : '0;
  endfunction

  // newest level below code, older level from code up
  function automatic bit [TAPS-1:0] step(input bit newer, input int code);
    bit [TAPS-1:0] v;
    for (int i = 0; i < TAPS; i++) v[i] = (i < code) ? newer : !newer;
    return v;
  endfunction

  // level `inner` between codes low and high, the other level outside
  function automatic bit [TAPS-1:0] band(input bit inner, input int low, input int high);
    bit [TAPS-1:0] v;
    for (int i = 0; i < TAPS; i++) v[i] = (i >= low && i < high) ? inner : !inner;
    return v;
  endfunction

  // sample k is captured at the edge that loads k into count
  task automatic drive(input bit [TAPS-1:0] v);
    tb_set_line(CHANNEL, v);
    @(posedge clk);
    #1;
  endtask

  task automatic hold(input bit high, input int samples);
    repeat (samples) drive(level(high));
  endtask

  function automatic logic [COARSE_BITS-1:0] current_sample();
    return COARSE_BITS'(count);
  endfunction

  // expected and received words
  logic [RAW_BITS-1:0] expected [$];
  logic [RAW_BITS-1:0] received [$];
  int                  errors = 0;

  always_ff @(posedge clk) if (rst_n && raw_valid && raw_ready) received.push_back(raw_word);

  function automatic logic [RAW_BITS-1:0] hit_word(input int sample, input int lead,
                                                     input int trail, input int tot);
    return {COARSE_BITS'(sample), CODE_BITS'(lead), CODE_BITS'(trail), 2'(tot)};
  endfunction

  function automatic logic [RAW_BITS-1:0] marker(input int sample, input logic [7:0] kind,
                                                   input int payload);
    return {COARSE_BITS'(sample), kind, 10'(payload)};
  endfunction

  task automatic expect_word(input logic [RAW_BITS-1:0] word);
    expected.push_back(word);
  endtask

  task automatic expect_offset(input string name, input int got, input int want);
    if (got != want) begin
      $display("FAIL %s: edge at k_t + %0d, expected k_t + %0d", name, got, want);
      errors++;
    end
  endtask

  function automatic string show(input logic [RAW_BITS-1:0] w);
    return $sformatf("{sample %0d, %02x, %02x, %0d}", w[28:18], w[17:10], w[9:2], w[1:0]);
  endfunction

  task automatic check(input string name);
    repeat (20) @(posedge clk);
    #1;
    if (received.size() != expected.size()) begin
      $display("FAIL %s: %0d words, expected %0d", name, received.size(), expected.size());
      foreach (received[i]) $display("  got      %s", show(received[i]));
      foreach (expected[i]) $display("  expected %s", show(expected[i]));
      errors++;
    end else begin
      foreach (expected[i])
        if (received[i] !== expected[i]) begin
          $display("FAIL %s: word %0d is %s, expected %s", name, i, show(received[i]),
                   show(expected[i]));
          errors++;
        end
    end
    if (errors == 0) $display("pass %s", name);
    expected.delete();
    received.delete();
  endtask

  int k;
  int k_t;

  // The toggle flips in the cycle after the edge that loaded count, and the second
  // synchronizer flop takes it two edges later.
  function automatic int toggle_sample();
    return int'(current_sample()) + 2;
  endfunction

  initial begin
    tb_set_line(CHANNEL, '0);
    repeat (5) @(posedge clk);

    // reset: no output, and a toggle left high gives no injection
    inject_toggle = 1'b1;
    repeat (10) @(posedge clk);
    if (raw_valid !== 1'b0) begin
      $display("FAIL reset: raw_valid %b in reset", raw_valid);
      errors++;
    end
    #1 rst_n = 1'b1;
    hold(0, 10);
    check("reset release");

    // plain pulse over three samples
    drive(step(1, 50)); k = int'(current_sample());
    hold(1, 1);
    drive(step(0, 30));
    hold(0, 6);
    expect_word(hit_word(k, 50, 30, 2));
    check("pulse");

    // rising and falling edges seen twice, outside any injection span
    drive(step(1, 20)); k = int'(current_sample());
    drive(step(1, 170));
    drive(step(0, 10));
    drive(step(0, 160));
    hold(0, 6);
    expect_word(hit_word(k, 20, 10, 2));
    check("edges seen twice");

    // single-tap bubbles either side of each edge
    begin
      bit [TAPS-1:0] v;
      v = step(1, 60);
      v[55] = 1'b0;
      v[66] = 1'b1;
      drive(v); k = int'(current_sample());
      hold(1, 1);
      v = step(0, 40);
      v[41] = 1'b1;
      v[120] = 1'b0;
      drive(v);
      hold(0, 6);
      expect_word(hit_word(k, 60, 40, 2));
      check("bubbles");
    end

    // narrow pulse inside one sample
    drive(band(1, 40, 80)); k = int'(current_sample());
    hold(0, 6);
    expect_word(hit_word(k, 80, 40, 0));
    check("narrow pulse");

    // short gap inside one sample closes one hit and opens the next
    drive(step(1, 100)); k = int'(current_sample());
    hold(1, 1);
    drive(band(0, 50, 90));
    hold(1, 1);
    drive(step(0, 20));
    hold(0, 6);
    expect_word(hit_word(k, 100, 90, 2));
    expect_word(hit_word(k + 2, 50, 20, 2));
    check("gap");

    // small pulse, then the largest one with its leading edge one sample later at a
    // lower code: the second leading edge is new
    drive(band(1, 150, 180)); k = int'(current_sample());
    drive(step(1, 52));
    hold(1, 1);
    drive(step(0, 12));
    hold(0, 6);
    expect_word(hit_word(k, 180, 150, 0));
    expect_word(hit_word(k + 1, 52, 12, 2));
    check("small then large pulse");

    // no trailing edge: timeout at lead + 4
    drive(step(1, 70)); k = int'(current_sample());
    hold(1, 8);
    drive(step(0, 5));
    hold(0, 6);
    expect_word(hit_word(k, 70, 255, 3));
    check("timeout");

    // a new leading edge while a hit is open, as when a trailing edge is lost
    drive(step(1, 30)); k = int'(current_sample());
    drive(step(1, 40));
    hold(1, 1);
    drive(step(0, 90));
    hold(0, 6);
    expect_word(hit_word(k, 30, 255, 1));
    expect_word(hit_word(k + 1, 40, 90, 2));
    check("open hit replaced");

    // the same three samples later: ToT coarse 3 like a timeout, but the leading sample is
    // three samples back, not four
    drive(step(1, 30)); k = int'(current_sample());
    hold(1, 2);
    drive(step(1, 40));
    hold(1, 1);
    drive(step(0, 90));
    hold(0, 6);
    expect_word(hit_word(k, 30, 255, 3));
    expect_word(hit_word(k + 3, 40, 90, 2));
    check("open hit replaced one sample before its timeout");

    // several marks in the highest group: their offsets are ORed (85, 88 and 90 give 95)
    begin
      bit [TAPS-1:0] v;
      v = band(1, 40, 85);
      for (int i = 88; i < 90; i++) v[i] = 1'b1;
      drive(v); k = int'(current_sample());
      hold(0, 6);
      expect_word(hit_word(k, 95, 40, 0));
      check("offsets ORed in one group");
    end

    // a narrow pulse inside one group leaves one falling code, which finds no open hit
    // and gives no word outside an injection span
    drive(band(1, 36, 41));
    hold(0, 6);
    check("lone falling edge outside a span");

    // injection marker on a quiet line: written at k_t + 4 with sample k_t, low flag set,
    // count 0
    inject_toggle = ~inject_toggle;
    k_t = toggle_sample();
    hold(0, 12);
    expect_word(marker(k_t, MARKER_INJECT, 'h200));
    check("injection");

    // edges seen twice inside the span give period markers, count 1
    inject_toggle = ~inject_toggle;
    k_t = toggle_sample();
    hold(0, 6);
    drive(step(1, 20)); k = int'(current_sample());
    drive(step(1, 170));
    drive(step(0, 10));
    drive(step(0, 160));
    hold(0, 6);
    expect_offset("period markers", k - k_t, 5);
    expect_word(marker(k_t, MARKER_INJECT, 'h201));
    expect_word(marker(k + 1, MARKER_PERIOD, 150 << 2));
    expect_word(hit_word(k, 20, 10, 2));
    expect_word(marker(k + 3, MARKER_PERIOD, (150 << 2) | 2));
    check("period markers in the injection span");

    // words of sample k_t + 4 come before its injection marker, whose low flag is clear
    // because the falling edge is still on the line
    inject_toggle = ~inject_toggle;
    k_t = toggle_sample();
    hold(0, 4);
    drive(step(1, 60)); k = int'(current_sample());
    drive(step(0, 30));
    hold(0, 10);
    expect_offset("marker order", k - k_t, 3);
    expect_word(hit_word(k, 60, 30, 1));
    expect_word(marker(k_t, MARKER_INJECT, 'h002));
    check("hit before the injection marker of its sample");

    // unpaired falling edge inside the span: code 45 from the ORed offsets 4 and 9
    inject_toggle = ~inject_toggle;
    k_t = toggle_sample();
    hold(0, 6);
    drive(band(1, 36, 41)); k = int'(current_sample());
    hold(0, 6);
    expect_offset("unpaired-edge marker", k - k_t, 5);
    expect_word(marker(k_t, MARKER_INJECT, 'h203));
    expect_word(marker(k, MARKER_UNPAIRED, 45 << 2));
    check("unpaired-edge marker");

    // span end: a rising edge seen again at k_t + 10 gives a period marker, a falling
    // edge seen again at k_t + 12 does not
    inject_toggle = ~inject_toggle;
    k_t = toggle_sample();
    hold(0, 10);
    drive(step(1, 20)); k = int'(current_sample());
    drive(step(1, 170));
    drive(step(0, 10));
    drive(step(0, 160));
    hold(0, 6);
    expect_offset("span end", k + 1 - k_t, SPAN_LAST);
    expect_word(marker(k_t, MARKER_INJECT, 'h204));
    expect_word(marker(k + 1, MARKER_PERIOD, 150 << 2));
    expect_word(hit_word(k, 20, 10, 2));
    check("span end");

    // injection while a hit is open at k_t + 4: low flag clear, count 5
    inject_toggle = ~inject_toggle;
    k_t = toggle_sample();
    hold(0, 3);
    drive(step(1, 40)); k = int'(current_sample());
    hold(1, 2);
    drive(step(0, 20));
    hold(0, 8);
    expect_word(marker(k_t, MARKER_INJECT, 'h005));
    expect_word(hit_word(k, 40, 20, 3));
    check("injection with hit open");

    // a bundle behind a two-word bundle is lost whole: the replaced open hit and the
    // narrow pulse of sample k + 1 fill the register for two cycles, so the pulse of
    // k + 2 is counted and the marker comes alone with the quiet sample k + 3
    drive(step(1, 70)); k = int'(current_sample());
    drive(band(1, 40, 80));
    drive(band(1, 50, 90));
    hold(0, 8);
    expect_word(hit_word(k, 70, 255, 1));
    expect_word(hit_word(k + 1, 80, 40, 0));
    expect_word(marker(k + 3, MARKER_OVERFLOW, 1));
    check("bundle lost behind a two-word bundle");

    // overflow: ready low, one narrow pulse per sample, and every bundle after the first
    // two is counted, then the marker leads the first word after space returns
    raw_ready = 1'b0;
    for (int pulse = 0; pulse < 12; pulse++) begin
      drive(band(1, 20 + pulse, 120 + pulse));
      if (pulse == 0) k = int'(current_sample());
    end
    hold(0, 10);
    raw_ready = 1'b1;
    hold(0, 20);
    begin
      // the bundle register and the output register each hold one of the first bundles
      int kept;
      kept = 2;
      if (received.size() != kept + 1) begin
        $display("FAIL overflow: %0d words, expected %0d", received.size(), kept + 1);
        foreach (received[i]) $display("  got %s", show(received[i]));
        errors++;
      end else begin
        for (int i = 0; i < kept; i++)
          if (received[i] !== hit_word(k + i, 120 + i, 20 + i, 0)) begin
            $display("FAIL overflow: word %0d is %s", i, show(received[i]));
            errors++;
          end
        if (received[kept][17:10] !== MARKER_OVERFLOW || received[kept][9:0] !== 10'(12 - kept)
            || int'(received[kept][28:18]) <= k + 11) begin
          $display("FAIL overflow: marker %s", show(received[kept]));
          errors++;
        end
      end
      if (errors == 0) $display("pass overflow");
      received.delete();
    end

    // first sample after the overflow marker
    drive(band(1, 33, 77)); k = int'(current_sample());
    hold(0, 6);
    expect_word(hit_word(k, 77, 33, 0));
    check("after overflow");

    // lost-word count saturates at 1023
    raw_ready = 1'b0;
    for (int pulse = 0; pulse < 1100; pulse++) drive(band(1, 20 + pulse % 50, 120));
    hold(0, 10);
    raw_ready = 1'b1;
    hold(0, 20);
    begin
      int kept;
      kept = 2;
      if (received.size() != kept + 1 || received[kept][17:10] !== MARKER_OVERFLOW ||
          received[kept][9:0] !== 10'd1023) begin
        $display("FAIL overflow saturation: %0d words", received.size());
        if (received.size() > kept) $display("  marker %s", show(received[kept]));
        errors++;
      end else if (errors == 0) begin
        $display("pass overflow saturation");
      end
      received.delete();
    end

    // a latency-buffer reset drops the words held in both registers, and the marker
    // with a saturated count comes alone after the release, never a stale hit
    raw_ready = 1'b0;
    drive(band(1, 21, 121)); k = int'(current_sample());
    drive(band(1, 22, 122));
    hold(0, 12);
    buffer_reset = 1'b1;
    hold(0, 6);
    buffer_reset = 1'b0;
    raw_ready    = 1'b1;
    hold(0, 10);
    if (received.size() != 1 || received[0][17:10] !== MARKER_OVERFLOW ||
        received[0][9:0] !== 10'd1023 || int'(COARSE_BITS'(received[0][28:18] - COARSE_BITS'(k))) < 13) begin
      $display("FAIL buffer reset: %0d words, first pulse at sample %0d", received.size(), k);
      foreach (received[i]) $display("  got %s", show(received[i]));
      errors++;
    end else if (errors == 0) begin
      $display("pass buffer reset");
    end
    received.delete();

    drive(band(1, 33, 77)); k = int'(current_sample());
    hold(0, 6);
    expect_word(hit_word(k, 77, 33, 0));
    check("after buffer reset");

    // reset in mid-hit clears the pairing, then a hit in the first sample after release
    drive(step(1, 40));
    rst_n = 1'b0;
    hold(1, 3);
    rst_n = 1'b1;
    drive(step(0, 25));
    hold(0, 6);
    check("reset with hit open");

    drive(step(1, 90));
    rst_n = 1'b0;
    hold(1, 2);
    rst_n = 1'b1;
    drive(band(0, 40, 80)); k = int'(current_sample());
    hold(1, 1);
    drive(step(0, 15));
    hold(0, 6);
    expect_word(hit_word(k, 40, 15, 2));
    check("hit in the first sample after reset");

    if (bunch_checks < 10 || bunch_errors != 0 || phase_error) begin
      $display("FAIL coarse counter: %0d checks, %0d errors, phase error %b", bunch_checks,
               bunch_errors, phase_error);
      errors++;
    end else begin
      $display("pass coarse counter (%0d reference edges)", bunch_checks);
    end

    if (errors == 0) $display("PASS tb_front");
    else $display("FAIL tb_front: %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL tb_front: time-out");
    $finish;
  end

endmodule
