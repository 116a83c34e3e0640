// Parking buffer for events held back by their queue's limit, kept in order of arrival.
module rsch_slice_parking #(
  parameter int ENTRIES = 8,
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1)
) (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic scan_en,
  // next reissue
  input  logic [ENTRIES-1:0] busy,          // entry of a reissue in its second cycle
  output logic reissue_ready,
  output logic [ENTRIES-1:0] reissue_entry,
  output logic [7:0] reissue_queue,
  output logic [63:0] reissue_descriptor,
  // room, with one entry possibly reserved by the operation in flight
  input  logic reserved,
  output logic room,
  // lookup of one queue, busy entries left out
  input  logic [7:0] lookup_queue,
  output logic lookup_parked,
  output logic [ENTRIES-1:0] lookup_oldest,
  output logic [COUNT_WIDTH-1:0] lookup_count,
  // updates
  input  logic push,
  input  logic [7:0] push_queue,
  input  logic [63:0] push_descriptor,
  input  logic [ENTRIES-1:0] remove,
  input  logic [ENTRIES-1:0] wake,
  input  logic [ENTRIES-1:0] sleep
);

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] woken;
  logic [ENTRIES-1:0] older [ENTRIES];      // older[i][j]: entry j arrived before entry i
  logic [7:0] entry_queue [ENTRIES];
  logic [63:0] entry_descriptor [ENTRIES];
  logic [ENTRIES-1:0] free_entry;
  logic [ENTRIES-1:0] fill;
  logic [COUNT_WIDTH-1:0] free_count;
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] match;

  function automatic logic [COUNT_WIDTH-1:0] count_ones(logic [ENTRIES-1:0] bits);
    count_ones = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      count_ones = count_ones + COUNT_WIDTH'(bits[i]);
    end
  endfunction

  // FREE ENTRY
  assign free_entry = ~valid & (valid + 1'b1);
  assign fill = {ENTRIES{push}} & free_entry;
  assign free_count = count_ones(~valid);
  assign room = reserved ? free_count >= COUNT_WIDTH'(2) : free_count != '0;

  // REISSUE CHOICE
  assign candidate = valid & woken & ~busy;
  assign reissue_ready = |candidate;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_choice
    assign reissue_entry[i] = candidate[i] && !(|(candidate & older[i]));
  end

  always_comb begin
    reissue_queue = '0;
    reissue_descriptor = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      reissue_queue = reissue_queue | ({8{reissue_entry[i]}} & entry_queue[i]);
      reissue_descriptor = reissue_descriptor | ({64{reissue_entry[i]}} & entry_descriptor[i]);
    end
  end

  // QUEUE LOOKUP
  for (genvar i = 0; i < ENTRIES; i++) begin : g_lookup
    assign match[i] = valid[i] && !busy[i] && entry_queue[i] == lookup_queue;
    assign lookup_oldest[i] = match[i] && !(|(match & older[i]));
  end

  assign lookup_parked = |match;
  assign lookup_count = count_ones(match);

  // FLAGS
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid <= '0;
      woken <= '0;
    end else begin
      valid <= (valid & ~remove) | fill;
      woken <= (woken | wake) & ~sleep & ~remove;
    end
  end

  // ARRIVAL ORDER
  // A new entry is younger than every valid entry, and its column is cleared because a reused
  // entry index may still appear older in stale rows.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_order
    always_ff @(posedge clk) begin
      if (fill[i]) begin
        older[i] <= valid;
      end else if (push) begin
        older[i] <= older[i] & ~free_entry;
      end
    end
  end

  // ENTRIES
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    rsch_clock_gate u_gate (
      .clk(clk),
      .enable(fill[i]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [7:0] queue;
    logic [63:0] descriptor;

    always_ff @(posedge entry_clk) begin
      queue <= push_queue;
      descriptor <= push_descriptor;
    end

    assign entry_queue[i] = queue;
    assign entry_descriptor[i] = descriptor;
  end

endmodule
