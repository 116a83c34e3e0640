`timescale 1ns/1ps
package rsch_tb_pkg;

  // RING WORDS
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  localparam logic [2:0] NODE_TOP = 3'd0;
  localparam logic [2:0] NODE_FLOW_TABLE = 3'd1;
  localparam logic [2:0] NODE_SLICE0 = 3'd2;
  localparam logic [2:0] NODE_SENSOR = 3'd6;
  localparam logic [2:0] NODE_NONE = 3'd7;

  localparam logic [31:0] ERROR_NOT_READY = 32'd1;
  localparam logic [31:0] ERROR_RANGE = 32'd2;
  localparam logic [31:0] ERROR_NO_REGISTER = 32'd3;
  localparam logic [31:0] ERROR_BUSY = 32'd4;

  // REGISTERS
  localparam logic [10:0] TOP_DEFAULT_QUEUE = 11'h000;
  localparam logic [10:0] TOP_FLOW_MISS_COUNT = 11'h001;
  localparam logic [10:0] TOP_STATUS = 11'h002;

  localparam int SLICE_LIMIT = 0;
  localparam int SLICE_SEQUENCE = 1;
  localparam int SLICE_OCCUPANCY = 2;
  localparam int SLICE_WINDOW_LOW = 3;
  localparam int SLICE_WINDOW_HIGH = 4;
  localparam int SLICE_COUNTERS = 5;

  localparam int COUNTER_DROPPED = 0;
  localparam int COUNTER_UNDERFLOW = 1;
  localparam int COUNTER_INITIALIZED = 2;

  // LINK SIZES
  localparam int QUEUES = 1024;
  localparam int FLOWS = 4096;
  localparam int WINDOW = 64;
  localparam int DSP_CREDITS = 16;
  localparam int CMP_CREDITS = 8;
  localparam int PARK_ENTRIES = 8;
  localparam int INIT_CYCLES = 256;        // flow table zeroing, the longest initialization
  localparam int SLICE_INIT_CYCLES = 128;  // one write to every row of the slice memories
  localparam int RESET_SETTLE = 6;         // core or ring edges before a port reset has surely acted

  // RUN SETTINGS
  real core_period_ns = 1.25;
  localparam real RING_PERIOD_NS = 5.0;

  // CHECK REPORTING
  int error_count;
  int core_cycle;
  string test_name;

  function automatic void check_failed(string message);
    error_count++;
    if (error_count <= 20) begin
      $display("CHECK FAILED [%s] cycle %0d: %s", test_name, core_cycle, message);
    end
  endfunction

  // WORD FORMATS
  function automatic logic [47:0] ring_word(logic [1:0] kind, logic [2:0] node, logic [10:0] address,
                                            logic [31:0] data);
    return {kind, node, address, data};
  endfunction

  function automatic logic [2:0] slice_node(logic [9:0] queue);
    return NODE_SLICE0 + 3'(queue[9:8]);
  endfunction

  function automatic logic [10:0] slice_address(int register, logic [7:0] local_queue);
    return {3'(register), local_queue};
  endfunction

  function automatic logic [15:0] flow_entry(logic [9:0] queue);
    return {1'b1, 5'd0, queue};
  endfunction

  function automatic string ring_text(logic [47:0] word);
    return $sformatf("{kind %0d node %0d address 0x%03h data 0x%08h}", word[47:46], word[45:43], word[42:32],
                     word[31:0]);
  endfunction

endpackage
