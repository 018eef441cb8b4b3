// Leading and trailing edge pairing into raw hits.
//
// One sample is processed per cycle. A pending timeout is emitted first, then the
// sample's new edges in time order (larger code first). A rising edge opens a hit and
// emits any hit still open with no trailing edge, a falling edge closes the open hit,
// and a hit still open four samples after its leading edge is emitted without one.
// At most two words result per sample, and when there are two the second is always
// the hit opened and closed inside this sample. A falling edge that finds no open hit
// gives no word and is flagged as unpaired.
module edge_pairing
  import bergamot_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [COARSE_BITS-1:0] sample,
  input  logic                   rise_new,
  input  logic [CODE_BITS-1:0]   rise_code,
  input  logic                   fall_new,
  input  logic [CODE_BITS-1:0]   fall_code,
  output logic [1:0]             word_valid,
  output raw_hit_t               word [2],
  output logic                   open,
  output logic                   unpaired
);

  logic [2:0]             age;
  logic [COARSE_BITS-1:0] lead_sample;
  logic [CODE_BITS-1:0]   lead_code;

  logic                   next_open;
  logic [2:0]             next_age;
  logic [COARSE_BITS-1:0] next_lead_sample;
  logic [CODE_BITS-1:0]   next_lead_code;
  logic [1:0]             emit_valid;
  raw_hit_t               emit [2];
  logic                   lone_fall;

  // edges of this sample in time order
  logic [1:0] edge_valid;
  logic [1:0] edge_is_rise;

  assign edge_valid[0]   = rise_new | fall_new;
  assign edge_is_rise[0] = rise_new && (!fall_new || rise_code > fall_code);
  assign edge_valid[1]   = rise_new & fall_new;
  assign edge_is_rise[1] = !edge_is_rise[0];

  always_comb begin
    int  count;
    logic opened;

    count            = 0;
    opened           = 1'b0;
    next_open        = open;
    next_lead_sample = lead_sample;
    next_lead_code   = lead_code;
    emit_valid       = '0;
    lone_fall        = 1'b0;
    emit[0]          = '0;
    emit[1]          = '0;

    // timeout
    if (open && age == 3'd4) begin
      emit[count]       = '{lead_sample, lead_code, CODE_NO_TRAIL, 2'd3};
      emit_valid[count] = 1'b1;
      count++;
      next_open = 1'b0;
    end

    for (int step = 0; step < 2; step++) begin
      if (edge_valid[step] && edge_is_rise[step]) begin
        if (next_open) begin
          emit[count]       = '{next_lead_sample, next_lead_code, CODE_NO_TRAIL, age[1:0]};
          emit_valid[count] = 1'b1;
          count++;
        end
        next_open        = 1'b1;
        next_lead_sample = sample;
        next_lead_code   = rise_code;
        opened           = 1'b1;
      end else if (edge_valid[step] && next_open) begin
        emit[count]       = '{next_lead_sample, next_lead_code, fall_code,
                              opened ? 2'd0 : age[1:0]};
        emit_valid[count] = 1'b1;
        count++;
        next_open = 1'b0;
      end else if (edge_valid[step]) begin
        lone_fall = 1'b1;
      end
    end

    // age only matters while a hit is open, and every opening restarts it
    next_age = opened ? 3'd1 : age + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open       <= 1'b0;
      age        <= '0;
      word_valid <= '0;
      unpaired   <= 1'b0;
    end else begin
      open       <= next_open;
      age        <= next_age;
      word_valid <= emit_valid;
      unpaired   <= lone_fall;
    end
    lead_sample <= next_lead_sample;
    lead_code   <= next_lead_code;
    word        <= emit;
  end

endmodule
