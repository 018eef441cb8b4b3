// Register session, next sequence number and cached-reply flag, in three
// voted copies that each load the next value computed from the vote
module register_sequence (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        open,
  input  logic [31:0] open_session,
  input  logic [15:0] open_sequence,
  input  logic        advance,

  output logic        have_session,
  output logic [31:0] session,
  output logic [15:0] next_sequence,
  output logic        have_reply
);

  typedef struct packed {
    logic        have_session;
    logic [31:0] session;
    logic [15:0] next_sequence;
    logic        have_reply;
  } session_t;

  session_t [2:0] session_copies;
  session_t       voted;
  session_t       next;

  assign voted = (session_copies[0] & session_copies[1]) | (session_copies[0] & session_copies[2])
               | (session_copies[1] & session_copies[2]);

  always_comb begin
    next = voted;
    if (open) begin
      next.have_session  = 1'b1;
      next.session       = open_session;
      next.next_sequence = open_sequence;
      next.have_reply    = 1'b0;
    end else if (advance) begin
      next.next_sequence = voted.next_sequence + 1'b1;
      next.have_reply    = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) session_copies <= '0;
    else        session_copies <= {3{next}};
  end

  assign have_session  = voted.have_session;
  assign session       = voted.session;
  assign next_sequence = voted.next_sequence;
  assign have_reply    = voted.have_reply;

endmodule
