diff -ru rtl/vtu.sv rtl/vtu.sv
--- rtl/vtu.sv
+++ rtl/vtu.sv
@@ -46,6 +46,7 @@
   logic                              ring_rst_sync_n;
   logic                              core_rst_ring_n;
   logic                              ring_rst_core_n;
+  logic                              node_core_run;
 
   // ring crossing
   logic                              request_toggle;
@@ -199,6 +200,7 @@
     .ring_clk(ring_clk),
     .ring_rst_n(ring_rst_sync_n),
     .core_rst_ring_n(core_rst_ring_n),
+    .core_run(node_core_run),
     .ring_in_valid(ring_in_valid),
     .ring_in_sof(ring_in_sof),
     .ring_in_data(ring_in_data),
@@ -217,6 +219,7 @@
     .clk(clk),
     .rst_n(core_rst_n),
     .ring_rst_core_n(ring_rst_core_n),
+    .node_core_run(node_core_run),
     .request_toggle(request_toggle),
     .request_write(request_write),
     .request_address(request_address),
diff -ru rtl/vtu_config.sv rtl/vtu_config.sv
--- rtl/vtu_config.sv
+++ rtl/vtu_config.sv
@@ -2,6 +2,7 @@
   input  logic                                clk,
   input  logic                                rst_n,
   input  logic                                ring_rst_core_n,
+  input  logic                                node_core_run,
   input  logic                                request_toggle,
   input  logic                                request_write,
   input  logic [15:0]                         request_address,
@@ -29,7 +30,10 @@
 
   import vtu_pkg::*;
 
-  logic        clear_n;
+  logic [1:0]  core_run_sync;
+  logic [1:0]  ring_run_sync;
+  logic [1:0]  node_run_sync;
+  logic        crossing_run;
   logic        request_sync;
   logic        request_seen;
   logic        request_arrived;
@@ -37,6 +41,7 @@
   logic [15:0] held_address;
   logic [31:0] held_data;
   logic        request_waiting;
+  logic        answer_state;
   logic        hit_control;
   logic        hit_write_count;
   logic        hit_info;
@@ -54,12 +59,28 @@
   logic [15:0] write_count;
   logic [31:0] register_read_data;
 
