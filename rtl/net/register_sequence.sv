// Register session, next sequence number and cached-reply flag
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_session  <= 1'b0;
      session       <= '0;
      next_sequence <= '0;
      have_reply    <= 1'b0;
    end else if (open) begin
      have_session  <= 1'b1;
      session       <= open_session;
      next_sequence <= open_sequence;
      have_reply    <= 1'b0;
    end else if (advance) begin
      next_sequence <= next_sequence + 1'b1;
      have_reply    <= 1'b1;
    end
  end

endmodule
