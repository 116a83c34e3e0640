// Mesh router with an injection port, one neighbour in each dimension and the link to its slice.
module rsch_router #(
  parameter int POSITION = 0,
  parameter logic [1:0] INJECT_CLASS = 2'd0,
  parameter logic [1:0] X_IN_CLASS = 2'd0,
  parameter logic [1:0] Y_IN_CLASS = 2'd0,
  parameter logic [1:0] Y_OUT_CLASS = 2'd0
) (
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

  // Each link between routers carries one class, so buffers and output registers keep only the destination and
  // the payload bits of that class. The X link carries the injected class.
  localparam logic INJECT_TO_Y = INJECT_CLASS == Y_OUT_CLASS;
  localparam logic X_IN_TO_Y = X_IN_CLASS == Y_OUT_CLASS;
  localparam int X_PAYLOAD = payload_width(INJECT_CLASS);
  localparam int Y_PAYLOAD = payload_width(Y_OUT_CLASS);
  localparam int SLICE_PAYLOAD = ADMIT_QUEUE_MSB + 1;

  function automatic logic [1:0] input_class(int index);
    case (index)
      INJECT: return INJECT_CLASS;
      X_IN: return X_IN_CLASS;
      default: return Y_IN_CLASS;
    endcase
  endfunction

  logic [2:0] in_valid;
  logic [2:0][79:0] in_data;
  logic [2:0] buffer_empty;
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
  logic [X_PAYLOAD+1:0] x_out_kept;   // destination and payload
  logic [Y_PAYLOAD+1:0] y_out_kept;
  logic [1:0] slice_out_class;
  logic [SLICE_PAYLOAD-1:0] slice_out_payload;

  // INPUT BUFFERS
  // A flit that finds its buffer empty and its output free goes straight to the output register.
  assign in_valid = {y_in_valid, x_in_valid, inject_valid};
  assign in_data = {y_in_data, x_in_data, inject_data};

  for (genvar i = 0; i < 3; i++) begin : g_input
    localparam logic [1:0] CLASS = input_class(i);
    localparam int PAYLOAD = payload_width(CLASS);

    logic [PAYLOAD+1:0] arriving;
    logic [PAYLOAD+1:0] queued;
    logic [PAYLOAD+1:0] kept;
    logic [79:0] flit;

    assign arriving = {in_data[i][FLIT_SLICE_MSB:FLIT_SLICE_LSB], in_data[i][PAYLOAD-1:0]};

    rsch_fifo #(.WIDTH(PAYLOAD + 2), .DEPTH(INPUT_ENTRIES)) u_buffer (
      .clk(clk),
      .rst_sync_n(rst_sync_n),
      .scan_en(scan_en),
      .push(push[i]),
      .push_data(arriving),
      .pop(pop[i]),
      .head_data(queued),
      .empty(buffer_empty[i]),
      /* verilator lint_off PINCONNECTEMPTY */
      .full(),
      .count()
      /* verilator lint_on PINCONNECTEMPTY */
    );

    assign kept = buffer_empty[i] ? arriving : queued;

    always_comb begin
      flit = '0;
      flit[FLIT_CLASS_MSB:FLIT_CLASS_LSB] = CLASS;
      flit[FLIT_SLICE_MSB:FLIT_SLICE_LSB] = kept[PAYLOAD+1:PAYLOAD];
      flit[PAYLOAD-1:0] = kept[PAYLOAD-1:0];
    end

    assign head_valid[i] = !buffer_empty[i] || in_valid[i];
    assign head[i] = flit;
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
      case (input_class(i))
        CLASS_ADMIT: slice_class_ready[i] = slice_credits[0] != '0;
        CLASS_COMPLETE: slice_class_ready[i] = slice_credits[1] != '0;
        default: slice_class_ready[i] = slice_credits[2] != '0;
      endcase
    end
  end

  // X OUTPUT
  assign x_send = head_valid[INJECT] && to_x_inject && x_credits != '0;

  // Y OUTPUT
  assign y_request[0] = INJECT_TO_Y && head_valid[INJECT] && to_y_inject && y_credits != '0;
  assign y_request[1] = X_IN_TO_Y && head_valid[X_IN] && to_y_from_x && y_credits != '0;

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
      slice_grant[X_IN]: slice_class = X_IN_CLASS;
      slice_grant[Y_IN]: slice_class = Y_IN_CLASS;
      default: slice_class = INJECT_CLASS;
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
    x_out_kept <= {head[INJECT][FLIT_SLICE_MSB:FLIT_SLICE_LSB], head[INJECT][X_PAYLOAD-1:0]};
  end

  always_comb begin
    x_out_data = '0;
    x_out_data[FLIT_CLASS_MSB:FLIT_CLASS_LSB] = INJECT_CLASS;
    x_out_data[FLIT_SLICE_MSB:FLIT_SLICE_LSB] = x_out_kept[X_PAYLOAD+1:X_PAYLOAD];
    x_out_data[X_PAYLOAD-1:0] = x_out_kept[X_PAYLOAD-1:0];
  end

  rsch_clock_gate u_y_gate (
    .clk(clk),
    .enable(y_send),
    .scan_en(scan_en),
    .gated_clk(y_clk)
  );

  // A Y output with one possible source takes it without looking at the grant.
  always_ff @(posedge y_clk) begin
    if (X_IN_TO_Y && (y_grant[1] || !INJECT_TO_Y)) begin
      y_out_kept <= {head[X_IN][FLIT_SLICE_MSB:FLIT_SLICE_LSB], head[X_IN][Y_PAYLOAD-1:0]};
    end else begin
      y_out_kept <= {head[INJECT][FLIT_SLICE_MSB:FLIT_SLICE_LSB], head[INJECT][Y_PAYLOAD-1:0]};
    end
  end

  always_comb begin
    y_out_data = '0;
    y_out_data[FLIT_CLASS_MSB:FLIT_CLASS_LSB] = Y_OUT_CLASS;
    y_out_data[FLIT_SLICE_MSB:FLIT_SLICE_LSB] = y_out_kept[Y_PAYLOAD+1:Y_PAYLOAD];
    y_out_data[Y_PAYLOAD-1:0] = y_out_kept[Y_PAYLOAD-1:0];
  end

  rsch_clock_gate u_slice_gate (
    .clk(clk),
    .enable(slice_send),
    .scan_en(scan_en),
    .gated_clk(slice_clk)
  );

  // The slice reads neither the destination nor the reserved bits.
  always_ff @(posedge slice_clk) begin
    slice_out_class <= slice_class;
    case (1'b1)
      slice_grant[X_IN]: slice_out_payload <= head[X_IN][SLICE_PAYLOAD-1:0];
      slice_grant[Y_IN]: slice_out_payload <= head[Y_IN][SLICE_PAYLOAD-1:0];
      default: slice_out_payload <= head[INJECT][SLICE_PAYLOAD-1:0];
    endcase
  end

  assign slice_data = {slice_out_class, (FLIT_WIDTH - SLICE_PAYLOAD - 2)'(0), slice_out_payload};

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

  // LINK CLASSES
`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (rst_sync_n) begin
      assert (!(inject_valid && inject_data[FLIT_CLASS_MSB:FLIT_CLASS_LSB] != INJECT_CLASS));
      assert (!(x_in_valid && x_in_data[FLIT_CLASS_MSB:FLIT_CLASS_LSB] != X_IN_CLASS));
      assert (!(y_in_valid && y_in_data[FLIT_CLASS_MSB:FLIT_CLASS_LSB] != Y_IN_CLASS));
      assert (!(head_valid[INJECT] && to_y_inject && !INJECT_TO_Y));
      assert (!(head_valid[X_IN] && to_y_from_x && !X_IN_TO_Y));
    end
  end
`endif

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
