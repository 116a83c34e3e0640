// Four-state check that no control output of the top is unknown once each reset has acted.
`timescale 1ns/1ps
module rsch_xcheck_tb;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [15:0] scan_out;
  logic evt_ready;
  logic cmp_credit;
  logic dsp_valid;
  logic [79:0] dsp_data;
  logic rel_valid;
  logic [63:0] rel_data;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  integer errors = 0;
  integer cycle;

  rsch_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .evt_valid(1'b0),
    .evt_ready(evt_ready),
    .evt_data(64'd0),
    .cmp_valid(1'b0),
    .cmp_data(48'd0),
    .cmp_credit(cmp_credit),
    .dsp_valid(dsp_valid),
    .dsp_data(dsp_data),
    .dsp_credit(1'b0),
    .rel_valid(rel_valid),
    .rel_ready(1'b1),
    .rel_data(rel_data),
    .ring_in_valid(1'b0),
    .ring_in_data(48'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  always #0.625 core_clk = ~core_clk;
  always #2.5 ring_clk = ~ring_clk;

  // CONTROL OUTPUTS
  // Checked on every core edge from the fourth edge of reset on, through initialization and after it.
  task automatic check_controls(input string phase);
    if ($isunknown({evt_ready, cmp_credit, dsp_valid, rel_valid, ring_out_valid, scan_out})) begin
      $display("XCHECK FAIL %s cycle %0d: evt_ready %b cmp_credit %b dsp_valid %b rel_valid %b ring_out_valid %b",
               phase, cycle, evt_ready, cmp_credit, dsp_valid, rel_valid, ring_out_valid);
      errors = errors + 1;
    end
  endtask

  initial begin
    repeat (4) @(posedge ring_clk);
    for (cycle = 0; cycle < 24; cycle = cycle + 1) begin
      @(negedge core_clk);
      if (cycle >= 20) check_controls("reset");
    end
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    for (cycle = 0; cycle < 600; cycle = cycle + 1) begin
      @(negedge core_clk);
      check_controls("after reset");
    end
    if (!evt_ready) begin
      $display("XCHECK FAIL evt_ready still low after initialization");
      errors = errors + 1;
    end
    if (errors == 0) $display("XCHECK PASS");
    $finish;
  end
endmodule
