// Single-bank slice table beside its mutant, with the row output compared.
module table_miter (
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

  always_comb begin
    assert (row == mutant_row);
  end

  // STATE KEPT IN STEP
`ifndef OUTPUTS_ONLY
  always_comb begin
    assert (u_original.pending == u_mutant.pending);
    assert (u_original.key == u_mutant.key);
    assert (u_original.bypass_valid == u_mutant.bypass_valid);
    assert (u_original.bypass_key == u_mutant.bypass_key);
    assert (u_original.bypass_row == u_mutant.bypass_row);
    assert (u_original.use_bypass == u_mutant.use_bypass);
    assert (u_original.use_bank == u_mutant.use_bank);
    assert (!u_original.use_bank || u_original.bank_row[0] == u_mutant.bank_row[0]);
    for (int i = 0; i < 128; i++) begin
      assert (u_original.g_memory[0].u_memory.u_macro.mem[i] == u_mutant.g_memory[0].u_memory.u_macro.mem[i]);
    end
  end

`endif
endmodule
