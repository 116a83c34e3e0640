// Routers given flits that their links never carry, which the link-class and turn assertions must each reject.
module router_wrong_class_tb;

  import rsch_pkg::*;

  logic clk = 1'b0;
  logic rst_sync_n = 1'b0;

  // wrong class on each input of R0
  logic [2:0] class_valid = '0;
  logic [2:0][79:0] class_data = '0;

  // CREDIT for slice 3 injected at R1, and a CREDIT for slice 2 arriving at R0 from X
  logic inject_turn_valid = 1'b0;
  logic [79:0] inject_turn_data = '0;
  logic x_turn_valid = 1'b0;
  logic [79:0] x_turn_data = '0;

  always #1 clk = ~clk;

  rsch_router #(
    .POSITION(0),
    .INJECT_CLASS(CLASS_ADMIT),
    .X_IN_CLASS(CLASS_CREDIT),
    .Y_IN_CLASS(CLASS_COMPLETE),
    .Y_OUT_CLASS(CLASS_ADMIT)
  ) u_class (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(1'b0),
    .inject_valid(class_valid[0]),
    .inject_data(class_data[0]),
    .inject_credit(),
    .x_in_valid(class_valid[1]),
    .x_in_data(class_data[1]),
    .x_in_credit(),
    .y_in_valid(class_valid[2]),
    .y_in_data(class_data[2]),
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

  rsch_router #(
    .POSITION(1),
    .INJECT_CLASS(CLASS_CREDIT),
    .X_IN_CLASS(CLASS_ADMIT),
    .Y_IN_CLASS(CLASS_COMPLETE),
    .Y_OUT_CLASS(CLASS_ADMIT)
  ) u_inject_turn (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(1'b0),
    .inject_valid(inject_turn_valid),
    .inject_data(inject_turn_data),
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

  rsch_router #(
    .POSITION(0),
    .INJECT_CLASS(CLASS_ADMIT),
    .X_IN_CLASS(CLASS_CREDIT),
    .Y_IN_CLASS(CLASS_COMPLETE),
    .Y_OUT_CLASS(CLASS_ADMIT)
  ) u_x_turn (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(1'b0),
    .inject_valid(1'b0),
    .inject_data('0),
    .inject_credit(),
    .x_in_valid(x_turn_valid),
    .x_in_data(x_turn_data),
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

    // CLASSES
    @(negedge clk);
    class_valid = '1;
    class_data[0] = {CLASS_COMPLETE, 2'd0, 76'd5};
    class_data[1] = {CLASS_ADMIT, 2'd0, 76'd5};
    class_data[2] = {CLASS_CREDIT, 2'd0, 76'd5};
    @(negedge clk);
    class_valid = '0;

    // TURNS
    @(negedge clk);
    inject_turn_valid = 1'b1;
    inject_turn_data = {CLASS_CREDIT, 2'd3, 76'd5};
    x_turn_valid = 1'b1;
    x_turn_data = {CLASS_CREDIT, 2'd2, 76'd5};
    @(negedge clk);
    inject_turn_valid = 1'b0;
    x_turn_valid = 1'b0;

    repeat (3) @(negedge clk);
    $display("ROUTER CLASS RUN END");
    $finish;
  end

endmodule
