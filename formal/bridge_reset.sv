// Ring bridge beside its mutant, behind the same reset synchronizers, with the ring clock free.
module bridge_reset_miter (
  input  logic formal_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic test_mode,
  input  logic ring_rst_n,
  input  logic request,
  input  logic request_write,
  input  logic [2:0] request_node,
  input  logic [10:0] request_address,
  input  logic [31:0] request_data,
  input  logic core_ready,
  input  logic access_done,
  input  logic access_error,
  input  logic [31:0] access_result
);

  logic core_clk = 1'b0;
  logic core_rst_sync_n;
  logic ring_rst_sync_n;
  logic [3:0] reset_steps;

  logic test_mode_taken = 1'b0;
  logic test_mode_value = 1'b0;

  always_ff @(posedge formal_clk) begin
    core_clk <= !core_clk;
  end

  // test_mode is a static pin, so it keeps the value it starts with
  always_ff @(posedge formal_clk) begin
    test_mode_taken <= 1'b1;
    if (!test_mode_taken) begin
      test_mode_value <= test_mode;
    end
  end

  always_comb begin
    if (test_mode_taken) begin
      assume (test_mode == test_mode_value);
    end
  end

  // RESETS
  // A core reset lasts at least four core cycles (eight steps), as the specification requires.
  always_ff @(posedge formal_clk) begin
    if (core_rst_n) begin
      reset_steps <= '0;
    end else if (reset_steps != 4'd15) begin
      reset_steps <= reset_steps + 1'b1;
    end
  end

`ifndef SHORT_RESET
  always_comb begin
    if (reset_steps != '0 && reset_steps < 4'd8) begin
      assume (!core_rst_n);
    end
  end
`endif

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

  // BRIDGES
  logic done;
  logic done_error;
  logic [31:0] done_data;
  logic access_valid;
  logic access_write;
  logic [2:0] access_node;
  logic [10:0] access_address;
  logic [31:0] access_data;
  logic mutant_done;
  logic mutant_done_error;
  logic [31:0] mutant_done_data;
  logic mutant_access_valid;
  logic mutant_access_write;
  logic [2:0] mutant_access_node;
  logic [10:0] mutant_access_address;
  logic [31:0] mutant_access_data;

  rsch_ring_bridge u_original (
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
    .core_ready(core_ready),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_node(access_node),
    .access_address(access_address),
    .access_data(access_data),
    .access_done(access_done),
    .access_error(access_error),
    .access_result(access_result)
  );

  rsch_ring_bridge_mutant u_mutant (
    .ring_clk(ring_clk),
    .ring_rst_sync_n(ring_rst_sync_n),
    .request(request),
    .request_write(request_write),
    .request_node(request_node),
    .request_address(request_address),
    .request_data(request_data),
    .done(mutant_done),
    .done_error(mutant_done_error),
    .done_data(mutant_done_data),
    .core_clk(core_clk),
    .core_rst_sync_n(core_rst_sync_n),
    .core_ready(core_ready),
    .access_valid(mutant_access_valid),
    .access_write(mutant_access_write),
    .access_node(mutant_access_node),
    .access_address(mutant_access_address),
    .access_data(mutant_access_data),
    .access_done(access_done),
    .access_error(access_error),
    .access_result(access_result)
  );

  // OUTPUTS
  // access_valid may differ only while the synchronized core reset is low, when the slice pipeline and the top
  // registers ignore it.
  always_comb begin
    assert (done == mutant_done);
    assert (done_error == mutant_done_error);
    assert (done_data == mutant_done_data);
    assert (access_write == mutant_access_write);
    assert (access_node == mutant_access_node);
    assert (access_address == mutant_access_address);
    assert (access_data == mutant_access_data);
    assert (!core_rst_sync_n || access_valid == mutant_access_valid);
  end

  // STATE KEPT IN STEP
`ifndef OUTPUTS_ONLY
  always_comb begin
    assert (u_original.ring_state == u_mutant.ring_state);
    assert (u_original.req == u_mutant.req);
    assert (u_original.u_ring_sync.meta == u_mutant.u_ring_sync.meta);
    assert (u_original.u_ring_sync.q == u_mutant.u_ring_sync.q);
    assert (u_original.u_core_sync.meta == u_mutant.u_core_sync.meta);
    assert (u_original.u_core_sync.q == u_mutant.u_core_sync.q);
    assert (u_original.core_state == u_mutant.core_state);
    assert (u_original.armed == u_mutant.armed);
    assert (u_original.ack == u_mutant.ack);
    assert (u_original.result_error == u_mutant.result_error);
    assert (u_original.result_data == u_mutant.result_data);
    assert (access_valid == mutant_access_valid || (!core_rst_n && reset_steps <= 4'd6));
    assert (core_rst_n || reset_steps < 4'd4 || (!u_original.armed && u_original.core_state == 2'd0));
  end
`endif

endmodule
