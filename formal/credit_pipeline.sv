// Slice with every port free, whose pipeline keeps the three rules that credit_mesh and credit_link assume.
module credit_pipeline_check (
  input  logic clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,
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
    .scan_en(1'b0),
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

  // RULES
  // The release data carries the slice's number, the release buffer is never pushed when full, and each
  // class is taken only when it is offered.
  logic [4:0] rules;

  assign rules[0] = !u_slice.release_push || u_slice.release_data[22:21] == slice_id;
  assign rules[1] = !(u_slice.u_release.push && u_slice.u_release.u_fifo.full && !u_slice.u_release.send);
  assign rules[2] = !u_slice.admit_take || u_slice.admit_valid;
  assign rules[3] = !u_slice.complete_take || u_slice.complete_valid;
  assign rules[4] = !u_slice.credit_take || u_slice.credit_valid;

  always_comb begin
    assert (&rules);
  end

  // HELPERS
`ifndef NO_HELPERS
  always_comb begin
    assert (u_slice.u_release.u_fifo.count <= 4'd8);
    assert (!u_slice.u_pipeline.s2_complete || u_slice.u_release.u_fifo.count <= 4'd7);
  end
`endif

endmodule
