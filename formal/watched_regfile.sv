// Register file model for the proofs that keeps one watched row and reads free data from every other row.
module fakeregfile_128x64 (
  input  logic rclk,
  input  logic ren_in,
  input  logic [6:0] raddr_in,
  output logic [63:0] rdata_out,
  input  logic wclk,
  input  logic wen_in,
  input  logic [6:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  // Both are left undriven here and cut free by the proof's script.
  logic [6:0] watched_row;
  logic [63:0] other_data;

  logic [63:0] watched_data;
  logic watched_read;
  logic [63:0] read_copy;

  always_ff @(posedge wclk) begin
    if (wen_in && waddr_in == watched_row) begin
      watched_data <= (watched_data & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      watched_read <= raddr_in == watched_row;
      read_copy <= watched_data;
    end
  end

  assign rdata_out = watched_read ? read_copy : other_data;

endmodule
