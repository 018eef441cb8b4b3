// density_engine with ENGINES = 4 behind the ports of one engine
//
// The bench's eight channels go to engine +engine=E (0 by default) of the four, and
// the other engines see no words. Every channel number that leaves the engines must
// carry E in its top bits. Listed ahead of density_engine_tb.sv, this file also sets
// the bench's macros for the four-engine RAM.

`define ENGINE_UNDER_TEST engine_lane
`define ENGINE_INIT_CYCLES 1024
`define ENGINE_WORD(address) dut.engines.ram.memory[{dut.engine, 9'(address)}]

module engine_lane (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [4:0]      m_log2,
  input  logic [7:0]      calibration_valid,
  input  logic [7:0][28:0] calibration_word,
  output logic [7:0]      calibration_ready,
  input  logic [7:0]      active_bank,
  input  logic            burst_active,
  output logic [2:0]      gate_channel,
  output logic            gate_enable,
  output logic            table_request,
  output logic [2:0]      table_channel,
  output logic [9:0]      table_address,
  output logic [11:0]     table_write_data,
  input  logic            table_done,
  output logic            swap_valid,
  output logic [2:0]      swap_channel,
  output logic            swap_bank,
  input  logic            swap_ready,
  output logic            judged,
  output logic [2:0]      judged_channel,
  output logic [2:0]      judged_verdict,
  output logic            finished,
  output logic [2:0]      finished_channel,
  output logic [2:0]      finished_status,
  output logic            finished_falling,
  output logic [7:0]      finished_code,
  output logic [7:0]      finished_low_codes,
  output logic            single_error,
  output logic            double_error
);

  logic [1:0] engine = '0;

  initial begin
    int number;
    if ($value$plusargs("engine=%d", number)) begin
      if (number < 0 || number > 3) $fatal(1, "FAIL engine_lane: +engine=%0d is not an engine", number);
      engine = 2'(number);
    end
  end

  logic [31:0]       lane_valid;
  logic [31:0][28:0] lane_word;
  logic [31:0]       lane_ready;
  logic [31:0]       lane_bank;
  logic [3:0]        lane_burst;
  logic [3:0][2:0]   lane_gate_channel;
  logic [3:0]        lane_gate_enable;
  logic [4:0]        lane_table_channel;
  logic [4:0]        lane_swap_channel;
  logic [4:0]        lane_judged_channel;
  logic [4:0]        lane_finished_channel;

  always_comb begin
    lane_valid = '0;
    lane_word  = '0;
    lane_bank  = '0;
    lane_burst = '0;
    for (int i = 0; i < 8; i++) begin
      lane_valid[8 * engine + i] = calibration_valid[i];
      lane_word[8 * engine + i]  = calibration_word[i];
      lane_bank[8 * engine + i]  = active_bank[i];
      calibration_ready[i]       = lane_ready[8 * engine + i];
    end
    lane_burst[engine] = burst_active;
  end

  density_engine #(.ENGINES(4)) engines (
    .clk, .rst_n, .m_log2,
    .calibration_valid (lane_valid), .calibration_word (lane_word), .calibration_ready (lane_ready),
    .active_bank (lane_bank), .burst_active (lane_burst),
    .gate_channel (lane_gate_channel), .gate_enable (lane_gate_enable),
    .table_request, .table_channel (lane_table_channel), .table_address, .table_write_data, .table_done,
    .swap_valid, .swap_channel (lane_swap_channel), .swap_bank, .swap_ready,
    .judged, .judged_channel (lane_judged_channel), .judged_verdict,
    .finished, .finished_channel (lane_finished_channel), .finished_status, .finished_falling,
    .finished_code, .finished_low_codes,
    .single_error, .double_error
  );

  assign gate_channel     = lane_gate_channel[engine];
  assign gate_enable      = lane_gate_enable[engine];
  assign table_channel    = lane_table_channel[2:0];
  assign swap_channel     = lane_swap_channel[2:0];
  assign judged_channel   = lane_judged_channel[2:0];
  assign finished_channel = lane_finished_channel[2:0];

  // engine number of every result
  always @(posedge clk) begin
    if (rst_n && ((table_request && lane_table_channel[4:3] != engine)
                  || (swap_valid && lane_swap_channel[4:3] != engine)
                  || (judged && lane_judged_channel[4:3] != engine)
                  || (finished && lane_finished_channel[4:3] != engine)))
      $fatal(1, "FAIL engine_lane: a result of engine %0d left with another engine's channel number", engine);
  end

endmodule
