--- a/rtl/top/rsch_ingress.sv
+++ b/rtl/top/rsch_ingress.sv
@@ -21,6 +21,7 @@
   input  logic complete_credit,
 
   input  logic [9:0] default_queue,
+  input  logic drop_miss,
   output logic miss,
   output logic initialized,
 
@@ -68,6 +69,7 @@
   logic [15:0] lookup_entry;
   logic lookup_hit;
   logic [9:0] lookup_queue;
+  logic admit_push;
 
   // flow table
   logic initializing;
@@ -290,11 +292,14 @@
 
   // ADMIT QUEUE
   // The lookup never stalls after the read, so an event is issued only with room for every result in flight.
+  // A miss dropped under drop_miss still held its room, and leaves the buffer and its entry clocks untouched.
+  assign admit_push = lookup_valid && !(drop_miss && !lookup_hit);
+
   rsch_fifo #(.WIDTH(74), .DEPTH(ADMIT_ENTRIES)) u_admit_buffer (
     .clk(clk),
     .rst_sync_n(rst_sync_n),
     .scan_en(scan_en),
-    .push(lookup_valid),
+    .push(admit_push),
     .push_data({lookup_queue, lookup_descriptor}),
     .pop(admit_send),
     .head_data(admit_head),
--- a/rtl/top/rsch_top.sv
+++ b/rtl/top/rsch_top.sv
@@ -61,6 +61,7 @@
   logic initialized;
   logic miss;
   logic [9:0] default_queue;
+  logic drop_miss;
   logic table_access_valid;
   logic table_access_write;
   logic [10:0] table_access_address;
@@ -121,6 +122,7 @@
     .complete_data(inject_data[2]),
     .complete_credit(inject_credit[2]),
     .default_queue(default_queue),
+    .drop_miss(drop_miss),
     .miss(miss),
     .initialized(initialized),
     .table_access_valid(table_access_valid),
@@ -318,6 +320,7 @@
     .initialized(initialized),
     .miss(miss),
     .default_queue(default_queue),
+    .drop_miss(drop_miss),
     .table_access_valid(table_access_valid),
     .table_access_write(table_access_write),
     .table_access_address(table_access_address),
--- a/rtl/top/rsch_top_registers.sv
+++ b/rtl/top/rsch_top_registers.sv
@@ -13,6 +13,7 @@
   input  logic initialized,
   input  logic miss,
   output logic [9:0] default_queue,
+  output logic drop_miss,
 
   output logic table_access_valid,
   output logic table_access_write,
@@ -118,6 +119,7 @@
   always_ff @(posedge core_clk) begin
     if (!core_rst_sync_n) begin
       default_queue <= '0;
+      drop_miss <= 1'b0;
       register_done <= 1'b0;
       register_error <= 1'b0;
       register_result <= '0;
@@ -130,8 +132,9 @@
           ADDRESS_DEFAULT_QUEUE: begin
             if (access_write) begin
               default_queue <= access_data[9:0];
+              drop_miss <= access_data[10];
             end else begin
-              register_result <= {22'b0, default_queue};
+              register_result <= {21'b0, drop_miss, default_queue};
             end
           end
           ADDRESS_FLOW_MISS_COUNT: begin
