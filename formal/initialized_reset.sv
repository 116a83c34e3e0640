// Ingress and top registers beside the same pair whose ingress flag initialized has lost its reset.
module initialized_reset_miter (
  input  logic clk,
  input  logic core_rst_n,
  input  logic test_mode,
  input  logic ring_rst_sync_n,
  input  logic evt_valid,
  input  logic [63:0] evt_data,
  input  logic cmp_valid,
  input  logic [20:0] cmp_data,
  input  logic admit_credit,
  input  logic complete_credit,
  input  logic ring_in_valid,
  input  logic [47:0] ring_in_data
);

  // RESET
  // In mode func test_mode is low, so the synchronizer holds the reset for three edges at least. The control
  // lets test_mode hand a one-edge reset straight from the port.
  logic rst_sync_n;

  rsch_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(core_rst_n),
`ifdef SINGLE_EDGE_RESET
    .test_mode(test_mode),
`else
    .test_mode(1'b0),
`endif
    .rst_sync_n(rst_sync_n)
  );

  // ORIGINAL AND MUTANT
  // The script replaces the driver of u_mutant.initialized with mutant_initialized. That is the sign-off's
  // mutant top 109, the flag's next value without its reset term.
  (* keep *) logic mutant_initialized;

  always_ff @(posedge clk) begin
    mutant_initialized <= !u_mutant.initializing;
  end

`define INGRESS_PAIR(name, registers) \
  logic name``_miss; \
  logic name``_initialized; \
  logic [9:0] name``_default_queue; \
  logic name``_table_access_valid; \
  logic name``_table_access_write; \
  logic [10:0] name``_table_access_address; \
  logic [31:0] name``_table_access_data; \
  logic name``_table_access_done; \
  logic [31:0] name``_table_access_result; \
  rsch_ingress name ( \
    .clk(clk), \
    .rst_sync_n(rst_sync_n), \
    .scan_en(1'b0), \
    .evt_valid(evt_valid), \
    .evt_ready(), \
    .evt_data(evt_data), \
    .cmp_valid(cmp_valid), \
    .cmp_data(cmp_data), \
    .cmp_credit(), \
    .admit_valid(), \
    .admit_data(), \
    .admit_credit(admit_credit), \
    .complete_valid(), \
    .complete_data(), \
    .complete_credit(complete_credit), \
    .default_queue(name``_default_queue), \
    .miss(name``_miss), \
    .initialized(name``_initialized), \
    .table_access_valid(name``_table_access_valid), \
    .table_access_write(name``_table_access_write), \
    .table_access_address(name``_table_access_address), \
    .table_access_data(name``_table_access_data), \
    .table_access_done(name``_table_access_done), \
    .table_access_result(name``_table_access_result) \
  ); \
  rsch_top_registers registers ( \
    .ring_clk(clk), \
    .ring_rst_sync_n(ring_rst_sync_n), \
    .core_clk(clk), \
    .core_rst_sync_n(rst_sync_n), \
    .ring_in_valid(ring_in_valid), \
    .ring_in_data(ring_in_data), \
    .ring_out_valid(), \
    .ring_out_data(), \
    .initialized(name``_initialized), \
    .miss(name``_miss), \
    .default_queue(name``_default_queue), \
    .table_access_valid(name``_table_access_valid), \
    .table_access_write(name``_table_access_write), \
    .table_access_address(name``_table_access_address), \
    .table_access_data(name``_table_access_data), \
    .table_access_done(name``_table_access_done), \
    .table_access_result(name``_table_access_result) \
  );

  `INGRESS_PAIR(u_original, u_original_registers)
  `INGRESS_PAIR(u_mutant, u_mutant_registers)

  // EQUAL IN BOTH
`define SAME(path) (u_original.path == u_mutant.path)
`define SAME_REGISTERS(path) (u_original_registers.path == u_mutant_registers.path)

  // Every output of the ingress, and every core-domain output of the top registers, including the bridge's
  // acknowledge and result toward the ring side
  logic [20:0] outputs_equal;

  assign outputs_equal[0] = `SAME(evt_ready);
  assign outputs_equal[1] = `SAME(cmp_credit);
  assign outputs_equal[2] = `SAME(admit_valid);
  assign outputs_equal[3] = `SAME(admit_data);
  assign outputs_equal[4] = `SAME(complete_valid);
  assign outputs_equal[5] = `SAME(complete_data);
  assign outputs_equal[6] = `SAME(miss);
  assign outputs_equal[7] = `SAME(table_access_done);
  assign outputs_equal[8] = `SAME(table_access_result);
  assign outputs_equal[9] = `SAME_REGISTERS(default_queue);
  assign outputs_equal[10] = `SAME_REGISTERS(table_access_valid);
  assign outputs_equal[11] = `SAME_REGISTERS(table_access_write);
  assign outputs_equal[12] = `SAME_REGISTERS(table_access_address);
  assign outputs_equal[13] = `SAME_REGISTERS(table_access_data);
  assign outputs_equal[14] = `SAME_REGISTERS(u_bridge.ack);
  assign outputs_equal[15] = `SAME_REGISTERS(u_bridge.result_error);
  assign outputs_equal[16] = `SAME_REGISTERS(u_bridge.result_data);
  assign outputs_equal[17] = `SAME(bank_enable) && `SAME(bank_write);
  assign outputs_equal[18] = `SAME(bank_address);
  assign outputs_equal[19] = `SAME(bank_write_data);
  // The flag itself differs only in the cycle after the first reset edge, with the reset still low and every
  // register that reads it already reset. The control leaves the flag out, so that it must find an output.
`ifdef SINGLE_EDGE_RESET
  assign outputs_equal[20] = 1'b1;
`else
  assign outputs_equal[20] = `SAME(initialized)
                          || !rst_sync_n && !u_core_reset.stage[1] && u_mutant.initializing
                             && !u_mutant.complete_valid_in && !u_mutant_registers.u_bridge.armed
                             && !u_mutant_registers.u_bridge.access_valid;
`endif

  always_comb begin
    assert (&outputs_equal);
  end

  // HELPERS
  // Every register of the ingress and the core side of the top registers is equal in both.
`ifndef NO_HELPERS
  logic [26:0] state_equal;

  assign state_equal[0] = `SAME(event_data_in) && `SAME(event_valid_in) && `SAME(event_ready_seen);
  assign state_equal[1] = `SAME(u_event_buffer.write_pointer) && `SAME(u_event_buffer.read_pointer)
                       && `SAME(u_event_buffer.count);
  assign state_equal[2] = `SAME(u_event_buffer.entry[0]) && `SAME(u_event_buffer.entry[1]);
  assign state_equal[3] = `SAME(lookup_valid) && `SAME(lookup_descriptor);
  assign state_equal[4] = `SAME(initializing) && `SAME(initialize_row);
  assign state_equal[5] = `SAME(table_state);
  assign state_equal[6] = `SAME(u_admit_buffer.write_pointer) && `SAME(u_admit_buffer.read_pointer)
                       && `SAME(u_admit_buffer.count);
  assign state_equal[7] = `SAME(u_admit_buffer.entry[0]) && `SAME(u_admit_buffer.entry[1]);
  assign state_equal[8] = `SAME(admit_credits);
  assign state_equal[9] = `SAME(complete_data_in) && `SAME(complete_valid_in);
  assign state_equal[10] = `SAME(u_complete_buffer.write_pointer) && `SAME(u_complete_buffer.read_pointer)
                        && `SAME(u_complete_buffer.count);
  assign state_equal[11] = `SAME(complete_credits) && `SAME(credit_pending);

  for (genvar i = 0; i < 8; i++) begin : g_complete_entry
    assign state_equal[12 + i] = `SAME(u_complete_buffer.entry[i]);
  end

  assign state_equal[20] = `SAME_REGISTERS(register_done) && `SAME_REGISTERS(register_error);
  assign state_equal[21] = `SAME_REGISTERS(register_result);
  assign state_equal[22] = `SAME_REGISTERS(flow_miss_count);
  assign state_equal[23] = `SAME_REGISTERS(u_bridge.core_state) && `SAME_REGISTERS(u_bridge.armed);
  assign state_equal[24] = `SAME_REGISTERS(u_bridge.access_valid) && `SAME_REGISTERS(u_bridge.access_write)
                        && `SAME_REGISTERS(u_bridge.access_node);
  assign state_equal[25] = `SAME_REGISTERS(u_bridge.access_address) && `SAME_REGISTERS(u_bridge.access_data);
  assign state_equal[26] = `SAME_REGISTERS(u_bridge.u_core_sync.meta) && `SAME_REGISTERS(u_bridge.u_core_sync.q);

  // A reset that is being released has had an edge, which set initializing.
  always_comb begin
    assert (&state_equal);
    assert (u_core_reset.stage inside {3'b000, 3'b001, 3'b011, 3'b111});
    assert (rst_sync_n || u_core_reset.stage == 3'b000 || u_original.initializing);
  end
`endif

endmodule
