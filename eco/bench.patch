--- tb/vtu_tb.sv
+++ tb/vtu_tb.sv
@@ -137,6 +137,7 @@
   initial begin
     ring_clk = 0;
     void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
+    void'($value$plusargs("ring_ns=%f", ring_period_ns));
     #(ring_phase_ns);
     forever #(ring_period_ns / 2.0) ring_clk = !ring_clk;
   end
@@ -817,7 +818,9 @@
   bit ring_checking = 0;
   bit ring_reset_at_edge = 1;
   int release_edges = 2;
-  int core_release_edges = 3;
+  int core_release_edges = 6;
+  int core_fall_edges = 0;
+  bit core_fell = 0;
   int gap_percent = 0;
   bit ring_trace = 0;
 
@@ -899,10 +902,12 @@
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
@@ -939,9 +944,11 @@
     bit enabled;
     address = frame_address;
     data = {frame_high, ring_driven.data};
-    // a request cut off by a core reset between its word 0 and its crossing is dropped
-    if (!rst_n || core_reset_asserted_at > frame_started_at) begin
-      if (frame_command == COMMAND_READ) begin
+    // a request cut off by a core reset between its word 0 and its crossing is dropped, and so is one whose word 0
+    // was taken in the first three edges after rst_n fell, while the ring side still sees the core reset at word 3
+    if (!rst_n || core_reset_asserted_at > frame_started_at - 3 * ring_period_ns - 1.0 && core_release_edges <= 4) begin
+      // a read is numbered only if it is posted, and the ring side posts nothing at an edge where it must refuse
+      if (frame_command == COMMAND_READ && !(core_fall_edges >= 4 && core_release_edges <= 4)) begin
         read_count++;
       end
       return;
@@ -1188,8 +1195,11 @@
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
@@ -1248,8 +1258,9 @@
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
@@ -2507,6 +2518,7 @@
     // rst_n alone: in mid-traffic, after odd and even request counts, in a request's crossing, and on a table write
     task run_core_reset();
       logic [31:0] value;
+      ring_frame cut;
       setup_tables(16, 256);
       open_lanes();
       start_traffic(TRAFFIC_RULES, 100, 100);
@@ -2529,8 +2541,8 @@
         release_core_reset();
         for (int p = 28; p < 32; p++) saved_default[p] = 0;
         // a frame in the first ring cycles after the release, then the reset values
-        // odd rounds hold word 0 of the first frame back to the third ring_clk edge after the release, which is
-        // the first edge that must accept it
+        // odd rounds hold word 0 of the first frame back to the third ring_clk edge after the release, which may
+        // still be refused
         if (round % 2 == 1) wait_ring(2);
         ring_read(ADDRESS_WRITE_COUNT, value);
         ring_read(ADDRESS_CONTROL, value);
@@ -2543,6 +2555,29 @@
         wait_cycles(100);
       end
 
+      // a read whose word 0 is taken at the first ring_clk edge after rst_n falls is accepted, but its word 3 comes
+      // after the ring side has seen the reset, so it is neither posted nor numbered
+      ring_idle();
+      next_ring_tick();
+      cut = make_frame(COMMAND_READ, VTU_NODE, ADDRESS_CONTROL, 0);
+      queue_frame(cut, 4);
+      assert_core_reset();
+      wait_done(cut);
+      frames.delete(cut.id);
+
+      // the release falls early in a ring_clk cycle and word 0 of a read is taken at the fourth edge after it, the
+      // last edge that must refuse it, so a release seen half a ring_clk cycle early accepts the read there
+      wait_cycles(random.between(2, 8));
+      next_ring_tick();
+      #(offset(12));
+      release_core_reset();
+      for (int p = 28; p < 32; p++) saved_default[p] = 0;
+      wait_ring(3);
+      ring_read(ADDRESS_CONTROL, value);
+      restore_registers();
+      open_lanes();
+      wait_cycles(100);
+
       stop_traffic();
       start_traffic(TRAFFIC_RULES, 60, 60);
       for (int t = 0; t < TABLES; t++) cut_table_writes(t, 200 + 14 * t);
@@ -2958,6 +2993,58 @@
       wait_cycles(100);
     endtask
 
