// Slice dispatch output feeding the egress link buffer, beside the same pair built with the mutant output.
module output_data_gate_miter (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic push,
  input  logic [79:0] push_data,
  input  logic link_credit,
  input  logic pop
);

  localparam int DEPTH = 24;

  logic [4:0] count;
  logic link_valid;
  logic [79:0] link_data;
  logic [79:0] head_data;
  logic empty;
  logic [4:0] mutant_count;
  logic mutant_link_valid;
  logic [79:0] mutant_link_data;
  logic [79:0] mutant_head_data;
  logic mutant_empty;

  // ORIGINAL PAIR
  rsch_slice_output #(.WIDTH(80), .DEPTH(DEPTH)) u_original (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(1'b0),
    .push(push),
    .push_data(push_data),
    .count(count),
    .link_valid(link_valid),
    .link_data(link_data),
    .link_credit(link_credit)
  );

  rsch_fifo #(.WIDTH(80), .DEPTH(4)) u_buffer (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(1'b0),
    .push(link_valid),
    .push_data(link_data),
    .pop(pop),
    .head_data(head_data),
    .empty(empty),
    .full(),
    .count()
  );

  // MUTANT PAIR
  rsch_slice_output_mutant #(.WIDTH(80), .DEPTH(DEPTH)) u_mutant (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(1'b0),
    .push(push),
    .push_data(push_data),
    .count(mutant_count),
    .link_valid(mutant_link_valid),
    .link_data(mutant_link_data),
    .link_credit(link_credit)
  );

  rsch_fifo #(.WIDTH(80), .DEPTH(4)) u_mutant_buffer (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(1'b0),
    .push(mutant_link_valid),
    .push_data(mutant_link_data),
    .pop(pop),
    .head_data(mutant_head_data),
    .empty(mutant_empty),
    .full(),
    .count()
  );

  // WHAT THE EGRESS SEES
  always_comb begin
    assert (count == mutant_count);
    assert (link_valid == mutant_link_valid);
    assert (!link_valid || link_data == mutant_link_data);
    assert (empty == mutant_empty);
    assert (head_data == mutant_head_data);
  end

  // STATE KEPT IN STEP
`ifndef OUTPUTS_ONLY
  // These hold in every reachable state and let a short induction close.
  always_comb begin
    assert (u_original.credits == u_mutant.credits);
    assert (u_original.credit_return == u_mutant.credit_return);
    assert (u_original.u_fifo.write_pointer == u_mutant.u_fifo.write_pointer);
    assert (u_original.u_fifo.read_pointer == u_mutant.u_fifo.read_pointer);
    assert (u_original.u_fifo.count == u_mutant.u_fifo.count);
    for (int i = 0; i < DEPTH; i++) begin
      assert (u_original.u_fifo.entry[i] == u_mutant.u_fifo.entry[i]);
    end
    assert (u_buffer.write_pointer == u_mutant_buffer.write_pointer);
    assert (u_buffer.read_pointer == u_mutant_buffer.read_pointer);
    assert (u_buffer.count == u_mutant_buffer.count);
    for (int i = 0; i < 4; i++) begin
      assert (u_buffer.entry[i] == u_mutant_buffer.entry[i]);
    end
  end

`endif
endmodule
