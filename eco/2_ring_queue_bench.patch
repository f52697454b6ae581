diff -ru a/tb/c3d_tile_tb.sv b/tb/c3d_tile_tb.sv
--- a/tb/c3d_tile_tb.sv	2026-12-24 14:10:39.591270977 +0000
+++ b/tb/c3d_tile_tb.sv	2026-12-24 14:10:39.736136565 +0000
@@ -371,6 +371,7 @@
     bit      busy [0:1];
     int      held [0:1];
     bit      dropped;
+    int      due [0:1];
     queued_t item;
     longint  capture;
     record_t record;
@@ -380,6 +381,15 @@
     busy[0] = 0;
     busy[1] = 0;
 
+    // requantization words due before this edge, for ld_ready
+    due[0] = 0;
+    due[1] = 0;
+    for (longint past = e - RESULT_EDGE; past <= e - 1; past++) begin
+      if (record_valid(past) && records[past % HISTORY].result && !cleared_between(past + 1, e - 1)) begin
+        due[records[past % HISTORY].result_word[0]]++;
+      end
+    end
+
     // ring read sampled at C+2
     capture = e - READ_EDGE;
     if (record_valid(capture) && records[capture % HISTORY].reads && !cleared_between(capture + 1, capture + 1)) begin
@@ -427,6 +437,7 @@
           push_queue(load_word[capture % HISTORY][0], '{word: load_word[capture % HISTORY], data: load_data[capture % HISTORY]});
           loads_written++;
         end else begin
+          dropped = 1;
           lost_loads++;
         end
       end
@@ -437,7 +448,7 @@
       end
     end
 
-    expected_ready[e % HISTORY] = !cleared && held[0] <= 1 && held[1] <= 1;
+    expected_ready[e % HISTORY] = !cleared && held[0] + due[0] <= 1 && held[1] + due[1] <= 1;
     expected_error[e % HISTORY] = dropped;
 
     // gather register after C+3
