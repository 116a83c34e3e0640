`timescale 1ns/1ps
module rsch_tb_cores
  import rsch_tb_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic dsp_valid,
  input  logic [79:0] dsp_data,
  output logic dsp_credit,
  output logic completion_valid,
  output logic [20:0] completion_fields
);

  typedef struct {
    logic [9:0] queue;
    logic [5:0] sequence_number;
    int due;
  } work_t;

  // SETTINGS
  bit free_enable = 1'b1;                 // free entries when their hold time is over
  int free_allowance;                     // entries that may be freed while free_enable is low
  int hold_min = 0;                       // cycles an entry stays in the core-side buffer
  int hold_max = 0;
  int delay_min = 0;                      // cycles from freeing an entry to its completion
  int delay_max = 0;
  bit shuffle = 1'b0;                     // complete groups of a queue's events in random order
  int group_max = 6;
  int group_wait = 40;
  bit hold_queue [QUEUES];                // completions kept until the test sends them
  int queue_delay [QUEUES];               // extra completion delay for one queue

  // STATE
  logic [79:0] inbox [$];
  int inbox_due [$];
  work_t timeline [QUEUES][$];
  int busy_queues [$];
  work_t pool [QUEUES][$];
  int pool_target [QUEUES];
  int pool_start [QUEUES];
  int pool_queues [$];
  logic [5:0] held [QUEUES][$];
  int cycle;

  function automatic int random_between(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic void clear_all();
    inbox.delete();
    inbox_due.delete();
    for (int queue = 0; queue < QUEUES; queue++) begin
      timeline[queue].delete();
      pool[queue].delete();
      held[queue].delete();
    end
    busy_queues.delete();
    pool_queues.delete();
  endfunction

  function automatic void schedule(logic [9:0] queue, logic [5:0] sequence_number, int delay);
    work_t work;
    int last;

    work.queue = queue;
    work.sequence_number = sequence_number;
    work.due = cycle + delay + queue_delay[queue];
    if (timeline[queue].size() != 0) begin
      last = timeline[queue][$].due;
      if (work.due < last) work.due = last;
    end else begin
      busy_queues.push_back(int'(queue));
    end
    timeline[queue].push_back(work);
  endfunction

  function automatic void flush_pool(int queue);
    work_t work;
    int pick;

    while (pool[queue].size() != 0) begin
      pick = int'($urandom_range(pool[queue].size() - 1));
      work = pool[queue][pick];
      pool[queue].delete(pick);
      schedule(work.queue, work.sequence_number, random_between(delay_min, delay_max));
    end
  endfunction

  function automatic void entry_freed(logic [79:0] entry);
    logic [9:0] queue;
    work_t work;

    queue = entry[15:6];
    if (hold_queue[queue]) begin
      held[queue].push_back(entry[5:0]);
    end else if (shuffle) begin
      work.queue = queue;
      work.sequence_number = entry[5:0];
      if (pool[queue].size() == 0) begin
        pool_target[queue] = random_between(1, group_max);
        pool_start[queue] = cycle;
        pool_queues.push_back(int'(queue));
      end
      pool[queue].push_back(work);
      if (pool[queue].size() >= pool_target[queue]) flush_pool(int'(queue));
    end else begin
      schedule(queue, entry[5:0], random_between(delay_min, delay_max));
    end
  endfunction

  // CONTROL FROM THE TEST
  function automatic int held_count(logic [9:0] queue);
    return held[queue].size();
  endfunction

  function automatic void complete_held(logic [9:0] queue, int position);
    schedule(queue, held[queue][position], 0);
    held[queue].delete(position);
  endfunction

  function automatic bit complete_sequence(logic [9:0] queue, logic [5:0] sequence_number);
    foreach (held[queue][position]) begin
      if (held[queue][position] == sequence_number) begin
        complete_held(queue, position);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void complete_all_held(logic [9:0] queue);
    while (held[queue].size() != 0) complete_held(queue, 0);
  endfunction

  function automatic void free_entries(int count);
    free_allowance += count;
  endfunction

  function automatic int entries_held();
    return inbox.size();
  endfunction

  function automatic bit idle();
    if (inbox.size() != 0 || busy_queues.size() != 0 || pool_queues.size() != 0) return 1'b0;
    return 1'b1;
  endfunction

  // LINK
  initial begin
    dsp_credit = 1'b0;
    completion_valid = 1'b0;
    completion_fields = '0;
  end

  always @(posedge core_clk) begin
    logic credit_next;
    logic valid_next;
    logic [20:0] fields_next;
    int pick;
    int best_due;

    cycle++;
    credit_next = 1'b0;
    valid_next = 1'b0;
    fields_next = 21'($urandom);

    if (!core_rst_n) begin
      clear_all();
      free_allowance = 0;
    end else begin
      if (dsp_valid) begin
        if (inbox.size() >= DSP_CREDITS) begin
          check_failed($sformatf("dsp_valid (queue 0x%03h sequence %0d) while the cores hold all %0d entries",
                                 dsp_data[15:6], dsp_data[5:0], DSP_CREDITS));
        end else begin
          inbox.push_back(dsp_data);
          inbox_due.push_back(cycle + random_between(hold_min, hold_max));
        end
      end

      if (inbox.size() != 0 && inbox_due[0] <= cycle && (free_enable || free_allowance > 0)) begin
        if (!free_enable) free_allowance--;
        entry_freed(inbox.pop_front());
        void'(inbox_due.pop_front());
        credit_next = 1'b1;
      end

      foreach (pool_queues[index]) begin
        if (pool[pool_queues[index]].size() != 0 && cycle - pool_start[pool_queues[index]] >= group_wait) begin
          flush_pool(pool_queues[index]);
        end
      end
      for (int index = pool_queues.size() - 1; index >= 0; index--) begin
        if (pool[pool_queues[index]].size() == 0) pool_queues.delete(index);
      end

      pick = -1;
      best_due = 0;
      foreach (busy_queues[index]) begin
        if (timeline[busy_queues[index]][0].due <= cycle && (pick < 0 || timeline[busy_queues[index]][0].due < best_due)) begin
          pick = index;
          best_due = timeline[busy_queues[index]][0].due;
        end
      end
      if (pick >= 0) begin
        work_t work;
        work = timeline[busy_queues[pick]].pop_front();
        valid_next = 1'b1;
        fields_next = completion_fields_of(work);
        if (timeline[busy_queues[pick]].size() == 0) busy_queues.delete(pick);
      end
    end

    #(core_period_ns / 4);
    dsp_credit = credit_next;
    completion_valid = valid_next;
    completion_fields = fields_next;
  end

  function automatic logic [20:0] completion_fields_of(work_t work);
    return {work.queue, work.sequence_number, 5'($urandom)};
  endfunction

endmodule
