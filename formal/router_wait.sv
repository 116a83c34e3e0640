// Router output arbiter with the wait limit reached while a neighbour requests.
module router_wait_check #(parameter int OTHERS = 1) (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic inject_request,
  input  logic [OTHERS-1:0] other_request
);

  logic inject_grant;
  logic [OTHERS-1:0] other_grant;

  rsch_router_arbiter #(.OTHERS(OTHERS)) u_arbiter (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .inject_request(inject_request),
    .other_request(other_request),
    .inject_grant(inject_grant),
    .other_grant(other_grant)
  );

  // The branch after 'waited != WAIT_LIMIT' is taken when a neighbour requests, nothing is granted to it and the
  // count stands at the limit. The control asserts that the counting branch is never taken, which must fail.
  always_comb begin
`ifdef COUNTING_BRANCH
    assert (!(other_request != '0 && other_grant == '0 && u_arbiter.waited != 4'd8));
`else
    assert (!(other_request != '0 && other_grant == '0 && u_arbiter.waited == 4'd8));
`endif
  end

endmodule
