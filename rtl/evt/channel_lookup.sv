// Table lookup, period scale, walk correction and window cut for one channel
//
// One 1024 x 18 EBR holds both banks of the leading and trailing tables and
// the channel constants. Port A serves the lookup and port B the table access
// port, and both share one SECDED decoder. At the start of every window the
// lookup reads A, B, Cq and the bank's calibrated flag and takes the bank's
// period scale, so all hits of one trigger see one set of constants. A hit
// then runs through one accumulator and three multipliers in a dozen cycles,
// and the finished word is held in the working registers until the event
// builder takes it.
module channel_lookup
  import bergamot_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // registers
  input  logic [1:0][15:0]    period_scale,
  input  logic [8:0]          window_width,

  // entries from the matcher, hits carry the sample minus the window start
  input  logic                entry_valid,
  input  logic [1:0]          entry_kind,
  input  logic                entry_bank,
  input  logic [RAW_BITS-1:0] entry_word,
  output logic                entry_ready,

  // finished words, bits 53:0 of the event word
  output logic                result_valid,
  output logic [1:0]          result_kind,
  output logic [53:0]         result_word,
  input  logic                result_ready,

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
  localparam int         WORD_BITS   = TABLE_BITS + TABLE_ECC_BITS;

  // Table RAM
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

  // Shared decoder. Port A never reads in a cycle with a port B request, so
  // the two words never reach the decoder together, and a port A read never
  // meets a port B write to the same word.
  logic [1:0]           port_a_pending;
  logic [1:0]           port_b_pending;
  logic [1:0]           repeat_pending;
  logic                 repeat_read;
  logic                 counted;
  logic [WORD_BITS-1:0] decoder_word;
  logic [11:0]          corrected_data;
  logic                 corrected;
  logic                 detected;
  logic [11:0]          table_value;
  logic                 table_value_error;

  assign decoder_word = port_b_pending[1] ? port_b_word : port_a_word;

  // The second read of the leading entry is not counted again
  assign counted = port_a_pending[1] && !repeat_pending[1];

  secded_decoder #(.DATA_BITS(TABLE_BITS), .ECC_BITS(TABLE_ECC_BITS)) table_decoder (
    .data_in(decoder_word[TABLE_BITS-1:0]), .ecc_in(decoder_word[WORD_BITS-1:TABLE_BITS]),
    .data_out(corrected_data), .corrected, .detected
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_a_pending <= '0;
      port_b_pending <= '0;
      repeat_pending <= '0;
      table_done     <= 1'b0;
      single_errors  <= '0;
      double_errors  <= '0;
    end else begin
      port_a_pending <= {port_a_pending[0], port_a_enable};
      repeat_pending <= {repeat_pending[0], port_a_enable && repeat_read};
      port_b_pending <= {port_b_pending[0], table_request};
      table_done     <= port_b_pending[1];
      if (counted && corrected && single_errors != '1) single_errors <= single_errors + 1'b1;
      if (counted && detected && double_errors != '1) double_errors <= double_errors + 1'b1;
    end
    if (port_b_pending[1]) begin
      table_read_data <= corrected_data;
      table_error     <= {detected, corrected};
    end
    if (port_a_pending[1]) begin
      table_value       <= corrected_data;
      table_value_error <= detected;
    end
  end

  // Sequencer
  typedef enum logic [1:0] {IDLE, CONSTANTS, HIT, OUTPUT} state_t;

  state_t      state;
  logic [3:0]  step;
  logic        restart;
  logic        window_bank;
  logic [15:0] scale;
  logic [1:0]  kind;
  logic [10:0] distance;
  logic [7:0]  lead_code;
  logic [7:0]  trail_code;
  logic [1:0]  tot_coarse;
  logic        no_trail;
  logic        hit_error;

  assign entry_ready = state == IDLE;

  // Reads go out on consecutive steps. A port B request in any of them
  // starts the sequence again, which keeps the decoder free for port B.
  always_comb begin
    port_a_enable  = 1'b0;
    port_a_address = {window_bank, 1'b0, lead_code};
    case (state)
      CONSTANTS: begin
        port_a_enable  = step <= 4'd6;
        port_a_address = step == 4'd6 ? {window_bank, 9'd198} : {2'b00, 8'd192 + 8'(step)};
      end
      HIT: begin
        port_a_enable = step <= 4'd2;
        if (step == 4'd1) port_a_address = {window_bank, 1'b1, trail_code};
      end
      default: ;
    endcase
    repeat_read   = state == HIT && step == 4'd2;
    restart       = port_a_enable && table_request;
    port_a_enable = port_a_enable && !table_request;
  end

  // Channel constants, captured three cycles after their reads
  logic signed [17:0] coefficient_a;
  logic signed [17:0] coefficient_b;
  logic        [17:0] coefficient_c;
  logic               calibrated;
  logic               constant_error;
  logic [3:0]         constant_index;

  assign constant_index = step - 4'd3;

  always_ff @(posedge clk) begin
    if (state == CONSTANTS && step >= 4'd3 && !restart) begin
      case (constant_index)
        4'd0: coefficient_a[11:0]  <= table_value;
        4'd1: coefficient_a[17:12] <= table_value[5:0];
        4'd2: coefficient_b[11:0]  <= table_value;
        4'd3: coefficient_b[17:12] <= table_value[5:0];
        4'd4: coefficient_c[11:0]  <= table_value;
        4'd5: coefficient_c[17:12] <= table_value[5:0];
        default: calibrated <= table_value[0];
      endcase
      if (constant_index == 4'd0) constant_error <= table_value_error;
      else if (table_value_error) constant_error <= 1'b1;
    end
  end

  // Multipliers. The first scales the table entries, the second forms the
  // square of the ToT and then B * ToT, the third Cq * square.
  logic [27:0]        scale_product;
  logic signed [35:0] walk_product;
  // The low half of Cq * square never reaches the walk
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0]        square_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0]        tot;
  logic signed [17:0] walk_right;
  logic [17:0]        square;
  logic signed [18:0] square_term;

  assign walk_right = step == 4'd8 ? coefficient_b : 18'(tot);

  always_ff @(posedge clk) begin
    scale_product  <= table_value * scale;
    walk_product   <= $signed(18'(tot)) * walk_right;
    square_product <= coefficient_c * walk_product[27:10];
  end

  // Cq * square is formed unsigned, so for a negative Cq the square is taken
  // off again at bit 18. Only bits 35:18 reach the walk, because the >>> 22
  // that follows drops the rest.
  always_ff @(posedge clk) begin
    if (step == 4'd8) square <= walk_product[27:10];
    square_term <= $signed({1'b0, square_product[35:18]}) -
                   $signed({1'b0, coefficient_c[17] ? square : 18'd0});
  end

  // Accumulator. Table values arrive three steps after their reads and the
  // scaled ones a step later, leading at 4, trailing at 5 and leading again
  // from 6 on, so the leading fine time needs no register of its own.
  logic [21:0] accumulator;
  logic [21:0] base;
  logic [21:0] operand;
  logic        subtract;

  always_comb begin
    base     = accumulator;
    operand  = 22'(scale_product >> 15);
    subtract = 1'b1;
    case (step)
      4'd4: begin
        base     = {9'd0, tot_coarse, 11'd0};
        subtract = 1'b0;
      end
      4'd6:  base    = {distance, 11'd0};
      4'd7:  operand = 22'(coefficient_a);
      4'd9:  operand = 22'(walk_product >>> 16);
      4'd10: operand = 22'(square_term >>> 4);
      default: ;
    endcase
  end

  logic keep;

  assign keep = accumulator[21:20] == 2'b00 && accumulator[19:11] < window_width;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      step         <= '0;
      result_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          step <= '0;
          if (entry_valid) begin
            kind        <= entry_kind;
            distance    <= entry_word[28:18];
            lead_code   <= entry_word[17:10];
            trail_code  <= entry_word[9:2];
            tot_coarse  <= entry_word[1:0];
            no_trail    <= entry_word[9:2] == CODE_NO_TRAIL;
            accumulator <= '0;
            tot         <= '0;
            case (entry_kind)
              KIND_WINDOW: begin
                window_bank <= entry_bank;
                scale       <= period_scale[entry_bank];
                state       <= CONSTANTS;
              end
              KIND_HIT:    state <= HIT;
              KIND_STATUS,
              KIND_END:    state <= OUTPUT;
            endcase
          end
        end

        CONSTANTS: begin
          step <= restart ? 4'd0 : step + 1'b1;
          if (step == 4'd9) state <= IDLE;
        end

        HIT: begin
          step <= restart ? 4'd0 : step + 1'b1;
          if (step == 4'd3) hit_error <= table_value_error;
          if (step == 4'd4 && !no_trail && table_value_error) hit_error <= 1'b1;

          if (step == 4'd6) begin
            if (no_trail || (!accumulator[21] && accumulator[20:14] != '0)) tot <= 14'd16383;
            else if (accumulator[21])                                      tot <= '0;
            else                                                           tot <= accumulator[13:0];
          end

          if (step inside {4'd4, 4'd5, 4'd6, 4'd7, 4'd9, 4'd10})
            accumulator <= base + (subtract ? ~operand : operand) + 22'(subtract);

          if (step == 4'd11) state <= keep ? OUTPUT : IDLE;
        end

        OUTPUT: begin
          result_valid <= 1'b1;
          if (result_valid && result_ready) begin
            result_valid <= 1'b0;
            state        <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Finished word, straight from the working registers. Status and end entries
  // clear them, so their low bits read as zero.
  logic uncalibrated;

  assign uncalibrated = constant_error | !calibrated;
  assign result_kind  = kind;

  always_comb begin
    result_word = {hit_error | uncalibrated, no_trail, accumulator[19:0], 2'b00, tot,
                   lead_code, trail_code};
    if (kind != KIND_HIT) result_word[53:51] = kind == KIND_STATUS ? {tot_coarse, uncalibrated} : 3'b000;
  end

endmodule
