Trial of a metal-only fix on the spare cells of release 1.2, the tile bench's part. It is never shipped and stays out
of eco/. The bench expects xg_error to stay high for the cycle after a drop, counts each pulse once, and adds the run
error_hold, which checks that a drop holds xg_error for exactly two cycles. The patch applies to tb/c3d_tile_tb.sv as
eco/ patches it for release 1.1.

--- a/tb/c3d_tile_tb.sv
+++ b/tb/c3d_tile_tb.sv
@@ -148,6 +148,7 @@
   logic [15:0]  expected_xg [0:HISTORY-1];
   bit           expected_xg_known [0:HISTORY-1];
   bit           expected_error [0:HISTORY-1];
+  bit           dropped_at [0:HISTORY-1];
   bit           expected_ready [0:HISTORY-1];
 
   // load word assembly and the load rule
@@ -183,6 +184,9 @@
   int arrivals_not_ready [0:1];
   int resets;
   int error_pulses;
+  int error_cycles;
+  bit check_error_width;
+  int error_widths_checked;
 
   // failure reporting
   function automatic void fail(string message);
@@ -462,7 +466,9 @@
     end
 
     expected_ready[e % HISTORY] = !cleared && held[0] + due[0] <= 1 && held[1] + due[1] <= 1;
-    expected_error[e % HISTORY] = dropped;
+    // xg_error stays high for the cycle after a drop, unless a reset clears it
+    dropped_at[e % HISTORY] = dropped;
+    expected_error[e % HISTORY] = dropped || (!cleared && dropped_at[(e - 1) % HISTORY]);
 
     // gather register after C+3
     capture = e - GATHER_EDGE;
@@ -490,15 +496,33 @@
     if (ld_ready !== expected_ready[index]) begin
       fail($sformatf("ld_ready %b after edge %0d, expected %b", ld_ready, e - 1, expected_ready[index]));
     end
+    // A pulse of xg_error is counted once, and its width is checked where the run asks for it, before the cycle
+    // by cycle comparison, so that a pulse of the wrong width fails by that name.
+    if (xg_error === 1'b1) begin
+      if (error_cycles == 0) begin
+        error_pulses++;
+      end
+      error_cycles++;
+      if (check_error_width && error_cycles > 2) begin
+        fail($sformatf("xg_error still high after edge %0d, %0d cycles after a drop; a drop holds it for exactly 2",
+                       e - 1, error_cycles));
+      end
+    end else begin
+      if (check_error_width && error_cycles != 0) begin
+        error_widths_checked++;
+        if (error_cycles != 2) begin
+          fail($sformatf("xg_error fell after edge %0d, held for %0d cycle(s) after a drop; a drop holds it for exactly 2",
+                         e - 1, error_cycles));
+        end
+      end
+      error_cycles = 0;
+    end
     if (xg_error !== expected_error[index]) begin
       fail($sformatf("xg_error %b after edge %0d, expected %b", xg_error, e - 1, expected_error[index]));
     end
     if (expected_xg_known[index] && xg_data !== expected_xg[index]) begin
       fail($sformatf("xg_data %h after edge %0d, expected %h", xg_data, e - 1, expected_xg[index]));
     end
-    if (xg_error) begin
-      error_pulses++;
-    end
     if (!ld_ready) begin
       ready_low_edges++;
     end
@@ -1130,6 +1154,29 @@
     end
   endtask
 
+  // a fifth load word into a memory held by drains is lost, once in each memory, and each loss holds xg_error
+  // high for two cycles
+  task automatic test_error_hold();
+    watchdog_edges = 20000 * CYCLES_PER_PIXEL;
+    breaks_expected = 1;
+    check_error_width = 1;
+    $display("run error_hold breaks the eight-beat rule on purpose");
+    bring_up();
+    preload_ring();
+    for (int memory = 0; memory < 2; memory++) begin
+      script_start(60);
+      script_drains(0, 40, memory);
+      for (int n = 0; n < 5; n++) begin
+        script_word(4 + 4 * n, 5 + 4 * n, 6 + 4 * n, 7 + 4 * n, staging_word(memory, n));
+      end
+      script_run();
+    end
+    if (lost_loads != 2 || error_pulses != 2 || error_widths_checked != 2) begin
+      fail($sformatf("%0d load words lost, %0d xg_error pulses and %0d widths checked, expected 2, 2 and 2", lost_loads,
+                     error_pulses, error_widths_checked));
+    end
+  endtask
+
   task automatic test_frame();
     watchdog_edges = 70000 * CYCLES_PER_PIXEL;
     bring_up();
@@ -1286,6 +1333,9 @@
     most_beats_while_not_ready = 0;
     resets = 0;
     error_pulses = 0;
+    error_cycles = 0;
+    check_error_width = 0;
+    error_widths_checked = 0;
     watchdog_edges = 100000 * CYCLES_PER_PIXEL;
     for (int index = 0; index < HISTORY; index++) begin
       records[index] = '0;
@@ -1295,6 +1345,7 @@
       load_complete[index] = 0;
       exchange_edge[index] = -1;
       expected_xg_known[index] = 0;
+      dropped_at[index] = 0;
     end
     for (int word = 0; word < RING_WORDS; word++) begin
       ring_known[word] = 0;
@@ -1331,6 +1382,7 @@
       "requant_meets_loads": test_requant_meets_loads();
       "late_beats": test_late_beats();
       "load_drop": test_load_drop();
+      "error_hold": test_error_hold();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
