`timescale 1ns/1ps
module rsch_tb_release_receiver
  import rsch_tb_pkg::*;
(
  input  logic core_clk,
  output logic rel_ready
);

  int ready_percent = 100;
  int pulses;                             // single ready cycles still to give

  initial rel_ready = 1'b0;

  function automatic void pulse();
    pulses++;
  endfunction

  always @(posedge core_clk) begin
    logic ready_next;

    ready_next = int'($urandom_range(99)) < ready_percent;
    if (!ready_next && pulses > 0 && !rel_ready) begin
      ready_next = 1'b1;
      pulses--;
    end
    #(core_period_ns / 4);
    rel_ready = ready_next;
  end

endmodule
