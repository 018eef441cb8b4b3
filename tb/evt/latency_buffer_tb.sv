// Latency buffer across free-running clocks, with each side reset alone and
// upsets planted in the stored words
module latency_buffer_tb;

  localparam int WORDS = 30000;

  logic        clk_tdc = 0;
  logic        clk_evt = 0;
  logic        rst_tdc_n = 0;
  logic        rst_evt_n = 0;
  logic        raw_valid;
  logic [28:0] raw_word;
  logic        raw_ready;
  logic        write_in_reset;
  logic        read_reset;
  logic        read_enable;
  logic [8:0]  read_address;
  logic        read_valid;
  logic [28:0] read_data;
  logic        read_error;
  logic [9:0]  write_pointer;
  logic [9:0]  free_pointer;
  logic        free_advance;
  logic        single_error;
  logic        double_error;

  latency_buffer dut (.*);

  // Clocks drift against each other, evt half periods in ps
  initial forever #4.167 clk_tdc = ~clk_tdc;

  initial forever begin
    #(1ps * $urandom_range(5545, 5567));
    clk_evt = ~clk_evt;
  end

  int errors = 0;
  int written = 0;
  int checked = 0;
  int first_after_reset = 0;
  int full_cycles = 0;
  int full_writes = 0;
  int most_held = 0;

  // Scoreboard of accepted words, cleared when a reset empties the unit
  logic [28:0] expected [$];

  task automatic fail(string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // Write side: valid most of the time, value counts up
  logic [28:0] next_value = 29'h1;
  logic        write_armed;
  logic        watch_write;

  always @(posedge clk_tdc) begin
    if (raw_valid && raw_ready) begin
      expected.push_back(raw_word);
      written++;
      if (watch_write) begin
        first_after_reset++;
        watch_write <= 1'b0;
      end
      next_value <= next_value + 1;
      raw_word   <= next_value + 1;
    end
    // raw_ready is a flop set from the pointers of the cycle before. Every write
    // must still find a free entry behind the read side's own free pointer.
    if (raw_valid && raw_ready) begin
      int held;
      held = int'(10'(dut.write_binary - dut.free_binary));
      if (held > most_held) most_held = held;
      if (held >= 512) begin
        fail($sformatf("word written into a full buffer, write %0d free %0d", dut.write_binary,
                       dut.free_binary));
        full_writes++;
      end
    end
    if (!rst_tdc_n || !rst_evt_n) begin
      if (raw_ready) fail("raw_ready while a side is in reset");
      if (!write_in_reset) fail("write side not shown in reset while a side is in reset");
    end else if (!raw_ready && dut.write_rst_n) begin
      full_cycles++;
    end
    raw_valid <= write_armed && ($urandom_range(0, 3) != 0);
  end

  // Read side: read the oldest entry, check it, free it. Before some reads
  // one or two bits of the stored word are flipped, over all 36 positions,
  // and the word must come back with the matching error pulse.
  typedef enum {READ_IDLE, READ_WAIT} read_state_t;
  read_state_t read_state;
  logic        watch_read;
  int          upset_bits;
  int          singles_planted = 0;
  int          doubles_planted = 0;
  int          single_pulses = 0;
  int          double_pulses = 0;
  longint      evt_cycle = 0;
  longint      read_issued;

  // The bench drives read_enable and samples read_valid at the same edge, so
  // the DUT's three cycles of read latency show here as four.
  always @(posedge clk_evt) begin
    evt_cycle++;
    read_enable  <= 1'b0;
    free_advance <= 1'b0;
    if (single_error) single_pulses++;
    if (double_error) double_pulses++;
    if ((single_error || double_error) && !read_valid)
      fail($sformatf("error pulse single %b double %b without read_valid", single_error, double_error));
    if (read_reset) begin
      read_state <= READ_IDLE;
      if (write_pointer != free_pointer) fail("read side shows words in reset");
    end else begin
      case (read_state)
        READ_IDLE: if (write_pointer != free_pointer && !free_advance && $urandom_range(0, 4) != 0) begin
          int first;
          int second;
          upset_bits = $urandom_range(0, 7) == 0 ? $urandom_range(1, 2) : 0;
          first      = $urandom_range(0, 35);
          second     = (first + $urandom_range(1, 35)) % 36;
          if (upset_bits >= 1) dut.ram.memory[free_pointer[8:0]][first] ^= 1'b1;
          if (upset_bits == 2) dut.ram.memory[free_pointer[8:0]][second] ^= 1'b1;
          read_enable  <= 1'b1;
          read_address <= free_pointer[8:0];
          read_issued  = evt_cycle;
          read_state   <= READ_WAIT;
        end
        READ_WAIT: if (read_valid) begin
          if (evt_cycle - read_issued != 4)
            fail($sformatf("read_valid %0d cycles after read_enable", evt_cycle - read_issued - 1));
          if (expected.size() == 0) fail("read with empty scoreboard");
          else begin
            if (upset_bits < 2 && read_data !== expected[0])
              fail($sformatf("read %h expected %h with %0d upsets", read_data, expected[0], upset_bits));
            if (read_error !== (upset_bits == 2))
              fail($sformatf("read_error %b with %0d upsets", read_error, upset_bits));
            if (single_error !== (upset_bits == 1) || double_error !== (upset_bits == 2))
              fail($sformatf("single_error %b double_error %b with %0d upsets", single_error, double_error, upset_bits));
            void'(expected.pop_front());
            checked++;
            if (watch_read) watch_read <= 1'b0;
          end
          if (upset_bits == 1) singles_planted++;
          if (upset_bits == 2) doubles_planted++;
          free_advance <= 1'b1;
          read_state   <= READ_IDLE;
        end
      endcase
    end
  end

  // Reset of one side in mid-traffic. The scoreboard is cleared at the
  // assertion because both pointers clear at once. The writer keeps raw_valid
  // up across the release, so the first cycle with raw_ready must take a word.
  task automatic reset_side(bit tdc_side);
    int cycles;
    if (tdc_side) @(posedge clk_tdc);
    else          @(posedge clk_evt);
    #0.1;
    if (tdc_side) rst_tdc_n = 0;
    else          rst_evt_n = 0;
    expected.delete();
    cycles = $urandom_range(1, 6);
    repeat (cycles) begin
      if (tdc_side) @(posedge clk_tdc);
      else          @(posedge clk_evt);
    end
    #0.1;
    watch_write = 1'b1;
    watch_read  = 1'b1;
    if (tdc_side) rst_tdc_n = 1;
    else          rst_evt_n = 1;

    // raw_ready must rise within the three-stage release in tdc
    repeat (8) @(posedge clk_tdc);
    if (watch_write) fail("no transfer within eight cycles of the release");
  endtask

  // The first cycle with raw_ready after a release, with raw_valid forced high
  always @(posedge clk_tdc) begin
    if (watch_write && raw_ready && !raw_valid) fail("writer not presenting at first ready cycle");
  end

  initial begin
    raw_valid    = 0;
    raw_word     = 29'h1;
    write_armed  = 0;
    watch_write  = 0;
    watch_read   = 0;
    read_enable  = 0;
    free_advance = 0;
    read_address = '0;
    read_state   = READ_IDLE;

    repeat (5) @(posedge clk_evt);
    rst_tdc_n = 1;
    rst_evt_n = 1;
    write_armed = 1;

    for (int round = 0; round < 12; round++) begin
      repeat ($urandom_range(300, 3000)) @(posedge clk_tdc);
      // Hold raw_valid high through the release so the first ready cycle transfers
      force raw_valid = 1'b1;
      reset_side(round % 2 == 0);
      wait (!watch_write);
      @(posedge clk_tdc);
      #0.1;
      release raw_valid;
      // The first word after the release must come out of the read side
      wait (!watch_read);
    end

    wait (written >= WORDS);
    write_armed = 0;
    wait (expected.size() == 0);
    repeat (20) @(posedge clk_evt);

    if (first_after_reset != 12) fail($sformatf("%0d first transfers after reset", first_after_reset));
    if (full_cycles == 0) fail("buffer never ran full");
    if (single_pulses != singles_planted || double_pulses != doubles_planted)
      fail($sformatf("%0d single and %0d double pulses for %0d and %0d upsets read",
                     single_pulses, double_pulses, singles_planted, doubles_planted));
    if (singles_planted < 100 || doubles_planted < 100) fail("too few upsets planted");
    $display("latency_buffer_tb: %0d written, %0d checked, %0d resets, %0d full cycles, %0d errors",
             written, checked, first_after_reset, full_cycles, errors);
    $display("latency_buffer_tb: at most %0d words held before a write, %0d writes into a full buffer",
             most_held, full_writes);
    $display("latency_buffer_tb: %0d single and %0d double upsets read, %0d and %0d pulses",
             singles_planted, doubles_planted, single_pulses, double_pulses);
    if (errors != 0) begin
      $display("FAIL latency_buffer_tb");
      $fatal(1);
    end
    $display("PASS latency_buffer_tb");
    $finish;
  end

  initial begin
    forever begin
      #500us;
      $display("%0t written %0d checked %0d expected %0d watch %0d %0d wp %0d fp %0d rr %0d wr %0d rd %0d full %0d arst %0d", $time, written, checked,
               expected.size(), watch_write, watch_read, write_pointer, free_pointer, raw_ready, dut.write_rst_n, dut.read_rst_n, dut.write_full, dut.unit_arst_n);
    end
  end

  initial begin
    #10ms;
    $display("FAIL latency_buffer_tb: timeout");
    $fatal(1);
  end

endmodule
