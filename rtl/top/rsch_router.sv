// Mesh router with an injection port, one neighbour in each dimension and the link to its slice.
module rsch_router #(parameter int POSITION = 0) (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic scan_en,

  input  logic inject_valid,
  input  logic [79:0] inject_data,
  output logic inject_credit,

  input  logic x_in_valid,
  input  logic [79:0] x_in_data,
  output logic x_in_credit,

  input  logic y_in_valid,
  input  logic [79:0] y_in_data,
  output logic y_in_credit,

  output logic x_out_valid,
  output logic [79:0] x_out_data,
  input  logic x_out_credit,

  output logic y_out_valid,
  output logic [79:0] y_out_data,
  input  logic y_out_credit,

  output logic slice_valid,
  output logic [79:0] slice_data,
  input  logic [2:0] slice_credit
);

  import rsch_pkg::*;

  localparam int INPUT_ENTRIES = 4;    // covers the three-cycle credit loop of a link
  localparam int SLICE_ENTRIES = 4;    // slice input buffer of each class
  localparam logic COLUMN = 1'(POSITION % 2);
  localparam logic ROW = 1'(POSITION / 2);

  localparam int INJECT = 0;
  localparam int X_IN = 1;
  localparam int Y_IN = 2;

  logic [2:0] in_valid;
  logic [2:0][79:0] in_data;
  logic [2:0] buffer_empty;
  logic [2:0][79:0] buffer_head;
  logic [2:0] push;
  logic [2:0] pop;
  logic [2:0] head_valid;
  logic [2:0][79:0] head;
  logic [2:0] forward;                 // head leaves for an output this cycle

  logic [2:0] x_credits;
  logic [2:0] y_credits;
  logic [2:0][2:0] slice_credits;      // one counter per class

  logic to_x_inject;
  logic to_y_inject;
  logic to_y_from_x;
  logic [2:0] slice_class_ready;

  logic x_send;
  logic [1:0] y_request;
  logic [1:0] y_grant;
  logic y_send;
  logic [2:0] slice_request;
  logic [2:0] slice_grant;
  logic slice_send;
  logic [1:0] slice_class;

  logic x_clk;
  logic y_clk;
  logic slice_clk;

  // INPUT BUFFERS
  // A flit that finds its buffer empty and its output free goes straight to the output register.
  assign in_valid = {y_in_valid, x_in_valid, inject_valid};
  assign in_data = {y_in_data, x_in_data, inject_data};

  for (genvar i = 0; i < 3; i++) begin : g_input
    rsch_fifo #(.WIDTH(80), .DEPTH(INPUT_ENTRIES)) u_buffer (
      .clk(clk),
      .rst_sync_n(rst_sync_n),
      .scan_en(scan_en),
      .push(push[i]),
      .push_data(in_data[i]),
      .pop(pop[i]),
      .head_data(buffer_head[i]),
      .empty(buffer_empty[i]),
      /* verilator lint_off PINCONNECTEMPTY */
      .full(),
      .count()
      /* verilator lint_on PINCONNECTEMPTY */
    );

    assign head_valid[i] = !buffer_empty[i] || in_valid[i];
    assign head[i] = buffer_empty[i] ? in_data[i] : buffer_head[i];
    assign push[i] = in_valid[i] && !(buffer_empty[i] && forward[i]);
    assign pop[i] = !buffer_empty[i] && forward[i];
  end

  // ROUTE
  // X first, then Y. A flit from the X neighbour can only turn to Y or stop, one from the Y neighbour only stops.
  assign to_x_inject = head[INJECT][FLIT_SLICE_LSB] != COLUMN;
  assign to_y_inject = !to_x_inject && head[INJECT][FLIT_SLICE_MSB] != ROW;
  assign to_y_from_x = head[X_IN][FLIT_SLICE_MSB] != ROW;

  for (genvar i = 0; i < 3; i++) begin : g_class
    always_comb begin
      case (head[i][FLIT_CLASS_MSB:FLIT_CLASS_LSB])
        CLASS_ADMIT: slice_class_ready[i] = slice_credits[0] != '0;
        CLASS_COMPLETE: slice_class_ready[i] = slice_credits[1] != '0;
        default: slice_class_ready[i] = slice_credits[2] != '0;
      endcase
    end
  end

  // X OUTPUT
  assign x_send = head_valid[INJECT] && to_x_inject && x_credits != '0;

  // Y OUTPUT
  assign y_request[0] = head_valid[INJECT] && to_y_inject && y_credits != '0;
  assign y_request[1] = head_valid[X_IN] && to_y_from_x && y_credits != '0;

  rsch_router_arbiter #(.OTHERS(1)) u_y_arbiter (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .inject_request(y_request[0]),
    .other_request(y_request[1]),
    .inject_grant(y_grant[0]),
    .other_grant(y_grant[1])
  );

  assign y_send = y_grant != '0;

  // SLICE OUTPUT
  assign slice_request[INJECT] = head_valid[INJECT] && !to_x_inject && !to_y_inject && slice_class_ready[INJECT];
  assign slice_request[X_IN] = head_valid[X_IN] && !to_y_from_x && slice_class_ready[X_IN];
  assign slice_request[Y_IN] = head_valid[Y_IN] && slice_class_ready[Y_IN];

  rsch_router_arbiter #(.OTHERS(2)) u_slice_arbiter (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .inject_request(slice_request[INJECT]),
    .other_request(slice_request[Y_IN:X_IN]),
    .inject_grant(slice_grant[INJECT]),
    .other_grant(slice_grant[Y_IN:X_IN])
  );

  assign slice_send = slice_grant != '0;

  always_comb begin
    case (1'b1)
      slice_grant[X_IN]: slice_class = head[X_IN][FLIT_CLASS_MSB:FLIT_CLASS_LSB];
      slice_grant[Y_IN]: slice_class = head[Y_IN][FLIT_CLASS_MSB:FLIT_CLASS_LSB];
      default: slice_class = head[INJECT][FLIT_CLASS_MSB:FLIT_CLASS_LSB];
    endcase
  end

  // DEPARTURES
  assign forward[INJECT] = x_send || y_grant[0] || slice_grant[INJECT];
  assign forward[X_IN] = y_grant[1] || slice_grant[X_IN];
  assign forward[Y_IN] = slice_grant[Y_IN];

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      x_out_valid <= 1'b0;
      y_out_valid <= 1'b0;
      slice_valid <= 1'b0;
    end else begin
      x_out_valid <= x_send;
      y_out_valid <= y_send;
      slice_valid <= slice_send;
    end
  end

  rsch_clock_gate u_x_gate (
    .clk(clk),
    .enable(x_send),
    .scan_en(scan_en),
    .gated_clk(x_clk)
  );

  always_ff @(posedge x_clk) begin
    x_out_data <= head[INJECT];
  end

  rsch_clock_gate u_y_gate (
    .clk(clk),
    .enable(y_send),
    .scan_en(scan_en),
    .gated_clk(y_clk)
  );

  always_ff @(posedge y_clk) begin
    y_out_data <= y_grant[1] ? head[X_IN] : head[INJECT];
  end

  rsch_clock_gate u_slice_gate (
    .clk(clk),
    .enable(slice_send),
    .scan_en(scan_en),
    .gated_clk(slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    case (1'b1)
      slice_grant[X_IN]: slice_data <= head[X_IN];
      slice_grant[Y_IN]: slice_data <= head[Y_IN];
      default: slice_data <= head[INJECT];
    endcase
  end

  // CREDITS RETURNED UPSTREAM
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      inject_credit <= 1'b0;
      x_in_credit <= 1'b0;
      y_in_credit <= 1'b0;
    end else begin
      inject_credit <= forward[INJECT];
      x_in_credit <= forward[X_IN];
      y_in_credit <= forward[Y_IN];
    end
  end

  // CREDITS HELD FOR DOWNSTREAM
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      x_credits <= 3'(INPUT_ENTRIES);
      y_credits <= 3'(INPUT_ENTRIES);
    end else begin
      x_credits <= x_credits - 3'(x_send) + 3'(x_out_credit);
      y_credits <= y_credits - 3'(y_send) + 3'(y_out_credit);
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_slice_credit
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        slice_credits[c] <= 3'(SLICE_ENTRIES);
      end else begin
        slice_credits[c] <= slice_credits[c] - 3'(slice_send && slice_class == 2'(c)) + 3'(slice_credit[c]);
      end
    end
  end

endmodule
