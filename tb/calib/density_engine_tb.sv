// One density_engine against the model's calibration streams and results
`ifndef ENGINE_WORD
`define ENGINE_WORD(address) dut.ram.memory[address]
`endif
`ifndef ENGINE_UNDER_TEST
`define ENGINE_UNDER_TEST density_engine
`endif
`ifndef ENGINE_INIT_CYCLES
`define ENGINE_INIT_CYCLES 512
`endif

module density_engine_tb;

  localparam int CHANNELS = 8;
  localparam int NOMINAL_PERIOD = 157;
  localparam int GATE_TIMEOUT = 200000;
  localparam int BURST_SETTLE = 4;
  localparam int DRAIN_CYCLES = 50000;
  localparam longint CYCLE_LIMIT = 64'd40000000;
  localparam int REPORTED = 10;

  localparam int STREAM_BURST = 1;
  localparam int STREAM_GATE = 2;
  localparam int STREAM_RESET = 4;
  localparam int INIT_CYCLES = `ENGINE_INIT_CYCLES;
  localparam int QUIET_CYCLES = 200;

  logic clk = 0;
  logic rst_n = 0;

  initial forever #5.555 clk = ~clk;

  logic [4:0]             m_log2 = 5'd12;
  logic [7:0]             calibration_valid = '0;
  logic [7:0][28:0]       calibration_word = '0;
  logic [7:0]             calibration_ready;
  logic [7:0]             active_bank = '0;
  logic                   burst_active = 0;
  logic [2:0]             gate_channel;
  logic                   gate_enable;
  logic                   table_request;
  logic [2:0]             table_channel;
  logic [9:0]             table_address;
  logic [11:0]            table_write_data;
  logic                   table_done = 0;
  logic                   swap_valid;
  logic [2:0]             swap_channel;
  logic                   swap_bank;
  logic                   swap_ready = 0;
  logic                   judged;
  logic [2:0]             judged_channel;
  logic [2:0]             judged_verdict;
  logic                   finished;
  logic [2:0]             finished_channel;
  logic [2:0]             finished_status;
  logic                   finished_falling;
  logic [7:0]             finished_code;
  logic [7:0]             finished_low_codes;
  logic                   single_error;
  logic                   double_error;

  `ENGINE_UNDER_TEST dut (.*);

  longint cycle = 0;
  int     errors = 0;
  int     shown = 0;
  int     trace = 0;

  // upsets planted in the engine's RAM and single errors it reported
  int          upset_every = 0;
  int          upset_bits = 1;
  int          upset_wait = 0;
  int          upsets = 0;
  int          singles = 0;
  int          latent_address[$];
  logic [35:0] latent_value[$];

  // The final checks always print, the errors during the run only up to REPORTED
  function automatic void error(string text);
    errors++;
    shown++;
    if (shown <= REPORTED) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // Case files. The lines of one channel come together, so each expected list keeps a
  // start and a count a channel. Lists are flat, because this simulator loses pushes to
  // queues inside unpacked arrays.
  int stream_element[$];
  int stream_word[$];
  int stream_flags[$];

  int verdict_list[$];
  int verdict_first[CHANNELS], verdict_count[CHANNELS];
  int scale_list[$];
  int scale_first[CHANNELS], scale_count[CHANNELS];
  int build_list[$];
  int build_first[CHANNELS], build_count[CHANNELS];
  int finish_status[$], finish_falling[$], finish_code[$], finish_low[$], finish_build_end[$];
  int finish_first[CHANNELS], finish_count[CHANNELS];
  int expected_m = -1;
  int used = 0;

  function automatic void read_stream(string path);
    int file, element, word, flags, fields;
    longint sample;
    string line;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "FAIL density_engine_tb: cannot open %s", path);
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line.getc(0) == "#") continue;
      fields = $sscanf(line, "%d %h %d %d", element, word, sample, flags);
      if (fields != 4 || element < 0 || element >= CHANNELS)
        $fatal(1, "FAIL density_engine_tb: unparsed stream line: %s", line);
      stream_element.push_back(element);
      stream_word.push_back(word);
      stream_flags.push_back(flags);
      if (element + 1 > used) used = element + 1;
    end
    $fclose(file);
  endfunction

  function automatic void read_expect(string path);
    int file, fields, element, a, b, c, d;
    string line, tag;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "FAIL density_engine_tb: cannot open %s", path);
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line.getc(0) == "#") continue;
      fields = $sscanf(line, "%s", tag);
      if (tag == "m") begin
        fields = $sscanf(line, "%s %d", tag, expected_m);
        if (fields != 2) $fatal(1, "FAIL density_engine_tb: unparsed line: %s", line);
        continue;
      end
      if (tag == "finish") fields = $sscanf(line, "%s %d %d %d %d %d", tag, element, a, b, c, d) - 6;
      else if (tag == "verdict") fields = $sscanf(line, "%s %d %d", tag, element, a) - 3;
      else if (tag == "scale" || tag == "build") fields = $sscanf(line, "%s %d %h %h", tag, element, a, b) - 4;
      else fields = -1;
      if (fields != 0 || element < 0 || element >= CHANNELS)
        $fatal(1, "FAIL density_engine_tb: unparsed line: %s", line);
      case (tag)
        "verdict": begin
          if (verdict_count[element] == 0) verdict_first[element] = verdict_list.size();
          verdict_list.push_back(a);
          verdict_count[element]++;
        end
        "scale": begin
          if (scale_count[element] == 0) scale_first[element] = scale_list.size();
          scale_list.push_back((a << 12) | b);
          scale_count[element]++;
        end
        "build": begin
          if (build_count[element] == 0) build_first[element] = build_list.size();
          build_list.push_back((a << 12) | b);
          build_count[element]++;
          if (finish_count[element] == 0) $fatal(1, "FAIL density_engine_tb: build before finish: %s", line);
          finish_build_end[finish_build_end.size() - 1] = build_count[element];
        end
        default: begin
          if (finish_count[element] == 0) finish_first[element] = finish_status.size();
          finish_status.push_back(a);
          finish_falling.push_back(b);
          finish_code.push_back(c);
          finish_low.push_back(d);
          finish_build_end.push_back(build_count[element]);
          finish_count[element]++;
        end
      endcase
    end
    $fclose(file);
  endfunction

  function automatic int tables_built(int channel);
    int built = 0;
    for (int n = 0; n < finish_count[channel]; n++)
      if (finish_status[finish_first[channel] + n] == 1) built++;
    return built;
  endfunction

  // Table RAMs of the eight channels, loaded with the uniform table as before a first
  // build. table_expected follows the model's builds, codes 0 to 198 only.
  logic [11:0] table_ram [CHANNELS][1024];
  logic [11:0] table_expected [CHANNELS][1024];

  function automatic logic [11:0] uniform_entry(int code);
    int value;
    if (code == 0) return 12'd0;
    value = ((2 * code - 1) * 1024 + NOMINAL_PERIOD / 2) / NOMINAL_PERIOD;
    return value > 4095 ? 12'hFFF : 12'(value);
  endfunction

  initial begin
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int address = 0; address < 1024; address++) begin
        if (address[7:0] < 192) table_ram[channel][address] = uniform_entry(address % 256);
        else if (address[7:0] == 200 && address[8] == 0) table_ram[channel][address] = 12'h008;
        else table_ram[channel][address] = 12'h000;
        table_expected[channel][address] = table_ram[channel][address];
      end
  end

  // Stream feeder. A word flagged for the gate waits until its channel collects, and
  // burst_active follows the burst flag, changed only between words. A word flagged for
  // a reset waits until the table and swap ports have been quiet for QUIET_CYCLES, then
  // the engine is reset with that word offered from the reset on.
  int     next_word = 0;
  int     gap = 0;
  int     gate_wait = 0;
  bit     feeding_done = 0;
  longint words_taken = 0;
  int     reset_left = 10;
  int     reset_index = -1;
  int     resets = 0;
  int     quiet = 0;
  longint released = 0;
  longint first_take = -1;

  always @(posedge clk) begin
    automatic int index = next_word;
    automatic int element;
    automatic bit burst;
    cycle <= cycle + 1;

    if (|(calibration_valid & calibration_ready)) begin
      if (!rst_n || cycle < released + INIT_CYCLES)
        error($sformatf("word %0d taken %0d cycles after the reset ended, inside the RAM initialization", index,
                        cycle - released));
      if (first_take < 0) first_take = cycle - released;
      if (trace != 0) $fdisplay(trace, "%0d word %0d %08x", cycle, stream_element[index], stream_word[index]);
      index = index + 1;
      words_taken <= words_taken + 1;
      if ($urandom_range(7) == 0) gap = $urandom_range(4, 1);
    end

    calibration_valid <= '0;
    for (int channel = 0; channel < CHANNELS; channel++)
      calibration_word[channel] <= 29'($urandom);

    if (reset_left > 0) begin
      reset_left <= reset_left - 1;
      rst_n <= reset_left == 1;
      if (reset_left == 1) begin
        released <= cycle + 1;
        first_take = -1;
      end
    end
    if (rst_n && cycle == released && reset_index >= 0 && calibration_valid == '0)
      error("no word offered in the first cycle after the reset");

    if (feeding_done) begin
      burst_active <= 0;
    end else if (index >= stream_element.size()) begin
      feeding_done <= 1;
    end else if ((stream_flags[index] & STREAM_RESET) != 0 && reset_index != index) begin
      quiet <= table_busy || table_request || swap_valid ? 0 : quiet + 1;
      if (quiet == QUIET_CYCLES) begin
        reset_index <= index;
        reset_left <= $urandom_range(16, 8);
        gap = 0;
        resets <= resets + 1;
        quiet <= 0;
      end
    end else if (gap > 0) begin
      gap = gap - 1;
    end else begin
      element = stream_element[index];
      burst = (stream_flags[index] & STREAM_BURST) != 0;
      if (burst != burst_active) begin
        burst_active <= burst;
        gap = BURST_SETTLE;
      end else if ((stream_flags[index] & STREAM_GATE) != 0 && !(gate_enable && gate_channel == 3'(element))) begin
        gate_wait <= gate_wait + 1;
        if (gate_wait == GATE_TIMEOUT) begin
          error($sformatf("channel %0d never became the gate channel (gate_channel %0d, gate_enable %0d)",
                          element, gate_channel, gate_enable));
          feeding_done <= 1;
        end
      end else begin
        gate_wait <= 0;
        calibration_valid[element] <= 1'b1;
        calibration_word[element] <= 29'(stream_word[index]);
      end
    end
    next_word <= index;
  end

  // No transfer is requested from the second cycle of a reset on
  bit reset_seen = 0;
  always @(posedge clk) begin
    reset_seen <= !rst_n;
    if (!rst_n && reset_seen && (table_request === 1'b1 || swap_valid === 1'b1))
      error($sformatf("table_request %0d or swap_valid %0d high in reset", table_request, swap_valid));
  end

  // Table port. Each access takes 4 to 12 cycles, as at shared_lookup's port.
  bit          table_busy = 0;
  int          table_wait = 0;
  logic [2:0]  held_channel;
  logic [9:0]  held_address;
  logic [11:0] held_data;
  longint      writes = 0;

  // Writes of a channel are an interleaving of its build and its scale writes. The
  // matching keeps every pair of positions that the writes so far allow.
  int state_channel[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
  int state_build[$] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int state_scale[$] = '{0, 0, 0, 0, 0, 0, 0, 0};

  function automatic void add_state(ref int channels[$], ref int builds[$], ref int scales[$], input int channel,
                                    input int i, input int j);
    for (int n = 0; n < channels.size(); n++)
      if (channels[n] == channel && builds[n] == i && scales[n] == j) return;
    channels.push_back(channel);
    builds.push_back(i);
    scales.push_back(j);
  endfunction

  function automatic string write_position(int channel);
    for (int n = 0; n < state_channel.size(); n++)
      if (state_channel[n] == channel)
        return $sformatf("build %0d of %0d, scale %0d of %0d", state_build[n], build_count[channel],
                         state_scale[n], scale_count[channel]);
    return "no position";
  endfunction

  function automatic void check_write(int channel, int address, int data);
    int word = (address << 12) | data;
    int next_channel[$], next_build[$], next_scale[$];
    bit matched = 0;
    for (int n = 0; n < state_channel.size(); n++) begin
      int i = state_build[n], j = state_scale[n];
      if (state_channel[n] != channel) begin
        next_channel.push_back(state_channel[n]);
        next_build.push_back(i);
        next_scale.push_back(j);
        continue;
      end
      if (i < build_count[channel] && build_list[build_first[channel] + i] == word) begin
        add_state(next_channel, next_build, next_scale, channel, i + 1, j);
        matched = 1;
      end
      if (j < scale_count[channel] && scale_list[scale_first[channel] + j] == word) begin
        add_state(next_channel, next_build, next_scale, channel, i, j + 1);
        matched = 1;
      end
    end
    if (!matched) begin
      error($sformatf("channel %0d write %03x <= %03x unexpected at %s", channel, address, data,
                      write_position(channel)));
      return;
    end
    state_channel = next_channel;
    state_build = next_build;
    state_scale = next_scale;
    if (address[7:0] <= 198) table_expected[channel][address] = 12'(data);
  endfunction

  function automatic bit builds_written(int channel, int end_position, bit scales_too);
    for (int n = 0; n < state_channel.size(); n++)
      if (state_channel[n] == channel && state_build[n] >= end_position
          && (!scales_too || state_scale[n] == scale_count[channel]))
        return 1;
    return 0;
  endfunction

  always @(posedge clk) begin
    table_done <= 0;
    if (!rst_n) begin
      table_busy <= 0;
    end else if (table_busy) begin
      if (table_request !== 1'b1 || table_channel != held_channel || table_address != held_address ||
          table_write_data != held_data)
        error($sformatf("table access to channel %0d address %03x dropped or changed before table_done",
                        held_channel, held_address));
      if (table_wait == 0) begin
        table_done <= 1;
        table_busy <= 0;
        table_ram[held_channel][held_address] <= held_data;
        writes <= writes + 1;
        if (trace != 0) $fdisplay(trace, "%0d write %0d %03x %03x", cycle, held_channel, held_address, held_data);
        if (int'(held_channel) >= used) error($sformatf("write to channel %0d, which has no stream", held_channel));
        else check_write(int'(held_channel), int'(held_address), int'(held_data));
      end else begin
        table_wait <= table_wait - 1;
      end
    end else if (rst_n && table_request === 1'b1 && !table_done) begin
      table_busy <= 1;
      table_wait <= $urandom_range(11, 3);
      held_channel <= table_channel;
      held_address <= table_address;
      held_data <= table_write_data;
    end
  end

  // Verdicts, finished histograms and bank swaps, each in the model's order per channel
  int judged_seen [CHANNELS];
  int finished_seen [CHANNELS];
  int swaps_seen [CHANNELS];
  int judgements = 0;
  int swaps = 0;
  int swap_delay = 0;

  // position in the finish list of the channel's n-th built table, or -1
  function automatic int built_finish(int channel, int n);
    for (int k = 0; k < finish_count[channel]; k++)
      if (finish_status[finish_first[channel] + k] == 1) begin
        if (n == 0) return k;
        n--;
      end
    return -1;
  endfunction

  always @(posedge clk) begin
    swap_ready <= 0;
    if (rst_n && swap_valid === 1'b1 && swap_ready) begin
      automatic int channel = int'(swap_channel);
      automatic int k = channel < used ? built_finish(channel, swaps_seen[channel]) : -1;
      swaps <= swaps + 1;
      if (trace != 0) $fdisplay(trace, "%0d swap %0d %0d", cycle, channel, swap_bank);
      if (k < 0)
        error($sformatf("swap %0d of channel %0d, whose histogram the model did not build", swaps_seen[channel],
                        channel));
      else if (finished_seen[channel] <= k)
        error($sformatf("swap of channel %0d before its histogram finished", channel));
      else if (!builds_written(channel, finish_build_end[finish_first[channel] + k], 0))
        error($sformatf("swap of channel %0d before its table is written (%s)", channel, write_position(channel)));
      else if (int'(swap_bank) != (build_list[build_first[channel] + finish_build_end[finish_first[channel] + k] - 1]
                                   >> 21))
        error($sformatf("swap of channel %0d to bank %0d, the model built the other", channel, swap_bank));
      if (swap_bank == active_bank[channel])
        error($sformatf("swap of channel %0d to its active bank %0d", channel, swap_bank));
      active_bank[channel] <= swap_bank;
      if (channel < CHANNELS) swaps_seen[channel]++;
      swap_delay <= $urandom_range(3);
    end else if (rst_n && swap_valid === 1'b1) begin
      if (swap_delay == 0) swap_ready <= 1;
      else swap_delay <= swap_delay - 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && judged === 1'b1) begin
      automatic int channel = int'(judged_channel);
      automatic int n = judged_seen[channel];
      judgements <= judgements + 1;
      if (trace != 0) $fdisplay(trace, "%0d verdict %0d %0d", cycle, channel, judged_verdict);
      if (channel >= used || n >= verdict_count[channel])
        error($sformatf("channel %0d judgement %0d (verdict %0d) beyond the model's %0d", channel, n,
                        judged_verdict, verdict_count[channel]));
      else if (int'(judged_verdict) != verdict_list[verdict_first[channel] + n])
        error($sformatf("channel %0d judgement %0d: verdict %0d, model %0d", channel, n, judged_verdict,
                        verdict_list[verdict_first[channel] + n]));
      judged_seen[channel] = n + 1;
    end
    if (rst_n && finished === 1'b1) begin
      automatic int channel = int'(finished_channel);
      automatic int n = finished_seen[channel];
      automatic int k = finish_first[channel] + n;
      if (trace != 0)
        $fdisplay(trace, "%0d finish %0d %0d %0d %0d %0d", cycle, channel, finished_status, finished_falling,
                  finished_code, finished_low_codes);
      if (channel >= used || n >= finish_count[channel])
        error($sformatf("channel %0d finished a histogram the model did not", channel));
      else if (int'(finished_status) != finish_status[k] || int'(finished_falling) != finish_falling[k]
               || int'(finished_code) != finish_code[k] || int'(finished_low_codes) != finish_low[k])
        error($sformatf("channel %0d histogram %0d finished with status %0d falling %0d code %0d low codes %0d, model %0d %0d %0d %0d",
                        channel, n, finished_status, finished_falling, finished_code, finished_low_codes,
                        finish_status[k], finish_falling[k], finish_code[k], finish_low[k]));
      if (channel < CHANNELS) finished_seen[channel] = n + 1;
    end
    if (rst_n && single_error === 1'b1) singles <= singles + 1;
    if (rst_n && ((single_error === 1'b1 && upsets == 0) || double_error === 1'b1))
      error($sformatf("RAM error pulse (single %0d, double %0d) after %0d upsets of %0d bits", single_error,
                      double_error, upsets, upset_bits));
  end

  // Upsets in the engine's RAM, one word at a time. A word stays upset until the engine
  // writes it, and is not upset again before, so that a single upset never becomes a
  // double one.
  always @(posedge clk) begin
    if (upset_every != 0 && rst_n && !feeding_done) begin
      if (upset_wait > 0) begin
        upset_wait <= upset_wait - 1;
      end else begin
        automatic int address = $urandom_range(511);
        automatic logic [35:0] mask = 36'd1 << $urandom_range(35);
        automatic bit latent = 0;
        for (int n = latent_address.size() - 1; n >= 0; n--)
          if (`ENGINE_WORD(latent_address[n]) != latent_value[n]) begin
            latent_address.delete(n);
            latent_value.delete(n);
          end else if (latent_address[n] == address) begin
            latent = 1;
          end
        if (upset_bits == 2) mask = mask | (mask == 36'd1 ? 36'd2 : mask >> 1);
        if (!latent) begin
          `ENGINE_WORD(address) = `ENGINE_WORD(address) ^ mask;
          latent_address.push_back(address);
          latent_value.push_back(`ENGINE_WORD(address));
          upsets <= upsets + 1;
        end
        upset_wait <= $urandom_range(2 * upset_every, 1);
      end
    end
  end

  function automatic bit complete();
    for (int channel = 0; channel < used; channel++)
      if (finished_seen[channel] != finish_count[channel] || judged_seen[channel] != verdict_count[channel]
          || !builds_written(channel, build_count[channel], 1) || swaps_seen[channel] != tables_built(channel))
        return 0;
    return 1;
  endfunction

  // Run and final checks
  initial begin
    string stream_path, expect_path, trace_path;
    int m_value, drain;
    if (!$value$plusargs("stream=%s", stream_path) || !$value$plusargs("expect=%s", expect_path))
      $fatal(1, "FAIL density_engine_tb: +stream= and +expect= are needed");
    if ($value$plusargs("trace=%s", trace_path)) trace = $fopen(trace_path, "w");
    read_stream(stream_path);
    read_expect(expect_path);
    if (stream_element.size() == 0 || expected_m < 0)
      $fatal(1, "FAIL density_engine_tb: empty case %s", stream_path);
    m_value = expected_m;
    void'($value$plusargs("m_log2=%d", m_value));
    void'($value$plusargs("upsets=%d", upset_every));
    void'($value$plusargs("upset_bits=%d", upset_bits));
    m_log2 = 5'(m_value);
    $display("density_engine_tb: %0d words for %0d channels, M = 2^%0d", stream_element.size(), used, m_value);

    drain = 0;
    while (cycle < CYCLE_LIMIT) begin
      @(posedge clk);
      if (feeding_done) drain++;
      if (drain > DRAIN_CYCLES) break;
      if (feeding_done && !table_busy && !table_request && !swap_valid && complete()) break;
    end
    if (cycle >= CYCLE_LIMIT) error($sformatf("stopped at %0d cycles", cycle));
    repeat (20) @(posedge clk);
    shown = 0;

    if (next_word < stream_element.size())
      error($sformatf("only %0d of %0d stream words taken", next_word, stream_element.size()));
    for (int channel = 0; channel < used; channel++) begin
      automatic int changed = 0;
      if (finished_seen[channel] != finish_count[channel])
        error($sformatf("channel %0d finished %0d histograms, model %0d", channel, finished_seen[channel],
                        finish_count[channel]));
      if (judged_seen[channel] != verdict_count[channel])
        error($sformatf("channel %0d judged %0d injections, model %0d", channel, judged_seen[channel],
                        verdict_count[channel]));
      if (!builds_written(channel, build_count[channel], 1))
        error($sformatf("channel %0d writes incomplete, %s", channel, write_position(channel)));
      if (swaps_seen[channel] != tables_built(channel))
        error($sformatf("channel %0d swapped %0d times, model built %0d tables", channel, swaps_seen[channel],
                        tables_built(channel)));

      // A refused histogram leaves every table word as it was, and only the scales move
      for (int address = 0; address < 1024; address++)
        if (address[7:0] <= 198 && table_ram[channel][address] != table_expected[channel][address]) changed++;
      if (changed != 0) error($sformatf("channel %0d holds %0d table words unlike the model's", channel, changed));
      if (int'(active_bank[channel]) != tables_built(channel) % 2)
        error($sformatf("channel %0d active bank %0d after %0d tables", channel, active_bank[channel],
                        tables_built(channel)));
    end

    for (int channel = 0; channel < used; channel++)
      $display("channel %0d: %0d judgements, %0d histograms (%0d built), %0d build and %0d scale writes, bank %0d",
               channel, judged_seen[channel], finished_seen[channel], tables_built(channel), build_count[channel],
               scale_count[channel], active_bank[channel]);
    $display("density_engine_tb: %0d words, %0d judgements, %0d table writes, %0d swaps, %0d cycles", words_taken,
             judgements, writes, swaps, cycle);
    if (upset_every != 0) begin
      $display("density_engine_tb: %0d upsets of %0d bits in the engine's RAM, %0d single_error pulses", upsets,
               upset_bits, singles);
      if (upsets == 0 || singles == 0) error("upsets planted but none read");
    end
    if (resets != 0)
      $display("density_engine_tb: %0d evt resets in the run, the last word offered there taken %0d cycles after it",
               resets, first_take);
    if (errors != 0) begin
      $display("FAIL density_engine_tb: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS density_engine_tb");
    $finish;
  end

endmodule
