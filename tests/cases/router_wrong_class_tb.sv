// Router R0 (ADMIT injected) given a COMPLETE flit at its injection port, which its link-class assertion must reject.
module router_wrong_class_tb;

  import rsch_pkg::*;

  logic clk = 1'b0;
  logic rst_sync_n = 1'b0;
  logic inject_valid = 1'b0;
  logic [79:0] inject_data = '0;

  always #1 clk = ~clk;

  rsch_router #(
    .POSITION(0),
    .INJECT_CLASS(CLASS_ADMIT),
    .X_IN_CLASS(CLASS_CREDIT),
    .Y_IN_CLASS(CLASS_COMPLETE),
    .Y_OUT_CLASS(CLASS_ADMIT)
  ) dut (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(1'b0),
    .inject_valid(inject_valid),
    .inject_data(inject_data),
    .inject_credit(),
    .x_in_valid(1'b0),
    .x_in_data('0),
    .x_in_credit(),
    .y_in_valid(1'b0),
    .y_in_data('0),
    .y_in_credit(),
    .x_out_valid(),
    .x_out_data(),
    .x_out_credit(1'b0),
    .y_out_valid(),
    .y_out_data(),
    .y_out_credit(1'b0),
    .slice_valid(),
    .slice_data(),
    .slice_credit(3'b0)
  );

  initial begin
    repeat (3) @(negedge clk);
    rst_sync_n = 1'b1;
    @(negedge clk);
    inject_valid = 1'b1;
    inject_data = {CLASS_COMPLETE, 2'd0, 76'd5};
    @(negedge clk);
    inject_valid = 1'b0;
    repeat (3) @(negedge clk);
    $display("ROUTER CLASS RUN END");
    $finish;
  end

endmodule
