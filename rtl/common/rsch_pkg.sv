// Constants shared by the scheduler's units.
package rsch_pkg;

  // RING WORD
  localparam int RING_WIDTH = 48;

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  localparam int RING_KIND_MSB = 47;
  localparam int RING_KIND_LSB = 46;
  localparam int RING_NODE_MSB = 45;
  localparam int RING_NODE_LSB = 43;
  localparam int RING_ADDRESS_MSB = 42;
  localparam int RING_ADDRESS_LSB = 32;
  localparam int RING_DATA_MSB = 31;
  localparam int RING_DATA_LSB = 0;

  // NODE CODES
  localparam logic [2:0] NODE_TOP = 3'd0;
  localparam logic [2:0] NODE_FLOW_TABLE = 3'd1;
  localparam logic [2:0] NODE_SLICE0 = 3'd2;
  localparam logic [2:0] NODE_SENSOR = 3'd6;
  localparam logic [2:0] NODE_NONE = 3'd7;

  // ERROR CODES
  localparam logic [31:0] ERROR_NOT_READY = 32'd1;
  localparam logic [31:0] ERROR_RANGE = 32'd2;
  localparam logic [31:0] ERROR_NO_REGISTER = 32'd3;
  localparam logic [31:0] ERROR_BUSY = 32'd4;

  // FLIT
  localparam int FLIT_WIDTH = 80;

  localparam logic [1:0] CLASS_ADMIT = 2'd0;
  localparam logic [1:0] CLASS_COMPLETE = 2'd1;
  localparam logic [1:0] CLASS_CREDIT = 2'd2;

  localparam int FLIT_CLASS_MSB = 79;
  localparam int FLIT_CLASS_LSB = 78;
  localparam int FLIT_SLICE_MSB = 77;
  localparam int FLIT_SLICE_LSB = 76;

  localparam int ADMIT_QUEUE_MSB = 71;
  localparam int ADMIT_QUEUE_LSB = 64;
  localparam int ADMIT_DESCRIPTOR_MSB = 63;
  localparam int ADMIT_DESCRIPTOR_LSB = 0;

  localparam int COMPLETE_QUEUE_MSB = 18;
  localparam int COMPLETE_QUEUE_LSB = 11;
  localparam int COMPLETE_SEQUENCE_MSB = 10;
  localparam int COMPLETE_SEQUENCE_LSB = 5;
  localparam int COMPLETE_CORE_MSB = 4;
  localparam int COMPLETE_CORE_LSB = 0;

  localparam int CREDIT_QUEUE_MSB = 14;
  localparam int CREDIT_QUEUE_LSB = 7;
  localparam int CREDIT_COUNT_MSB = 6;
  localparam int CREDIT_COUNT_LSB = 0;

  // Payload bits that a class uses, from bit 0 up. The rest of a flit's payload is zero.
  function automatic int payload_width(logic [1:0] flit_class);
    case (flit_class)
      CLASS_ADMIT: return ADMIT_QUEUE_MSB + 1;
      CLASS_COMPLETE: return COMPLETE_QUEUE_MSB + 1;
      default: return CREDIT_QUEUE_MSB + 1;
    endcase
  endfunction

  // PORT WORDS
  localparam int FLOW_MSB = 11;
  localparam int FLOW_LSB = 0;

  localparam int CMP_QUEUE_MSB = 20;
  localparam int CMP_QUEUE_LSB = 11;
  localparam int CMP_SEQUENCE_MSB = 10;
  localparam int CMP_SEQUENCE_LSB = 5;
  localparam int CMP_CORE_MSB = 4;
  localparam int CMP_CORE_LSB = 0;

  localparam int DSP_DESCRIPTOR_MSB = 79;
  localparam int DSP_DESCRIPTOR_LSB = 16;
  localparam int DSP_QUEUE_MSB = 15;
  localparam int DSP_QUEUE_LSB = 6;
  localparam int DSP_SEQUENCE_MSB = 5;
  localparam int DSP_SEQUENCE_LSB = 0;

  localparam int REL_QUEUE_MSB = 22;
  localparam int REL_QUEUE_LSB = 13;
  localparam int REL_SEQUENCE_MSB = 12;
  localparam int REL_SEQUENCE_LSB = 7;
  localparam int REL_COUNT_MSB = 6;
  localparam int REL_COUNT_LSB = 0;

  // FLOW TABLE ENTRY
  localparam int ENTRY_VALID = 15;
  localparam int ENTRY_QUEUE_MSB = 9;
  localparam int ENTRY_QUEUE_LSB = 0;

endpackage
