// Dual-clock latency buffer of raw words with SECDED
//
// The tdc side appends raw words with their check bits into one 512 x 36 EBR.
// Its ready output is a flop that falls while one entry is still free, so the
// channel's logic behind it starts at a flop and the buffer still fills. The evt side reads any entry
// between its free pointer and the synchronized
// write pointer, so the matcher can re-read entries for overlapping windows,
// and releases entries one at a time by advancing the free pointer. Both
// pointers cross in Gray code. The crossing is reset as a unit: a reset on
// either side clears both pointers and both ports refuse transfers until it ends.
// A read goes through the EBR's own output register and is corrected in the
// cycle after it, so read_valid follows read_enable by three evt cycles.
module latency_buffer
  import bergamot_pkg::*;
#(
  parameter int ADDRESS_BITS = 9
) (
  // write side, tdc
  input  logic                  clk_tdc,
  input  logic                  rst_tdc_n,
  input  logic                  raw_valid,
  input  logic [RAW_BITS-1:0]   raw_word,
  output logic                  raw_ready,
  output logic                  write_in_reset,

  // read side, evt
  input  logic                  clk_evt,
  input  logic                  rst_evt_n,
  output logic                  read_reset,
  input  logic                  read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic                  read_valid,
  output logic [RAW_BITS-1:0]   read_data,
  output logic                  read_error,
  output logic [ADDRESS_BITS:0] write_pointer,
  output logic [ADDRESS_BITS:0] free_pointer,
  input  logic                  free_advance,
  output logic                  single_error,
  output logic                  double_error
);

  localparam int WORD_BITS = RAW_BITS + RAW_ECC_BITS;

  // Unit reset. Either domain reset asserts both sides at once, and each side
  // leaves reset three of its own cycles after both have ended, which also
  // flushes the pointer synchronizers before the first transfer.
  logic unit_arst_n;
  logic write_rst_n;
  logic read_rst_n;

  assign unit_arst_n = rst_tdc_n & rst_evt_n;

  reset_sync write_reset (.clk(clk_tdc), .arst_n(unit_arst_n), .rst_n(write_rst_n));
  reset_sync read_reset_sync (.clk(clk_evt), .arst_n(unit_arst_n), .rst_n(read_rst_n));

  assign read_reset = !read_rst_n;

  // Gray to binary
  function automatic logic [ADDRESS_BITS:0] gray_to_binary(logic [ADDRESS_BITS:0] gray);
    gray_to_binary[ADDRESS_BITS] = gray[ADDRESS_BITS];
    for (int i = ADDRESS_BITS - 1; i >= 0; i--) gray_to_binary[i] = gray_to_binary[i+1] ^ gray[i];
  endfunction

  // Write side
  logic [ADDRESS_BITS:0]   write_binary;
  logic [ADDRESS_BITS:0]   write_gray;
  logic [ADDRESS_BITS:0]   free_gray_sync;
  logic [RAW_ECC_BITS-1:0] write_ecc;
  logic                    write_full;
  logic                    write_enable;

  // Read side
  logic [ADDRESS_BITS:0]   free_binary;
  logic [ADDRESS_BITS:0]   free_gray;
  logic [ADDRESS_BITS:0]   write_gray_sync;
  logic [WORD_BITS-1:0]    memory_data;
  logic [1:0]              memory_valid;
  logic [RAW_ECC_BITS-2:0] syndrome;
  logic                    parity_error;
  logic [RAW_BITS-1:0]     corrected_data;
  logic                    corrected;
  logic                    detected;

  secded_encoder #(.DATA_BITS(RAW_BITS), .ECC_BITS(RAW_ECC_BITS)) encoder (
    .data(raw_word), .ecc(write_ecc)
  );

  sync_bits #(.WIDTH(ADDRESS_BITS + 1)) free_sync (
    .clk(clk_tdc), .d(free_gray), .q(free_gray_sync)
  );

  // Ready is a flop, because it drives the front end's bundle logic across the
  // chip. It is set from the pointers of the cycle before, so it falls while one
  // entry is still free, and the one word that this stale ready can let through
  // takes that entry. The pointers are compared in Gray code, where two
  // pointers 512 apart differ in their top two bits alone, so the free pointer
  // needs no conversion on the 160 MHz path.
  localparam logic [ADDRESS_BITS:0] GRAY_FULL = {2'b11, {(ADDRESS_BITS - 1){1'b0}}};

  logic [ADDRESS_BITS:0] write_next;
  logic [ADDRESS_BITS:0] write_next_gray;
  logic                  write_almost_full;

  assign write_next        = write_binary + 1'b1;
  assign write_next_gray   = write_next ^ (write_next >> 1);
  assign write_full        = (write_gray ^ free_gray_sync) == GRAY_FULL;
  assign write_almost_full = (write_next_gray ^ free_gray_sync) == GRAY_FULL;

  always_ff @(posedge clk_tdc or negedge write_rst_n) begin
    if (!write_rst_n) raw_ready <= 1'b0;
    else              raw_ready <= !write_full && !write_almost_full;
  end

  assign write_in_reset = !write_rst_n;
  assign write_enable   = raw_valid && raw_ready;

  always_ff @(posedge clk_tdc or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_enable) begin
      write_binary <= write_next;
      write_gray   <= write_next_gray;
    end
  end

