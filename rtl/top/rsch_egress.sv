// Egress merging the slices' dispatch and release links onto the east ports and returning release credits.
module rsch_egress #(parameter int DSP_CREDITS = 16) (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic scan_en,

  input  logic [3:0] slice_dsp_valid,
  input  logic [3:0][79:0] slice_dsp_data,
  output logic [3:0] slice_dsp_credit,

  input  logic [3:0] slice_rel_valid,
  input  logic [3:0][22:0] slice_rel_data,
  output logic [3:0] slice_rel_credit,

  output logic dsp_valid,
  output logic [79:0] dsp_data,
  input  logic dsp_credit,

  output logic rel_valid,
  input  logic rel_ready,
  output logic [63:0] rel_data,

  output logic [1:0] inject_valid,     // CREDIT flits, index 0 at router 1 and index 1 at router 3
  output logic [1:0][79:0] inject_data,
  input  logic [1:0] inject_credit
);

  import rsch_pkg::*;

  localparam int LINK_ENTRIES = 4;     // per slice link, matches the slice's credit counters
  localparam int ROUTER_ENTRIES = 4;   // input buffer of the router injection port
  localparam int STAGE_ENTRIES = 4;
  localparam int CREDIT_ENTRIES = 4;   // covers the three cycles from reservation to injection
  localparam int DSP_WIDTH = $clog2(DSP_CREDITS + 1);

  // dispatch
  logic [3:0] dispatch_empty;
  logic [3:0][79:0] dispatch_head;
  logic [3:0] dispatch_grant;
  logic [3:0] dispatch_pop;
  logic dispatch_send;
  logic [79:0] dispatch_selected;
  logic dsp_credit_in;
  logic [DSP_WIDTH-1:0] dsp_credits;
  logic dsp_clk;

  // release links
  logic [3:0] release_empty;
  logic [3:0][22:0] release_head;
  logic [3:0] release_request;
  logic [3:0] release_grant;
  logic [3:0] release_pop;
  logic release_push;
  logic [22:0] release_selected;

  // staging of releases that hold a reserved CREDIT slot
  logic [STAGE_ENTRIES-1:0][22:0] stage_entry;
  logic [STAGE_ENTRIES-1:0] stage_clk;
  logic [1:0] stage_write_pointer;
  logic [1:0] stage_read_pointer;
  logic [2:0] stage_count;
  logic [2:0] stage_waiting;           // staged entries not yet accepted on the port
  logic [1:0] stage_next;              // entry that follows the one on the port
  logic stage_room;

  // release port
  logic rel_ready_in;
  logic rel_valid_before;
  logic accepted;                      // the port accepted a release last cycle
  logic following_valid;
  logic [22:0] following_data;
  logic [22:0] release_output;
  logic [22:0] retired;
  logic [16:0] retired_credit;         // queue and count of the retired release

  // CREDIT flits
  logic [1:0][2:0] credit_room;        // free CREDIT queue entries after reservations
  logic [1:0] credit_push;
  logic [1:0] credit_empty;
  logic [1:0][16:0] credit_head_queued;
  logic [1:0][16:0] credit_head;
  logic [1:0] credit_send;
  logic [1:0][2:0] router_credits;
  logic [1:0] inject_clk;

  // DISPATCH LINKS
  // The two top bits of a dispatch's queue name its home slice, so a link buffer keeps only the other 78 bits.
  for (genvar s = 0; s < 4; s++) begin : g_dispatch
    logic [77:0] arriving;
    logic [77:0] queued;

    assign arriving = {slice_dsp_data[s][DSP_DESCRIPTOR_MSB:DSP_DESCRIPTOR_LSB], slice_dsp_data[s][DSP_QUEUE_MSB-2:0]};

    rsch_fifo #(.WIDTH(78), .DEPTH(LINK_ENTRIES)) u_buffer (
      .clk(clk),
      .rst_sync_n(rst_sync_n),
      .scan_en(scan_en),
      .push(slice_dsp_valid[s]),
      .push_data(arriving),
      .pop(dispatch_pop[s]),
      .head_data(queued),
      .empty(dispatch_empty[s]),
      /* verilator lint_off PINCONNECTEMPTY */
      .full(),
      .count()
      /* verilator lint_on PINCONNECTEMPTY */
    );

    assign dispatch_head[s] = {queued[77:DSP_DESCRIPTOR_LSB-2], 2'(s), queued[DSP_QUEUE_MSB-2:0]};
  end

  // DISPATCH MERGE
  rsch_round_robin #(.COUNT(4)) u_dispatch_arbiter (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .request(~dispatch_empty),
    .advance(dispatch_send),
    .grant(dispatch_grant)
  );

  assign dispatch_send = dispatch_empty != 4'hf && dsp_credits != '0;
  assign dispatch_pop = dispatch_send ? dispatch_grant : 4'b0;

  always_comb begin
    dispatch_selected = '0;
    for (int s = 0; s < 4; s++) begin
      dispatch_selected |= dispatch_grant[s] ? dispatch_head[s] : '0;
    end
  end

  // DISPATCH PORT
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      dsp_credit_in <= 1'b0;
      dsp_valid <= 1'b0;
      dsp_credits <= DSP_WIDTH'(DSP_CREDITS);
      slice_dsp_credit <= '0;
    end else begin
      dsp_credit_in <= dsp_credit;
      dsp_valid <= dispatch_send;
      dsp_credits <= dsp_credits - DSP_WIDTH'(dispatch_send) + DSP_WIDTH'(dsp_credit_in);
      slice_dsp_credit <= dispatch_pop;
    end
  end

  rsch_clock_gate u_dsp_gate (
    .clk(clk),
    .enable(dispatch_send),
    .scan_en(scan_en),
    .gated_clk(dsp_clk)
  );

  always_ff @(posedge dsp_clk) begin
    dsp_data <= dispatch_selected;
  end

  // RELEASE LINKS
  for (genvar s = 0; s < 4; s++) begin : g_release
    rsch_fifo #(.WIDTH(23), .DEPTH(LINK_ENTRIES)) u_buffer (
      .clk(clk),
      .rst_sync_n(rst_sync_n),
      .scan_en(scan_en),
      .push(slice_rel_valid[s]),
      .push_data(slice_rel_data[s]),
      .pop(release_pop[s]),
      .head_data(release_head[s]),
      .empty(release_empty[s]),
      /* verilator lint_off PINCONNECTEMPTY */
      .full(),
      .count()
      /* verilator lint_on PINCONNECTEMPTY */
    );

    // Slices 0 and 1 return credits through router 1, slices 2 and 3 through router 3.
    assign release_request[s] = !release_empty[s] && stage_room && credit_room[s / 2] != '0;
  end

  // RELEASE MERGE
  rsch_round_robin #(.COUNT(4)) u_release_arbiter (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .request(release_request),
    .advance(release_push),
    .grant(release_grant)
  );

  assign release_push = release_request != '0;
  assign release_pop = release_grant;

  always_comb begin
    release_selected = '0;
    for (int s = 0; s < 4; s++) begin
      release_selected |= release_grant[s] ? release_head[s] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      slice_rel_credit <= '0;
    end else begin
      slice_rel_credit <= release_pop;
    end
  end

  // STAGING
  // A release stays staged until the cycle after the port accepts it, then leaves as a CREDIT flit.
  for (genvar e = 0; e < STAGE_ENTRIES; e++) begin : g_stage
    rsch_clock_gate u_gate (
      .clk(clk),
      .enable(release_push && stage_write_pointer == 2'(e)),
      .scan_en(scan_en),
      .gated_clk(stage_clk[e])
    );

    logic [22:0] value;

    always_ff @(posedge stage_clk[e]) begin
      value <= release_selected;
    end

    assign stage_entry[e] = value;
  end

  assign stage_room = stage_count != 3'(STAGE_ENTRIES);
  assign stage_waiting = stage_count - 3'(accepted);
  assign stage_next = stage_read_pointer + 2'(accepted) + 2'd1;
  assign retired = stage_entry[stage_read_pointer];
  assign retired_credit = {retired[REL_QUEUE_MSB:REL_QUEUE_LSB], retired[REL_COUNT_MSB:REL_COUNT_LSB]};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stage_write_pointer <= '0;
      stage_read_pointer <= '0;
      stage_count <= '0;
    end else begin
      stage_write_pointer <= stage_write_pointer + 2'(release_push);
      stage_read_pointer <= stage_read_pointer + 2'(accepted);
      stage_count <= stage_count + 3'(release_push) - 3'(accepted);
    end
  end

  // RELEASE PORT
  // rel_ready only selects the output register's load, so the release behind the one shown must already be
  // known. It is the staged entry after the port's, or the release pushed this cycle when there is none.
  assign following_valid = stage_waiting >= 3'd2 || release_push;
  assign following_data = stage_waiting >= 3'd2 ? stage_entry[stage_next] : release_selected;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rel_valid <= 1'b0;
      release_output <= '0;
    end else if (!rel_valid || rel_ready) begin
      rel_valid <= following_valid;
      release_output <= following_data;
    end
  end

  assign rel_data = {41'b0, release_output};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rel_ready_in <= 1'b0;
      rel_valid_before <= 1'b0;
    end else begin
      rel_ready_in <= rel_ready;
      rel_valid_before <= rel_valid;
    end
  end

  assign accepted = rel_ready_in && rel_valid_before;

  // CREDIT QUEUES
  // A slot is reserved when a release is staged, so an accepted release always finds room for its flit.
  for (genvar p = 0; p < 2; p++) begin : g_credit
    assign credit_push[p] = accepted && retired[REL_QUEUE_MSB] == 1'(p);

    rsch_fifo #(.WIDTH(17), .DEPTH(CREDIT_ENTRIES)) u_queue (
      .clk(clk),
      .rst_sync_n(rst_sync_n),
      .scan_en(scan_en),
      .push(credit_push[p] && !(credit_empty[p] && credit_send[p])),
      .push_data(retired_credit),
      .pop(!credit_empty[p] && credit_send[p]),
      .head_data(credit_head_queued[p]),
      .empty(credit_empty[p]),
      /* verilator lint_off PINCONNECTEMPTY */
      .full(),
      .count()
      /* verilator lint_on PINCONNECTEMPTY */
    );

    assign credit_head[p] = credit_empty[p] ? retired_credit : credit_head_queued[p];
    assign credit_send[p] = (!credit_empty[p] || credit_push[p]) && router_credits[p] != '0;

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        credit_room[p] <= 3'(CREDIT_ENTRIES);
        router_credits[p] <= 3'(ROUTER_ENTRIES);
        inject_valid[p] <= 1'b0;
      end else begin
        credit_room[p] <= credit_room[p] - 3'(release_push && release_grant[2*p+1 -: 2] != '0) + 3'(credit_send[p]);
        router_credits[p] <= router_credits[p] - 3'(credit_send[p]) + 3'(inject_credit[p]);
        inject_valid[p] <= credit_send[p];
      end
    end

    rsch_clock_gate u_gate (
      .clk(clk),
      .enable(credit_send[p]),
      .scan_en(scan_en),
      .gated_clk(inject_clk[p])
    );

    logic [79:0] flit;

    always_ff @(posedge inject_clk[p]) begin
      flit <= {CLASS_CREDIT, credit_head[p][16:15], 61'b0, credit_head[p][14:0]};
    end

    assign inject_data[p] = flit;
  end

endmodule
