// Slice with every port free, in which a CREDIT reaches the pipeline only once it is ready.
module credit_ready_check (
  input  logic clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] scan_in,
  input  logic [1:0] slice_id,
  input  logic mesh_valid,
  input  logic [79:0] mesh_data,
  input  logic dsp_credit,
  input  logic rel_credit,
  input  logic ring_in_valid,
  input  logic [47:0] ring_in_data
);

  rsch_slice u_slice (
    .core_clk(clk),
    .core_rst_n(core_rst_n),
    .ring_clk(clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(),
    .slice_id(slice_id),
    .mesh_valid(mesh_valid),
    .mesh_data(mesh_data),
    .mesh_credit(),
    .dsp_valid(),
    .dsp_data(),
    .dsp_credit(dsp_credit),
    .rel_valid(),
    .rel_data(),
    .rel_credit(rel_credit),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(),
    .ring_out_data()
  );

  // CREDIT ONLY WHEN READY
  // With this, ready && credit_valid equals credit_valid in every reachable state.
  always_comb begin
    assert (!u_slice.u_pipeline.credit_valid || u_slice.u_pipeline.ready);
    assert (u_slice.u_pipeline.credit_go == u_slice.u_pipeline.credit_valid);
  end

  // INPUT BUFFER HELPERS
`ifndef NO_HELPERS
  always_comb begin
    assert (!u_slice.u_input.flit_valid || u_slice.slice_ready);
    assert (u_slice.u_input.u_credit.count == '0 || u_slice.slice_ready);
  end
`endif

endmodule
