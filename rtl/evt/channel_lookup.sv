// Table lookup, period scale, walk correction and window cut for one channel
//
// One 1024 x 18 EBR holds both banks of the leading and trailing tables and
// the channel constants. Port A serves the lookup and port B the table access
// port. At the start of every window the lookup drains its pipeline and reads
// A, B, Cq and the bank's calibrated flag and takes the period scale, so all
// hits of one trigger see one set of constants. Then each hit takes two port A
// reads and one pass through a fixed pipeline. Three multipliers are shared
// between the five products, which is why hits enter at most every other cycle.
module channel_lookup
  import bergamot_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // registers
  input  logic [15:0]         period_scale,
  input  logic [8:0]          window_width,

  // entries from the matcher
  input  logic                entry_valid,
  input  logic [1:0]          entry_kind,
  input  logic                entry_bank,
  input  logic [RAW_BITS-1:0] entry_word,
  output logic                entry_ready,

  // results, word bits 53:0
  output logic                result_valid,
  output logic [1:0]          result_kind,
  output logic [53:0]         result_word,
  output logic                result_cut,

  // table access
  input  logic                table_request,
  input  logic                table_write,
  input  logic [9:0]          table_address,
  input  logic [11:0]         table_write_data,
  output logic [11:0]         table_read_data,
  output logic [1:0]          table_error,
  output logic                table_done,

  output logic [15:0]         single_errors,
  output logic [15:0]         double_errors
);

  localparam logic [1:0] KIND_WINDOW = 2'd0;
  localparam logic [1:0] KIND_HIT    = 2'd1;
  localparam logic [1:0] KIND_STATUS = 2'd2;
  localparam logic [1:0] KIND_END    = 2'd3;
  localparam int         STAGES      = 12;
  localparam int         WORD_BITS   = TABLE_BITS + TABLE_ECC_BITS;

  // Table RAM. The two ports may hit one word in the same cycle. The EBR
  // returns undefined data then, so the collision is detected below and the
  // read is treated as a double error rather than emulated in logic.
  (* ram_style = "block", no_rw_check *) logic [WORD_BITS-1:0] table_ram [1024];

  logic [9:0]           port_a_address;
  logic                 port_a_enable;
  logic [WORD_BITS-1:0] port_a_data;
  logic [WORD_BITS-1:0] port_a_word;
  logic [WORD_BITS-1:0] port_b_data;
  logic [WORD_BITS-1:0] port_b_word;
  logic [5:0]           write_ecc;

  secded_encoder #(.DATA_BITS(TABLE_BITS), .ECC_BITS(TABLE_ECC_BITS)) table_encoder (
    .data(table_write_data), .ecc(write_ecc)
  );

  // Both ports are registered once more behind the EBR, whose clock-to-out
  // alone is half the cycle at 120 MHz.
  always_ff @(posedge clk) begin
    if (port_a_enable) port_a_data <= table_ram[port_a_address];
    port_a_word <= port_a_data;
    port_b_word <= port_b_data;
  end

  always_ff @(posedge clk) begin
    if (table_request) begin
      if (table_write) table_ram[table_address] <= {write_ecc, table_write_data};
      port_b_data <= table_ram[table_address];
    end
  end

  // Port B decode
  logic [11:0] port_b_corrected;
  logic        port_b_single;
  logic        port_b_double;
  logic [1:0]  port_b_pending;

  secded_decoder #(.DATA_BITS(TABLE_BITS), .ECC_BITS(TABLE_ECC_BITS)) port_b_decoder (
    .data_in(port_b_word[TABLE_BITS-1:0]), .ecc_in(port_b_word[WORD_BITS-1:TABLE_BITS]),
    .data_out(port_b_corrected), .corrected(port_b_single), .detected(port_b_double)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_b_pending <= '0;
      table_done     <= 1'b0;
    end else begin
      port_b_pending <= {port_b_pending[0], table_request};
      table_done     <= port_b_pending[1];
    end
    if (port_b_pending[1]) begin
      table_read_data <= port_b_corrected;
      table_error     <= {port_b_double, port_b_single};
    end
  end

  // Port A decode, three cycles after the address
  logic [11:0] port_a_corrected;
  logic        port_a_single;
  logic        port_a_double;
  logic [1:0]  port_a_pending;
  logic [1:0]  collision_read;
  logic [11:0] table_value;
  logic        table_value_error;

  secded_decoder #(.DATA_BITS(TABLE_BITS), .ECC_BITS(TABLE_ECC_BITS)) port_a_decoder (
    .data_in(port_a_word[TABLE_BITS-1:0]), .ecc_in(port_a_word[WORD_BITS-1:TABLE_BITS]),
    .data_out(port_a_corrected), .corrected(port_a_single), .detected(port_a_double)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_a_pending <= '0;
      collision_read <= '0;
      single_errors  <= '0;
      double_errors  <= '0;
    end else begin
      port_a_pending <= {port_a_pending[0], port_a_enable};
      collision_read <= {collision_read[0], port_a_enable && table_request && table_write &&
                                            port_a_address == table_address};
      if (port_a_pending[1] && port_a_single && single_errors != '1) single_errors <= single_errors + 1'b1;
      if (port_a_pending[1] && port_a_double && double_errors != '1) double_errors <= double_errors + 1'b1;
    end
    table_value       <= port_a_corrected;
    table_value_error <= port_a_double || collision_read[1];
  end

  // Pipeline token
  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic [10:0] sample;
    logic [1:0]  tot_coarse;
    logic [7:0]  lead_code;
    logic [7:0]  trail_code;
    logic        no_trail;
    logic        error;
    logic [1:0]  flags;
    logic [21:0] lead_time;
    logic [21:0] trail_time;
    logic [21:0] lead_relative;
    logic [13:0] tot;
    logic [19:0] walk;
    logic [21:0] relative;
  } token_t;

  token_t [STAGES:1] stage;
  token_t entry_token;
  logic   pipeline_busy;

  always_comb begin
    pipeline_busy = 1'b0;
    for (int i = 1; i <= STAGES; i++) pipeline_busy |= stage[i].valid;
  end

  // Sequencer on port A
  typedef enum logic [1:0] {SEQ_IDLE, SEQ_TRAIL, SEQ_DRAIN, SEQ_CONSTANTS} sequence_t;

  sequence_t   sequence_state;
  logic        window_bank;
  logic [10:0] window_start;
  logic [15:0] window_scale;
  logic [2:0]  constant_index;
  logic [2:0]  constant_tag [3];
  logic [2:0]  constant_tag_valid;
  logic [7:0]  pending_trail;
  logic        launch;

  assign entry_ready = sequence_state == SEQ_IDLE;

  always_comb begin
    port_a_enable  = 1'b0;
    port_a_address = '0;
    launch         = 1'b0;
    case (sequence_state)
      SEQ_IDLE: if (entry_valid) begin
        launch = entry_kind != KIND_WINDOW;
        if (entry_kind == KIND_HIT) begin
          port_a_enable  = 1'b1;
          port_a_address = {entry_bank, 1'b0, entry_word[17:10]};
        end
      end
      SEQ_TRAIL: begin
        port_a_enable  = 1'b1;
        port_a_address = {window_bank, 1'b1, pending_trail};
      end
      SEQ_CONSTANTS: begin
        port_a_enable  = 1'b1;
        port_a_address = constant_index == 3'd6 ? {window_bank, 9'd198}
                                                : {2'b00, 8'd192 + 8'(constant_index)};
      end
      default: ;
    endcase
  end

  always_comb begin
    entry_token            = '0;
    entry_token.valid      = launch;
    entry_token.kind       = entry_kind;
    entry_token.sample     = entry_word[28:18];
    entry_token.lead_code  = entry_word[17:10];
    entry_token.trail_code = entry_word[9:2];
    entry_token.tot_coarse = entry_word[1:0];
    entry_token.no_trail   = entry_word[9:2] == CODE_NO_TRAIL;
    entry_token.flags      = entry_word[1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_state     <= SEQ_IDLE;
      constant_tag_valid <= '0;
    end else begin
      case (sequence_state)
        SEQ_IDLE: if (entry_valid) begin
          if (entry_kind == KIND_HIT) begin
            pending_trail  <= entry_word[9:2];
            sequence_state <= SEQ_TRAIL;
          end else if (entry_kind == KIND_WINDOW) begin
            window_bank    <= entry_bank;
            window_start   <= entry_word[10:0];
            sequence_state <= SEQ_DRAIN;
          end
        end
        SEQ_TRAIL: sequence_state <= SEQ_IDLE;
        SEQ_DRAIN: if (!pipeline_busy) begin
          window_scale   <= period_scale;
          constant_index <= '0;
          sequence_state <= SEQ_CONSTANTS;
        end
        SEQ_CONSTANTS: begin
          constant_index <= constant_index + 1'b1;
          if (constant_index == 3'd6) sequence_state <= SEQ_IDLE;
        end
        default: sequence_state <= SEQ_IDLE;
      endcase

      constant_tag_valid <= {constant_tag_valid[1:0], sequence_state == SEQ_CONSTANTS};
    end
    constant_tag[0] <= constant_index;
    constant_tag[1] <= constant_tag[0];
    constant_tag[2] <= constant_tag[1];
  end

  // Channel constants
  logic signed [17:0] coefficient_a;
  logic signed [17:0] coefficient_b;
  logic signed [17:0] coefficient_c;
  logic               calibrated;
  logic               constant_error;

  always_ff @(posedge clk) begin
    if (constant_tag_valid[2]) begin
      case (constant_tag[2])
        3'd0: coefficient_a[11:0]  <= table_value;
        3'd1: coefficient_a[17:12] <= table_value[5:0];
        3'd2: coefficient_b[11:0]  <= table_value;
        3'd3: coefficient_b[17:12] <= table_value[5:0];
        3'd4: coefficient_c[11:0]  <= table_value;
        3'd5: coefficient_c[17:12] <= table_value[5:0];
        default: calibrated <= table_value[0];
      endcase
      if (constant_tag[2] == 3'd0) constant_error <= table_value_error;
      else if (table_value_error)  constant_error <= 1'b1;
    end
  end

  // Shared multipliers. Hits enter two cycles apart, so each multiplier sees
  // at most one of its two uses per cycle.
  logic [27:0]        scale_product;
  logic signed [35:0] walk_product;
  logic [35:0]        square_product;
  logic signed [17:0] walk_left;
  logic signed [17:0] walk_right;
  logic [17:0]        square_scaled;
  logic [17:0]        coefficient_c_bits;

  logic square_turn;
  assign square_turn = stage[7].valid && stage[7].kind == KIND_HIT;
  assign walk_left   = square_turn ? 18'(stage[7].tot) : coefficient_b;
  assign walk_right  = square_turn ? 18'(stage[7].tot) : 18'(stage[8].tot);

  // Cq * square is formed unsigned and corrected for the sign of Cq, so the
  // 18-bit square keeps one MULT18X18D.
  assign square_scaled      = walk_product[27:10];
  assign coefficient_c_bits = coefficient_c;

  always_ff @(posedge clk) begin
    scale_product  <= table_value * window_scale;
    walk_product   <= walk_left * walk_right;
    square_product <= coefficient_c_bits * square_scaled;
  end

  // Stage arithmetic
  logic [12:0]        trail_fine;
  logic [10:0]        trail_sample;
  logic signed [21:0] tot_difference;
  logic signed [36:0] square_term;
  logic signed [19:0] walk_sum;
  logic signed [21:0] relative_signed;
  logic [21:0]        window_time;
  logic [21:0]        window_limit;

  assign trail_fine     = 13'(scale_product >> 15);
  assign trail_sample   = stage[5].sample + 11'(stage[5].tot_coarse);
  assign tot_difference = stage[6].trail_time - stage[6].lead_time;
  assign window_time    = {window_start, 11'd0};
  assign window_limit   = {2'b00, window_width, 11'd0};
  assign relative_signed = stage[12].relative;

  always_comb begin
    square_term = $signed({1'b0, square_product});
    if (coefficient_c[17]) square_term = $signed({1'b0, square_product}) -
                                         $signed({1'b0, 18'(stage[9].walk), 18'd0});
  end

  assign walk_sum = 20'(coefficient_a) + 20'(walk_product >>> 16) + 20'(square_term >>> 22);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 1; i <= STAGES; i++) stage[i].valid <= 1'b0;
    end else begin
      for (int i = 1; i <= STAGES; i++) stage[i].valid <= i == 1 ? entry_token.valid
                                                                 : stage[i-1].valid;
    end

    // 1: trail read issued
    stage[1] <= entry_token;

    // 2: lead word out of the EBR output register
    stage[2] <= stage[1];

    // 3: lead value decoded
    stage[3] <= stage[2];

    // 4: lead product in hand, trail value decoded
    stage[4]       <= stage[3];
    stage[4].error <= stage[3].error | table_value_error;

    // 5: lead product scaled, trail product in hand
    stage[5]           <= stage[4];
    stage[5].lead_time <= 22'(scale_product >> 15);
    stage[5].error     <= stage[4].error | (table_value_error & !stage[4].no_trail);

    // 6: both edge times
    stage[6]            <= stage[5];
    stage[6].lead_time  <= {stage[5].sample, 11'd0} - 22'(stage[5].lead_time);
    stage[6].trail_time <= {trail_sample, 11'd0} - 22'(trail_fine);

    // 7: ToT and lead time from the window start
    stage[7] <= stage[6];
    stage[7].lead_relative <= stage[6].lead_time - window_time;
    if (stage[6].no_trail || tot_difference > 22'sd16383) stage[7].tot <= 14'd16383;
    else if (tot_difference < 0)                          stage[7].tot <= '0;
    else                                                  stage[7].tot <= 14'(tot_difference);

    // 8: ToT squared
    stage[8] <= stage[7];

    // 9: B * ToT, and Cq * square unsigned; the square rides along for the sign fix
    stage[9]      <= stage[8];
    stage[9].walk <= 20'(square_scaled);

    // 10: walk
    stage[10]      <= stage[9];
    stage[10].walk <= walk_sum;

    // 11: corrected time from the window start
    stage[11]          <= stage[10];
    stage[11].relative <= stage[10].lead_relative - {{2{stage[10].walk[19]}}, stage[10].walk};

    // 12: error flags folded in
    stage[12]       <= stage[11];
    stage[12].error <= stage[11].error | constant_error | !calibrated;
  end

  logic keep;
  assign keep = relative_signed >= 0 && stage[12].relative < window_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_cut   <= 1'b0;
    end else begin
      result_valid <= stage[12].valid && (stage[12].kind != KIND_HIT || keep);
      result_cut   <= stage[12].valid && stage[12].kind == KIND_HIT && !keep;
    end
    result_kind <= stage[12].kind;
    case (stage[12].kind)
      KIND_HIT: result_word <= {stage[12].error | constant_error | !calibrated,
                                stage[12].no_trail, stage[12].relative[19:0],
                                2'b00, stage[12].tot, stage[12].lead_code, stage[12].trail_code};
      KIND_STATUS: result_word <= {stage[12].flags, constant_error | !calibrated, 51'd0};
      default: result_word <= '0;
    endcase
  end

endmodule
