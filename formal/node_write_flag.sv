// Slice ring node and bridge beside the same pair built with the mutant node, on clocks at the specified 4:1 ratio.
module node_write_flag_miter (
  input  logic formal_clk,
  input  logic [2:0] ring_start,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  input  logic in_valid,
  input  logic [47:0] in_data,
  input  logic ready_rise,
  input  logic done_now,
  input  logic access_error,
  input  logic [31:0] access_result
);

  // CLOCKS
  // One step is half a core cycle. The ring clock has four core cycles per period and starts at any phase.
  logic started = 1'b0;
  logic core_clk = 1'b0;
  logic [2:0] ring_phase = '0;
  logic test_mode_value = 1'b0;
  logic ring_clk;

  always_ff @(posedge formal_clk) begin
    started <= 1'b1;
    core_clk <= !core_clk;
    ring_phase <= (started ? ring_phase : ring_start) + 1'b1;
    if (!started) begin
      test_mode_value <= test_mode;
    end
  end

`ifdef RING_FAST
  assign ring_clk = started ? ring_phase[1] : ring_start[1];
`else
  assign ring_clk = started ? ring_phase[2] : ring_start[2];
`endif

  always_comb begin
    if (started) begin
      assume (test_mode == test_mode_value);
    end
  end

  // RESETS
  // Each reset lasts at least four cycles of its own clock.
  logic [3:0] core_reset_steps = '0;
  logic [5:0] ring_reset_steps = '0;
  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  always_ff @(posedge formal_clk) begin
    core_reset_steps <= core_rst_n ? '0 : core_reset_steps + 4'(core_reset_steps != 4'd15);
    ring_reset_steps <= ring_rst_n ? '0 : ring_reset_steps + 6'(ring_reset_steps != 6'd63);
  end

  always_comb begin
    if (core_reset_steps != '0 && core_reset_steps < 4'd8) begin
      assume (!core_rst_n);
    end
    if (ring_reset_steps != '0 && ring_reset_steps < 6'd32) begin
      assume (!ring_rst_n);
    end
  end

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

  // CORE READY
  // As the slice pipeline's ready flag: cleared by the core reset and set once, when initialization ends.
  logic core_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      core_ready <= 1'b0;
    end else if (ready_rise) begin
      core_ready <= 1'b1;
    end
  end

  // ORIGINAL PAIR
  logic out_valid;
  logic [47:0] out_data;
  logic request;
  logic request_write;
  logic [2:0] request_node;
  logic [10:0] request_address;
  logic [31:0] request_data;
  logic done;
  logic done_error;
  logic [31:0] done_data;
  logic access_valid;
  logic access_done;
  logic access_write;
  logic [10:0] access_address;
  logic [31:0] access_data;

  rsch_ring_node u_original_node (
    .ring_clk(ring_clk),
    .ring_rst_sync_n(ring_rst_sync_n),
    .node_base(3'd2),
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

  rsch_ring_bridge u_original_bridge (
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
    .access_node(),
    .access_address(access_address),
    .access_data(access_data),
    .access_done(access_done),
    .access_error(access_error),
    .access_result(access_result)
  );

  // MUTANT PAIR
  logic mutant_out_valid;
  logic [47:0] mutant_out_data;
  logic mutant_request;
  logic mutant_request_write;
  logic [2:0] mutant_request_node;
  logic [10:0] mutant_request_address;
  logic [31:0] mutant_request_data;
  logic mutant_done;
  logic mutant_done_error;
  logic [31:0] mutant_done_data;
  logic mutant_access_valid;
  logic mutant_access_write;
  logic [10:0] mutant_access_address;
  logic [31:0] mutant_access_data;

  rsch_ring_node_mutant u_mutant_node (
    .ring_clk(ring_clk),
    .ring_rst_sync_n(ring_rst_sync_n),
    .node_base(3'd2),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_valid(mutant_out_valid),
    .out_data(mutant_out_data),
    .request(mutant_request),
    .request_write(mutant_request_write),
    .request_node(mutant_request_node),
    .request_address(mutant_request_address),
    .request_data(mutant_request_data),
    .done(mutant_done),
    .done_error(mutant_done_error),
    .done_data(mutant_done_data)
  );

  rsch_ring_bridge u_mutant_bridge (
    .ring_clk(ring_clk),
    .ring_rst_sync_n(ring_rst_sync_n),
    .request(mutant_request),
    .request_write(mutant_request_write),
    .request_node(mutant_request_node),
    .request_address(mutant_request_address),
    .request_data(mutant_request_data),
    .done(mutant_done),
    .done_error(mutant_done_error),
    .done_data(mutant_done_data),
    .core_clk(core_clk),
    .core_rst_sync_n(core_rst_sync_n),
    .core_ready(core_ready),
    .access_valid(mutant_access_valid),
    .access_write(mutant_access_write),
    .access_node(),
    .access_address(mutant_access_address),
    .access_data(mutant_access_data),
    .access_done(access_done),
    .access_error(access_error),
    .access_result(access_result)
  );

  // CONFIGURATION ANSWER
  // As the slice pipeline answers. The access waits for its slot at most until its urgent cycle, so access_done
  // is high in one of cycles 4 to 19, counting the cycle in which access_valid is high as cycle 1.
`ifndef LATEST_DONE
`define LATEST_DONE 19
`endif
  logic access_open;
  logic [5:0] access_age;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      access_open <= 1'b0;
      access_age <= '0;
    end else if (access_valid) begin
      access_open <= 1'b1;
      access_age <= 6'd2;
    end else if (access_done) begin
      access_open <= 1'b0;
    end else if (access_open) begin
      access_age <= access_age + 1'b1;
    end
  end

  assign access_done = access_open && access_age >= 6'd4 && (done_now || access_age == 6'(`LATEST_DONE));

  // WHAT THE RING AND THE PIPELINE SEE
  always_comb begin
    assert (out_valid == mutant_out_valid);
    assert (out_data == mutant_out_data);
    assert (access_valid == mutant_access_valid);
    assert (access_write == mutant_access_write);
    assert (access_address == mutant_access_address);
    assert (access_data == mutant_access_data);
  end

endmodule
