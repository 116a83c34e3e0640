// Reset synchronizer with asynchronous assertion and synchronous release.
module rsch_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [2:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 3'b000;
    end else begin
      stage <= {stage[1:0], 1'b1};
    end
  end

  // Scan needs direct control of every reset, so the port drives it in test mode.
  assign rst_sync_n = test_mode ? rst_n : stage[2];

endmodule
