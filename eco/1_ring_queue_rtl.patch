diff -ru a/rtl/c3d_ring.sv b/rtl/c3d_ring.sv
--- a/rtl/c3d_ring.sv
+++ b/rtl/c3d_ring.sv
@@ -33,6 +33,8 @@
   input  logic [7:0]  result_pixel,
   input  logic [3:0]  result_region,
   input  logic [15:0] result_data,
+  input  logic [1:0]  result_due_one,
+  input  logic [1:0]  result_due_two,
   output logic        xg_error
 );
 
@@ -133,6 +135,7 @@
   logic [63:0] read_data [0:1];
   logic [2:0]  queue_count [0:1];
   logic [1:0]  result_drop;
+  logic [1:0]  load_drop;
 
   for (genvar memory = 0; memory < 2; memory++) begin : g_memory
     logic [2:0]  count_q;
@@ -159,6 +162,7 @@
     assign result_accept = result_push && space != 3'd0;
     assign load_accept = load_push && space > {2'd0, result_accept};
     assign result_drop[memory] = result_push && space == 3'd0;
+    assign load_drop[memory] = load_push && !load_accept;
     assign tail = head_q + count_q[1:0];
     assign load_slot = tail + {1'b0, result_accept};
 
@@ -245,17 +249,23 @@
   assign xg_data = gather_q;
 
   // status outputs
-  logic error_q;
-  logic ready_q;
+  logic       error_q;
+  logic       ready_q;
+  logic [1:0] room;
+
+  // Each queue keeps room for the requantization words due for it and for the three load words that can still
+  // come after ld_ready falls.
+  for (genvar memory = 0; memory < 2; memory++) begin : g_room
+    assign room[memory] = (queue_count[memory] == 3'd0 && !result_due_two[memory]) || (queue_count[memory] == 3'd1 && !result_due_one[memory]);
+  end
 
-  // one entry of each queue stays free for requantization beyond the two load words
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       error_q <= 1'b0;
       ready_q <= 1'b0;
     end else begin
-      error_q <= result_drop != 2'd0;
-      ready_q <= queue_count[0] <= 3'd1 && queue_count[1] <= 3'd1;
+      error_q <= result_drop != 2'd0 || load_drop != 2'd0;
+      ready_q <= room == 2'b11;
     end
   end
 
diff -ru a/rtl/c3d_tile.sv b/rtl/c3d_tile.sv
--- a/rtl/c3d_tile.sv
+++ b/rtl/c3d_tile.sv
@@ -68,6 +68,8 @@
   logic       result_valid;
   logic [7:0] result_pixel;
   logic [3:0] result_region;
+  logic [1:0] result_due_one;
+  logic [1:0] result_due_two;
 
   c3d_tile_ctrl u_ctrl (
     .clk (clk),
@@ -103,7 +105,9 @@
     .requant_enable (requant_enable),
     .result_valid (result_valid),
     .result_pixel (result_pixel),
-    .result_region (result_region)
+    .result_region (result_region),
+    .result_due_one (result_due_one),
+    .result_due_two (result_due_two)
   );
 
   // ring cache and load path
@@ -138,6 +142,8 @@
     .result_pixel (result_pixel),
     .result_region (result_region),
     .result_data (result_data),
+    .result_due_one (result_due_one),
+    .result_due_two (result_due_two),
     .xg_error (xg_error)
   );
 
diff -ru a/rtl/c3d_tile_ctrl.sv b/rtl/c3d_tile_ctrl.sv
--- a/rtl/c3d_tile_ctrl.sv
+++ b/rtl/c3d_tile_ctrl.sv
@@ -46,7 +46,11 @@
   output logic       requant_enable,
   output logic       result_valid,
   output logic [7:0] result_pixel,
-  output logic [3:0] result_region
+  output logic [3:0] result_region,
+
+  // requantization words due for each ring memory: at least one, at least two
+  output logic [1:0] result_due_one,
+  output logic [1:0] result_due_two
 );
 
   // stage s holds the command captured at edge C after edge C+s
@@ -224,4 +228,28 @@
   assign result_pixel = pixel_q[RESULT_STAGE];
   assign result_region = region_q[RESULT_STAGE];
 
+  // requantization words on their way to the ring write queues
+  // A word is due from the capture of the command of its last pixel until it enters its queue, so ld_ready can fall
+  // before the queue takes the word and the load words promised after the fall.
+  logic [RESULT_STAGE:0] result_due [0:1];
+
+  for (genvar memory = 0; memory < 2; memory++) begin : g_result_due
+    assign result_due[memory][0] = command_valid_q && !command_drain_q && command_last_q && command_pixel_q[1:0] == 2'd3 && command_pixel_q[2] == 1'(memory);
+
+    for (genvar stage = 1; stage <= RESULT_STAGE; stage++) begin : g_stage
+      assign result_due[memory][stage] = compute_q[stage] && last_q[stage] && pixel_q[stage][1:0] == 2'd3 && pixel_q[stage][2] == 1'(memory);
+    end
+  end
+
+  always_comb begin
+    for (int memory = 0; memory < 2; memory++) begin
+      result_due_one[memory] = 1'b0;
+      result_due_two[memory] = 1'b0;
+      for (int stage = 0; stage <= RESULT_STAGE; stage++) begin
+        result_due_two[memory] = result_due_two[memory] || (result_due_one[memory] && result_due[memory][stage]);
+        result_due_one[memory] = result_due_one[memory] || result_due[memory][stage];
+      end
+    end
+  end
+
 endmodule
