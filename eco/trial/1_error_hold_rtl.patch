Trial of a metal-only fix on the spare cells of release 1.2. It is never shipped and stays out of eco/, whose
patches make the release. xg_error is held for a second cycle by a new register, error_hold_q, reset like error_q.
The patch applies to the RTL of release 1.1, that is rtl/ with the patches of eco/.

diff -ru a/rtl/c3d_ring.sv b/rtl/c3d_ring.sv
--- a/rtl/c3d_ring.sv
+++ b/rtl/c3d_ring.sv
@@ -250,6 +250,7 @@
 
   // status outputs
   logic       error_q;
+  logic       error_hold_q;
   logic       ready_q;
   logic [1:0] room;
 
@@ -262,14 +263,17 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       error_q <= 1'b0;
+      error_hold_q <= 1'b0;
       ready_q <= 1'b0;
     end else begin
       error_q <= result_drop != 2'd0 || load_drop != 2'd0;
+      error_hold_q <= error_q;
       ready_q <= room == 2'b11;
     end
   end
 
-  assign xg_error = error_q;
+  // a drop is flagged for two cycles
+  assign xg_error = error_q | error_hold_q;
   assign ld_ready = ready_q;
 
 endmodule
