// Router output arbiter that serves the injection port first and the neighbour inputs in turn.
module rsch_router_arbiter #(parameter int OTHERS = 2) (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic inject_request,
  input  logic [OTHERS-1:0] other_request,
  output logic inject_grant,
  output logic [OTHERS-1:0] other_grant
);

  localparam logic [3:0] WAIT_LIMIT = 4'd8;

  logic [OTHERS-1:0] turn_grant;
  logic [3:0] waited;                  // cycles a neighbour input has lost to the injection port
  logic urgent;

  // NEIGHBOUR TURN
  rsch_round_robin #(.COUNT(OTHERS)) u_turn (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .request(other_request),
    .advance(other_grant != '0),
    .grant(turn_grant)
  );

  // INJECTION FIRST
  // An injected stream runs at up to one flit a cycle and cannot make up a lost cycle, while a neighbour's
  // stream is slower and can. The wait limit still bounds how long a neighbour input is held.
  assign urgent = waited == WAIT_LIMIT && other_request != '0;
  assign inject_grant = inject_request && !urgent;
  assign other_grant = inject_grant ? '0 : turn_grant;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      waited <= '0;
    end else if (other_request == '0 || other_grant != '0) begin
      waited <= '0;
    end else if (waited != WAIT_LIMIT) begin
      waited <= waited + 1'b1;
    end
  end

endmodule
