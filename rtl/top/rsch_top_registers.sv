// Ring nodes of the top registers and the flow table, with the core-side registers.
module rsch_top_registers (
  input  logic ring_clk,
  input  logic ring_rst_sync_n,
  input  logic core_clk,
  input  logic core_rst_sync_n,

  input  logic ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic ring_out_valid,
  output logic [47:0] ring_out_data,

  input  logic initialized,
  input  logic miss,
  output logic [9:0] default_queue,

  output logic table_access_valid,
  output logic table_access_write,
  output logic [10:0] table_access_address,
  output logic [31:0] table_access_data,
  input  logic table_access_done,
  input  logic [31:0] table_access_result
);

  import rsch_pkg::*;

  localparam logic [10:0] ADDRESS_DEFAULT_QUEUE = 11'h000;
  localparam logic [10:0] ADDRESS_FLOW_MISS_COUNT = 11'h001;
  localparam logic [10:0] ADDRESS_STATUS = 11'h002;

  // ring side
  logic word_valid;
  logic [47:0] word_data;
  logic request;
  logic request_write;
  logic [2:0] request_node;
  logic [10:0] request_address;
  logic [31:0] request_data;
  logic done;
  logic done_error;
  logic [31:0] done_data;

  // core side
  logic access_valid;
  logic access_write;
  logic [2:0] access_node;
  logic [10:0] access_address;
  logic [31:0] access_data;
  logic access_done;
  logic access_error;
  logic [31:0] access_result;
  logic register_done;
  logic register_error;
  logic [31:0] register_result;
  logic [31:0] flow_miss_count;

  // RING INPUT REGISTER
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      word_valid <= 1'b0;
      word_data <= '0;
    end else begin
      word_valid <= ring_in_valid;
      word_data <= ring_in_data;
    end
  end

  // RING NODE
  rsch_ring_node #(.NODE_COUNT(2)) u_node (
    .ring_clk(ring_clk),
    .ring_rst_sync_n(ring_rst_sync_n),
    .node_base(rsch_pkg::NODE_TOP),
    .in_valid(word_valid),
    .in_data(word_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data),
    .request(request),
    .request_write(request_write),
    .request_node(request_node),
    .request_address(request_address),
    .request_data(request_data),
    .done(done),
    .done_error(done_error),
    .done_data(done_data)
  );

  rsch_ring_bridge u_bridge (
    .ring_clk(ring_clk),
    .ring_rst_sync_n(ring_rst_sync_n),
    .request(request),
    .request_write(request_write),
    .request_node(request_node),
    .request_address(request_address),
    .request_data(request_data),
    .done(done),
    .done_error(done_error),
    .done_data(done_data),
    .core_clk(core_clk),
    .core_rst_sync_n(core_rst_sync_n),
    .core_ready(initialized),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_node(access_node),
    .access_address(access_address),
    .access_data(access_data),
    .access_done(access_done),
    .access_error(access_error),
    .access_result(access_result)
  );

  // FLOW TABLE ACCESS
  assign table_access_valid = access_valid && access_node == NODE_FLOW_TABLE;
  assign table_access_write = access_write;
  assign table_access_address = access_address;
  assign table_access_data = access_data;

  // TOP REGISTERS
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      default_queue <= '0;
      register_done <= 1'b0;
      register_error <= 1'b0;
      register_result <= '0;
    end else begin
      register_done <= access_valid && access_node == NODE_TOP;
      if (access_valid && access_node == NODE_TOP) begin
        register_error <= 1'b0;
        register_result <= access_data;
        case (access_address)
          ADDRESS_DEFAULT_QUEUE: begin
            if (access_write) begin
              default_queue <= access_data[9:0];
            end else begin
              register_result <= {22'b0, default_queue};
            end
          end
          ADDRESS_FLOW_MISS_COUNT: begin
            if (access_write) begin
              register_error <= 1'b1;
              register_result <= ERROR_NO_REGISTER;
            end else begin
              register_result <= flow_miss_count;
            end
          end
          ADDRESS_STATUS: begin
            if (access_write) begin
              register_error <= 1'b1;
              register_result <= ERROR_NO_REGISTER;
            end else begin
              register_result <= {31'b0, initialized};
            end
          end
          default: begin
            register_error <= 1'b1;
            register_result <= ERROR_NO_REGISTER;
          end
        endcase
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      flow_miss_count <= '0;
    end else if (miss) begin
      flow_miss_count <= flow_miss_count + 1'b1;
    end
  end

  // ANSWER
  assign access_done = register_done || table_access_done;
  assign access_error = register_done && register_error;
  assign access_result = register_done ? register_result : table_access_result;

endmodule
