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
  // Counted at the mesh port (owed_port) and at the pipeline's CREDIT head (owed_pipeline). Both are kept as
  // differences of running totals, so that the helpers can place every flit held here in one stream of counts.
  logic credit_arrives;
  logic [7:0] owed_port;
  logic [7:0] owed_pipeline;
  logic [7:0] released;
  logic [7:0] arrived;
  logic [7:0] accepted;
  logic [7:0] taken;
  logic [7:0] released_total;
  logic [7:0] arrived_total;
  logic [7:0] accepted_total;
  logic [7:0] taken_total;

  assign credit_arrives = mesh_valid && mesh_data[FLIT_CLASS_MSB:FLIT_CLASS_LSB] == CLASS_CREDIT
                       && mesh_data[CREDIT_QUEUE_MSB:CREDIT_QUEUE_LSB] == watched;
  assign released = release_push && release_queue == watched ? {1'b0, release_run} : 8'd0;
  assign arrived = credit_arrives ? {1'b0, mesh_data[CREDIT_COUNT_MSB:CREDIT_COUNT_LSB]} : 8'd0;
  assign accepted = ready ? arrived : 8'd0;
  assign taken = credit_take && credit_queue == watched ? {1'b0, credit_count} : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      released_total <= '0;
      arrived_total <= '0;
      accepted_total <= '0;
      taken_total <= '0;
    end else begin
      released_total <= released_total + released;
      arrived_total <= arrived_total + arrived;
      accepted_total <= accepted_total + accepted;
      taken_total <= taken_total + taken;
    end
  end

  assign owed_port = released_total - arrived_total;
  assign owed_pipeline = released_total - taken_total;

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

  // TASKS
  // Groups 1 to 5 are the helpers, and group 6 is the property with every helper assumed
`ifdef GROUP
  localparam int CHECKED_GROUP = `GROUP;
`else
  localparam int CHECKED_GROUP = 6;
`endif

  // OFFERED CREDIT
  always_comb begin
    if (CHECKED_GROUP == 6 && credit_valid && credit_queue == watched) begin
      assert ({1'b0, credit_count} <= owed_pipeline);
    end
  end

`ifndef NO_HELPERS
  // STREAM POSITIONS
  // Each CREDIT flit held here keeps the position in the stream of watched counts at which it arrived. The
  // total taken is the position of the head, and the total accepted is the end of the stream. A flit's count
  // is then bounded by its distance from the head, and no helper sums over the buffer.
  logic [7:0] entry_position [4];
  logic [7:0] entry_count [4];
  logic [7:0] entry_start [4];
  logic [7:0] entry_end [4];
  logic [7:0] flit_position;
  logic [7:0] flit_count;
  logic [7:0] flit_start;
  logic [7:0] flit_end;
  logic [7:0] stream_end;
  logic [7:0] in_flight;
  logic [7:0] unsent;
  logic [3:0] occupied;
  logic [1:0] last;
  logic flit_credit;

  always_ff @(posedge clk) begin
    flit_position <= accepted_total;
  end

  for (genvar i = 0; i < 4; i++) begin : g_position
    always_ff @(posedge clk) begin
      if (u_input.push[CLASS_CREDIT] && u_input.u_credit.write_pointer == 2'(i)) begin
        entry_position[i] <= flit_position;
      end
    end

    assign occupied[i] = 3'(2'(i - u_input.u_credit.read_pointer)) < u_input.u_credit.count;
    assign entry_count[i] = u_input.u_credit.entry[i][14:7] == watched ? {1'b0, u_input.u_credit.entry[i][6:0]} : 8'd0;
    assign entry_start[i] = entry_position[i] - taken_total;
    assign entry_end[i] = entry_start[i] + entry_count[i];
  end

  assign flit_credit = u_input.flit_here[CLASS_CREDIT];
  assign flit_count = u_input.flit_payload[CREDIT_QUEUE_MSB:CREDIT_QUEUE_LSB] == watched
                    ? {1'b0, u_input.flit_payload[CREDIT_COUNT_MSB:CREDIT_COUNT_LSB]} : 8'd0;
  assign flit_start = flit_position - taken_total;
  assign flit_end = flit_start + flit_count;
  assign last = u_input.u_credit.write_pointer - 2'd1;

  // End of the last flit held here
  always_comb begin
    if (flit_credit) begin
      stream_end = flit_position + flit_count;
    end else if (u_input.u_credit.count != '0) begin
      stream_end = entry_position[last] + entry_count[last];
    end else begin
      stream_end = taken_total;
    end
  end

  assign in_flight = accepted_total - taken_total;
  assign unsent = arrived_total - taken_total;

  // HELPERS
  logic [12:0] positions;
  logic [3:0] spacing;
  logic [3:0] order;
  logic [3:0] totals;
  logic [7:0] bounds;
  logic [3:0] in_order [4];

  for (genvar i = 0; i < 4; i++) begin : g_entry_helper
    localparam int PREVIOUS = (i + 3) % 4;

    assign positions[i] = !(occupied[i] && u_input.u_credit.read_pointer == 2'(i)) || entry_position[i] == taken_total;
    assign positions[4 + i] = !(occupied[i] && u_input.u_credit.read_pointer != 2'(i))
                            || entry_position[i] == entry_position[PREVIOUS] + entry_count[PREVIOUS];
    assign spacing[i] = !occupied[i] || entry_start[i] <= entry_end[i];
    assign order[i] = &in_order[i];
    assign bounds[i] = !(occupied[i] && flit_credit) || entry_end[i] <= flit_start;
    assign bounds[4 + i] = !occupied[i] || entry_end[i] <= in_flight;

    // Entry i ends before each later entry starts
    for (genvar j = 0; j < 4; j++) begin : g_later
      if (j == i) begin : g_self
        assign in_order[i][j] = 1'b1;
      end else begin : g_other
        assign in_order[i][j] = !(occupied[i] && occupied[j]
                                  && 2'(i - u_input.u_credit.read_pointer) < 2'(j - u_input.u_credit.read_pointer))
                              || entry_end[i] <= entry_start[j];
      end
    end
  end

  // Input register and stream end
  assign positions[8] = !(flit_credit && u_input.u_credit.count == '0) || flit_position == taken_total;
  assign positions[9] = !(flit_credit && u_input.u_credit.count != '0)
                      || flit_position == entry_position[last] + entry_count[last];
  assign positions[10] = stream_end == accepted_total;

  // Buffer pointers
  assign positions[11] = u_input.u_credit.count <= 3'd4;
  assign positions[12] = u_input.u_credit.write_pointer == 2'(u_input.u_credit.read_pointer + u_input.u_credit.count);

  // Totals
  assign totals[0] = !flit_credit || (flit_start <= flit_end && flit_end <= in_flight);
  assign totals[1] = in_flight <= unsent;
  assign totals[2] = unsent <= owed_pipeline;
  assign totals[3] = owed_port <= owed_pipeline;

  // HELPER GROUPS
  // A task asserts its own group, assumes the groups before it, and assumes the later groups one cycle late.
  // Each task is then an induction step from every helper in the cycle before, and no group rests on a later
  // one in the same cycle, so the tasks together prove every helper. In one query the induction stalled.
  logic [32:0] helper;
  logic [32:0] helper_before = '1;
  logic [32:0] checked;
  logic [32:0] earlier;

  assign helper = {bounds, totals, order, spacing, positions};

  always_ff @(posedge clk) begin
    helper_before <= helper;
  end

  assign checked = {{8{CHECKED_GROUP == 5}}, {4{CHECKED_GROUP == 4}}, {4{CHECKED_GROUP == 3}},
                    {4{CHECKED_GROUP == 2}}, {13{CHECKED_GROUP == 1}}};
  assign earlier = {{8{CHECKED_GROUP > 5}}, {4{CHECKED_GROUP > 4}}, {4{CHECKED_GROUP > 3}},
                    {4{CHECKED_GROUP > 2}}, {13{CHECKED_GROUP > 1}}};

  for (genvar k = 0; k < 33; k++) begin : g_helper
    always_comb begin
      if (checked[k]) begin
        assert (helper[k]);
      end else if (earlier[k]) begin
        assume (helper[k]);
      end else begin
        assume (helper_before[k]);
      end
    end
  end
`endif

endmodule
