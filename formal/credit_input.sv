// Slice input buffers, which offer a CREDIT to the pipeline only for a count that the queue is owed.
module credit_input_check (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic ready,
  input  logic [7:0] watched,
  input  logic mesh_valid,
  input  logic [79:0] mesh_data,
  input  logic admit_take,
  input  logic complete_take,
  input  logic credit_take,
  input  logic release_push,
  input  logic [7:0] release_queue,
  input  logic [6:0] release_run
);

  import rsch_pkg::*;

  logic credit_valid;
  logic [7:0] credit_queue;
  logic [6:0] credit_count;

  rsch_slice_input u_input (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(1'b0),
    .ready(ready),
    .mesh_valid(mesh_valid),
    .mesh_data(mesh_data),
    .mesh_credit(),
    .admit_valid(),
    .admit_queue(),
    .admit_descriptor(),
    .admit_take(admit_take),
    .complete_valid(),
    .complete_queue(),
    .complete_sequence(),
    .complete_take(complete_take),
    .credit_valid(credit_valid),
    .credit_queue(credit_queue),
    .credit_count(credit_count),
    .credit_take(credit_take)
  );

  // WATCHED QUEUE
  logic watched_taken = 1'b0;
  logic [7:0] watched_value = '0;

  always_ff @(posedge clk) begin
    watched_taken <= 1'b1;
    if (!watched_taken) begin
      watched_value <= watched;
    end
  end

  always_comb begin
    if (watched_taken) begin
      assume (watched == watched_value);
    end
  end

  // CREDITS OWED
  // Counted at the mesh port (owed_port) and at the pipeline's CREDIT head (owed_pipeline)
  logic credit_arrives;
  logic [7:0] owed_port;
  logic [7:0] owed_pipeline;
  logic [7:0] released;
  logic [7:0] arrived;
  logic [7:0] taken;

  assign credit_arrives = mesh_valid && mesh_data[FLIT_CLASS_MSB:FLIT_CLASS_LSB] == CLASS_CREDIT
                       && mesh_data[CREDIT_QUEUE_MSB:CREDIT_QUEUE_LSB] == watched;
  assign released = release_push && release_queue == watched ? {1'b0, release_run} : 8'd0;
  assign arrived = credit_arrives ? {1'b0, mesh_data[CREDIT_COUNT_MSB:CREDIT_COUNT_LSB]} : 8'd0;
  assign taken = credit_take && credit_queue == watched ? {1'b0, credit_count} : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      owed_port <= '0;
      owed_pipeline <= '0;
    end else begin
      owed_port <= owed_port + released - arrived;
      owed_pipeline <= owed_pipeline + released - taken;
    end
  end

  // ENVIRONMENT
  // The pipeline takes only a CREDIT that is offered, and keeps its queue owed 64 at most
  // (credit_underflow asserts both). The router's four credits keep the buffer from overflowing.
  always_comb begin
    assume (!credit_take || credit_valid);
    assume (owed_pipeline <= 8'd64);
    assume (!(u_input.push[CLASS_CREDIT] && u_input.u_credit.full && !u_input.pop[CLASS_CREDIT]));
  end

  // The sender returns no more than the slice released and has not yet had back. The control drops this.
`ifndef FREE_CREDIT
  always_comb begin
    if (rst_sync_n && credit_arrives) begin
      assume (arrived <= owed_port);
    end
  end
`endif

  // OFFERED CREDIT
  always_comb begin
    if (credit_valid && credit_queue == watched) begin
      assert ({1'b0, credit_count} <= owed_pipeline);
    end
  end

`ifndef NO_HELPERS
  // BUFFERED COUNTS
  // The counts of the watched queue in the input register and in the CREDIT buffer, which the port has
  // already taken off owed_port
  logic [9:0] buffered;

  always_comb begin
    buffered = '0;
    if (u_input.flit_here[CLASS_CREDIT] && u_input.flit_payload[CREDIT_QUEUE_MSB:CREDIT_QUEUE_LSB] == watched) begin
      buffered = buffered + 10'(u_input.flit_payload[CREDIT_COUNT_MSB:CREDIT_COUNT_LSB]);
    end
    for (int i = 0; i < 4; i++) begin
      if (2'(i - u_input.u_credit.read_pointer) < u_input.u_credit.count
          && u_input.u_credit.entry[i][14:7] == watched) begin
        buffered = buffered + 10'(u_input.u_credit.entry[i][6:0]);
      end
    end
  end

  always_comb begin
    assert (10'(owed_port) + buffered <= 10'(owed_pipeline));
    assert (owed_port <= owed_pipeline);
    assert (u_input.u_credit.count <= 3'd4);
    assert (u_input.u_credit.write_pointer == 2'(u_input.u_credit.read_pointer + u_input.u_credit.count));
  end
`endif

endmodule
