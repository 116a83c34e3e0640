// Slice pipeline beside its mutant, with every output compared, behind a reset of at least two edges.
module underflow_event_miter (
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
  input  logic access_valid,
  input  logic access_write,
  input  logic [10:0] access_address,
  input  logic [31:0] access_data
);

  // RESET
  // The synchronizer holds its output low for three edges at least, and in test_mode the port must stay low for
  // four cycles, so a reset that has begun lasts at least one more edge. The control lets it last a single edge,
  // and its script gives both pipelines one free ready flag, so that a CREDIT can be granted without 128 cycles
  // of initialization first.
  logic reset_before = 1'b0;
  logic reset_two_before = 1'b0;

  always_ff @(posedge clk) begin
    reset_before <= !rst_sync_n;
    reset_two_before <= reset_before;
  end

`ifndef SINGLE_EDGE_RESET
  always_comb begin
    if (reset_before && !reset_two_before) begin
      assume (!rst_sync_n);
    end
  end
`endif

  // PIPELINES
  logic ready;
  logic admit_take;
  logic complete_take;
  logic credit_take;
  logic dispatch_push;
  logic [79:0] dispatch_data;
  logic release_push;
  logic [22:0] release_data;
  logic access_done;
  logic access_error;
  logic [31:0] access_result;
  logic mutant_ready;
  logic mutant_admit_take;
  logic mutant_complete_take;
  logic mutant_credit_take;
  logic mutant_dispatch_push;
  logic [79:0] mutant_dispatch_data;
  logic mutant_release_push;
  logic [22:0] mutant_release_data;
  logic mutant_access_done;
  logic mutant_access_error;
  logic [31:0] mutant_access_result;

  rsch_slice_pipeline #(.DISPATCH_ENTRIES(24), .PARK_ENTRIES(8), .RELEASE_ENTRIES(8)) u_original (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(1'b0),
    .slice_id(slice_id),
    .ready(ready),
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

  rsch_slice_pipeline_mutant #(.DISPATCH_ENTRIES(24), .PARK_ENTRIES(8), .RELEASE_ENTRIES(8)) u_mutant (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(1'b0),
    .slice_id(slice_id),
    .ready(mutant_ready),
    .admit_valid(admit_valid),
    .admit_queue(admit_queue),
    .admit_descriptor(admit_descriptor),
    .admit_take(mutant_admit_take),
    .complete_valid(complete_valid),
    .complete_queue(complete_queue),
    .complete_sequence(complete_sequence),
    .complete_take(mutant_complete_take),
    .credit_valid(credit_valid),
    .credit_queue(credit_queue),
    .credit_count(credit_count),
    .credit_take(mutant_credit_take),
    .dispatch_count(dispatch_count),
    .dispatch_push(mutant_dispatch_push),
    .dispatch_data(mutant_dispatch_data),
    .release_count(release_count),
    .release_push(mutant_release_push),
    .release_data(mutant_release_data),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .access_done(mutant_access_done),
    .access_error(mutant_access_error),
    .access_result(mutant_access_result)
  );

  always_comb begin
    assert (ready == mutant_ready);
    assert (admit_take == mutant_admit_take);
    assert (complete_take == mutant_complete_take);
    assert (credit_take == mutant_credit_take);
    assert (dispatch_push == mutant_dispatch_push);
    assert (dispatch_data == mutant_dispatch_data);
    assert (release_push == mutant_release_push);
    assert (release_data == mutant_release_data);
    assert (access_done == mutant_access_done);
    assert (access_error == mutant_access_error);
    assert (access_result == mutant_access_result);
  end

  // STATE KEPT IN STEP
  // Every register is equal in both, except the mutated flag, which may differ only in reset. The memories are
  // cut by the script: both pipelines read the same free data, which is sound because every memory input is
  // equal in both, so the two memories would always hold the same rows.
