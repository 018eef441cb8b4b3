// A voted counter for the protection check's self-test
module voted (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       step,
  output logic [3:0] count
);

  logic [2:0][3:0] count_copies;

  assign count = (count_copies[0] & count_copies[1]) | (count_copies[0] & count_copies[2])
               | (count_copies[1] & count_copies[2]);

  always_ff @(posedge clk) begin
    if (!rst_n) count_copies <= '0;
    else        count_copies <= {3{count + 4'(step)}};
  end

endmodule
