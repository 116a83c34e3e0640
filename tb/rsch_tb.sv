`timescale 1ns/1ps
module rsch_tb;
  import rsch_tb_pkg::*;

  localparam real RING_PHASE_NS = 1.37;   // keeps ring edges clear of core edges
  localparam int WATCHDOG_CYCLES = 24000;
  localparam int SPREAD_LOCAL_BASE = 'h50;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b0;

  // DUT PORTS
  logic [15:0] scan_out;
  logic evt_valid;
  logic evt_ready;
  logic [63:0] evt_data;
  logic cmp_valid;
  logic [47:0] cmp_data;
  logic cmp_credit;
  logic dsp_valid;
  logic [79:0] dsp_data;
  logic dsp_credit;
  logic rel_valid;
  logic rel_ready;
  logic [63:0] rel_data;
  logic ring_in_valid;
  logic [47:0] ring_in_data;
  logic ring_out_valid;
  logic [47:0] ring_out_data;

  logic completion_valid;
  logic [20:0] completion_fields;

  rsch_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_data(evt_data),
    .cmp_valid(cmp_valid),
    .cmp_data(cmp_data),
    .cmp_credit(cmp_credit),
    .dsp_valid(dsp_valid),
    .dsp_data(dsp_data),
    .dsp_credit(dsp_credit),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_data(rel_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // LINK MODELS
  rsch_tb_event_source u_event_source (
    .core_clk(core_clk),
    .evt_ready(evt_ready),
    .evt_valid(evt_valid),
    .evt_data(evt_data)
  );

  rsch_tb_completion_sender u_completion_sender (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cmp_credit(cmp_credit),
    .completion_valid(completion_valid),
    .completion_fields(completion_fields),
    .cmp_valid(cmp_valid),
    .cmp_data(cmp_data)
  );

  rsch_tb_cores u_cores (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .dsp_valid(dsp_valid),
    .dsp_data(dsp_data),
    .dsp_credit(dsp_credit),
    .completion_valid(completion_valid),
    .completion_fields(completion_fields)
  );

  rsch_tb_release_receiver u_release_receiver (
    .core_clk(core_clk),
    .rel_ready(rel_ready)
  );

  rsch_tb_ring_host u_ring_host (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data)
  );

  rsch_tb_scoreboard u_scoreboard (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_data(evt_data),
    .cmp_valid(cmp_valid),
    .cmp_data(cmp_data),
    .cmp_credit(cmp_credit),
    .dsp_valid(dsp_valid),
    .dsp_data(dsp_data),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_data(rel_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // BACKGROUND TRAFFIC
  bit traffic_on;
  bit traffic_balanced;                   // visit the slices in turn instead of picking flows at random
  logic [11:0] traffic_flows [$];
  logic [9:0] spread_queues [$];
  int traffic_slice;

  function automatic logic [11:0] next_traffic_flow();
    logic [11:0] candidates [$];

    if (!traffic_balanced) return traffic_flows[$urandom_range(traffic_flows.size() - 1)];
    foreach (spread_queues[index]) begin
      if (spread_queues[index][9:8] == 2'(traffic_slice)) candidates.push_back(traffic_flows[index]);
    end
    traffic_slice = (traffic_slice + 1) % 4;
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    if (traffic_on && traffic_flows.size() != 0 && u_event_source.waiting() < 4) begin
      void'(u_event_source.push(next_traffic_flow()));
    end
  end

  always @(posedge core_clk) begin
    if (error_count >= 10) begin
      $display("BENCH FAIL: %s stopped after %0d failed checks", test_name, error_count);
      $finish;
    end
  end

  // QUEUES SHARING ONE ROW
  logic [9:0] row_queues [4] = '{10'h004, 10'h005, 10'h284, 10'h285};

  function automatic logic [11:0] flow_of_queue(logic [9:0] queue);
    foreach (row_queues[index]) begin
      if (row_queues[index] == queue) return 12'h100 + 12'(index);
    end
    return 12'h000;
  endfunction

  // WAITS
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
    #(core_period_ns / 8);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
    #(RING_PERIOD_NS / 10);
  endtask

  function automatic bit drained();
    return u_event_source.waiting() == 0 && u_scoreboard.events_in_flight == 0 && u_cores.idle()
           && u_completion_sender.idle();
  endfunction

  task automatic wait_drained(int timeout, string what);
    int waited;

    waited = 0;
    while (!drained()) begin
      if (waited >= timeout) begin
        check_failed($sformatf("%s: not drained after %0d cycles (%0d events in flight, %0d waiting to be offered)",
                               what, timeout, u_scoreboard.events_in_flight, u_event_source.waiting()));
        return;
      end
      core_cycles(1);
      waited++;
    end
    core_cycles(40);
  endtask

  task automatic wait_dispatched(logic [9:0] queue, int count, int timeout, string what);
    int waited;

    waited = 0;
    while (u_scoreboard.dispatched_count[queue] < count) begin
      if (waited >= timeout) begin
        check_failed($sformatf("%s: queue 0x%03h has %0d events dispatched after %0d cycles, expected %0d", what,
                               queue, u_scoreboard.dispatched_count[queue], timeout, count));
        return;
      end
      core_cycles(1);
      waited++;
    end
  endtask

  task automatic wait_released(logic [9:0] queue, int count, int timeout, string what);
    int waited;

    waited = 0;
    while (u_scoreboard.released_count[queue] < count) begin
      if (waited >= timeout) begin
        check_failed($sformatf("%s: queue 0x%03h has %0d events released after %0d cycles, expected %0d", what,
                               queue, u_scoreboard.released_count[queue], timeout, count));
        return;
      end
      core_cycles(1);
      waited++;
    end
  endtask

  task automatic wait_held(logic [9:0] queue, int count, int timeout, string what);
    int waited;

    waited = 0;
    while (u_cores.held_count(queue) < count) begin
      if (waited >= timeout) begin
        check_failed($sformatf("%s: the cores hold %0d events of queue 0x%03h after %0d cycles, expected %0d", what,
                               u_cores.held_count(queue), queue, timeout, count));
        return;
      end
      core_cycles(1);
      waited++;
    end
  endtask

  task automatic wait_release_pending(logic [9:0] queue, int timeout, string what);
    int waited;

    waited = 0;
    while (u_scoreboard.expected_release[queue].size() == 0) begin
      if (waited >= timeout) begin
        check_failed($sformatf("%s: no completion of queue 0x%03h reached the port after %0d cycles", what, queue,
                               timeout));
        return;
      end
      core_cycles(1);
      waited++;
    end
  endtask

  function automatic void complete(logic [9:0] queue, logic [5:0] number);
    if (!u_cores.complete_sequence(queue, number)) begin
      check_failed($sformatf("bench fault: the cores hold no event of queue 0x%03h with sequence %0d", queue, number));
    end
  endfunction

  // START-UP
  task automatic wait_ready();
    logic [47:0] answer;
    bit ok;
    int polls;
    int waited;

    polls = 0;
    forever begin
      u_ring_host.access(ring_word(KIND_READ, NODE_TOP, TOP_STATUS, 32'd0), answer, ok);
      polls++;
      if (ok && answer[47:46] == KIND_RESPONSE && answer[0]) break;
      if (ok && answer[47:46] == KIND_ERROR && answer[31:0] != ERROR_NOT_READY) begin
        check_failed($sformatf("status read during initialization answered %s, expected error %0d",
                               ring_text(answer), ERROR_NOT_READY));
      end
      if (polls >= 100) begin
        check_failed("status bit 0 never set after core reset");
        return;
      end
    end

    waited = 0;
    while (!evt_ready) begin
      if (waited >= 1000) begin
        check_failed("evt_ready still low 1000 cycles after status showed initialized");
        return;
      end
      core_cycles(1);
      waited++;
    end

    waited = 0;
    while (u_completion_sender.credits < CMP_CREDITS) begin
      if (waited >= 200) begin
        check_failed($sformatf("completion sender holds %0d credits after initialization, expected %0d",
                               u_completion_sender.credits, CMP_CREDITS));
        return;
      end
      core_cycles(1);
      waited++;
    end
  endtask

  // Both resets fall before the first clock edge, so the reset synchronizers clear at once and no output is judged
  // before the resets act.
  task automatic power_up();
    #(0.05);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        #(40 * core_period_ns + 0.31);
        core_rst_n = 1'b1;
      end
      begin
        #(13 * RING_PERIOD_NS + 0.77);
        ring_rst_n = 1'b1;
      end
    join
    ring_cycles(4);
    wait_ready();
  endtask

  // CONFIGURATION
  task automatic map_pair(logic [11:0] flow, logic [9:0] queue_even, logic [9:0] queue_odd);
    u_ring_host.write(NODE_FLOW_TABLE, flow[11:1], {flow_entry(queue_odd), flow_entry(queue_even)},
                      "flow table write");
  endtask

  // Two flows per table word, each word reaching two different slices.
  task automatic map_spread(int words, logic [11:0] first_flow);
    logic [11:0] flow;
    logic [9:0] queue_even;
    logic [9:0] queue_odd;

    for (int word = 0; word < words; word++) begin
      flow = first_flow + 12'(2 * word);
      queue_even = {2'(word), 8'(SPREAD_LOCAL_BASE + int'($urandom_range(47)))};
      queue_odd = {2'(word + 1), 8'(SPREAD_LOCAL_BASE + int'($urandom_range(47)))};
      map_pair(flow, queue_even, queue_odd);
      traffic_flows.push_back(flow);
      traffic_flows.push_back(flow + 12'd1);
      spread_queues.push_back(queue_even);
      spread_queues.push_back(queue_odd);
    end
  endtask

  task automatic set_limit(logic [9:0] queue, int value);
    u_ring_host.write(slice_node(queue), slice_address(SLICE_LIMIT, queue[7:0]), 32'(value), "limit write");
  endtask

  task automatic expect_occupancy(logic [9:0] queue, int parked, int outstanding, string what);
    u_ring_host.expect_read(slice_node(queue), slice_address(SLICE_OCCUPANCY, queue[7:0]),
                            32'(parked << 8 | outstanding), what);
  endtask

  task automatic expect_sequence(logic [9:0] queue, int head, int next, string what);
    u_ring_host.expect_read(slice_node(queue), slice_address(SLICE_SEQUENCE, queue[7:0]),
                            {16'(next), 16'(head)}, what);
  endtask

  task automatic expect_queue_idle(logic [9:0] queue, string what);
    int count;

    count = u_scoreboard.dispatched_count[queue];
    expect_sequence(queue, count, count, what);
    expect_occupancy(queue, 0, 0, what);
  endtask

  task automatic check_counters();
    for (int slice = 0; slice < 4; slice++) begin
      u_ring_host.expect_read(NODE_SLICE0 + 3'(slice), slice_address(SLICE_COUNTERS, 8'(COUNTER_DROPPED)),
                              32'(u_scoreboard.dropped_expected[slice]),
                              $sformatf("dropped completions of slice %0d", slice));
      u_ring_host.expect_read(NODE_SLICE0 + 3'(slice), slice_address(SLICE_COUNTERS, 8'(COUNTER_UNDERFLOW)), 32'd0,
                              $sformatf("credit underflows of slice %0d", slice));
    end
    u_ring_host.expect_read(NODE_TOP, TOP_FLOW_MISS_COUNT, 32'(u_scoreboard.flow_misses), "flow_miss_count");
  endtask

  task automatic push_events(logic [11:0] flow, int count);
    repeat (count) void'(u_event_source.push(flow));
  endtask

  // Resets are applied between clock edges, as an asynchronous source would.
  task automatic pulse_core_reset(int cycles);
    core_cycles(1);
    #(core_period_ns * 0.29);
    core_rst_n = 1'b0;
    core_cycles(cycles);
    #(core_period_ns * 0.41);
    core_rst_n = 1'b1;
  endtask

  // RUN: SUSTAINED WORKLOAD
  task automatic run_workload();
    int window_start;
    int admits;
    int completes;
    int releases;
    int window_cycles;

    power_up();
    map_spread(16, 12'h100);
    u_cores.delay_min = 4;
    u_cores.delay_max = 4;

    traffic_balanced = 1'b1;
    traffic_on = 1'b1;
    core_cycles(500);
    window_cycles = 2000;
    window_start = u_scoreboard.edge_count;
    admits = u_scoreboard.admit_transfers;
    completes = u_scoreboard.complete_transfers;
    releases = u_scoreboard.release_transfers;
    core_cycles(window_cycles);
    admits = u_scoreboard.admit_transfers - admits;
    completes = u_scoreboard.complete_transfers - completes;
    releases = u_scoreboard.release_transfers - releases;
    window_cycles = u_scoreboard.edge_count - window_start;
    traffic_on = 1'b0;

    $display("FIGURE admit_per_kcycle %0d", admits * 1000 / window_cycles);
    $display("FIGURE complete_per_kcycle %0d", completes * 1000 / window_cycles);
    $display("FIGURE release_per_kcycle %0d", releases * 1000 / window_cycles);

    wait_drained(2000, "workload");
    check_counters();
  endtask

  // RUN: UNCONTENDED RELEASE LATENCY
  task automatic run_latency();
    logic [9:0] queues [4];
    int latency;

    power_up();
    queues[0] = 10'h105;
    queues[1] = 10'h00B;
    queues[2] = 10'h2F4;
    queues[3] = 10'h3A6;
    map_pair(12'h010, queues[0], queues[1]);
    map_pair(12'h012, queues[2], queues[3]);

    for (int index = 0; index < 4; index++) begin
      u_cores.hold_queue[queues[index]] = 1'b1;
      push_events(12'h010 + 12'(index), 1);
      wait_dispatched(queues[index], 1, 200, "latency");
      core_cycles(40);
      u_cores.complete_all_held(queues[index]);
      wait_released(queues[index], 1, 200, "latency");
      latency = u_scoreboard.last_release_edge - u_scoreboard.last_complete_edge;
      $display("latency: queue 0x%03h (slice %0d) released %0d cycles after its completion", queues[index],
               queues[index][9:8], latency);
      if (index == 0) begin
        $display("FIGURE release_latency_cycles %0d", latency);
      end
      if (latency > 16) begin
        check_failed($sformatf("release latency of queue 0x%03h is %0d cycles, above 16", queues[index], latency));
      end
      core_cycles(40);
    end

    wait_drained(500, "latency");
    check_counters();
  endtask

  task automatic wait_completions_sent(int timeout, string what);
    int waited;

    waited = 0;
    while (!u_completion_sender.idle() || !u_cores.idle()) begin
      if (waited >= timeout) begin
        check_failed($sformatf("%s: completions still waiting after %0d cycles", what, timeout));
        return;
      end
      core_cycles(1);
      waited++;
    end
    core_cycles(30);
  endtask

  // Batches of 61 events of a fresh queue are released as runs of the listed lengths, one completion at each run's
  // start, so that short and long runs, some across the wrap of the window, end at many window positions. Between,
  // the window is read back after a read of the queue that shares its row in the other bitmap bank. A lead-in of
  // events released one by one moves every start along the window.
  task automatic run_length_case(logic [9:0] queue, logic [9:0] twin, logic [11:0] flow, int lead_in);
    int lengths [7] = '{7, 2, 46, 32, 5, 32, 5};
    int next_length;
    int base;
    int offset;
    int starts [$];
    int others [$];

    map_pair(flow, queue, twin);
    if (lead_in > 0) begin
      push_events(flow, lead_in);
      wait_drained(300, "run lengths lead-in");
    end
    u_cores.hold_queue[queue] = 1'b1;
    next_length = 0;
    repeat (8) begin
      base = u_scoreboard.dispatched_count[queue];
      push_events(flow, 61);
      wait_dispatched(queue, base + 61, 400, "run lengths");
      wait_held(queue, 61, 50, "run lengths");

      starts.delete();
      others.delete();
      offset = 0;
      while (offset < 61) begin
        starts.push_back(offset);
        offset += lengths[next_length % 7];
        next_length++;
      end
      for (int index = 0; index < 61; index++) begin
        if (!(index inside {starts})) others.push_back(index);
      end
      others.shuffle();
      foreach (others[index]) complete(queue, 6'(base + others[index]));
      wait_completions_sent(300, "run lengths");

      u_ring_host.expect_read(slice_node(twin), slice_address(SLICE_WINDOW_LOW, twin[7:0]), 32'd0,
                              "window of the twin row");
      u_ring_host.expect_read(slice_node(queue), slice_address(SLICE_WINDOW_LOW, queue[7:0]),
                              u_scoreboard.window[queue][31:0], "window_low before the runs");
      u_ring_host.expect_read(slice_node(queue), slice_address(SLICE_WINDOW_HIGH, queue[7:0]),
                              u_scoreboard.window[queue][63:32], "window_high before the runs");

      foreach (starts[index]) complete(queue, 6'(base + starts[index]));
      wait_released(queue, base + 61, 300, "run lengths");
    end
    u_cores.hold_queue[queue] = 1'b0;
    wait_drained(300, "run lengths");
    expect_queue_idle(queue, "run lengths at the end");
  endtask

  // RUN: OUT-OF-ORDER COMPLETION
  task automatic run_out_of_order();
    logic [9:0] full_queue;
    int base;
    int order [$];

    power_up();
    map_spread(8, 12'h100);
    u_cores.shuffle = 1'b1;
    u_cores.group_max = 6;
    u_cores.group_wait = 30;
    u_cores.hold_max = 3;
    u_cores.delay_max = 6;
    u_completion_sender.gap_percent = 10;
    u_release_receiver.ready_percent = 75;
    u_event_source.gap_percent = 20;

    traffic_on = 1'b1;
    core_cycles(2500);
    traffic_on = 1'b0;
    wait_drained(2000, "out_of_order traffic");

    // Sixty-four completions ending with the head's give one release of 64
    full_queue = 10'h3C0;
    map_pair(12'h0F0, full_queue, 10'h3C1);
    push_events(12'h0F0, 5);
    wait_drained(500, "full window lead-in");
    u_cores.hold_queue[full_queue] = 1'b1;
    base = u_scoreboard.dispatched_count[full_queue];
    push_events(12'h0F0, 65);
    wait_dispatched(full_queue, base + 64, 400, "full window");
    core_cycles(60);
    if (u_scoreboard.dispatched_count[full_queue] != base + 64) begin
      check_failed($sformatf("queue 0x%03h dispatched %0d events beyond its limit of 64",
                             full_queue, u_scoreboard.dispatched_count[full_queue] - base - 64));
    end
    for (int offset = 1; offset < 64; offset++) order.push_back(offset);
    order.shuffle();
    foreach (order[index]) complete(full_queue, 6'(base + order[index]));
    core_cycles(100);
    if (u_scoreboard.released_count[full_queue] != base) begin
      check_failed("queue 0x3C0 released events before the head completed");
    end
    complete(full_queue, 6'(base));
    wait_released(full_queue, base + 64, 200, "full window");
    wait_dispatched(full_queue, base + 65, 200, "event parked behind the full window");
    wait_held(full_queue, 1, 50, "event parked behind the full window");
    u_cores.complete_all_held(full_queue);
    wait_drained(500, "full window");

    // Sixty-three completions before the head's, with the newest left out, give a run of 63
    base = u_scoreboard.dispatched_count[full_queue];
    push_events(12'h0F0, 64);
    wait_dispatched(full_queue, base + 64, 400, "run of 63");
    wait_held(full_queue, 64, 50, "run of 63");
    order.delete();
    for (int offset = 1; offset < 63; offset++) order.push_back(offset);
    order.shuffle();
    foreach (order[index]) complete(full_queue, 6'(base + order[index]));
    core_cycles(60);
    complete(full_queue, 6'(base));
    wait_released(full_queue, base + 63, 200, "run of 63");
    core_cycles(40);
    u_cores.hold_queue[full_queue] = 1'b0;
    u_cores.complete_all_held(full_queue);
    wait_drained(500, "run of 63");

    // Runs of mixed lengths in the second bitmap bank of slices 0 and 2
    run_length_case(10'h0A9, 10'h029, 12'h0F4, 0);
    run_length_case(10'h2A9, 10'h229, 12'h0F6, 13);

    if (u_scoreboard.longest_run != WINDOW) begin
      check_failed($sformatf("longest release run %0d, expected 64", u_scoreboard.longest_run));
    end
    if (u_scoreboard.release_runs_longer_than_one < 20) begin
      check_failed($sformatf("only %0d releases covered more than one event",
                             u_scoreboard.release_runs_longer_than_one));
    end
    $display("out_of_order: %0d releases covered more than one event", u_scoreboard.release_runs_longer_than_one);
    check_counters();
  endtask

  // RUN: BACK-TO-BACK OPERATIONS ON ONE QUEUE AND ONE ROW
  task automatic complete_pair(logic [9:0] first_queue, logic [9:0] second_queue, int gap);
    logic [5:0] first_head;
    logic [5:0] second_head;
    int first_base;
    int second_base;

    first_base = u_scoreboard.dispatched_count[first_queue];
    second_base = u_scoreboard.dispatched_count[second_queue];
    u_cores.hold_queue[first_queue] = 1'b1;
    u_cores.hold_queue[second_queue] = 1'b1;
    if (first_queue == second_queue) begin
      push_events(flow_of_queue(first_queue), 3);
      wait_dispatched(first_queue, first_base + 3, 200, "same_queue complete pair");
      wait_held(first_queue, 3, 50, "same_queue complete pair");
      first_head = 6'(first_base);
      complete(first_queue, first_head + 6'd1);
      core_cycles(30);
      complete(first_queue, first_head);
      if (gap > 0) core_cycles(gap);
      complete(first_queue, first_head + 6'd2);
    end else begin
      push_events(flow_of_queue(first_queue), 2);
      push_events(flow_of_queue(second_queue), 2);
      wait_dispatched(first_queue, first_base + 2, 200, "same_queue complete pair");
      wait_dispatched(second_queue, second_base + 2, 200, "same_queue complete pair");
      wait_held(first_queue, 2, 50, "same_queue complete pair");
      wait_held(second_queue, 2, 50, "same_queue complete pair");
      first_head = 6'(first_base);
      second_head = 6'(second_base);
      complete(first_queue, first_head + 6'd1);
      complete(second_queue, second_head + 6'd1);
      core_cycles(30);
      complete(first_queue, first_head);
      if (gap > 0) core_cycles(gap);
      complete(second_queue, second_head);
    end
    core_cycles(40);
    u_cores.hold_queue[first_queue] = 1'b0;
    u_cores.hold_queue[second_queue] = 1'b0;
    u_cores.complete_all_held(first_queue);
    u_cores.complete_all_held(second_queue);
    wait_drained(300, "same_queue complete pair");
  endtask

  task automatic duplicate_reissue_case();
    logic [9:0] queue;
    int base;

    queue = row_queues[1];
    u_release_receiver.ready_percent = 100;
    u_cores.hold_queue[queue] = 1'b1;
    set_limit(queue, 2);
    base = u_scoreboard.dispatched_count[queue];
    push_events(flow_of_queue(queue), 3);
    wait_dispatched(queue, base + 2, 200, "duplicate REISSUE");
    core_cycles(30);
    complete(queue, 6'(base + 1));
    complete(queue, 6'(base));
    wait_dispatched(queue, base + 3, 200, "duplicate REISSUE");
    core_cycles(60);
    u_cores.complete_all_held(queue);
    wait_drained(300, "duplicate REISSUE");

    // Limit 1 with B parked, a limit write of 2 wakes B, then A's credit returns
    set_limit(queue, 1);
    base = u_scoreboard.dispatched_count[queue];
    push_events(flow_of_queue(queue), 2);
    wait_dispatched(queue, base + 1, 200, "limit raised over a parked event");
    core_cycles(30);
    set_limit(queue, 2);
    wait_dispatched(queue, base + 2, 200, "limit raised over a parked event");
    complete(queue, 6'(base));
    core_cycles(60);
    u_cores.complete_all_held(queue);
    u_cores.hold_queue[queue] = 1'b0;
    wait_drained(300, "limit raised over a parked event");
  endtask

  task automatic run_same_queue();
    logic [9:0] first;
    logic [9:0] second;

    power_up();
    map_pair(12'h100, row_queues[0], row_queues[1]);
    map_pair(12'h102, row_queues[2], row_queues[3]);
    u_cores.delay_min = 2;
    u_cores.delay_max = 2;

    // ADMIT after ADMIT
    push_events(12'h100, 8);
    for (int index = 0; index < 8; index++) begin
      push_events(12'h100, 1);
      push_events(12'h101, 1);
    end
    for (int index = 0; index < 8; index++) begin
      push_events(12'h102, 1);
      push_events(12'h103, 1);
    end
    push_events(12'h103, 8);
    wait_drained(500, "same_queue admit pairs");

    // COMPLETE after COMPLETE, one sequence apart
    for (int gap = 0; gap < 3; gap++) begin
      complete_pair(row_queues[0], row_queues[0], gap);
      complete_pair(row_queues[0], row_queues[1], gap);
      complete_pair(row_queues[3], row_queues[3], gap);
      complete_pair(row_queues[3], row_queues[2], gap);
    end

    // CREDIT against ADMIT: the release is held, then taken while an event arrives
    set_limit(row_queues[0], 2);
    set_limit(row_queues[1], 2);
    for (int offset = -8; offset <= 10; offset++) begin
      first = row_queues[0];
      second = row_queues[(offset + 8) % 2];
      u_release_receiver.ready_percent = 0;
      push_events(flow_of_queue(first), 1);
      wait_release_pending(first, 200, "same_queue credit against admit");
      core_cycles(20);
      if (offset < 0) begin
        push_events(flow_of_queue(second), 1);
        core_cycles(-offset);
        u_release_receiver.ready_percent = 100;
      end else begin
        u_release_receiver.ready_percent = 100;
        core_cycles(offset);
        push_events(flow_of_queue(second), 1);
      end
      wait_drained(300, "same_queue credit against admit");
    end

    // One REISSUE per woken event: limit 2 with A and B out and C parked, B then A completed
    duplicate_reissue_case();

    // Random mix of every operation on the two rows
    set_limit(row_queues[0], 4);
    set_limit(row_queues[1], 4);
    traffic_flows = '{12'h100, 12'h101, 12'h102, 12'h103};
    u_cores.shuffle = 1'b1;
    u_cores.group_max = 3;
    u_cores.group_wait = 12;
    u_cores.hold_max = 2;
    u_cores.delay_min = 0;
    u_cores.delay_max = 3;
    u_release_receiver.ready_percent = 70;
    u_event_source.gap_percent = 30;
    traffic_on = 1'b1;
    core_cycles(800);
    traffic_on = 1'b0;
    wait_drained(1000, "same_queue mix");
    u_release_receiver.ready_percent = 100;

    foreach (row_queues[index]) expect_queue_idle(row_queues[index], "same_queue registers after the mix");
    check_counters();
  endtask

  task automatic interleaved_parking_case(logic [9:0] hot, logic [9:0] neighbour);
    logic [9:0] queues [3];
    logic [11:0] flows [3];
    int base [3];

    queues[0] = hot;
    queues[1] = neighbour;
    queues[2] = 10'h00C;
    flows[0] = 12'h020;
    flows[1] = 12'h021;
    flows[2] = 12'h024;
    map_pair(12'h024, queues[2], 10'h00E);
    set_limit(neighbour, 1);
    set_limit(queues[2], 1);
    foreach (queues[index]) begin
      u_cores.hold_queue[queues[index]] = 1'b1;
      base[index] = u_scoreboard.dispatched_count[queues[index]];
    end

    // Hot queue 2 out, the others 1 out, then two parked entries of each in turn
    push_events(flows[0], 2);
    push_events(flows[1], 1);
    push_events(flows[2], 1);
    repeat (2) begin
      foreach (flows[index]) push_events(flows[index], 1);
    end
    wait_dispatched(queues[0], base[0] + 2, 200, "interleaved parking");
    wait_dispatched(queues[1], base[1] + 1, 200, "interleaved parking");
    wait_dispatched(queues[2], base[2] + 1, 200, "interleaved parking");
    core_cycles(40);
    expect_occupancy(queues[0], 2, 2, "interleaved parking");
    expect_occupancy(queues[1], 2, 1, "interleaved parking");
    expect_occupancy(queues[2], 2, 1, "interleaved parking");

    // The middle queue drains first, then the last, then the hot queue
    for (int round = 0; round < 3; round++) begin
      wait_dispatched(queues[1], base[1] + 1 + round, 200, "interleaved parking, middle queue");
      wait_held(queues[1], 1, 50, "interleaved parking, middle queue");
      u_cores.complete_all_held(queues[1]);
      wait_released(queues[1], base[1] + 1 + round, 200, "interleaved parking, middle queue");
    end
    expect_occupancy(queues[0], 2, 2, "interleaved parking after the middle queue");
    expect_occupancy(queues[2], 2, 1, "interleaved parking after the middle queue");
    for (int round = 0; round < 3; round++) begin
      wait_dispatched(queues[2], base[2] + 1 + round, 200, "interleaved parking, last queue");
      wait_held(queues[2], 1, 50, "interleaved parking, last queue");
      u_cores.complete_all_held(queues[2]);
      wait_released(queues[2], base[2] + 1 + round, 200, "interleaved parking, last queue");
    end
    u_cores.hold_queue[queues[0]] = 1'b0;
    u_cores.complete_all_held(queues[0]);
    wait_drained(400, "interleaved parking");
    foreach (queues[index]) begin
      u_cores.hold_queue[queues[index]] = 1'b0;
      expect_occupancy(queues[index], 0, 0, "interleaved parking at the end");
    end
  endtask

  // Slice 3 parking buffer with all eight entries in use, then refilled out of index order. Every credit must wake
  // the oldest parked event of its queue, whichever entry holds it.
  task automatic full_parking_case();
    logic [9:0] queues [3];
    logic [11:0] flows [3];
    int base [3];

    queues = '{10'h3A1, 10'h3A2, 10'h3A3};
    flows = '{12'h02A, 12'h02B, 12'h02C};
    map_pair(12'h02A, queues[0], queues[1]);
    map_pair(12'h02C, queues[2], 10'h3A4);
    foreach (queues[index]) begin
      set_limit(queues[index], 1);
      u_cores.hold_queue[queues[index]] = 1'b1;
      base[index] = u_scoreboard.dispatched_count[queues[index]];
    end

    // One queue in every entry, drained one credit at a time
    push_events(flows[0], PARK_ENTRIES + 1);
    wait_dispatched(queues[0], base[0] + 1, 200, "full parking buffer");
    core_cycles(40);
    expect_occupancy(queues[0], PARK_ENTRIES, 1, "full parking buffer");
    for (int count = 1; count <= PARK_ENTRIES; count++) begin
      wait_held(queues[0], 1, 50, "full parking buffer");
      u_cores.complete_all_held(queues[0]);
      wait_dispatched(queues[0], base[0] + 1 + count, 200, "full parking buffer drained in order");
    end
    wait_held(queues[0], 1, 50, "full parking buffer");
    u_cores.complete_all_held(queues[0]);
    wait_released(queues[0], base[0] + PARK_ENTRIES + 1, 200, "full parking buffer");
    base[0] += PARK_ENTRIES + 1;

    // Entries 0 to 3 for the first queue, 4 for the second, 5 to 7 for the third
    push_events(flows[0], 5);
    push_events(flows[1], 2);
    push_events(flows[2], 4);
    foreach (queues[index]) wait_dispatched(queues[index], base[index] + 1, 200, "parking entries refilled");
    core_cycles(40);
    expect_occupancy(queues[0], 4, 1, "parking entries refilled");
    expect_occupancy(queues[1], 1, 1, "parking entries refilled");
    expect_occupancy(queues[2], 3, 1, "parking entries refilled");

    // Entry 4, then entry 0, go to new events of the third queue
    for (int index = 1; index >= 0; index--) begin
      wait_held(queues[index], 1, 50, "parking entries refilled");
      u_cores.complete_all_held(queues[index]);
      wait_dispatched(queues[index], base[index] + 2, 200, "parking entries refilled");
      push_events(flows[2], 1);
      core_cycles(40);
    end
    expect_occupancy(queues[2], 5, 1, "third queue over entries 5, 6, 7, 4 and 0");

    // The third queue drains in arrival order
    for (int count = 1; count <= 5; count++) begin
      wait_held(queues[2], 1, 50, "third queue drained in order");
      u_cores.complete_all_held(queues[2]);
      wait_dispatched(queues[2], base[2] + 1 + count, 200, "third queue drained in order");
    end
    foreach (queues[index]) begin
      u_cores.hold_queue[queues[index]] = 1'b0;
      u_cores.complete_all_held(queues[index]);
    end
    wait_drained(800, "parking entries refilled");
    foreach (queues[index]) expect_occupancy(queues[index], 0, 0, "parking entries refilled at the end");
  endtask

  // RUN: HOT QUEUE AT ITS LIMIT AMONG SPREAD TRAFFIC
  task automatic run_hot_queue();
    logic [9:0] hot;
    logic [9:0] neighbour;
    logic [9:0] single;
    logic [9:0] octet;
    int start_edge;
    int start_admits;
    int rate;
    int base;
    int low_streak;
    int longest_low;
    int order [$];

    power_up();
    hot = 10'h007;
    neighbour = 10'h00A;
    single = 10'h321;
    octet = 10'h140;
    map_pair(12'h020, hot, neighbour);
    map_pair(12'h022, single, octet);
    map_spread(6, 12'h100);
    set_limit(hot, 2);
    set_limit(single, 1);
    set_limit(octet, 8);
    u_cores.delay_min = 2;
    u_cores.delay_max = 2;

    // Bursts of four to the hot queue park two, while the rest keeps one admission a cycle
    u_cores.queue_delay[hot] = 60;
    traffic_balanced = 1'b1;
    traffic_on = 1'b1;
    core_cycles(100);
    start_edge = u_scoreboard.edge_count;
    start_admits = u_scoreboard.admit_transfers;
    for (int burst = 0; burst < 4; burst++) begin
      push_events(12'h020, 4);
      if (burst == 0) begin
        core_cycles(15);
        expect_occupancy(hot, 2, 2, "hot queue after a burst of four");
        core_cycles(200);
      end else begin
        core_cycles(250);
      end
    end
    rate = ((u_scoreboard.admit_transfers - start_admits) * 1000) / (u_scoreboard.edge_count - start_edge);
    traffic_on = 1'b0;
    $display("hot_queue: %0d admissions per 1000 cycles with the hot queue at its limit", rate);
    if (rate < 900) begin
      check_failed($sformatf("admissions fell to %0d per 1000 cycles while one queue was at its limit", rate));
    end
    wait_drained(1500, "hot queue bursts");
    u_cores.queue_delay[hot] = 0;

    // A full parking buffer stops every admission of the slice, and the port with it
    u_cores.hold_queue[hot] = 1'b1;
    base = u_scoreboard.dispatched_count[hot];
    push_events(12'h020, PARK_ENTRIES + 4);
    wait_dispatched(hot, base + 2, 200, "hot queue fill");
    core_cycles(40);
    expect_occupancy(hot, PARK_ENTRIES, 2, "hot queue with the parking buffer full");
    base = u_scoreboard.dispatched_count[neighbour];
    push_events(12'h021, 2);
    for (int index = 0; index < 60; index++) push_events(traffic_flows[2 + index % 10], 1);
    low_streak = 0;
    longest_low = 0;
    for (int cycle = 0; cycle < 300; cycle++) begin
      core_cycles(1);
      low_streak = evt_ready ? 0 : low_streak + 1;
      if (low_streak > longest_low) longest_low = low_streak;
    end
    if (u_scoreboard.dispatched_count[neighbour] != base) begin
      check_failed("an event of the hot queue's slice was admitted while its parking buffer was full");
    end
    if (longest_low < 100 || u_event_source.waiting() == 0) begin
      check_failed($sformatf("evt_ready did not stall with the parking buffer full (longest low run %0d cycles, %0d events waiting)",
                             longest_low, u_event_source.waiting()));
    end
    u_cores.hold_queue[hot] = 1'b0;
    u_cores.complete_all_held(hot);
    wait_drained(2000, "hot queue stall");
    expect_queue_idle(hot, "hot queue after the stall");

    // Three queues of one slice parked in turn, then woken out of arrival order
    interleaved_parking_case(hot, neighbour);

    // Limit 1: E2 arriving near E0's credit is sequenced after the parked E1
    u_cores.hold_queue[single] = 1'b1;
    for (int offset = -10; offset <= 4; offset++) begin
      base = u_scoreboard.dispatched_count[single];
      push_events(12'h022, 1);
      wait_dispatched(single, base + 1, 200, "limit 1 E0");
      push_events(12'h022, 1);
      core_cycles(30);
      u_release_receiver.ready_percent = 0;
      u_cores.complete_all_held(single);
      wait_release_pending(single, 200, "limit 1 E0");
      core_cycles(20);
      if (offset < 0) begin
        push_events(12'h022, 1);
        core_cycles(-offset);
        u_release_receiver.ready_percent = 100;
      end else begin
        u_release_receiver.ready_percent = 100;
        core_cycles(offset);
        push_events(12'h022, 1);
      end
      wait_dispatched(single, base + 2, 200, "limit 1 E1");
      core_cycles(10);
      u_cores.complete_all_held(single);
      wait_dispatched(single, base + 3, 200, "limit 1 E2");
      core_cycles(10);
      u_cores.complete_all_held(single);
      wait_drained(300, "limit 1");
    end
    u_cores.hold_queue[single] = 1'b0;

    // Limit 8: one credit of eight restarts all eight parked events
    u_cores.hold_queue[octet] = 1'b1;
    base = u_scoreboard.dispatched_count[octet];
    push_events(12'h023, 16);
    wait_dispatched(octet, base + 8, 200, "limit 8");
    core_cycles(60);
    expect_occupancy(octet, 8, 8, "limit 8 with eight parked");
    for (int offset = 1; offset < 8; offset++) order.push_back(offset);
    order.shuffle();
    foreach (order[index]) complete(octet, 6'(base + order[index]));
    core_cycles(60);
    complete(octet, 6'(base));
    wait_released(octet, base + 8, 200, "limit 8 run");
    wait_dispatched(octet, base + 16, 150, "limit 8 restart of the parked events");
    u_cores.hold_queue[octet] = 1'b0;
    u_cores.complete_all_held(octet);
    wait_drained(500, "limit 8");

    // A limit lowered below outstanding holds the parked events until enough credits return
    u_cores.hold_queue[octet] = 1'b1;
    set_limit(octet, 4);
    base = u_scoreboard.dispatched_count[octet];
    push_events(12'h023, 6);
    wait_dispatched(octet, base + 4, 200, "lowered limit");
    wait_held(octet, 4, 50, "lowered limit");
    core_cycles(40);
    set_limit(octet, 1);
    for (int count = 1; count <= 4; count++) begin
      complete(octet, 6'(base + count - 1));
      wait_released(octet, base + count, 200, "lowered limit");
      core_cycles(40);
      if (u_scoreboard.dispatched_count[octet] != base + (count < 4 ? 4 : 5)) begin
        check_failed($sformatf("queue 0x%03h with limit 1: %0d dispatches after %0d of 4 outstanding were released",
                               octet, u_scoreboard.dispatched_count[octet] - base, count));
      end
    end
    wait_held(octet, 1, 50, "lowered limit");
    complete(octet, 6'(base + 4));
    wait_dispatched(octet, base + 6, 200, "lowered limit");
    u_cores.hold_queue[octet] = 1'b0;
    u_cores.complete_all_held(octet);
    wait_drained(500, "lowered limit");
    expect_queue_idle(octet, "limit 8 queue at the end");

    // Every parking entry in use, then refilled out of index order
    full_parking_case();
    check_counters();
  endtask

  // A queue in each slice is taken to head 60. Strays just past the newest event are sent first with the window
  // inside one span of 64, then with the window across the wrap of the sequence, where the newest completions are
  // given before the head's.
  task automatic wrapped_window_case();
    logic [9:0] queues [4];

    foreach (queues[slice]) queues[slice] = {2'(slice), 8'h9D};
    map_pair(12'h044, queues[0], queues[1]);
    map_pair(12'h046, queues[2], queues[3]);
    foreach (queues[slice]) push_events(12'h044 + 12'(slice), 60);
    wait_drained(800, "wrapped window lead-in");

    foreach (queues[slice]) begin
      u_cores.hold_queue[queues[slice]] = 1'b1;
      push_events(12'h044 + 12'(slice), 2);
    end
    foreach (queues[slice]) begin
      wait_dispatched(queues[slice], 62, 200, "strays past the newest event");
      wait_held(queues[slice], 2, 50, "strays past the newest event");
    end
    foreach (queues[slice]) begin
      u_completion_sender.push(queues[slice], 6'd62);
      u_completion_sender.push(queues[slice], 6'd63);
    end
    core_cycles(80);

    foreach (queues[slice]) push_events(12'h044 + 12'(slice), 6);
    foreach (queues[slice]) begin
      wait_dispatched(queues[slice], 68, 200, "window across the wrap");
      wait_held(queues[slice], 8, 50, "window across the wrap");
    end
    foreach (queues[slice]) u_completion_sender.push(queues[slice], 6'd9);
    core_cycles(30);
    foreach (queues[slice]) begin
      for (int number = 64; number < 68; number++) complete(queues[slice], 6'(number));
    end
    core_cycles(60);
    foreach (queues[slice]) begin
      for (int number = 60; number < 64; number++) complete(queues[slice], 6'(number));
    end
    foreach (queues[slice]) wait_released(queues[slice], 68, 200, "window across the wrap");
    foreach (queues[slice]) u_cores.hold_queue[queues[slice]] = 1'b0;
    wait_drained(300, "window across the wrap");
    foreach (queues[slice]) expect_queue_idle(queues[slice], "window across the wrap at the end");
  endtask

  // RUN: STRAY AND DUPLICATE COMPLETIONS
  task automatic run_stray_completion();
    logic [9:0] stray;
    logic [9:0] other;
    int base;

    power_up();
    stray = 10'h205;
    other = 10'h1F0;
    map_pair(12'h040, stray, other);
    u_cores.delay_min = 1;
    u_cores.delay_max = 3;

    // Never admitted
    u_completion_sender.push(stray, 6'd0);
    u_completion_sender.push(stray, 6'd5);
    u_completion_sender.push(stray, 6'd63);
    u_completion_sender.push(other, 6'd0);
    core_cycles(80);

    // head = next = 12, then the head's sequence and the last released one
    push_events(12'h040, 12);
    wait_drained(400, "stray lead-in");
    u_completion_sender.push(stray, 6'd12);
    u_completion_sender.push(stray, 6'd11);
    u_completion_sender.push(stray, 6'd0);
    core_cycles(80);

    // Duplicates of completions waiting in the window, and sequences just past the newest event
    u_cores.hold_queue[stray] = 1'b1;
    push_events(12'h040, 4);
    wait_dispatched(stray, 16, 200, "duplicates");
    wait_held(stray, 4, 50, "duplicates");
    complete(stray, 6'd13);
    core_cycles(20);
    u_completion_sender.push(stray, 6'd13);
    complete(stray, 6'd15);
    core_cycles(20);
    u_completion_sender.push(stray, 6'd15);
    core_cycles(20);
    u_completion_sender.push(stray, 6'd16);
    u_completion_sender.push(stray, 6'd17);
    u_completion_sender.push(stray, 6'd11);
    core_cycles(20);
    complete(stray, 6'd12);
    core_cycles(20);
    u_completion_sender.push(stray, 6'd13);
    complete(stray, 6'd14);
    wait_drained(300, "duplicates");
    for (int number = 12; number < 16; number++) u_completion_sender.push(stray, 6'(number));
    core_cycles(80);

    // A bit set by the stray of sequence 11 would release sequence 75 early
    base = u_scoreboard.dispatched_count[stray];
    push_events(12'h040, 60);
    wait_dispatched(stray, base + 60, 400, "sequence 75");
    wait_held(stray, 60, 50, "sequence 75");
    for (int number = 16; number < 75; number++) complete(stray, 6'(number));
    wait_released(stray, 75, 400, "sequence 75");
    core_cycles(60);
    if (u_scoreboard.released_count[stray] != 75) begin
      check_failed("sequence 75 released before its completion");
    end
    u_cores.hold_queue[stray] = 1'b0;
    u_cores.complete_all_held(stray);
    wait_drained(300, "sequence 75");

    expect_queue_idle(stray, "stray queue at the end");
    u_ring_host.expect_read(slice_node(stray), slice_address(SLICE_WINDOW_LOW, stray[7:0]), 32'd0, "stray window");
    u_ring_host.expect_read(slice_node(stray), slice_address(SLICE_WINDOW_HIGH, stray[7:0]), 32'd0, "stray window");
    // Strays past the newest event, and a window across the wrap of the sequence
    wrapped_window_case();

    $display("stray_completion: %0d completions dropped in slice 2, %0d in slice 1", u_scoreboard.dropped_expected[2],
             u_scoreboard.dropped_expected[1]);
    check_counters();
  endtask

  // RUN: CORE RESET ALONE IN MID-TRAFFIC
  task automatic run_core_reset();
    logic [9:0] leftover_queue;
    logic [5:0] leftover_sequence;
    logic [9:0] idle_queue;
    logic [9:0] stale_queue;
    logic [31:0] data;
    bit ok;
    int base;
    int start_edge;
    int ready_after [2];
    logic [2:0] first_nodes [4] = '{NODE_TOP, NODE_FLOW_TABLE, NODE_SLICE0 + 3'd1, NODE_SENSOR};
    logic [10:0] first_addresses [4] = '{TOP_STATUS, 11'h020, {3'(SLICE_LIMIT), 8'h33}, 11'h000};
    logic [1:0] first_kinds [4] = '{KIND_READ, KIND_READ, KIND_WRITE, KIND_READ};

    power_up();
    map_spread(4, 12'h100);
    u_cores.hold_min = 4;
    u_cores.hold_max = 24;
    u_cores.delay_max = 10;
    u_completion_sender.gap_percent = 10;
    u_release_receiver.ready_percent = 80;
    traffic_on = 1'b1;
    core_cycles(600);

    // Reset with the cores holding entries and completions in flight
    leftover_queue = spread_queues[0];
    leftover_sequence = 6'(u_scoreboard.dispatched_count[leftover_queue] - 1);
    traffic_on = 1'b0;
    u_completion_sender.gap_percent = 0;
    push_events(12'h100, 10);
    $display("core_reset: reset with %0d dispatch entries held and %0d events in flight", u_cores.entries_held(),
             u_scoreboard.events_in_flight);
    idle_queue = 10'h0A0;
    fork
      pulse_core_reset(80);
      begin
        ring_cycles(6);
        u_ring_host.expect_error(KIND_READ, NODE_TOP, TOP_STATUS, 32'd0, ERROR_NOT_READY, "status in core reset");
        u_ring_host.read(NODE_SENSOR, 11'h000, data, ok);

        // Slices initialize in 128 cycles and the flow table in 256, so the slice nodes are asked first.
        wait (core_rst_n);
        u_ring_host.expect_error(KIND_READ, NODE_SLICE0, slice_address(SLICE_LIMIT, 8'h01), 32'd0, ERROR_NOT_READY,
                                 "slice 0 in initialization");
        u_ring_host.expect_error(KIND_WRITE, NODE_SLICE0 + 3'd3, slice_address(SLICE_LIMIT, 8'h01), 32'd4,
                                 ERROR_NOT_READY, "slice 3 in initialization");
        u_ring_host.expect_error(KIND_READ, NODE_TOP, TOP_DEFAULT_QUEUE, 32'd0, ERROR_NOT_READY,
                                 "top registers in initialization");
        u_ring_host.expect_error(KIND_WRITE, NODE_FLOW_TABLE, 11'h010, 32'h8001_8001, ERROR_NOT_READY,
                                 "flow table in initialization");
      end
      begin
        wait (!core_rst_n);
        wait (core_rst_n);
        core_cycles(1);
        u_completion_sender.push(leftover_queue, leftover_sequence);
        u_completion_sender.push(idle_queue, 6'd3);
      end
    join
    wait_ready();

    // The first cycle of evt_ready takes the waiting event, and the first credit sends a completion
    if (u_scoreboard.first_admit_edge != u_scoreboard.first_ready_edge) begin
      check_failed($sformatf("first event after initialization taken at edge %0d, evt_ready first high at edge %0d",
                             u_scoreboard.first_admit_edge, u_scoreboard.first_ready_edge));
    end
    if (u_completion_sender.first_send_cycle != u_completion_sender.first_credit_cycle + 1) begin
      check_failed($sformatf("the first completion after initialization went out at cycle %0d, the first credit came at %0d",
                             u_completion_sender.first_send_cycle, u_completion_sender.first_credit_cycle));
    end
    wait_drained(500, "after core reset");

    // The dispatch credit counter restarted at sixteen, with the cores emptied by the same reset
    u_cores.free_enable = 1'b0;
    base = u_scoreboard.dispatch_transfers;
    push_events(12'h100, DSP_CREDITS + 4);
    core_cycles(150);
    if (u_scoreboard.dispatch_transfers - base != DSP_CREDITS) begin
      check_failed($sformatf("%0d dispatches after core reset with the cores holding every entry, expected %0d",
                             u_scoreboard.dispatch_transfers - base, DSP_CREDITS));
    end
    u_cores.free_enable = 1'b1;
    wait_drained(500, "dispatch credits after core reset");
    u_ring_host.expect_read(NODE_TOP, TOP_DEFAULT_QUEUE, 32'd0, "default_queue after core reset");
    u_ring_host.expect_read(NODE_FLOW_TABLE, 11'h080, 32'd0, "flow table after core reset");
    check_counters();

    // Traffic again over the rewritten table
    traffic_flows.delete();
    spread_queues.delete();
    map_spread(4, 12'h100);
    traffic_on = 1'b1;
    core_cycles(400);
    traffic_on = 1'b0;
    wait_drained(1000, "traffic after core reset");

    // A core that keeps a completion across the reset breaks the interface rule, and the block takes it
    stale_queue = 10'h0B1;
    map_pair(12'h050, stale_queue, 10'h0B2);
    u_cores.hold_queue[stale_queue] = 1'b1;
    push_events(12'h050, 1);
    wait_dispatched(stale_queue, 1, 200, "stale completion setup");
    pulse_core_reset(12);
    wait_ready();
    map_pair(12'h050, stale_queue, 10'h0B2);
    u_cores.hold_queue[stale_queue] = 1'b1;
    push_events(12'h050, 1);
    wait_dispatched(stale_queue, 1, 200, "stale completion");
    core_cycles(20);
    u_completion_sender.push(stale_queue, 6'd0);
    wait_released(stale_queue, 1, 200, "stale completion");
    $display("core_reset: a completion kept across the core reset released the new event of queue 0x%03h, as the interface rule warns",
             stale_queue);
    u_cores.complete_all_held(stale_queue);
    u_cores.hold_queue[stale_queue] = 1'b0;
    wait_drained(300, "stale completion");
    check_counters();

    // In test_mode the reset synchronizers pass the port through, so the block leaves reset three edges sooner
    foreach (ready_after[mode]) begin
      test_mode = 1'(mode);
      pulse_core_reset(12);
      start_edge = u_scoreboard.edge_count;
      while (!evt_ready && u_scoreboard.edge_count - start_edge < 1000) core_cycles(1);
      ready_after[mode] = u_scoreboard.edge_count - start_edge;
      test_mode = 1'b0;
      wait_ready();
    end
    $display("core_reset: evt_ready rose %0d edges after the core reset port, %0d in test_mode", ready_after[0],
             ready_after[1]);
    if (ready_after[0] - ready_after[1] != 3) begin
      check_failed($sformatf("evt_ready rose %0d edges after the core reset port, and %0d with test_mode high, expected three fewer",
                             ready_after[0], ready_after[1]));
    end
    push_events(12'h100, 2);
    wait_drained(300, "first events after the test_mode reset");

    // A ring word sampled at the first ring edge after the port rises finds every core-domain node initializing,
    // while the sensor node answers as usual.
    foreach (first_nodes[index]) begin
      ring_cycles(1);
      #(0.1);
      core_rst_n = 1'b0;
      ring_cycles(2);
      #(0.1);
      core_rst_n = 1'b1;
      if (first_nodes[index] == NODE_SENSOR) begin
        u_ring_host.read(NODE_SENSOR, 11'h000, data, ok);
        if (!ok) check_failed("sensor read in the first ring cycle after a core reset not answered");
      end else begin
        u_ring_host.expect_error(first_kinds[index], first_nodes[index], first_addresses[index], 32'd9,
                                 ERROR_NOT_READY, "access in the first ring cycle after a core reset");
      end
      wait_ready();
    end
    u_ring_host.expect_read(NODE_SLICE0 + 3'd1, slice_address(SLICE_LIMIT, 8'h33), 32'd64,
                            "limit after a write in the first ring cycle after a core reset");
    check_counters();
  endtask

  // RUN: RING RESET ALONE IN THE MIDDLE OF AN ACCESS
  // Each target has a witness behind the same bridge, read in the first ring cycle after the reset, so that a
  // stale acknowledge of the interrupted write cannot pass for the witness's answer.
  task automatic run_ring_reset();
    logic [2:0] nodes [5];
    logic [10:0] addresses [5];
    logic [31:0] values [5];
    logic [31:0] new_values [5];
    logic [2:0] witness_nodes [5];
    logic [10:0] witness_addresses [5];
    logic [31:0] witness_values [5];
    int delays [4] = '{1, 3, 5, 8};
    int dropped_targets [2] = '{0, 2};
    logic [47:0] answer;
    logic [47:0] seen [$];
    logic [31:0] data;
    bit ok;

    power_up();
    nodes = '{NODE_TOP, NODE_FLOW_TABLE, NODE_SLICE0, NODE_SLICE0, NODE_SENSOR};
    addresses[0] = TOP_DEFAULT_QUEUE;
    addresses[1] = 11'h7F0;
    addresses[2] = slice_address(SLICE_LIMIT, 8'hFF);
    addresses[3] = slice_address(SLICE_LIMIT, 8'hFE);
    addresses[4] = 11'h000;
    values = '{32'h0000_02C7, 32'h8123_8321, 32'd9, 32'd17, 32'd0};
    new_values = '{32'h0000_0119, 32'h83F0_800F, 32'd33, 32'd48, 32'd1};
    witness_nodes = '{NODE_FLOW_TABLE, NODE_TOP, NODE_SLICE0, NODE_SLICE0, NODE_SENSOR};
    witness_addresses[0] = 11'h7F1;
    witness_addresses[1] = TOP_FLOW_MISS_COUNT;
    witness_addresses[2] = slice_address(SLICE_LIMIT, 8'hFD);
    witness_addresses[3] = slice_address(SLICE_LIMIT, 8'hFD);
    witness_addresses[4] = 11'h000;
    witness_values = '{32'h8222_8111, 32'd0, 32'd13, 32'd13, 32'd0};
    for (int target = 0; target < 4; target++) u_ring_host.write(nodes[target], addresses[target], values[target], "setup");
    u_ring_host.write(NODE_FLOW_TABLE, 11'h7F1, witness_values[0], "setup");
    u_ring_host.write(NODE_SLICE0, slice_address(SLICE_LIMIT, 8'hFD), witness_values[2], "setup");

    // Traffic mostly on slice 0 keeps its CONFIG operations waiting behind COMPLETE and CREDIT
    map_spread(2, 12'h100);
    map_pair(12'h104, 10'h060, 10'h061);
    map_pair(12'h106, 10'h062, 10'h063);
    for (int flow = 'h104; flow < 'h108; flow++) traffic_flows.push_back(12'(flow));
    u_cores.hold_max = 6;
    u_cores.delay_max = 6;
    traffic_on = 1'b1;

    for (int target = 0; target < 5; target++) begin
      foreach (delays[index]) begin
        u_ring_host.send(ring_word(KIND_WRITE, nodes[target], addresses[target], new_values[target]));
        ring_cycles(delays[index]);
        #(0.9);
        ring_rst_n = 1'b0;
        ring_cycles(9);
        #(1.3);
        ring_rst_n = 1'b1;
        u_ring_host.receive(answer, ok);
        if (ok && (answer[47:46] != KIND_RESPONSE || answer[31:0] != new_values[target])) begin
          check_failed($sformatf("ring_reset: interrupted write answered %s", ring_text(answer)));
        end

        // The three synchronizer stages release the ring logic before the fourth ring edge.
        @(posedge ring_clk);
        @(posedge ring_clk);
        @(posedge ring_clk);
        u_ring_host.expect_read(witness_nodes[target], witness_addresses[target], witness_values[target],
                                "first access after a ring reset");

        u_ring_host.read(nodes[target], addresses[target], data, ok);
        if (ok && target < 4) begin
          if (data != values[target] && data != new_values[target]) begin
            check_failed($sformatf("ring_reset: node %0d address 0x%03h reads 0x%08h after an interrupted write of 0x%08h over 0x%08h",
                                   nodes[target], addresses[target], data, new_values[target], values[target]));
          end
          $display("ring_reset: ring reset %0d ring cycles into a write to node %0d, the write %s", delays[index],
                   nodes[target], data == new_values[target] ? "took effect" : "was dropped");
          u_scoreboard.apply_write(ring_word(KIND_WRITE, nodes[target], addresses[target], data));
          values[target] = data;
          new_values[target] = new_values[target] ^ 32'h0000_0003;
        end
        ring_cycles(3);
      end
    end

    // A word sampled at the first ring edge after the port rises reaches ring logic that is still in reset until
    // the third edge, so it is dropped: no answer and no effect.
    foreach (dropped_targets[index]) begin
      ring_cycles(1);
      #(0.1);
      ring_rst_n = 1'b0;
      ring_cycles(5);
      #(0.1);
      ring_rst_n = 1'b1;
      u_ring_host.send_train('{ring_word(KIND_WRITE, nodes[dropped_targets[index]], addresses[dropped_targets[index]],
                                         new_values[dropped_targets[index]])}, 24, seen);
      if (seen.size() != 0) begin
        check_failed($sformatf("ring_reset: a write in the first ring cycle after the reset was answered %s",
                               ring_text(seen[0])));
      end
      u_ring_host.expect_read(nodes[dropped_targets[index]], addresses[dropped_targets[index]],
                              values[dropped_targets[index]], "register after a write dropped in the first ring cycle");
    end

    for (int target = 0; target < 4; target++) begin
      u_ring_host.expect_read(nodes[target], addresses[target], values[target], "ring_reset final values");
      u_ring_host.expect_read(witness_nodes[target], witness_addresses[target], witness_values[target],
                              "ring_reset final witness values");
    end
    traffic_on = 1'b0;
    wait_drained(1000, "ring_reset traffic");
    check_counters();
  endtask

  // RUN: SHORT CORE RESET DURING A RING ACCESS
  // The reset is swept from before the word reaches its node to after the core side has acted on it. A write must
  // be answered with its data or not ready, a read with the register's value or not ready, and after
  // initialization the register must hold its reset value, so a write was not performed again.
  task automatic run_ring_core_reset();
    logic [2:0] node;
    logic [10:0] address;
    logic [31:0] value;
    logic [31:0] reset_value;
    logic [47:0] word;
    logic [47:0] answer;
    bit ok;
    bit write;
    real delay;

    power_up();
    for (int trial = 0; trial < 18; trial++) begin
      write = trial % 2 == 0;
      if (trial < 12) begin
        node = NODE_SLICE0 + 3'd2;
        address = slice_address(SLICE_LIMIT, 8'hAB);
        value = 32'd3 + 32'(trial);
        reset_value = 32'd64;
        delay = -4.0 + 3.2 * trial;
      end else if (trial < 17) begin
        node = NODE_TOP;
        address = TOP_DEFAULT_QUEUE;
        value = 32'h100 + 32'(trial);
        reset_value = 32'd0;
        delay = 2.0 + 5.0 * (trial - 12);
      end else begin
        node = NODE_FLOW_TABLE;
        address = 11'h155;
        value = 32'h8000_8000 | 32'(trial);
        reset_value = 32'd0;
        delay = 18.0;
        write = 1'b1;
      end
      if (!write) u_ring_host.write(node, address, value, "value to be read");
      word = ring_word(write ? KIND_WRITE : KIND_READ, node, address, write ? value : 32'h5A5A_5A5A);

      fork
        begin
          if (delay < 0.0) #(-delay);
          u_ring_host.send(word);
        end
        begin
          if (delay > 0.0) #(delay);
          core_rst_n = 1'b0;
          core_cycles(10);
          #(core_period_ns * 0.37);
          core_rst_n = 1'b1;
        end
      join
      u_ring_host.receive(answer, ok);
      if (ok && !(answer[47:46] == KIND_RESPONSE && answer[31:0] == value)
          && !(answer[47:46] == KIND_ERROR && answer[31:0] == ERROR_NOT_READY)) begin
        check_failed($sformatf("ring_core_reset: %s with a core reset %.1f ns after it was sent answered %s",
                               ring_text(word), delay, ring_text(answer)));
      end
      if (ok && answer[45:32] != word[45:32]) begin
        check_failed($sformatf("ring_core_reset: answer %s does not match %s", ring_text(answer), ring_text(word)));
      end
      $display("ring_core_reset: core reset %5.1f ns after a %s of node %0d, answer %s", delay,
               write ? "write" : "read", node, ok ? ring_text(answer) : "none");

      // A late acknowledge of the interrupted access must not answer this one
      u_ring_host.expect_error(KIND_READ, node, address, 32'd0, ERROR_NOT_READY, "access right after the reset");
      wait_ready();
      u_ring_host.expect_read(node, address, reset_value, "register after a core reset during an access to it");
    end

    // Writes to slice 0 swept over the end of its initialization, one ring cycle apart. Each is answered with its
    // data or with error 1, and the limit afterwards shows that it was carried out exactly when it was answered.
    for (int offset = 26; offset < 38; offset++) begin
      core_cycles(1);
      #(core_period_ns * 0.29);
      core_rst_n = 1'b0;
      core_cycles(10);
      #(core_period_ns * 0.41);
      core_rst_n = 1'b1;
      ring_cycles(offset);
      value = 32'(offset - 20);
      word = ring_word(KIND_WRITE, NODE_SLICE0, slice_address(SLICE_LIMIT, 8'h12), value);
      u_ring_host.access(word, answer, ok);
      wait_ready();
      if (ok && answer[47:46] == KIND_RESPONSE && answer[31:0] == value) begin
        u_ring_host.expect_read(NODE_SLICE0, slice_address(SLICE_LIMIT, 8'h12), value,
                                "limit written at the end of initialization");
      end else if (ok && answer[47:46] == KIND_ERROR && answer[31:0] == ERROR_NOT_READY) begin
        u_ring_host.expect_read(NODE_SLICE0, slice_address(SLICE_LIMIT, 8'h12), 32'd64,
                                "limit refused at the end of initialization");
      end else begin
        check_failed($sformatf("ring_core_reset: %s %0d ring cycles after the core reset answered %s", ring_text(word),
                               offset, ok ? ring_text(answer) : "nothing"));
      end
      $display("ring_core_reset: write %0d ring cycles after the core reset answered %s", offset, ring_text(answer));
    end

    // Core resets of the minimum four cycles, swept so that the request of a write to slice 0 reaches the core side
    // before, in and after the few cycles between the end of the reset and the ring side seeing "core ready" low.
    // The slice is still initializing each time, so the write is refused with error 1 and changes nothing.
    for (int trial = 0; trial < 6; trial++) begin
      delay = 8.5 + 1.0 * trial;
      value = 32'd40 + 32'(trial);
      word = ring_word(KIND_WRITE, NODE_SLICE0, slice_address(SLICE_LIMIT, 8'h5C), value);
      fork
        u_ring_host.send(word);
        begin
          #(delay);
          core_rst_n = 1'b0;
          core_cycles(4);
          #(core_period_ns * 0.37);
          core_rst_n = 1'b1;
        end
      join
      u_ring_host.receive(answer, ok);
      if (!ok || answer != ring_word(KIND_ERROR, NODE_SLICE0, word[42:32], ERROR_NOT_READY)) begin
        check_failed($sformatf("ring_core_reset: %s with a four-cycle core reset %.1f ns after it was sent answered %s",
                               ring_text(word), delay, ok ? ring_text(answer) : "nothing"));
      end
      wait_ready();
      u_ring_host.expect_read(NODE_SLICE0, slice_address(SLICE_LIMIT, 8'h5C), 32'd64,
                              "limit after a write refused in a four-cycle core reset");
    end

    u_ring_host.write(NODE_TOP, TOP_DEFAULT_QUEUE, 32'h0000_0321, "default_queue after the trials");
    u_ring_host.expect_read(NODE_TOP, TOP_DEFAULT_QUEUE, 32'h0000_0321, "default_queue after the trials");
    check_counters();
  endtask

  // A second read reaches a slice node a few ring cycles after the first, well before the crossing can answer
  // the first, so it must come back refused with the busy error. Answer words around them keep the node's output
  // busy, so the first read's answer has to wait for a free cycle.
  task automatic pending_train_case(int slice, int gap);
    logic [2:0] node;
    logic [47:0] first;
    logic [47:0] second;
    logic [47:0] first_answer;
    logic [47:0] second_refusal;
    logic [47:0] fillers [$];
    logic [47:0] words [$];
    logic [47:0] seen [$];
    int first_answers;
    int second_refused;
    int filler_index;

    node = NODE_SLICE0 + 3'(slice);
    first = ring_word(KIND_READ, node, slice_address(SLICE_LIMIT, 8'hFF), 32'd0);
    second = ring_word(KIND_READ, node, slice_address(SLICE_LIMIT, 8'hFE), 32'd0);
    first_answer = ring_word(KIND_RESPONSE, node, first[42:32], 32'(7 + 19 * slice));
    second_refusal = ring_word(KIND_ERROR, node, second[42:32], ERROR_BUSY);
    for (int index = 0; index < gap + 23; index++) begin
      fillers.push_back(ring_word(KIND_RESPONSE, NODE_NONE, 11'(index), 32'(slice << 8 | gap)));
    end
    words.push_back(first);
    for (int index = 0; index < fillers.size(); index++) begin
      if (index == gap - 1) words.push_back(second);
      words.push_back(fillers[index]);
    end

    u_ring_host.send_train(words, 32, seen);
    first_answers = 0;
    second_refused = 0;
    filler_index = 0;
    foreach (seen[index]) begin
      if (seen[index] == first_answer) begin
        first_answers++;
      end else if (seen[index] == second_refusal) begin
        second_refused++;
      end else if (filler_index < fillers.size() && seen[index] == fillers[filler_index]) begin
        filler_index++;
      end else begin
        check_failed($sformatf("word train to slice %0d, second read %0d ring cycles after the first: unexpected word %s",
                               slice, gap, ring_text(seen[index])));
      end
    end
    if (first_answers != 1 || second_refused != 1 || filler_index != fillers.size()) begin
      check_failed($sformatf("word train to slice %0d, second read %0d ring cycles after the first: %0d answers to the first, second refused %0d times, %0d of %0d other words in order",
                             slice, gap, first_answers, second_refused, filler_index, fillers.size()));
    end
  endtask

  // RUN: REGISTER MAP AND FLOW TABLE REACH
  task automatic run_config();
    logic [9:0] window_queue;
    logic [47:0] word;
    logic [47:0] answer;
    logic [31:0] entry_word;
    logic [31:0] limit_values [8] = '{32'd63, 32'd65, 32'd64, 32'd72, 32'd1, 32'd0, 32'h0000_0105, 32'h8000_0002};
    logic [31:0] limit_value;
    bit ok;

    power_up();

    // Top registers
    u_ring_host.expect_read(NODE_TOP, TOP_STATUS, 32'd1, "status");
    u_ring_host.expect_read(NODE_TOP, TOP_DEFAULT_QUEUE, 32'd0, "default_queue reset value");
    u_ring_host.expect_read(NODE_TOP, TOP_FLOW_MISS_COUNT, 32'd0, "flow_miss_count reset value");
    u_ring_host.expect_error(KIND_READ, NODE_TOP, 11'h003, 32'd0, ERROR_NO_REGISTER, "top address 3");
    u_ring_host.expect_error(KIND_READ, NODE_TOP, 11'h7FF, 32'd0, ERROR_NO_REGISTER, "top address 0x7FF");
    u_ring_host.expect_error(KIND_WRITE, NODE_TOP, TOP_FLOW_MISS_COUNT, 32'd5, ERROR_NO_REGISTER,
                             "write to flow_miss_count");
    u_ring_host.expect_error(KIND_WRITE, NODE_TOP, TOP_STATUS, 32'd0, ERROR_NO_REGISTER, "write to status");

    // Words for no node, and answers, pass unchanged
    word = ring_word(KIND_READ, NODE_NONE, 11'h123, 32'hDEAD_BEEF);
    u_ring_host.access(word, answer, ok);
    if (ok && answer != word) check_failed($sformatf("node 7 word %s came back as %s", ring_text(word), ring_text(answer)));
    word = ring_word(KIND_RESPONSE, NODE_TOP, TOP_DEFAULT_QUEUE, 32'h1234_5678);
    u_ring_host.access(word, answer, ok);
    if (ok && answer != word) check_failed($sformatf("response word %s came back as %s", ring_text(word), ring_text(answer)));

    // Flow table ends, reserved entry bits kept
    entry_word = {1'b1, 5'h15, 10'h3C5, 1'b1, 5'h00, 10'h0C2};
    u_ring_host.write(NODE_FLOW_TABLE, 11'h7FF, entry_word, "flows 4094 and 4095");
    u_ring_host.expect_read(NODE_FLOW_TABLE, 11'h7FF, entry_word, "flows 4094 and 4095");
    u_ring_host.write(NODE_FLOW_TABLE, 11'h000, {flow_entry(10'h2B0), flow_entry(10'h1A0)}, "flows 0 and 1");
    u_ring_host.expect_read(NODE_FLOW_TABLE, 11'h000, {flow_entry(10'h2B0), flow_entry(10'h1A0)}, "flows 0 and 1");
    u_ring_host.expect_read(NODE_FLOW_TABLE, 11'h400, 32'd0, "unwritten flows 2048 and 2049");
    u_ring_host.write(NODE_TOP, TOP_DEFAULT_QUEUE, 32'h3FF, "default_queue");
    u_ring_host.expect_read(NODE_TOP, TOP_DEFAULT_QUEUE, 32'h3FF, "default_queue");

    u_cores.delay_max = 3;
    push_events(12'hFFF, 3);
    push_events(12'hFFE, 2);
    push_events(12'h000, 2);
    push_events(12'h001, 2);
    push_events(12'h002, 3);
    push_events(12'h800, 1);
    wait_drained(400, "flow table ends");
    u_ring_host.expect_read(NODE_TOP, TOP_FLOW_MISS_COUNT, 32'd4, "flow_miss_count after four misses");
    u_ring_host.write(NODE_TOP, TOP_DEFAULT_QUEUE, 32'h2A1, "default_queue");
    push_events(12'h002, 2);
    wait_drained(400, "new default queue");
    u_ring_host.expect_read(NODE_TOP, TOP_FLOW_MISS_COUNT, 32'd6, "flow_miss_count after six misses");

    // Every slice node
    for (int slice = 0; slice < 4; slice++) begin
      u_ring_host.write(NODE_SLICE0 + 3'(slice), slice_address(SLICE_LIMIT, 8'hFF), 32'(7 + 19 * slice),
                        "limit of local queue 255");
      u_ring_host.expect_read(NODE_SLICE0 + 3'(slice), slice_address(SLICE_LIMIT, 8'hFF), 32'(7 + 19 * slice),
                              "limit of local queue 255");
      u_ring_host.expect_read(NODE_SLICE0 + 3'(slice), slice_address(SLICE_COUNTERS, 8'(COUNTER_INITIALIZED)), 32'd1,
                              "slice initialized");
      u_ring_host.expect_error(KIND_READ, NODE_SLICE0 + 3'(slice), slice_address(6, 8'h00), 32'd0, ERROR_NO_REGISTER,
                               "slice register 6");
    end

    // Limits outside 1..64 are refused and change nothing
    u_ring_host.expect_read(NODE_SLICE0 + 3'd2, slice_address(SLICE_LIMIT, 8'h00), 32'd64, "limit reset value");
    for (int round = 0; round < 2; round++) begin
      u_ring_host.expect_error(KIND_WRITE, NODE_SLICE0 + 3'd2, slice_address(SLICE_LIMIT, 8'h00), 32'd0, ERROR_RANGE,
                               "limit 0");
      u_ring_host.expect_error(KIND_WRITE, NODE_SLICE0 + 3'd2, slice_address(SLICE_LIMIT, 8'h00), 32'd65, ERROR_RANGE,
                               "limit 65");
      u_ring_host.expect_error(KIND_WRITE, NODE_SLICE0 + 3'd2, slice_address(SLICE_LIMIT, 8'h00), 32'd127,
                               ERROR_RANGE, "limit 127");
      u_ring_host.expect_read(NODE_SLICE0 + 3'd2, slice_address(SLICE_LIMIT, 8'h00), round == 0 ? 32'd64 : 32'd5,
                              "limit after refused writes");
      if (round == 0) u_ring_host.write(NODE_SLICE0 + 3'd2, slice_address(SLICE_LIMIT, 8'h00), 32'd5, "limit 5");
    end
    u_ring_host.write(NODE_SLICE0 + 3'd2, slice_address(SLICE_LIMIT, 8'h00), 32'd1, "limit 1");
    u_ring_host.expect_read(NODE_SLICE0 + 3'd2, slice_address(SLICE_LIMIT, 8'h00), 32'd1, "limit 1");
    u_ring_host.write(NODE_SLICE0 + 3'd2, slice_address(SLICE_LIMIT, 8'h00), 32'd64, "limit 64");
    u_ring_host.expect_read(NODE_SLICE0 + 3'd2, slice_address(SLICE_LIMIT, 8'h00), 32'd64, "limit 64");

    // Limit range at every slice, read back after each write
    for (int slice = 0; slice < 4; slice++) begin
      limit_value = 32'd64;
      foreach (limit_values[index]) begin
        if (limit_values[index] >= 32'd1 && limit_values[index] <= 32'd64) begin
          u_ring_host.write(NODE_SLICE0 + 3'(slice), slice_address(SLICE_LIMIT, 8'h3C), limit_values[index],
                            "limit in range");
          limit_value = limit_values[index];
        end else begin
          u_ring_host.expect_error(KIND_WRITE, NODE_SLICE0 + 3'(slice), slice_address(SLICE_LIMIT, 8'h3C),
                                   limit_values[index], ERROR_RANGE, $sformatf("limit 0x%0h", limit_values[index]));
        end
        u_ring_host.expect_read(NODE_SLICE0 + 3'(slice), slice_address(SLICE_LIMIT, 8'h3C), limit_value,
                                "limit read back");
      end
    end

    // A second read meeting a pending one
    for (int slice = 0; slice < 4; slice++) begin
      for (int gap = 2; gap <= 4; gap++) pending_train_case(slice, gap);
    end

    // Refused slice addresses
    u_ring_host.expect_error(KIND_READ, NODE_SLICE0 + 3'd1, slice_address(7, 8'h10), 32'd0, ERROR_NO_REGISTER,
                             "slice register 7");
    u_ring_host.expect_error(KIND_READ, NODE_SLICE0 + 3'd1, slice_address(SLICE_COUNTERS, 8'h03), 32'd0,
                             ERROR_NO_REGISTER, "counter 3");
    u_ring_host.expect_error(KIND_WRITE, NODE_SLICE0 + 3'd1, slice_address(SLICE_SEQUENCE, 8'h10), 32'd0,
                             ERROR_NO_REGISTER, "write to sequence");
    u_ring_host.expect_error(KIND_WRITE, NODE_SLICE0 + 3'd1, slice_address(SLICE_COUNTERS, 8'h00), 32'd0,
                             ERROR_NO_REGISTER, "write to counters");

    // Window, sequence and occupancy of a queue with completions waiting on both halves of the window
    window_queue = 10'h2C3;
    map_pair(12'h060, window_queue, 10'h2C4);
    u_cores.hold_queue[window_queue] = 1'b1;
    push_events(12'h060, 40);
    wait_dispatched(window_queue, 40, 300, "window registers");
    wait_held(window_queue, 40, 50, "window registers");
    complete(window_queue, 6'd3);
    complete(window_queue, 6'd31);
    complete(window_queue, 6'd32);
    complete(window_queue, 6'd35);
    complete(window_queue, 6'd39);
    core_cycles(40);
    expect_sequence(window_queue, 0, 40, "sequence with completions waiting");
    expect_occupancy(window_queue, 0, 40, "occupancy with forty outstanding");
    u_ring_host.expect_read(NODE_SLICE0 + 3'd2, slice_address(SLICE_WINDOW_LOW, 8'hC3), 32'h8000_0008, "window_low");
    u_ring_host.expect_read(NODE_SLICE0 + 3'd2, slice_address(SLICE_WINDOW_HIGH, 8'hC3), 32'h0000_0089, "window_high");
    u_cores.hold_queue[window_queue] = 1'b0;
    u_cores.complete_all_held(window_queue);
    wait_drained(400, "window registers");
    expect_queue_idle(window_queue, "window queue drained");
    u_ring_host.expect_read(NODE_SLICE0 + 3'd2, slice_address(SLICE_WINDOW_LOW, 8'hC3), 32'd0, "window_low drained");

    // Table writes into rows that traffic is reading
    map_pair(12'h200, 10'h061, 10'h162);
    map_pair(12'h202, 10'h263, 10'h364);
    map_pair(12'h204, 10'h065, 10'h366);
    traffic_flows = '{12'h200, 12'h201, 12'h202, 12'h203, 12'h204, 12'h205};
    u_event_source.gap_percent = 10;
    traffic_on = 1'b1;
    core_cycles(100);
    map_pair(12'h206, 10'h167, 10'h268);
    push_events(12'h206, 2);
    push_events(12'h207, 2);
    map_pair(12'hA06, 10'h069, 10'h36A);
    push_events(12'hA06, 1);
    push_events(12'hA07, 1);
    core_cycles(100);
    traffic_on = 1'b0;
    wait_drained(600, "flow writes under traffic");
    check_counters();
  endtask

  // RUN: SECOND RING REQUEST AT EVERY GAP (ring_gap, and the end of config)
  // The host breaks the one-request rule on purpose: a write follows a read of the same register by 1 to
  // latency + 6 ring cycles, so it reaches the node while the read is held, just after its answer, or later.
  // Each write must be answered, either as written or refused with the busy error and not performed, and the
  // node must answer the next access.
  task automatic run_ring_gap();
    logic [2:0] nodes [7] = '{NODE_TOP, NODE_FLOW_TABLE, NODE_SLICE0, NODE_SLICE0 + 3'd1, NODE_SLICE0 + 3'd2,
                              NODE_SLICE0 + 3'd3, NODE_SENSOR};
    logic [2:0] node;
    logic [10:0] address;
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] data;
    logic [47:0] first;
    logic [47:0] second;
    logic [47:0] first_answer;
    logic [47:0] second_answer;
    logic [47:0] busy_answer;
    logic [47:0] answer;
    logic [47:0] seen [$];
    realtime started;
    int latency;
    int performed;
    int refused;
    bit ok;
    bit first_found;
    bit second_found;

    power_up();

    foreach (nodes[index]) begin
      node = nodes[index];
      case (node)
        NODE_TOP: address = TOP_DEFAULT_QUEUE;
        NODE_FLOW_TABLE: address = 11'h2A5;
        NODE_SENSOR: address = 11'h001;
        default: address = slice_address(SLICE_LIMIT, 8'h3C);
      endcase

      started = $realtime;
      u_ring_host.access(ring_word(KIND_READ, node, address, 32'($urandom)), answer, ok);
      if (!ok) continue;
      value = answer[31:0];
      latency = int'(($realtime - started) / RING_PERIOD_NS);
      performed = 0;
      refused = 0;

      for (int offset = 1; offset <= latency + 6; offset++) begin
        case (node)
          NODE_TOP: written = 32'((offset * 37 + 5) % 1024);
          NODE_FLOW_TABLE: written = {16'(offset), 16'hC0DE};
          NODE_SENSOR: written = 32'd0;
          default: written = 32'(offset % 64 + 1);
        endcase
        if (node != NODE_SENSOR && written == value) written = written ^ 32'd2;

        first = ring_word(KIND_READ, node, address, 32'($urandom));
        first_answer = {node == NODE_SENSOR ? KIND_ERROR : KIND_RESPONSE, node, address, value};
        second = ring_word(node == NODE_SENSOR ? KIND_READ : KIND_WRITE, node, address, written);
        second_answer = {node == NODE_SENSOR ? KIND_ERROR : KIND_RESPONSE, node, address,
                         node == NODE_SENSOR ? ERROR_NO_REGISTER : written};
        busy_answer = {KIND_ERROR, node, address, ERROR_BUSY};
        u_ring_host.send_pair(first, second, offset, 80, seen);

        first_found = 1'b0;
        second_found = 1'b0;
        foreach (seen[word]) begin
          if (!first_found && seen[word] == first_answer) begin
            first_found = 1'b1;
          end else if (!second_found && seen[word] == second_answer) begin
            second_found = 1'b1;
            performed++;
            if (node != NODE_SENSOR) value = written;
          end else if (!second_found && seen[word] == busy_answer) begin
            second_found = 1'b1;
            refused++;
          end else begin
            check_failed($sformatf("ring_gap: node %0d offset %0d: unexpected word %s", node, offset,
                                   ring_text(seen[word])));
          end
        end
        if (!first_found || !second_found || seen.size() != 2) begin
          check_failed($sformatf("ring_gap: node %0d offset %0d: %0d words back, read answered %0d, write answered %0d",
                                 node, offset, seen.size(), first_found, second_found));
        end

        u_ring_host.access(ring_word(KIND_READ, node, address, 32'($urandom)), answer, ok);
        data = answer[31:0];
        if (!ok) begin
          check_failed($sformatf("ring_gap: node %0d no longer answers after a write %0d ring cycles behind a read",
                                 node, offset));
          break;
        end
        if (answer[47:32] != first_answer[47:32] || data != value) begin
          check_failed($sformatf("ring_gap: node %0d offset %0d: register reads 0x%08h, expected 0x%08h", node,
                                 offset, data, value));
          value = data;
        end
      end
      $display("ring_gap: node %0d latency %0d ring cycles, %0d writes performed, %0d refused as busy", node,
               latency, performed, refused);
    end
  endtask

  // RUN: SENSOR
  task automatic run_sensor();
    logic [31:0] data;
    logic [31:0] again;
    bit ok;
    int polls;
    int selects [3] = '{0, 1, 0};

    power_up();
    map_spread(2, 12'h100);
    u_event_source.gap_percent = 50;
    u_cores.delay_max = 4;
    traffic_on = 1'b1;

    foreach (selects[index]) begin
      u_ring_host.write(NODE_SENSOR, 11'h000, 32'(selects[index]), "sensor start");
      polls = 0;
      do begin
        u_ring_host.read(NODE_SENSOR, 11'h000, data, ok);
        polls++;
      end while (ok && !data[16] && polls < 40);
      if (!data[16]) check_failed($sformatf("sensor DONE not set after %0d polls", polls));
      if (polls == 1) check_failed("sensor DONE already set at the first read after a start");
      if (data[12] != 1'(selects[index])) begin
        check_failed($sformatf("sensor SEL reads %0d after a start with SEL %0d", data[12], selects[index]));
      end
      repeat (2) begin
        u_ring_host.read(NODE_SENSOR, 11'h000, again, ok);
        if (ok && again != data) check_failed($sformatf("sensor reading changed from 0x%08h to 0x%08h", data, again));
      end
      $display("sensor: SEL %0d VALUE 0x%03h after %0d polls", selects[index], data[11:0], polls);
    end

    u_ring_host.expect_error(KIND_READ, NODE_SENSOR, 11'h001, 32'd0, ERROR_NO_REGISTER, "sensor address 1");
    traffic_on = 1'b0;
    wait_drained(500, "sensor");
    check_counters();
  endtask

  // With every slice waiting, four grants in a row must cover the four slices. The first four grants are not
  // judged, because the egress may have chosen them into its output stages before every slice was waiting.
  function automatic void check_rotation(int grants [$], string what);
    bit seen [4];

    if (grants.size() < 12) begin
      check_failed($sformatf("bench fault: only %0d %s grants with all four slices waiting", grants.size(), what));
      return;
    end
    for (int first = 4; first + 4 <= grants.size(); first++) begin
      seen = '{default: 1'b0};
      for (int index = first; index < first + 4; index++) seen[grants[index]] = 1'b1;
      if (!(seen[0] && seen[1] && seen[2] && seen[3])) begin
        check_failed($sformatf("%s grants %0d to %0d went to slices %0d %0d %0d %0d with all four slices waiting", what,
                               first, first + 3, grants[first], grants[first + 1], grants[first + 2],
                               grants[first + 3]));
        return;
      end
    end
    $display("credit_limit: %0d %s grants rotated over the four slices", grants.size(), what);
  endfunction

  // RUN: CREDIT LIMITS OF THE DISPATCH AND COMPLETION LINKS
  task automatic run_credit_limit();
    int base;
    int zero_streak;
    int longest_zero;
    logic [11:0] north_flows [$];

    power_up();
    map_spread(4, 12'h100);
    traffic_balanced = 1'b1;

    // The cores keep every entry, so dispatch stops at sixteen
    u_cores.free_enable = 1'b0;
    base = u_scoreboard.dispatch_transfers;
    for (int index = 0; index < 44; index++) void'(u_event_source.push(next_traffic_flow()));
    core_cycles(200);
    if (u_scoreboard.dispatch_transfers - base != DSP_CREDITS) begin
      check_failed($sformatf("%0d dispatches with the cores holding every entry, expected %0d",
                             u_scoreboard.dispatch_transfers - base, DSP_CREDITS));
    end
    u_cores.free_entries(1);
    core_cycles(60);
    if (u_scoreboard.dispatch_transfers - base != DSP_CREDITS + 1) begin
      check_failed($sformatf("%0d dispatches after one credit, expected %0d", u_scoreboard.dispatch_transfers - base,
                             DSP_CREDITS + 1));
    end
    u_cores.free_entries(5);
    core_cycles(60);
    if (u_scoreboard.dispatch_transfers - base != DSP_CREDITS + 6) begin
      check_failed($sformatf("%0d dispatches after six credits, expected %0d", u_scoreboard.dispatch_transfers - base,
                             DSP_CREDITS + 6));
    end

    // One credit at a time, the dispatch arbiter takes the slices in turn
    u_scoreboard.start_grant_log();
    repeat (16) begin
      u_cores.free_entries(1);
      core_cycles(24);
    end
    check_rotation(u_scoreboard.dispatch_grants, "dispatch");
    u_cores.free_enable = 1'b1;
    wait_drained(500, "dispatch credits");

    // One release at a time, the release arbiter takes the slices in turn
    u_release_receiver.ready_percent = 0;
    for (int index = 0; index < 40; index++) void'(u_event_source.push(next_traffic_flow()));
    core_cycles(300);
    u_scoreboard.start_grant_log();
    repeat (24) begin
      u_release_receiver.pulse();
      core_cycles(10);
    end
    check_rotation(u_scoreboard.release_grants, "release");
    u_release_receiver.ready_percent = 100;
    wait_drained(500, "release rotation");

    // With the cores full, one slice's dispatch buffer fills and its admissions wait for room
    u_cores.free_enable = 1'b0;
    foreach (spread_queues[index]) begin
      if (spread_queues[index][9:8] == 2'd2) push_events(traffic_flows[index], 2 * DSP_CREDITS);
    end
    core_cycles(300);
    if (u_cores.entries_held() != DSP_CREDITS) begin
      check_failed($sformatf("full dispatch path: the cores hold %0d entries, expected %0d", u_cores.entries_held(),
                             DSP_CREDITS));
    end
    u_cores.free_enable = 1'b1;
    wait_drained(800, "full dispatch buffer");

    // Releases held at the port back up the completions until the sender runs out of credit
    foreach (spread_queues[index]) begin
      if (spread_queues[index][9:8] == 2'd1) north_flows.push_back(traffic_flows[index]);
    end
    u_release_receiver.ready_percent = 0;
    for (int index = 0; index < 80; index++) push_events(north_flows[index % north_flows.size()], 1);
    zero_streak = 0;
    longest_zero = 0;
    for (int cycle = 0; cycle < 400; cycle++) begin
      core_cycles(1);
      zero_streak = (u_completion_sender.credits == 0 && !u_completion_sender.idle()) ? zero_streak + 1 : 0;
      if (zero_streak > longest_zero) longest_zero = zero_streak;
    end
    if (longest_zero < 100) begin
      check_failed($sformatf("completion sender never ran out of credit with releases held (longest %0d cycles)",
                             longest_zero));
    end
    $display("credit_limit: completion sender without credit for %0d cycles while releases were held", longest_zero);
    u_release_receiver.ready_percent = 100;
    wait_drained(1000, "completion credits");
    check_counters();
  endtask

  // END OF RUN
  task automatic finish_run();
    if (u_completion_sender.credits != CMP_CREDITS) begin
      check_failed($sformatf("completion sender holds %0d credits at the end, expected %0d",
                             u_completion_sender.credits, CMP_CREDITS));
    end
    if (u_cores.entries_held() != 0) check_failed("the cores still hold dispatch entries at the end");
    u_scoreboard.check_idle();
    $display("%s: %0d events, %0d dispatches, %0d completions, %0d releases, %0d ring accesses", test_name,
             u_scoreboard.admit_transfers, u_scoreboard.dispatch_transfers, u_scoreboard.complete_transfers,
             u_scoreboard.release_transfers, u_ring_host.transactions);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s, %0d failed checks", test_name, error_count);
    end
    $finish;
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.25;

    fork
      forever #(core_period_ns / 2) core_clk = ~core_clk;
      begin
        #(RING_PHASE_NS);
        forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
      end
      begin
        #((test_name == "config" || test_name == "ring_gap" ? 5 : 1) * WATCHDOG_CYCLES * core_period_ns);
        check_failed("watchdog: the run did not finish");
        $display("BENCH FAIL: %s watchdog", test_name);
        $finish;
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "out_of_order": run_out_of_order();
      "same_queue": run_same_queue();
      "hot_queue": run_hot_queue();
      "stray_completion": run_stray_completion();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "ring_core_reset": run_ring_core_reset();
      "config": begin
        run_config();
        run_ring_gap();
      end
      "sensor": run_sensor();
      "ring_gap": run_ring_gap();
      "credit_limit": run_credit_limit();
      default: check_failed($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
