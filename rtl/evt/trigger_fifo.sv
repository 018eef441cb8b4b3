// Dual-clock trigger FIFO in EBR with SECDED, reset as a unit
module trigger_fifo #(
  parameter int WIDTH        = 52,
  parameter int ECC_BITS     = 7,
  parameter int ADDRESS_BITS = 7
) (
  input  logic             clk_tdc,
  input  logic             rst_tdc_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,
  output logic             write_open,

  input  logic             clk_evt,
  input  logic             rst_evt_n,
  output logic             read_reset,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_pop,
  output logic             read_empty,
  output logic [15:0]      single_errors,
  output logic [15:0]      double_errors
);

  localparam int WORD_BITS = WIDTH + ECC_BITS;

  logic unit_arst_n;
  logic write_rst_n;
  logic read_rst_n;

  assign unit_arst_n = rst_tdc_n & rst_evt_n;

  reset_sync write_reset (.clk(clk_tdc), .arst_n(unit_arst_n), .rst_n(write_rst_n));
  reset_sync read_reset_sync (.clk(clk_evt), .arst_n(unit_arst_n), .rst_n(read_rst_n));

  assign read_reset = !read_rst_n;

  logic [ADDRESS_BITS:0] write_binary, write_gray, write_gray_sync, write_binary_sync;
  logic [ADDRESS_BITS:0] read_binary, read_gray, read_gray_sync, read_binary_sync;
  logic [ECC_BITS-1:0]   write_ecc;

  sync_bits #(.WIDTH(ADDRESS_BITS + 1)) read_sync (.clk(clk_tdc), .d(read_gray), .q(read_gray_sync));
  sync_bits #(.WIDTH(ADDRESS_BITS + 1)) write_sync (.clk(clk_evt), .d(write_gray), .q(write_gray_sync));

  always_comb begin
    read_binary_sync[ADDRESS_BITS]  = read_gray_sync[ADDRESS_BITS];
    write_binary_sync[ADDRESS_BITS] = write_gray_sync[ADDRESS_BITS];
    for (int i = ADDRESS_BITS - 1; i >= 0; i--) begin
      read_binary_sync[i]  = read_binary_sync[i+1] ^ read_gray_sync[i];
      write_binary_sync[i] = write_binary_sync[i+1] ^ write_gray_sync[i];
    end
  end

  // Write side
  secded_encoder #(.DATA_BITS(WIDTH), .ECC_BITS(ECC_BITS)) encoder (.data(write_data), .ecc(write_ecc));

  // The read pointer is converted from Gray code one cycle ahead, which keeps
  // the conversion and a subtractor off the path into the write enable. The
  // FIFO then looks full for one cycle longer, never emptier than it is.
  logic [ADDRESS_BITS:0] read_binary_write;

  always_ff @(posedge clk_tdc or negedge write_rst_n) begin
    if (!write_rst_n) read_binary_write <= '0;
    else              read_binary_write <= read_binary_sync;
  end

  // The write reset as a flop, for the sampler to tell a full FIFO from one
  // in reset
  always_ff @(posedge clk_tdc or negedge write_rst_n) begin
    if (!write_rst_n) write_open <= 1'b0;
    else              write_open <= 1'b1;
  end

  assign write_ready = write_rst_n &&
                       !(write_binary[ADDRESS_BITS] != read_binary_write[ADDRESS_BITS] &&
                         write_binary[ADDRESS_BITS-1:0] == read_binary_write[ADDRESS_BITS-1:0]);

  always_ff @(posedge clk_tdc or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_valid && write_ready) begin
      write_binary <= write_binary + 1'b1;
      write_gray   <= (write_binary + 1'b1) ^ ((write_binary + 1'b1) >> 1);
    end
  end

  // Read side, one word fetched ahead into the output register
  logic                 fetch;
  logic [1:0]           fetch_pending;
  logic [WORD_BITS-1:0] memory_data;
  logic [ECC_BITS-2:0]  syndrome;
  logic                 parity_error;
  logic [WIDTH-1:0]     corrected_data;
  logic                 corrected;
  logic                 detected;

  assign fetch = read_rst_n && fetch_pending == '0 && (!read_valid || read_pop) &&
                 read_binary != write_binary_sync;

  // The EBR is read through its own output register, whose short
  // clock-to-out leaves the whole decoder a cycle. A word still reaches
  // read_data two cycles after it is fetched.
  block_ram #(.WIDTH(WORD_BITS), .ADDRESS_BITS(ADDRESS_BITS)) ram (
    .clk_write(clk_tdc), .write_enable(write_valid && write_ready),
    .write_address(write_binary[ADDRESS_BITS-1:0]), .write_data({write_ecc, write_data}),
    .clk_read(clk_evt), .read_enable(fetch), .read_address(read_binary[ADDRESS_BITS-1:0]),
    .read_data(memory_data)
  );

  secded_syndrome #(.DATA_BITS(WIDTH), .ECC_BITS(ECC_BITS), .FLAT_PARITY(1)) check (
    .data_in(memory_data[WIDTH-1:0]), .ecc_in(memory_data[WORD_BITS-1:WIDTH]),
    .syndrome, .parity_error
  );

  secded_correct #(.DATA_BITS(WIDTH), .ECC_BITS(ECC_BITS)) correct (
    .data_in(memory_data[WIDTH-1:0]), .syndrome, .parity_error,
    .data_out(corrected_data), .corrected, .detected
  );

  always_ff @(posedge clk_evt or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary   <= '0;
      read_gray     <= '0;
      fetch_pending <= '0;
      read_valid    <= 1'b0;
    end else begin
      fetch_pending <= {fetch_pending[0], fetch};
      if (fetch) begin
        read_binary <= read_binary + 1'b1;
        read_gray   <= (read_binary + 1'b1) ^ ((read_binary + 1'b1) >> 1);
      end
      if (fetch_pending[1]) read_valid <= 1'b1;
      else if (read_pop)    read_valid <= 1'b0;
    end
  end

  // Nothing written, in flight to the output register or waiting there
  assign read_empty = read_binary == write_binary_sync && fetch_pending == '0 && !read_valid;

  always_ff @(posedge clk_evt) begin
    if (fetch_pending[1]) read_data <= corrected_data;
  end

  always_ff @(posedge clk_evt or negedge rst_evt_n) begin
    if (!rst_evt_n) begin
      single_errors <= '0;
      double_errors <= '0;
    end else begin
      if (fetch_pending[1] && corrected && single_errors != '1) single_errors <= single_errors + 1'b1;
      if (fetch_pending[1] && detected && double_errors != '1) double_errors <= double_errors + 1'b1;
    end
  end

endmodule
