// Bring-up testbench of density_engine: clean injections into channel 0
//
// Every injection is a marker, one hit of a 75-tap pulse (plus or minus two
// taps) at a uniform leading code, and the period markers of its second
// sightings. The testbench keeps its own histograms under the engine's rule
// and checks the result, every table write of the build, and the scales.
// +gappy leaves the even codes out, which the engine must refuse as
// empty_bin at code 2, and +biased moves half the pulses below code 40
// elsewhere, which it must refuse as phase_bias. +faults spoils one
// injection in ten in one of nine ways and checks every verdict count, and
// +all sends every word to channel 0 of each engine, whose histograms then
// complete together and are walked one after another.
// +plant expects a wrong entry, so the check must fail.
`timescale 1ns / 1ps

module smoke_engine_tb;

`ifndef ENGINES
`define ENGINES 1
`endif
`ifndef UNIT
`define UNIT 0
`endif

  // with ENGINES = 4, the stream goes to channel 0 of engine UNIT
  localparam int ENGINES  = `ENGINES;
  localparam int UNIT     = `UNIT;
  localparam int CHANNELS = 8 * ENGINES;
  localparam int FIRST    = 8 * UNIT;
  localparam int M_LOG2  = 12;
  localparam int PERIOD  = 157;
  localparam int WIDTH   = 75;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5.555 clk = !clk;

  logic [CHANNELS-1:0]       calibration_valid = '0;
  logic [CHANNELS-1:0][28:0] calibration_word = '0;
  logic [CHANNELS-1:0]       calibration_ready;
  logic             table_request;
  logic [$clog2(CHANNELS)-1:0] table_channel;
  logic [9:0]       table_address;
  logic [11:0]      table_write_data;
  logic             table_done = 1'b0;
  logic             swap_valid;
  logic [$clog2(CHANNELS)-1:0] swap_channel;
  logic             swap_bank;
  logic [ENGINES-1:0][2:0] gate_channel;
  logic [ENGINES-1:0] gate_enable;
  logic             judged;
  logic [$clog2(CHANNELS)-1:0] judged_channel;
  logic [2:0]       judged_verdict;
  logic             finished;
  logic [$clog2(CHANNELS)-1:0] finished_channel;
  logic [2:0]       finished_status;
  logic             finished_falling;
  logic [7:0]       finished_code;
  logic [7:0]       finished_low_codes;
  logic             single_error;
  logic             double_error;

  density_engine #(.ENGINES(ENGINES)) dut (
    .clk, .rst_n,
    .m_log2             (5'(M_LOG2)),
    .calibration_valid, .calibration_word, .calibration_ready,
    .active_bank        ('0),
    .burst_active       ('0),
    .gate_channel, .gate_enable,
    .table_request, .table_channel, .table_address, .table_write_data, .table_done,
    .swap_valid, .swap_channel, .swap_bank,
    .swap_ready         (1'b1),
    .judged, .judged_channel, .judged_verdict,
    .finished, .finished_channel, .finished_status, .finished_falling, .finished_code,
    .finished_low_codes,
    .single_error, .double_error
  );

  // Table port, done three cycles after the request
  logic [11:0] table_ram [CHANNELS][1024];
  int          table_writes = 0;
  int          scale_writes = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (table_request && !table_done) begin
        repeat (3) @(posedge clk);
        table_ram[table_channel][table_address] = table_write_data;
        table_writes++;
        if (table_address[7:0] == 8'd199 || table_address[7:0] == 8'd200) scale_writes++;
        table_done <= 1'b1;
        @(posedge clk);
        table_done <= 1'b0;
      end
    end
  end

  // Verdicts and results
  int verdicts [8];
  int failures = 0;
  int finishes = 0;
  int swaps = 0;
  logic [2:0] last_status;
  logic [7:0] last_code;

  always @(posedge clk) begin
    if (judged) verdicts[judged_verdict]++;
    if (judged && judged_channel != FIRST && !(all && judged_channel % 8 == 0)) begin
      $display("FAIL judgement on channel %0d", judged_channel);
      failures++;
    end
    if (finished && finished_channel != FIRST && !(all && finished_channel % 8 == 0)) begin
      $display("FAIL histogram of channel %0d", finished_channel);
      failures++;
    end
    if (finished) begin
      finishes++;
      last_status = finished_status;
      last_code   = finished_code;
      $display("finished channel %0d status %0d falling %0d code %0d low codes %0d",
               finished_channel, finished_status, finished_falling, finished_code, finished_low_codes);
    end
    if (swap_valid) swaps++;
  end

  // A word counts as taken from the values just before the edge
  logic [CHANNELS-1:0] taken = '0;
  always @(posedge clk) taken <= calibration_valid & calibration_ready;

  // With +all the word goes to channel 0 of every engine at once.
  logic all;
  int   copies;

  task automatic send(input int channel, input logic [28:0] word);
    logic [CHANNELS-1:0] waiting = '0;
    for (int copy = 0; copy < copies; copy++) begin
      int line;
      line = all ? 8 * copy : channel;
      calibration_word[line]  = word;
      calibration_valid[line] = 1'b1;
      waiting[line] = 1'b1;
    end
    do begin
      @(posedge clk);
      #1;
      for (int line = 0; line < CHANNELS; line++) begin
        if (waiting[line] && taken[line]) begin
          calibration_valid[line] = 1'b0;
          waiting[line] = 1'b0;
        end
      end
    end while (waiting != '0);
  endtask

  // Reference histograms under the engine's rule
  longint rise_histogram [192];
  longint fall_histogram [192];
  int     rise_block = 0;
  int     fall_block = 0;
  int     counted = 0;
  int     split = 0;
  int     engine_width = -1;

  // The phase figures are final in the cycle the histogram is handed to the
  // flatness walk.
  logic flat_due_seen = 1'b0;

  always @(negedge clk) begin
    if (dut.flat_due[UNIT] && !flat_due_seen) engine_width = int'(dut.accumulator[13:0]) + int'(dut.round_bit);
    flat_due_seen = dut.flat_due[UNIT];
  end
  int     running_unsplit = WIDTH * 16;
  int     running_split = (WIDTH - PERIOD) * 16;
  logic   gappy;
  logic   biased;
  logic   plant;

  // One injection of channel 0 at toggle sample k, judged when the next
  // marker arrives, so its histogram part is applied by the caller then.
  typedef struct {
    int lead;
    int trail;
    int tot;
    bit rise_second;
    bit fall_second;
    int fault;
  } injection_t;

  // Faults of +faults, each with the verdict it must get
  localparam int CLEAN     = 0;
  localparam int HIGH      = 1;
  localparam int NONE      = 2;
  localparam int TWO_HITS  = 3;
  localparam int UNPAIRED  = 4;
  localparam int OPEN      = 5;
  localparam int WIDE      = 6;
  localparam int LOST      = 7;
  localparam int MERGED    = 8;
  localparam int LATE_LOSS = 9;
  localparam int FAULTS    = 10;

  function automatic int verdict_of(input int fault);
    case (fault)
      HIGH:     return 1;
      NONE:     return 2;
      TWO_HITS: return 3;
      UNPAIRED: return 3;
      OPEN:     return 4;
      WIDE:     return 5;
      LOST:     return 6;
      MERGED:   return 5;
      default:  return 0;
    endcase
  endfunction

  int  expected_verdicts [8];
  logic faults;

  function automatic injection_t draw();
    injection_t injection;
    int width;
    do begin
      injection.lead = 1 + $urandom_range(PERIOD - 1);
      if (gappy && injection.lead % 2 == 0) injection.lead = injection.lead - 1;
      if (biased && injection.lead < 40 && $urandom_range(1) == 0) injection.lead = 40 + $urandom_range(PERIOD - 41);
      width = WIDTH + int'($urandom_range(4)) - 2;
      injection.trail = injection.lead - width;
      injection.tot = 0;
      if (injection.trail < 1) begin
        injection.trail += PERIOD;
        injection.tot = 1;
      end
    end while (injection.trail > 191);
    injection.rise_second = injection.lead + PERIOD <= 191;
    injection.fall_second = injection.trail + PERIOD <= 191;
    injection.fault = CLEAN;
    if (faults && $urandom_range(9) == 0) injection.fault = 1 + $urandom_range(FAULTS - 2);
    // a merged pulse is 20 taps wider and stays of its kind
    if (injection.fault == MERGED) begin
      if (injection.tot == 0 && injection.trail > 20) injection.trail -= 20;
      else injection.fault = CLEAN;
      injection.fall_second = injection.trail + PERIOD <= 191;
    end
    return injection;
  endfunction

  task automatic inject(input int k, input injection_t injection, input int count);
    logic [10:0] lead_sample;
    logic [7:0]  trail;
    logic [1:0]  tot;
    lead_sample = 11'(k + 6);
    trail = injection.fault == OPEN ? 8'hFF : 8'(injection.trail);
    tot   = injection.fault == WIDE ? 2'd2 : 2'(injection.tot);
    send(FIRST, {11'(k), 8'hF0, injection.fault != HIGH, 9'(count)});
    if (injection.fault == LOST) send(FIRST, {11'(k + 5), 8'hF1, 10'd1});
    if (injection.fault != NONE) send(FIRST, {lead_sample, 8'(injection.lead), trail, tot});
    if (injection.fault == TWO_HITS) send(FIRST, {lead_sample + 11'd2, 8'd30, 8'd10, 2'd0});
    if (injection.fault == UNPAIRED) send(FIRST, {lead_sample + 11'd1, 8'hF3, 8'd40, 2'b00});
    if (injection.rise_second) send(FIRST, {lead_sample + 11'd1, 8'hF2, 8'(PERIOD), 2'b00});
    if (injection.fall_second) send(FIRST, {lead_sample + 11'(injection.tot) + 11'd1, 8'hF2, 8'(PERIOD), 2'b10});
    // an overflow marker 20 samples on judges the injection and is dropped
    if (injection.fault == LATE_LOSS) send(FIRST, {11'(k + 20), 8'hF1, 10'd1});
  endtask

  function automatic void judge_reference(input injection_t injection);
    int width_q4;
    expected_verdicts[verdict_of(injection.fault)]++;
    width_q4 = (injection.lead - injection.trail) * 16;
    if (verdict_of(injection.fault) == 0 || injection.fault == MERGED) begin
      if (injection.tot == 0) running_unsplit += width_q4 > running_unsplit ? 1 : width_q4 < running_unsplit ? -1 : 0;
      else                    running_split += width_q4 > running_split ? 1 : width_q4 < running_split ? -1 : 0;
    end
    if (verdict_of(injection.fault) != 0) return;
    if (counted == (1 << M_LOG2)) return;
    if (injection.rise_second) rise_block++;
    if (injection.fall_second) fall_block++;
    if (rise_block < 64 || fall_block < 64) return;
    rise_histogram[injection.lead]++;
    fall_histogram[injection.trail]++;
    if (injection.rise_second) rise_histogram[injection.lead + PERIOD]++;
    if (injection.fall_second) fall_histogram[injection.trail + PERIOD]++;
    if (injection.tot == 1) split++;
    counted++;
  endfunction

  function automatic int entry(input longint histogram [192], input int code);
    longint below = 0;
    longint value;
    if (code == 0) return 0;
    for (int c = 1; c < code; c++) below += histogram[c];
    value = ((2 * below + histogram[code]) * 1024 + (1 << (M_LOG2 - 1))) >> M_LOG2;
    return value > 4095 ? 4095 : int'(value);
  endfunction

  initial begin
    injection_t previous;
    int k = 100;
    int injections = 0;
    int wanted;

    gappy = $test$plusargs("gappy");
    biased = $test$plusargs("biased");
    faults = $test$plusargs("faults");
    all = $test$plusargs("all") && ENGINES > 1;
    copies = all ? ENGINES : 1;
    plant = $test$plusargs("plant");
    for (int c = 0; c < 192; c++) begin
      rise_histogram[c] = 0;
      fall_histogram[c] = 0;
    end

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    wait (gate_enable[UNIT]);

    previous = draw();
    inject(k, previous, 0);
    while (finishes == 0 && injections < 20000) begin
      injection_t next;
      k += 1000 + $urandom_range(2000);
      next = draw();
      inject(k, next, injections + 1);
      judge_reference(previous);
      repeat (60) @(posedge clk);
      if (verdicts.sum() != copies * (injections + 1 + int'(next.fault == LATE_LOSS)) && failures == 0) begin
        $display("FAIL injection %0d not judged at %0t", injections + 1, $time);
        failures++;
      end
      previous = next;
      injections++;
    end
    repeat (200) @(posedge clk);

    // phase check figures, with the rising period of 157 taps
    begin
      longint histogram_width;
      int     limit;
      histogram_width = (longint'(split) * PERIOD * 16 + (1 << (M_LOG2 - 1))) >> M_LOG2;
      limit = 64 + (6144 >> (M_LOG2 / 2));
      $display("split %0d, histogram width %0d, running width %0d (engine %0d), limit %0d, engine pass %0d",
               split, histogram_width, running_unsplit, dut.width_unsplit, limit, dut.phase_pass[UNIT]);
      if (dut.phase_pass[UNIT] != ((histogram_width - running_unsplit <= limit) && (running_unsplit - histogram_width <= limit))
          || engine_width != int'(histogram_width)) begin
        $display("FAIL phase check, engine width %0d", engine_width);
        failures++;
      end
    end

    wanted = gappy ? 2 : biased ? 5 : 1;
    if (all) wait (finishes == copies);
    if (finishes != copies || last_status != 3'(wanted)) begin
      $display("FAIL status %0d, expected %0d after %0d injections", last_status, wanted, injections);
      failures++;
    end
    if (gappy && last_code != 8'd2) begin
      $display("FAIL code %0d, expected 2", last_code);
      failures++;
    end
    for (int v = 0; v < 7; v++) begin
      if (verdicts[v] != copies * expected_verdicts[v]) begin
        $display("FAIL %0d injections with verdict %0d, expected %0d", verdicts[v], v, copies * expected_verdicts[v]);
        failures++;
      end
    end
    $display("verdicts %0d %0d %0d %0d %0d %0d %0d", verdicts[0], verdicts[1], verdicts[2], verdicts[3],
             verdicts[4], verdicts[5], verdicts[6]);

    // the build runs between words, so wait for it here
    if (!gappy && !biased) begin
      int expected;
      int actual;
      wait (swaps >= copies);
      repeat (10) @(posedge clk);
      for (int copy = 0; copy < copies; copy++) begin
        int line;
        line = all ? 8 * copy : FIRST;
        for (int polarity = 0; polarity < 2; polarity++) begin
          for (int code = 0; code < 192; code++) begin
            expected = entry(polarity ? fall_histogram : rise_histogram, code);
            if (plant && polarity == 0 && code == 100) expected++;
            actual = int'(table_ram[line][{1'b1, 1'(polarity), 8'(code)}]);
            if (actual != expected) begin
              if (failures < 10) $display("FAIL channel %0d polarity %0d code %0d: %0d, expected %0d", line, polarity,
                                          code, actual, expected);
              failures++;
            end
          end
        end
      end
      if (table_ram[FIRST][{1'b1, 1'b0, 8'd198}] != 12'd1) begin
        $display("FAIL calibrated flag");
        failures++;
      end
      if (table_ram[FIRST][{1'b1, 1'b0, 8'd199}] != 12'h000 || table_ram[FIRST][{1'b1, 1'b0, 8'd200}] != 12'h008) begin
        $display("FAIL scale %h %h", table_ram[FIRST][{1'b1, 1'b0, 8'd200}], table_ram[FIRST][{1'b1, 1'b0, 8'd199}]);
        failures++;
      end
      if (!all && (swap_channel != FIRST || swap_bank != 1'b1)) begin
        $display("FAIL swap of channel %0d to bank %0d", swap_channel, swap_bank);
        failures++;
      end
    end

    wait (gate_enable[UNIT]);
    if (gate_channel[UNIT] != 3'd1) begin
      $display("FAIL next channel %0d", gate_channel[UNIT]);
      failures++;
    end
    $display("%0d injections, %0d counted, %0d table writes, %0d scale writes", injections, counted,
             table_writes, scale_writes);
    if (failures == 0) $display("PASS");
    else               $display("FAIL %0d checks", failures);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL timeout");
    $finish;
  end

endmodule
