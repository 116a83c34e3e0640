`timescale 1ns/1ps
module rsch_tb_ring_host
  import rsch_tb_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_out_valid,
  input  logic [47:0] ring_out_data,
  output logic ring_in_valid,
  output logic [47:0] ring_in_data
);

  int timeout_cycles = 200;

  // STATE
  bit busy;
  bit answered;
  bit aborted;
  logic [47:0] request;
  logic [47:0] response;
  int transactions;
  bit collecting;                         // keep every word that leaves the ring
  logic [47:0] collected [$];

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  // RING OUTPUT MONITOR
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (busy && !answered) aborted = 1'b1;
    end else if (ring_out_valid) begin
      if (collecting) begin
        collected.push_back(ring_out_data);
      end else if (busy && !answered && !aborted) begin
        response = ring_out_data;
        answered = 1'b1;
      end else begin
        check_failed($sformatf("ring_out: word %s arrived with no access outstanding", ring_text(ring_out_data)));
      end
    end
  end

  // TRANSACTIONS
  task automatic send(logic [47:0] word);
    if (busy) check_failed("bench fault: ring access started while another is outstanding");
    busy = 1'b1;
    answered = 1'b0;
    aborted = 1'b0;
    request = word;
    transactions++;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = word;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = {16'($urandom), 32'($urandom)};
  endtask

  task automatic receive(output logic [47:0] word, output bit ok);
    int waited;

    waited = 0;
    while (!answered && !aborted && waited < timeout_cycles) begin
      @(posedge ring_clk);
      #(RING_PERIOD_NS / 10);
      waited++;
    end
    if (!answered && !aborted) begin
      check_failed($sformatf("ring: no answer to %s within %0d ring cycles", ring_text(request), timeout_cycles));
    end
    ok = answered;
    word = response;
    busy = 1'b0;
  endtask

  task automatic access(logic [47:0] word, output logic [47:0] answer, output bit ok);
    send(word);
    receive(answer, ok);
  endtask

  // WORD TRAINS
  // The words go out back to back, and the ones that leave the ring within the listening time are returned.
  task automatic send_train(logic [47:0] words [$], int listen, output logic [47:0] seen [$]);
    if (busy) check_failed("bench fault: word train started while an access is outstanding");
    busy = 1'b1;
    collected.delete();
    collecting = 1'b1;
    transactions += words.size();
    foreach (words[index]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = words[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = {16'($urandom), 32'($urandom)};
    repeat (listen) @(posedge ring_clk);
    #(RING_PERIOD_NS / 10);
    collecting = 1'b0;
    seen = collected;
    busy = 1'b0;
  endtask

  // TIMED PAIRS
  // The second word leaves the host a set number of ring cycles after the first, whatever the ring returns
  // meanwhile, and listening stops once two words are back or the time is up.
  task automatic send_pair(logic [47:0] first, logic [47:0] second, int offset, int listen,
                           output logic [47:0] seen [$]);
    if (busy) check_failed("bench fault: word pair started while an access is outstanding");
    busy = 1'b1;
    collected.delete();
    collecting = 1'b1;
    transactions += 2;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = first;
    for (int cycle = 1; cycle < offset; cycle++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = {16'($urandom), 32'($urandom)};
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = second;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = {16'($urandom), 32'($urandom)};
    for (int cycle = 0; cycle < listen && collected.size() < 2; cycle++) @(posedge ring_clk);
    #(RING_PERIOD_NS / 10);
    collecting = 1'b0;
    seen = collected;
    busy = 1'b0;
  endtask

  // CHECKED ACCESSES
  task automatic expect_answer(logic [47:0] word, logic [1:0] kind, logic [31:0] data, string what);
    logic [47:0] answer;
    bit ok;

    access(word, answer, ok);
    if (!ok) return;
    if (answer[47:46] != kind || answer[45:32] != word[45:32] || answer[31:0] != data) begin
      check_failed($sformatf("ring: %s: request %s answered %s, expected %s", what, ring_text(word),
                             ring_text(answer), ring_text({kind, word[45:32], data})));
    end
  endtask

  task automatic read(logic [2:0] node, logic [10:0] address, output logic [31:0] data, output bit ok);
    logic [47:0] word;
    logic [47:0] answer;

    word = ring_word(KIND_READ, node, address, 32'($urandom));
    access(word, answer, ok);
    data = answer[31:0];
    if (!ok) return;
    if (answer[47:46] != KIND_RESPONSE || answer[45:32] != word[45:32]) begin
      check_failed($sformatf("ring: read %s answered %s", ring_text(word), ring_text(answer)));
      ok = 1'b0;
    end
  endtask

  task automatic expect_read(logic [2:0] node, logic [10:0] address, logic [31:0] data, string what);
    expect_answer(ring_word(KIND_READ, node, address, 32'($urandom)), KIND_RESPONSE, data, what);
  endtask

  task automatic write(logic [2:0] node, logic [10:0] address, logic [31:0] data, string what);
    expect_answer(ring_word(KIND_WRITE, node, address, data), KIND_RESPONSE, data, what);
  endtask

  task automatic expect_error(logic [1:0] kind, logic [2:0] node, logic [10:0] address, logic [31:0] data,
                              logic [31:0] code, string what);
    expect_answer(ring_word(kind, node, address, data), KIND_ERROR, code, what);
  endtask

endmodule
