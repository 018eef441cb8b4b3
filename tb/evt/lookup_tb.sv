// Lookup and walk correction of one channel of a shared lookup against
// hand-computed and reference values, with the other channels as load
module lookup_tb;

  import lookup_reference::*;

  localparam int CHANNELS = 4;
  localparam int CH       = 2;

  logic                      clk = 0;
  logic                      rst_n = 0;
  logic [1:0][15:0]          period_scale = {2{16'h8000}};
  logic [8:0]                window_width = 9'd12;
  logic [CHANNELS-1:0]       entry_valid = '0;
  logic [CHANNELS-1:0][1:0]  entry_kind = '0;
  logic [CHANNELS-1:0]       entry_bank = '0;
  logic [CHANNELS-1:0][28:0] entry_word = '0;
  logic [CHANNELS-1:0]       entry_ready;
  logic [CHANNELS-1:0]       room = '1;
  logic                      write_valid;
  logic [1:0]                write_channel;
  logic [1:0]                write_kind;
  logic [53:0]               write_word;
  logic [CHANNELS-1:0]       table_request = '0;
  logic [CHANNELS-1:0]       table_write = '0;
  logic [CHANNELS-1:0][9:0]  table_address = '0;
  logic [CHANNELS-1:0][11:0] table_write_data = '0;
  logic [CHANNELS-1:0][11:0] table_read_data;
  logic [CHANNELS-1:0][1:0]  table_error;
  logic [CHANNELS-1:0]       table_done;
  logic [CHANNELS-1:0]       building      = '0;
  logic [CHANNELS-1:0]       building_bank = '0;
  logic [CHANNELS-1:0]       single_error;
  logic [CHANNELS-1:0]       double_error;

  shared_lookup #(.CHANNELS(CHANNELS)) dut (.*);

  // Error pulses of the lookup reads
  int single_errors [CHANNELS];
  int double_errors [CHANNELS];

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      single_errors[c] = 0;
      double_errors[c] = 0;
    end
  end

  always @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (single_error[c]) single_errors[c]++;
      if (double_error[c]) double_errors[c]++;
    end
  end

  always #5 clk = ~clk;

  int errors = 0;
  int compared = 0;
  int cut = 0;

  task automatic fail(string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // Table image kept by the testbench
  logic [11:0] image [1024];

  // The request is held until table_done. Handshakes are sampled at the
  // falling edge, clear of the rising edge that moves them.
  task automatic table_access(bit write, int address, logic [11:0] data);
    @(posedge clk);
    #1;
    table_request[CH]    = 1'b1;
    table_write[CH]      = write;
    table_address[CH]    = 10'(address);
    table_write_data[CH] = data;
    do @(negedge clk); while (!table_done[CH]);
    @(posedge clk);
    #1;
    table_request[CH] = 1'b0;
    if (write) image[address] = data;
    else if (table_read_data[CH] !== image[address] || table_error[CH] != 0)
      fail($sformatf("table read %03h gave %03h/%0d, expected %03h", address, table_read_data[CH],
                     table_error[CH], image[address]));
  endtask

  // S[b] in codes 199 and 200, with junk in the bits above S[15:12]
  task automatic set_scale(bit bank, logic [15:0] value);
    table_access(1, {bank, 9'd199}, value[11:0]);
    table_access(1, {bank, 9'd200}, {8'($urandom), value[15:12]});
    period_scale[bank] = value;
  endtask

  // Entries are held until taken
  task automatic send_entry(logic [1:0] kind, bit bank, logic [28:0] word);
    @(posedge clk);
    #1;
    entry_valid[CH] = 1'b1;
    entry_kind[CH]  = kind;
    entry_bank[CH]  = bank;
    entry_word[CH]  = word;
    do @(negedge clk); while (!entry_ready[CH]);
    @(posedge clk);
    #1;
    entry_valid[CH] = 1'b0;
  endtask

  task automatic set_constants(int a, int b, int c, bit calibrated0, bit calibrated1);
    table_access(1, 192, 12'(a));
    table_access(1, 193, 12'(6'(a >> 12)));
    table_access(1, 194, 12'(b));
    table_access(1, 195, 12'(6'(b >> 12)));
    table_access(1, 196, 12'(c));
    table_access(1, 197, 12'(6'(c >> 12)));
    table_access(1, 198, 12'(calibrated0));
    table_access(1, 512 + 198, 12'(calibrated1));
  endtask

  // Expected results in order
  typedef struct {
    logic [1:0]  kind;
    bit          keep;
    logic [53:0] word;
  } expect_t;

  expect_t expected [$];

  // Sends exactly one hit. The entry is held until the lookup takes it.
  task automatic send_hit(bit bank, int sample, int tot_coarse, int lead, int trail,
                          int a, int b, int c, int window_start, bit not_calibrated,
                          bit check_hand = 0, logic [53:0] hand_word = '0,
                          bit hand_keep = 1);
    result_t r;
    expect_t e;
    r = hit(sample, tot_coarse, lead, trail, image[{bank, 1'b0, 8'(lead)}],
            image[{bank, 1'b1, 8'(trail)}], period_scale[bank], a, b, c, window_start, window_width,
            not_calibrated);
    if (check_hand && (r.keep != hand_keep || (hand_keep && r.word !== hand_word)))
      fail($sformatf("reference %h/%0d disagrees with hand value %h/%0d", r.word, r.keep,
                     hand_word, hand_keep));
    e.kind = 2'd1;
    e.keep = r.keep;
    e.word = r.word;
    if (r.keep) expected.push_back(e);
    else cut++;
    send_entry(2'd1, bank, {11'(sample - window_start), 8'(lead), 8'(trail), 2'(tot_coarse)});
  endtask

  task automatic send_window(bit bank, int window_start);
    send_entry(2'd0, bank, '0);
  endtask

  task automatic send_marker(logic [1:0] kind, logic [1:0] flags, bit not_calibrated);
    expect_t e;
    e.kind = kind;
    e.keep = 1;
    e.word = kind == 2'd2 ? {flags, not_calibrated, 51'd0} : '0;
    expected.push_back(e);
    send_entry(kind, 1'b0, 29'(flags));
  endtask

  // Result checker on the output buffer's write port, with the channel's
  // segment full now and then
  always @(posedge clk) begin
    if (write_valid && write_channel == 2'(CH)) begin
      if (expected.size() == 0) fail("result with nothing expected");
      else begin
        expect_t e;
        e = expected.pop_front();
        compared++;
        if (write_kind != e.kind || write_word !== e.word)
          fail($sformatf("result %0d/%h expected %0d/%h", write_kind, write_word, e.kind, e.word));
      end
    end
    room[CH] <= $urandom_range(0, 3) != 0;
  end

  // Load on the other channels: windows and end markers, whose end words must
  // be zero, and table reads of their untouched power-up contents
  bit load_on = 0;
  int load_entries = 0;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_load
    if (c != CH) begin : g_other
      always @(posedge clk) begin
        if (entry_valid[c] && entry_ready[c]) begin
          entry_valid[c] <= 1'b0;
          load_entries++;
        end else if (!entry_valid[c] && load_on && $urandom_range(0, 15) == 0) begin
          entry_valid[c] <= 1'b1;
          entry_kind[c]  <= $urandom_range(0, 1) == 0 ? 2'd0 : 2'd3;
          entry_bank[c]  <= 1'($urandom);
          entry_word[c]  <= '0;
        end
        if (write_valid && write_channel == 2'(c) && (write_kind != 2'd3 || write_word != '0))
          fail($sformatf("channel %0d gave %0d/%h", c, write_kind, write_word));
        room[c] <= $urandom_range(0, 1) != 0;

        if (table_done[c]) begin
          table_request[c] <= 1'b0;
          if (table_read_data[c] !== (table_address[c][8:0] == 9'd200 ? 12'h008 : 12'h000) ||
              table_error[c] != 0)
            fail($sformatf("channel %0d read %03h gave %03h/%0d", c, table_address[c],
                           table_read_data[c], table_error[c]));
        end else if (!table_request[c] && load_on && $urandom_range(0, 7) == 0) begin
          table_request[c] <= 1'b1;
          table_write[c]   <= 1'b0;
          table_address[c] <= 10'($urandom_range(0, 1023));
        end
      end
    end
  end

  task automatic drain;
    repeat (40) @(posedge clk);
    if (expected.size() != 0) fail($sformatf("%0d results missing", expected.size()));
  endtask

  initial begin
    int a, b, c;
    for (int i = 0; i < 1024; i++) image[i] = '0;
    image[{1'b0, 9'd200}] = 12'h008;
    image[{1'b1, 9'd200}] = 12'h008;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Power-up contents: S = 0x8000 in both banks, zero elsewhere
    for (int i = 0; i < 1024; i++) table_access(0, i, 'x);
    load_on = 1;

    // Hand-computed hits
    table_access(1, {1'b0, 1'b0, 8'd100}, 12'd1300);
    table_access(1, {1'b0, 1'b1, 8'd50}, 12'd650);
    table_access(1, {1'b1, 1'b0, 8'd20}, 12'd260);
    table_access(1, {1'b0, 1'b0, 8'd150}, 12'd1950);
    table_access(1, {1'b0, 1'b1, 8'd20}, 12'd260);
    set_constants(-2000, 3000, -5000, 1, 0);
    send_window(1'b0, 100);

    // t_lead = 105*2048 - 1300 = 213740, tot = 2698, walk = -2000 + 123 - 9,
    // t_rel = 213740 + 1886 - 204800 = 10826
    send_hit(0, 105, 1, 100, 50, -2000, 3000, -5000, 100, 0, 1,
             {1'b0, 1'b0, 20'd10826, 16'd2698, 8'd100, 8'd50}, 1);

    // S = 0x8400 scales the fine times to 1340 and 670: tot 2718, walk -1885, t_rel 10785
    send_marker(2'd3, 2'b00, 0);
    set_scale(0, 16'h8400);
    send_window(1'b0, 100);
    send_hit(0, 105, 1, 100, 50, -2000, 3000, -5000, 100, 0, 1,
             {1'b0, 1'b0, 20'd10785, 16'd2718, 8'd100, 8'd50}, 1);

    // t_lead before the window start by 1950 u: cut
    send_marker(2'd3, 2'b00, 0);
    set_scale(0, 16'h8000);
    send_window(1'b0, 100);
    send_hit(0, 100, 0, 150, 20, -2000, 3000, -5000, 100, 0, 1, '0, 0);
    send_marker(2'd2, 2'b10, 0);
    send_marker(2'd3, 2'b00, 0);
    drain();

    // Window across the wrap of the 11-bit count, bank 1 uncalibrated, no trailing edge.
    // tot reads 16383 but no walk is taken off, t_lead = 2047*2048 - 251,
    // t_rel = 4192005 - 2040*2048 = 14085
    set_constants(1500, -70000, 90000, 1, 0);
    set_scale(0, 16'h9000);
    set_scale(1, 16'h7C00);
    send_window(1'b1, 2040);
    send_hit(1, 2047, 2, 20, 255, 1500, -70000, 90000, 2040, 1, 1,
             {1'b1, 1'b1, 20'd14085, 16'd16383, 8'd20, 8'd255}, 1);
    send_marker(2'd2, 2'b01, 1);
    drain();

    // No trailing edge at both ends of the window with the model's fitted walk,
    // which at tot 16383 is -6327 u and would cut the first hit and keep the
    // second. t_lead = 112*2048 - 251 gives t_rel 24325 in the last cycle, and
    // 98*2048 - 251 gives -4347.
    set_constants(1005, -36963, 30559, 1, 1);
    send_window(1'b1, 100);
    send_hit(1, 112, 3, 20, 255, 1005, -36963, 30559, 100, 0, 1,
             {1'b0, 1'b1, 20'd24325, 16'd16383, 8'd20, 8'd255}, 1);
    send_hit(1, 98, 3, 20, 255, 1005, -36963, 30559, 100, 0, 1, '0, 0);
    send_marker(2'd3, 2'b00, 0);
    drain();

    // Random tables, coefficients, scales and hits
    for (int i = 0; i < 1024; i++)
      if (i[7:0] < 192 || i[7:0] > 198) table_access(1, i, 12'($urandom_range(0, 4095)));
    for (int i = 0; i < 1024; i += 97) table_access(0, i, 'x);

    for (int window = 0; window < 200; window++) begin
      bit bank = 1'($urandom);
      int start = $urandom_range(0, 2047);
      a = $urandom_range(0, 8191) - 4096;
      b = $urandom_range(0, 262143) - 131072;
      c = $urandom_range(0, 262143) - 131072;
      if (window % 4 == 0) set_constants(a, b, c, 1'($urandom), 1'($urandom));
      else begin
        a = signed'(18'({image[193][5:0], image[192]}));
        b = signed'(18'({image[195][5:0], image[194]}));
        c = signed'(18'({image[197][5:0], image[196]}));
      end
      set_scale(0, 16'($urandom_range(16'h7000, 16'h9000)));
      set_scale(1, 16'($urandom_range(16'h7000, 16'h9000)));
      window_width = 9'($urandom_range(1, 40));
      send_window(bank, start);
      repeat ($urandom_range(0, 12)) begin
        int lead = $urandom_range(1, 191);
        int trail = $urandom_range(0, 4) == 0 ? 255 : $urandom_range(1, 191);
        send_hit(bank, 11'(start + $urandom_range(0, window_width + 8) - 4), $urandom_range(0, 3),
                 lead, trail, a, b, c, start, !image[{bank, 9'd198}][0]);
      end
      send_marker(2'd3, 2'b00, 0);
      drain();
    end

    // Double error in a leading entry: hit flagged not calibrated and counted
    set_constants(0, 0, 0, 1, 1);
    table_access(1, {1'b0, 1'b0, 8'd40}, 12'd100);
    dut.g_table[CH].table_ram[{1'b0, 1'b0, 8'd40}] = dut.g_table[CH].table_ram[{1'b0, 1'b0, 8'd40}] ^ 18'h00003;
    dut.g_table[CH].table_ram[{1'b0, 1'b1, 8'd41}] = dut.g_table[CH].table_ram[{1'b0, 1'b1, 8'd41}] ^ 18'h00100;
    // A double error leaves the stored bits as they are, only flagged
    image[{1'b0, 1'b0, 8'd40}] = 12'd103;
    window_width = 9'd12;
    send_window(1'b0, 10);
    send_hit(0, 12, 1, 40, 41, 0, 0, 0, 10, 1);
    drain();
    if (double_errors[CH] != 1) fail($sformatf("double errors %0d, expected 1", double_errors[CH]));
    if (single_errors[CH] != 1) fail($sformatf("single errors %0d, expected 1", single_errors[CH]));
    for (int other = 0; other < CHANNELS; other++)
      if (other != CH && (single_errors[other] != 0 || double_errors[other] != 0))
        fail($sformatf("channel %0d counted errors", other));
    if (load_entries == 0) fail("no load on the other channels");

    $display("lookup_tb: %0d results compared, %0d cut, %0d load entries, %0d errors", compared,
             cut, load_entries, errors);
    if (errors != 0) begin
      $display("FAIL lookup_tb");
      $fatal(1);
    end
    $display("PASS lookup_tb");
    $finish;
  end

endmodule
