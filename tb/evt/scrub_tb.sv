// Table scrubber of shared_lookup with planted upsets, hits and table traffic

`ifndef TABLE_WORD
`define TABLE_WORD(channel, address) dut.g_table[channel].table_ram[address]
`endif

module scrub_tb;

  import bergamot_pkg::*;

  localparam int CHANNELS    = 4;
  localparam int PERIOD      = 1024 * 64;
  localparam int MARGIN      = 2000;
  localparam int HIT_LATENCY = 12;
  localparam int SINGLES     = 6;
  localparam int DOUBLES     = 3;

  // Words planted for the directed collision on channel 2
  localparam int COLLIDE_CHANNEL = 2;

  localparam logic [1:0] KIND_WINDOW = 2'd0;
  localparam logic [1:0] KIND_HIT    = 2'd1;
  localparam logic [1:0] KIND_END    = 2'd3;

  logic                              clk = 1'b0;
  logic                              rst_n = 1'b0;
  logic [8:0]                        window_width = 9'd12;
  logic [CHANNELS-1:0]               entry_valid = '0;
  logic [CHANNELS-1:0][1:0]          entry_kind = '0;
  logic [CHANNELS-1:0]               entry_bank = '0;
  logic [CHANNELS-1:0][RAW_BITS-1:0] entry_word = '0;
  logic [CHANNELS-1:0]               entry_ready;
  logic [CHANNELS-1:0]               room = '1;
  logic                              write_valid;
  logic [1:0]                        write_channel;
  logic [1:0]                        write_kind;
  logic [53:0]                       write_word;
  logic [CHANNELS-1:0]               table_request = '0;
  logic [CHANNELS-1:0]               table_write = '0;
  logic [CHANNELS-1:0][9:0]          table_address = '0;
  logic [CHANNELS-1:0][11:0]         table_write_data = '0;
  logic [CHANNELS-1:0][11:0]         table_read_data;
  logic [CHANNELS-1:0][1:0]          table_error;
  logic [CHANNELS-1:0]               table_done;
  logic [CHANNELS-1:0]               single_error;
  logic [CHANNELS-1:0]               double_error;
  logic [CHANNELS-1:0]               building = '0;
  logic [CHANNELS-1:0]               building_bank = '0;

  shared_lookup #(.CHANNELS(CHANNELS)) dut (
    .clk, .rst_n, .window_width, .entry_valid, .entry_kind, .entry_bank, .entry_word, .entry_ready,
    .room, .write_valid, .write_channel, .write_kind, .write_word,
    .table_request, .table_write, .table_address, .table_write_data, .table_read_data, .table_error,
    .table_done, .building, .building_bank, .single_error, .double_error
  );

  always #5 clk = ~clk;

  int errors = 0;

  function automatic void fail(string check, string message);
    errors++;
    if (errors <= 30) $display("FAIL %s at %0t: %s", check, $time, message);
  endfunction

  // Table image and check bits
  localparam logic [7:0][127:0] MASKS = secded_pkg::check_masks(TABLE_BITS);
  localparam logic [127:0]      EVEN  = secded_pkg::even_mask(TABLE_BITS);

  function automatic logic [17:0] encoded(logic [11:0] data);
    logic [5:0] ecc;
    for (int j = 0; j < 5; j++) ecc[j] = ^(data & MASKS[j][11:0]);
    ecc[5] = ^(data & EVEN[11:0]);
    return {ecc, data};
  endfunction

  logic [11:0] image  [CHANNELS][1024];
  logic [17:0] upset  [CHANNELS][1024];
  bit          locked [CHANNELS][1024];

  function automatic logic [17:0] stored(int channel, int address);
    case (channel)
      0:       return `TABLE_WORD(0, address);
      1:       return `TABLE_WORD(1, address);
      2:       return `TABLE_WORD(2, address);
      default: return `TABLE_WORD(3, address);
    endcase
  endfunction

  task automatic store(int channel, int address, logic [17:0] word);
    case (channel)
      0:       `TABLE_WORD(0, address) = word;
      1:       `TABLE_WORD(1, address) = word;
      2:       `TABLE_WORD(2, address) = word;
      default: `TABLE_WORD(3, address) = word;
    endcase
  endtask

  // Words that no lookup reads: lead codes 201 to 255, trailing codes 192
  // to 254, code 0 and the coefficient codes of bank 1. Upsets go above
  // address 160, so no word is scrubbed twice before the check.
  function automatic bit unread(int address);
    logic [7:0] code = 8'(address);
    if (address < 160) return 1'b0;
    if (code == 8'd0) return 1'b1;
    if (address[8] == 1'b0) return code >= 8'd201 || (address[9] && code >= 8'd192 && code <= 8'd197);
    return code >= 8'd192 && code <= 8'd254;
  endfunction

  function automatic int free_unread();
    int address;
    do address = $urandom_range(160, 1023); while (!unread(address) || locked[0][address] ||
                                                   locked[1][address] || locked[2][address] || locked[3][address]);
    return address;
  endfunction

  int planted_single [CHANNELS];
  int planted_double [CHANNELS];
  int seen_single    [CHANNELS];
  int seen_double    [CHANNELS];
  int collide_address;

  task automatic load_tables;
    for (int c = 0; c < CHANNELS; c++) begin
      planted_single[c] = 0;
      planted_double[c] = 0;
      seen_single[c]    = 0;
      seen_double[c]    = 0;
      window_bank[c]    = 1'b0;
      for (int address = 0; address < 1024; address++) begin
        image[c][address]  = 12'($urandom);
        upset[c][address]  = '0;
        locked[c][address] = 1'b0;
      end
      for (int i = 0; i < 3; i++) begin
        int value = $urandom_range(0, 8000) - 4000;
        image[c][192 + 2 * i] = 12'(value);
        image[c][193 + 2 * i] = 12'(6'(value >>> 12));
      end
      for (int bank = 0; bank < 2; bank++) begin
        logic [15:0] scale = 16'($urandom_range(16'h7800, 16'h8800));
        image[c][512 * bank + 198] = 12'd1;
        image[c][512 * bank + 199] = scale[11:0];
        image[c][512 * bank + 200] = {8'($urandom), scale[15:12]};
      end
      for (int address = 0; address < 1024; address++) store(c, address, encoded(image[c][address]));
    end
  endtask

  // Single upsets in any bit and double upsets, each in its own word
  task automatic plant_upsets;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < SINGLES + DOUBLES; i++) begin
        int         address = free_unread();
        logic [17:0] mask;
        if (i < SINGLES) begin
          mask = 18'(1) << (i == 0 ? $urandom_range(12, 17) : $urandom_range(0, 17));
          planted_single[c]++;
        end else begin
          int low = $urandom_range(0, 16);
          mask = (18'(1) << low) | (18'(1) << $urandom_range(low + 1, 17));
          planted_double[c]++;
        end
        locked[c][address] = 1'b1;
        upset[c][address]  = mask;
        store(c, address, stored(c, address) ^ mask);
        if (c == COLLIDE_CHANNEL && i == 1) collide_address = address;
      end
    end
  endtask

  // Entries and words
  typedef struct packed {
    logic [1:0]  kind;
    logic [53:0] word;
    int          cycle;
  } expected_t;

  expected_t expected [CHANNELS][$];
  logic      window_bank [CHANNELS];
  int        cycle = 0;
  int        hits_kept = 0;
  int        hits_cut = 0;
  int        words_checked = 0;

  function automatic int constant(int channel, int address, int high_bits);
    logic signed [17:0] wide = {image[channel][address + 1][5:0], image[channel][address]};
    if (high_bits == 4) return int'({image[channel][address + 1][3:0], image[channel][address]});
    return int'(wide);
  endfunction

  function automatic void take_entry(int c);
    expected_t e;
    logic [RAW_BITS-1:0] word = entry_word[c];
    e.kind  = entry_kind[c];
    e.word  = '0;
    e.cycle = cycle;
    if (entry_kind[c] == KIND_WINDOW) begin
      window_bank[c] = entry_bank[c];
      return;
    end
    if (entry_kind[c] == KIND_HIT) begin
      lookup_reference::result_t r;
      int b = window_bank[c];
      r = lookup_reference::hit(int'(word[28:18]), int'(word[1:0]), int'(word[17:10]), int'(word[9:2]),
                                int'(image[c][{b[0], 1'b0, word[17:10]}]), int'(image[c][{b[0], 1'b1, word[9:2]}]),
                                constant(c, 512 * b + 199, 4), constant(c, 192, 18), constant(c, 194, 18),
                                constant(c, 196, 18), 0, int'(window_width), 1'b0);
      if (!r.keep) begin
        hits_cut++;
        return;
      end
      hits_kept++;
      e.word = r.word;
    end
    expected[c].push_back(e);
  endfunction

  // Monitor, sampled at the falling edge
  bit counting = 1'b0;

  always @(negedge clk) begin
    cycle++;
    if (rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (entry_valid[c] && entry_ready[c]) take_entry(c);
        if (counting && single_error[c]) seen_single[c]++;
        if (counting && double_error[c]) seen_double[c]++;
      end
      if (write_valid) begin
        int        c;
        expected_t e;
        c = int'(write_channel);
        if (expected[c].size() == 0) fail("word", $sformatf("channel %0d wrote with nothing expected", c));
        else begin
          e = expected[c].pop_front();
          words_checked++;
          if (write_kind !== e.kind || write_word !== e.word)
            fail("word", $sformatf("channel %0d kind %0d word %h, expected kind %0d word %h", c, write_kind,
                                   write_word, e.kind, e.word));
          if (e.kind == KIND_HIT && cycle - e.cycle != HIT_LATENCY)
            fail("latency", $sformatf("channel %0d hit written %0d cycles after it was taken", c, cycle - e.cycle));
        end
      end
    end
  end

  // Entry drivers, a window with up to 8 hits at a time, with gaps
  bit                  run_traffic = 1'b0;
  logic [CHANNELS-1:0] driver_busy = '0;

  task automatic offer(int c, logic [1:0] kind, logic bank, logic [RAW_BITS-1:0] word);
    entry_valid[c] = 1'b1;
    entry_kind[c]  = kind;
    entry_bank[c]  = bank;
    entry_word[c]  = word;
    do @(negedge clk); while (!entry_ready[c]);
    @(posedge clk);
    #1;
    entry_valid[c] = 1'b0;
    entry_word[c]  = RAW_BITS'($urandom);
  endtask

  task automatic driver(int c);
    forever begin
      logic bank = 1'($urandom);
      while (!run_traffic) @(posedge clk);
      driver_busy[c] = 1'b1;
      repeat ($urandom_range(0, 60)) @(posedge clk);
      #1;
      offer(c, KIND_WINDOW, bank, '0);
      repeat ($urandom_range(0, 8)) begin
        logic [7:0] trail = $urandom_range(0, 4) == 0 ? CODE_NO_TRAIL : 8'($urandom_range(1, 191));
        if ($urandom_range(0, 2) == 0) @(posedge clk);
        #1;
        offer(c, KIND_HIT, bank, {11'($urandom_range(0, 16) - 2), 8'($urandom_range(1, 191)), trail, 2'($urandom)});
      end
      offer(c, KIND_END, bank, '0);
      driver_busy[c] = 1'b0;
      @(posedge clk);
    end
  endtask

  // Table port
  logic [CHANNELS-1:0] port_lock = '0;
  int                  table_accesses = 0;

  task automatic access(int c, logic write, int address, logic [11:0] data,
                        output logic [11:0] read_data, output logic [1:0] error);
    while (port_lock[c]) begin
      @(posedge clk);
      #1;
    end
    port_lock[c] = 1'b1;
    table_request[c]    = 1'b1;
    table_write[c]      = write;
    table_address[c]    = 10'(address);
    table_write_data[c] = data;
    do @(negedge clk); while (!table_done[c]);
    read_data = table_read_data[c];
    error     = table_error[c];
    @(posedge clk);
    #1;
    table_request[c] = 1'b0;
    port_lock[c]     = 1'b0;
    table_accesses++;
  endtask

  // Reads of clean words anywhere and writes of clean unread words
  task automatic table_traffic(int c);
    forever begin
      int          address;
      logic [11:0] data;
      logic [1:0]  error;
      while (!run_traffic) @(posedge clk);
      repeat ($urandom_range(0, 40)) @(posedge clk);
      #1;
      if ($urandom_range(0, 1) == 0) begin
        do address = $urandom_range(0, 1023); while (upset[c][address] != '0);
        access(c, 1'b0, address, 'x, data, error);
        if (data !== image[c][address] || error !== 2'b00)
          fail("table", $sformatf("channel %0d read %03h gave %03h error %b, expected %03h", c, address, data,
                                  error, image[c][address]));
      end else begin
        address = free_unread();
        data    = 12'($urandom);
        image[c][address] = data;
        access(c, 1'b1, address, data, data, error);
      end
    end
  endtask

  // A register write requested in the cycle of the scrub read of a word with
  // a single upset, when the port is free in the next cycle, must wait for
  // the write-back and then win. It returns the word as the scrubber left it.
  int collide_cycles = -1;

  task automatic collide;
    logic [11:0] old_data = image[COLLIDE_CHANNEL][collide_address];
    logic [11:0] new_data = ~old_data;
    int          start;

    // The port of the channel is kept from the traffic until the scrub read
    while (port_lock[COLLIDE_CHANNEL]) @(posedge clk);
    port_lock[COLLIDE_CHANNEL] = 1'b1;
    do @(negedge clk);
    while (!(dut.scrub_schedule && int'(dut.scrub_channel) == COLLIDE_CHANNEL &&
             int'(dut.scrub_address) == collide_address));
    @(posedge clk);
    #1;
    start = cycle;
    image[COLLIDE_CHANNEL][collide_address] = new_data;
    table_request[COLLIDE_CHANNEL]    = 1'b1;
    table_write[COLLIDE_CHANNEL]      = 1'b1;
    table_address[COLLIDE_CHANNEL]    = 10'(collide_address);
    table_write_data[COLLIDE_CHANNEL] = new_data;
    do @(negedge clk); while (!table_done[COLLIDE_CHANNEL]);
    collide_cycles = cycle - start;
    if (table_read_data[COLLIDE_CHANNEL] !== old_data || table_error[COLLIDE_CHANNEL] !== 2'b00)
      fail("collision", $sformatf("write to the scrubbed word returned %03h error %b, expected %03h error 00",
                                  table_read_data[COLLIDE_CHANNEL], table_error[COLLIDE_CHANNEL], old_data));
    @(posedge clk);
    #1;
    table_request[COLLIDE_CHANNEL] = 1'b0;
    port_lock[COLLIDE_CHANNEL]     = 1'b0;
  endtask

  // Bank 1 of channel 1 is flagged as being built for one scrub period. A
  // single upset there must stay, one in bank 0 must be corrected, and no
  // scrub read may reach the flagged bank. Once the flag drops the next
  // period corrects the word.
  localparam int BUILD_CHANNEL = 1;

  int flagged_reads = 0;

  always @(negedge clk)
    if (building[BUILD_CHANNEL] && dut.scrub_schedule && int'(dut.scrub_channel) == BUILD_CHANNEL &&
        dut.scrub_address[9] == building_bank[BUILD_CHANNEL])
      flagged_reads++;

  function automatic int unread_in_bank(int bank);
    int address;
    do address = free_unread(); while (address / 512 != bank);
    return address;
  endfunction

  task automatic check_building;
    int          shadow_address = unread_in_bank(1);
    int          active_address = unread_in_bank(0);
    logic [17:0] shadow_word;
    int          start;

    store(BUILD_CHANNEL, shadow_address, encoded(image[BUILD_CHANNEL][shadow_address]) ^ 18'h00004);
    store(BUILD_CHANNEL, active_address, encoded(image[BUILD_CHANNEL][active_address]) ^ 18'h00100);
    shadow_word = stored(BUILD_CHANNEL, shadow_address);
    building[BUILD_CHANNEL]      = 1'b1;
    building_bank[BUILD_CHANNEL] = 1'b1;
    start = cycle;
    while (cycle - start < PERIOD + MARGIN) @(negedge clk);
    if (flagged_reads != 0)
      fail("building", $sformatf("%0d scrub reads in the bank being built", flagged_reads));
    if (stored(BUILD_CHANNEL, shadow_address) !== shadow_word)
      fail("building", $sformatf("word %03h of the bank being built was rewritten", shadow_address));
    if (stored(BUILD_CHANNEL, active_address) !== encoded(image[BUILD_CHANNEL][active_address]))
      fail("building", $sformatf("word %03h of the other bank was not corrected", active_address));

    building[BUILD_CHANNEL] = 1'b0;
    start = cycle;
    while (cycle - start < PERIOD + MARGIN) @(negedge clk);
    if (stored(BUILD_CHANNEL, shadow_address) !== encoded(image[BUILD_CHANNEL][shadow_address]))
      fail("building", $sformatf("word %03h not corrected after the flag dropped", shadow_address));
    $display("scrub_tb: bank being built left alone for a period, %0d reads there", flagged_reads);
  endtask

  initial begin
    #1;
    for (int c = 0; c < CHANNELS; c++) begin
      fork
        automatic int channel = c;
        driver(channel);
        table_traffic(channel);
      join_none
    end
  end

  initial begin
    #200ms;
    fail("timeout", "simulation did not finish");
    $display("FAIL scrub_tb");
    $fatal(1);
  end

  initial begin
    int start;
    load_tables();
    plant_upsets();
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    counting = 1'b1;
    start = cycle;
    run_traffic = 1'b1;
    fork
      collide();
    join_none

    // One scrub period from the release, plus a margin for the port waits
    while (cycle - start < PERIOD + MARGIN) @(negedge clk);
    run_traffic = 1'b0;
    while (port_lock != '0 || driver_busy != '0) @(negedge clk);
    repeat (40) @(negedge clk);
    counting = 1'b0;

    for (int c = 0; c < CHANNELS; c++) begin
      if (expected[c].size() != 0) fail("word", $sformatf("channel %0d: %0d words missing", c, expected[c].size()));
      if (seen_single[c] != planted_single[c] || seen_double[c] != planted_double[c])
        fail("count", $sformatf("channel %0d counted %0d single and %0d double errors, planted %0d and %0d", c,
                                seen_single[c], seen_double[c], planted_single[c], planted_double[c]));
      for (int address = 0; address < 1024; address++) begin
        logic [17:0] want;
        want = encoded(image[c][address]);
        if ($countones(upset[c][address]) == 2) want ^= upset[c][address];
        if (stored(c, address) !== want)
          fail("ram", $sformatf("channel %0d word %03h holds %05h, expected %05h (upset %05h)", c, address,
                                stored(c, address), want, upset[c][address]));
      end
    end
    if (collide_cycles < 0) fail("collision", "the scrubbed word was never written");
    if (hits_kept < 1000 || table_accesses < 1000) fail("coverage", "too little traffic");

    check_building();

    $display("scrub_tb: %0d single and %0d double upsets planted, %0d words checked, %0d hits kept, %0d cut",
             SINGLES * CHANNELS, DOUBLES * CHANNELS, words_checked, hits_kept, hits_cut);
    $display("scrub_tb: %0d table accesses, write to the scrubbed word done after %0d cycles, %0d errors",
             table_accesses, collide_cycles, errors);
    if (errors != 0) begin
      $display("FAIL scrub_tb");
      $fatal(1);
    end
    $display("PASS scrub_tb");
    $finish;
  end

endmodule
