// Slice state memory with a one-entry bypass that holds the row written last.
module rsch_slice_table #(
  parameter int BANKS = 1,
  localparam int KEY_WIDTH = BANKS > 1 ? 8 : 7
) (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic scan_en,
  input  logic initialize,
  input  logic [6:0] initialize_row,
  input  logic read_enable,
  input  logic [KEY_WIDTH-1:0] read_key,
  output logic [63:0] row,
  input  logic write_enable,
  input  logic [63:0] write_row      // row after the operation, also when it is unchanged
);

  logic pending;
  logic [KEY_WIDTH-1:0] key;
  logic bypass_valid;
  logic [KEY_WIDTH-1:0] bypass_key;
  logic [63:0] bypass_row;
  logic bypass_clk;
  logic next_bypass_valid;
  logic [KEY_WIDTH-1:0] next_bypass_key;
  logic hit;
  logic use_bypass;
  logic [BANKS-1:0] read_bank;
  logic [BANKS-1:0] write_bank;
  logic [BANKS-1:0] use_bank;
  logic [63:0] bank_row [BANKS];

  // SECOND CYCLE
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pending <= 1'b0;
    end else begin
      pending <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      key <= read_key;
    end
  end

  // BYPASS
  // Every operation that reads the table leaves its row here, changed or not, so the entry always
  // equals the memory once the write has landed. The hit is decided one cycle early.
  assign next_bypass_valid = bypass_valid || pending;
  assign next_bypass_key = pending ? key : bypass_key;
  assign hit = next_bypass_valid && next_bypass_key == read_key;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || initialize) begin
      bypass_valid <= 1'b0;
    end else if (pending) begin
      bypass_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pending) begin
      bypass_key <= key;
    end
  end

  rsch_clock_gate u_bypass_gate (
    .clk(clk),
    .enable(pending),
    .scan_en(scan_en),
    .gated_clk(bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_row <= write_row;
  end

  // BANK SELECT
  if (BANKS > 1) begin : g_banked
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign read_bank[b] = read_key[KEY_WIDTH-1] == 1'(b);
      assign write_bank[b] = key[KEY_WIDTH-1] == 1'(b);
    end
  end else begin : g_single
    assign read_bank = 1'b1;
    assign write_bank = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      use_bypass <= 1'b0;
      use_bank <= '0;
    end else begin
      use_bypass <= read_enable && hit;
      use_bank <= {BANKS{read_enable && !hit}} & read_bank;
    end
  end

  // MEMORIES
  for (genvar b = 0; b < BANKS; b++) begin : g_memory
    rsch_regfile_128x64 u_memory (
      .clk(clk),
      .read_enable(read_enable && read_bank[b]),
      .read_address(read_key[6:0]),
      .read_data(bank_row[b]),
      .write_enable(initialize || (write_enable && write_bank[b])),
      .write_address(initialize ? initialize_row : key[6:0]),
      .write_data(write_row & {64{!initialize}})
    );
  end

  // ROW
  always_comb begin
    row = {64{use_bypass}} & bypass_row;
    for (int b = 0; b < BANKS; b++) begin
      row = row | ({64{use_bank[b]}} & bank_row[b]);
    end
  end

endmodule
