// SDR SDRAM controller for the event ring
//
// The device runs with burst length 1 and a column command every cycle, so a
// 64-bit word is four WRITE or READ commands and a long sequential transfer is
// a run of such words in one open row. One row is open at a time. Writes and
// reads alternate in runs of at most WRITE_CHUNK and READ_CHUNK words when
// both are waiting, and a refresh is taken at the next word boundary.
//
// The SDRAM clock leaves through an ODDRX1F as the inverse of clk, so the
// device samples commands half a cycle after they are launched. Read data is
// captured on clk itself, CAS_LATENCY + 1 cycles after the READ leaves the
// command register. We chose CAS latency 3 over a phase-shifted capture
// clock because, with the assumed 4 ns clock-out and 1.5 ns return delays,
// that edge has about 5.8 ns of setup and 2.9 ns of hold inside the data eye,
// and it needs no second PLL output and no crossing.

module sdram_controller #(
  parameter int CAS_LATENCY    = 3,
  parameter int CAPTURE_CYCLES = CAS_LATENCY + 1,
  parameter int T_RCD          = 2,
  parameter int T_RP           = 2,
  parameter int T_RAS          = 5,
  parameter int T_RC           = 6,
  parameter int T_RFC          = 6,
  parameter int T_WR           = 2,
  parameter int T_MRD          = 2,
  parameter int INIT_CYCLES    = 18000,
  parameter int INIT_REFRESHES = 8,
  parameter int REFRESH_CYCLES = 660,
  parameter int WORD_BITS      = 22,
  parameter int READ_CHUNK     = 64,
  parameter int WRITE_CHUNK    = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 ready,

  input  logic                 write_valid,
  output logic                 write_ready,
  input  logic [WORD_BITS-1:0] write_address,
  input  logic [63:0]          write_data,
  output logic                 write_idle,

  input  logic                 read_command_valid,
  output logic                 read_command_ready,
  input  logic [WORD_BITS-1:0] read_command_address,
  input  logic [8:0]           read_command_words,
  output logic                 read_data_valid,
  output logic [63:0]          read_data,
  output logic                 read_data_last,

  output logic                 sdram_clk,
  output logic                 sdram_cke,
  output logic                 sdram_cs_n,
  output logic                 sdram_ras_n,
  output logic                 sdram_cas_n,
  output logic                 sdram_we_n,
  output logic [1:0]           sdram_ba,
  output logic [12:0]          sdram_a,
  output logic [1:0]           sdram_dqm,
  output logic [15:0]          sdram_dq_out,
  output logic                 sdram_dq_oe,
  input  logic [15:0]          sdram_dq_in
);

  if (WORD_BITS > 22 || WORD_BITS < 8) begin : g_bad_size
    $error("sdram_controller: WORD_BITS must lie between 8 and 22");
  end
  if (CAS_LATENCY != 2 && CAS_LATENCY != 3) begin : g_bad_latency
    $error("sdram_controller: CAS_LATENCY must be 2 or 3");
  end

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_INHIBIT   = 4'b1111;
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  // burst length 1, sequential, programmed write bursts
  localparam logic [12:0] MODE_WORD = {6'b000000, 3'(CAS_LATENCY), 4'b0000};

  localparam int DELAY_BITS    = $clog2(INIT_CYCLES + 1);
  localparam int TIMER_BITS    = $clog2(REFRESH_CYCLES);
  localparam int TURNAROUND    = CAS_LATENCY + 2;

  // Forwarded clock
  ODDRX1F clock_out (
    .SCLK (clk),
    .RST  (1'b0),
    .D0   (1'b0),
    .D1   (1'b1),
    .Q    (sdram_clk)
  );

  typedef enum logic [3:0] {
    INIT_WAIT, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE,
    IDLE, PRECHARGE, ACTIVATE, REFRESH, COLUMN
  } state_t;

  typedef enum logic {OP_WRITE, OP_READ} op_t;

  // The sequencer starts in INIT_WAIT, as the device leaves it at
  // configuration, so that powered_up below samples a known state at the
  // first evt edge, before the reset has reached rst_n
  /* verilator lint_off PROCASSINIT */
  state_t                state = INIT_WAIT;
  /* verilator lint_on PROCASSINIT */
  op_t                   op;
  logic [DELAY_BITS-1:0] delay;
  logic [3:0]            init_refreshes;
  logic [1:0]            phase;
  logic [7:0]            chunk;
  logic                  row_open;
  logic [1:0]            open_bank;
  logic [12:0]           open_row;
  logic [3:0]            since_activate;
  logic [3:0]            since_write;
  logic [3:0]            since_read;
  logic [TIMER_BITS-1:0] refresh_timer;
  logic                  refresh_pending;

  // The refresh timer is voted from three copies, because one upset could
  // hold back a refresh for a whole turn of the counter
  logic [2:0][TIMER_BITS-1:0] refresh_timer_copies;

  assign refresh_timer = (refresh_timer_copies[0] & refresh_timer_copies[1])
                       | (refresh_timer_copies[0] & refresh_timer_copies[2])
                       | (refresh_timer_copies[1] & refresh_timer_copies[2]);

  logic                  hold_valid;
  logic [WORD_BITS-1:0]  hold_address;
  logic [63:0]           hold_data;
  logic [47:0]           write_rest;
  logic [WORD_BITS-1:0]  word_address;

  logic                  read_active;
  logic [WORD_BITS-1:0]  read_address;
  logic [8:0]            read_remaining;

  logic [3:0]            command;
  logic [1:0]            command_bank;
  logic [12:0]           command_address;

  // Word address to bank, row and column
  function automatic logic [1:0] bank_of(logic [WORD_BITS-1:0] word);
    return 2'(22'(word) >> 7);
  endfunction

  function automatic logic [12:0] row_of(logic [WORD_BITS-1:0] word);
    return 13'(22'(word) >> 9);
  endfunction

  function automatic logic same_row(logic [WORD_BITS-1:0] word, logic [1:0] bank, logic [12:0] row);
    return bank_of(word) == bank && row_of(word) == row;
  endfunction

  // Set once the device has had its power-up wait. It has no reset, so after
  // a reset of the evt domain alone the controller skips the 200 us wait and
  // closes the open row and resumes refresh within a few cycles. It learns
  // nothing while rst_n is low, when state may still be unknown.
  /* verilator lint_off PROCASSINIT */
  logic powered_up = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst_n && state == INIT_PRECHARGE) powered_up <= 1'b1;
  end

  // Client ports
  assign write_ready        = rst_n && ready && !hold_valid;
  assign write_idle         = !hold_valid && !(state == COLUMN && op == OP_WRITE);
  assign read_command_ready = rst_n && ready && !read_active;

  // Next operation
  logic                 choose_write;
  logic                 choose_read;
  logic [WORD_BITS-1:0] choose_address;
  logic [WORD_BITS-1:0] op_address;
  logic [WORD_BITS-1:0] column_word;
  logic [WORD_BITS-1:0] read_next;
  logic                 column_go;
  logic                 continue_write;
  logic                 continue_read;

  // When both sides wait, the one that did not run last goes next
  assign choose_write   = hold_valid && (!read_active || op == OP_READ);
  assign choose_read    = read_active && !choose_write;
  assign choose_address = choose_write ? hold_address : read_address;
  assign op_address     = op == OP_WRITE ? hold_address : read_address;
  // The hold register refills during a word, so later columns use the latched address
  assign column_word    = phase == 2'd0 ? op_address : word_address;
  assign read_next      = read_address + 1'b1;

  assign column_go = phase != 2'd0
                   || (delay == '0 && (op == OP_READ || 32'(since_read) >= TURNAROUND - 1));

  assign continue_write = op == OP_WRITE && hold_valid && !refresh_pending
                        && same_row(hold_address, open_bank, open_row)
                        && (!read_active || 32'(chunk) + 1 < WRITE_CHUNK);
  assign continue_read  = op == OP_READ && read_remaining != 9'd1 && !refresh_pending
                        && same_row(read_next, open_bank, open_row)
                        && (!hold_valid || 32'(chunk) + 1 < READ_CHUNK);

  // Read capture
  typedef struct packed {
    logic valid;
    logic word_end;
    logic request_end;
  } read_tag_t;

  read_tag_t   read_tag [CAPTURE_CYCLES];
  read_tag_t   issue_tag;
  read_tag_t   capture_tag;
  logic [15:0] capture_data;
  logic [47:0] assembly;

  always_comb begin
    issue_tag             = '0;
    issue_tag.valid       = state == COLUMN && op == OP_READ && column_go;
    issue_tag.word_end    = phase == 2'd3;
    issue_tag.request_end = phase == 2'd3 && read_remaining == 9'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < CAPTURE_CYCLES; i++) read_tag[i] <= '0;
      capture_tag     <= '0;
      read_data_valid <= 1'b0;
    end else begin
      read_tag[0] <= issue_tag;
      for (int i = 1; i < CAPTURE_CYCLES; i++) read_tag[i] <= read_tag[i-1];
      capture_tag     <= read_tag[CAPTURE_CYCLES-1];
      read_data_valid <= capture_tag.valid && capture_tag.word_end;
    end
  end

  // The capture flop takes the pin every cycle and belongs in the input cell
  always_ff @(posedge clk) begin
    capture_data <= sdram_dq_in;
    if (capture_tag.valid) assembly <= {assembly[31:0], capture_data};
    read_data      <= {assembly, capture_data};
    read_data_last <= capture_tag.request_end;
  end

  // Command sequencer
  always_comb begin
    command         = CMD_NOP;
    command_bank    = '0;
    command_address = '0;
    unique case (state)
      INIT_WAIT: ;
      INIT_PRECHARGE: begin
        command             = CMD_PRECHARGE;
        command_address[10] = 1'b1;
      end
      INIT_REFRESH:
        if (delay == '0) command = CMD_REFRESH;
      INIT_MODE:
        if (delay == '0) begin
          command         = CMD_MODE;
          command_address = MODE_WORD;
        end
      IDLE: ;
      PRECHARGE:
        if (32'(since_activate) >= T_RAS - 1 && 32'(since_write) >= T_WR - 1) begin
          command             = CMD_PRECHARGE;
          command_address[10] = 1'b1;
        end
      ACTIVATE:
        if (delay == '0 && 32'(since_activate) >= T_RC - 1) begin
          command         = CMD_ACTIVE;
          command_bank    = bank_of(op_address);
          command_address = row_of(op_address);
        end
      REFRESH:
        if (delay == '0) command = CMD_REFRESH;
      COLUMN:
        if (column_go) begin
          command         = op == OP_WRITE ? CMD_WRITE : CMD_READ;
          command_bank    = bank_of(column_word);
          command_address = {4'b0000, 7'(column_word), phase};
        end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= INIT_WAIT;
      op              <= OP_WRITE;
      delay           <= powered_up ? '0 : DELAY_BITS'(INIT_CYCLES - 1);
      init_refreshes  <= '0;
      phase           <= '0;
      chunk           <= '0;
      ready           <= 1'b0;
      row_open        <= 1'b0;
      open_bank       <= '0;
      open_row        <= '0;
      since_activate  <= '1;
      since_write     <= '1;
      since_read      <= '1;
      refresh_timer_copies <= '0;
      refresh_pending <= 1'b0;
      hold_valid      <= 1'b0;
      read_active     <= 1'b0;
      read_remaining  <= '0;
    end else begin
      if (delay != '0) delay <= delay - 1'b1;
      if (since_activate != '1) since_activate <= since_activate + 1'b1;
      if (since_write != '1)    since_write    <= since_write + 1'b1;
      if (since_read != '1)     since_read     <= since_read + 1'b1;

      if (ready) begin
        if (32'(refresh_timer) == REFRESH_CYCLES - 1) begin
          refresh_timer_copies <= '0;
          refresh_pending      <= 1'b1;
        end else begin
          refresh_timer_copies <= {3{refresh_timer + 1'b1}};
        end
      end

      if (write_valid && write_ready) begin
        hold_valid   <= 1'b1;
        hold_address <= write_address;
        hold_data    <= write_data;
      end

      if (read_command_valid && read_command_ready && read_command_words != '0) begin
        read_active    <= 1'b1;
        read_address   <= read_command_address;
        read_remaining <= read_command_words;
      end

      unique case (state)
        INIT_WAIT:
          if (delay == '0) state <= INIT_PRECHARGE;

        INIT_PRECHARGE: begin
          delay          <= DELAY_BITS'(T_RP - 1);
          init_refreshes <= 4'(INIT_REFRESHES);
          state          <= INIT_REFRESH;
        end

        INIT_REFRESH:
          if (delay == '0) begin
            delay          <= DELAY_BITS'(T_RFC - 1);
            init_refreshes <= init_refreshes - 1'b1;
            if (init_refreshes == 4'd1) state <= INIT_MODE;
          end

        INIT_MODE:
          if (delay == '0) begin
            delay <= DELAY_BITS'(T_MRD - 1);
            ready <= 1'b1;
            state <= IDLE;
          end

        IDLE:
          if (delay == '0) begin
            chunk <= '0;
            if (refresh_pending) begin
              state <= row_open ? PRECHARGE : REFRESH;
            end else if (choose_write || choose_read) begin
              op <= choose_write ? OP_WRITE : OP_READ;
              if (row_open && same_row(choose_address, open_bank, open_row)) state <= COLUMN;
              else if (row_open)                                             state <= PRECHARGE;
              else                                                           state <= ACTIVATE;
            end
          end

        PRECHARGE:
          if (command == CMD_PRECHARGE) begin
            row_open <= 1'b0;
            delay    <= DELAY_BITS'(T_RP - 1);
            state    <= refresh_pending ? REFRESH : ACTIVATE;
          end

        ACTIVATE:
          if (command == CMD_ACTIVE) begin
            row_open       <= 1'b1;
            open_bank      <= command_bank;
            open_row       <= command_address;
            since_activate <= '0;
            delay          <= DELAY_BITS'(T_RCD - 1);
            state          <= COLUMN;
          end

        REFRESH:
          if (delay == '0) begin
            refresh_pending <= 1'b0;
            delay           <= DELAY_BITS'(T_RFC - 1);
            state           <= IDLE;
          end

        COLUMN:
          if (column_go) begin
            phase <= phase + 1'b1;
            if (phase == 2'd0) word_address <= op_address;
            if (op == OP_WRITE) begin
              since_write <= '0;
              if (phase == 2'd0) begin
                write_rest <= hold_data[47:0];
                hold_valid <= 1'b0;
              end else begin
                write_rest <= {write_rest[31:0], 16'h0000};
              end
            end else begin
              since_read <= '0;
            end

            if (phase == 2'd3) begin
              chunk <= chunk + 1'b1;
              if (op == OP_READ) begin
                read_address   <= read_next;
                read_remaining <= read_remaining - 1'b1;
                if (read_remaining == 9'd1) read_active <= 1'b0;
              end
              if (!(continue_write || continue_read)) state <= IDLE;
            end
          end

        default: state <= IDLE;
      endcase
    end
  end

  // Registered pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= CMD_INHIBIT;
      sdram_cke   <= 1'b1;
      sdram_dqm   <= 2'b11;
      sdram_dq_oe <= 1'b0;
    end else begin
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= command;
      sdram_cke   <= 1'b1;
      sdram_dqm   <= ready ? 2'b00 : 2'b11;
      sdram_dq_oe <= command == CMD_WRITE;
    end
  end

  always_ff @(posedge clk) begin
    sdram_ba     <= command_bank;
    sdram_a      <= command_address;
    sdram_dq_out <= phase == 2'd0 ? hold_data[63:48] : write_rest[47:32];
  end

endmodule
