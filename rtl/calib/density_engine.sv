// Code-density engines of eight channels each
//
// One sequencer takes the calibration words of the engines' channels one at a
// time. Each engine keeps every channel's pending injection, running widths,
// period blocks and P_cal in its own 512 rows of a shared RAM with SECDED,
// next to the histogram of the channel it calibrates. A judged injection
// updates that state and, while the histogram collects, bumps up to four
// counters, and a word that completes a period block ends with the scale
// writes of its channel. The flatness and phase checks, the table build and
// the histogram clear run as short steps between words, one engine's
// histogram at a time, so the calibration streams never wait long. ENGINES is
// 1 for one engine, or 4 for all of them on one sequencer.
module density_engine #(
  parameter int ENGINES         = 1,
  parameter int NOMINAL_PERIOD  = 157,
  parameter int NOMINAL_WIDTH   = 75,
  parameter int WIDTH_TOLERANCE = 12,
  localparam int CHANNELS       = 8 * ENGINES,
  localparam int CHANNEL_BITS   = $clog2(CHANNELS)
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [4:0]                          m_log2,

  // calibration streams, channel 8e + i of engine e on element 8e + i
  input  logic [CHANNELS-1:0]                 calibration_valid,
  input  logic [CHANNELS-1:0][28:0]           calibration_word,
  output logic [CHANNELS-1:0]                 calibration_ready,

  input  logic [CHANNELS-1:0]                 active_bank,
  input  logic [ENGINES-1:0]                  burst_active,

  // to the pulser
  output logic [ENGINES-1:0][2:0]             gate_channel,
  output logic [ENGINES-1:0]                  gate_enable,

  // table writes
  output logic                                table_request,
  output logic [CHANNEL_BITS-1:0]             table_channel,
  output logic [9:0]                          table_address,
  output logic [11:0]                         table_write_data,
  input  logic                                table_done,

  // bank swap
  output logic                                swap_valid,
  output logic [CHANNEL_BITS-1:0]             swap_channel,
  output logic                                swap_bank,
  input  logic                                swap_ready,

  // results
  output logic                                judged,
  output logic [CHANNEL_BITS-1:0]             judged_channel,
  output logic [2:0]                          judged_verdict,
  output logic                                finished,
  output logic [CHANNEL_BITS-1:0]             finished_channel,
  output logic [2:0]                          finished_status,
  output logic                                finished_falling,
  output logic [7:0]                          finished_code,
  output logic [7:0]                          finished_low_codes,
  output logic                                single_error,
  output logic                                double_error
);

  localparam int UNIT_BITS = ENGINES > 1 ? $clog2(ENGINES) : 1;
  localparam int ROW_BITS  = 9 + UNIT_BITS;

  if (ENGINES != 1 && ENGINES != 2 && ENGINES != 4) begin : g_bad_engines
    $error("density_engine: ENGINES must be 1, 2 or 4");
  end

  localparam int DATA_BITS = 29;
  localparam int ECC_BITS  = 7;

  // word types
  localparam logic [7:0] MARKER_INJECT   = 8'hF0;
  localparam logic [7:0] MARKER_OVERFLOW = 8'hF1;
  localparam logic [7:0] MARKER_PERIOD   = 8'hF2;
  localparam logic [7:0] MARKER_UNPAIRED = 8'hF3;

  // verdicts and statuses, numbered as in the model
  localparam logic [2:0] ACCEPTED   = 3'd0;
  localparam logic [2:0] LINE_HIGH  = 3'd1;
  localparam logic [2:0] NO_HIT     = 3'd2;
  localparam logic [2:0] EXTRA_HITS = 3'd3;
  localparam logic [2:0] NO_TRAIL   = 3'd4;
  localparam logic [2:0] WIDTH      = 3'd5;
  localparam logic [2:0] OVERFLOW   = 3'd6;

  localparam logic [2:0] BUILT      = 3'd1;
  localparam logic [2:0] EMPTY_BIN  = 3'd2;
  localparam logic [2:0] FULL_BIN   = 3'd3;
  localparam logic [2:0] LATTICE    = 3'd4;
  localparam logic [2:0] PHASE_BIAS = 3'd5;

  // Channel words, at {index[3], 2'b11, channel, index[2:0]}. The rising and
  // falling forms of a word sit one index apart.
  localparam logic [3:0] PENDING_WORD = 4'd0;
  localparam logic [3:0] HIT_WORD     = 4'd1;
  localparam logic [3:0] WIDTH_WORD   = 4'd2;
  localparam logic [3:0] BLOCK_WORD   = 4'd3;    // rising block, falling at 4
  localparam logic [3:0] SUMS_WORD    = 4'd5;
  localparam logic [3:0] CAL_WORD     = 4'd6;    // P_cal of bank 0, bank 1 at 7
  localparam logic [3:0] RISE_SLOTS   = 4'd8;
  localparam logic [3:0] FALL_SLOTS   = 4'd11;
  localparam logic [3:0] FIGURES_WORD = 4'd14;   // sums word when the histogram completed

  localparam logic [12:0] WIDTH_START_0 = 13'(NOMINAL_WIDTH * 16);
  localparam logic [12:0] WIDTH_START_1 = 13'((NOMINAL_WIDTH - NOMINAL_PERIOD) * 16);
  localparam logic [13:0] BLOCK_START   = 14'(NOMINAL_PERIOD * 64);
  localparam logic [14:0] CAL_NOMINAL   = 15'(NOMINAL_PERIOD * 128);
  localparam logic signed [13:0] TOLERANCE = 14'(WIDTH_TOLERANCE * 16);
  localparam logic [8:0]  COUNTS_RISE   = 9'd0;       // accepted injections, at rising code 0
  localparam logic [8:0]  COUNTS_FALL   = 9'd256;     // split injections, at falling code 0

  // RAM and its coder. A read and a write never go out in the same cycle,
  // so both take one address register. Row {engine, row of the engine}
  // holds one word, and with several engines each EBR keeps nine bits of
  // every row, so no multiplexer sits between the EBRs and the decoder.
  localparam int RAM_ADDRESS_BITS = ENGINES == 1 ? 9 : ROW_BITS;
  localparam int READ_CYCLES      = 3;
  localparam int INIT_UNITS       = ENGINES == 1 ? 1 : ENGINES / 2;

  logic                 ram_read;
  logic                 ram_write;
  logic                 ram_twin;
  logic [ROW_BITS-1:0]  ram_address;
  logic [DATA_BITS-1:0] ram_write_data;
  logic [ECC_BITS-1:0]  ram_write_ecc;
  logic [35:0]          ram_read_word;
  logic [DATA_BITS-1:0] decoded;
  logic                 corrected;
  logic                 detected;

  secded_encoder #(.DATA_BITS(DATA_BITS), .ECC_BITS(ECC_BITS)) encoder (
    .data(ram_write_data), .ecc(ram_write_ecc)
  );

  engine_ram #(.ADDRESS_BITS(RAM_ADDRESS_BITS)) ram (
    .clk,
    .write_enable  (ram_write),
    .write_address (ram_address[RAM_ADDRESS_BITS-1:0]),
    .write_data    ({ram_write_ecc, ram_write_data}),
    .write_twin    (ram_twin),
    .read_enable   (ram_read),
    .read_address  (ram_address[RAM_ADDRESS_BITS-1:0]),
    .read_data     (ram_read_word)
  );

  if (ENGINES == 1) begin : g_one_engine
    logic unused_row;
    assign unused_row = ram_address[ROW_BITS-1];
  end

  secded_decoder #(.DATA_BITS(DATA_BITS), .ECC_BITS(ECC_BITS)) decoder (
    .data_in(ram_read_word[DATA_BITS-1:0]), .ecc_in(ram_read_word[35:DATA_BITS]),
    .data_out(decoded), .corrected, .detected
  );

  // Sequencer
  typedef enum logic [5:0] {
    INIT, IDLE, READ_WAIT, TABLE_WAIT,
    PENDING_LOAD, DISPATCH, HIT_STORE, SLOT_WRITE, MARK, SLOT_CLEAR,
    JUDGE_HIT, JUDGE_WIDTH, JUDGE_DIFFERENCE, JUDGE_VERDICT, JUDGE_BRANCH, JUDGE_SLOT, JUDGE_PERIOD,
    BLOCK_READ, BLOCK_ADD, SUMS_READ, SUMS_WRITE, BLOCK_NEXT,
    BUMP_PREPARE, BUMP, BUMP_WRITE,
    FINISH_SUMS, FINISH_SPLIT, FINISH_COUNTS, PHASE_MULTIPLY, PHASE_PRODUCT, PHASE_SHIFT, PHASE_DIFFERENCE, PHASE_COMPARE,
    JUDGE_END, PENDING_END,
    FLAT_START, FLAT_FIGURES, FLAT_LIMIT, FLAT_STEP, FLAT_COMPARE, FLAT_CHECK, FLAT_RESULT, FLAT_END, FLAT_CAL,
    BUILD_STEP, BUILD_SUM, BUILD_SHIFT, BUILD_FLAG,
    CLEAR_STEP,
    SCALE_START, SCALE_SUMS, SCALE_CAL, SCALE_LOAD, SCALE_DIVIDE, SCALE_LOW, SCALE_HIGH, SCALE_NEXT
  } state_t;

  typedef enum logic [1:0] {TASK_NONE, TASK_FLAT, TASK_BUILD, TASK_CLEAR} task_t;

  state_t state;
  state_t resume;
  task_t  background;

  logic [1:0]  wait_count;
  logic [CHANNEL_BITS-1:0] pointer;
  logic        owed;

  // word in hand, its channel as {engine, channel of the engine}
  logic [CHANNEL_BITS-1:0] channel;
  logic [UNIT_BITS-1:0]    unit;
  logic [28:0] word;
  logic [28:0] data;

  assign unit = ENGINES == 1 ? '0 : UNIT_BITS'(channel >> 3);

  // pending injection of the channel in hand
  logic        pending;
  logic        low;
  logic        spoiled;
  logic        unpaired;
  logic [1:0]  hits;
  logic        counted;
  logic [3:0]  toggle;

  // judgement, with side 0 for the rising and 1 for the falling polarity
  logic [21:0] hit;
  logic [12:0] width_unsplit;
  logic [12:0] width_split;
  logic [1:0]  measured;
  logic [7:0]  rise_period;
  logic [7:0]  fall_period;
  logic [2:0]  verdict;
  logic        side;
  logic [2:0]  bump_index;
  logic        finish_due;
  logic        calibrating_match;
  logic        count_this;

  // Each engine's histogram. The figures its checks take from the moment it
  // completes are kept in FIGURES_WORD of the channel, not in flops.
  logic [ENGINES-1:0][2:0]  calibrating;
  logic [ENGINES-1:0]       collecting;
  logic [ENGINES-1:0][4:0]  m;
  logic [ENGINES-1:0]       phase_pass;
  logic [ENGINES-1:0]       flat_due;
  logic [7:0]               phase_taps;
  logic [28:0]              phase_product;

  // flatness, build and clear walk of one engine at a time
  logic [UNIT_BITS-1:0] task_unit;
  logic [CHANNEL_BITS-1:0] task_channel;
  logic        shadow;
  logic        polarity;
  logic [7:0]  code;
  logic [7:0]  last_code;
  logic [7:0]  low_codes;
  logic [2:0]  fail_status;
  logic [7:0]  fail_code;
  logic [7:0]  first_low;
  logic        code_empty;
  logic        code_full;
  logic        code_low;
  logic [29:0] twice_below;

  assign task_channel = CHANNEL_BITS'({task_unit, calibrating[task_unit]});

  // shared arithmetic: period sum, product, table entry and quotient
  logic [29:0] accumulator;
  logic [15:0] remainder;
  logic [14:0] divisor;
  logic [4:0]  steps;
  logic        round_bit;

  // scale writes
  logic        scale_due;
  logic        scale_bank;
  logic        scale_single;

  function automatic logic [ROW_BITS-1:0] channel_address(input logic [CHANNEL_BITS-1:0] channel_number,
                                                         input logic [3:0] index);
    logic [UNIT_BITS-1:0] engine;
    engine = ENGINES == 1 ? '0 : UNIT_BITS'(channel_number >> 3);
    return {engine, index[3], 2'b11, channel_number[2:0], index[2:0]};
  endfunction

  // Ages 2 to 10 of one polarity share three slot words, three 8-bit periods
  // each, lowest age in the low lane.
  function automatic logic [3:0] slot_of(input logic [3:0] slot_age);
    return slot_age <= 4'd4 ? 4'd0 : slot_age <= 4'd7 ? 4'd1 : 4'd2;
  endfunction

  function automatic logic [1:0] lane_of(input logic [3:0] slot_age);
    case (slot_age)
      4'd2, 4'd5, 4'd8: return 2'd0;
      4'd3, 4'd6, 4'd9: return 2'd1;
      default:          return 2'd2;
    endcase
  endfunction

  // Flatness limit of a polarity, codes 1 to n - 2 but at most 191, set
  // before its walk starts
  function automatic logic [7:0] last_of(input logic [7:0] taps);
    return taps < 8'd3 ? 8'd0 : taps - 8'd2 > 8'd191 ? 8'd191 : taps - 8'd2;
  endfunction

  // Word fields. The age is taken from the pending word as it is loaded and
  // registered there, which keeps the subtraction off the dispatch decision.
  logic [10:0] word_sample;
  logic [7:0]  word_type;
  logic [10:0] pending_age;
  logic [3:0]  age;
  logic        in_span;
  logic        late;

  assign word_sample = word[28:18];
  assign word_type   = word[17:10];
  assign pending_age = word_sample - data[10:0];

  // Hit fields and the age of the sighting on the current side
  logic [7:0]  lead_code;
  logic [7:0]  trail_code;
  logic [1:0]  tot;
  logic [3:0]  lead_age;
  logic [3:0]  second_age;
  logic        second_in_span;

  assign lead_code      = hit[17:10];
  assign trail_code     = hit[9:2];
  assign tot            = hit[1:0];
  assign lead_age       = hit[21:18] - toggle;
  assign second_age     = lead_age + (side ? 4'(tot) : 4'd0) + 4'd1;
  assign second_in_span = second_age <= 4'd10;

  // Verdict and the running width of the hit's kind. The difference is
  // registered in its own state, and the tolerance is tested as two compares
  // with constants rather than through a magnitude.
  logic [2:0]  verdict_next;
  logic        width_reached;
  logic [12:0] running;
  logic [8:0]  raw_width;
  logic [13:0] width_difference;
  logic        width_outside;
  logic [12:0] running_next;

  assign running       = tot[0] ? width_split : width_unsplit;
  assign raw_width     = {1'b0, lead_code} - {1'b0, trail_code};
  assign width_outside = $signed(width_difference) > TOLERANCE || $signed(width_difference) < -TOLERANCE;
  assign running_next  = width_difference[13] ? running - 13'd1 :
                         width_difference != '0 ? running + 13'd1 : running;

  always_comb begin
    width_reached = 1'b0;
    if (spoiled)                       verdict_next = OVERFLOW;
    else if (!low)                     verdict_next = LINE_HIGH;
    else if (hits == 2'd0)             verdict_next = NO_HIT;
    else if (hits != 2'd1 || unpaired) verdict_next = EXTRA_HITS;
    else if (trail_code == 8'hFF)      verdict_next = NO_TRAIL;
    else if (tot > 2'd1)               verdict_next = WIDTH;
    else begin
      width_reached = 1'b1;
      verdict_next  = width_outside ? WIDTH : ACCEPTED;
    end
  end

  // Period block of the current side
  logic [7:0]  period;
  logic [13:0] block_sum;
  assign period = side ? fall_period : rise_period;

  // Powers of two of m, for the word's engine and for the walking engine.
  // They are registered every cycle, a cycle behind a change of engine, and
  // no step uses them that early. CALIBRATION holds m to 12 to 20, so only
  // the nine bits from 2^(m-12) up are decoded and the rest are zero.
  logic [4:0]  word_m;
  logic [4:0]  task_m;
  logic [8:0]  complete_power;
  logic [8:0]  task_power;
  logic [20:0] complete_level;
  logic [20:0] full_level;
  logic [20:0] low_level;
  logic [20:0] entry_round;

  assign word_m = m[unit];
  assign task_m = m[task_unit];

  always_ff @(posedge clk) begin
    complete_power <= 9'd1 << (word_m - 5'd12);
    task_power     <= 9'd1 << (task_m - 5'd12);
  end

  assign complete_level = {complete_power, 12'd0};
  assign full_level     = {5'd0, task_power, 7'd0};
  assign low_level      = {9'd0, task_power, 3'd0};
  assign entry_round    = {11'd0, task_power, 1'b0};

  // Histogram bumps: leading and trailing first sightings, their second
  // sightings, the split count and the count of accepted injections
  logic [8:0]  bump_code;
  logic [8:0]  bump_address;
  logic        bump_used;
  logic [8:0]  bump_address_held;
  logic        bump_used_held;
  logic [20:0] bump_value;

  always_comb begin
    case (bump_index)
      3'd0:    bump_code = {1'b0, lead_code};
      3'd1:    bump_code = {1'b0, trail_code};
      3'd2:    bump_code = {1'b0, lead_code} + {1'b0, rise_period};
      default: bump_code = {1'b0, trail_code} + {1'b0, fall_period};
    endcase
    case (bump_index)
      3'd0, 3'd2: bump_address = {1'b0, bump_code[7:0]};
      3'd1, 3'd3: bump_address = {1'b1, bump_code[7:0]};
      3'd4:       bump_address = COUNTS_FALL;
      default:    bump_address = COUNTS_RISE;
    endcase
    case (bump_index)
      3'd0, 3'd1: bump_used = bump_code != '0 && bump_code < 9'd192;
      3'd2:       bump_used = rise_period != '0 && bump_code < 9'd192;
      3'd3:       bump_used = fall_period != '0 && bump_code < 9'd192;
      3'd4:       bump_used = tot == 2'd1;
      default:    bump_used = 1'b1;
    endcase
  end

  assign bump_value = data[20:0] == '1 ? data[20:0] : data[20:0] + 21'd1;

  // Result of the polarity just read
  logic [2:0]  result_status;
  logic [7:0]  result_code;

  // Phase limit, 64 + (6144 >> floor(m / 2)) in 1/16 bin, and the rounding,
  // which is the last bit shifted out and goes in as a carry
  logic [7:0]  phase_limit;
  logic [14:0] phase_difference;
  logic [14:0] phase_held;
  logic        phase_overflow;

  always_ff @(posedge clk) begin
    case (word_m[4:1])
      4'd6:    phase_limit <= 8'd64 + 8'd96;
      4'd7:    phase_limit <= 8'd64 + 8'd48;
      4'd8:    phase_limit <= 8'd64 + 8'd24;
      4'd9:    phase_limit <= 8'd64 + 8'd12;
      default: phase_limit <= 8'd64 + 8'd6;
    endcase
  end

  assign phase_difference = 15'(accumulator[13:0]) - 15'(signed'(width_unsplit)) + 15'(round_bit);

  // A1 of at most 2^21 - 1 times n below 256 fits in 29 bits. The product goes
  // to two multipliers and is registered behind them, because the multiplier
  // and the adder that joins its halves take most of a cycle.
  always_ff @(posedge clk) phase_product <= 29'(data[20:0]) * 29'(phase_taps);

  // Table entry from the shifted sum, saturating at 4095
  logic [11:0] entry;
  logic [15:0] scale;

  assign entry = accumulator[29:12] != '0 ? 12'hFFF : accumulator[11:0];
  assign scale = accumulator[29:16] != '0 ? 16'hFFFF : accumulator[15:0];

  // Period P of a sums word, rising plus falling block, and the taps of
  // each polarity, a block sum over 64 rounded
  logic [14:0] period_pair;
  logic [7:0]  rise_taps;
  logic [7:0]  fall_taps;

  assign period_pair = 15'(data[13:0]) + 15'(data[27:14]);
  assign rise_taps   = data[13:6] + 8'(data[5]);
  assign fall_taps   = data[27:20] + 8'(data[19]);

  // Divider step
  logic [16:0] trial;
  assign trial = {remainder, accumulator[29]} - {2'b00, divisor};

  // Round-robin token. The token rests on a channel for a cycle while its
  // valid is registered, and the channel is ready in the next cycle only if
  // it was valid, so ready never depends on valid in the same cycle and no
  // wide multiplexer sits in front of the sequencer. A valid word stays until
  // it is taken, so ready always meets valid. After every word one step of
  // other work goes first, if there is any, so a steady stream of words
  // cannot hold off the build. The summaries of pending work are registered
  // and may be a cycle old, which only moves a step by a cycle.
  logic                    pointer_valid;
  logic                    other_work;
  logic                    any_valid;
  logic                    flat_any;
  logic [UNIT_BITS-1:0]    flat_next;
  logic                    word_turn;
  logic                    taking;

  always_ff @(posedge clk) begin
    other_work <= background != TASK_NONE || flat_due != '0;
    any_valid  <= |calibration_valid;
    flat_any   <= flat_due != '0;
    flat_next <= '0;
    for (int u = ENGINES - 1; u >= 0; u--) if (flat_due[u]) flat_next <= UNIT_BITS'(u);
  end

  assign word_turn = !(owed && other_work);
  assign taking    = state == IDLE && word_turn && pointer_valid;

  // The word of the channel that holds the token. The token is a one-hot
  // copy of the pointer kept in step with it, so neither the select nor
  // ready waits for a decode.
  logic [28:0]         offered;
  logic [CHANNELS-1:0] token;

  assign calibration_ready = token & {CHANNELS{taking}};

  stream_select #(.INPUTS(CHANNELS), .WIDTH(29)) offered_select (
    .word (calibration_word), .select (token), .selected (offered)
  );

  always_ff @(posedge clk) begin
    ram_read     <= 1'b0;
    ram_write    <= 1'b0;
    ram_twin     <= 1'b0;
    judged       <= 1'b0;
    finished     <= 1'b0;
    single_error <= state == READ_WAIT && wait_count == 2'(READ_CYCLES - 1) && corrected;
    double_error <= state == READ_WAIT && wait_count == 2'(READ_CYCLES - 1) && detected;

    if (!rst_n) begin
      state         <= INIT;
      background    <= TASK_NONE;
      pointer       <= '0;
      token         <= CHANNELS'(1);
      pointer_valid <= 1'b0;
      owed          <= 1'b0;
      wait_count    <= '0;
      code          <= '0;
      polarity      <= 1'b0;
      collecting    <= '0;
      calibrating   <= '0;
      flat_due      <= '0;
      task_unit     <= '0;
      channel       <= '0;
      scale_due     <= 1'b0;
      table_request <= 1'b0;
      swap_valid    <= 1'b0;
    end else begin
      if (swap_valid && swap_ready) swap_valid <= 1'b0;

      case (state)
        // Every word but the P_cal of both banks starts as after power-up.
        // The lower half of the engines is walked, and each write goes to the
        // same row of the upper half as well.
        INIT: begin
          ram_write      <= !(!polarity && code[7:6] == 2'b11 && code[2:1] == 2'b11);
          ram_twin       <= ENGINES > 1;
          ram_address    <= ROW_BITS'({unit, polarity, code});
          ram_write_data <= '0;
          if (!polarity && code[7:6] == 2'b11 && code[2:0] == WIDTH_WORD[2:0])
            ram_write_data <= 29'({2'b00, WIDTH_START_1, WIDTH_START_0});
          if (!polarity && code[7:6] == 2'b11 && code[2:0] == SUMS_WORD[2:0])
            ram_write_data <= 29'({BLOCK_START, BLOCK_START});
          {polarity, code} <= {polarity, code} + 9'd1;
          if ({polarity, code} == 9'h1FF) begin
            channel <= CHANNEL_BITS'(channel + 8);
            if (32'(unit) == INIT_UNITS - 1) begin
              channel    <= '0;
              m          <= {ENGINES{m_log2}};
              collecting <= '1;
              state      <= IDLE;
            end
          end
        end

        IDLE: begin
          owed <= 1'b0;
          if (taking) begin
            owed          <= 1'b1;
            channel       <= pointer;
            word          <= offered;
            pointer       <= pointer + 1'b1;
            token         <= {token[CHANNELS-2:0], token[CHANNELS-1]};
            pointer_valid <= 1'b0;
            ram_read      <= 1'b1;
            ram_address   <= channel_address(pointer, PENDING_WORD);
            resume        <= PENDING_LOAD;
            state         <= READ_WAIT;
          end else begin
            pointer_valid <= calibration_valid[pointer];
            if (!calibration_valid[pointer]) begin
              pointer <= pointer + 1'b1;
              token   <= {token[CHANNELS-2:0], token[CHANNELS-1]};
            end
            if (!(any_valid && word_turn)) begin
              // a step works on the walking engine's channel in hand
              channel <= task_channel;
              case (background)
                TASK_FLAT:  state <= FLAT_STEP;
                TASK_BUILD: state <= BUILD_STEP;
                TASK_CLEAR: state <= CLEAR_STEP;
                default: begin
                  if (flat_any) begin
                    task_unit <= flat_next;
                    state     <= FLAT_START;
                  end
                end
              endcase
            end
          end
        end

        READ_WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'(READ_CYCLES - 1)) begin
            wait_count <= '0;
            data       <= decoded;
            state      <= resume;
          end
        end

        TABLE_WAIT: begin
          if (table_done) begin
            table_request <= 1'b0;
            state         <= resume;
          end
        end

        // Word of a channel, with its pending injection in data
        PENDING_LOAD: begin
          {pending, low, spoiled, unpaired, hits, counted} <= data[17:11];
          toggle  <= data[3:0];
          age     <= pending_age[3:0];
          calibrating_match <= channel[2:0] == calibrating[unit];
          in_span <= pending_age >= 11'd2 && pending_age <= 11'd10;
          late    <= !pending_age[10] && pending_age >= 11'd16;
          state   <= DISPATCH;
        end

        DISPATCH: begin
          state <= IDLE;
          if (pending && (word_type == MARKER_INJECT || late)) begin
            ram_read    <= 1'b1;
            ram_address <= channel_address(channel, HIT_WORD);
            resume      <= JUDGE_HIT;
            state       <= READ_WAIT;
          end else if (word_type == MARKER_INJECT) begin
            state <= MARK;
          end else if (pending && word_type == MARKER_OVERFLOW) begin
            ram_write      <= 1'b1;
            ram_write_data <= data | 29'(1 << 15);
          end else if (pending && in_span) begin
            if (word_type == MARKER_UNPAIRED) begin
              ram_write      <= 1'b1;
              ram_write_data <= data | 29'(1 << 14);
            end else if (word_type == MARKER_PERIOD) begin
              ram_read    <= 1'b1;
              ram_address <= channel_address(channel, (word[1] ? FALL_SLOTS : RISE_SLOTS) + slot_of(age));
              resume      <= SLOT_WRITE;
              state       <= READ_WAIT;
            end else if (word_type < 8'hC0) begin
              ram_write      <= 1'b1;
              ram_write_data <= {data[28:14], hits == 2'd0 ? 2'd1 : 2'd2, data[11:0]};
              if (hits == 2'd0) state <= HIT_STORE;
            end
          end
        end

        // the first hit in the span is kept
        HIT_STORE: begin
          ram_write      <= 1'b1;
          ram_address    <= channel_address(channel, HIT_WORD);
          ram_write_data <= word;
          state          <= IDLE;
        end

        SLOT_WRITE: begin
          ram_write      <= 1'b1;
          ram_write_data <= data;
          case (lane_of(age))
            2'd0:    ram_write_data[7:0]   <= word[9:2];
            2'd1:    ram_write_data[15:8]  <= word[9:2];
            default: ram_write_data[23:16] <= word[9:2];
          endcase
          state <= IDLE;
        end

        // A new injection: pending word, then the six slot words cleared
        MARK: begin
          ram_write      <= 1'b1;
          ram_address    <= channel_address(channel, PENDING_WORD);
          ram_write_data <= 29'({1'b1, word[9], 4'b0000, calibrating_match && collecting[unit] && !burst_active[unit],
                                 word_sample});
          bump_index     <= '0;
          state          <= SLOT_CLEAR;
        end

        SLOT_CLEAR: begin
          ram_write      <= 1'b1;
          ram_address    <= channel_address(channel, RISE_SLOTS + 4'(bump_index));
          ram_write_data <= '0;
          bump_index     <= bump_index + 3'd1;
          if (bump_index == 3'd5) state <= scale_due ? SCALE_START : IDLE;
        end

        // Judgement: hit and widths, then the verdict
        JUDGE_HIT: begin
          hit         <= data[21:0];
          ram_read    <= 1'b1;
          ram_address <= channel_address(channel, WIDTH_WORD);
          resume      <= JUDGE_WIDTH;
          state       <= READ_WAIT;
        end

        JUDGE_WIDTH: begin
          {measured, width_split, width_unsplit} <= data[27:0];
          state <= JUDGE_DIFFERENCE;
        end

        JUDGE_DIFFERENCE: begin
          width_difference <= {raw_width[8], raw_width, 4'b0000} - {running[12], running};
          state            <= JUDGE_VERDICT;
        end

        JUDGE_VERDICT: begin
          verdict <= verdict_next;
          if (width_reached) begin
            if (tot[0]) width_split   <= running_next;
            else        width_unsplit <= running_next;
          end
          state <= JUDGE_BRANCH;
        end

        JUDGE_BRANCH: begin
          judged         <= 1'b1;
          judged_channel <= channel;
          judged_verdict <= verdict;
          count_this     <= counted && calibrating_match && collecting[unit];
          rise_period    <= '0;
          fall_period    <= '0;
          side           <= 1'b0;
          state          <= verdict == ACCEPTED ? JUDGE_SLOT : JUDGE_END;
        end

        // second sightings sit one sample after the first
        JUDGE_SLOT: begin
          ram_read    <= second_in_span;
          ram_address <= channel_address(channel, (side ? FALL_SLOTS : RISE_SLOTS) + slot_of(second_age));
          resume      <= JUDGE_PERIOD;
          state       <= second_in_span ? READ_WAIT : JUDGE_PERIOD;
        end

        JUDGE_PERIOD: begin
          if (second_in_span) begin
            case ({side, lane_of(second_age)})
              3'b000:  rise_period <= data[7:0];
              3'b001:  rise_period <= data[15:8];
              3'b010:  rise_period <= data[23:16];
              3'b100:  fall_period <= data[7:0];
              3'b101:  fall_period <= data[15:8];
              default: fall_period <= data[23:16];
            endcase
          end
          side  <= !side;
          state <= side ? BLOCK_READ : JUDGE_SLOT;
        end

        // Period blocks of 64 samples, rising then falling
        BLOCK_READ: begin
          state <= BLOCK_NEXT;
          if (period != '0) begin
            ram_read    <= 1'b1;
            ram_address <= channel_address(channel, BLOCK_WORD + 4'(side));
            resume      <= BLOCK_ADD;
            state       <= READ_WAIT;
          end
        end

        BLOCK_ADD: begin
          ram_write      <= 1'b1;
          ram_write_data <= 29'({data[19:14] + 6'd1, data[13:0] + 14'(period)});
          block_sum      <= data[13:0] + 14'(period);
          state          <= BLOCK_NEXT;
          if (data[19:14] == 6'd63) begin
            ram_write_data     <= '0;
            measured[side]     <= 1'b1;
            scale_due          <= 1'b1;
            state              <= SUMS_READ;
          end
        end

        SUMS_READ: begin
          ram_read    <= 1'b1;
          ram_address <= channel_address(channel, SUMS_WORD);
          resume      <= SUMS_WRITE;
          state       <= READ_WAIT;
        end

        SUMS_WRITE: begin
          ram_write      <= 1'b1;
          ram_write_data <= side ? {1'b0, block_sum, data[13:0]} : {data[28:14], block_sum};
          state          <= BLOCK_NEXT;
        end

        BLOCK_NEXT: begin
          side       <= !side;
          bump_index <= '0;
          finish_due <= 1'b0;
          state      <= side ? BUMP_PREPARE : BLOCK_READ;
        end

        // Histogram, while it collects for this channel
        BUMP_PREPARE: begin
          bump_address_held <= bump_address;
          bump_used_held    <= bump_used;
          state             <= BUMP;
        end

        BUMP: begin
          if (!(count_this && measured == 2'b11) || bump_index == 3'd6) begin
            state <= finish_due ? FINISH_SUMS : JUDGE_END;
          end else if (bump_used_held) begin
            ram_read    <= 1'b1;
            ram_address <= {unit, bump_address_held};
            resume      <= BUMP_WRITE;
            state       <= READ_WAIT;
          end else begin
            bump_index <= bump_index + 3'd1;
            state      <= BUMP_PREPARE;
          end
        end

        BUMP_WRITE: begin
          ram_write      <= 1'b1;
          ram_write_data <= 29'(bump_value);
          bump_index     <= bump_index + 3'd1;
          if (bump_index == 3'd5 && bump_value == complete_level) begin
            finish_due       <= 1'b1;
            collecting[unit] <= 1'b0;
          end
          state <= BUMP_PREPARE;
        end

        // Histogram complete: the period figures of this moment and the phase check
        FINISH_SUMS: begin
          ram_read    <= 1'b1;
          ram_address <= channel_address(channel, SUMS_WORD);
          resume      <= FINISH_SPLIT;
          state       <= READ_WAIT;
        end

        FINISH_SPLIT: begin
          phase_taps     <= rise_taps;
          ram_write      <= 1'b1;
          ram_address    <= channel_address(channel, FIGURES_WORD);
          ram_write_data <= data;
          state          <= FINISH_COUNTS;
        end

        FINISH_COUNTS: begin
          ram_read    <= 1'b1;
          ram_address <= {unit, COUNTS_FALL};
          resume      <= PHASE_MULTIPLY;
          state       <= READ_WAIT;
        end

        // A1 * n from the registered product, then shifted by m - 4
        PHASE_MULTIPLY: begin
          state <= PHASE_PRODUCT;
        end

        PHASE_PRODUCT: begin
          accumulator <= 30'(phase_product);
          steps       <= word_m - 5'd4;
          state       <= PHASE_SHIFT;
        end

        PHASE_SHIFT: begin
          accumulator <= accumulator >> 1;
          round_bit   <= accumulator[0];
          steps       <= steps - 5'd1;
          if (steps == 5'd1) state <= PHASE_DIFFERENCE;
        end

        PHASE_DIFFERENCE: begin
          phase_held     <= phase_difference;
          phase_overflow <= accumulator[29:14] != '0;
          state          <= PHASE_COMPARE;
        end

        PHASE_COMPARE: begin
          phase_pass[unit] <= $signed(phase_held) <= $signed({7'd0, phase_limit}) &&
                              $signed(phase_held) >= -$signed({7'd0, phase_limit}) && !phase_overflow;
          flat_due[unit]   <= 1'b1;
          state            <= JUDGE_END;
        end

        JUDGE_END: begin
          ram_write      <= 1'b1;
          ram_address    <= channel_address(channel, WIDTH_WORD);
          ram_write_data <= 29'({measured, width_split, width_unsplit});
          state          <= word_type == MARKER_INJECT ? MARK : PENDING_END;
        end

        PENDING_END: begin
          ram_write      <= 1'b1;
          ram_address    <= channel_address(channel, PENDING_WORD);
          ram_write_data <= '0;
          state          <= scale_due ? SCALE_START : IDLE;
        end

        // Flatness, one code a step
        FLAT_START: begin
          flat_due[task_unit] <= 1'b0;
          background          <= TASK_FLAT;
          channel             <= task_channel;
          polarity            <= 1'b0;
          code                <= 8'd1;
          low_codes           <= '0;
          fail_status         <= BUILT;
          fail_code           <= '0;
          first_low           <= '0;
          state               <= FLAT_FIGURES;
        end

        FLAT_FIGURES: begin
          ram_read    <= 1'b1;
          ram_address <= channel_address(channel, FIGURES_WORD);
          resume      <= FLAT_LIMIT;
          state       <= READ_WAIT;
        end

        FLAT_LIMIT: begin
          last_code <= last_of(polarity ? fall_taps : rise_taps);
          state     <= IDLE;
        end

        FLAT_STEP: begin
          if (code > last_code) begin
            state <= FLAT_RESULT;
          end else begin
            ram_read    <= 1'b1;
            ram_address <= {unit, polarity, code};
            resume      <= FLAT_COMPARE;
            state       <= READ_WAIT;
          end
        end

        FLAT_COMPARE: begin
          code_empty <= data[20:0] == '0;
          code_full  <= data[20:0] > full_level;
          code_low   <= data[20:0] < low_level;
          state      <= FLAT_CHECK;
        end

        FLAT_CHECK: begin
          if (fail_status == BUILT && (code_empty || code_full)) begin
            fail_status <= code_empty ? EMPTY_BIN : FULL_BIN;
            fail_code   <= code;
          end
          if (code_low) begin
            low_codes <= low_codes + 8'd1;
            if (first_low == '0) first_low <= code;
          end
          code  <= code + 8'd1;
          state <= IDLE;
        end

        FLAT_RESULT: begin
          result_status <= fail_status == BUILT && low_codes > 8'd8 ? LATTICE : fail_status;
          result_code   <= fail_status == BUILT && low_codes > 8'd8 ? first_low : fail_code;
          state         <= FLAT_END;
        end

        FLAT_END: begin
          state <= IDLE;
          if (!polarity && result_status == BUILT) begin
            polarity    <= 1'b1;
            code        <= 8'd1;
            low_codes   <= '0;
            fail_status <= BUILT;
            fail_code   <= '0;
            first_low   <= '0;
            ram_read    <= 1'b1;
            ram_address <= channel_address(channel, FIGURES_WORD);
            resume      <= FLAT_LIMIT;
            state       <= READ_WAIT;
          end else begin
            finished           <= 1'b1;
            finished_channel   <= channel;
            finished_falling   <= polarity;
            finished_low_codes <= low_codes;
            finished_status    <= result_status == BUILT && !phase_pass[task_unit] ? PHASE_BIAS : result_status;
            finished_code      <= result_code;
            polarity           <= 1'b0;
            code               <= '0;
            twice_below        <= 30'(entry_round);
            shadow             <= !active_bank[channel];
            background         <= TASK_CLEAR;
            if (result_status == BUILT && phase_pass[task_unit]) begin
              background  <= TASK_BUILD;
              ram_read    <= 1'b1;
              ram_address <= channel_address(channel, FIGURES_WORD);
              resume      <= FLAT_CAL;
              state       <= READ_WAIT;
            end
          end
        end

        // P_cal of the bank being built, from the figures of the completion
        FLAT_CAL: begin
          ram_write      <= 1'b1;
          ram_address    <= channel_address(channel, CAL_WORD + 4'(shadow));
          ram_write_data <= 29'(period_pair);
          state          <= IDLE;
        end

        // Table build, one entry a step
        BUILD_STEP: begin
          if (code == '0) begin
            accumulator <= '0;
            steps       <= '0;
            state       <= BUILD_SHIFT;
          end else begin
            ram_read    <= 1'b1;
            ram_address <= {unit, polarity, code};
            resume      <= BUILD_SUM;
            state       <= READ_WAIT;
          end
        end

        // The running sum starts at 2^(m-11), which rounds every entry. It
        // cannot overflow, because 191 saturated counters stay below 2^29.
        BUILD_SUM: begin
          accumulator <= twice_below + 30'(data[20:0]);
          twice_below <= twice_below + 30'({data[20:0], 1'b0});
          steps       <= task_m - 5'd10;
          state       <= BUILD_SHIFT;
        end

        BUILD_SHIFT: begin
          if (steps != '0) begin
            accumulator <= accumulator >> 1;
            steps       <= steps - 5'd1;
          end else begin
            table_request    <= 1'b1;
            table_channel    <= channel;
            table_address    <= {shadow, polarity, code};
            table_write_data <= entry;
            code             <= code == 8'd191 ? 8'd0 : code + 8'd1;
            if (code == 8'd191) begin
              polarity    <= 1'b1;
              twice_below <= 30'(entry_round);
            end
            resume <= code == 8'd191 && polarity ? BUILD_FLAG : IDLE;
            state  <= TABLE_WAIT;
          end
        end

        BUILD_FLAG: begin
          table_request    <= 1'b1;
          table_address    <= {shadow, 1'b0, 8'd198};
          table_write_data <= 12'd1;
          scale_single     <= 1'b1;
          scale_bank       <= shadow;
          resume           <= SCALE_SUMS;
          state            <= TABLE_WAIT;
        end

        // Scale writes of one channel, both banks at the end of the word that
        // completed a period block, or the bank just built
        SCALE_START: begin
          scale_due    <= 1'b0;
          scale_single <= 1'b0;
          scale_bank   <= 1'b0;
          state        <= SCALE_SUMS;
        end

        SCALE_SUMS: begin
          ram_read    <= 1'b1;
          ram_address <= channel_address(channel, SUMS_WORD);
          resume      <= SCALE_CAL;
          state       <= READ_WAIT;
        end

        SCALE_CAL: begin
          divisor     <= period_pair;
          ram_read    <= 1'b1;
          ram_address <= channel_address(channel, CAL_WORD + 4'(scale_bank));
          resume      <= SCALE_LOAD;
          state       <= READ_WAIT;
        end

        SCALE_LOAD: begin
          accumulator <= {data[14:0] == '0 ? CAL_NOMINAL : data[14:0], 1'b0, divisor[14:1]};
          remainder   <= '0;
          steps       <= 5'd29;
          state       <= SCALE_DIVIDE;
        end

        SCALE_DIVIDE: begin
          if (trial[16]) begin
            remainder   <= {remainder[14:0], accumulator[29]};
            accumulator <= {accumulator[28:0], 1'b0};
          end else begin
            remainder   <= trial[15:0];
            accumulator <= {accumulator[28:0], 1'b1};
          end
          steps <= steps - 5'd1;
          if (steps == '0) state <= SCALE_LOW;
        end

        SCALE_LOW: begin
          table_request    <= 1'b1;
          table_channel    <= channel;
          table_address    <= {scale_bank, 1'b0, 8'd199};
          table_write_data <= scale[11:0];
          resume           <= SCALE_HIGH;
          state            <= TABLE_WAIT;
        end

        SCALE_HIGH: begin
          table_request    <= 1'b1;
          table_address    <= {scale_bank, 1'b0, 8'd200};
          table_write_data <= {8'd0, scale[15:12]};
          resume           <= SCALE_NEXT;
          state            <= TABLE_WAIT;
        end

        SCALE_NEXT: begin
          state <= IDLE;
          if (!scale_single && !scale_bank) begin
            scale_bank  <= 1'b1;
            ram_read    <= 1'b1;
            ram_address <= channel_address(channel, CAL_WORD + 4'd1);
            resume      <= SCALE_LOAD;
            state       <= READ_WAIT;
          end else if (scale_single) begin
            swap_valid   <= 1'b1;
            swap_channel <= channel;
            swap_bank    <= shadow;
            background   <= TASK_CLEAR;
            polarity     <= 1'b0;
            code         <= '0;
          end
        end

        // Histogram clear, then the engine's next channel
        CLEAR_STEP: begin
          ram_write        <= 1'b1;
          ram_address      <= {unit, polarity, code};
          ram_write_data   <= '0;
          {polarity, code} <= {polarity, code} + 9'd1;
          if (code == 8'd191) begin
            polarity <= 1'b1;
            code     <= '0;
            if (polarity) begin
              background             <= TASK_NONE;
              calibrating[task_unit] <= calibrating[task_unit] + 3'd1;
              m[task_unit]           <= m_log2;
              collecting[task_unit]  <= 1'b1;
              polarity               <= 1'b0;
            end
          end
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign gate_channel = calibrating;
  assign gate_enable  = collecting;

endmodule