`ifndef OUTPUTS_ONLY
  always_comb begin
    assert (u_original.initialize_row == u_mutant.initialize_row);
    assert (u_original.ready == u_mutant.ready);
    assert (u_original.config_pending == u_mutant.config_pending);
    assert (u_original.config_wait == u_mutant.config_wait);
    assert (u_original.s2_admit == u_mutant.s2_admit);
    assert (u_original.s2_reissue == u_mutant.s2_reissue);
    assert (u_original.s2_credit == u_mutant.s2_credit);
    assert (u_original.s2_complete == u_mutant.s2_complete);
    assert (u_original.s2_config == u_mutant.s2_config);
    assert (u_original.s2_entry == u_mutant.s2_entry);
    assert (u_original.s2_queue == u_mutant.s2_queue);
    assert (u_original.s2_sequence == u_mutant.s2_sequence);
    assert (u_original.s2_count == u_mutant.s2_count);
    assert (u_original.s2_write == u_mutant.s2_write);
    assert (u_original.s2_register == u_mutant.s2_register);
    assert (u_original.s2_error == u_mutant.s2_error);
    assert (u_original.s2_descriptor == u_mutant.s2_descriptor);
    assert (u_original.dropped_event == u_mutant.dropped_event);
    assert (u_original.dropped_count == u_mutant.dropped_count);
    assert (u_original.underflow_count == u_mutant.underflow_count);
    assert (u_original.access_done == u_mutant.access_done);
    assert (u_original.access_error == u_mutant.access_error);
    assert (u_original.access_result == u_mutant.access_result);
    assert (u_original.u_parking.valid == u_mutant.u_parking.valid);
    assert (u_original.u_parking.woken == u_mutant.u_parking.woken);
    assert (u_original.u_bitmap.pending == u_mutant.u_bitmap.pending);
    assert (u_original.u_bitmap.key == u_mutant.u_bitmap.key);
    assert (u_original.u_bitmap.bypass_valid == u_mutant.u_bitmap.bypass_valid);
    assert (u_original.u_bitmap.bypass_key == u_mutant.u_bitmap.bypass_key);
    assert (u_original.u_bitmap.bypass_row == u_mutant.u_bitmap.bypass_row);
    assert (u_original.u_bitmap.use_bypass == u_mutant.u_bitmap.use_bypass);
    assert (u_original.u_bitmap.use_bank == u_mutant.u_bitmap.use_bank);
    assert (u_original.u_bitmap.g_memory[0].u_memory.read_enable == u_mutant.u_bitmap.g_memory[0].u_memory.read_enable);
    assert (u_original.u_bitmap.g_memory[0].u_memory.read_address == u_mutant.u_bitmap.g_memory[0].u_memory.read_address);
    assert (u_original.u_bitmap.g_memory[0].u_memory.write_enable == u_mutant.u_bitmap.g_memory[0].u_memory.write_enable);
    assert (u_original.u_bitmap.g_memory[0].u_memory.write_address == u_mutant.u_bitmap.g_memory[0].u_memory.write_address);
    assert (u_original.u_bitmap.g_memory[0].u_memory.write_data == u_mutant.u_bitmap.g_memory[0].u_memory.write_data);
    assert (u_original.u_bitmap.g_memory[1].u_memory.read_enable == u_mutant.u_bitmap.g_memory[1].u_memory.read_enable);
    assert (u_original.u_bitmap.g_memory[1].u_memory.read_address == u_mutant.u_bitmap.g_memory[1].u_memory.read_address);
    assert (u_original.u_bitmap.g_memory[1].u_memory.write_enable == u_mutant.u_bitmap.g_memory[1].u_memory.write_enable);
    assert (u_original.u_bitmap.g_memory[1].u_memory.write_address == u_mutant.u_bitmap.g_memory[1].u_memory.write_address);
    assert (u_original.u_bitmap.g_memory[1].u_memory.write_data == u_mutant.u_bitmap.g_memory[1].u_memory.write_data);
    assert (u_original.u_head_next.pending == u_mutant.u_head_next.pending);
    assert (u_original.u_head_next.key == u_mutant.u_head_next.key);
    assert (u_original.u_head_next.bypass_valid == u_mutant.u_head_next.bypass_valid);
    assert (u_original.u_head_next.bypass_key == u_mutant.u_head_next.bypass_key);
    assert (u_original.u_head_next.bypass_row == u_mutant.u_head_next.bypass_row);
    assert (u_original.u_head_next.use_bypass == u_mutant.u_head_next.use_bypass);
    assert (u_original.u_head_next.use_bank == u_mutant.u_head_next.use_bank);
    assert (u_original.u_head_next.g_memory[0].u_memory.read_enable == u_mutant.u_head_next.g_memory[0].u_memory.read_enable);
    assert (u_original.u_head_next.g_memory[0].u_memory.read_address == u_mutant.u_head_next.g_memory[0].u_memory.read_address);
    assert (u_original.u_head_next.g_memory[0].u_memory.write_enable == u_mutant.u_head_next.g_memory[0].u_memory.write_enable);
    assert (u_original.u_head_next.g_memory[0].u_memory.write_address == u_mutant.u_head_next.g_memory[0].u_memory.write_address);
    assert (u_original.u_head_next.g_memory[0].u_memory.write_data == u_mutant.u_head_next.g_memory[0].u_memory.write_data);
    assert (u_original.u_credit.pending == u_mutant.u_credit.pending);
    assert (u_original.u_credit.key == u_mutant.u_credit.key);
    assert (u_original.u_credit.bypass_valid == u_mutant.u_credit.bypass_valid);
    assert (u_original.u_credit.bypass_key == u_mutant.u_credit.bypass_key);
    assert (u_original.u_credit.bypass_row == u_mutant.u_credit.bypass_row);
    assert (u_original.u_credit.use_bypass == u_mutant.u_credit.use_bypass);
    assert (u_original.u_credit.use_bank == u_mutant.u_credit.use_bank);
    assert (u_original.u_credit.g_memory[0].u_memory.read_enable == u_mutant.u_credit.g_memory[0].u_memory.read_enable);
    assert (u_original.u_credit.g_memory[0].u_memory.read_address == u_mutant.u_credit.g_memory[0].u_memory.read_address);
    assert (u_original.u_credit.g_memory[0].u_memory.write_enable == u_mutant.u_credit.g_memory[0].u_memory.write_enable);
    assert (u_original.u_credit.g_memory[0].u_memory.write_address == u_mutant.u_credit.g_memory[0].u_memory.write_address);
    assert (u_original.u_credit.g_memory[0].u_memory.write_data == u_mutant.u_credit.g_memory[0].u_memory.write_data);
    for (int i = 0; i < 8; i++) begin
      assert (u_original.u_parking.older[i] == u_mutant.u_parking.older[i]);
    end
    assert (u_original.underflow_event == u_mutant.underflow_event || !rst_sync_n);
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    always_comb begin
      assert (u_original.u_parking.g_entry[i].queue == u_mutant.u_parking.g_entry[i].queue);
      assert (u_original.u_parking.g_entry[i].descriptor == u_mutant.u_parking.g_entry[i].descriptor);
    end
  end
`endif

endmodule
