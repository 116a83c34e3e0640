--- a/tb/rsch_tb.sv
+++ b/tb/rsch_tb.sv
@@ -132,10 +132,17 @@
   logic [11:0] traffic_flows [$];
   logic [9:0] spread_queues [$];
   int traffic_slice;
+  int miss_period;                        // every so many flows of the traffic is one of miss_flows, 0 for none
+  logic [11:0] miss_flows [$];
+  int miss_picks;
 
   function automatic logic [11:0] next_traffic_flow();
     logic [11:0] candidates [$];
 
+    if (miss_period != 0) begin
+      miss_picks++;
+      if (miss_picks % miss_period == 0) return miss_flows[(miss_picks / miss_period) % miss_flows.size()];
+    end
     if (!traffic_balanced) return traffic_flows[$urandom_range(traffic_flows.size() - 1)];
     foreach (spread_queues[index]) begin
       if (spread_queues[index][9:8] == 2'(traffic_slice)) candidates.push_back(traffic_flows[index]);
@@ -358,6 +365,10 @@
     u_ring_host.write(slice_node(queue), slice_address(SLICE_LIMIT, queue[7:0]), 32'(value), "limit write");
   endtask
 
+  task automatic write_default_queue(logic [9:0] queue, bit drop, string what);
+    u_ring_host.write(NODE_TOP, TOP_DEFAULT_QUEUE, {21'd0, drop, queue}, what);
+  endtask
+
   task automatic expect_occupancy(logic [9:0] queue, int parked, int outstanding, string what);
     u_ring_host.expect_read(slice_node(queue), slice_address(SLICE_OCCUPANCY, queue[7:0]),
                             32'(parked << 8 | outstanding), what);
@@ -435,6 +446,70 @@
 
     wait_drained(2000, "workload");
     check_counters();
+    drop_miss_case();
+  endtask
+
+  // Misses dropped by drop_miss while the port takes one event a cycle, then the bit written under traffic, so
+  // that misses accepted before each answer may go either way, and cleared again.
+  task automatic drop_miss_case();
+    int window_start;
+    int window_cycles;
+    int admits;
+    int dispatches;
+    int dropped;
+    int flow_misses;
+    int cleared_base;
+
+    miss_flows = '{12'h300, 12'h301, 12'h302, 12'h303};
+    miss_period = 3;
+    traffic_on = 1'b1;
+    core_cycles(100);
+    write_default_queue(10'h0C5, 1'b1, "drop_miss set under traffic");
+    core_cycles(100);
+
+    window_start = u_scoreboard.edge_count;
+    admits = u_scoreboard.admit_transfers;
+    dispatches = u_scoreboard.dispatch_transfers;
+    dropped = u_scoreboard.misses_dropped;
+    flow_misses = u_scoreboard.flow_misses;
+    core_cycles(1000);
+    window_cycles = u_scoreboard.edge_count - window_start;
+    admits = u_scoreboard.admit_transfers - admits;
+    dispatches = u_scoreboard.dispatch_transfers - dispatches;
+    dropped = u_scoreboard.misses_dropped - dropped;
+    flow_misses = u_scoreboard.flow_misses - flow_misses;
+    $display("workload: drop_miss set, %0d events accepted in %0d cycles, %0d misses dropped, %0d hits dispatched",
+             admits, window_cycles, dropped, dispatches);
+    if (admits * 1000 / window_cycles < 998) begin
+      check_failed($sformatf("%0d events accepted in %0d cycles with misses dropped, expected one a cycle", admits,
+                             window_cycles));
+    end
+    if (dropped != flow_misses || dropped < admits / miss_period - 1) begin
+      check_failed($sformatf("%0d misses dropped of %0d misses in %0d events", dropped, flow_misses, admits));
+    end
+    if (dispatches < admits - dropped - 16 || dispatches > admits - dropped + 16) begin
+      check_failed($sformatf("%0d hits dispatched while %0d were accepted", dispatches, admits - dropped));
+    end
+
+    for (int index = 0; index < 6; index++) begin
+      write_default_queue(10'h0C5, 1'(index % 2), "drop_miss written under traffic");
+      core_cycles(60);
+    end
+    write_default_queue(10'h0C5, 1'b0, "drop_miss cleared under traffic");
+    cleared_base = u_scoreboard.dispatched_count[10'h0C5];
+    core_cycles(300);
+    traffic_on = 1'b0;
+    miss_period = 0;
+    wait_drained(2000, "drop_miss cleared");
+    u_ring_host.expect_read(NODE_TOP, TOP_DEFAULT_QUEUE, 32'h0000_00C5, "drop_miss cleared");
+    $display("workload: misses accepted while a drop_miss write was open: %0d dispatched, %0d dropped",
+             u_scoreboard.undecided_dispatched, u_scoreboard.undecided_dropped);
+    $display("workload: %0d misses dispatched to default queue 0x0C5 after drop_miss was cleared",
+             u_scoreboard.dispatched_count[10'h0C5] - cleared_base);
+    if (u_scoreboard.dispatched_count[10'h0C5] - cleared_base < 90) begin
+      check_failed("misses did not reach the default queue after drop_miss was cleared");
+    end
+    check_counters();
   endtask
 
   // RUN: UNCONTENDED RELEASE LATENCY
@@ -1218,8 +1293,18 @@
     u_cores.delay_max = 10;
     u_completion_sender.gap_percent = 10;
     u_release_receiver.ready_percent = 80;
+    miss_flows = '{12'h180, 12'h181};
+    miss_period = 5;
     traffic_on = 1'b1;
-    core_cycles(600);
+    core_cycles(300);
+
+    // drop_miss set in mid-traffic, and cleared by the reset
+    base = u_scoreboard.misses_dropped;
+    write_default_queue(10'h0C3, 1'b1, "drop_miss set in mid-traffic");
+    core_cycles(200);
+    if (u_scoreboard.misses_dropped - base < 10) begin
+      check_failed($sformatf("only %0d misses dropped in mid-traffic", u_scoreboard.misses_dropped - base));
+    end
 
     // Reset with the cores holding entries and completions in flight
     leftover_queue = spread_queues[0];
@@ -1268,6 +1353,9 @@
                              u_completion_sender.first_send_cycle, u_completion_sender.first_credit_cycle));
     end
     wait_drained(500, "after core reset");
+    $display("core_reset: %0d misses dropped before the reset, %0d events of default queue 0 dispatched after it",
+             u_scoreboard.misses_dropped, u_scoreboard.dispatched_count[0]);
+    if (u_scoreboard.dispatched_count[0] == 0) check_failed("no miss reached default queue 0 after the core reset");
 
     // The dispatch credit counter restarted at sixteen, with the cores emptied by the same reset
     u_cores.free_enable = 1'b0;
@@ -1373,6 +1461,8 @@
     logic [47:0] answer;
     logic [47:0] seen [$];
     logic [31:0] data;
+    logic [63:0] miss;
+    int release_edge;
     bit ok;
 
     power_up();
@@ -1465,8 +1555,49 @@
       u_ring_host.expect_read(witness_nodes[target], witness_addresses[target], witness_values[target],
                               "ring_reset final witness values");
     end
+
+    // drop_miss set in mid-traffic stays set through a ring reset alone. The miss offered last is accepted in
+    // the first core cycle after the reset ends, and the top registers are read in the first ring cycle.
+    miss_flows = '{12'h1C0, 12'h1C1};
+    miss_period = 3;
+    write_default_queue(10'h037, 1'b1, "drop_miss set in mid-traffic");
+    core_cycles(100);
+    ring_cycles(1);
+    #(0.9);
+    ring_rst_n = 1'b0;
+    ring_cycles(6);
+    traffic_on = 1'b0;
+    while (u_event_source.waiting() != 0) core_cycles(1);
+    core_cycles(2);
+    miss = u_event_source.push(12'h1C1);
+    @(posedge core_clk);
+    #(core_period_ns / 2);
+    ring_rst_n = 1'b1;
+    release_edge = u_scoreboard.edge_count;
+    @(posedge ring_clk);
+    @(posedge ring_clk);
+    @(posedge ring_clk);
+    u_ring_host.expect_read(NODE_TOP, TOP_DEFAULT_QUEUE, 32'h0000_0437, "drop_miss after a ring reset");
+    if (!u_scoreboard.dropped.exists(miss)) begin
+      check_failed("the miss offered at the end of a ring reset was not dropped");
+    end else if (u_scoreboard.dropped[miss] != release_edge + 1) begin
+      check_failed($sformatf("the miss offered at the end of a ring reset was taken %0d core edges after it",
+                             u_scoreboard.dropped[miss] - release_edge));
+    end
+    $display("ring_reset: %0d misses dropped with drop_miss set across the ring reset", u_scoreboard.misses_dropped);
+
+    // Cleared again, misses go to the default queue
+    traffic_on = 1'b1;
+    core_cycles(100);
+    write_default_queue(10'h037, 1'b0, "drop_miss cleared in mid-traffic");
+    core_cycles(200);
+    miss_period = 0;
     traffic_on = 1'b0;
     wait_drained(1000, "ring_reset traffic");
+    if (u_scoreboard.dispatched_count[10'h037] < 40) begin
+      check_failed($sformatf("%0d misses reached default queue 0x037 after drop_miss was cleared",
+                             u_scoreboard.dispatched_count[10'h037]));
+    end
     check_counters();
   endtask
 
@@ -1497,7 +1628,7 @@
       end else if (trial < 17) begin
         node = NODE_TOP;
         address = TOP_DEFAULT_QUEUE;
-        value = 32'h100 + 32'(trial);
+        value = 32'h500 + 32'(trial);
         reset_value = 32'd0;
         delay = 2.0 + 5.0 * (trial - 12);
       end else begin
@@ -1707,6 +1838,24 @@
     wait_drained(400, "new default queue");
     u_ring_host.expect_read(NODE_TOP, TOP_FLOW_MISS_COUNT, 32'd6, "flow_miss_count after six misses");
 
+    // drop_miss in bit 10, with bits [31:11] ignored and read as zero
+    u_ring_host.write(NODE_TOP, TOP_DEFAULT_QUEUE, 32'hFFFF_F8A1, "default_queue with bits [31:11] set");
+    u_ring_host.expect_read(NODE_TOP, TOP_DEFAULT_QUEUE, 32'h0000_00A1, "bits [31:11] ignored");
+    u_ring_host.write(NODE_TOP, TOP_DEFAULT_QUEUE, 32'h5555_5EA1, "drop_miss set with bits [31:11]");
+    u_ring_host.expect_read(NODE_TOP, TOP_DEFAULT_QUEUE, 32'h0000_06A1, "drop_miss read back");
+    push_events(12'h002, 3);
+    push_events(12'h000, 1);
+    push_events(12'h800, 1);
+    wait_drained(400, "misses dropped");
+    u_ring_host.expect_read(NODE_TOP, TOP_FLOW_MISS_COUNT, 32'd10, "flow_miss_count with misses dropped");
+    expect_sequence(10'h2A1, 2, 2, "default queue with misses dropped");
+    u_ring_host.write(NODE_TOP, TOP_DEFAULT_QUEUE, 32'h8000_02A1, "drop_miss cleared");
+    u_ring_host.expect_read(NODE_TOP, TOP_DEFAULT_QUEUE, 32'h0000_02A1, "drop_miss cleared");
+    push_events(12'h002, 2);
+    wait_drained(400, "misses after drop_miss was cleared");
+    u_ring_host.expect_read(NODE_TOP, TOP_FLOW_MISS_COUNT, 32'd12, "flow_miss_count after drop_miss was cleared");
+    expect_sequence(10'h2A1, 4, 4, "default queue after drop_miss was cleared");
+
     // Every slice node
     for (int slice = 0; slice < 4; slice++) begin
       u_ring_host.write(NODE_SLICE0 + 3'(slice), slice_address(SLICE_LIMIT, 8'hFF), 32'(7 + 19 * slice),
--- a/tb/rsch_tb_scoreboard.sv
+++ b/tb/rsch_tb_scoreboard.sv
@@ -33,6 +33,9 @@
   // REFERENCE STATE
   logic [15:0] flow_table [FLOWS];
   logic [9:0] default_queue;
+  bit drop_miss;
+  bit top_write_open;                     // a default_queue write seen on ring_in and not yet answered
+  logic [10:0] top_write_value;
   int flow_misses;
   int dropped_expected [4];
 
@@ -47,6 +50,8 @@
   int limit_bound [QUEUES];               // highest limit an outstanding event may have been sequenced under
   int stray_guard [QUEUES];               // no event of the queue may be accepted before this edge
   int queue_of_descriptor [logic [63:0]];
+  bit undecided [logic [63:0]];           // misses that a drop_miss write still open may or may not drop
+  int dropped [logic [63:0]];             // edge at which each dropped miss was accepted
   int events_in_flight;
   int dispatches_waiting [4];             // per slice
   int releases_waiting [4];
@@ -63,6 +68,11 @@
   int first_ready_edge;
   int first_admit_edge;
 
+  // DROPPED MISSES
+  int misses_dropped;
+  int undecided_dispatched;
+  int undecided_dropped;
+
   // ARBITRATION LOG (slices granted while all four were waiting)
   int dispatch_grants [$];
   int release_grants [$];
@@ -80,6 +90,8 @@
   function automatic void clear_reference();
     foreach (flow_table[flow]) flow_table[flow] = '0;
     default_queue = '0;
+    drop_miss = 1'b0;
+    top_write_open = 1'b0;
     flow_misses = 0;
     foreach (dropped_expected[slice]) dropped_expected[slice] = 0;
     for (int queue = 0; queue < QUEUES; queue++) begin
@@ -95,6 +107,8 @@
       stray_guard[queue] = 0;
     end
     queue_of_descriptor.delete();
+    undecided.delete();
+    dropped.delete();
     events_in_flight = 0;
     foreach (dispatches_waiting[slice]) begin
       dispatches_waiting[slice] = 0;
@@ -110,13 +124,37 @@
   function automatic void event_accepted(logic [63:0] descriptor);
     logic [15:0] entry;
     int queue;
+    bit drop;
+    bit open_choice;
 
     entry = flow_table[descriptor[11:0]];
+    drop = 1'b0;
+    open_choice = 1'b0;
     if (entry[15]) begin
       queue = int'(entry[9:0]);
     end else begin
       queue = int'(default_queue);
+      drop = drop_miss;
       flow_misses++;
+
+      // A miss accepted before the answer to a default_queue write may see the old or the new value.
+      if (top_write_open && top_write_value != {drop_miss, default_queue}) begin
+        if (top_write_value[10] != drop_miss) begin
+          open_choice = 1'b1;
+          if (drop_miss) queue = int'(top_write_value[9:0]);
+          drop = 1'b0;
+        end else if (!drop_miss) begin
+          check_failed("bench fault: a miss accepted while default_queue was being written to another queue");
+        end
+      end
+    end
+
+    admit_transfers++;
+    if (first_admit_edge < 0) first_admit_edge = edge_count;
+    if (drop) begin
+      dropped[descriptor] = edge_count;
+      misses_dropped++;
+      return;
     end
 
     if (edge_count < stray_guard[queue]) begin
@@ -130,10 +168,25 @@
     pending[queue].push_back(descriptor);
     queue_of_descriptor[descriptor] = queue;
     dispatches_waiting[queue >> 8]++;
+
+    // An undecided miss counts as accepted only once it is dispatched.
+    if (open_choice) begin
+      undecided[descriptor] = 1'b1;
+      return;
+    end
     accepted_count[queue]++;
     events_in_flight++;
-    admit_transfers++;
-    if (first_admit_edge < 0) first_admit_edge = edge_count;
+  endfunction
+
+  // An undecided miss at the head of its queue was dropped once a later event of that queue is dispatched.
+  function automatic void settle_dropped(int queue);
+    logic [63:0] descriptor;
+
+    descriptor = pending[queue].pop_front();
+    undecided.delete(descriptor);
+    queue_of_descriptor.delete(descriptor);
+    dispatches_waiting[queue >> 8]--;
+    undecided_dropped++;
   endfunction
 
   // DISPATCH PORT
@@ -148,12 +201,27 @@
     sequence_number = word[5:0];
     dispatch_transfers++;
 
+    if (dropped.exists(descriptor)) begin
+      check_failed($sformatf("dsp_data: descriptor 0x%016h missed its flow with drop_miss set, and was dispatched to queue 0x%03h sequence %0d",
+                             descriptor, queue, sequence_number));
+      return;
+    end
     if (!queue_of_descriptor.exists(descriptor)) begin
       check_failed($sformatf("dsp_data: descriptor 0x%016h (queue 0x%03h sequence %0d) was never accepted or was dispatched before",
                              descriptor, queue, sequence_number));
       return;
     end
     expected_queue = queue_of_descriptor[descriptor];
+    while (pending[expected_queue].size() != 0 && pending[expected_queue][0] != descriptor
+           && undecided.exists(pending[expected_queue][0])) begin
+      settle_dropped(expected_queue);
+    end
+    if (undecided.exists(descriptor)) begin
+      undecided.delete(descriptor);
+      accepted_count[expected_queue]++;
+      events_in_flight++;
+      undecided_dispatched++;
+    end
     log_grant(dispatch_grants, dispatch_log_open, dispatches_waiting, expected_queue >> 8);
     dispatches_waiting[expected_queue >> 8]--;
     if (expected_queue != queue) begin
@@ -361,6 +429,8 @@
     data = request[31:0];
     if (node == NODE_TOP && address == TOP_DEFAULT_QUEUE) begin
       default_queue = data[9:0];
+      drop_miss = data[10];
+      top_write_open = 1'b0;
     end else if (node == NODE_FLOW_TABLE) begin
       flow_table[{address, 1'b0}] = data[15:0];
       flow_table[{address, 1'b1}] = data[31:16];
@@ -382,6 +452,13 @@
     if (value >= 1 && value <= WINDOW && value > limit_bound[queue]) limit_bound[queue] = value;
   endfunction
 
+  // A default_queue write can act on the lookup from its request until its answer leaves the ring.
+  function automatic void top_write_seen(logic [47:0] request);
+    if (request[47:46] != KIND_WRITE || request[45:43] != NODE_TOP || request[42:32] != TOP_DEFAULT_QUEUE) return;
+    top_write_open = 1'b1;
+    top_write_value = request[10:0];
+  endfunction
+
   function automatic void set_limit(int queue, int value);
     limit[queue] = value;
     if (value > limit_bound[queue] || accepted_count[queue] == released_count[queue]) limit_bound[queue] = value;
@@ -405,12 +482,14 @@
           apply_write(ring_request);
         end
         ring_request_open = 1'b0;
+        top_write_open = 1'b0;
       end
       if (ring_in_valid) begin
         ring_request = ring_in_data;
         ring_request_open = 1'b1;
         ring_request_epoch = epoch;
         limit_write_seen(ring_in_data);
+        top_write_seen(ring_in_data);
       end
     end
   end
@@ -421,6 +500,12 @@
 
     reported = 0;
     for (int queue = 0; queue < QUEUES; queue++) begin
+      while (pending[queue].size() != 0 && undecided.exists(pending[queue][$])) begin
+        undecided.delete(pending[queue].pop_back());
+        undecided_dropped++;
+      end
+    end
+    for (int queue = 0; queue < QUEUES; queue++) begin
       if (reported >= 8) break;
       if (pending[queue].size() != 0) begin
         check_failed($sformatf("queue 0x%03h: %0d accepted events never dispatched", queue, pending[queue].size()));
