// Behavioural SDR SDRAM, x16, 4 banks of 8192 rows and 512 columns (32 MB)
//
// The model follows the JEDEC SDR command set and stops the simulation with
// $fatal on any timing or protocol violation it checks. The timing figures are
// generic values for a 32 MB x16 part and are assumed, not taken from any one
// data sheet. Read data is driven from tAC after the edge before the CAS
// latency edge until tOH after it, so a capture on the wrong edge reads the
// filler pattern. Auto precharge, power down and self refresh are not modelled
// and are reported as violations.

// The model is procedural and updates its state in order within each edge.
/* verilator lint_off BLKSEQ */

module sdram_model #(
  parameter real T_RCD      = 20.0,
  parameter real T_RP       = 20.0,
  parameter real T_RAS      = 45.0,
  parameter real T_RAS_MAX  = 100000.0,
  parameter real T_RC       = 65.0,
  parameter real T_RRD      = 15.0,
  parameter real T_RFC      = 66.0,
  parameter real T_WR       = 15.0,
  parameter int  T_MRD      = 2,
  parameter real T_REFI     = 7812.5,
  parameter real T_POWER_UP = 200000.0,
  parameter real T_CK_CL2   = 10.0,
  parameter real T_CK_CL3   = 7.5,
  parameter real T_AC_CL2   = 6.0,
  parameter real T_AC_CL3   = 5.4,
  parameter real T_OH       = 3.0,
  parameter real T_IS       = 1.5,
  parameter real T_IH       = 0.8,
  parameter real T_DS       = 1.5,
  parameter real T_DH       = 0.8
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [1:0]  dqm,
  input  logic [15:0] dq_in,
  input  logic        dq_in_driven,
  output logic [15:0] dq_out,
  output logic        dq_driven
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int    WORDS  = 1 << 24;
  localparam real   NEVER  = -1.0e12;
  localparam logic [15:0] FILLER = 16'hE5E5;

  // With +sdram_refresh_loss_ok a missed refresh interval scrambles the
  // contents instead of stopping, for tests that reset the controller alone.
  bit refresh_loss_ok;

  initial refresh_loss_ok = $test$plusargs("sdram_refresh_loss_ok");

  // With +sdram_checks_from_ns=T the pins are neither checked nor decoded
  // before T, for runs whose flops start random and so move the pins at time
  // zero
  real checks_from;

  initial if (!$value$plusargs("sdram_checks_from_ns=%f", checks_from)) checks_from = 0.0;

  logic [15:0] memory [WORDS];

  // Bank and device state
  bit  active [4];
  logic [12:0] open_row [4];
  real activated_at [4];
  real precharged_at [4];
  real written_at [4];
  real last_activate;
  real last_refresh;
  real longest_refresh_gap;
  int  refresh_count;
  int  edges_since_mode;

  real first_edge;
  real last_edge;
  real last_input_change;
  real last_dq_change;
  real last_write_edge;

  bit  precharged_once;
  int  init_refreshes;
  bit  mode_set;
  bit  initialized;
  int  cas_latency;
  int  burst_length;

  // Burst in progress
  bit  burst_on;
  bit  burst_write;
  logic [1:0]  burst_bank;
  logic [12:0] burst_row;
  logic [8:0]  burst_column;
  int  burst_left;

  // Output pipeline, entry i is the word due at the i-th edge from now
  bit          pipe_valid [5];
  logic [15:0] pipe_data [5];
  logic [1:0]  dqm_previous;
  bit          drive_next;
  logic [15:0] drive_data;

  initial begin
    for (int b = 0; b < 4; b++) begin
      active[b]        = 1'b0;
      open_row[b]      = '0;
      activated_at[b]  = NEVER;
      precharged_at[b] = NEVER;
      written_at[b]    = NEVER;
    end
    for (int i = 0; i < 5; i++) pipe_valid[i] = 1'b0;
    last_activate       = NEVER;
    last_refresh        = NEVER;
    longest_refresh_gap = 0.0;
    refresh_count       = 0;
    edges_since_mode    = 1000;
    first_edge          = NEVER;
    last_edge           = NEVER;
    last_input_change   = NEVER;
    last_dq_change      = NEVER;
    last_write_edge     = NEVER;
    precharged_once     = 1'b0;
    init_refreshes      = 0;
    mode_set            = 1'b0;
    initialized         = 1'b0;
    cas_latency         = 3;
    burst_length        = 1;
    burst_on            = 1'b0;
    dqm_previous        = 2'b11;
    drive_next          = 1'b0;
    dq_out              = FILLER;
    dq_driven           = 1'b0;
  end

  function automatic logic [23:0] index(logic [1:0] bank, logic [12:0] row, logic [8:0] column);
    return {bank, row, column};
  endfunction

  task automatic violation(string what);
    $fatal(1, "sdram_model: %s at %0.3f ns", what, $realtime);
  endtask

  task automatic require(bit condition, string what);
    if (!condition) violation(what);
  endtask

  // Input setup and hold
  always @(cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm) begin
    if (last_edge > NEVER && $realtime - last_edge < T_IH && $realtime >= checks_from)
      violation("command or address hold time");
    last_input_change = $realtime;
  end

  always @(dq_in, dq_in_driven) begin
    if (last_write_edge > NEVER && $realtime - last_write_edge < T_DH && $realtime >= checks_from)
      violation("write data hold time");
    last_dq_change = $realtime;
  end

  // Bus contention on either clock phase
  always @(posedge clk or negedge clk) begin
    if (dq_driven && dq_in_driven && $realtime >= checks_from) violation("DQ driven by controller and device at once");
  end

  always @(posedge clk) begin
    real now;
    bit  command;
    int  bank;

    now = $realtime;

    // Clock, power-up and refresh interval
    if (first_edge == NEVER) first_edge = now;
    if (mode_set && last_edge > NEVER)
      require(now - last_edge >= (cas_latency == 2 ? T_CK_CL2 : T_CK_CL3) - 0.001, "clock period below tCK for the CAS latency");
    if (last_input_change > NEVER && now >= checks_from)
      require(now - last_input_change >= T_IS, "command or address setup time");
    last_edge = now;
    edges_since_mode++;
    if (now >= checks_from) require(cke === 1'b1, "CKE low (power down and self refresh are not modelled)");

    if (initialized && now - last_refresh > T_REFI) begin
      if (!refresh_loss_ok) violation("refresh interval exceeded");
      $display("sdram_model: refresh interval exceeded at %0.3f ns, contents lost", now);
      for (int i = 0; i < WORDS; i++) memory[i] = FILLER;
      last_refresh = now;
    end
    for (int b = 0; b < 4; b++)
      if (active[b]) require(now - activated_at[b] <= T_RAS_MAX, "row open longer than tRAS max");

    for (int i = 0; i < 4; i++) begin
      pipe_valid[i] = pipe_valid[i+1];
      pipe_data[i]  = pipe_data[i+1];
    end
    pipe_valid[4] = 1'b0;

    command = cs_n === 1'b0 && now >= checks_from;
    bank    = int'(ba);

    if (command && {ras_n, cas_n, we_n} != 3'b111) begin
      require(now - first_edge >= T_POWER_UP, "command before the power-up wait");
      require(edges_since_mode >= T_MRD, "tMRD after LOAD MODE");
    end

    if (command) begin
      unique case ({ras_n, cas_n, we_n})
        3'b111: ;

        3'b011: begin
          require(initialized, "ACTIVE before initialization");
          require(!active[bank], "ACTIVE to a bank with an open row");
          require(now - precharged_at[bank] >= T_RP, "tRP before ACTIVE");
          require(now - activated_at[bank] >= T_RC, "tRC");
          require(now - last_activate >= T_RRD, "tRRD");
          require(now - last_refresh >= T_RFC, "tRFC before ACTIVE");
          active[bank]       = 1'b1;
          open_row[bank]     = a;
          activated_at[bank] = now;
          last_activate      = now;
        end

        3'b101, 3'b100: begin
          require(initialized, "READ or WRITE before initialization");
          require(active[bank], "READ or WRITE to a bank without an open row");
          require(now - activated_at[bank] >= T_RCD, "tRCD");
          require(!a[10], "auto precharge is not modelled");
          burst_on     = 1'b1;
          burst_write  = !we_n;
          burst_bank   = ba;
          burst_row    = open_row[bank];
          burst_column = a[8:0];
          burst_left   = burst_length;
        end

        3'b010: begin
          for (int b = 0; b < 4; b++) begin
            if ((a[10] || b == bank) && active[b]) begin
              require(now - activated_at[b] >= T_RAS, "tRAS before PRECHARGE");
              require(now - written_at[b] >= T_WR, "tWR before PRECHARGE");
              active[b]        = 1'b0;
              precharged_at[b] = now;
              if (burst_on && int'(burst_bank) == b) burst_on = 1'b0;
            end else if (a[10] || b == bank) begin
              precharged_at[b] = now;
            end
          end
          if (a[10]) precharged_once = 1'b1;
        end

        3'b001: begin
          for (int b = 0; b < 4; b++) begin
            require(!active[b], "REFRESH with a row open");
            require(now - precharged_at[b] >= T_RP, "tRP before REFRESH");
          end
          require(now - last_refresh >= T_RFC, "tRFC between REFRESH commands");
          require(precharged_once, "REFRESH before the first PRECHARGE ALL");
          if (initialized) begin
            if (now - last_refresh > longest_refresh_gap) longest_refresh_gap = now - last_refresh;
          end else begin
            init_refreshes++;
          end
          last_refresh = now;
          refresh_count++;
        end

        3'b000: begin
          for (int b = 0; b < 4; b++) begin
            require(!active[b], "LOAD MODE with a row open");
            require(now - precharged_at[b] >= T_RP, "tRP before LOAD MODE");
          end
          require(now - last_refresh >= T_RFC, "tRFC before LOAD MODE");
          require(a[3] == 1'b0, "interleaved bursts are not modelled");
          require(a[12:7] == '0, "reserved mode bits set");
          unique case (a[6:4])
            3'd2:    cas_latency = 2;
            3'd3:    cas_latency = 3;
            default: violation("unsupported CAS latency");
          endcase
          unique case (a[2:0])
            3'd0:    burst_length = 1;
            3'd1:    burst_length = 2;
            3'd2:    burst_length = 4;
            3'd3:    burst_length = 8;
            3'd7:    burst_length = 512;
            default: violation("unsupported burst length");
          endcase
          if (a[9]) burst_length = 1;
          mode_set         = 1'b1;
          edges_since_mode = 0;
        end

        3'b110: burst_on = 1'b0;

        default: ;
      endcase

      if (!initialized && precharged_once && init_refreshes >= 2 && mode_set) initialized = 1'b1;
    end

    // One data beat of the current burst
    if (burst_on) begin
      logic [23:0] address;
      address = index(burst_bank, burst_row, burst_column);
      if (burst_write) begin
        require(dq_in_driven === 1'b1, "WRITE beat without data driven");
        require(now - last_dq_change >= T_DS, "write data setup time");
        if (!dqm[1]) memory[address][15:8] = dq_in[15:8];
        if (!dqm[0]) memory[address][7:0]  = dq_in[7:0];
        written_at[burst_bank] = now;
        last_write_edge        = now;
      end else begin
        pipe_valid[cas_latency] = 1'b1;
        pipe_data[cas_latency]  = memory[address];
      end
      if (burst_length == 512) burst_column = burst_column + 1'b1;
      else burst_column = (burst_column & ~9'(burst_length - 1)) | ((burst_column + 1'b1) & 9'(burst_length - 1));
      burst_left--;
      if (burst_left == 0) burst_on = 1'b0;
    end

    // The word due at the next edge, masked by DQM from two edges before it
    drive_next = pipe_valid[1];
    drive_data = pipe_data[1];
    if (dqm_previous[1]) drive_data[15:8] = FILLER[15:8];
    if (dqm_previous[0]) drive_data[7:0]  = FILLER[7:0];
    dqm_previous = dqm;
  end

  // Data out: the old word holds for tOH and the new one is valid after tAC
  always @(posedge clk) begin
    #(T_OH);
    dq_out    = FILLER;
    dq_driven = 1'b0;
  end

  always @(posedge clk) begin
    #(T_AC_CL3);
    if (cas_latency == 3 && drive_next) begin
      dq_out    = drive_data;
      dq_driven = 1'b1;
    end
  end

  always @(posedge clk) begin
    #(T_AC_CL2);
    if (cas_latency == 2 && drive_next) begin
      dq_out    = drive_data;
      dq_driven = 1'b1;
    end
  end

  final $display("sdram_model: %0d refreshes, longest interval %0.1f ns", refresh_count, longest_refresh_gap);

endmodule

/* verilator lint_on BLKSEQ */