`ifndef SYNTHESIS
  // No word is written while the write side sees the buffer full. The free pointer
  // seen here lags the read side, so the buffer is never fuller than this.
  always_ff @(posedge clk_tdc)
    if (write_enable)
      assert (!write_full)
      else $error("latency_buffer: word written into a full buffer, write %0d free %0d",
                  write_binary, gray_to_binary(free_gray_sync));
`endif

  // Read pointers
  logic [ADDRESS_BITS:0] write_binary_sync;

  assign write_binary_sync = gray_to_binary(write_gray_sync);

  sync_bits #(.WIDTH(ADDRESS_BITS + 1)) write_sync (
    .clk(clk_evt), .d(write_gray), .q(write_gray_sync)
  );

  always_ff @(posedge clk_evt or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_binary_sync;
    end
  end

  always_ff @(posedge clk_evt or negedge read_rst_n) begin
    if (!read_rst_n) begin
      free_binary <= '0;
      free_gray   <= '0;
    end else if (free_advance) begin
      free_binary <= free_binary + 1'b1;
      free_gray   <= (free_binary + 1'b1) ^ ((free_binary + 1'b1) >> 1);
    end
  end

`ifndef SYNTHESIS
  // The matcher frees only words that it has read, so the free pointer never
  // passes the write pointer and the buffer needs no guard of its own.
  always_ff @(posedge clk_evt)
    if (free_advance && !read_reset)
      assert (free_binary != write_pointer)
      else $error("latency_buffer: entry %0d freed before it was written", free_binary);
`endif

  assign free_pointer = free_binary;

  // EBR, read through its output register
  block_ram #(.WIDTH(WORD_BITS), .ADDRESS_BITS(ADDRESS_BITS)) ram (
    .clk_write(clk_tdc), .write_enable, .write_address(write_binary[ADDRESS_BITS-1:0]),
    .write_data({write_ecc, raw_word}),
    .clk_read(clk_evt), .read_enable, .read_address, .read_data(memory_data)
  );

  // Decoder, one cycle behind the output register
  secded_syndrome #(.DATA_BITS(RAW_BITS), .ECC_BITS(RAW_ECC_BITS), .FLAT_PARITY(1)) check (
    .data_in(memory_data[RAW_BITS-1:0]), .ecc_in(memory_data[WORD_BITS-1:RAW_BITS]),
    .syndrome, .parity_error
  );

  secded_correct #(.DATA_BITS(RAW_BITS), .ECC_BITS(RAW_ECC_BITS)) correct (
    .data_in(memory_data[RAW_BITS-1:0]), .syndrome, .parity_error,
    .data_out(corrected_data), .corrected, .detected
  );

  always_ff @(posedge clk_evt or negedge read_rst_n) begin
    if (!read_rst_n) begin
      memory_valid <= '0;
      read_valid   <= 1'b0;
      single_error <= 1'b0;
      double_error <= 1'b0;
    end else begin
      memory_valid <= {memory_valid[0], read_enable};
      read_valid   <= memory_valid[1];
      single_error <= memory_valid[1] && corrected;
      double_error <= memory_valid[1] && detected;
    end
  end

  always_ff @(posedge clk_evt) begin
    read_data  <= corrected_data;
    read_error <= detected;
  end

endmodule