+    // every XAT word written once by frames back to back under full traffic, then WRITE_COUNT and each word read back
+    task run_write_burst();
+      ring_frame burst [$];
+      int order [256];
+      logic [31:0] sent [256];
+      bit used [logic [31:0]];
+      logic [31:0] value;
+      int count_before;
+      int other;
+      setup_tables(8, 256);
+      open_lanes();
+      start_traffic(TRAFFIC_RULES, 100, 100);
+
+      // words in random order, each with data of its own
+      foreach (order[i]) order[i] = i;
+      for (int i = 255; i > 0; i--) begin
+        other = random.below(i + 1);
+        {order[i], order[other]} = {order[other], order[i]};
+      end
+      foreach (order[i]) begin
+        do value = random_action(-1);
+        while (used.exists(value));
+        used[value] = 1;
+        sent[order[i]] = value;
+        burst.push_back(make_frame(COMMAND_WRITE, VTU_NODE, ADDRESS_XAT + 16'(order[i]), value));
+      end
+
+      // the burst is queued whole, so no ring cycle between its frames is idle. With ring_clk 1% fast a frame lasts
+      // 14.85 clk cycles, and a table port that needs 15 per XAT write falls behind and loses writes.
+      count_before = model.write_count;
+      foreach (burst[i]) queue_frame(burst[i], 4);
+      foreach (burst[i]) begin
+        wait_done(burst[i]);
+        if (burst[i].status != STATUS_ACCEPTED)
+          fail($sformatf("write frame %0d of the burst, to XAT word %0d, has status %0d", i, order[i],
+                         burst[i].status));
+        frames.delete(burst[i].id);
+      end
+      stop_traffic();
+
+      // every accepted write applied
+      ring_read(ADDRESS_WRITE_COUNT, value);
+      if (value != 32'((count_before + burst.size()) % 65536))
+        fail($sformatf("WRITE_COUNT %0d after a burst of %0d writes, expected %0d", value, burst.size(),
+                       (count_before + burst.size()) % 65536));
+      foreach (sent[w]) begin
+        ring_read(ADDRESS_XAT + 16'(w), value);
+        if (value != sent[w]) fail($sformatf("XAT word %0d reads %08h after the burst, sent %08h", w, value, sent[w]));
+      end
+      wait_cycles(100);
+    endtask
+
     // random rules inserted and deleted under random traffic with gaps, with ring noise
     task run_random();
       logic [31:0] value;
@@ -3019,6 +3106,7 @@
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("frames=%d", frames_per_lane));
     void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
+    void'($value$plusargs("ring_ns=%f", ring_period_ns));
     void'($value$plusargs("period_ns=%f", period_ns));
     random = new(longint'(seed));
     rule_source = new(6, longint'(seed) + 7);
@@ -3028,7 +3116,7 @@
     foreach (saved_matcher[i]) saved_matcher[i] = 0;
     master = null;
     crossing_cycles = int'(ring_to_cycles(4.0)) + 3;
-    $display("run %s, seed %0d, clk %0.3f ns, ring_clk %0.1f ns from %0.2f ns", test, seed, period_ns, ring_period_ns,
+    $display("run %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns from %0.2f ns", test, seed, period_ns, ring_period_ns,
              ring_phase_ns);
     runner = new;
     runner.start();
@@ -3049,6 +3137,7 @@
         "random": runner.run_random();
         "reset_cancel": runner.run_reset_cancel();
         "ranking": runner.run_ranking();
+        "write_burst": runner.run_write_burst();
         default: fail($sformatf("no run named %s", names[i]));
       endcase
     runner.finish_run();
--- tb/vtu_hazard_tb.sv
+++ tb/vtu_hazard_tb.sv
@@ -789,11 +789,17 @@
     move_at_shared_edge(1'b1, 1'b0, 1'b0, edge_order);
     watch_closed = 1'b1;
     check_cleared();
-    outgoing = {frame(COMMAND_WRITE, NODE, PORT_DEFAULT + 16'd11, 32'h0011_0111), frame(COMMAND_WRITE, OTHER_NODE, 16'h1234, 32'h5678_9ABC)};
+
+    // the ring side sees the core reset from the third or fourth ring_clk edge after rst_n falls, so the first
+    // frame, whose word 0 is taken at the first or second, is not refused, and the third frame is
+    outgoing = {frame(COMMAND_WRITE, NODE, PORT_DEFAULT + 16'd11, 32'h0011_0111), frame(COMMAND_WRITE, OTHER_NODE, 16'h1234, 32'h5678_9ABC),
+                frame(COMMAND_WRITE, NODE, PORT_DEFAULT + 16'd11, 32'h0011_0112)};
     send_frames();
-    check("refused", replies.size() == 2 && status(replies[0]) == (flip("refused") ? ACCEPTED : REFUSED),
-          $sformatf("write during rst_n low: %0d frames out, status %0d", replies.size(), status(replies[0])));
-    got = replies.size() == 2 ? replies[1] : 64'hx;
+    check("refused", replies.size() == 3 && status(replies[0]) == (flip("refused") ? REFUSED : ACCEPTED),
+          $sformatf("write taken just after rst_n fell: %0d frames out, status %0d", replies.size(), status(replies[0])));
+    check("refused", replies.size() == 3 && status(replies[2]) == (flip("refused") ? ACCEPTED : REFUSED),
+          $sformatf("write during rst_n low: %0d frames out, status %0d", replies.size(), status(replies[2])));
+    got = replies.size() == 3 ? replies[1] : 64'hx;
     check("forward", got === (outgoing[1] ^ (flip("forward") ? 64'h1 : 64'h0)),
           $sformatf("frame for another node went in as %016h and came out as %016h during rst_n low", outgoing[1], got));
     move_at_shared_edge(1'b1, 1'b0, 1'b1, edge_order);
@@ -809,11 +815,7 @@
     check("refused", replies.size() == 2 && status(replies[0]) == (flip("refused") ? ACCEPTED : REFUSED),
           $sformatf("frame at the first edge after the release: %0d frames out, status %0d", replies.size(), status(replies[0])));
     got = replies.size() == 2 ? replies[1] : 64'hx;
-    if (edge_order == MOVE_AFTER || status(got) != ACCEPTED) begin
-      check("refused", status(got) == REFUSED, $sformatf("frame at the second edge after the release has status %0d", status(got)));
-    end else begin
-      model_write(PORT_DEFAULT + 16'd12, 32'h0012_0222);
-    end
+    check("refused", status(got) == REFUSED, $sformatf("frame at the second edge after the release has status %0d", status(got)));
     repeat (4) @(negedge ring_clk);
     check_reset_values();
     compare_model("reset_value", PORT_DEFAULT + 16'd11);
