--- a/rtl/c3d_cfg_ring.sv
+++ b/rtl/c3d_cfg_ring.sv
@@ -86,6 +86,7 @@
   ) u_control_send (
     .clk (cfg_clk),
     .rst_n (cfg_rst_n),
+    .receiver_running (core_running),
     .word (control_q),
     .request (control_request),
     .data (control_data),
@@ -140,6 +141,7 @@
   ) u_status_send (
     .clk (clk),
     .rst_n (rst_n),
+    .receiver_running (ring_running),
     .word (core_status),
     .request (status_request),
     .data (status_data),
--- a/rtl/c3d_handshake_send.sv
+++ b/rtl/c3d_handshake_send.sv
@@ -3,6 +3,7 @@
 ) (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             receiver_running,
   input  logic [WIDTH-1:0] word,
   output logic             request,
   output logic [WIDTH-1:0] data,
@@ -21,8 +22,10 @@
   // the word is sent again as soon as the previous transfer has completed
   assign start = !request && !acknowledge_sync;
 
+  // The request is dropped while the receiving side is in reset, as its reset is seen through a synchronizer on
+  // this clock. A request held across that reset would land after it with a word from before it.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || !receiver_running) begin
       request <= 1'b0;
       data <= '0;
     end else if (start) begin
