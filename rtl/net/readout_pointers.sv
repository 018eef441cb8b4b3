// Readout offsets, epoch and stream destination
module readout_pointers
  import net_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            offsets_load,
  input  stream_offsets_t offsets_next,
  output stream_offsets_t offsets,

  // Epoch and destination have no reset and start from their initial values
  // at configuration, because they must outlive a readout reset.
  /* verilator lint_off PROCASSINIT */
  input  logic            epoch_load,
  input  logic [7:0]      epoch_next,
  output logic [7:0]      epoch = 8'd0,

  input  logic            destination_load,
  input  destination_t    destination_next,
  output destination_t    destination = '0
  /* verilator lint_on PROCASSINIT */
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offsets          <= '0;
      offsets.announce <= 1'b1;
    end else if (offsets_load) begin
      offsets <= offsets_next;
    end
  end

  always_ff @(posedge clk) begin
    if (epoch_load) epoch <= epoch_next;
    if (destination_load) destination <= destination_next;
  end

endmodule
