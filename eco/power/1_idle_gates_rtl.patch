Idle and access clock gates in the tile (release 2.0, plan section Power).

In release 1.2 the six macros' clocks run on every cycle and draw 22.3 mW of a tile's 30.8 mW (its workload power less
the SRAM estimate), while the workload accesses the ring macros in 32% of the cycles, the weight macros in 1.2% and
the partial-sum macros in 87%, and an idle tile in none. Each macro clock now passes a clock gate enabled by its
access. While idle, the tile's clock tree and every flop on an ungated branch still switch: the tile's clock now
passes a root gate that closes 64 cycles after the last command, load beat or reset cycle and opens in the cycle in
which a command or beat arrives, so that waking costs no cycle.

diff -ru a/rtl/c3d_psum.sv b/rtl/c3d_psum.sv
--- a/rtl/c3d_psum.sv	2026-12-25 01:43:38.494351008 +0000
+++ b/rtl/c3d_psum.sv	2026-12-25 01:43:46.538412399 +0000
@@ -1,5 +1,6 @@
 module c3d_psum (
   input  logic             clk,
+  input  logic             scan_en,
 
   // dot products of both output channels
   input  logic [1:0][19:0] dot,
@@ -28,6 +29,7 @@
   for (genvar channel = 0; channel < 2; channel++) begin : g_channel
     c3d_sram_2p u_memory (
       .clk (clk),
+      .scan_en (scan_en),
       .read_enable (read_enable),
       .read_address (read_address),
       .read_data (read_data[channel]),
diff -ru a/rtl/c3d_ring.sv b/rtl/c3d_ring.sv
--- a/rtl/c3d_ring.sv	2026-12-25 01:43:38.494429015 +0000
+++ b/rtl/c3d_ring.sv	2026-12-25 01:43:46.537351489 +0000
@@ -204,6 +204,7 @@
 
     c3d_sram_sp u_memory (
       .clk (clk),
+      .scan_en (scan_en),
       .select (read_now || pop),
       .write (pop),
       .address (read_now ? read_address : entry_address[head_q]),
diff -ru a/rtl/c3d_sram_2p.sv b/rtl/c3d_sram_2p.sv
--- a/rtl/c3d_sram_2p.sv	2026-12-25 01:43:38.494515597 +0000
+++ b/rtl/c3d_sram_2p.sv	2026-12-25 01:43:46.362884794 +0000
@@ -1,5 +1,6 @@
 module c3d_sram_2p (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        read_enable,
   input  logic [6:0]  read_address,
   output logic [63:0] read_data,
@@ -9,12 +10,32 @@
   input  logic [63:0] write_mask
 );
 
+  // access gates
+  // Each port's clock runs only in the cycles that use it. The macro holds no reset state, so the enables leave the
+  // reset out.
+  logic read_clk;
+  logic write_clk;
+
+  c3d_clock_gate u_read_gate (
+    .clk (clk),
+    .enable (read_enable),
+    .test_enable (scan_en),
+    .gated_clk (read_clk)
+  );
+
+  c3d_clock_gate u_write_gate (
+    .clk (clk),
+    .enable (write_enable),
+    .test_enable (scan_en),
+    .gated_clk (write_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk (clk),
+    .rclk (read_clk),
     .ren_in (read_enable),
     .raddr_in (read_address),
     .rdata_out (read_data),
-    .wclk (clk),
+    .wclk (write_clk),
     .wen_in (write_enable),
     .waddr_in (write_address),
     .wdata_in (write_data),
diff -ru a/rtl/c3d_sram_sp.sv b/rtl/c3d_sram_sp.sv
--- a/rtl/c3d_sram_sp.sv	2026-12-25 01:43:38.494552917 +0000
+++ b/rtl/c3d_sram_sp.sv	2026-12-25 01:43:46.359132364 +0000
@@ -1,5 +1,6 @@
 module c3d_sram_sp (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        select,
   input  logic        write,
   input  logic [7:0]  address,
@@ -7,8 +8,20 @@
   output logic [63:0] read_data
 );
 
-  fakeram_256x64 u_macro (
+  // access gate
+  // The macro draws most of its power on clock edges, so its clock runs only in the cycles that access it. The
+  // macro holds no reset state, so the enable leaves the reset out.
+  logic macro_clk;
+
+  c3d_clock_gate u_gate (
     .clk (clk),
+    .enable (select),
+    .test_enable (scan_en),
+    .gated_clk (macro_clk)
+  );
+
+  fakeram_256x64 u_macro (
+    .clk (macro_clk),
     .ce_in (select),
     .we_in (write),
     .addr_in (address),
diff -ru a/rtl/c3d_tile.sv b/rtl/c3d_tile.sv
--- a/rtl/c3d_tile.sv	2026-12-25 01:43:38.494628329 +0000
+++ b/rtl/c3d_tile.sv	2026-12-25 01:43:46.539222488 +0000
@@ -44,6 +44,33 @@
     reset_n_q <= rst_n;
   end
 
+  // idle gate at the clock root
+  // The enable takes seq_valid and ld_valid straight from the ports, so that the first command or load beat after an
+  // idle time is captured at the same edge as with a free-running clock. The count keeps the tile clocked for
+  // IDLE_CYCLES after the last command, beat or reset cycle, longer than its pipelines and write queues take to empty.
+  localparam int IDLE_CYCLES = 64;
+
+  logic [6:0] idle_count_q;
+  logic       tile_awake;
+  logic       tile_clk;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n_q || seq_valid || ld_valid) begin
+      idle_count_q <= 7'(IDLE_CYCLES);
+    end else if (idle_count_q != 7'd0) begin
+      idle_count_q <= idle_count_q - 7'd1;
+    end
+  end
+
+  assign tile_awake = !rst_n || !reset_n_q || seq_valid || ld_valid || idle_count_q != 7'd0;
+
+  c3d_clock_gate u_root_gate (
+    .clk (clk),
+    .enable (tile_awake),
+    .test_enable (scan_en),
+    .gated_clk (tile_clk)
+  );
+
   // command decode and delay
   logic       read_valid;
   logic       read_memory;
@@ -72,7 +99,7 @@
   logic [1:0] result_due_two;
 
   c3d_tile_ctrl u_ctrl (
-    .clk (clk),
+    .clk (tile_clk),
     .rst_n (reset_n_q),
     .seq_valid (seq_valid),
     .seq_drain (seq_drain),
@@ -118,7 +145,7 @@
   logic [15:0] result_data;
 
   c3d_ring u_ring (
-    .clk (clk),
+    .clk (tile_clk),
     .rst_n (reset_n_q),
     .scan_en (scan_en),
     .ld_valid (ld_valid),
@@ -153,7 +180,7 @@
   logic [1:0][4:0]   shift;
 
   c3d_wbuf u_wbuf (
-    .clk (clk),
+    .clk (tile_clk),
     .rst_n (reset_n_q),
     .scan_en (scan_en),
     .weight_write (weight_write),
@@ -174,7 +201,7 @@
   logic [1:0][23:0] sum;
 
   c3d_mac_array u_mac_array (
-    .clk (clk),
+    .clk (tile_clk),
     .rst_n (reset_n_q),
     .scan_en (scan_en),
     .xb_data (xb_data),
@@ -186,7 +213,8 @@
   );
 
   c3d_psum u_psum (
-    .clk (clk),
+    .clk (tile_clk),
+    .scan_en (scan_en),
     .dot (dot),
     .read_enable (psum_read_enable),
     .read_address (psum_read_address),
@@ -199,7 +227,7 @@
   );
 
   c3d_requant u_requant (
-    .clk (clk),
+    .clk (tile_clk),
     .rst_n (reset_n_q),
     .scan_en (scan_en),
     .enable (requant_enable),
diff -ru a/rtl/c3d_wbuf.sv b/rtl/c3d_wbuf.sv
--- a/rtl/c3d_wbuf.sv	2026-12-25 01:43:38.494783239 +0000
+++ b/rtl/c3d_wbuf.sv	2026-12-25 01:43:46.537590878 +0000
@@ -99,6 +99,7 @@
 
     c3d_sram_sp u_memory (
       .clk (clk),
+      .scan_en (scan_en),
       .select (write_here || fetch_q != FETCH_IDLE),
       .write (write_here),
       .address (write_here ? weight_address : fetch_address_q),
