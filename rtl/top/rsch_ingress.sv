// Event and completion ingress with the flow table and the mesh injection of ADMIT and COMPLETE flits.
module rsch_ingress #(parameter int CMP_ENTRIES = 8) (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic scan_en,

  input  logic evt_valid,
  output logic evt_ready,
  input  logic [63:0] evt_data,

  input  logic cmp_valid,
  input  logic [20:0] cmp_data,
  output logic cmp_credit,

  output logic admit_valid,
  output logic [79:0] admit_data,
  input  logic admit_credit,

  output logic complete_valid,
  output logic [79:0] complete_data,
  input  logic complete_credit,

  input  logic [9:0] default_queue,
  output logic miss,
  output logic initialized,

  input  logic table_access_valid,
  input  logic table_access_write,
  input  logic [10:0] table_access_address,
  input  logic [31:0] table_access_data,
  output logic table_access_done,
  output logic [31:0] table_access_result
);

  import rsch_pkg::*;

  localparam int ROUTER_ENTRIES = 4;   // input buffer of the router injection port
  localparam int ADMIT_ENTRIES = 2;
  localparam int CREDIT_WIDTH = $clog2(CMP_ENTRIES + 1);

  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_READ,
    TABLE_FINISH
  } table_state_t;

  // event port
  logic event_valid_in;
  logic event_ready_seen;              // evt_ready of the cycle the event was sampled
  logic [63:0] event_data_in;
  logic event_arrived;
  logic event_push;
  logic event_pop;
  logic event_empty;
  logic [63:0] event_head;
  logic [1:0] event_count;
  logic [1:0] event_count_next;

  // lookup
  logic lookup_head_valid;
  logic [63:0] lookup_head;
  logic lookup_bank;
  logic lookup_issue;
  logic lookup_valid;
  logic [63:0] lookup_descriptor;
  logic lookup_clk;
  logic [127:0] lookup_row;
  logic [15:0] lookup_entry;
  logic lookup_hit;
  logic [9:0] lookup_queue;

  // flow table
  logic initializing;
  logic [7:0] initialize_row;
  table_state_t table_state;
  logic table_bank;
  logic [7:0] table_row;
  logic [1:0] table_word;
  logic [127:0] table_read_row;
  logic [127:0] table_merged_row;
  logic [1:0] bank_busy;
  logic [1:0] bank_enable;
  logic [1:0] bank_write;
  logic [1:0][7:0] bank_address;
  logic [1:0][127:0] bank_write_data;
  logic [1:0][127:0] bank_read_data;

  // ADMIT injection
  logic admit_empty;
  logic [1:0] admit_count;
  logic [73:0] admit_head;
  logic admit_room;
  logic admit_send;
  logic [2:0] admit_credits;
  logic admit_clk;

  // completion port
  logic complete_valid_in;
  logic [20:0] complete_data_in;
  logic complete_arrived;
  logic complete_empty;
  logic [20:0] complete_buffer_head;
  logic complete_head_valid;
  logic [20:0] complete_head;
  logic complete_send;
  logic complete_push;
  logic complete_pop;
  logic [2:0] complete_credits;
  logic complete_clk;
  logic [CREDIT_WIDTH-1:0] credit_pending;   // completion credits owed to the link partner
  logic credit_issue;

  // EVENT INPUT REGISTER
  always_ff @(posedge clk) begin
    event_data_in <= evt_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      event_valid_in <= 1'b0;
      event_ready_seen <= 1'b0;
    end else begin
      event_valid_in <= evt_valid;
      event_ready_seen <= evt_ready;
    end
  end

  assign event_arrived = event_valid_in && event_ready_seen;

  // SKID BUFFER
  rsch_fifo #(.WIDTH(64), .DEPTH(2)) u_event_buffer (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .push(event_push),
    .push_data(event_data_in),
    .pop(event_pop),
    .head_data(event_head),
    .empty(event_empty),
    /* verilator lint_off PINCONNECTEMPTY */
    .full(),
    /* verilator lint_on PINCONNECTEMPTY */
    .count(event_count)
  );

  assign lookup_head_valid = !event_empty || event_arrived;
  assign lookup_head = event_empty ? event_data_in : event_head;
  assign event_push = event_arrived && !(event_empty && lookup_issue);
  assign event_pop = !event_empty && lookup_issue;
  assign event_count_next = event_count + 2'(event_push) - 2'(event_pop);

  // Ready is registered, so the event sampled next cycle and the one offered with the new ready both need room.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      evt_ready <= 1'b0;
    end else begin
      evt_ready <= initialized && (event_count_next == 2'd0 || (event_count_next == 2'd1 && !evt_ready));
    end
  end

  // LOOKUP ISSUE
  assign lookup_bank = lookup_head[FLOW_MSB];
  assign admit_room = 3'(admit_count) - 3'(admit_send) + 3'(lookup_valid) < 3'(ADMIT_ENTRIES);
  assign lookup_issue = lookup_head_valid && !bank_busy[lookup_bank] && admit_room;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= lookup_issue;
    end
  end

  rsch_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(lookup_issue),
    .scan_en(scan_en),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_descriptor <= lookup_head;
  end

  // LOOKUP RESULT
  assign lookup_row = bank_read_data[lookup_descriptor[FLOW_MSB]];
  assign lookup_entry = lookup_row[16*lookup_descriptor[2:0] +: 16];
  assign lookup_hit = lookup_entry[ENTRY_VALID];
  assign lookup_queue = lookup_hit ? lookup_entry[ENTRY_QUEUE_MSB:ENTRY_QUEUE_LSB] : default_queue;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      miss <= 1'b0;
    end else begin
      miss <= lookup_valid && !lookup_hit;
    end
  end

  // INITIALIZATION
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      initializing <= 1'b1;
      initialize_row <= '0;
      initialized <= 1'b0;
    end else begin
      if (initializing) begin
        initialize_row <= initialize_row + 1'b1;
      end
      if (initialize_row == 8'hff) begin
        initializing <= 1'b0;
      end
      initialized <= !initializing;
    end
  end

  // TABLE ACCESS
  // A ring access reads the row, then writes it back merged, and holds off only lookups of its own bank.
  assign table_bank = table_access_address[10];
  assign table_row = table_access_address[9:2];
  assign table_word = table_access_address[1:0];

  assign table_read_row = bank_read_data[table_bank];

  for (genvar w = 0; w < 4; w++) begin : g_merge
    assign table_merged_row[32*w +: 32] = table_word == 2'(w) ? table_access_data : table_read_row[32*w +: 32];
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      table_state <= TABLE_IDLE;
      table_access_done <= 1'b0;
    end else begin
      table_access_done <= table_state == TABLE_FINISH;
      case (table_state)
        TABLE_IDLE: begin
          if (table_access_valid) begin
            table_state <= TABLE_READ;
          end
        end
        TABLE_READ: begin
          table_state <= TABLE_FINISH;
        end
        default: begin
          table_state <= TABLE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (table_state == TABLE_FINISH) begin
      table_access_result <= table_access_write ? table_access_data : table_read_row[32*table_word +: 32];
    end
  end

  // BANK PORTS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic table_read_here;
    logic table_write_here;
    logic table_here;

    assign table_read_here = table_state == TABLE_READ && table_bank == 1'(b);
    assign table_write_here = table_state == TABLE_FINISH && table_access_write && table_bank == 1'(b);
    assign table_here = table_read_here || table_write_here;

    assign bank_busy[b] = initializing || table_here;
    assign bank_enable[b] = bank_busy[b] || (lookup_issue && lookup_bank == 1'(b));
    assign bank_write[b] = initializing || table_write_here;
    assign bank_address[b] = initializing ? initialize_row : table_here ? table_row : lookup_head[10:3];
    assign bank_write_data[b] = initializing ? '0 : table_merged_row;
  end

  rsch_ram_256x128 u_bank0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write_enable(bank_write[0]),
    .address(bank_address[0]),
    .write_data(bank_write_data[0]),
    .read_data(bank_read_data[0])
  );

  rsch_ram_256x128 u_bank1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write_enable(bank_write[1]),
    .address(bank_address[1]),
    .write_data(bank_write_data[1]),
    .read_data(bank_read_data[1])
  );

  // ADMIT QUEUE
  // The lookup never stalls after the read, so an event is issued only with room for every result in flight.
  rsch_fifo #(.WIDTH(74), .DEPTH(ADMIT_ENTRIES)) u_admit_buffer (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .push(lookup_valid),
    .push_data({lookup_queue, lookup_descriptor}),
    .pop(admit_send),
    .head_data(admit_head),
    .empty(admit_empty),
    /* verilator lint_off PINCONNECTEMPTY */
    .full(),
    /* verilator lint_on PINCONNECTEMPTY */
    .count(admit_count)
  );

  // ADMIT INJECTION
  assign admit_send = !admit_empty && admit_credits != '0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      admit_valid <= 1'b0;
      admit_credits <= 3'(ROUTER_ENTRIES);
    end else begin
      admit_valid <= admit_send;
      admit_credits <= admit_credits - 3'(admit_send) + 3'(admit_credit);
    end
  end

  rsch_clock_gate u_admit_gate (
    .clk(clk),
    .enable(admit_send),
    .scan_en(scan_en),
    .gated_clk(admit_clk)
  );

  always_ff @(posedge admit_clk) begin
    admit_data <= {CLASS_ADMIT, admit_head[73:72], 4'b0, admit_head[71:64], admit_head[63:0]};
  end

  // COMPLETION INPUT REGISTER
  always_ff @(posedge clk) begin
    complete_data_in <= cmp_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      complete_valid_in <= 1'b0;
    end else begin
      complete_valid_in <= cmp_valid;
    end
  end

  // The link partner holds no credit before initialization ends, so anything arriving earlier is dropped.
  assign complete_arrived = complete_valid_in && initialized;

  // COMPLETION BUFFER
  rsch_fifo #(.WIDTH(21), .DEPTH(CMP_ENTRIES)) u_complete_buffer (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .push(complete_push),
    .push_data(complete_data_in),
    .pop(complete_pop),
    .head_data(complete_buffer_head),
    .empty(complete_empty),
    /* verilator lint_off PINCONNECTEMPTY */
    .full(),
    .count()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign complete_head_valid = !complete_empty || complete_arrived;
  assign complete_head = complete_empty ? complete_data_in : complete_buffer_head;
  assign complete_send = complete_head_valid && complete_credits != '0;
  assign complete_push = complete_arrived && !(complete_empty && complete_send);
  assign complete_pop = !complete_empty && complete_send;

  // COMPLETE INJECTION
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      complete_valid <= 1'b0;
      complete_credits <= 3'(ROUTER_ENTRIES);
    end else begin
      complete_valid <= complete_send;
      complete_credits <= complete_credits - 3'(complete_send) + 3'(complete_credit);
    end
  end

  rsch_clock_gate u_complete_gate (
    .clk(clk),
    .enable(complete_send),
    .scan_en(scan_en),
    .gated_clk(complete_clk)
  );

  always_ff @(posedge complete_clk) begin
    complete_data <= {CLASS_COMPLETE, complete_head[CMP_QUEUE_MSB-:2], 57'b0, complete_head[CMP_QUEUE_LSB+:8],
                      complete_head[CMP_SEQUENCE_MSB:CMP_SEQUENCE_LSB], complete_head[CMP_CORE_MSB:CMP_CORE_LSB]};
  end

  // COMPLETION CREDITS
  // The pending count starts full, so the partner gets its whole allowance one pulse a cycle after initialization.
  assign credit_issue = initialized && credit_pending != '0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      credit_pending <= CREDIT_WIDTH'(CMP_ENTRIES);
      cmp_credit <= 1'b0;
    end else begin
      credit_pending <= credit_pending - CREDIT_WIDTH'(credit_issue) + CREDIT_WIDTH'(complete_send);
      cmp_credit <= credit_issue;
    end
  end

endmodule
