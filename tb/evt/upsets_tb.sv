// Upsets planted in latency-buffer and output-buffer words, checked on the
// events, the error counters and the channels' flags
`ifndef LATENCY_WORD
`define LATENCY_WORD(channel, row) array.g_channel[channel].backend.buffer.ram.memory[row]
`endif
`ifndef OUTPUT_WORD
`define OUTPUT_WORD(group, row) array.g_group[group].buffer.ram.memory[row]
`endif

module upsets_tb #(
  parameter int CHANNELS = 8,
  parameter int ROUNDS   = 80
);
  import bergamot_pkg::*;

  localparam int OFFSET = 40;
  localparam int WIDTH  = 12;
  localparam int EARLY  = 3;
  localparam int LATE   = 4;
  localparam int GROUPS = (CHANNELS + 3) / 4;

  logic clk_tdc = 0;
  logic clk_evt = 0;
  logic rst_tdc_n = 0;
  logic rst_evt_n = 0;

  initial forever #4.167 clk_tdc = ~clk_tdc;
  initial forever begin
    #(1ps * $urandom_range(5545, 5567));
    clk_evt = ~clk_evt;
  end

  // Ports
  logic                              trigger_in = 0;
  logic [31:0]                       coarse;
  logic [7:0]                        epoch = 8'd1;
  logic [CHANNELS-1:0]               raw_valid;
  logic [CHANNELS-1:0][RAW_BITS-1:0] raw_word;
  logic [CHANNELS-1:0]               raw_ready;
  logic [CHANNELS-1:0]               active_bank = '0;

  logic                              trigger_valid;
  logic [31:0]                       trigger_stamp;
  logic [7:0]                        trigger_epoch;
  logic [3:0]                        trigger_flags;
  logic [11:0]                       trigger_lost;
  logic                              trigger_ready;
  logic [CHANNELS-1:0]               hit_valid;
  logic [CHANNELS-1:0][63:0]         hit_word;
  logic [CHANNELS-1:0]               hit_end;
  logic [CHANNELS-1:0]               hit_error;
  logic [CHANNELS-1:0]               hit_ready;

  logic [CHANNELS-1:0]               table_request = '0;
  logic [CHANNELS-1:0]               table_write = '0;
  logic [CHANNELS-1:0][9:0]          table_address;
  logic [CHANNELS-1:0][11:0]         table_write_data;
  logic [CHANNELS-1:0]               table_done;

  logic [15:0]                       buffer_single_errors;
  logic [15:0]                       buffer_double_errors;
  logic [15:0]                       table_single_errors;
  logic [15:0]                       table_double_errors;
  logic [15:0]                       output_single_errors;
  logic [15:0]                       output_double_errors;
  logic [CHANNELS-1:0]               single_seen;
  logic [CHANNELS-1:0]               double_seen;

  logic                              ring_write_valid;
  logic                              ring_write_ready;
  logic [63:0]                       ring_write_word;

  /* verilator lint_off PINMISSING */
  backend_array #(.CHANNELS(CHANNELS)) array (
    .clk_tdc, .rst_tdc_n, .trigger_in, .coarse, .epoch,
    .raw_valid, .raw_word, .raw_ready,
    .clk_evt, .rst_evt_n,
    .window_offset(11'(OFFSET)), .window_width(9'(WIDTH)), .early_margin(4'(EARLY)), .late_margin(4'(LATE)),
    .active_bank,
    .trigger_valid, .trigger_stamp, .trigger_epoch, .trigger_flags, .trigger_lost, .trigger_ready,
    .retire_valid(1'b0), .retire_count('0), .retire_epoch('0),
    .hit_valid, .hit_word, .hit_end, .hit_error, .hit_ready,
    .table_request, .table_write, .table_address, .table_write_data, .table_done,
    .building ('0), .building_bank ('0),
    .calibration_ready('1),
    .buffer_single_errors, .buffer_double_errors, .table_single_errors, .table_double_errors,
    .output_single_errors, .output_double_errors, .single_seen, .double_seen
  );

  event_builder #(.NUM_CHANNELS(CHANNELS)) builder (
    .clk(clk_evt), .rst_n(rst_evt_n),
    .trigger_valid, .trigger_stamp, .trigger_epoch, .trigger_flags, .trigger_lost, .trigger_ready,
    .hit_valid, .hit_word, .hit_end, .hit_error, .hit_ready,
    .ring_write_valid, .ring_write_ready, .ring_write_word, .ring_write_idle(1'b1),
    .ring_free_bytes(26'h3FF_FFFF)
  );
  /* verilator lint_on PINMISSING */

  int errors = 0;

  task automatic fail(string message);
    if (errors < 30) $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  always @(posedge clk_tdc) coarse <= rst_tdc_n ? coarse + 1 : 0;

  // Tables are zero, so t_rel is d * 2048 - A, as in settings_tb
  function automatic int walk_of(int channel);
    return channel % 2 == 0 ? 5120 : -5120;
  endfunction

  function automatic int signed_distance(int sample, int start);
    int d = (sample - start) & 2047;
    return d >= 1024 ? d - 2048 : d;
  endfunction

  // Hit word of a raw word in a window, or zero when it is not kept
  function automatic logic [63:0] hit_of(int channel, logic [28:0] w, int start);
    int d = signed_distance(int'(w[28:18]), start & 2047);
    int t_rel = d * 2048 - (w[9:2] == CODE_NO_TRAIL ? 0 : walk_of(channel));
    int tot = w[9:2] == CODE_NO_TRAIL ? TOT_MAX : int'(w[1:0]) * 2048;
    if (d < -EARLY || d >= WIDTH + LATE || t_rel < 0 || t_rel >= WIDTH * 2048) return '0;
    return {TAG_HIT, 6'(channel), 1'b0, w[9:2] == CODE_NO_TRAIL, 20'(t_rel), 16'(tot), w[17:10], w[9:2]};
  endfunction

  // Front end stand-in, a word written at its leading sample + 2
  typedef struct {
    int          written;
    logic [28:0] word;
  } record_t;

  record_t     accepted [CHANNELS][$];
  logic [28:0] pending [CHANNELS][$];
  int          due [CHANNELS][$];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_front
    always @(posedge clk_tdc) begin
      if (raw_valid[channel] && raw_ready[channel]) begin
        record_t r;
        r.written = int'(coarse);
        r.word    = raw_word[channel];
        accepted[channel].push_back(r);
        void'(pending[channel].pop_front());
        void'(due[channel].pop_front());
      end
      raw_valid[channel] <= pending[channel].size() > 0 && due[channel][0] <= int'(coarse) + 1;
      if (pending[channel].size() > 0) raw_word[channel] <= pending[channel][0];
    end
  end

  // Planted upsets. A request names the stored word by its data bits and is
  // served at the first edge after the word is in the RAM, before it can be
  // read. Rows that held the same data when the request was made are left
  // alone, because short words such as hits without a trailing edge repeat.
  bit          latency_request [CHANNELS];
  logic [28:0] latency_data [CHANNELS];
  logic [35:0] latency_flip [CHANNELS];
  bit          latency_known [CHANNELS];
  bit          output_request [GROUPS];
  bit          output_known [GROUPS];
  logic [55:0] output_data [GROUPS];
  logic [71:0] output_flip [GROUPS];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_latency_plant
    initial forever begin
      bit known [512];
      @(posedge clk_tdc);
      #1;
      if (latency_request[channel]) begin
        automatic bit first = !latency_known[channel];
        latency_known[channel] = 1;
        for (int row = 0; row < 512; row++) begin
          automatic logic [35:0] stored = `LATENCY_WORD(channel, row);
          if (first) known[row] = stored[28:0] == latency_data[channel];
          else if (stored[28:0] == latency_data[channel] && !known[row]) begin
            `LATENCY_WORD(channel, row) = stored ^ latency_flip[channel];
            latency_request[channel] = 0;
            latency_known[channel]   = 0;
            break;
          end
        end
      end
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_output_plant
    initial forever begin
      bit known [512];
      @(posedge clk_evt);
      #1;
      if (output_request[group]) begin
        automatic bit first = !output_known[group];
        output_known[group] = 1;
        for (int row = 0; row < 512; row++) begin
          automatic logic [71:0] stored = `OUTPUT_WORD(group, row);
          if (first) known[row] = stored[55:0] == output_data[group];
          else if (stored[55:0] == output_data[group] && !known[row]) begin
            `OUTPUT_WORD(group, row) = stored ^ output_flip[group];
            output_request[group] = 0;
            output_known[group]   = 0;
            break;
          end
        end
      end
    end
  end

  // Events from the ring
  typedef enum {CLEAN, LATENCY_SINGLE, OUTPUT_SINGLE, OUTPUT_DOUBLE} upset_t;

  typedef struct {
    int          stamp;
    upset_t      upset;
    logic [63:0] damaged;
    logic [63:0] flip;
  } expected_t;

  expected_t   expected_events [$];
  logic [63:0] event_words [$];
  int          events_checked = 0;
  int          hits_checked = 0;

  function automatic logic [31:0] crc_of(logic [63:0] words [$]);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < words.size(); i++) begin
      for (int b = 7; b >= 0; b--) begin
        if (i == words.size() - 1 && b < 4) break;
        crc ^= 32'(words[i][8*b +: 8]);
        for (int bit_index = 0; bit_index < 8; bit_index++)
          crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
      end
    end
    return ~crc;
  endfunction

  task automatic check_event();
    expected_t   e;
    logic [63:0] want [$];
    logic [63:0] body [$];
    logic [31:0] crc;
    int          number = events_checked;
    if (expected_events.size() == 0) begin
      fail("event with none expected");
      return;
    end
    e = expected_events.pop_front();
    for (int channel = 0; channel < CHANNELS; channel++)
      foreach (accepted[channel][i]) begin
        logic [63:0] word;
        if (accepted[channel][i].written < e.stamp - 400 || accepted[channel][i].written > e.stamp + 400) continue;
        word = hit_of(channel, accepted[channel][i].word, e.stamp - OFFSET);
        if (word == '0) continue;
        want.push_back(e.upset == OUTPUT_DOUBLE && word == e.damaged ? word ^ e.flip : word);
      end
    body = event_words[1:$-1];
    crc  = crc_of(event_words) ^ (e.upset == OUTPUT_DOUBLE ? 32'd1 : 32'd0);
    if (event_words[0] != {TAG_HEADER, 4'd0, 8'(want.size()), 8'd0, epoch, 32'(e.stamp)})
      fail($sformatf("event %0d header %h, stamp %0d and %0d words expected", number, event_words[0],
                     e.stamp, want.size()));
    if (event_words[$][63:32] != {TAG_TRAILER, 16'(number), 12'd0})
      fail($sformatf("event %0d trailer %h", number, event_words[$]));
    if (event_words[$][31:0] != crc)
      fail($sformatf("event %0d (%s) CRC %h, expected %h", number, e.upset.name(), event_words[$][31:0], crc));
    if (body != want) begin
      fail($sformatf("event %0d (%s): %0d words, expected %0d", number, e.upset.name(), body.size(), want.size()));
      foreach (body[i]) if (i >= want.size() || body[i] != want[i])
        $display("  word %0d: %h, expected %h", i, body[i], i < want.size() ? want[i] : 64'd0);
    end else begin
      hits_checked += want.size();
    end
    events_checked++;
  endtask

  always @(posedge clk_evt) begin
    if (ring_write_valid && ring_write_ready) begin
      event_words.push_back(ring_write_word);
      if (ring_write_word[63:60] == TAG_TRAILER) begin
        check_event();
        event_words.delete();
      end
    end
    ring_write_ready <= $urandom_range(0, 4) != 0;
  end

  task automatic table_write_word(int channel, int address, logic [11:0] data);
    @(posedge clk_evt);
    #1;
    table_request[channel]    = 1'b1;
    table_write[channel]      = 1'b1;
    table_address[channel]    = 10'(address);
    table_write_data[channel] = data;
    @(posedge clk_evt);
    #1;
    table_request[channel] = 1'b0;
    while (!table_done[channel]) @(posedge clk_evt);
  endtask

  task automatic pulse_at(int stamp);
    forever begin
      @(posedge clk_tdc);
      #1;
      if (int'(coarse) + 1 >= stamp) break;
    end
    trigger_in = 1;
    repeat (4) @(posedge clk_tdc);
    #1;
    trigger_in = 0;
  endtask

  // Counts and flags before a round, and the flags that must be set after it
  logic [15:0]         previous [6];
  logic [CHANNELS-1:0] single_want = '0;
  logic [CHANNELS-1:0] double_want = '0;
  int                  planted [4];

  function automatic bit moved(int index, logic [15:0] now);
    return now != previous[index];
  endfunction

  initial begin
    repeat (4) @(posedge clk_evt);
    rst_evt_n = 1;
    rst_tdc_n = 1;

    for (int channel = 0; channel < CHANNELS; channel++) begin
      automatic logic [17:0] a = 18'(walk_of(channel));
      table_write_word(channel, 192, a[11:0]);
      table_write_word(channel, 193, {6'd0, a[17:12]});
      table_write_word(channel, 198, 12'd1);
    end

    for (int round = 0; round < ROUNDS; round++) begin
      automatic upset_t      upset = upset_t'(round % 4);
      automatic int          target = $urandom_range(0, CHANNELS - 1);
      automatic int          start;
      automatic logic [28:0] victim [$];
      automatic expected_t   e;

      wait (expected_events.size() == 0);
      repeat (50) @(posedge clk_evt);
      previous = '{buffer_single_errors, buffer_double_errors, table_single_errors, table_double_errors,
                 output_single_errors, output_double_errors};

      // A hit in every sample of the widened window and a few beyond it
      start = int'(coarse) + 40;
      for (int k = start - EARLY - 2; k < start + WIDTH + LATE + 2; k++)
        for (int channel = 0; channel < CHANNELS; channel++) begin
          automatic logic [7:0]  trail = $urandom_range(0, 4) == 0 ? CODE_NO_TRAIL : 8'($urandom_range(1, 191));
          automatic logic [28:0] w = {11'(k), 8'($urandom_range(1, 191)), trail, 2'($urandom_range(0, 3))};
          pending[channel].push_back(w);
          due[channel].push_back(k + 2);
          if (channel == target && hit_of(channel, w, start) != '0) victim.push_back(w);
        end

      e.stamp   = start + OFFSET;
      e.upset   = upset;
      e.damaged = hit_of(target, victim[$urandom_range(0, victim.size() - 1)], start);
      e.flip    = '0;
      case (upset)
        LATENCY_SINGLE: begin
          automatic logic [28:0] w = victim[$urandom_range(0, victim.size() - 1)];
          latency_data[target] = w;
          latency_flip[target] = 36'(1) << $urandom_range(0, 35);
          latency_request[target] = 1;
          single_want[target] = 1;
        end
        OUTPUT_SINGLE, OUTPUT_DOUBLE: begin
          automatic logic [71:0] flip = 72'(1) << $urandom_range(0, 71);
          if (upset == OUTPUT_DOUBLE) begin
            automatic int first = $urandom_range(0, 53);
            flip = (72'(1) << first) | (72'(1) << ((first + $urandom_range(1, 53)) % 54));
            e.flip = 64'(flip[53:0]);
            double_want[target] = 1;
          end else begin
            single_want[target] = 1;
          end
          output_data[target / 4] = {2'd1, e.damaged[53:0]};
          output_flip[target / 4] = flip;
          output_request[target / 4] = 1;
        end
        default: ;
      endcase
      expected_events.push_back(e);
      pulse_at(e.stamp);

      wait (expected_events.size() == 0);
      repeat (50) @(posedge clk_evt);
      if (latency_request[target] || output_request[target / 4]) begin
        fail($sformatf("round %0d: %s upset on channel %0d never planted", round, upset.name(), target));
        latency_request[target]    = 0;
        latency_known[target]      = 0;
        output_request[target / 4] = 0;
        output_known[target / 4]   = 0;
      end else begin
        planted[upset]++;
      end

      // Counts: a latency-buffer word can be read more than once, an output-buffer word once
      if ((upset == LATENCY_SINGLE) != moved(0, buffer_single_errors) || moved(1, buffer_double_errors) ||
          moved(2, table_single_errors) || moved(3, table_double_errors) ||
          output_single_errors != previous[4] + 16'(upset == OUTPUT_SINGLE) ||
          output_double_errors != previous[5] + 16'(upset == OUTPUT_DOUBLE))
        fail($sformatf("round %0d, %s upset on channel %0d: counts %0d/%0d %0d/%0d %0d/%0d, before %0d/%0d %0d/%0d %0d/%0d",
                       round, upset.name(), target, buffer_single_errors, buffer_double_errors,
                       table_single_errors, table_double_errors, output_single_errors, output_double_errors,
                       previous[0], previous[1], previous[2], previous[3], previous[4], previous[5]));
      if (single_seen != single_want || double_seen != double_want)
        fail($sformatf("round %0d, %s upset on channel %0d: flags single %b double %b, expected %b %b",
                       round, upset.name(), target, single_seen, double_seen, single_want, double_want));
    end

    $display("upsets_tb: %0d events, %0d hit words checked, %0d clean, %0d latency single, %0d output single, %0d output double rounds, %0d errors",
             events_checked, hits_checked, planted[CLEAN], planted[LATENCY_SINGLE], planted[OUTPUT_SINGLE],
             planted[OUTPUT_DOUBLE], errors);
    $display("upsets_tb: latency buffer %0d/%0d, output buffer %0d/%0d errors counted, corrected/uncorrectable",
             buffer_single_errors, buffer_double_errors, output_single_errors, output_double_errors);
    if (errors != 0 || events_checked != ROUNDS) begin
      $display("FAIL upsets_tb");
      $fatal(1);
    end
    $display("PASS upsets_tb");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL upsets_tb: timeout, %0d events", events_checked);
    $fatal(1);
  end

endmodule
