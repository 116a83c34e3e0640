`timescale 1ns/1ps
module rsch_tb_event_source
  import rsch_tb_pkg::*;
(
  input  logic core_clk,
  input  logic evt_ready,
  output logic evt_valid,
  output logic [63:0] evt_data
);

  // SETTINGS
  bit enable = 1'b1;
  int gap_percent = 0;                    // chance of not offering in a cycle

  // STATE
  logic [63:0] backlog [$];
  int tag;

  function automatic logic [63:0] push(logic [11:0] flow);
    logic [63:0] descriptor;

    // The tag is spread by an odd multiplier, so it stays unique while every bit of it toggles from the first events.
    tag++;
    descriptor = {20'($urandom), 32'(tag) * 32'h9E37_79B1, flow};
    backlog.push_back(descriptor);
    return descriptor;
  endfunction

  function automatic int waiting();
    return backlog.size();
  endfunction

  initial begin
    evt_valid = 1'b0;
    evt_data = '0;
  end

  // An offer stays on the port until it is taken, reset or not.
  always @(posedge core_clk) begin
    logic valid_next;
    logic [63:0] data_next;

    if (evt_valid && evt_ready) begin
      void'(backlog.pop_front());
    end

    valid_next = 1'b0;
    data_next = {$urandom, $urandom};
    if (evt_valid && !evt_ready) begin
      valid_next = 1'b1;
      data_next = evt_data;
    end else if (enable && backlog.size() != 0 && int'($urandom_range(99)) >= gap_percent) begin
      valid_next = 1'b1;
      data_next = backlog[0];
    end

    #(core_period_ns / 4);
    evt_valid = valid_next;
    evt_data = data_next;
  end

endmodule
