`timescale 1ns/1ps
module rsch_tb_scoreboard
  import rsch_tb_pkg::*;
(
  input logic core_clk,
  input logic core_rst_n,
  input logic ring_clk,
  input logic ring_rst_n,
  input logic evt_valid,
  input logic evt_ready,
  input logic [63:0] evt_data,
  input logic cmp_valid,
  input logic [47:0] cmp_data,
  input logic cmp_credit,
  input logic dsp_valid,
  input logic [79:0] dsp_data,
  input logic rel_valid,
  input logic rel_ready,
  input logic [63:0] rel_data,
  input logic ring_in_valid,
  input logic [47:0] ring_in_data,
  input logic ring_out_valid,
  input logic [47:0] ring_out_data
);

  // CORE DOMAIN STATE
  bit core_in_reset;
  int core_reset_edges;
  int cycles_since_release;
  int epoch;                              // one more for every core reset
  int edge_count;

  // REFERENCE STATE
  logic [15:0] flow_table [FLOWS];
  logic [9:0] default_queue;
  int flow_misses;
  int dropped_expected [4];

  logic [63:0] pending [QUEUES][$];       // accepted, not yet dispatched, in arrival order
  int accepted_count [QUEUES];
  int dispatched_count [QUEUES];
  int released_count [QUEUES];
  int head_count [QUEUES];                // slice head after the completions sent so far
  logic [63:0] window [QUEUES];
  logic [12:0] expected_release [QUEUES][$];  // {first sequence, count}
  int limit [QUEUES];
  int limit_bound [QUEUES];               // highest limit an outstanding event may have been sequenced under
  int stray_guard [QUEUES];               // no event of the queue may be accepted before this edge
  int queue_of_descriptor [logic [63:0]];
  int events_in_flight;
  int dispatches_waiting [4];             // per slice
  int releases_waiting [4];

  // TRANSFER COUNTS
  int admit_transfers;
  int dispatch_transfers;
  int complete_transfers;
  int release_transfers;
  int last_complete_edge;
  int last_release_edge;
  int release_runs_longer_than_one;
  int longest_run;
  int first_ready_edge;
  int first_admit_edge;

  // ARBITRATION LOG (slices granted while all four were waiting)
  int dispatch_grants [$];
  int release_grants [$];
  bit dispatch_log_open;
  bit release_log_open;

  // RING SNOOP
  bit ring_in_reset;
  int ring_reset_edges;
  bit ring_request_open;
  logic [47:0] ring_request;
  int ring_request_epoch;

  // RESET OF THE REFERENCE
  function automatic void clear_reference();
    foreach (flow_table[flow]) flow_table[flow] = '0;
    default_queue = '0;
    flow_misses = 0;
    foreach (dropped_expected[slice]) dropped_expected[slice] = 0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      pending[queue].delete();
      expected_release[queue].delete();
      accepted_count[queue] = 0;
      dispatched_count[queue] = 0;
      released_count[queue] = 0;
      head_count[queue] = 0;
      window[queue] = '0;
      limit[queue] = WINDOW;
      limit_bound[queue] = WINDOW;
      stray_guard[queue] = 0;
    end
    queue_of_descriptor.delete();
    events_in_flight = 0;
    foreach (dispatches_waiting[slice]) begin
      dispatches_waiting[slice] = 0;
      releases_waiting[slice] = 0;
    end
    dispatch_log_open = 1'b0;
    release_log_open = 1'b0;
    first_ready_edge = -1;
    first_admit_edge = -1;
  endfunction

  // EVENT PORT
  function automatic void event_accepted(logic [63:0] descriptor);
    logic [15:0] entry;
    int queue;

    entry = flow_table[descriptor[11:0]];
    if (entry[15]) begin
      queue = int'(entry[9:0]);
    end else begin
      queue = int'(default_queue);
      flow_misses++;
    end

    if (edge_count < stray_guard[queue]) begin
      check_failed($sformatf("bench fault: event for queue 0x%03h accepted while a stray completion of it may be in flight",
                             queue));
    end
    if (queue_of_descriptor.exists(descriptor)) begin
      check_failed($sformatf("bench fault: descriptor 0x%016h offered twice", descriptor));
    end

    pending[queue].push_back(descriptor);
    queue_of_descriptor[descriptor] = queue;
    dispatches_waiting[queue >> 8]++;
    accepted_count[queue]++;
    events_in_flight++;
    admit_transfers++;
    if (first_admit_edge < 0) first_admit_edge = edge_count;
  endfunction

  // DISPATCH PORT
  function automatic void dispatch_seen(logic [79:0] word);
    logic [63:0] descriptor;
    int queue;
    logic [5:0] sequence_number;
    int expected_queue;

    descriptor = word[79:16];
    queue = int'(word[15:6]);
    sequence_number = word[5:0];
    dispatch_transfers++;

    if (!queue_of_descriptor.exists(descriptor)) begin
      check_failed($sformatf("dsp_data: descriptor 0x%016h (queue 0x%03h sequence %0d) was never accepted or was dispatched before",
                             descriptor, queue, sequence_number));
      return;
    end
    expected_queue = queue_of_descriptor[descriptor];
    log_grant(dispatch_grants, dispatch_log_open, dispatches_waiting, expected_queue >> 8);
    dispatches_waiting[expected_queue >> 8]--;
    if (expected_queue != queue) begin
      check_failed($sformatf("dsp_data: descriptor 0x%016h dispatched to queue 0x%03h, expected queue 0x%03h",
                             descriptor, queue, expected_queue));
      queue = expected_queue;
    end
    if (pending[queue][0] != descriptor) begin
      check_failed($sformatf("dsp_data: queue 0x%03h dispatched descriptor 0x%016h out of order, expected 0x%016h first",
                             queue, descriptor, pending[queue][0]));
      foreach (pending[queue][index]) begin
        if (pending[queue][index] == descriptor) begin
          pending[queue].delete(index);
          break;
        end
      end
    end else begin
      void'(pending[queue].pop_front());
    end
    queue_of_descriptor.delete(descriptor);

    if (sequence_number != 6'(dispatched_count[queue])) begin
      check_failed($sformatf("dsp_data: queue 0x%03h descriptor 0x%016h has sequence %0d, expected %0d",
                             queue, descriptor, sequence_number, 6'(dispatched_count[queue])));
    end
    dispatched_count[queue]++;

    if (dispatched_count[queue] - released_count[queue] > limit_bound[queue]) begin
      check_failed($sformatf("dsp_data: queue 0x%03h has %0d events dispatched and not released, limit %0d",
                             queue, dispatched_count[queue] - released_count[queue], limit_bound[queue]));
    end
  endfunction

  // COMPLETION PORT
  function automatic void completion_seen(logic [47:0] word);
    int queue;
    logic [5:0] sequence_number;
    int head;
    int offset;
    int run;

    queue = int'(word[20:11]);
    sequence_number = word[10:5];
    head = head_count[queue];
    offset = int'(6'(sequence_number - 6'(head)));
    complete_transfers++;

    if (window[queue][sequence_number]) begin
      dropped_expected[queue >> 8]++;
      return;
    end
    if (offset >= accepted_count[queue] - head) begin
      dropped_expected[queue >> 8]++;
      stray_guard[queue] = edge_count + 64;
      return;
    end
    if (offset >= dispatched_count[queue] - head) begin
      check_failed($sformatf("bench fault: completion queue 0x%03h sequence %0d sent before its event was dispatched",
                             queue, sequence_number));
      return;
    end

    window[queue][sequence_number] = 1'b1;
    run = 0;
    while (run < WINDOW && window[queue][6'(head + run)]) begin
      window[queue][6'(head + run)] = 1'b0;
      run++;
    end
    if (run > 0) begin
      releases_waiting[queue >> 8]++;
      expected_release[queue].push_back({6'(head), 7'(run)});
      head_count[queue] = head + run;
    end
  endfunction

  // RELEASE PORT
  function automatic void release_seen(logic [63:0] word);
    int queue;
    logic [5:0] first;
    int count;
    logic [12:0] expected;

    queue = int'(word[22:13]);
    first = word[12:7];
    count = int'(word[6:0]);
    release_transfers++;

    if (word[63:23] != '0) begin
      check_failed($sformatf("rel_data 0x%016h: bits [63:23] not zero", word));
    end
    if (count < 1 || count > WINDOW) begin
      check_failed($sformatf("rel_data: queue 0x%03h count %0d outside 1..64", queue, count));
    end
    if (expected_release[queue].size() == 0) begin
      check_failed($sformatf("rel_data: queue 0x%03h first %0d count %0d released without completions for it",
                             queue, first, count));
      return;
    end

    log_grant(release_grants, release_log_open, releases_waiting, queue >> 8);
    releases_waiting[queue >> 8]--;
    expected = expected_release[queue].pop_front();
    if (expected != {first, 7'(count)}) begin
      check_failed($sformatf("rel_data: queue 0x%03h released first %0d count %0d, expected first %0d count %0d",
                             queue, first, count, expected[12:7], expected[6:0]));
    end
    count = int'(expected[6:0]);
    released_count[queue] += count;
    events_in_flight -= count;
    if (count > 1) release_runs_longer_than_one++;
    if (count > longest_run) longest_run = count;
    if (accepted_count[queue] == released_count[queue]) limit_bound[queue] = limit[queue];
  endfunction

  // ARBITRATION LOG
  function automatic void start_grant_log();
    dispatch_grants.delete();
    release_grants.delete();
    dispatch_log_open = 1'b1;
    release_log_open = 1'b1;
  endfunction

  // The log closes at the first grant made while some slice had nothing waiting.
  function automatic void log_grant(ref int grants [$], ref bit open, ref int waiting [4], input int slice);
    if (!open) return;
    foreach (waiting[index]) begin
      if (waiting[index] == 0) begin
        open = 1'b0;
        return;
      end
    end
    grants.push_back(slice);
  endfunction

  // CORE CLOCK MONITOR
  initial begin
    core_in_reset = 1'b0;
    clear_reference();
    epoch = 0;
  end

  always @(posedge core_clk) begin
    edge_count++;
    if (!core_rst_n) begin
      if (!core_in_reset) begin
        clear_reference();
        epoch++;
        core_reset_edges = 0;
      end
      core_in_reset = 1'b1;
      core_reset_edges++;
      if (core_reset_edges > RESET_SETTLE) begin
        if (evt_ready) check_failed("evt_ready high during core reset");
        if (cmp_credit) check_failed("cmp_credit pulse during core reset");
        if (dsp_valid) check_failed("dsp_valid high during core reset");
        if (rel_valid) check_failed("rel_valid high during core reset");
      end

      // evt_ready and rel_valid are gated by the synchronizer, which clears with the port, and the registered
      // link outputs are cleared at the first edge.
      if (evt_ready) check_failed($sformatf("evt_ready high at edge %0d of a core reset", core_reset_edges));
      if (rel_valid) check_failed($sformatf("rel_valid high at edge %0d of a core reset", core_reset_edges));
      if (core_reset_edges > 1 && dsp_valid) begin
        check_failed($sformatf("dsp_valid high at edge %0d of a core reset", core_reset_edges));
      end
      if (core_reset_edges > 1 && cmp_credit) begin
        check_failed($sformatf("cmp_credit pulse at edge %0d of a core reset", core_reset_edges));
      end
    end else begin
      if (core_in_reset) cycles_since_release = 0;
      core_in_reset = 1'b0;
      cycles_since_release++;

      if (evt_ready && cycles_since_release <= INIT_CYCLES) begin
        check_failed($sformatf("evt_ready high %0d cycles after core reset, before the flow table can be initialized",
                               cycles_since_release));
      end
      if (cmp_credit && cycles_since_release <= SLICE_INIT_CYCLES) begin
        check_failed($sformatf("cmp_credit pulse %0d cycles after core reset, before the slices can be initialized",
                               cycles_since_release));
      end
      if (evt_ready && first_ready_edge < 0) first_ready_edge = edge_count;
      if (dsp_valid) dispatch_seen(dsp_data);
      if (cmp_valid) begin
        completion_seen(cmp_data);
        last_complete_edge = edge_count;
      end
      if (rel_valid && rel_ready) begin
        release_seen(rel_data);
        last_release_edge = edge_count;
      end
      if (evt_valid && evt_ready) event_accepted(evt_data);
    end
  end

  // CONFIGURATION SNOOP
  function automatic void apply_write(logic [47:0] request);
    logic [2:0] node;
    logic [10:0] address;
    logic [31:0] data;
    int queue;

    node = request[45:43];
    address = request[42:32];
    data = request[31:0];
    if (node == NODE_TOP && address == TOP_DEFAULT_QUEUE) begin
      default_queue = data[9:0];
    end else if (node == NODE_FLOW_TABLE) begin
      flow_table[{address, 1'b0}] = data[15:0];
      flow_table[{address, 1'b1}] = data[31:16];
    end else if (node >= NODE_SLICE0 && node < NODE_SENSOR && address[10:8] == 3'(SLICE_LIMIT)) begin
      queue = int'({2'(node - NODE_SLICE0), address[7:0]});
      set_limit(queue, int'(data[6:0]));
    end
  endfunction

  // A raised limit can act before its answer leaves the ring, so the bound follows it from the request on.
  function automatic void limit_write_seen(logic [47:0] request);
    int queue;
    int value;

    if (request[47:46] != KIND_WRITE || request[45:43] < NODE_SLICE0 || request[45:43] >= NODE_SENSOR) return;
    if (request[42:40] != 3'(SLICE_LIMIT)) return;
    queue = int'({2'(request[45:43] - NODE_SLICE0), request[39:32]});
    value = int'(request[6:0]);
    if (value >= 1 && value <= WINDOW && value > limit_bound[queue]) limit_bound[queue] = value;
  endfunction

  function automatic void set_limit(int queue, int value);
    limit[queue] = value;
    if (value > limit_bound[queue] || accepted_count[queue] == released_count[queue]) limit_bound[queue] = value;
  endfunction

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (!ring_in_reset) ring_reset_edges = 0;
      ring_in_reset = 1'b1;
      ring_reset_edges++;
      ring_request_open = 1'b0;
      if (ring_reset_edges > RESET_SETTLE && ring_out_valid) check_failed("ring_out_valid high during ring reset");
      if (ring_reset_edges > 1 && ring_out_valid) begin
        check_failed($sformatf("ring_out_valid high at edge %0d of a ring reset", ring_reset_edges));
      end
    end else begin
      ring_in_reset = 1'b0;
      if (ring_out_valid && ring_request_open) begin
        if (ring_out_data[47:46] == KIND_RESPONSE && ring_request[47:46] == KIND_WRITE
            && ring_out_data[45:32] == ring_request[45:32] && ring_request_epoch == epoch && !core_in_reset) begin
          apply_write(ring_request);
        end
        ring_request_open = 1'b0;
      end
      if (ring_in_valid) begin
        ring_request = ring_in_data;
        ring_request_open = 1'b1;
        ring_request_epoch = epoch;
        limit_write_seen(ring_in_data);
      end
    end
  end

  // END OF RUN
  function automatic void check_idle();
    int reported;

    reported = 0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (reported >= 8) break;
      if (pending[queue].size() != 0) begin
        check_failed($sformatf("queue 0x%03h: %0d accepted events never dispatched", queue, pending[queue].size()));
        reported++;
      end
      if (dispatched_count[queue] != released_count[queue]) begin
        check_failed($sformatf("queue 0x%03h: %0d events dispatched, %0d released", queue, dispatched_count[queue],
                               released_count[queue]));
        reported++;
      end
      if (expected_release[queue].size() != 0) begin
        check_failed($sformatf("queue 0x%03h: release of first %0d count %0d never seen", queue,
                               expected_release[queue][0][12:7], expected_release[queue][0][6:0]));
        reported++;
      end
      if (window[queue] != '0) begin
        check_failed($sformatf("queue 0x%03h: completed events 0x%016h never released", queue, window[queue]));
        reported++;
      end
    end
  endfunction

endmodule
