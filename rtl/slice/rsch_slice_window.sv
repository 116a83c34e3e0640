// Completion window update that sets one bit and clears the run of set bits starting at the head.
module rsch_slice_window (
  input  logic [63:0] window,
  input  logic [5:0] complete_sequence,
  input  logic [5:0] head,
  output logic already_set,
  output logic released,            // run of at least one
  output logic [63:0] window_next,
  output logic [5:0] head_next,     // low bits of head plus run
  output logic head_carry,          // head plus run crossed a multiple of 64
  output logic [6:0] run
);

  logic [63:0] set_mask;
  logic [63:0] filled;
  logic [63:0] run_generate;
  logic [63:0] run_propagate;
  logic wrap;
  logic all_set;
  logic [63:0] reach_direct;
  logic [63:0] reach_wrapped;
  logic [63:0] landing_direct;
  logic [63:0] landing_wrapped;
  logic [5:0] landing_index;

  function automatic logic [63:0] index_mask(int bit_position);
    for (int i = 0; i < 64; i++) begin
      index_mask[i] = ((i >> bit_position) & 1) == 1;
    end
  endfunction

  function automatic logic [63:0] distance_mask(logic [5:0] origin, int bit_position);
    for (int i = 0; i < 64; i++) begin
      distance_mask[i] = (((6'(i) - origin) >> bit_position) & 6'd1) == 6'd1;
    end
  endfunction

  // SET
  // The bit at the head of a stored window is always clear, because every accepted completion clears
  // the run that starts there. A run therefore exists only when the completion is the head itself, and
  // the run logic starts from the registered sequence instead of the head read from memory.
  assign set_mask = 64'd1 << complete_sequence;
  assign filled = window | set_mask;
  assign already_set = |(window & set_mask);
  assign released = complete_sequence == head;

  // RUN
  // Kogge-Stone prefix with the carry injected at the completed bit. Afterwards run_generate[i] says
  // the run covers bit i, and run_propagate[i] says bits 0 to i are all set.
  always_comb begin
    run_generate = set_mask;
    run_propagate = filled;
    for (int level = 0; level < 6; level++) begin
      for (int i = 63; i > 0; i--) begin
        if (i >= (1 << level)) begin
          run_generate[i] = run_generate[i] | (run_propagate[i] & run_generate[i - (1 << level)]);
          run_propagate[i] = run_propagate[i] & run_propagate[i - (1 << level)];
        end
      end
    end
  end

  // A run that passes bit 63 continues from bit 0. Its end is found twice, once from the completed bit
  // and once from bit 0, and the wrap selects between the two encoded positions so that it never
  // fans out to all 64 bits on the way to the length.
  assign wrap = run_generate[63];
  assign all_set = run_propagate[63];
  assign reach_direct = set_mask | {run_generate[62:0], 1'b0};
  assign reach_wrapped = {run_propagate[62:0], 1'b1};
  assign landing_direct = reach_direct & ~filled;
  assign landing_wrapped = reach_wrapped & ~filled;
  assign window_next = released ? filled & ~(reach_direct | ({64{wrap}} & reach_wrapped)) : filled;

  // LENGTH
  // Each position's distance from the completed bit depends on the registered sequence only, so the
  // length is an AND-OR of the one-hot end position with early masks instead of a subtraction.
  for (genvar b = 0; b < 6; b++) begin : g_encode
    assign landing_index[b] = wrap ? |(landing_wrapped & index_mask(b)) : |(landing_direct & index_mask(b));
    assign run[b] = wrap ? |(landing_wrapped & distance_mask(complete_sequence, b))
                         : |(landing_direct & distance_mask(complete_sequence, b));
  end

  assign run[6] = all_set;
  assign head_next = all_set ? complete_sequence : landing_index;
  assign head_carry = wrap;

endmodule
