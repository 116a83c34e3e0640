// Slice pipeline and the core side of its ring bridge, with an urgent configuration access left without a grant.
module config_urgent_check (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic [1:0] slice_id,
  input  logic admit_valid,
  input  logic [7:0] admit_queue,
  input  logic [63:0] admit_descriptor,
  input  logic complete_valid,
  input  logic [7:0] complete_queue,
  input  logic [5:0] complete_sequence,
  input  logic credit_valid,
  input  logic [7:0] credit_queue,
  input  logic [6:0] credit_count,
  input  logic [4:0] dispatch_count,
  input  logic [3:0] release_count,
  input  logic request,
  input  logic request_write,
  input  logic [2:0] request_node,
  input  logic [10:0] request_address,
  input  logic [31:0] request_data,
  input  logic free_ready
);

  logic ready;
  logic core_ready;
  logic access_valid;
  logic access_write;
  logic [10:0] access_address;
  logic [31:0] access_data;
  logic access_done;
  logic access_error;
  logic [31:0] access_result;

  rsch_slice_pipeline #(
    .DISPATCH_ENTRIES(24),
    .PARK_ENTRIES(8),
    .RELEASE_ENTRIES(8)
  ) u_pipeline (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(1'b0),
    .slice_id(slice_id),
    .ready(ready),
    .admit_valid(admit_valid),
    .admit_queue(admit_queue),
    .admit_descriptor(admit_descriptor),
    .admit_take(),
    .complete_valid(complete_valid),
    .complete_queue(complete_queue),
    .complete_sequence(complete_sequence),
    .complete_take(),
    .credit_valid(credit_valid),
    .credit_queue(credit_queue),
    .credit_count(credit_count),
    .credit_take(),
    .dispatch_count(dispatch_count),
    .dispatch_push(),
    .dispatch_data(),
    .release_count(release_count),
    .release_push(),
    .release_data(),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .access_done(access_done),
    .access_error(access_error),
    .access_result(access_result)
  );

  // The ring side runs on the same clock here, and its request flop is cut free by the script, so the core side
  // sees every request sequence. The control hands the bridge a free ready flag instead of the pipeline's.
`ifdef FREE_READY
  assign core_ready = free_ready;
`else
  assign core_ready = ready;
`endif

  rsch_ring_bridge u_bridge (
    .ring_clk(clk),
    .ring_rst_sync_n(rst_sync_n),
    .request(request),
    .request_write(request_write),
    .request_node(request_node),
    .request_address(request_address),
    .request_data(request_data),
    .done(),
    .done_error(),
    .done_data(),
    .core_clk(clk),
    .core_rst_sync_n(rst_sync_n),
    .core_ready(core_ready),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_node(),
    .access_address(access_address),
    .access_data(access_data),
    .access_done(access_done),
    .access_error(access_error),
    .access_result(access_result)
  );

  // The branch after 'else if (!config_urgent)' in the pipeline's request counter
  always_comb begin
    assert (!(u_pipeline.config_pending && u_pipeline.config_urgent && !u_pipeline.grant_config));
  end

`ifndef FREE_READY
  always_comb begin
    assert (!u_bridge.access_valid || ready);
    assert (!u_pipeline.config_pending || ready);
  end
`endif

endmodule
