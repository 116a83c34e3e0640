// Slice pipeline in which a CREDIT for the watched queue never finds fewer events outstanding than its count.
module credit_underflow_check (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic [1:0] slice_id,
  input  logic [7:0] watched,
  input  logic admit_valid,
  input  logic [7:0] admit_queue,
  input  logic [63:0] admit_descriptor,
  input  logic complete_valid,
  input  logic [7:0] complete_queue,
  input  logic [5:0] complete_sequence,
  input  logic credit_valid,
  input  logic [7:0] credit_queue,
  input  logic [6:0] credit_count,
  input  logic [4:0] dispatch_count,
  input  logic [3:0] release_count,
  input  logic access_valid,
  input  logic access_write,
  input  logic [10:0] access_address,
  input  logic [31:0] access_data
);

  logic ready;
  logic credit_take;
  logic release_push;
  logic [22:0] release_data;

  rsch_slice_pipeline #(.DISPATCH_ENTRIES(24), .PARK_ENTRIES(8), .RELEASE_ENTRIES(8)) u_pipeline (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(1'b0),
    .slice_id(slice_id),
    .ready(ready),
    .admit_valid(admit_valid),
    .admit_queue(admit_queue),
    .admit_descriptor(admit_descriptor),
    .admit_take(),
    .complete_valid(complete_valid),
    .complete_queue(complete_queue),
    .complete_sequence(complete_sequence),
    .complete_take(),
    .credit_valid(credit_valid),
    .credit_queue(credit_queue),
    .credit_count(credit_count),
    .credit_take(credit_take),
    .dispatch_count(dispatch_count),
    .dispatch_push(),
    .dispatch_data(),
    .release_count(release_count),
    .release_push(release_push),
    .release_data(release_data),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .access_done(),
    .access_error(),
    .access_result()
  );

  // WATCHED QUEUE
  // Any one queue, fixed for the run. Each memory keeps the row that holds it exactly.
  logic watched_taken = 1'b0;
  logic [7:0] watched_value = '0;

  always_ff @(posedge clk) begin
    watched_taken <= 1'b1;
    if (!watched_taken) begin
      watched_value <= watched;
    end
  end

  always_comb begin
    if (watched_taken) begin
      assume (watched == watched_value);
    end
    assume (u_pipeline.u_bitmap.g_memory[0].u_memory.u_macro.watched_row == watched[6:0]);
    assume (u_pipeline.u_bitmap.g_memory[1].u_memory.u_macro.watched_row == watched[6:0]);
    assume (u_pipeline.u_head_next.g_memory[0].u_memory.u_macro.watched_row == watched[7:1]);
    assume (u_pipeline.u_credit.g_memory[0].u_memory.u_macro.watched_row == watched[7:1]);
  end

  // CREDITS OWED
  // Run lengths released for the watched queue less the CREDIT counts taken for it, since the last reset
  logic [7:0] owed;
  logic [7:0] owed_released;
  logic [7:0] owed_taken;

  assign owed_released = release_push && release_data[20:13] == watched ? {1'b0, release_data[6:0]} : 8'd0;
  assign owed_taken = credit_take && credit_queue == watched ? {1'b0, credit_count} : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      owed <= '0;
    end else begin
      owed <= owed + owed_released - owed_taken;
    end
  end

  // The sender of the CREDIT flits returns no more than it is owed. The control drops this.
`ifndef FREE_CREDIT
  always_comb begin
    if (credit_valid && credit_queue == watched) begin
      assume ({1'b0, credit_count} <= owed);
    end
  end
`endif

  // UNDERFLOW
  // The first is the branch condition at the counter, for the queue whose CREDIT raised the event.
  logic [7:0] underflow_queue;

  always_ff @(posedge clk) begin
    underflow_queue <= u_pipeline.s2_queue;
  end

  always_comb begin
    assert (!(u_pipeline.underflow_event && underflow_queue == watched));
    assert (!(u_pipeline.s2_credit && u_pipeline.s2_queue == watched && u_pipeline.underflow));
  end

`ifndef NO_HELPERS
  // COMMITTED STATE OF THE WATCHED QUEUE
  // The value that the next read of each table returns: the bypass entry on a key match, else the memory row.
  logic [63:0] credit_committed;
  logic [63:0] head_next_committed;
  logic [63:0] bitmap_memory;
  logic [63:0] bitmap_committed;
  logic [6:0] outstanding_committed;
  logic [15:0] head_committed;
  logic [15:0] next_committed;
  logic [15:0] span;
  logic [5:0] head_low;
  logic [7:0] in_flight;

  assign credit_committed = u_pipeline.u_credit.bypass_valid && u_pipeline.u_credit.bypass_key == watched[7:1]
                          ? u_pipeline.u_credit.bypass_row
                          : u_pipeline.u_credit.g_memory[0].u_memory.u_macro.watched_data;
  assign head_next_committed = u_pipeline.u_head_next.bypass_valid && u_pipeline.u_head_next.bypass_key == watched[7:1]
                             ? u_pipeline.u_head_next.bypass_row
                             : u_pipeline.u_head_next.g_memory[0].u_memory.u_macro.watched_data;
  assign bitmap_memory = watched[7] ? u_pipeline.u_bitmap.g_memory[1].u_memory.u_macro.watched_data
                                    : u_pipeline.u_bitmap.g_memory[0].u_memory.u_macro.watched_data;
  assign bitmap_committed = u_pipeline.u_bitmap.bypass_valid && u_pipeline.u_bitmap.bypass_key == watched
                          ? u_pipeline.u_bitmap.bypass_row
                          : bitmap_memory;

  assign outstanding_committed = watched[0] ? credit_committed[44:38] : credit_committed[12:6];
  assign head_committed = watched[0] ? head_next_committed[47:32] : head_next_committed[15:0];
  assign next_committed = watched[0] ? head_next_committed[63:48] : head_next_committed[31:16];
  assign span = next_committed - head_committed;
  assign head_low = head_committed[5:0];
  assign in_flight = u_pipeline.s2_credit && u_pipeline.s2_queue == watched ? {1'b0, u_pipeline.s2_count} : 8'd0;

  // QUEUE INVARIANTS
  // Outstanding counts the events not yet released plus the released ones whose CREDIT has not been applied.
  always_comb begin
    if (u_pipeline.ready) begin
      assert (span <= 16'd64);
      assert (outstanding_committed <= 7'd64);
      assert (owed <= 8'd64);
      assert (10'(outstanding_committed) == 10'(span) + 10'(owed) + 10'(in_flight));
    end
  end

  // Set window bits lie strictly after the head and before next.
  for (genvar i = 0; i < 64; i++) begin : g_window
    logic [5:0] offset;

    assign offset = 6'(i) - head_low;

    always_comb begin
      if (u_pipeline.ready && bitmap_committed[i]) begin
        assert (offset != '0);
        assert ({10'd0, offset} < span);
      end
    end
  end

  // INITIALIZATION
  always_comb begin
    if (!u_pipeline.ready) begin
      assert (owed == '0);
      assert (!u_pipeline.s2_admit && !u_pipeline.s2_reissue && !u_pipeline.s2_credit);
      assert (!u_pipeline.s2_complete && !u_pipeline.s2_config);
      assert (!u_pipeline.u_credit.bypass_valid);
      assert (!u_pipeline.u_head_next.bypass_valid);
      assert (!u_pipeline.u_bitmap.bypass_valid);
      if (u_pipeline.initialize_row > watched[7:1]) begin
        assert (u_pipeline.u_credit.g_memory[0].u_memory.u_macro.watched_data == '0);
        assert (u_pipeline.u_head_next.g_memory[0].u_memory.u_macro.watched_data == '0);
      end
      if (u_pipeline.initialize_row > watched[6:0]) begin
        assert (bitmap_memory == '0);
      end
    end
  end

  // TABLE HELPERS
  // Unused credit bits stay zero, so a read-only operation leaves a bypass entry equal to its memory row.
  always_comb begin
    assert (u_pipeline.u_credit.g_memory[0].u_memory.u_macro.watched_data[31:13] == '0);
    assert (u_pipeline.u_credit.g_memory[0].u_memory.u_macro.watched_data[63:45] == '0);
    if (u_pipeline.u_credit.bypass_valid) begin
      assert (u_pipeline.u_credit.bypass_row[31:13] == '0);
      assert (u_pipeline.u_credit.bypass_row[63:45] == '0);
    end
    if (u_pipeline.u_credit.bypass_valid && u_pipeline.u_credit.bypass_key == watched[7:1]) begin
      assert (u_pipeline.u_credit.bypass_row == u_pipeline.u_credit.g_memory[0].u_memory.u_macro.watched_data);
    end
    if (u_pipeline.u_head_next.bypass_valid && u_pipeline.u_head_next.bypass_key == watched[7:1]) begin
      assert (u_pipeline.u_head_next.bypass_row == u_pipeline.u_head_next.g_memory[0].u_memory.u_macro.watched_data);
    end
    if (u_pipeline.u_bitmap.bypass_valid && u_pipeline.u_bitmap.bypass_key == watched) begin
      assert (u_pipeline.u_bitmap.bypass_row == bitmap_memory);
    end
  end

  // Each operation in its second cycle holds the read of every table that it uses.
  always_comb begin
    assert (u_pipeline.u_credit.pending == (u_pipeline.s2_admit || u_pipeline.s2_reissue || u_pipeline.s2_credit
                                            || u_pipeline.s2_config));
    assert (u_pipeline.u_head_next.pending == (u_pipeline.s2_admit || u_pipeline.s2_reissue
                                               || u_pipeline.s2_complete || u_pipeline.s2_config));
    assert (u_pipeline.u_bitmap.pending == (u_pipeline.s2_complete || u_pipeline.s2_config));
    assert ($countones({u_pipeline.s2_admit, u_pipeline.s2_reissue, u_pipeline.s2_credit, u_pipeline.s2_complete,
                        u_pipeline.s2_config}) <= 1);
    if (u_pipeline.u_credit.pending) begin
      assert (u_pipeline.u_credit.key == u_pipeline.s2_queue[7:1]);
    end
    if (u_pipeline.u_head_next.pending) begin
      assert (u_pipeline.u_head_next.key == u_pipeline.s2_queue[7:1]);
    end
    if (u_pipeline.u_bitmap.pending) begin
      assert (u_pipeline.u_bitmap.key == u_pipeline.s2_queue);
    end
  end

  // The row read for an operation on the watched row equals the committed one.
  always_comb begin
    assert (u_pipeline.u_credit.pending == (u_pipeline.u_credit.use_bypass || u_pipeline.u_credit.use_bank[0]));
    assert (!(u_pipeline.u_credit.use_bypass && u_pipeline.u_credit.use_bank[0]));
    assert (u_pipeline.u_head_next.pending == (u_pipeline.u_head_next.use_bypass
                                               || u_pipeline.u_head_next.use_bank[0]));
    assert (!(u_pipeline.u_head_next.use_bypass && u_pipeline.u_head_next.use_bank[0]));
    assert (u_pipeline.u_bitmap.pending == (u_pipeline.u_bitmap.use_bypass || u_pipeline.u_bitmap.use_bank != '0));
    assert (!(u_pipeline.u_bitmap.use_bypass && u_pipeline.u_bitmap.use_bank != '0));
    assert (u_pipeline.u_bitmap.use_bank != 2'b11);
    if (u_pipeline.u_credit.use_bypass) begin
      assert (u_pipeline.u_credit.bypass_valid && u_pipeline.u_credit.bypass_key == u_pipeline.u_credit.key);
    end
    if (u_pipeline.u_head_next.use_bypass) begin
      assert (u_pipeline.u_head_next.bypass_valid && u_pipeline.u_head_next.bypass_key == u_pipeline.u_head_next.key);
    end
    if (u_pipeline.u_bitmap.use_bypass) begin
      assert (u_pipeline.u_bitmap.bypass_valid && u_pipeline.u_bitmap.bypass_key == u_pipeline.u_bitmap.key);
    end
    if (u_pipeline.u_credit.pending && u_pipeline.u_credit.key == watched[7:1]) begin
      assert (u_pipeline.credit_row == credit_committed);
    end
    if (u_pipeline.u_head_next.pending && u_pipeline.u_head_next.key == watched[7:1]) begin
      assert (u_pipeline.head_next_row == head_next_committed);
    end
    if (u_pipeline.u_bitmap.pending && u_pipeline.u_bitmap.key == watched) begin
      assert (u_pipeline.bitmap_row == bitmap_committed);
      assert (u_pipeline.u_bitmap.use_bypass || u_pipeline.u_bitmap.use_bank[watched[7]]);
    end
  end
`endif

endmodule
