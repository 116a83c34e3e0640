// Top level of the ordered event scheduler with its four slices, mesh, ingress, egress and ring.
module rsch_top (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic evt_valid,
  output logic evt_ready,
  input  logic [63:0] evt_data,
  input  logic cmp_valid,
  input  logic [47:0] cmp_data,
  output logic cmp_credit,
  output logic dsp_valid,
  output logic [79:0] dsp_data,
  input  logic dsp_credit,
  output logic rel_valid,
  input  logic rel_ready,
  output logic [63:0] rel_data,
  input  logic ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic ring_out_valid,
  output logic [47:0] ring_out_data
);

  logic core_rst_sync_n;
  logic ring_rst_sync_n;
  logic event_ready;
  logic release_valid;

  // mesh links, indexed by router
  logic [3:0] x_valid;                 // router output towards its X neighbour
  logic [3:0][79:0] x_data;
  logic [3:0] x_credit;                // credit back to the router that sent on X
  logic [3:0] y_valid;
  logic [3:0][79:0] y_data;
  logic [3:0] y_credit;
  logic [3:0] inject_valid;
  logic [3:0][79:0] inject_data;
  logic [3:0] inject_credit;

  // slice links, indexed by slice
  logic [3:0] mesh_valid;
  logic [3:0][79:0] mesh_data;
  logic [3:0][2:0] mesh_credit;
  logic [3:0] slice_dsp_valid;
  logic [3:0][79:0] slice_dsp_data;
  logic [3:0] slice_dsp_credit;
  logic [3:0] slice_rel_valid;
  logic [3:0][22:0] slice_rel_data;
  logic [3:0] slice_rel_credit;

  // ring, in ring order from the top nodes to the sensor node
  logic [4:0] ring_valid;
  logic [4:0][47:0] ring_data;

  // registers and flow table
  logic initialized;
  logic miss;
  logic [9:0] default_queue;
  logic table_access_valid;
  logic table_access_write;
  logic [10:0] table_access_address;
  logic [31:0] table_access_data;
  logic table_access_done;
  logic [31:0] table_access_result;

  // sensor
  logic sensor_start;
  logic sensor_select;
  logic sensor_done;
  logic [11:0] sensor_value;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] slice_scan_out;         // chains are stitched by the flow
  logic [26:0] cmp_reserved;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;
  assign cmp_reserved = cmp_data[47:21];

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

  // VALID/READY PORTS IN RESET
  // The synchronizer output falls with the reset port, so both handshakes close before the first
  // edge at which the logic behind them is reset; no transfer is accepted or offered from reset.
  assign evt_ready = event_ready && core_rst_sync_n;
  assign rel_valid = release_valid && core_rst_sync_n;

  // INGRESS
  rsch_ingress u_ingress (
    .clk(core_clk),
    .rst_sync_n(core_rst_sync_n),
    .scan_en(scan_en),
    .evt_valid(evt_valid),
    .evt_ready(event_ready),
    .evt_data(evt_data),
    .cmp_valid(cmp_valid),
    .cmp_data(cmp_data[20:0]),
    .cmp_credit(cmp_credit),
    .admit_valid(inject_valid[0]),
    .admit_data(inject_data[0]),
    .admit_credit(inject_credit[0]),
    .complete_valid(inject_valid[2]),
    .complete_data(inject_data[2]),
    .complete_credit(inject_credit[2]),
    .default_queue(default_queue),
    .miss(miss),
    .initialized(initialized),
    .table_access_valid(table_access_valid),
    .table_access_write(table_access_write),
    .table_access_address(table_access_address),
    .table_access_data(table_access_data),
    .table_access_done(table_access_done),
    .table_access_result(table_access_result)
  );

  // MESH
  // Router r sits at column r % 2 and row r / 2, so its X neighbour is r ^ 1 and its Y neighbour r ^ 2. ADMIT
  // enters at R0, COMPLETE at R2 and CREDIT at R1 and R3. The X link from a router carries the class injected
  // there. The Y link from a west router carries its injected class, and from an east router the class that
  // arrives from the west.
  function automatic logic [1:0] inject_class(int router);
    case (router)
      0: return rsch_pkg::CLASS_ADMIT;
      2: return rsch_pkg::CLASS_COMPLETE;
      default: return rsch_pkg::CLASS_CREDIT;
    endcase
  endfunction

  function automatic logic [1:0] y_link_class(int router);
    return inject_class(router & 2);
  endfunction

  for (genvar r = 0; r < 4; r++) begin : g_router
    rsch_router #(
      .POSITION(r),
      .INJECT_CLASS(inject_class(r)),
      .X_IN_CLASS(inject_class(r ^ 1)),
      .Y_IN_CLASS(y_link_class(r ^ 2)),
      .Y_OUT_CLASS(y_link_class(r))
    ) u_router (
      .clk(core_clk),
      .rst_sync_n(core_rst_sync_n),
      .scan_en(scan_en),
      .inject_valid(inject_valid[r]),
      .inject_data(inject_data[r]),
      .inject_credit(inject_credit[r]),
      .x_in_valid(x_valid[r ^ 1]),
      .x_in_data(x_data[r ^ 1]),
      .x_in_credit(x_credit[r ^ 1]),
      .y_in_valid(y_valid[r ^ 2]),
      .y_in_data(y_data[r ^ 2]),
      .y_in_credit(y_credit[r ^ 2]),
      .x_out_valid(x_valid[r]),
      .x_out_data(x_data[r]),
      .x_out_credit(x_credit[r]),
      .y_out_valid(y_valid[r]),
      .y_out_data(y_data[r]),
      .y_out_credit(y_credit[r]),
      .slice_valid(mesh_valid[r]),
      .slice_data(mesh_data[r]),
      .slice_credit(mesh_credit[r])
    );
  end

  // SLICES
  // The ring visits the slices in the order 0, 2, 3, 1.
  rsch_slice u_slice0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(slice_scan_out[3:0]),
    .slice_id(2'd0),
    .mesh_valid(mesh_valid[0]),
    .mesh_data(mesh_data[0]),
    .mesh_credit(mesh_credit[0]),
    .dsp_valid(slice_dsp_valid[0]),
    .dsp_data(slice_dsp_data[0]),
    .dsp_credit(slice_dsp_credit[0]),
    .rel_valid(slice_rel_valid[0]),
    .rel_data(slice_rel_data[0]),
    .rel_credit(slice_rel_credit[0]),
    .ring_in_valid(ring_valid[0]),
    .ring_in_data(ring_data[0]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_data(ring_data[1])
  );

  rsch_slice u_slice2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(slice_scan_out[11:8]),
    .slice_id(2'd2),
    .mesh_valid(mesh_valid[2]),
    .mesh_data(mesh_data[2]),
    .mesh_credit(mesh_credit[2]),
    .dsp_valid(slice_dsp_valid[2]),
    .dsp_data(slice_dsp_data[2]),
    .dsp_credit(slice_dsp_credit[2]),
    .rel_valid(slice_rel_valid[2]),
    .rel_data(slice_rel_data[2]),
    .rel_credit(slice_rel_credit[2]),
    .ring_in_valid(ring_valid[1]),
    .ring_in_data(ring_data[1]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_data(ring_data[2])
  );

  rsch_slice u_slice3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(slice_scan_out[15:12]),
    .slice_id(2'd3),
    .mesh_valid(mesh_valid[3]),
    .mesh_data(mesh_data[3]),
    .mesh_credit(mesh_credit[3]),
    .dsp_valid(slice_dsp_valid[3]),
    .dsp_data(slice_dsp_data[3]),
    .dsp_credit(slice_dsp_credit[3]),
    .rel_valid(slice_rel_valid[3]),
    .rel_data(slice_rel_data[3]),
    .rel_credit(slice_rel_credit[3]),
    .ring_in_valid(ring_valid[2]),
    .ring_in_data(ring_data[2]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data(ring_data[3])
  );

  rsch_slice u_slice1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(slice_scan_out[7:4]),
    .slice_id(2'd1),
    .mesh_valid(mesh_valid[1]),
    .mesh_data(mesh_data[1]),
    .mesh_credit(mesh_credit[1]),
    .dsp_valid(slice_dsp_valid[1]),
    .dsp_data(slice_dsp_data[1]),
    .dsp_credit(slice_dsp_credit[1]),
    .rel_valid(slice_rel_valid[1]),
    .rel_data(slice_rel_data[1]),
    .rel_credit(slice_rel_credit[1]),
    .ring_in_valid(ring_valid[3]),
    .ring_in_data(ring_data[3]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_data(ring_data[4])
  );

  // EGRESS
  // CREDIT flits for slices 0 and 1 enter at router 1, those for slices 2 and 3 at router 3.
  rsch_egress u_egress (
    .clk(core_clk),
    .rst_sync_n(core_rst_sync_n),
    .scan_en(scan_en),
    .slice_dsp_valid(slice_dsp_valid),
    .slice_dsp_data(slice_dsp_data),
    .slice_dsp_credit(slice_dsp_credit),
    .slice_rel_valid(slice_rel_valid),
    .slice_rel_data(slice_rel_data),
    .slice_rel_credit(slice_rel_credit),
    .dsp_valid(dsp_valid),
    .dsp_data(dsp_data),
    .dsp_credit(dsp_credit),
    .rel_valid(release_valid),
    .rel_ready(rel_ready),
    .rel_data(rel_data),
    .inject_valid({inject_valid[3], inject_valid[1]}),
    .inject_data({inject_data[3], inject_data[1]}),
    .inject_credit({inject_credit[3], inject_credit[1]})
  );

  // TOP AND FLOW TABLE NODES
  rsch_top_registers u_registers (
    .ring_clk(ring_clk),
    .ring_rst_sync_n(ring_rst_sync_n),
    .core_clk(core_clk),
    .core_rst_sync_n(core_rst_sync_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_valid[0]),
    .ring_out_data(ring_data[0]),
    .initialized(initialized),
    .miss(miss),
    .default_queue(default_queue),
    .table_access_valid(table_access_valid),
    .table_access_write(table_access_write),
    .table_access_address(table_access_address),
    .table_access_data(table_access_data),
    .table_access_done(table_access_done),
    .table_access_result(table_access_result)
  );

  // SENSOR
  rsch_sensor_node u_sensor_node (
    .ring_clk(ring_clk),
    .ring_rst_sync_n(ring_rst_sync_n),
    .in_valid(ring_valid[4]),
    .in_data(ring_data[4]),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data),
    .sensor_start(sensor_start),
    .sensor_select(sensor_select),
    .sensor_done(sensor_done),
    .sensor_value(sensor_value)
  );

  tv_sensor u_sensor (
    .CLK(ring_clk),
    .RST_N(ring_rst_sync_n),
    .START(sensor_start),
    .SEL(sensor_select),
    .DONE(sensor_done),
    .VALUE(sensor_value)
  );

endmodule