-  // either reset clears the core end of the handshake
-  assign clear_n = rst_n & ring_rst_core_n;
+  // Reset-domain rule of the crossing: no reset clears the core end of the
+  // handshake asynchronously. Each reset reaches it as a level sampled by two
+  // clk flops with no reset of their own, so that it changes only at clk
+  // edges: the core reset through its own synchronized reset, the ring reset
+  // through its clk-domain synchronizer. While either level shows a reset, no
+  // access is applied or answered and the core takes every posted request as
+  // answered without applying it.
+  // The ring node's own view of the core reset comes back as a third level,
+  // so that a request that the node posted before it saw a short core reset
+  // is dropped like any other, and the node finds nothing outstanding once
+  // it accepts frames again.
+  always_ff @(posedge clk) begin
+    core_run_sync <= {core_run_sync[0], rst_n};
+    ring_run_sync <= {ring_run_sync[0], ring_rst_core_n};
+    node_run_sync <= {node_run_sync[0], node_core_run};
+  end
+
+  assign crossing_run = core_run_sync[1] & ring_run_sync[1] & node_run_sync[1];
 
   vtu_sync u_request_sync (
     .clk   (clk),
-    .rst_n (clear_n),
+    .rst_n (1'b1),
     .d     (request_toggle),
     .q     (request_sync)
   );
@@ -67,26 +88,21 @@
   // The held request is captured into core registers in the cycle that its
   // toggle comes out of the synchronizer, and the access decodes the copy one
   // cycle later, so that no core path starts at a ring register but for the
-  // capture itself.
+  // capture itself. A toggle that a ring reset clears reaches the decode no
+  // earlier than the clk edge at which crossing_run falls, so the access that
+  // it starts is never applied.
   assign request_arrived = request_sync != request_seen;
 
-  always_ff @(posedge clk or negedge clear_n) begin
-    if (!clear_n) begin
-      request_seen <= 1'b0;
-      held_write <= 1'b0;
-      held_address <= '0;
-      held_data <= '0;
-    end else begin
-      request_seen <= request_sync;
-      if (request_arrived) begin
-        held_write <= request_write;
-        held_address <= request_address;
-        held_data <= request_data;
-      end
+  always_ff @(posedge clk) begin
+    request_seen <= request_sync;
+    if (request_arrived) begin
+      held_write <= request_write;
+      held_address <= request_address;
+      held_data <= request_data;
     end
   end
 
-  assign request_waiting = request_seen != answer_toggle;
+  assign request_waiting = request_seen != answer_state && crossing_run;
 
   // address decode
   assign hit_control = held_address == ADDRESS_CONTROL;
@@ -174,13 +190,17 @@
   assign table_done = table_answered && table_issued;
   assign answer_done = register_access || (table_taken && held_write) || table_done;
 
-  always_ff @(posedge clk or negedge clear_n) begin
-    if (!clear_n) begin
-      answer_toggle <= 1'b0;
+  // While either reset is seen, the answer follows the request toggle, so a
+  // request in the crossing is dropped and both ends agree once both run. The
+  // toggle leaves one edge after the answer word is loaded: a core reset that
+  // falls on that load reaches the ring node first and cancels the completion.
+  always_ff @(posedge clk) begin
+    if (!crossing_run) begin
+      answer_state <= request_sync;
       table_issued <= 1'b0;
     end else begin
       if (answer_done) begin
-        answer_toggle <= ~answer_toggle;
+        answer_state <= ~answer_state;
       end
       if (table_taken && !held_write) begin
         table_issued <= 1'b1;
@@ -188,6 +208,7 @@
         table_issued <= 1'b0;
       end
     end
+    answer_toggle <= answer_state;
   end
 
   always_ff @(posedge clk) begin
diff -ru rtl/vtu_ring_node.sv rtl/vtu_ring_node.sv
--- rtl/vtu_ring_node.sv
+++ rtl/vtu_ring_node.sv
@@ -2,6 +2,7 @@
   input  logic        ring_clk,
   input  logic        ring_rst_n,
   input  logic        core_rst_ring_n,
+  output logic        core_run,
   input  logic        ring_in_valid,
   input  logic        ring_in_sof,
   input  logic [15:0] ring_in_data,
@@ -18,7 +19,7 @@
 
   import vtu_pkg::*;
 
-  logic        clear_n;
+  logic [1:0]  core_run_sync;
   logic        word_start;
   logic        word_next;
   logic        node_hit;
@@ -45,8 +46,17 @@
   logic [7:0]  readback_number;
   logic [31:0] readback_data;
 
-  // either reset clears the ring end of the handshake
-  assign clear_n = ring_rst_n & core_rst_ring_n;
+  // Reset-domain rule of the crossing: the ring reset clears the ring end of
+  // the handshake, and the core reset reaches it only as a level sampled by
+  // two ring_clk flops with no reset, so that it changes only at ring_clk
+  // edges. While that level shows the core in reset, frames are refused,
+  // nothing is posted or completed, and pending is cleared. The core answers
+  // every posted request unapplied meanwhile, so the toggles agree again.
+  always_ff @(posedge ring_clk) begin
+    core_run_sync <= {core_run_sync[0], core_rst_ring_n};
+  end
+
+  assign core_run = core_run_sync[1];
 
   // word decode
   assign word_start = ring_in_valid & ring_in_sof;
@@ -59,7 +69,7 @@
   // only a read in the crossing makes a frame busy, since a write completes
   // within three edges, before the next frame's word 3 can post
   always_comb begin
-    if (!core_rst_ring_n) begin
+    if (!core_run) begin
       status = STATUS_REFUSED;
     end else if (command_request && pending) begin
       status = STATUS_BUSY;
@@ -103,8 +113,8 @@
     end
   end
 
-  always_ff @(posedge ring_clk or negedge clear_n) begin
-    if (!clear_n) begin
+  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
       frame_request <= 1'b0;
     end else if (word_start) begin
       frame_request <= node_hit && status == STATUS_ACCEPTED && command_request;
@@ -130,14 +140,14 @@
   // request crossing
   vtu_sync u_answer_sync (
     .clk   (ring_clk),
-    .rst_n (clear_n),
+    .rst_n (ring_rst_n),
     .d     (answer_toggle),
     .q     (answer_sync)
   );
 
   assign outstanding = request_toggle != answer_sync;
-  assign post = frame_request && word_next && word_index == 2'd3 && !outstanding;
-  assign complete = pending && !outstanding;
+  assign post = frame_request && word_next && word_index == 2'd3 && !outstanding && core_run;
+  assign complete = pending && !outstanding && core_run;
 
   always_ff @(posedge ring_clk) begin
     if (post) begin
@@ -147,15 +157,17 @@
     end
   end
 
-  always_ff @(posedge ring_clk or negedge clear_n) begin
-    if (!clear_n) begin
+  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
       request_toggle <= 1'b0;
       pending <= 1'b0;
     end else begin
       if (post) begin
         request_toggle <= ~request_toggle;
       end
-      if (post && !frame_write) begin
+      if (!core_run) begin
+        pending <= 1'b0;
+      end else if (post && !frame_write) begin
         pending <= 1'b1;
       end else if (complete) begin
         pending <= 1'b0;
