--- tb/vtu_tb.sv
+++ tb/vtu_tb.sv
@@ -817,7 +817,9 @@
   bit ring_checking = 0;
   bit ring_reset_at_edge = 1;
   int release_edges = 2;
-  int core_release_edges = 3;
+  int core_release_edges = 6;
+  int core_fall_edges = 0;
+  bit core_fell = 0;
   int gap_percent = 0;
   bit ring_trace = 0;
 
@@ -899,10 +901,12 @@
       allowed[STATUS_ACCEPTED] = 1;
       if (ring_cycle <= busy_until) allowed[STATUS_BUSY] = 1;
     end
-    if (core_release_edges < 3) begin
+    // the ring side sees the core reset from the third or fourth edge after rst_n falls to the fourth or fifth
+    // edge after the release
+    if (core_fall_edges >= 4 && core_release_edges <= 4) begin
       for (int i = 0; i < 4; i++) allowed[i] = 0;
       allowed[STATUS_REFUSED] = 1;
-    end
+    end else if (core_fall_edges >= 3 && core_release_edges <= 5) allowed[STATUS_REFUSED] = 1;
   endfunction
 
   function automatic void readback_candidates();
@@ -939,8 +943,9 @@
     bit enabled;
     address = frame_address;
     data = {frame_high, ring_driven.data};
-    // a request cut off by a core reset between its word 0 and its crossing is dropped
-    if (!rst_n || core_reset_asserted_at > frame_started_at) begin
+    // a request cut off by a core reset between its word 0 and its crossing is dropped, and so is one whose word 0
+    // was taken in the first three edges after rst_n fell, while the ring side still sees the core reset at word 3
+    if (!rst_n || core_reset_asserted_at > frame_started_at - 3 * ring_period_ns - 1.0 && core_release_edges <= 4) begin
       if (frame_command == COMMAND_READ) begin
         read_count++;
       end
@@ -1188,8 +1193,11 @@
       @(posedge ring_clk);
       ring_reset_at_edge = ring_rst_n;
       // core reset as the ring side sees it
+      if (core_fell) core_fall_edges = 1;
+      else if (core_fall_edges > 0 && core_fall_edges < 6) core_fall_edges++;
+      core_fell = 0;
       if (!rst_n) core_release_edges = 0;
-      else if (core_release_edges < 3) core_release_edges++;
+      else if (core_release_edges < 6) core_release_edges++;
       #1;
       ring_tick();
     end
@@ -1248,8 +1256,9 @@
   // resets
   function automatic void core_reset_asserted();
     core_reset_asserted_at = $realtime;
-    // restart the ring side count here too, because a reset pulse can fall between two ring_clk edges
+    // restart the ring side counts here too, because a reset pulse can fall between two ring_clk edges
     core_release_edges = 0;
+    core_fell = 1;
     for (int lane = 0; lane < 2; lane++) expected[lane].delete();
     for (int i = 0; i < table_queue.size(); i++)
       if (table_queue[i].slot < 0 || table_queue[i].slot > edges) begin
