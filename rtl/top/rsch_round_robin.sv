// Round-robin arbiter that searches from the requester after the last grant.
module rsch_round_robin #(parameter int COUNT = 4) (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic [COUNT-1:0] request,
  input  logic advance,
  output logic [COUNT-1:0] grant
);

  logic [COUNT-1:0] eligible;          // requesters after the last grant
  logic [COUNT-1:0] masked_request;
  logic [COUNT-1:0] masked_grant;
  logic [COUNT-1:0] plain_grant;

  // LOWEST REQUEST FIRST
  assign masked_request = request & eligible;
  assign masked_grant = masked_request & (~masked_request + 1'b1);
  assign plain_grant = request & (~request + 1'b1);
  assign grant = masked_request != '0 ? masked_grant : plain_grant;

  // PRIORITY
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      eligible <= '1;
    end else if (advance && grant != '0) begin
      eligible <= ~(grant | (grant - 1'b1));
    end
  end

endmodule
