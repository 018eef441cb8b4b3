// Register requests in the reg domain. A request is read whole from the
// request FIFO into the reply buffer before anything runs, so a FIFO reset
// can lose a request but never leave one half done. The session and
// sequence rules decide whether it runs, is answered from the cached reply
// or is dropped, and every reply goes back to the address it came from.
// The buffer holds the whole reply in order (the two address words, the
// reply header, then the operations), so a reply is the buffer read out from
// word 0. Both FIFOs carry SECDED code words. One decoder serves the request
// words and, while an operation runs, the buffer. One encoder writes the
// buffer, and its words go to the reply FIFO as stored, where tx corrects them.
module register_engine
  import net_pkg::*;
#(
  parameter int QUIET_CYCLES = 5_000_000
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request_valid,
  input  logic [71:0] request_word,
  input  logic        request_resetting,
  output logic        request_ready,

  output logic        reply_valid,
  output logic [71:0] reply_data,
  output logic        reply_commit,
  output logic        reply_abort,
  input  logic [5:0]  reply_free,
  input  logic        reply_resetting,

  output logic        bus_request,
  output logic        bus_write,
  output logic [23:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic [31:0] bus_read_data,
  input  logic [1:0]  bus_status,
  input  logic        bus_done,

  output logic        request_taken,
  output logic [15:0] dropped_count,
  output logic [15:0] executed_count
);

  localparam int QUIET_BITS = $clog2(QUIET_CYCLES + 1);

  typedef enum logic [2:0] {ADDRESS, HEADER, SKIP, LOAD, EXECUTE, WAIT, REPLY} state_t;
  state_t state;

  // session state
  logic        open;
  logic        advance;
  logic        have_session;
  logic [31:0] session;
  logic [15:0] next_sequence;
  logic        have_reply;

  logic [4:0]  operations;
  logic [15:0] sequence_number;
  logic [31:0] request_session;

  register_sequence sequencer (
    .clk, .rst_n,
    .open, .open_session(request_session), .open_sequence(sequence_number), .advance,
    .have_session, .session, .next_sequence, .have_reply
  );

  // Reply buffer in block RAM with a registered read, so buffer_word is the
  // word at the index of the previous cycle. No word is used from a read that
  // met its own write, so that case is left open (no_rw_check), which saves
  // the bypass synthesis would otherwise add.
  localparam logic [4:0] FIRST_OPERATION = 5'd3;

  (* ram_style = "block", no_rw_check *) logic [71:0] buffer [32];
  logic [4:0]  buffer_index;
  logic [4:0]  buffer_read_index;
  logic        buffer_stale;
  logic [4:0]  buffer_write_index;
  logic        buffer_write;
  logic [63:0] buffer_in;
  logic [7:0]  buffer_check;
  logic [71:0] buffer_word;

  secded_encoder #(.DATA_BITS(64)) encoder (.data(buffer_in), .ecc(buffer_check));

  always_ff @(posedge clk) begin
    if (buffer_write) buffer[buffer_write_index] <= {buffer_check, buffer_in};
  end

  always_ff @(posedge clk) begin
    buffer_word       <= buffer[buffer_index];
    buffer_read_index <= buffer_index;
  end

  // stale while a write lands or just after the index moved
  assign buffer_stale = buffer_write || buffer_read_index != buffer_index;

  // One decoder for both RAMs. While an operation runs it reads the buffer
  // and the holding register below stays shut, otherwise it reads the
  // request FIFO. Single errors are corrected on the way out and not counted.
  // An error in the buffer is not acted on, because the buffer is written and
  // read back within one request and tx checks the reply again.
  logic        executing;
  logic [71:0] decoder_in;
  logic [63:0] decoded;
  logic        detected;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        corrected;
  /* verilator lint_on UNUSEDSIGNAL */

  assign executing  = state == EXECUTE || state == WAIT;
  assign decoder_in = executing ? buffer_word : request_word;

  secded_decoder #(.DATA_BITS(64)) decoder (
    .data_in(decoder_in[63:0]), .ecc_in(decoder_in[71:64]),
    .data_out(decoded), .corrected, .detected
  );

  // The request word is decoded into a holding register, so the block RAM's
  // clock-to-out and the decoder are not in front of the request checks.
  // The register refills in the cycle its word is taken.
  logic        request_held;
  logic [63:0] request_data;
  logic        request_error;
  logic        request_wanted;

  assign request_ready = !executing && (!request_held || request_wanted);

  always_ff @(posedge clk) begin
    if (!rst_n || request_resetting) request_held <= 1'b0;
    else if (request_ready)          request_held <= request_valid;

    if (request_ready) begin
      request_data  <= decoded;
      request_error <= detected;
    end
  end

  // bus master
  logic        command_valid;
  logic        command_ready;
  logic        result_valid;
  logic [31:0] result_data;
  logic [1:0]  result_status;

  register_bus_master master (
    .clk, .rst_n,
    .command_valid, .command_write(decoded[57:56] == 2'd2),
    .command_address({8'd0, decoded[47:32]}), .command_data(decoded[31:0]),
    .command_ready,
    .result_valid, .result_data, .result_status,
    .bus_request, .bus_write, .bus_address, .bus_write_data, .bus_read_data, .bus_status, .bus_done
  );

  // The reply header is the request's header with the reply type and the
  // operation count of the reply, and it is written to the buffer as the
  // request header arrives. A cached reply answers a repeat of the previous
  // number in the current session, so only its operation count needs keeping.
  logic [4:0]  cached_operations;
  logic        address_index;
  logic        damaged;
  logic        then_reply;
  logic [4:0]  count;
  logic [4:0]  reply_operations;
  logic [4:0]  reply_step;
  logic [QUIET_BITS-1:0] quiet;

  logic        header_session;
  logic        header_newer;
  logic        header_next;
  logic [4:0]  header_operations;
  logic [63:0] reply_header;

  logic        header_current;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] session_distance;
  /* verilator lint_on UNUSEDSIGNAL */

  // a newer session is one above the current by a positive signed distance
  assign header_current    = request_data[31:0] == session;
  assign session_distance  = request_data[31:0] - session;
  assign header_session    = request_data[63:56] == TYPE_SESSION;
  assign header_newer      = !have_session || (!session_distance[31] && !header_current);
  assign header_next       = request_data[47:32] == next_sequence;
  assign header_operations = header_session ? 5'd0 : header_next ? request_data[52:48] : cached_operations;
  assign reply_header      = {header_session ? TYPE_SESSION_REPLY : TYPE_REGISTER_REPLY, 3'd0,
                              header_operations, request_data[47:0]};

  // Requests sent before a reset may still be on the network, so every
  // request that arrives in the quiet time after it is read, dropped and
  // counted
  logic quiet_done;
  assign quiet_done = quiet == QUIET_BITS'(QUIET_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_n)           quiet <= '0;
    else if (!quiet_done) quiet <= quiet + 1'b1;
  end

  assign request_wanted = state == ADDRESS || state == HEADER
                          || ((state == LOAD || state == SKIP) && count != '0);
  assign command_valid = state == EXECUTE && !buffer_stale && !damaged;

  always_ff @(posedge clk) begin
    open          <= 1'b0;
    advance       <= 1'b0;
    request_taken <= 1'b0;
    buffer_write  <= 1'b0;
    reply_valid  <= 1'b0;
    reply_commit <= 1'b0;
    reply_abort  <= 1'b0;

    if (!rst_n) begin
      state          <= ADDRESS;
      address_index  <= 1'b0;
      dropped_count  <= '0;
      executed_count <= '0;
      buffer_index   <= '0;
    end else if (request_resetting && request_wanted) begin
      // the FIFO was cleared under a request that has not started to run
      state         <= ADDRESS;
      address_index <= 1'b0;
    end else begin
      unique case (state)
        // the address words go to buffer words 0 and 1 as they are
        ADDRESS: begin
          if (request_held) begin
            address_index      <= !address_index;
            buffer_write       <= 1'b1;
            buffer_write_index <= {4'd0, address_index};
            buffer_in          <= request_data;
            if (!address_index) begin
              damaged <= request_error;
            end else begin
              if (request_error) damaged <= 1'b1;
              state <= HEADER;
            end
          end
        end

        // the reply header goes to buffer word 2, whatever the request's fate
        HEADER: begin
          buffer_index <= header_session ? 5'd0 : FIRST_OPERATION;
          reply_step   <= '0;
          if (request_held) begin
            buffer_write       <= 1'b1;
            buffer_write_index <= 5'd2;
            buffer_in          <= reply_header;
            operations      <= request_data[52:48];
            sequence_number <= request_data[47:32];
            request_session <= request_data[31:0];
            count           <= header_session ? 5'd0 : request_data[52:48];
            then_reply      <= 1'b0;
            state           <= header_session ? ADDRESS : SKIP;

            if (damaged || request_error || !quiet_done) begin
              dropped_count <= dropped_count + 1'b1;
            end else if (header_session && header_newer) begin
              open             <= 1'b1;
              reply_operations <= '0;
              state            <= REPLY;
            end else if (header_session && header_current) begin
              reply_operations <= '0;
              state            <= REPLY;
            end else if (header_session) begin
              dropped_count <= dropped_count + 1'b1;
            end else if (!have_session || !header_current) begin
              dropped_count <= dropped_count + 1'b1;
            end else if (header_next) begin
              state         <= LOAD;
              request_taken <= 1'b1;
            end else if (request_data[47:32] == next_sequence - 1'b1 && have_reply) begin
              then_reply       <= 1'b1;
              reply_operations <= cached_operations;
            end else begin
              dropped_count <= dropped_count + 1'b1;
            end
          end
        end

        // operations of a request that does not run are read and dropped
        SKIP: begin
          if (count == '0) begin
            address_index <= 1'b0;
            buffer_index  <= '0;
            state         <= then_reply ? REPLY : ADDRESS;
          end else if (request_held) begin
            count <= count - 1'b1;
          end
        end

        LOAD: begin
          if (count == '0) begin
            buffer_index <= FIRST_OPERATION;
            state        <= EXECUTE;
          end else if (request_held) begin
            buffer_write       <= 1'b1;
            buffer_write_index <= buffer_index;
            buffer_index       <= buffer_index + 1'b1;
            buffer_in          <= request_data;
            if (request_error) damaged <= 1'b1;
            count <= count - 1'b1;
          end
        end

        EXECUTE: begin
          if (buffer_stale) begin
            // let the last write land and the operation be read
          end else if (damaged) begin
            // an uncorrectable request word is dropped before anything runs
            dropped_count <= dropped_count + 1'b1;
            state         <= ADDRESS;
          end else if (command_ready) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (result_valid) begin
            buffer_write       <= 1'b1;
            buffer_write_index <= buffer_index;
            buffer_in          <= {decoded[63:56], 6'd0, result_status, decoded[47:32], result_data};
            if (buffer_index == 5'(operations) + FIRST_OPERATION - 5'd1) begin
              buffer_index     <= '0;
              advance          <= 1'b1;
              executed_count   <= executed_count + 1'b1;
              cached_operations <= operations;
              reply_operations  <= operations;
              state            <= REPLY;
            end else begin
              buffer_index <= buffer_index + 1'b1;
              state        <= EXECUTE;
            end
          end
        end

        // The buffer from word 0. Step 0 only checks for room and moves the
        // index, so the index runs a step ahead of the registered read and
        // step n sends word n - 1. The last result is written in step 0, long
        // before its word is read.
        REPLY: begin
          if (reply_step == '0 && (reply_resetting || reply_free < 6'(reply_operations) + 6'd3)) begin
            // tx cannot take the reply now, and the host will ask again
            dropped_count <= dropped_count + 1'b1;
            state         <= ADDRESS;
          end else if (reply_resetting) begin
            reply_abort <= 1'b1;
            state       <= ADDRESS;
          end else begin
            reply_valid  <= reply_step != '0;
            reply_step   <= reply_step + 1'b1;
            reply_data   <= buffer_word;
            buffer_index <= buffer_index + 1'b1;
            if (reply_step == reply_operations + 5'd3) begin
              reply_commit <= 1'b1;
              state        <= ADDRESS;
            end
          end
        end

        default: state <= ADDRESS;
      endcase
    end
  end

endmodule
