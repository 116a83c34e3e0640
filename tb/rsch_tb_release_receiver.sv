`timescale 1ns/1ps
module rsch_tb_release_receiver
  import rsch_tb_pkg::*;
(
  input  logic core_clk,
  output logic rel_ready
);

  int ready_percent = 100;

  initial rel_ready = 1'b0;

  always @(posedge core_clk) begin
    logic ready_next;

    ready_next = int'($urandom_range(99)) < ready_percent;
    #(core_period_ns / 4);
    rel_ready = ready_next;
  end

endmodule
