`timescale 1ns/1ps
module rsch_tb_completion_sender
  import rsch_tb_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic cmp_credit,
  input  logic completion_valid,
  input  logic [20:0] completion_fields,
  output logic cmp_valid,
  output logic [47:0] cmp_data
);

  // SETTINGS
  bit enable = 1'b1;
  int gap_percent = 0;                    // chance of idling in a cycle that could send

  // STATE
  logic [20:0] outbox [$];
  int credits;
  int cycle;
  int first_credit_cycle;                 // since the last core reset
  int first_send_cycle;

  function automatic void push(logic [9:0] queue, logic [5:0] sequence_number);
    outbox.push_back({queue, sequence_number, 5'($urandom)});
  endfunction

  function automatic bit idle();
    return outbox.size() == 0;
  endfunction

  initial begin
    cmp_valid = 1'b0;
    cmp_data = '0;
  end

  always @(posedge core_clk) begin
    logic valid_next;
    logic [47:0] data_next;

    valid_next = 1'b0;
    data_next = {16'($urandom), 32'($urandom)};

    // The link partner restarts with no credit and discards what it had not sent.
    cycle++;
    if (!core_rst_n) begin
      credits = 0;
      outbox.delete();
      first_credit_cycle = -1;
      first_send_cycle = -1;
    end else begin
      if (cmp_credit) begin
        if (first_credit_cycle < 0) first_credit_cycle = cycle;
        credits++;
        if (credits > CMP_CREDITS) begin
          check_failed($sformatf("cmp_credit: the sender now holds %0d credits, more than the %0d buffer entries",
                                 credits, CMP_CREDITS));
        end
      end
      if (completion_valid) outbox.push_back(completion_fields);

      if (enable && credits > 0 && outbox.size() != 0 && int'($urandom_range(99)) >= gap_percent) begin
        valid_next = 1'b1;
        data_next = {27'($urandom), outbox.pop_front()};
        credits--;
        if (first_send_cycle < 0) first_send_cycle = cycle + 1;
      end
    end

    #(core_period_ns / 4);
    cmp_valid = valid_next;
    cmp_data = data_next;
  end

endmodule
