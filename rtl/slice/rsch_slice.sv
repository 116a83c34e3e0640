// Scheduler slice that sequences, dispatches and releases the events of 256 queues.
module rsch_slice #(parameter int DISPATCH_ENTRIES = 24, parameter int PARK_ENTRIES = 8) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out,
  input  logic [1:0] slice_id,
  input  logic mesh_valid,
  input  logic [79:0] mesh_data,
  output logic [2:0] mesh_credit,
  output logic dsp_valid,
  output logic [79:0] dsp_data,
  input  logic dsp_credit,
  output logic rel_valid,
  output logic [22:0] rel_data,
  input  logic rel_credit,
  input  logic ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic ring_out_valid,
  output logic [47:0] ring_out_data
);

  localparam int RELEASE_ENTRIES = 8;
  localparam int DISPATCH_COUNT_WIDTH = $clog2(DISPATCH_ENTRIES + 1);
  localparam int RELEASE_COUNT_WIDTH = $clog2(RELEASE_ENTRIES + 1);

  logic core_rst_sync_n;
  logic ring_rst_sync_n;
  logic slice_ready;

  // TEST
  // The chains are stitched by the flow, so the scan inputs stay unconnected here.
  assign scan_out = '0;

  // RESETS
  rsch_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_sync_n)
  );

  rsch_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(ring_rst_sync_n)
  );

  // MESH INPUT
  logic admit_valid;
  logic [7:0] admit_queue;
  logic [63:0] admit_descriptor;
  logic admit_take;
  logic complete_valid;
  logic [7:0] complete_queue;
  logic [5:0] complete_sequence;
  logic complete_take;
  logic credit_valid;
  logic [7:0] credit_queue;
  logic [6:0] credit_count;
  logic credit_take;

  rsch_slice_input u_input (
    .clk(core_clk),
    .rst_sync_n(core_rst_sync_n),
    .scan_en(scan_en),
    .ready(slice_ready),
    .mesh_valid(mesh_valid),
    .mesh_data(mesh_data),
    .mesh_credit(mesh_credit),
    .admit_valid(admit_valid),
    .admit_queue(admit_queue),
    .admit_descriptor(admit_descriptor),
    .admit_take(admit_take),
    .complete_valid(complete_valid),
    .complete_queue(complete_queue),
    .complete_sequence(complete_sequence),
    .complete_take(complete_take),
    .credit_valid(credit_valid),
    .credit_queue(credit_queue),
    .credit_count(credit_count),
    .credit_take(credit_take)
  );

  // PIPELINE
  logic [DISPATCH_COUNT_WIDTH-1:0] dispatch_count;
  logic dispatch_push;
  logic [79:0] dispatch_data;
  logic [RELEASE_COUNT_WIDTH-1:0] release_count;
  logic release_push;
  logic [22:0] release_data;
  logic access_valid;
  logic access_write;
  logic [10:0] access_address;
  logic [31:0] access_data;
  logic access_done;
  logic access_error;
  logic [31:0] access_result;

  rsch_slice_pipeline #(
    .DISPATCH_ENTRIES(DISPATCH_ENTRIES),
    .PARK_ENTRIES(PARK_ENTRIES),
    .RELEASE_ENTRIES(RELEASE_ENTRIES)
  ) u_pipeline (
    .clk(core_clk),
    .rst_sync_n(core_rst_sync_n),
    .scan_en(scan_en),
    .slice_id(slice_id),
    .ready(slice_ready),
    .admit_valid(admit_valid),
    .admit_queue(admit_queue),
    .admit_descriptor(admit_descriptor),
    .admit_take(admit_take),
    .complete_valid(complete_valid),
    .complete_queue(complete_queue),
    .complete_sequence(complete_sequence),
    .complete_take(complete_take),
    .credit_valid(credit_valid),
    .credit_queue(credit_queue),
    .credit_count(credit_count),
    .credit_take(credit_take),
    .dispatch_count(dispatch_count),
    .dispatch_push(dispatch_push),
    .dispatch_data(dispatch_data),
    .release_count(release_count),
    .release_push(release_push),
    .release_data(release_data),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .access_done(access_done),
    .access_error(access_error),
    .access_result(access_result)
  );

  // DISPATCH LINK
  rsch_slice_output #(.WIDTH(80), .DEPTH(DISPATCH_ENTRIES)) u_dispatch (
    .clk(core_clk),
    .rst_sync_n(core_rst_sync_n),
    .scan_en(scan_en),
    .push(dispatch_push),
    .push_data(dispatch_data),
    .count(dispatch_count),
    .link_valid(dsp_valid),
    .link_data(dsp_data),
    .link_credit(dsp_credit)
  );

  // RELEASE LINK
  rsch_slice_output #(.WIDTH(23), .DEPTH(RELEASE_ENTRIES)) u_release (
    .clk(core_clk),
    .rst_sync_n(core_rst_sync_n),
    .scan_en(scan_en),
    .push(release_push),
    .push_data(release_data),
    .count(release_count),
    .link_valid(rel_valid),
    .link_data(rel_data),
    .link_credit(rel_credit)
  );

  // CONFIGURATION RING
  logic request;
  logic request_write;
  logic [2:0] request_node;
  logic [10:0] request_address;
  logic [31:0] request_data;
  logic done;
  logic done_error;
  logic [31:0] done_data;

  rsch_ring_node #(.NODE_COUNT(1)) u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_sync_n(ring_rst_sync_n),
    .node_base({1'b0, slice_id} + 3'd2),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data),
    .request(request),
    .request_write(request_write),
    .request_node(request_node),
    .request_address(request_address),
    .request_data(request_data),
    .done(done),
    .done_error(done_error),
    .done_data(done_data)
  );

  rsch_ring_bridge u_ring_bridge (
    .ring_clk(ring_clk),
    .ring_rst_sync_n(ring_rst_sync_n),
    .request(request),
    .request_write(request_write),
    .request_node(request_node),
    .request_address(request_address),
    .request_data(request_data),
    .done(done),
    .done_error(done_error),
    .done_data(done_data),
    .core_clk(core_clk),
    .core_rst_sync_n(core_rst_sync_n),
    .core_ready(slice_ready),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_node(),
    .access_address(access_address),
    .access_data(access_data),
    .access_done(access_done),
    .access_error(access_error),
    .access_result(access_result)
  );

endmodule
