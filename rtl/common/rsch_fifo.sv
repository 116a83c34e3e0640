// First-in first-out buffer with one clock gate per entry.
module rsch_fifo #(parameter int WIDTH = 8, parameter int DEPTH = 4) (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head_data,
  output logic empty,
  output logic full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_WIDTH = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH+1);
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(DEPTH);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;

  assign empty = count == '0;
  assign full = count == FULL_COUNT;
  assign head_data = entry[read_pointer];

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == LAST ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == LAST ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    rsch_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_WIDTH'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  // CALLER ERRORS
`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (rst_sync_n) begin
      assert (!(push && full && !pop));
      assert (!(pop && empty));
    end
  end
`endif

endmodule
