// Single-bank slice table beside its mutant, driven as the pipeline drives the credit table.
module table_bypass_miter (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic initialize,
  input  logic [6:0] initialize_row,
  input  logic read_enable,
  input  logic [6:0] read_key,
  input  logic write_enable,
  input  logic [63:0] write_row
);

  logic [63:0] row;
  logic [63:0] mutant_row;

  rsch_slice_table u_original (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(1'b0),
    .initialize(initialize),
    .initialize_row(initialize_row),
    .read_enable(read_enable),
    .read_key(read_key),
    .row(row),
    .write_enable(write_enable),
    .write_row(write_row)
  );

  rsch_slice_table_mutant u_mutant (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(1'b0),
    .initialize(initialize),
    .initialize_row(initialize_row),
    .read_enable(read_enable),
    .read_key(read_key),
    .row(mutant_row),
    .write_enable(write_enable),
    .write_row(write_row)
  );

  // PIPELINE BEHAVIOUR
  // The pipeline grants nothing while the table initializes, and it writes a row only in the second cycle of the
  // operation that read it. An operation that reads the credit table without writing it (a configuration read or
  // a refused write) hands back the row it read: credit_after copies credit_row and clears only reserved bits,
  // which are zero in every row because initialization writes zeros and every write goes through credit_after.
  always_comb begin
    assume (!(read_enable && initialize));
    assume (!write_enable || u_original.pending);
`ifndef FREE_WRITE_ROW
    assume (!(u_original.pending && !write_enable)
            || write_row == u_original.g_memory[0].u_memory.u_macro.mem[u_original.key]);
`endif
  end

  always_comb begin
    assert (row == mutant_row);
  end

  // STATE KEPT IN STEP
  // Both tables hold the same memory, key and bypass entry, and any valid bypass entry equals its memory row.
`ifndef OUTPUTS_ONLY
  always_comb begin
    for (int i = 0; i < 128; i++) begin
      assert (u_original.g_memory[0].u_memory.u_macro.mem[i] == u_mutant.g_memory[0].u_memory.u_macro.mem[i]);
    end
    assert (u_original.pending == u_mutant.pending);
    assert (u_original.key == u_mutant.key);
    assert (u_original.bypass_key == u_mutant.bypass_key);
    assert (u_original.bypass_row == u_mutant.bypass_row);
    assert (!u_original.bypass_valid
            || u_original.bypass_row == u_original.g_memory[0].u_memory.u_macro.mem[u_original.bypass_key]);
    assert (!u_mutant.bypass_valid
            || u_mutant.bypass_row == u_mutant.g_memory[0].u_memory.u_macro.mem[u_mutant.bypass_key]);
    assert (!u_original.pending || row == u_original.g_memory[0].u_memory.u_macro.mem[u_original.key]);
    assert (!u_mutant.pending || mutant_row == u_mutant.g_memory[0].u_memory.u_macro.mem[u_mutant.key]);
    assert (u_original.pending || (!u_original.use_bypass && !u_original.use_bank));
    assert (u_mutant.pending || (!u_mutant.use_bypass && !u_mutant.use_bank));
  end
`endif

endmodule
