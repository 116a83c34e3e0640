// Top with its slices cut at the pipeline, where the routers' credits keep every slice input buffer from overflowing.
module credit_link_check (
  input  logic clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,
  input  logic evt_valid,
  input  logic [63:0] evt_data,
  input  logic cmp_valid,
  input  logic [47:0] cmp_data,
  input  logic dsp_credit,
  input  logic rel_ready,
  input  logic ring_in_valid,
  input  logic [47:0] ring_in_data
);

  rsch_top u_top (
    .core_clk(clk),
    .core_rst_n(core_rst_n),
    .ring_clk(clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in('0),
    .scan_out(),
    .evt_valid(evt_valid),
    .evt_ready(),
    .evt_data(evt_data),
    .cmp_valid(cmp_valid),
    .cmp_data(cmp_data),
    .cmp_credit(),
    .dsp_valid(),
    .dsp_data(),
    .dsp_credit(dsp_credit),
    .rel_valid(),
    .rel_ready(rel_ready),
    .rel_data(),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(),
    .ring_out_data()
  );

  // RESET FIRST
  logic first = 1'b1;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (!u_top.core_rst_sync_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (first) begin
      assume (!core_rst_n);
    end
  end

  // SLICE VIEWS
  logic [3:0][2:0] reset_stage;
  logic [3:0][2:0] take;
  logic [3:0][2:0] offered;
  logic [3:0][2:0] push;
  logic [3:0][2:0] pop;
  logic [3:0][2:0][2:0] count;
  logic [3:0] flit_valid;
  logic [3:0][1:0] flit_class;
  logic [3:0][2:0] returned;

`define SLICE_VIEW(n, name) \
  assign reset_stage[n] = u_top.name.u_core_reset.stage; \
  assign take[n] = {u_top.name.credit_take, u_top.name.complete_take, u_top.name.admit_take}; \
  assign offered[n] = {u_top.name.credit_valid, u_top.name.complete_valid, u_top.name.admit_valid}; \
  assign push[n] = u_top.name.u_input.push; \
  assign pop[n] = u_top.name.u_input.pop; \
  assign count[n] = {u_top.name.u_input.u_credit.count, u_top.name.u_input.u_complete.count, \
                     u_top.name.u_input.u_admit.count}; \
  assign flit_valid[n] = u_top.name.u_input.flit_valid; \
  assign flit_class[n] = u_top.name.u_input.flit_class; \
  assign returned[n] = u_top.name.mesh_credit;

  `SLICE_VIEW(0, u_slice0)
  `SLICE_VIEW(1, u_slice1)
  `SLICE_VIEW(2, u_slice2)
  `SLICE_VIEW(3, u_slice3)

  // PIPELINE CUT
  // The pipeline takes a class only when it is offered (rsch_slice_pipeline.sv lines 143 to 157).
  for (genvar s = 0; s < 4; s++) begin : g_cut
    for (genvar c = 0; c < 3; c++) begin : g_class
      always_comb begin
        if (take[s][c]) begin
          assume (offered[s][c]);
        end
      end
    end
  end

  // CREDITS OF EACH CLASS
  // The router's credits, the flit in its slice register, the flit in the slice's input register, the class
  // buffer and the credit on its way back never add up to more than four. A flit dropped while the slice is
  // not ready returns no credit, so the sum can fall below four.
  logic [3:0][2:0] no_overflow;
  logic [3:0][2:0] bounded;
  logic [3:0] same_reset;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    assign same_reset[s] = reset_stage[s] == u_top.u_core_reset.stage;

    for (genvar c = 0; c < 3; c++) begin : g_class
      logic [3:0] held;

      assign held = 4'(u_top.g_router[s].u_router.slice_credits[c])
                  + 4'(u_top.g_router[s].u_router.slice_valid && u_top.g_router[s].u_router.slice_out_class == 2'(c))
                  + 4'(flit_valid[s] && flit_class[s] == 2'(c))
                  + 4'(count[s][c])
                  + 4'(returned[s][c]);

      assign no_overflow[s][c] = !reset_seen || !(push[s][c] && count[s][c] == 3'd4 && !pop[s][c]);
      assign bounded[s][c] = !reset_seen || (held <= 4'd4 && u_top.g_router[s].u_router.slice_credits[c] <= 3'd4);
    end
  end

  // REACH
  // The CREDIT buffer of every slice fills up under the same assumptions.
`ifdef REACH
  for (genvar s = 0; s < 4; s++) begin : g_reach
    always_comb begin
      cover (reset_seen && count[s][2] == 3'd4);
    end
  end
`endif

  always_comb begin
    assert (&no_overflow);
`ifndef NO_HELPERS
    assert (&bounded);
    assert (&same_reset);
`endif
  end

endmodule
