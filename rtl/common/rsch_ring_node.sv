// Configuration ring stage that absorbs requests for its own nodes and answers them.
module rsch_ring_node #(parameter int NODE_COUNT = 1) (
  input  logic ring_clk,
  input  logic ring_rst_sync_n,
  input  logic [2:0] node_base,
  input  logic in_valid,
  input  logic [47:0] in_data,
  output logic out_valid,
  output logic [47:0] out_data,
  output logic request,
  output logic request_write,
  output logic [2:0] request_node,
  output logic [10:0] request_address,
  output logic [31:0] request_data,
  input  logic done,
  input  logic done_error,
  input  logic [31:0] done_data
);

  import rsch_pkg::*;

  logic [1:0] in_kind;
  logic [2:0] in_node;
  logic [3:0] node_offset;
  logic own_node;
  logic absorb;
  logic refuse;
  logic pass;
  logic [47:0] passed;
  logic [47:0] answer;
  logic [47:0] held_answer;
  logic held_valid;

  // DECODE
  assign in_kind = in_data[RING_KIND_MSB:RING_KIND_LSB];
  assign in_node = in_data[RING_NODE_MSB:RING_NODE_LSB];
  assign node_offset = {1'b0, in_node} - {1'b0, node_base};
  assign own_node = node_offset < 4'(NODE_COUNT);
  assign absorb = in_valid && !in_kind[1] && own_node && !request;
  assign refuse = in_valid && !in_kind[1] && own_node && request;

  assign answer = {done_error ? KIND_ERROR : KIND_RESPONSE, request_node, request_address, done_data};

  // REQUEST
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      request <= 1'b0;
    end else if (absorb) begin
      request <= 1'b1;
    end else if (done) begin
      request <= 1'b0;
    end
  end

  // The request fields have no reset, so a reset never changes a request the other side may still be reading.
  always_ff @(posedge ring_clk) begin
    if (absorb) begin
      request_write <= in_kind == KIND_WRITE;
      request_node <= in_node;
      request_address <= in_data[RING_ADDRESS_MSB:RING_ADDRESS_LSB];
      request_data <= in_data[RING_DATA_MSB:RING_DATA_LSB];
    end
  end

  // OUTPUT STAGE
  // A second request for this node, sent against the one-request rule, is refused in place with the busy error.
  // A passing word wins the slot, so an answer that meets one waits in held_answer until the ring is free.
  assign pass = in_valid && !absorb;
  assign passed = refuse ? {KIND_ERROR, in_node, in_data[RING_ADDRESS_MSB:RING_ADDRESS_LSB], ERROR_BUSY} : in_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      held_valid <= 1'b0;
    end else if (pass) begin
      out_valid <= 1'b1;
      out_data <= passed;
      held_valid <= held_valid || done;
    end else if (held_valid) begin
      out_valid <= 1'b1;
      out_data <= held_answer;
      held_valid <= done;
    end else if (done) begin
      out_valid <= 1'b1;
      out_data <= answer;
    end else begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (done && (pass || held_valid)) begin
      held_answer <= answer;
    end
  end

endmodule
