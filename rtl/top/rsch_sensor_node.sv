// Ring node of the sensor, answered in the ring clock domain.
module rsch_sensor_node (
  input  logic ring_clk,
  input  logic ring_rst_sync_n,

  input  logic in_valid,
  input  logic [47:0] in_data,
  output logic out_valid,
  output logic [47:0] out_data,

  output logic sensor_start,
  output logic sensor_select,
  input  logic sensor_done,
  input  logic [11:0] sensor_value
);

  import rsch_pkg::*;

  logic request;
  logic request_write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] request_node;            // only the sensor's own code arrives
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0] request_address;
  logic [31:0] request_data;
  logic done;
  logic done_error;
  logic [31:0] done_data;
  logic answered;                      // done given, request not yet dropped
  logic respond;

  // RING NODE
  rsch_ring_node #(.NODE_COUNT(1)) u_node (
    .ring_clk(ring_clk),
    .ring_rst_sync_n(ring_rst_sync_n),
    .node_base(rsch_pkg::NODE_SENSOR),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .request(request),
    .request_write(request_write),
    .request_node(request_node),
    .request_address(request_address),
    .request_data(request_data),
    .done(done),
    .done_error(done_error),
    .done_data(done_data)
  );

  // RESPONDER
  assign respond = request && !answered && !done;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      done <= 1'b0;
      answered <= 1'b0;
      sensor_start <= 1'b0;
      sensor_select <= 1'b0;
    end else begin
      done <= respond;
      answered <= request && (answered || done);
      sensor_start <= respond && request_write && request_address == '0;
      if (respond && request_write && request_address == '0) begin
        sensor_select <= request_data[0];
      end
    end
  end

  // The sensor outputs settle 1.5 ns after the clock, so they are sampled straight into the answer.
  always_ff @(posedge ring_clk) begin
    if (respond) begin
      if (request_address != '0) begin
        done_error <= 1'b1;
        done_data <= ERROR_NO_REGISTER;
      end else if (request_write) begin
        done_error <= 1'b0;
        done_data <= request_data;
      end else begin
        done_error <= 1'b0;
        done_data <= {15'b0, sensor_done, 3'b0, sensor_select, sensor_value};
      end
    end
  end

endmodule
