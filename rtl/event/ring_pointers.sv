// Ring pointers, the protected state of the event ring
//
// Every copy loads the next value computed from the majority of all copies,
// so an upset in one copy is repaired on the next edge. The update behind the
// voter is two subtractions and a compare, which is what limits its speed.

module ring_pointers #(
  parameter int COPIES = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_advance,
  input  logic        commit,
  input  logic        ack_valid,
  input  logic [31:0] ack_request,
  input  logic        send_valid,
  input  logic [31:0] send_request,

  output logic [31:0] write_pointer,
  output logic [31:0] write_offset,
  output logic [31:0] ack_offset,
  output logic [31:0] send_offset,
  output logic        ack_refused
);

  typedef struct packed {
    logic [31:0] write_pointer;
    logic [31:0] write_offset;
    logic [31:0] ack_offset;
    logic [31:0] send_offset;
  } pointers_t;

  if (COPIES != 1 && COPIES != 3) begin : g_bad_copies
    $error("ring_pointers: COPIES must be 1 or 3");
  end

  pointers_t [COPIES-1:0] pointer_copies;
  pointers_t              voted;
  pointers_t              next;

  if (COPIES == 3) begin : g_vote
    assign voted = (pointer_copies[0] & pointer_copies[1]) | (pointer_copies[0] & pointer_copies[2])
                 | (pointer_copies[1] & pointer_copies[2]);
  end else begin : g_single
    assign voted = pointer_copies[0];
  end

  // An acknowledge is taken only inside [ack_offset, write_offset]
  logic [31:0] ack_step;
  logic [31:0] ack_span;
  logic        ack_accept;

  assign ack_step    = ack_request - voted.ack_offset;
  assign ack_span    = voted.write_offset - voted.ack_offset;
  assign ack_accept  = ack_valid && ack_step <= ack_span;
  assign ack_refused = ack_valid && !ack_accept;

  always_comb begin
    next = voted;
    next.write_pointer = voted.write_pointer + {28'd0, write_advance, 3'd0};
    if (commit)        next.write_offset  = voted.write_pointer;
    if (ack_accept)    next.ack_offset    = ack_request;
    if (send_valid)    next.send_offset   = send_request;
  end

  // The copies have the same input, so synthesis would merge them. The flow
  // keeps every flop behind a name ending in _copies.
  always_ff @(posedge clk) begin
    if (!rst_n) pointer_copies <= '0;
    else        pointer_copies <= {COPIES{next}};
  end

  assign write_pointer = voted.write_pointer;
  assign write_offset  = voted.write_offset;
  assign ack_offset    = voted.ack_offset;
  assign send_offset   = voted.send_offset;

endmodule
