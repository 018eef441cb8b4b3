// Trigger count in reg and the retired events that settle it
//
// Reg counts every trigger edge through its own synchronizer, at all times,
// and follows the events that evt has issued through a Gray count. While the
// tdc domain is held, and once at the first quiet point after a tdc or evt
// release, it asks the dispatcher for the difference as retired events. The
// dispatcher takes them ahead of its FIFO and releases each to the matchers
// like any other retired trigger, so the output reader's counts stay in step.
// The supervisor ends a clock-loss hold or a soft tdc reset only at a quiet
// point with nothing owed, so the retired events of a hold keep its epoch
// and its place.
module trigger_settle #(
  parameter int QUIET_CYCLES = 16
) (
  input  logic        clk_reg,
  input  logic        reg_por_rst_n,
  input  logic        trigger_raw,
  input  logic        tdc_request,
  input  logic        evt_request,
  input  logic        reg_request,
  input  logic [7:0]  clock_epoch,

  output logic [31:0] trigger_count,
  output logic [15:0] retired_count,
  output logic        settled,

  // dispatcher, evt domain
  input  logic        clk_evt,
  output logic        retire_valid,
  output logic [15:0] retire_count,
  output logic [7:0]  retire_epoch,
  input  logic        retire_done,
  input  logic [15:0] issued_gray,
  input  logic        evt_idle,
  input  logic        evt_armed
);

  // Request crossing, reset with reg or evt
  /* verilator lint_off SYNCASYNCNET */
  logic src_rst_n;
  logic dst_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  crossing_reset request_reset (
    .clk_reg, .reg_por_rst_n,
    .request_a (reg_request), .request_b (evt_request),
    .clk_a (clk_reg), .clk_b (clk_evt), .rst_a_n (src_rst_n), .rst_b_n (dst_rst_n)
  );

  logic        ask;
  logic [15:0] ask_count;
  logic        ask_ready;
  logic        ask_done;
  logic        unused_response;

  cdc_transaction #(.REQUEST_BITS(24), .RESPONSE_BITS(1)) request_crossing (
    .clk_src (clk_reg), .rst_src_n (src_rst_n),
    .start (ask), .request ({clock_epoch, ask_count}),
    .ready (ask_ready), .done (ask_done), .response (unused_response),
    .clk_dst (clk_evt), .rst_dst_n (dst_rst_n),
    .request_valid (retire_valid), .request_data ({retire_epoch, retire_count}),
    .respond (retire_done), .response_data (1'b1)
  );

  // Trigger edges, the issued count and the dispatcher's state
  logic        trigger_sync;
  logic        trigger_edge;
  logic [15:0] issued_sync;
  logic [15:0] issued_binary;
  logic        idle_sync;
  logic        armed_sync;

  sync_bits #(.WIDTH(19)) evt_sync (
    .clk (clk_reg),
    .d   ({trigger_raw, issued_gray, evt_idle, evt_armed}),
    .q   ({trigger_sync, issued_sync, idle_sync, armed_sync})
  );

  for (genvar i = 0; i < 16; i++) begin : g_binary
    assign issued_binary[i] = ^issued_sync[15:i];
  end

  // Books. Every trigger counted is owed until an issued event or a write-off
  // accounts for it. The evt count restarts at an evt reset, so the books
  // follow its steps and never its value, and an evt reset writes off every
  // trigger counted up to its release, because the stream restarts then.
  // The issued count can only run ahead of the triggers after the evt units
  // restart without an evt reset request, and we then take it as a new base.
  //
  // Quiet point: no trigger edge and the dispatcher idle for QUIET_CYCLES,
  // with no request in flight. The count restarts after each request, so
  // the issued count has caught up with the answer before the next look.
  //
  // The books and the quiet-point state are kept in three voted copies,
  // because one upset in them would ask for retired events that no trigger
  // owes, or lose some that it does.
  localparam int QUIET_BITS = $clog2(QUIET_CYCLES + 1);

  typedef struct packed {
    logic [31:0]           trigger_count;
    logic [31:0]           accounted;
    logic [15:0]           issued_previous;
    logic [QUIET_BITS-1:0] quiet_count;
    logic                  trigger_previous;
    logic                  tdc_previous;
    logic                  evt_previous;
    logic                  release_pending;
  } books_t;

  localparam books_t BOOKS_RESET = '{trigger_previous: 1'b1, tdc_previous: 1'b1, evt_previous: 1'b1,
                                     release_pending: 1'b1, default: '0};

  books_t [2:0] books_copies;
  books_t       books;
  books_t       books_next;
  logic [31:0]  owed;
  logic         owing;
  logic         quiet;
  logic [15:0]  issued_step;

  assign books = (books_copies[0] & books_copies[1]) | (books_copies[0] & books_copies[2]) |
                 (books_copies[1] & books_copies[2]);

  assign trigger_edge  = trigger_sync && !books.trigger_previous;
  assign trigger_count = books.trigger_count;
  assign owed          = books.trigger_count - books.accounted;
  assign owing         = owed != 0 && !owed[31];
  assign quiet         = books.quiet_count == QUIET_BITS'(QUIET_CYCLES);

  // Step of the wrapping issued count, taken in 16 bits before it is widened
  assign issued_step   = issued_binary - books.issued_previous;

  always_comb begin
    books_next = books;

    // counts
    books_next.trigger_previous = trigger_sync;
    books_next.issued_previous  = issued_binary;
    if (trigger_edge) books_next.trigger_count = books.trigger_count + 32'd1;

    if (evt_request || owed[31])
      books_next.accounted = books.trigger_count + 32'(trigger_edge);
    else
      books_next.accounted = books.accounted + 32'(issued_step);

    // quiet point and the release that waits for one
    books_next.tdc_previous = tdc_request;
    books_next.evt_previous = evt_request;

    if (trigger_edge || !idle_sync || !ask_ready || ask || ask_done || evt_request)
      books_next.quiet_count = '0;
    else if (!quiet)
      books_next.quiet_count = books.quiet_count + 1'b1;

    if ((books.tdc_previous && !tdc_request) || (books.evt_previous && !evt_request))
      books_next.release_pending = 1'b1;
    else if (quiet && armed_sync && !tdc_request)
      books_next.release_pending = 1'b0;
  end

  always_ff @(posedge clk_reg or negedge reg_por_rst_n) begin
    if (!reg_por_rst_n) books_copies <= {3{BOOKS_RESET}};
    else                books_copies <= {3{books_next}};
  end

  // While tdc is held every quiet point settles, so triggers counted during
  // the loss are retired too. After a release only the first quiet point
  // with the trigger input armed again does.
  assign ask       = ask_ready && quiet && owing && !evt_request &&
                     (tdc_request || (books.release_pending && armed_sync));
  assign ask_count = owed[31:16] != 0 ? 16'hFFFF : owed[15:0];

  // Every trigger counted so far has been issued, or written off by an evt
  // reset. The supervisor releases a clock-loss hold only then, so that the
  // hold's last triggers are retired with its epoch and ahead of any trigger
  // stamped after it.
  assign settled = (quiet && !owing && !trigger_edge) || evt_request;

  // SETTLED_TRIGGERS is read by the host only and stays a single copy
  always_ff @(posedge clk_reg or negedge reg_por_rst_n) begin
    if (!reg_por_rst_n)
      retired_count <= '0;
    else if (ask)
      retired_count <= 17'(retired_count) + 17'(ask_count) > 17'hFFFF ? 16'hFFFF : retired_count + ask_count;
  end

endmodule
