// Configuration working copies refreshed from a reg-domain master
//
// The master is ENTRIES words of WIDTH bits. An entry is sent whenever it is
// written, after every reset of the crossing and on each refresh pulse. Each
// of the COPIES working copies in the destination has its own transaction
// crossing and its own staging register, so one upset in a transfer is
// outvoted. Entries are sent one at a time, to all copies together.
module cdc_config #(
  parameter int              WIDTH       = 8,
  parameter int              ENTRIES     = 1,
  parameter int              COPIES      = 3,   // 1 or 3
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic                            clk_src,
  input  logic                            rst_src_n,
  input  logic [ENTRIES-1:0][WIDTH-1:0]   master,
  input  logic [ENTRIES-1:0]              written,
  input  logic                            refresh,

  input  logic                            clk_dst,
  input  logic                            rst_dst_n,
  output logic [ENTRIES-1:0][WIDTH-1:0]   working,
  output logic                            valid,
  output logic                            update
);

  localparam int INDEX_BITS = ENTRIES > 1 ? $clog2(ENTRIES) : 1;
  localparam int WORD_BITS  = INDEX_BITS + WIDTH;

  // Source: pick the lowest dirty entry and start every copy's crossing
  logic [ENTRIES-1:0]    dirty;
  logic [COPIES-1:0]     copy_ready;
  logic [INDEX_BITS-1:0] next_index;
  logic                  any_dirty;

  always_comb begin
    next_index = '0;
    any_dirty  = 1'b0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (dirty[e]) begin
        next_index = INDEX_BITS'(e);
        any_dirty  = 1'b1;
      end
    end
  end

  logic send;
  assign send = any_dirty && &copy_ready;

  always_ff @(posedge clk_src or negedge rst_src_n) begin
    if (!rst_src_n) begin
      dirty <= '1;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (written[e] || refresh)                   dirty[e] <= 1'b1;
        else if (send && next_index == INDEX_BITS'(e)) dirty[e] <= 1'b0;
      end
    end
  end

  // One crossing and one staging register per copy
  logic [COPIES-1:0]                arrived;
  logic [COPIES-1:0][WORD_BITS-1:0] arrived_word;
  logic [COPIES-1:0][WORD_BITS-1:0] stage;
  logic [COPIES-1:0]                pending;

  for (genvar c = 0; c < COPIES; c++) begin : gen_crossing
    logic unused_done;
    logic unused_response;

    cdc_transaction #(
      .REQUEST_BITS  (WORD_BITS),
      .RESPONSE_BITS (1)
    ) crossing (
      .clk_src       (clk_src),
      .rst_src_n     (rst_src_n),
      .start         (send),
      .request       ({next_index, master[next_index]}),
      .ready         (copy_ready[c]),
      .done          (unused_done),
      .response      (unused_response),
      .clk_dst       (clk_dst),
      .rst_dst_n     (rst_dst_n),
      .request_valid (arrived[c]),
      .request_data  (arrived_word[c]),
      .respond       (arrived[c]),
      .response_data (1'b1)
    );
  end

  // Bitwise majority of three copies, which reduces to the copy itself when
  // there is only one
  localparam int MIDDLE = COPIES / 2;
  localparam int LAST   = COPIES - 1;

  function automatic logic [WORD_BITS-1:0] vote_word(input logic [COPIES-1:0][WORD_BITS-1:0] word);
    return (word[0] & word[MIDDLE]) | (word[MIDDLE] & word[LAST]) | (word[0] & word[LAST]);
  endfunction

  // The copies arrive in different cycles, so they are staged and all
  // working copies load together when a majority has arrived. Loading each
  // copy on its own arrival would let the next vote undo the update.
  logic [WORD_BITS-1:0] staged;
  logic                 majority;

  assign staged   = vote_word(stage);
  assign majority = (pending[0] && pending[MIDDLE]) || (pending[MIDDLE] && pending[LAST])
                    || (pending[0] && pending[LAST]);

  always_ff @(posedge clk_dst or negedge rst_dst_n) begin
    if (!rst_dst_n) begin
      stage   <= '0;
      pending <= '0;
      update  <= 1'b0;
    end else begin
      update <= majority;
      for (int c = 0; c < COPIES; c++) begin
        if (arrived[c]) begin
          stage[c]   <= arrived_word[c];
          pending[c] <= 1'b1;
        end else if (majority) begin
          pending[c] <= 1'b0;
        end
      end
    end
  end

  // Working copies, each loading the vote of all copies every cycle
  (* keep *) logic [COPIES-1:0][ENTRIES-1:0][WIDTH-1:0] copy;
  (* keep *) logic [COPIES-1:0]                         copy_valid;

  logic [INDEX_BITS-1:0] staged_index;
  logic [WIDTH-1:0]      staged_value;
  assign {staged_index, staged_value} = staged;

  function automatic logic [WIDTH-1:0] vote_value(input logic [COPIES-1:0][ENTRIES-1:0][WIDTH-1:0] word,
                                                  input int entry);
    return (word[0][entry] & word[MIDDLE][entry]) | (word[MIDDLE][entry] & word[LAST][entry])
         | (word[0][entry] & word[LAST][entry]);
  endfunction

  logic voted_valid;
  assign voted_valid = (copy_valid[0] && copy_valid[MIDDLE]) || (copy_valid[MIDDLE] && copy_valid[LAST])
                       || (copy_valid[0] && copy_valid[LAST]);

  for (genvar c = 0; c < COPIES; c++) begin : gen_copy
    always_ff @(posedge clk_dst or negedge rst_dst_n) begin
      if (!rst_dst_n) begin
        copy[c]       <= {ENTRIES{RESET_VALUE}};
        copy_valid[c] <= 1'b0;
      end else begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (majority && (ENTRIES == 1 || staged_index == INDEX_BITS'(e)))
            copy[c][e] <= staged_value;
          else
            copy[c][e] <= vote_value(copy, e);
        end
        copy_valid[c] <= voted_valid || (majority && staged_index == INDEX_BITS'(ENTRIES - 1));
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_working
    assign working[e] = vote_value(copy, e);
  end

  assign valid = voted_valid;

endmodule
