// Link packets from the UDP payload stream, in rx. Register and
// session-open requests are written to the request FIFO as they arrive and
// committed only when the frame is accepted and well formed. Stream control
// packets (acknowledgement, resync request) go to the control FIFO whole.
module link_receive
  import net_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  stream_port,
  input  logic [15:0]  register_port,

  input  logic         payload_valid,
  input  logic [7:0]   payload_data,
  input  logic [10:0]  payload_index,
  input  logic [15:0]  payload_port,
  input  logic         accept,
  input  logic         reject,
  input  logic [47:0]  source_mac,
  input  logic [31:0]  source_ip,
  input  logic [15:0]  source_port,
  input  logic [15:0]  payload_length,

  // register requests, 64-bit entries
  output logic         request_valid,
  output logic [63:0]  request_data,
  output logic         request_commit,
  output logic         request_abort,
  input  logic [5:0]   request_free,
  input  logic         request_resetting,

  // Stream control: request flag, epoch, token or acknowledged offset,
  // credit limit, then the sender's addresses
  output logic         control_valid,
  output logic [168:0] control_data,
  input  logic         control_ready,

  // an accepted UDP frame for neither port, counted with the ignored frames
  output logic         port_ignored,
  output logic [15:0]  error_count,
  output logic [15:0]  overflow_count
);

  // bytes 2-3 and 12-15 are kept only to index the header simply
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [55:0]  entry;
  logic         commands_ok;
  logic         overflow;
  logic [4:0]   entries;

  logic [7:0] frame_type;
  logic [7:0] operations;
  assign frame_type = head[127:120];
  assign operations = head[119:112];

  // packet checks on the fields as they stand
  logic register_match;
  logic stream_match;
  logic register_form;
  logic session_form;
  logic acknowledge_form;
  logic resync_form;

  assign register_match   = payload_port == register_port;
  assign stream_match     = payload_port == stream_port;
  assign register_form    = frame_type == TYPE_REGISTER && operations != '0
                            && operations <= 8'(MAX_OPERATIONS) && commands_ok
                            && payload_length == {4'd0, 9'(operations) + 9'd1, 3'b000};
  assign session_form     = frame_type == TYPE_SESSION && payload_length == 16'd8 && head[95:64] != '0;
  assign acknowledge_form = frame_type == TYPE_ACKNOWLEDGE && payload_length == 16'd12;
  assign resync_form      = frame_type == TYPE_RESYNC_REQUEST && payload_length == 16'd8
                            && head[95:64] != '0;

  // The checks are registered and the verdict is acted on two cycles late,
  // one for the payload register below and one for the checks, so no
  // compare sits in front of the FIFO enables. The last payload byte comes
  // at least one cycle before the verdict, so the registered checks see the
  // final fields.
  logic register_frame;
  logic stream_frame;
  logic register_ok;
  logic session_ok;
  logic acknowledge_ok;
  logic resync_ok;
  logic control_wanted;
  logic accept_seen;
  logic reject_seen;
  logic accepted;
  logic rejected;

  always_ff @(posedge clk) begin
    register_frame <= register_match;
    stream_frame   <= stream_match;
    register_ok    <= register_form;
    session_ok     <= session_form;
    acknowledge_ok <= acknowledge_form;
    resync_ok      <= resync_form;
    control_wanted <= !register_match && stream_match && (acknowledge_form || resync_form);
    accept_seen    <= rst_n && accept;
    reject_seen    <= rst_n && reject;
    accepted       <= rst_n && accept_seen;
    rejected       <= rst_n && reject_seen;
  end

  // Payload bytes are registered with flags for their position, so no index
  // compare sits in front of the request writes.
  logic       staged;
  logic [7:0] staged_data;
  logic [3:0] staged_lane;
  logic       staged_head;
  logic       staged_first;
  logic       staged_second;
  logic       staged_command;
  logic       staged_group_end;

  always_ff @(posedge clk) begin
    staged           <= rst_n && payload_valid;
    staged_data      <= payload_data;
    staged_lane      <= 4'd15 - payload_index[3:0];
    staged_head      <= payload_index < 11'd16;
    staged_first     <= payload_index == '0;
    staged_second    <= payload_index == 11'd1;
    staged_command   <= payload_index >= 11'd8 && payload_index[2:0] == 3'd0;
    staged_group_end <= payload_index[2:0] == 3'd7;
  end

  // A stream control packet goes into the control FIFO in the cycle after
  // the verdict, straight from the parsed fields, which stay put until the
  // next frame, so the entry is not held twice.
  assign control_valid = accepted && control_wanted && control_ready;
  assign control_data  = {resync_ok, head[119:112], head[95:32], source_mac, source_ip, source_port};

  always_ff @(posedge clk) begin
    request_valid  <= 1'b0;
    request_commit <= 1'b0;
    request_abort  <= 1'b0;
    port_ignored   <= 1'b0;

    if (!rst_n) begin
      error_count    <= '0;
      overflow_count <= '0;
      entries        <= '0;
      overflow       <= 1'b0;
      commands_ok    <= 1'b1;
    end else begin
      if (staged) begin
        if (staged_head) head[8*staged_lane +: 8] <= staged_data;
        entry <= {entry[47:0], staged_data};

        // room for the largest request is checked once, at the start
        if (staged_first) begin
          entries     <= '0;
          overflow    <= request_free < 6'(MAX_OPERATIONS + 3);
          commands_ok <= 1'b1;
        end

        // operation command is byte 0 of each 8-byte group after the first
        if (staged_command && staged_data != 8'h01 && staged_data != 8'h02) commands_ok <= 1'b0;

        // addresses first, then the request header and operations
        if (register_frame) begin
          if (staged_first || staged_second || staged_group_end) begin
            // the count of the previous frame is still held at its first byte
            if (!staged_first && entries == 5'(MAX_OPERATIONS + 3)) begin
              overflow <= 1'b1;
            end else begin
              request_valid <= 1'b1;
              entries       <= (staged_first ? 5'd0 : entries) + 1'b1;
            end
            if (staged_first)       request_data <= {source_mac, source_port};
            else if (staged_second) request_data <= {source_ip, 32'd0};
            else                    request_data <= {entry[55:0], staged_data};
          end
        end
      end

      // a FIFO reset under the frame loses entries already written
      if (request_resetting) overflow <= 1'b1;

      // A malformed request is a link error even when the FIFO had no room.
      // One of more than 16 operations always trips the entry limit above,
      // so the form must be judged before the overflow.
      if (accepted && register_frame) begin
        if ((register_ok || session_ok) && !overflow) begin
          request_commit <= 1'b1;
        end else begin
          request_abort <= 1'b1;
          if (!(register_ok || session_ok)) error_count    <= error_count + 1'b1;
          else                              overflow_count <= overflow_count + 1'b1;
        end
      end else if (accepted && stream_frame) begin
        if (acknowledge_ok || resync_ok) begin
          if (!control_ready) overflow_count <= overflow_count + 1'b1;
        end else begin
          error_count <= error_count + 1'b1;
        end
      end else if (accepted) begin
        request_abort <= 1'b1;
        port_ignored  <= 1'b1;
      end else if (rejected) begin
        request_abort <= 1'b1;
      end
    end
  end

endmodule
