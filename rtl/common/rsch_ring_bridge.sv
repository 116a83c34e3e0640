// Four-phase crossing of a ring request into the core clock domain.
module rsch_ring_bridge (
  input  logic ring_clk,
  input  logic ring_rst_sync_n,
  input  logic request,
  input  logic request_write,
  input  logic [2:0] request_node,
  input  logic [10:0] request_address,
  input  logic [31:0] request_data,
  output logic done,
  output logic done_error,
  output logic [31:0] done_data,
  input  logic core_clk,
  input  logic core_rst_sync_n,
  input  logic core_ready,
  output logic access_valid,
  output logic access_write,
  output logic [2:0] access_node,
  output logic [10:0] access_address,
  output logic [31:0] access_data,
  input  logic access_done,
  input  logic access_error,
  input  logic [31:0] access_result
);

  import rsch_pkg::*;

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_BUSY,
    RING_DRAIN
  } ring_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_WAIT,
    CORE_ACK
  } core_state_t;

  ring_state_t ring_state;
  logic req;
  logic ack_sync;
  logic ready_sync;

  core_state_t core_state;
  logic ack;
  logic req_sync;
  logic armed;
  logic withdrawn;
  logic result_error;
  logic [31:0] result_data;

  // SYNCHRONIZERS
  rsch_sync #(.WIDTH(2)) u_ring_sync (
    .clk(ring_clk),
    .d({ack, core_ready}),
    .q({ack_sync, ready_sync})
  );

  rsch_sync #(.WIDTH(1)) u_core_sync (
    .clk(core_clk),
    .d(req),
    .q(req_sync)
  );

  // RING SIDE
  // Done is given only once the acknowledge has fallen, so the node holds its request, and refuses a second
  // one, until the bridge is idle again. While done is high the request is the one just answered.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      ring_state <= RING_IDLE;
      req <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (ring_state)
        RING_IDLE: begin
          if (request && !done && !ready_sync) begin
            ring_state <= RING_DRAIN;
          end else if (request && !done && !ack_sync) begin
            req <= 1'b1;
            ring_state <= RING_BUSY;
          end
        end
        RING_BUSY: begin
          if (ack_sync || !ready_sync) begin
            req <= 1'b0;
            ring_state <= RING_DRAIN;
          end
        end
        default: begin
          if (!ack_sync) begin
            done <= 1'b1;
            ring_state <= RING_IDLE;
          end
        end
      endcase
    end
  end

  // Result fields are taken on the way into drain, from core registers that stay stable while ack is high.
  always_ff @(posedge ring_clk) begin
    if (ring_state == RING_IDLE && request && !done && !ready_sync) begin
      done_error <= 1'b1;
      done_data <= ERROR_NOT_READY;
    end else if (ring_state == RING_BUSY && ack_sync) begin
      done_error <= result_error;
      done_data <= result_data;
    end else if (ring_state == RING_BUSY && !ready_sync) begin
      done_error <= 1'b1;
      done_data <= ERROR_NOT_READY;
    end
  end

  // CORE SIDE
  // Armed resets low, so a request already high when the core reset ends waits until it falls.
  // A request that fell during the access was withdrawn by a ring reset, so its answer raises no ack.
  assign withdrawn = armed || !req_sync;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      core_state <= CORE_IDLE;
      armed <= 1'b0;
      access_valid <= 1'b0;
      ack <= 1'b0;
    end else begin
      access_valid <= 1'b0;

      if (!req_sync) begin
        armed <= 1'b1;
      end

      case (core_state)
        CORE_IDLE: begin
          if (req_sync && armed && core_ready) begin
            armed <= 1'b0;
            access_valid <= 1'b1;
            core_state <= CORE_WAIT;
          end else if (req_sync && armed) begin
            armed <= 1'b0;
            ack <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        CORE_WAIT: begin
          if (access_done && withdrawn) begin
            core_state <= CORE_IDLE;
          end else if (access_done) begin
            ack <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        default: begin
          if (!req_sync) begin
            ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // The access fields are copied when the access starts, so a ring reset during the access cannot change them.
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_IDLE && req_sync && armed) begin
      access_write <= request_write;
      access_node <= request_node;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  // A request that reaches uninitialized logic is answered here and starts no access.
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_IDLE && req_sync && armed && !core_ready) begin
      result_error <= 1'b1;
      result_data <= ERROR_NOT_READY;
    end else if (core_state == CORE_WAIT && access_done && !withdrawn) begin
      result_error <= access_error;
      result_data <= access_result;
    end
  end

endmodule
