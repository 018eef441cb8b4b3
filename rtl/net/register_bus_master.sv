// Register bus master in the reg domain
module register_bus_master #(
  parameter int TIMEOUT_CYCLES = 255
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        command_valid,
  input  logic        command_write,
  input  logic [23:0] command_address,
  input  logic [31:0] command_data,
  output logic        command_ready,

  output logic        result_valid,
  output logic [31:0] result_data,
  output logic [1:0]  result_status,

  output logic        bus_request,
  output logic        bus_write,
  output logic [23:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic [31:0] bus_read_data,
  input  logic [1:0]  bus_status,
  input  logic        bus_done
);

  logic [$clog2(TIMEOUT_CYCLES + 1)-1:0] wait_count;

  assign command_ready = !bus_request;

  always_ff @(posedge clk) begin
    result_valid <= 1'b0;

    if (!rst_n) begin
      bus_request    <= 1'b0;
      result_status  <= '0;
    end else if (!bus_request) begin
      if (command_valid) begin
        bus_request    <= 1'b1;
        bus_write      <= command_write;
        bus_address    <= command_address;
        bus_write_data <= command_data;
        wait_count     <= '0;
      end
    end else if (bus_done) begin
      bus_request    <= 1'b0;
      result_valid   <= 1'b1;
      result_data    <= bus_write ? bus_write_data : bus_read_data;
      result_status  <= bus_status;
    end else if (wait_count == TIMEOUT_CYCLES[$bits(wait_count)-1:0]) begin
      // A slave that never answers is reported as a domain in reset, so the
      // link never hangs on it.
      bus_request    <= 1'b0;
      result_valid   <= 1'b1;
      result_data    <= '0;
      result_status  <= 2'd3;
    end else begin
      wait_count <= wait_count + 1'b1;
    end
  end

endmodule
