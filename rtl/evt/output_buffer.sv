// Finished words of a lookup group on their way to the event builder
//
// One 512 x 63 block RAM keeps 128 words with (63,56) SECDED bits for each of
// up to four channels, and the lookup writes at most one word a cycle. The
// reader issues one read a cycle, for the lowest channel whose holding
// register in the builder is free and which has words and no read in flight.
// The word passes the RAM's output register and the decoder and reaches the
// builder three cycles after its read.
module output_buffer
  import bergamot_pkg::*;
#(
  parameter int CHANNELS      = 4,
  parameter int FIRST_CHANNEL = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // from the lookup
  input  logic                      write_valid,
  input  logic [1:0]                write_channel,
  input  logic [1:0]                write_kind,
  input  logic [53:0]               write_word,
  output logic [CHANNELS-1:0]       room,

  // to the builder's holding registers
  output logic [CHANNELS-1:0]       hit_valid,
  output logic [CHANNELS-1:0][63:0] hit_word,
  output logic [CHANNELS-1:0]       hit_end,
  output logic [CHANNELS-1:0]       hit_error,
  input  logic [CHANNELS-1:0]       hit_ready,

  // words read with a corrected or an uncorrectable error
  output logic [CHANNELS-1:0]       single_error,
  output logic [CHANNELS-1:0]       double_error
);

  localparam int DATA_BITS = 56;
  localparam int ECC_BITS  = 7;
  localparam int WIDTH     = DATA_BITS + ECC_BITS;
  localparam int ROOM_MOST = 126;

  if (CHANNELS < 1 || CHANNELS > 4) begin : g_bad_channels
    $error("output_buffer: CHANNELS must be 1 to 4");
  end

  // Pointers, 8 bits over the 128 words of a segment
  logic [CHANNELS-1:0][7:0] write_pointer;
  logic [CHANNELS-1:0][7:0] read_pointer;
  logic [CHANNELS-1:0]      write_select;
  logic [CHANNELS-1:0]      read_select;

  // Write side
  logic [ECC_BITS-1:0] write_ecc;
  logic                ram_write;
  logic [8:0]          ram_write_address;

  secded_encoder #(.DATA_BITS(DATA_BITS), .ECC_BITS(ECC_BITS)) encoder (
    .data({write_kind, write_word}), .ecc(write_ecc)
  );

  assign ram_write         = rst_n && write_valid;
  assign ram_write_address = {write_channel, write_pointer[write_channel][6:0]};

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) write_select[c] = ram_write && write_channel == 2'(c);
  end

  // Read side. A channel whose read is on its way is not chosen again until
  // its word has reached the holding register, so that register is free
  // whenever a word arrives.
  logic [CHANNELS-1:0]      waiting;
  logic [CHANNELS-1:0]      candidates;
  logic [CHANNELS-1:0][2:0] in_flight;
  logic                     ram_read;
  logic [1:0]               read_channel;
  logic [WIDTH-1:0]         ram_data;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      waiting[c]    = write_pointer[c] != read_pointer[c];
      candidates[c] = rst_n && hit_ready[c] && waiting[c] && in_flight[c] == '0;
    end

    read_channel = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) if (candidates[c]) read_channel = 2'(c);
    ram_read    = |candidates;
    read_select = ram_read ? CHANNELS'(1) << read_channel : '0;
  end

  block_ram #(.WIDTH(WIDTH), .ADDRESS_BITS(9)) ram (
    .clk_write(clk), .write_enable(ram_write), .write_address(ram_write_address),
    .write_data({write_ecc, write_kind, write_word}),
    .clk_read(clk), .read_enable(ram_read),
    .read_address({read_channel, read_pointer[read_channel][6:0]}),
    .read_data(ram_data)
  );

  // Pointers and room. The next room is taken from the count at the start
  // of the cycle and the two strobes, because the write strobe comes late
  // from the lookup's window cut and a count of the next pointers would put
  // two more carry chains behind it.
  logic [CHANNELS-1:0][7:0] count;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) count[c] = write_pointer[c] - read_pointer[c];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      room          <= '1;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        write_pointer[c] <= write_pointer[c] + 8'(write_select[c]);
        read_pointer[c]  <= read_pointer[c] + 8'(read_select[c]);
        room[c]          <= count[c] < 8'(ROOM_MOST) ||
                            count[c] == 8'(ROOM_MOST) && (!write_select[c] || read_select[c]) ||
                            count[c] == 8'(ROOM_MOST + 1) && read_select[c] && !write_select[c];
      end
    end
  end

  // Decoder behind the RAM's output register
  logic [DATA_BITS-1:0] stored;
  logic [ECC_BITS-2:0]  syndrome;
  logic                 parity_error;
  logic [DATA_BITS-1:0] decoded;
  logic                 corrected;
  logic                 detected;
  logic [DATA_BITS-1:0] read_word;
  logic                 read_corrected;
  logic                 read_detected;

  assign stored = ram_data[DATA_BITS-1:0];

  secded_syndrome #(.DATA_BITS(DATA_BITS), .ECC_BITS(ECC_BITS), .FLAT_PARITY(1)) check (
    .data_in(stored), .ecc_in(ram_data[WIDTH-1:DATA_BITS]), .syndrome, .parity_error
  );

  secded_correct #(.DATA_BITS(DATA_BITS), .ECC_BITS(ECC_BITS)) correct (
    .data_in(stored), .syndrome, .parity_error, .data_out(decoded), .corrected, .detected
  );

  always_ff @(posedge clk) begin
    read_word      <= decoded;
    read_corrected <= corrected;
    read_detected  <= detected;
    if (!rst_n) in_flight <= '0;
    else
      for (int c = 0; c < CHANNELS; c++) in_flight[c] <= {in_flight[c][1:0], read_select[c]};
  end

  // Builder port
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      hit_valid[c]    = in_flight[c][2];
      hit_end[c]      = read_word[55:54] == 2'd3;
      hit_error[c]    = read_detected;
      hit_word[c]     = {read_word[55:54] == 2'd2 ? TAG_STATUS : TAG_HIT, 6'(FIRST_CHANNEL + c),
                         read_word[53:0]};
      single_error[c] = in_flight[c][2] && read_corrected;
      double_error[c] = in_flight[c][2] && read_detected;
    end
  end

  // Only this reader fills the holding registers of its channels, and it
  // chose the channel while the register was free
`ifndef SYNTHESIS
  always_ff @(posedge clk)
    for (int c = 0; c < CHANNELS; c++)
      if (rst_n && hit_valid[c])
        assert (hit_ready[c]) else $error("output_buffer: channel %0d word reached a full holding register",
                                          FIRST_CHANNEL + c);
`endif

endmodule
