// Top with its slices cut at the pipeline, where no slice receives more CREDIT for a queue than it released.
module credit_mesh_check (
  input  logic clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,
  input  logic [7:0] watched,
  input  logic evt_valid,
  input  logic [63:0] evt_data,
  input  logic cmp_valid,
  input  logic [47:0] cmp_data,
  input  logic dsp_credit,
  input  logic rel_ready,
  input  logic ring_in_valid,
  input  logic [47:0] ring_in_data
);

  import rsch_pkg::*;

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
  // The core reset is low in the first cycle, as at power-up, and every check starts once it has acted.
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

  // Count of a word for the watched queue of slice s, zero for any other word
  function automatic logic [6:0] release_count(logic [1:0] s, logic [22:0] word);
    return word[22:21] == s && word[20:13] == watched ? word[6:0] : '0;
  endfunction

  function automatic logic [6:0] credit_count(logic [1:0] s, logic [16:0] word);
    return word[16:15] == s && word[14:7] == watched ? word[6:0] : '0;
  endfunction

  function automatic logic [6:0] flit_count(logic [1:0] s, logic [79:0] flit);
    return flit[FLIT_SLICE_MSB:FLIT_SLICE_LSB] == s && flit[14:7] == watched ? flit[6:0] : '0;
  endfunction

  // SLICE VIEWS
  // The four slices are separate instances, so their signals are gathered into arrays here.
  logic [3:0] slice_reset_n;
  logic [3:0][2:0] slice_reset_stage;
  logic [3:0] push;
  logic [3:0][22:0] push_data;
  logic [3:0] send;
  logic [3:0][22:0] send_data;
  logic [3:0] full;
  logic [3:0][7:0][22:0] slice_entry;
  logic [3:0][2:0] slice_read_pointer;
  logic [3:0][2:0] slice_write_pointer;
  logic [3:0][3:0] slice_count;
  logic [3:0] link_valid;
  logic [3:0][22:0] link_data;
  logic [3:0][2:0] link_credits;
  logic [3:0] link_credit_return;

