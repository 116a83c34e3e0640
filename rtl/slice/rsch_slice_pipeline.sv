// Two-cycle operation pipeline of the slice, from arbitration to the write back of its tables.
module rsch_slice_pipeline #(
  parameter int DISPATCH_ENTRIES = 16,
  parameter int PARK_ENTRIES = 8,
  parameter int RELEASE_ENTRIES = 8,
  localparam int DISPATCH_COUNT_WIDTH = $clog2(DISPATCH_ENTRIES + 1),
  localparam int RELEASE_COUNT_WIDTH = $clog2(RELEASE_ENTRIES + 1),
  localparam int PARK_COUNT_WIDTH = $clog2(PARK_ENTRIES + 1)
) (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic scan_en,
  input  logic [1:0] slice_id,
  output logic ready,
  // input buffers
  input  logic admit_valid,
  input  logic [7:0] admit_queue,
  input  logic [63:0] admit_descriptor,
  output logic admit_take,
  input  logic complete_valid,
  input  logic [7:0] complete_queue,
  input  logic [5:0] complete_sequence,
  output logic complete_take,
  input  logic credit_valid,
  input  logic [7:0] credit_queue,
  input  logic [6:0] credit_count,
  output logic credit_take,
  // dispatch and release buffers
  input  logic [DISPATCH_COUNT_WIDTH-1:0] dispatch_count,
  output logic dispatch_push,
  output logic [79:0] dispatch_data,
  input  logic [RELEASE_COUNT_WIDTH-1:0] release_count,
  output logic release_push,
  output logic [22:0] release_data,
  // configuration access
  input  logic access_valid,
  input  logic access_write,
  input  logic [10:0] access_address,
  input  logic [31:0] access_data,
  output logic access_done,
  output logic access_error,
  output logic [31:0] access_result
);

  import rsch_pkg::*;

  localparam logic [2:0] REGISTER_LIMIT = 3'd0;
  localparam logic [2:0] REGISTER_SEQUENCE = 3'd1;
  localparam logic [2:0] REGISTER_OCCUPANCY = 3'd2;
  localparam logic [2:0] REGISTER_WINDOW_LOW = 3'd3;
  localparam logic [2:0] REGISTER_WINDOW_HIGH = 3'd4;
  localparam logic [2:0] REGISTER_COUNTERS = 3'd5;

  localparam logic [DISPATCH_COUNT_WIDTH-1:0] DISPATCH_LAST = DISPATCH_COUNT_WIDTH'(DISPATCH_ENTRIES - 1);
  localparam logic [RELEASE_COUNT_WIDTH-1:0] RELEASE_LAST = RELEASE_COUNT_WIDTH'(RELEASE_ENTRIES - 1);

  // The limit field holds the limit modulo 64, so the zero left by initialization means 64.
  function automatic logic below_limit(logic [6:0] outstanding, logic [5:0] limit);
    below_limit = !outstanding[6] && (limit == 6'd0 || outstanding[5:0] < limit);
  endfunction

  // INITIALIZATION
  logic [6:0] initialize_row;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      initialize_row <= '0;
      ready <= 1'b0;
    end else if (!ready) begin
      initialize_row <= initialize_row + 1'b1;
      if (initialize_row == 7'd127) begin
        ready <= 1'b1;
      end
    end
  end

  // SECOND CYCLE STATE
  logic s2_admit;
  logic s2_reissue;
  logic s2_credit;
  logic s2_complete;
  logic s2_config;
  logic [7:0] s2_queue;
  logic [5:0] s2_sequence;
  logic [6:0] s2_count;
  logic [PARK_ENTRIES-1:0] s2_entry;
  logic [63:0] s2_descriptor;
  logic s2_write;
  logic [2:0] s2_register;
  logic [1:0] s2_error;

  // CONFIGURATION REQUEST
  // The bridge holds the access fields until access_done, so they are read in both cycles.
  logic config_pending;
  logic [3:0] config_wait;
  logic config_urgent;
  logic [2:0] config_register;
  logic [7:0] config_queue;
  logic limit_in_range;
  logic [1:0] config_error;

  assign config_register = access_address[10:8];
  assign config_queue = access_address[7:0];
  assign limit_in_range = access_data >= 32'd1 && access_data <= 32'd64;
  assign config_urgent = config_pending && config_wait == 4'd15;

  always_comb begin
    case (config_register)
      REGISTER_LIMIT: config_error = access_write && !limit_in_range ? ERROR_RANGE[1:0] : 2'd0;
      REGISTER_SEQUENCE,
      REGISTER_OCCUPANCY,
      REGISTER_WINDOW_LOW,
      REGISTER_WINDOW_HIGH: config_error = access_write ? ERROR_NO_REGISTER[1:0] : 2'd0;
      REGISTER_COUNTERS: config_error = access_write || config_queue > 8'd2 ? ERROR_NO_REGISTER[1:0] : 2'd0;
      default: config_error = ERROR_NO_REGISTER[1:0];
    endcase
  end

  // ARBITRATION
  logic dispatch_room;
  logic release_room;
  logic park_room;
  logic reissue_ready;
  logic [PARK_ENTRIES-1:0] reissue_entry;
  logic [7:0] reissue_queue;
  logic [63:0] reissue_descriptor;
  logic credit_go;
  logic complete_go;
  logic config_go;
  logic reissue_go;
  logic admit_go;
  logic grant_credit;
  logic grant_complete;
  logic grant_config;
  logic grant_reissue;
  logic grant_admit;
  logic [7:0] select_queue;

  // Rooms count the entry that the operation in its second cycle may still fill.
  assign dispatch_room = s2_admit || s2_reissue ? dispatch_count < DISPATCH_LAST : dispatch_count <= DISPATCH_LAST;
  assign release_room = s2_complete ? release_count < RELEASE_LAST : release_count <= RELEASE_LAST;

  assign credit_go = ready && credit_valid;
  assign complete_go = ready && complete_valid && release_room;
  assign config_go = ready && config_pending;
  assign reissue_go = ready && reissue_ready && dispatch_room;
  assign admit_go = ready && admit_valid && dispatch_room && park_room;

  assign grant_credit = credit_go && !config_urgent;
  assign grant_complete = complete_go && !credit_go && !config_urgent;
  assign grant_config = config_go && (config_urgent || (!credit_go && !complete_go));
  assign grant_reissue = reissue_go && !credit_go && !complete_go && !config_go;
  assign grant_admit = admit_go && !credit_go && !complete_go && !config_go && !reissue_go;

  assign admit_take = grant_admit;
  assign complete_take = grant_complete;
  assign credit_take = grant_credit;

  assign select_queue = ({8{grant_credit}} & credit_queue)
                      | ({8{grant_complete}} & complete_queue)
                      | ({8{grant_config}} & config_queue)
                      | ({8{grant_reissue}} & reissue_queue)
                      | ({8{grant_admit}} & admit_queue);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      config_pending <= 1'b0;
      config_wait <= '0;
    end else begin
      if (access_valid) begin
        config_pending <= 1'b1;
      end else if (grant_config) begin
        config_pending <= 1'b0;
      end
      if (!config_pending || grant_config) begin
        config_wait <= '0;
      end else if (!config_urgent) begin
        config_wait <= config_wait + 1'b1;
      end
    end
  end

  // OPERATION REGISTERS
  logic descriptor_clk;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s2_admit <= 1'b0;
      s2_reissue <= 1'b0;
      s2_credit <= 1'b0;
      s2_complete <= 1'b0;
      s2_config <= 1'b0;
      s2_entry <= '0;
    end else begin
      s2_admit <= grant_admit;
      s2_reissue <= grant_reissue;
      s2_credit <= grant_credit;
      s2_complete <= grant_complete;
      s2_config <= grant_config;
      s2_entry <= {PARK_ENTRIES{grant_reissue}} & reissue_entry;
    end
  end

  always_ff @(posedge clk) begin
    s2_queue <= select_queue;
    s2_sequence <= complete_sequence;
    s2_count <= credit_count;
    s2_write <= access_write;
    s2_register <= config_register;
    s2_error <= config_error;
  end

  rsch_clock_gate u_descriptor_gate (
    .clk(clk),
    .enable(grant_admit || grant_reissue),
    .scan_en(scan_en),
    .gated_clk(descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    s2_descriptor <= grant_reissue ? reissue_descriptor : admit_descriptor;
  end

  // TABLES
  logic [63:0] bitmap_row;
  logic [63:0] head_next_row;
  logic [63:0] credit_row;
  logic [63:0] bitmap_after;
  logic [63:0] head_next_after;
  logic [63:0] credit_after;
  logic limit_write;

  rsch_slice_table #(.BANKS(2)) u_bitmap (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .initialize(!ready),
    .initialize_row(initialize_row),
    .read_enable(grant_complete || grant_config),
    .read_key(select_queue),
    .row(bitmap_row),
    .write_enable(s2_complete),
    .write_row(bitmap_after)
  );

  rsch_slice_table u_head_next (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .initialize(!ready),
    .initialize_row(initialize_row),
    .read_enable(grant_admit || grant_reissue || grant_complete || grant_config),
    .read_key(select_queue[7:1]),
    .row(head_next_row),
    .write_enable(s2_admit || s2_reissue || s2_complete),
    .write_row(head_next_after)
  );

  rsch_slice_table u_credit (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .initialize(!ready),
    .initialize_row(initialize_row),
    .read_enable(grant_admit || grant_reissue || grant_credit || grant_config),
    .read_key(select_queue[7:1]),
    .row(credit_row),
    .write_enable(s2_admit || s2_reissue || s2_credit || limit_write),
    .write_row(credit_after)
  );

  // QUEUE STATE
  logic [31:0] head_next_half;
  logic [12:0] credit_half;
  logic [15:0] head;
  logic [15:0] next;
  logic [5:0] limit;
  logic [6:0] outstanding;

  assign head_next_half = s2_queue[0] ? head_next_row[63:32] : head_next_row[31:0];
  assign credit_half = s2_queue[0] ? credit_row[44:32] : credit_row[12:0];
  assign head = head_next_half[15:0];
  assign next = head_next_half[31:16];
  assign limit = credit_half[5:0];
  assign outstanding = credit_half[12:6];

  // PARKING BUFFER
  logic park_push;
  logic [PARK_ENTRIES-1:0] park_remove;
  logic [PARK_ENTRIES-1:0] park_wake;
  logic [PARK_ENTRIES-1:0] park_sleep;
  logic lookup_parked;
  logic [PARK_ENTRIES-1:0] lookup_oldest;
  logic [PARK_COUNT_WIDTH-1:0] lookup_count;

  rsch_slice_parking #(.ENTRIES(PARK_ENTRIES)) u_parking (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .busy(s2_entry),
    .reissue_ready(reissue_ready),
    .reissue_entry(reissue_entry),
    .reissue_queue(reissue_queue),
    .reissue_descriptor(reissue_descriptor),
    .reserved(s2_admit),
    .room(park_room),
    .lookup_queue(s2_queue),
    .lookup_parked(lookup_parked),
    .lookup_oldest(lookup_oldest),
    .lookup_count(lookup_count),
    .push(park_push),
    .push_queue(s2_queue),
    .push_descriptor(s2_descriptor),
    .remove(park_remove),
    .wake(park_wake),
    .sleep(park_sleep)
  );

  // ADMIT AND REISSUE
  logic sequenced;
  logic [6:0] outstanding_more;

  assign sequenced = ((s2_admit && !lookup_parked) || s2_reissue) && below_limit(outstanding, limit);
  assign outstanding_more = outstanding + 1'b1;

  assign park_push = s2_admit && !sequenced;
  assign park_remove = {PARK_ENTRIES{s2_reissue && sequenced}} & s2_entry;
  assign park_sleep = {PARK_ENTRIES{s2_reissue && !sequenced}} & s2_entry;

  assign dispatch_push = sequenced;
  assign dispatch_data = {s2_descriptor, slice_id, s2_queue, next[5:0]};

  // CREDIT
  logic underflow;
  logic [6:0] outstanding_returned;

  assign underflow = s2_count > outstanding;
  assign outstanding_returned = underflow ? 7'd0 : outstanding - s2_count;

  // COMPLETE
  logic already_set;
  logic released;
  logic [63:0] window_next;
  logic [5:0] head_low_next;
  logic head_carry;
  logic [6:0] run;
  logic span_wide;
  logic head_below_next;
  logic head_above_next;
  logic from_head;
  logic before_next;
  logic in_window;
  logic accepted;
  logic [15:0] head_advanced;

  rsch_slice_window u_window (
    .window(bitmap_row),
    .complete_sequence(s2_sequence),
    .head(head[5:0]),
    .already_set(already_set),
    .released(released),
    .window_next(window_next),
    .head_next(head_low_next),
    .head_carry(head_carry),
    .run(run)
  );

  // The test (sequence - head) mod 64 < next - head is done as circular membership of the sequence
  // in [head, next) on the low bits, with a span of 64 or more found in parallel.
  assign span_wide = next - head >= 16'd64;
  assign head_below_next = head[5:0] < next[5:0];
  assign head_above_next = head[5:0] > next[5:0];
  assign from_head = s2_sequence >= head[5:0];
  assign before_next = s2_sequence < next[5:0];
  assign in_window = span_wide
                  || (head_below_next && from_head && before_next)
                  || (head_above_next && (from_head || before_next));
  assign accepted = s2_complete && in_window && !already_set;
  assign head_advanced = {head_carry ? head[15:6] + 1'b1 : head[15:6], head_low_next};

  assign release_push = accepted && released;
  assign release_data = {slice_id, s2_queue, head[5:0], run};

  // CONFIGURATION WRITE
  logic [5:0] limit_written;

  assign limit_write = s2_config && s2_write && s2_error == 2'd0;
  assign limit_written = access_data[5:0];

  // WAKE
  // Only the oldest parked event of a queue is ever woken, and a reissue leaves its own entry out
  // of the lookup, so the wake goes to the event behind it.
  logic wake;

  assign wake = lookup_parked
             && ((s2_reissue && sequenced && below_limit(outstanding_more, limit))
              || (s2_credit && below_limit(outstanding_returned, limit))
              || (limit_write && below_limit(outstanding, limit_written)));
  assign park_wake = {PARK_ENTRIES{wake}} & lookup_oldest;

  // WRITE BACK
  logic [15:0] head_after;
  logic [15:0] next_after;
  logic [6:0] outstanding_after;
  logic [5:0] limit_after;

  // A completion whose bit is already set leaves window_next equal to the row, so only the window
  // test selects the new row.
  assign bitmap_after = s2_complete && in_window ? window_next : bitmap_row;

  assign head_after = release_push ? head_advanced : head;
  assign next_after = sequenced ? next + 1'b1 : next;
  assign head_next_after = s2_queue[0] ? {next_after, head_after, head_next_row[31:0]}
                                       : {head_next_row[63:32], next_after, head_after};

  always_comb begin
    if (sequenced) begin
      outstanding_after = outstanding_more;
    end else if (s2_credit) begin
      outstanding_after = outstanding_returned;
    end else begin
      outstanding_after = outstanding;
    end
  end

  assign limit_after = limit_write ? limit_written : limit;
  assign credit_after = s2_queue[0] ? {19'd0, outstanding_after, limit_after, credit_row[31:0]}
                                    : {credit_row[63:32], 19'd0, outstanding_after, limit_after};

  // ERROR COUNTERS
  // The events are registered first to keep the 32-bit increments off the memory read path, so a
  // counter changes one cycle after the operation that it counts.
  logic dropped_event;
  logic underflow_event;
  logic [31:0] dropped_count;
  logic [31:0] underflow_count;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      dropped_event <= 1'b0;
      underflow_event <= 1'b0;
      dropped_count <= '0;
      underflow_count <= '0;
    end else begin
      dropped_event <= s2_complete && !accepted;
      underflow_event <= s2_credit && underflow;
      if (dropped_event) begin
        dropped_count <= dropped_count + 1'b1;
      end
      if (underflow_event) begin
        underflow_count <= underflow_count + 1'b1;
      end
    end
  end

  // CONFIGURATION RESPONSE
  logic [31:0] config_value;
  logic [31:0] counter_value;

  always_comb begin
    case (s2_queue[1:0])
      2'd0: counter_value = dropped_count;
      2'd1: counter_value = underflow_count;
      default: counter_value = {31'd0, ready};
    endcase
  end

  always_comb begin
    case (s2_register)
      REGISTER_LIMIT: config_value = s2_write ? access_data : {25'd0, limit == 6'd0, limit};
      REGISTER_SEQUENCE: config_value = {next, head};
      REGISTER_OCCUPANCY: config_value = {20'd0, 4'(lookup_count), 1'b0, outstanding};
      REGISTER_WINDOW_LOW: config_value = bitmap_row[31:0];
      REGISTER_WINDOW_HIGH: config_value = bitmap_row[63:32];
      default: config_value = counter_value;
    endcase
  end

  // CONFIG ANSWER
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      access_done <= 1'b0;
      access_error <= 1'b0;
      access_result <= '0;
    end else begin
      access_done <= s2_config;
      if (s2_config) begin
        access_error <= s2_error != 2'd0;
        access_result <= s2_error != 2'd0 ? {30'd0, s2_error} : config_value;
      end
    end
  end

endmodule
