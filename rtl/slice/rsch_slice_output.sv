// Buffer, output register and credit counter of one slice link toward the egress.
module rsch_slice_output #(
  parameter int WIDTH = 23,
  parameter int DEPTH = 8,
  parameter int CREDITS = 4,
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1),
  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1)
) (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  output logic [COUNT_WIDTH-1:0] count,
  output logic link_valid,
  output logic [WIDTH-1:0] link_data,
  input  logic link_credit
);

  logic [WIDTH-1:0] head_data;
  logic empty;
  logic send;
  logic credit_return;
  logic [CREDIT_WIDTH-1:0] credits;
  logic data_clk;

  // BUFFER
  rsch_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_fifo (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .push(push),
    .push_data(push_data),
    .pop(send),
    .head_data(head_data),
    .empty(empty),
    .full(),
    .count(count)
  );

  // CREDITS
  // A credit returning this cycle can be spent at once, which shortens the credit loop by a cycle.
  assign send = (credits != '0 || credit_return) && !empty;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      credit_return <= 1'b0;
      credits <= CREDIT_WIDTH'(CREDITS);
    end else begin
      credit_return <= link_credit;
      if (send && !credit_return) begin
        credits <= credits - 1'b1;
      end else if (credit_return && !send) begin
        credits <= credits + 1'b1;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= send;
    end
  end

  // The data register is cleared in reset so that the port never shows unknown values.
  rsch_clock_gate u_data_gate (
    .clk(clk),
    .enable(send || !rst_sync_n),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    link_data <= head_data & {WIDTH{rst_sync_n}};
  end

endmodule