`define SLICE_VIEW(n, name) \
  assign slice_reset_n[n] = u_top.name.core_rst_sync_n; \
  assign slice_reset_stage[n] = u_top.name.u_core_reset.stage; \
  assign push[n] = u_top.name.u_release.push; \
  assign push_data[n] = u_top.name.u_release.push_data; \
  assign send[n] = u_top.name.u_release.send; \
  assign send_data[n] = u_top.name.u_release.head_data; \
  assign full[n] = u_top.name.u_release.u_fifo.full; \
  assign slice_read_pointer[n] = u_top.name.u_release.u_fifo.read_pointer; \
  assign slice_write_pointer[n] = u_top.name.u_release.u_fifo.write_pointer; \
  assign slice_count[n] = u_top.name.u_release.u_fifo.count; \
  assign link_valid[n] = u_top.name.u_release.link_valid; \
  assign link_data[n] = u_top.name.u_release.link_data; \
  assign link_credits[n] = u_top.name.u_release.credits; \
  assign link_credit_return[n] = u_top.name.u_release.credit_return; \
  for (genvar i = 0; i < 8; i++) begin : g_``name``_entry \
    assign slice_entry[n][i] = u_top.name.u_release.u_fifo.entry[i]; \
  end

  `SLICE_VIEW(0, u_slice0)
  `SLICE_VIEW(1, u_slice1)
  `SLICE_VIEW(2, u_slice2)
  `SLICE_VIEW(3, u_slice3)

  // PIPELINE CUT
  // The pipeline puts its slice's number above the queue (rsch_slice_pipeline.sv line 382) and pushes into the
  // release buffer only with room (release_room, line 141).
  for (genvar s = 0; s < 4; s++) begin : g_cut
    always_comb begin
`ifndef FREE_SLICE
      if (push[s]) begin
        assume (push_data[s][22:21] == 2'(s));
      end
`endif
      assume (!(push[s] && full[s] && !send[s]));
    end
  end

  // EGRESS AND ROUTER VIEWS
  logic reset_n;

  assign reset_n = u_top.core_rst_sync_n;

  // STAGE
  logic [3:0] stage_occupied;
  logic [2:0] stage_count;
  logic [1:0] stage_read_pointer;
  logic accepted;

  assign stage_count = u_top.u_egress.stage_count;
  assign stage_read_pointer = u_top.u_egress.stage_read_pointer;
  assign accepted = u_top.u_egress.accepted;

  for (genvar e = 0; e < 4; e++) begin : g_stage_occupied
    assign stage_occupied[e] = 3'(2'(e - stage_read_pointer)) < stage_count;
  end

  // OCCUPIED ENTRIES
  logic [1:0][3:0] queue_occupied;
  logic [1:0][3:0] inject_occupied;
  logic [1:0][3:0] cross_occupied;

  // PER SLICE
  // Each point of the path from the pipeline's release push to the mesh port keeps one total for each bit of
  // the count: how many watched counts with that bit set have crossed it. A slice's CREDIT flits leave the egress at router 1
  // (slices 0 and 1) or 3, and those for slices 0 and 2 cross to router 0 or 2 on the X link. Counting by bit
  // keeps every sum the solver sees to a few bits. In this model a sum of 7-bit counts over one buffer of four
  // did not close in 4 min, and the same sum of 1-bit counts closes in seconds.
  logic [3:0][12:0] owed;
  logic [3:0][6:0][5:0] owed_bits;
  logic [3:0] credit_arrives;
  logic [3:0][6:0] arrived;
  logic [3:0] property_holds;
  logic [3:0][6:0] owed_bounded;
  logic [3:0][69:0] conservation;
  logic [3:0][18:0] slice_structure;
  logic [3:0][7:0] marked;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    localparam int P = s / 2;
    localparam int INJECT_ROUTER = 2 * P + 1;
    localparam logic CROSSES = s % 2 == 0;
    localparam int POINTS = CROSSES ? 11 : 9;

    logic [POINTS-1:0][6:0] step;
    logic [POINTS-1:0][6:0][5:0] total;
    logic [POINTS-2:0][6:0][5:0] held;

    // Points
    assign step[0] = push[s] ? release_count(2'(s), push_data[s]) : '0;
    assign step[1] = send[s] ? release_count(2'(s), send_data[s]) : '0;
    assign step[2] = link_valid[s] ? release_count(2'(s), link_data[s]) : '0;
    assign step[3] = u_top.u_egress.release_pop[s] ? release_count(2'(s), u_top.u_egress.release_head[s]) : '0;
    assign step[4] = accepted ? release_count(2'(s), u_top.u_egress.retired) : '0;
    assign step[5] = u_top.u_egress.credit_send[P] ? credit_count(2'(s), u_top.u_egress.credit_head[P]) : '0;
    assign step[6] = u_top.u_egress.inject_valid[P] ? flit_count(2'(s), u_top.u_egress.inject_data[P]) : '0;
    assign step[7] = u_top.g_router[INJECT_ROUTER].u_router.forward[0]
                   ? flit_count(2'(s), u_top.g_router[INJECT_ROUTER].u_router.head[0]) : '0;
    if (CROSSES) begin : g_cross_points
      assign step[8] = u_top.g_router[INJECT_ROUTER].u_router.x_out_valid
                     ? flit_count(2'(s), u_top.g_router[INJECT_ROUTER].u_router.x_out_data) : '0;
      assign step[9] = u_top.g_router[s].u_router.forward[1]
                     ? flit_count(2'(s), u_top.g_router[s].u_router.head[1]) : '0;
    end
    assign step[POINTS-1] = arrived[s];

    assign credit_arrives[s] = u_top.mesh_valid[s] && u_top.mesh_data[s][FLIT_CLASS_MSB:FLIT_CLASS_LSB] == CLASS_CREDIT
                            && u_top.mesh_data[s][CREDIT_QUEUE_MSB:CREDIT_QUEUE_LSB] == watched;
    assign arrived[s] = credit_arrives[s] ? u_top.mesh_data[s][CREDIT_COUNT_MSB:CREDIT_COUNT_LSB] : '0;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        total <= '0;
      end else begin
        for (int k = 0; k < POINTS; k++) begin
          for (int b = 0; b < 7; b++) begin
            total[k][b] <= total[k][b] + 6'(step[k][b]);
          end
        end
      end
    end

    // Owed count
    // At most 32 releases or flits are in flight for one slice, so each bit's difference is exact, and so is
    // their sum.
    always_comb begin
      owed[s] = '0;
      for (int b = 0; b < 7; b++) begin
        owed_bits[s][b] = total[0][b] - total[POINTS-1][b];
        owed[s] += 13'(owed_bits[s][b]) << b;
        owed_bounded[s][b] = !reset_seen || owed_bits[s][b] <= 6'd32;
      end
    end

    // Property
    // The assumption of credit_input, on the exact owed count.
    assign property_holds[s] = !(reset_seen && slice_reset_n[s] && credit_arrives[s]) || 13'(arrived[s]) <= owed[s];

    // Held counts
    logic [3:0][6:0] egress_held;
    logic [3:0][6:0] stage_held;
    logic [3:0][6:0] queue_held;
    logic [3:0][6:0] inject_held;
    logic [3:0][6:0] cross_held;
    logic [7:0] slice_occupied;
    logic [3:0] egress_occupied;

    // Release buffer
    // Each entry keeps a copy of its watched count, written and cleared with the buffer's pointers. Counting
    // the eight entries from the pointers did not close even on the buffer alone (2 min), and from the copies
    // it closes at once.
    logic [7:0][6:0] slice_held;

    for (genvar i = 0; i < 8; i++) begin : g_slice_entry
      assign slice_occupied[i] = 4'(3'(3'(i) - slice_read_pointer[s])) < slice_count[s];

      always_ff @(posedge clk) begin
        if (!slice_reset_n[s]) begin
          slice_held[i] <= '0;
        end else if (push[s] && slice_write_pointer[s] == 3'(i)) begin
          slice_held[i] <= release_count(2'(s), push_data[s]);
        end else if (send[s] && slice_read_pointer[s] == 3'(i)) begin
          slice_held[i] <= '0;
        end
      end

      assign marked[s][i] = !reset_seen
                         || slice_held[i] == (slice_occupied[i] ? release_count(2'(s), slice_entry[s][i]) : '0);
    end

    for (genvar i = 0; i < 4; i++) begin : g_entry
      assign egress_occupied[i] = 3'(2'(2'(i) - u_top.u_egress.g_release[s].u_buffer.read_pointer))
                                < u_top.u_egress.g_release[s].u_buffer.count;
      assign egress_held[i] = egress_occupied[i]
                            ? release_count(2'(s), u_top.u_egress.g_release[s].u_buffer.entry[i]) : '0;
      assign stage_held[i] = stage_occupied[i] ? release_count(2'(s), u_top.u_egress.stage_entry[i]) : '0;
      assign queue_held[i] = queue_occupied[P][i] ? credit_count(2'(s), u_top.u_egress.g_credit[P].u_queue.entry[i]) : '0;
      assign inject_held[i] = inject_occupied[P][i]
                            ? credit_count(2'(s), u_top.g_router[INJECT_ROUTER].u_router.g_input[0].u_buffer.entry[i]) : '0;
      if (CROSSES) begin : g_cross_entry
        assign cross_held[i] = cross_occupied[P][i]
                             ? credit_count(2'(s), u_top.g_router[s].u_router.g_input[1].u_buffer.entry[i]) : '0;
      end else begin : g_direct_entry
        assign cross_held[i] = '0;
      end
    end

    always_comb begin
      held = '0;
      for (int b = 0; b < 7; b++) begin
        for (int i = 0; i < 8; i++) begin
          held[0][b] += 6'(slice_held[i][b]);
        end
        held[1][b] = 6'(link_valid[s] && release_count(2'(s), link_data[s]) [b]);
        for (int i = 0; i < 4; i++) begin
          held[2][b] += 6'(egress_held[i][b]);
          held[3][b] += 6'(stage_held[i][b]);
          held[4][b] += 6'(queue_held[i][b]);
          held[6][b] += 6'(inject_held[i][b]);
        end
        held[5][b] = 6'(u_top.u_egress.inject_valid[P] && flit_count(2'(s), u_top.u_egress.inject_data[P]) [b]);
        if (CROSSES) begin
          held[7][b] = 6'(u_top.g_router[INJECT_ROUTER].u_router.x_out_valid
                          && flit_count(2'(s), u_top.g_router[INJECT_ROUTER].u_router.x_out_data) [b]);
          for (int i = 0; i < 4; i++) begin
            held[8][b] += 6'(cross_held[i][b]);
          end
        end
        held[POINTS-2][b] = 6'(arrived[s][b]);
      end
    end

    // Counts held between two points
    for (genvar k = 0; k < 10; k++) begin : g_conservation
      for (genvar b = 0; b < 7; b++) begin : g_bit
        if (k < POINTS - 1) begin : g_segment
          assign conservation[s][7 * k + b] = !reset_seen || total[k][b] - total[k+1][b] == held[k][b];
        end else begin : g_none
          assign conservation[s][7 * k + b] = 1'b1;
        end
      end
    end

    // Slice link and its egress buffer
    // The reset synchronizers of the top and the slice start equal, so that equality needs no reset.
    assign slice_structure[s][0] = slice_reset_stage[s] == u_top.u_core_reset.stage;
    assign slice_structure[s][1] = !reset_seen || slice_count[s] <= 4'd8;
    assign slice_structure[s][2] = !reset_seen || slice_write_pointer[s] == slice_read_pointer[s] + slice_count[s][2:0];
    assign slice_structure[s][3] = !reset_seen || link_credits[s] <= 3'd4;
    assign slice_structure[s][4] = !reset_seen
                                || 4'(link_credits[s]) + 4'(link_credit_return[s]) + 4'(u_top.u_egress.slice_rel_credit[s])
                                   + 4'(link_valid[s]) + 4'(u_top.u_egress.g_release[s].u_buffer.count) == 4'd4;
    assign slice_structure[s][5] = !reset_seen || !link_valid[s] || link_data[s][22:21] == 2'(s);
    assign slice_structure[s][6] = !reset_seen
                                || u_top.u_egress.g_release[s].u_buffer.write_pointer
                                   == u_top.u_egress.g_release[s].u_buffer.read_pointer
                                      + u_top.u_egress.g_release[s].u_buffer.count[1:0];
    for (genvar i = 0; i < 8; i++) begin : g_slice_source
      assign slice_structure[s][7 + i] = !reset_seen || !slice_occupied[i] || slice_entry[s][i][22:21] == 2'(s);
    end

    for (genvar i = 0; i < 4; i++) begin : g_egress_source
      assign slice_structure[s][15 + i] = !reset_seen || !egress_occupied[i]
                                       || u_top.u_egress.g_release[s].u_buffer.entry[i][22:21] == 2'(s);
    end
  end

  // STAGE AND PORT
  // The port shows a staged entry exactly while one is waiting, so an accepted release always retires one.
  logic [3:0] stage_structure;

  assign stage_structure[0] = !reset_seen || stage_count <= 3'd4;
  assign stage_structure[1] = !reset_seen || u_top.u_egress.stage_write_pointer == stage_read_pointer + stage_count[1:0];
  assign stage_structure[2] = !reset_seen || !accepted || stage_count != '0;
  assign stage_structure[3] = !reset_seen || u_top.u_egress.rel_valid == (stage_count - 3'(accepted) != '0);

  // CREDIT QUEUES, INJECTION AND X LINKS
  logic [1:0][22:0] pair_structure;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    localparam int INJECT_ROUTER = 2 * p + 1;
    localparam int CROSS_ROUTER = 2 * p;

    logic [3:0] staged_here;
    logic [2:0] staged;

    for (genvar e = 0; e < 4; e++) begin : g_staged
      assign staged_here[e] = stage_occupied[e] && u_top.u_egress.stage_entry[e][22] == 1'(p);
    end

    assign staged = 3'(staged_here[0]) + 3'(staged_here[1]) + 3'(staged_here[2]) + 3'(staged_here[3]);

    assign pair_structure[p][0] = !reset_seen || u_top.u_egress.g_credit[p].u_queue.count <= 3'd4;
    assign pair_structure[p][1] = !reset_seen
                               || u_top.u_egress.g_credit[p].u_queue.write_pointer
                                  == u_top.u_egress.g_credit[p].u_queue.read_pointer
                                     + u_top.u_egress.g_credit[p].u_queue.count[1:0];
    assign pair_structure[p][2] = !reset_seen
                               || 4'(u_top.u_egress.credit_room[p]) + 4'(staged)
                                  + 4'(u_top.u_egress.g_credit[p].u_queue.count) == 4'd4;
    assign pair_structure[p][3] = !reset_seen || !u_top.u_egress.inject_valid[p]
                               || u_top.u_egress.inject_data[p][FLIT_SLICE_MSB] == 1'(p);
    assign pair_structure[p][4] = !reset_seen || u_top.g_router[INJECT_ROUTER].u_router.g_input[0].u_buffer.count <= 3'd4;
    assign pair_structure[p][5] = !reset_seen
                               || u_top.g_router[INJECT_ROUTER].u_router.g_input[0].u_buffer.write_pointer
                                  == u_top.g_router[INJECT_ROUTER].u_router.g_input[0].u_buffer.read_pointer
                                     + u_top.g_router[INJECT_ROUTER].u_router.g_input[0].u_buffer.count[1:0];
    assign pair_structure[p][6] = !reset_seen
                               || 4'(u_top.u_egress.router_credits[p]) + 4'(u_top.u_egress.inject_valid[p])
                                  + 4'(u_top.g_router[INJECT_ROUTER].u_router.g_input[0].u_buffer.count)
                                  + 4'(u_top.g_router[INJECT_ROUTER].u_router.inject_credit) == 4'd4;
    assign pair_structure[p][7] = !reset_seen || !u_top.g_router[INJECT_ROUTER].u_router.x_out_valid
                               || u_top.g_router[INJECT_ROUTER].u_router.x_out_data[FLIT_SLICE_MSB:FLIT_SLICE_LSB]
                                  == 2'(CROSS_ROUTER);
    assign pair_structure[p][8] = !reset_seen || u_top.g_router[CROSS_ROUTER].u_router.g_input[1].u_buffer.count <= 3'd4;
    assign pair_structure[p][9] = !reset_seen
                               || u_top.g_router[CROSS_ROUTER].u_router.g_input[1].u_buffer.write_pointer
                                  == u_top.g_router[CROSS_ROUTER].u_router.g_input[1].u_buffer.read_pointer
                                     + u_top.g_router[CROSS_ROUTER].u_router.g_input[1].u_buffer.count[1:0];
    assign pair_structure[p][10] = !reset_seen
                                || 4'(u_top.g_router[INJECT_ROUTER].u_router.x_credits)
                                   + 4'(u_top.g_router[INJECT_ROUTER].u_router.x_out_valid)
                                   + 4'(u_top.g_router[CROSS_ROUTER].u_router.g_input[1].u_buffer.count)
                                   + 4'(u_top.g_router[CROSS_ROUTER].u_router.x_in_credit) == 4'd4;

    for (genvar i = 0; i < 4; i++) begin : g_entry
      assign queue_occupied[p][i] = 3'(2'(2'(i) - u_top.u_egress.g_credit[p].u_queue.read_pointer))
                                  < u_top.u_egress.g_credit[p].u_queue.count;
      assign inject_occupied[p][i] = 3'(2'(2'(i) - u_top.g_router[INJECT_ROUTER].u_router.g_input[0].u_buffer.read_pointer))
                                   < u_top.g_router[INJECT_ROUTER].u_router.g_input[0].u_buffer.count;
      assign cross_occupied[p][i] = 3'(2'(2'(i) - u_top.g_router[CROSS_ROUTER].u_router.g_input[1].u_buffer.read_pointer))
                                  < u_top.g_router[CROSS_ROUTER].u_router.g_input[1].u_buffer.count;

      assign pair_structure[p][11 + i] = !reset_seen || !queue_occupied[p][i]
                                      || u_top.u_egress.g_credit[p].u_queue.entry[i][16] == 1'(p);
      assign pair_structure[p][15 + i] = !reset_seen || !inject_occupied[p][i]
                                      || u_top.g_router[INJECT_ROUTER].u_router.g_input[0].u_buffer.entry[i][16] == 1'(p);
      assign pair_structure[p][19 + i] = !reset_seen || !cross_occupied[p][i]
                                      || u_top.g_router[CROSS_ROUTER].u_router.g_input[1].u_buffer.entry[i][16:15]
                                         == 2'(CROSS_ROUTER);
    end
  end

  // TASKS
  // Group 1 is the structure of the buffers and credit loops, groups 2 to 8 the counts held between the points
  // (one group for each buffer kind, and one for the registers), and group 9 the property. A task asserts its
  // own group, assumes the groups before it, and assumes the later groups one cycle late. Each task is then an
  // induction step from every helper in the cycle before, and the tasks together prove every helper and the
  // property. All the counts in one task stalled the solver for over 5 min, while one buffer kind takes seconds.
`ifdef GROUP
  localparam int CHECKED_GROUP = `GROUP;
`else
  localparam int CHECKED_GROUP = 9;
`endif
  localparam int RELEASE_GROUP = 2;
  localparam int PROPERTY_GROUP = 9;

  localparam int STRUCTURE_BITS = 4 * 19 + 4 + 2 * 23;
  localparam int CONSERVATION_BITS = 4 * 70;

  // Group of each segment: release buffer, link register, egress buffer, stage, credit queue, flit register,
  // injection buffer, X register or slice register, X input buffer, slice register
  localparam int SEGMENT_GROUP [10] = '{2, 8, 3, 4, 5, 8, 6, 8, 7, 8};

  logic [STRUCTURE_BITS-1:0] structure;
  logic [STRUCTURE_BITS-1:0] structure_before = '1;
  logic [CONSERVATION_BITS-1:0] conservation_flat;
  logic [CONSERVATION_BITS-1:0] conservation_before = '1;
  logic [31:0] marked_flat;
  logic [31:0] marked_before = '1;

  assign structure = {pair_structure, stage_structure, slice_structure};
  assign conservation_flat = conservation;
  assign marked_flat = marked;

  always_ff @(posedge clk) begin
    structure_before <= structure;
    conservation_before <= conservation_flat;
    marked_before <= marked_flat;
  end

  always_comb begin
    if (CHECKED_GROUP == PROPERTY_GROUP) begin
      assert (&property_holds);
      assert (&owed_bounded);
    end
  end

  // REACH
  // A CREDIT with a count above zero reaches every slice under the same assumptions.
`ifdef REACH
  for (genvar s = 0; s < 4; s++) begin : g_reach
    always_comb begin
      cover (reset_seen && arrived[s] != '0);
    end
  end
`endif

`ifndef NO_HELPERS
  for (genvar k = 0; k < STRUCTURE_BITS; k++) begin : g_structure
    always_comb begin
      if (CHECKED_GROUP == 1) begin
        assert (structure[k]);
      end else begin
        assume (structure[k]);
      end
    end
  end

  for (genvar k = 0; k < 32; k++) begin : g_marked
    always_comb begin
      if (CHECKED_GROUP == RELEASE_GROUP) begin
        assert (marked_flat[k]);
      end else if (CHECKED_GROUP > RELEASE_GROUP) begin
        assume (marked_flat[k]);
      end else begin
        assume (marked_before[k]);
      end
    end
  end

  for (genvar k = 0; k < CONSERVATION_BITS; k++) begin : g_held
    localparam int GROUP_OF_BIT = SEGMENT_GROUP[(k % 70) / 7];

    always_comb begin
      if (CHECKED_GROUP == GROUP_OF_BIT) begin
        assert (conservation_flat[k]);
      end else if (CHECKED_GROUP > GROUP_OF_BIT) begin
        assume (conservation_flat[k]);
      end else begin
        assume (conservation_before[k]);
      end
    end
  end
`endif

endmodule
