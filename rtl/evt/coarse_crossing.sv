// Gray-coded copy of the coarse count for the evt domain
//
// A Gray counter in tdc follows the low bits of the coarse count and is
// synchronized in evt. The crossing is reset as a unit with the tdc domain,
// and the evt side reports the time as invalid until a few cycles after the
// reset ends, because the coarse count may jump when it restarts.
module coarse_crossing #(
  parameter int WIDTH         = 16,
  parameter int SETTLE_CYCLES = 7
) (
  input  logic             clk_tdc,
  input  logic             rst_tdc_n,
  input  logic [WIDTH-1:0] coarse,

  input  logic             clk_evt,
  input  logic             rst_evt_n,
  output logic             time_valid,
  output logic [WIDTH-1:0] time_sync
);

  logic             unit_arst_n;
  logic             write_rst_n;
  logic             read_rst_n;
  logic [WIDTH-1:0] gray;
  logic [WIDTH-1:0] gray_sync;
  logic [WIDTH-1:0] binary;
  logic [2:0]       settle;

  assign unit_arst_n = rst_tdc_n & rst_evt_n;

  reset_sync write_reset (.clk(clk_tdc), .arst_n(unit_arst_n), .rst_n(write_rst_n));
  reset_sync read_reset (.clk(clk_evt), .arst_n(unit_arst_n), .rst_n(read_rst_n));

  always_ff @(posedge clk_tdc or negedge write_rst_n) begin
    if (!write_rst_n) gray <= '0;
    else              gray <= coarse ^ (coarse >> 1);
  end

  sync_bits #(.WIDTH(WIDTH)) gray_synchronizer (.clk(clk_evt), .d(gray), .q(gray_sync));

  always_comb begin
    binary[WIDTH-1] = gray_sync[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) binary[i] = binary[i+1] ^ gray_sync[i];
  end

  always_ff @(posedge clk_evt or negedge read_rst_n) begin
    if (!read_rst_n) begin
      settle     <= '0;
      time_valid <= 1'b0;
      time_sync  <= '0;
    end else begin
      if (settle != 3'(SETTLE_CYCLES)) settle <= settle + 1'b1;
      time_valid <= settle == 3'(SETTLE_CYCLES);
      time_sync  <= binary;
    end
  end

endmodule
