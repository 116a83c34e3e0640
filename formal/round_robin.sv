// Round-robin arbiter beside its mutant, with every grant compared.
module round_robin_miter #(parameter int COUNT = 1) (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic [COUNT-1:0] request,
  input  logic advance
);

  logic [COUNT-1:0] grant;
  logic [COUNT-1:0] mutant_grant;

  rsch_round_robin #(.COUNT(COUNT)) u_original (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .request(request),
    .advance(advance),
    .grant(grant)
  );

  rsch_round_robin_mutant #(.COUNT(COUNT)) u_mutant (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .request(request),
    .advance(advance),
    .grant(mutant_grant)
  );

  always_comb begin
    assert (grant == mutant_grant);
  end

endmodule
