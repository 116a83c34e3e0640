// Mesh input register and the per-class input buffers of the slice.
module rsch_slice_input (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic scan_en,
  input  logic ready,
  // mesh link
  input  logic mesh_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [79:0] mesh_data,          // destination and padding bits unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0] mesh_credit,
  // ADMIT
  output logic admit_valid,
  output logic [7:0] admit_queue,
  output logic [63:0] admit_descriptor,
  input  logic admit_take,
  // COMPLETE
  output logic complete_valid,
  output logic [7:0] complete_queue,
  output logic [5:0] complete_sequence,
  input  logic complete_take,
  // CREDIT
  output logic credit_valid,
  output logic [7:0] credit_queue,
  output logic [6:0] credit_count,
  input  logic credit_take
);

  import rsch_pkg::*;

  logic flit_valid;
  logic [1:0] flit_class;
  logic [71:0] flit_payload;
  logic [2:0] flit_here;
  logic [2:0] take;
  logic [2:0] empty;
  logic [2:0] push;
  logic [2:0] pop;
  logic [71:0] admit_head;
  logic [13:0] complete_head;
  logic [14:0] credit_head;

  // INPUT REGISTER
  // Flits that arrive before the slice is ready are dropped here, and no credit returns for them.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= mesh_valid && ready;
    end
  end

  always_ff @(posedge clk) begin
    flit_class <= mesh_data[FLIT_CLASS_MSB:FLIT_CLASS_LSB];
    flit_payload <= mesh_data[ADMIT_QUEUE_MSB:0];
  end

  // BUFFERS
  // A flit goes straight to the pipeline when its class buffer is empty and the class is taken in
  // the same cycle, otherwise it waits in the buffer. The router's four credits a class bound the
  // flits held here, so a buffer never overflows.
  assign take = {credit_take, complete_take, admit_take};

  for (genvar c = 0; c < 3; c++) begin : g_class
    assign flit_here[c] = flit_valid && flit_class == 2'(c);
    assign push[c] = flit_here[c] && !(take[c] && empty[c]);
    assign pop[c] = take[c] && !empty[c];
  end

  rsch_fifo #(.WIDTH(72), .DEPTH(4)) u_admit (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .push(push[CLASS_ADMIT]),
    .push_data(flit_payload),
    .pop(pop[CLASS_ADMIT]),
    .head_data(admit_head),
    .empty(empty[CLASS_ADMIT]),
    .full(),
    .count()
  );

  rsch_fifo #(.WIDTH(14), .DEPTH(4)) u_complete (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .push(push[CLASS_COMPLETE]),
    .push_data(flit_payload[COMPLETE_QUEUE_MSB:COMPLETE_SEQUENCE_LSB]),
    .pop(pop[CLASS_COMPLETE]),
    .head_data(complete_head),
    .empty(empty[CLASS_COMPLETE]),
    .full(),
    .count()
  );

  rsch_fifo #(.WIDTH(15), .DEPTH(4)) u_credit (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .push(push[CLASS_CREDIT]),
    .push_data(flit_payload[CREDIT_QUEUE_MSB:0]),
    .pop(pop[CLASS_CREDIT]),
    .head_data(credit_head),
    .empty(empty[CLASS_CREDIT]),
    .full(),
    .count()
  );

  // HEADS
  assign admit_valid = !empty[CLASS_ADMIT] || flit_here[CLASS_ADMIT];
  assign complete_valid = !empty[CLASS_COMPLETE] || flit_here[CLASS_COMPLETE];
  assign credit_valid = !empty[CLASS_CREDIT] || flit_here[CLASS_CREDIT];

  assign {admit_queue, admit_descriptor} = empty[CLASS_ADMIT] ? flit_payload : admit_head;
  assign {complete_queue, complete_sequence} =
      empty[CLASS_COMPLETE] ? flit_payload[COMPLETE_QUEUE_MSB:COMPLETE_SEQUENCE_LSB] : complete_head;
  assign {credit_queue, credit_count} = empty[CLASS_CREDIT] ? flit_payload[CREDIT_QUEUE_MSB:0] : credit_head;

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      mesh_credit <= '0;
    end else begin
      mesh_credit <= take;
    end
  end

endmodule
