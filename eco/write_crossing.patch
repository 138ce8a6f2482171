diff -ru rtl/vtu_config.sv rtl/vtu_config.sv
--- rtl/vtu_config.sv
+++ rtl/vtu_config.sv
@@ -54,6 +54,9 @@
   logic        register_access;
   logic        register_write;
   logic        table_issued;
+  logic        table_decoded;
+  logic        write_waiting;
+  logic        request_taken;
   logic        table_done;
   logic        answer_done;
   logic [15:0] write_count;
@@ -91,11 +94,17 @@
   // capture itself. A toggle that a ring reset clears reaches the decode no
   // earlier than the clk edge at which crossing_run falls, so the access that
   // it starts is never applied.
+  // A table write is answered as soon as it is decoded and waits in the held
+  // registers for its slot, so the next request stays in the crossing until
+  // the write is taken.
   assign request_arrived = request_sync != request_seen;
+  assign request_taken = request_arrived && !write_waiting;
 
   always_ff @(posedge clk) begin
-    request_seen <= request_sync;
-    if (request_arrived) begin
+    if (!write_waiting) begin
+      request_seen <= request_sync;
+    end
+    if (request_taken) begin
       held_write <= request_write;
       held_address <= request_address;
       held_data <= request_data;
@@ -125,7 +134,8 @@
   assign register_access = request_waiting && !hit_table;
   assign register_write = register_access && held_write;
 
-  assign table_request = request_waiting && hit_table && !table_issued;
+  assign table_decoded = request_waiting && hit_table && !table_issued;
+  assign table_request = table_decoded || write_waiting;
   assign table_write = held_write;
   assign table_word = held_address[8:0];
   assign table_data = held_data;
@@ -188,7 +198,7 @@
 
   // answer crossing
   assign table_done = table_answered && table_issued;
-  assign answer_done = register_access || (table_taken && held_write) || table_done;
+  assign answer_done = register_access || (table_decoded && held_write) || table_done;
 
   // While either reset is seen, the answer follows the request toggle, so a
   // request in the crossing is dropped and both ends agree once both run. The
@@ -198,10 +208,16 @@
     if (!crossing_run) begin
       answer_state <= request_sync;
       table_issued <= 1'b0;
+      write_waiting <= 1'b0;
     end else begin
       if (answer_done) begin
         answer_state <= ~answer_state;
       end
+      if (table_decoded && held_write) begin
+        write_waiting <= 1'b1;
+      end else if (table_taken) begin
+        write_waiting <= 1'b0;
+      end
       if (table_taken && !held_write) begin
         table_issued <= 1'b1;
       end else if (table_done) begin
diff -ru rtl/vtu_table_port.sv rtl/vtu_table_port.sv
--- rtl/vtu_table_port.sv
+++ rtl/vtu_table_port.sv
@@ -54,7 +54,12 @@
   // the access stays on table_op_* until the edge after its address loads, where the
   // datapath forwards a written word to lane A
   assign done = table_op_write ? |table_op_select : table_answered;
-  assign start = slot_count == 5'd0 && table_request;
+
+  // A new access starts in the cycle that ends the one before it, so that an
+  // XAT write frees the port every 14 cycles, less than the 15 that a ring
+  // frame lasts. The held access is loaded at the slot edge, two edges later,
+  // since the written word is forwarded to lane A in the cycle after done.
+  assign start = (slot_count == 5'd0 || done) && table_request;
 
   // a request that a reset withdraws before the slot edge leaves the slot empty
   assign abandon = slot_count == COUNT_TAKE && !table_request;
@@ -79,7 +84,7 @@
 
   // held access
   always_ff @(posedge clk) begin
-    if (start) begin
+    if (table_taken) begin
       access_select <= table_select;
       table_op_write <= table_write;
       table_op_word <= table_word;
