// Top registers fed by the original and the mutant initialized flag, on clocks at the specified 4:1 ratio.
module initialized_ring_cover (
  input  logic formal_clk,
  input  logic [2:0] ring_start,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  input  logic initialization_end,
  input  logic ring_in_valid,
  input  logic [47:0] ring_in_data,
  input  logic miss,
  input  logic table_access_done,
  input  logic [31:0] table_access_result
);

  import rsch_pkg::*;

  // CLOCKS
  // One step is half a core cycle. The ring clock has four core cycles per period and starts at any phase.
  logic started = 1'b0;
  logic core_clk = 1'b0;
  logic [2:0] ring_phase = '0;
  logic ring_clk;

  always_ff @(posedge formal_clk) begin
    started <= 1'b1;
    core_clk <= !core_clk;
    ring_phase <= (started ? ring_phase : ring_start) + 1'b1;
  end

  assign ring_clk = started ? ring_phase[2] : ring_start[2];

  // RESETS
  // Each reset lasts at least four cycles of its own clock.
  logic [3:0] core_reset_steps = '0;
  logic [5:0] ring_reset_steps = '0;
  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  always_ff @(posedge formal_clk) begin
    core_reset_steps <= core_rst_n ? '0 : core_reset_steps + 4'(core_reset_steps != 4'd15);
    ring_reset_steps <= ring_rst_n ? '0 : ring_reset_steps + 6'(ring_reset_steps != 6'd63);
  end

  always_comb begin
    if (core_reset_steps != '0 && core_reset_steps < 4'd8) begin
      assume (!core_rst_n);
    end
    if (ring_reset_steps != '0 && ring_reset_steps < 6'd32) begin
      assume (!ring_rst_n);
    end
  end

  rsch_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(1'b0),
    .rst_sync_n(core_rst_sync_n)
  );

  rsch_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(1'b0),
    .rst_sync_n(ring_rst_sync_n)
  );

  // FLAGS
  // The ingress's flag logic, with the count of cleared rows replaced by a free end of initialization. The
  // mutant's flag takes its next value without the reset term, as in the sign-off's mutant top 109.
  logic initializing;
  logic original_initialized;
  logic mutant_initialized;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      initializing <= 1'b1;
    end else if (initialization_end) begin
      initializing <= 1'b0;
    end
    original_initialized <= core_rst_sync_n && !initializing;
    mutant_initialized <= !initializing;
  end

  // ORIGINAL AND MUTANT
  logic original_out_valid;
  logic [47:0] original_out_data;
  logic mutant_out_valid;
  logic [47:0] mutant_out_data;

  rsch_top_registers u_original (
    .ring_clk(ring_clk),
    .ring_rst_sync_n(ring_rst_sync_n),
    .core_clk(core_clk),
    .core_rst_sync_n(core_rst_sync_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(original_out_valid),
    .ring_out_data(original_out_data),
    .initialized(original_initialized),
    .miss(miss),
    .default_queue(),
    .table_access_valid(),
    .table_access_write(),
    .table_access_address(),
    .table_access_data(),
    .table_access_done(table_access_done),
    .table_access_result(table_access_result)
  );

  rsch_top_registers u_mutant (
    .ring_clk(ring_clk),
    .ring_rst_sync_n(ring_rst_sync_n),
    .core_clk(core_clk),
    .core_rst_sync_n(core_rst_sync_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(mutant_out_valid),
    .ring_out_data(mutant_out_data),
    .initialized(mutant_initialized),
    .miss(miss),
    .default_queue(),
    .table_access_valid(),
    .table_access_write(),
    .table_access_address(),
    .table_access_data(),
    .table_access_done(table_access_done),
    .table_access_result(table_access_result)
  );

  // RING ANSWERS
  // After the original has been initialized, it answers a request for node 0 with error 1 while the mutant
  // does not yet, and the mutant answers with the same word one ring cycle later.
  logic was_initialized = 1'b0;
  logic ring_clk_before = 1'b0;
  logic ring_edge;
  logic [47:0] original_word = '0;
  logic original_answered = 1'b0;
  logic same_word_later = 1'b0;

  assign ring_edge = ring_clk && !ring_clk_before;

  always_ff @(posedge formal_clk) begin
    was_initialized <= was_initialized || original_initialized;
    ring_clk_before <= ring_clk;
    if (ring_edge) begin
      original_answered <= original_out_valid && !mutant_out_valid
                        && original_out_data[RING_KIND_MSB:RING_KIND_LSB] == KIND_ERROR
                        && original_out_data[RING_DATA_MSB:RING_DATA_LSB] == ERROR_NOT_READY;
      original_word <= original_out_data;
      same_word_later <= original_answered && mutant_out_valid && mutant_out_data == original_word;
    end
  end

  always_comb begin
    if (started) begin
      cover (was_initialized && same_word_later && original_word[RING_NODE_MSB:RING_NODE_LSB] == NODE_TOP);
    end
  end

endmodule
