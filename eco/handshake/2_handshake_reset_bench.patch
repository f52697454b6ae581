--- a/tb/c3d_tb.sv
+++ b/tb/c3d_tb.sv
@@ -58,6 +58,13 @@
   localparam int PASS_CYCLES = PIXELS * CYCLES_PER_PIXEL;
   localparam int LAYER_CYCLES = TAPS * PASS_CYCLES + LAYER_GAP;
   localparam int FRAME_BUDGET = 17500 * 16 / LANES;
+  localparam int LONG_RING_RESET_CYCLES = 159;
+  localparam int LONG_CORE_RESET_CYCLES = 3321;
+  localparam int LAST_CAPTURE_EDGE = 12;
+  localparam int RING_RESET_ERROR_NS = 300;
+  localparam int SHORT_WEIGHT_BEATS = 200;
+  localparam int CONTROL_HOLD_CFG_CYCLES = 200;
+  localparam int FIRST_READ_NS = 250;
 
   // run settings
   string test_name;
@@ -623,10 +630,10 @@
     control_change_time = $realtime;
   endtask
 
-  task automatic cfg_reset_pulse();
+  task automatic cfg_reset_pulse(int cycles = CFG_RESET_CYCLES);
     @(negedge cfg_clk);
     ring_reset_begin();
-    repeat (CFG_RESET_CYCLES) @(negedge cfg_clk);
+    repeat (cycles) @(negedge cfg_clk);
     if (cfg_ring_out !== 1'b0) begin
       fail("cfg_ring_out is not 0 at the end of a register ring reset");
     end
@@ -1177,6 +1184,182 @@
     check_status("after the reset sweep");
   endtask
 
+  function automatic beat_t flipped_signature_header();
+    logic [127:0] data;
+    int position;
+    data = input_header(TYPE_FRAME, FRAME_BEATS, stimulus.reserved_bits());
+    position = stimulus.range(0, 31);
+    data[position] = !data[position];
+    return '{last: 1'b0, data: data};
+  endfunction
+
+  // every status bit but the core's enable, which may still be on its way from the ring
+  function automatic bit status_is_current(logic [63:0] status);
+    return status[3] === model.weights_valid && status[7:4] === 4'b0 && status[8] === model.packet_error &&
+           status[9] === model.no_weights_error && status[10] === model.disabled_error && status[15:11] === 5'b0 &&
+           status[31:16] === 16'(out_frames_since_reset);
+  endfunction
+
+  // An error is raised well inside a long ring reset. A read after the reset must show 0 or a status at most two
+  // round trips old, and a status kept from before the reset lacks the error.
+  task automatic ring_reset_round(c3d_weight_set weights, bit cut_weights, int capture_edge);
+    logic [63:0] status;
+    beat_t beats [$];
+    bit completed;
+    string where;
+    where = $sformatf("bad header in a ring reset, capture at cfg_clk edge %0d after the release", capture_edge);
+    if (cut_weights) begin
+      where = $sformatf("short weight packet in a ring reset, capture at cfg_clk edge %0d after the release",
+                        capture_edge);
+    end
+
+    // enabled, errors cleared, weights loaded
+    ring_write(2'b11);
+    wait_settle();
+    model.set_error_clear(1);
+    model.enable = 1;
+    model.enable_known = 1;
+    set_error_clear(0);
+    if (!model.weights_valid) begin
+      send_weights(weights);
+    end
+    check_status({where, ", before the reset"});
+
+    fork
+      cfg_reset_pulse(LONG_RING_RESET_CYCLES);
+      begin
+        @(negedge cfg_rst_n);
+        #(RING_RESET_ERROR_NS * 1ns);
+        @(negedge clk);
+        if (cut_weights) begin
+          send_bad_weights(weights, SHORT_WEIGHT_BEATS);
+        end else begin
+          beats.push_back(flipped_signature_header());
+          send(beats);
+        end
+      end
+    join
+    if (!model.packet_error || model.weights_valid == cut_weights) begin
+      fail({"bench: the error was not raised for a ", where});
+    end
+
+    // capture at rising edge capture_edge after the release
+    repeat (capture_edge - 1) @(negedge cfg_clk);
+    ring_access_now(2'b00, status, completed);
+    if (!completed) begin
+      fail("register ring read was cut short");
+    end
+    if (status[31:2] !== '0 && !status_is_current(status)) begin
+      fail({$sformatf("%s: bits 31:2 read %h with packet_error %b and weights_valid %b", where,
+                      {status[31:2], 2'b00}, status[8], status[3]),
+            $sformatf(", expected 0 or a status with packet_error %b and weights_valid %b", model.packet_error,
+                      model.weights_valid)});
+    end
+
+    wait_settle();
+    ring_read(status);
+    check_status_word(status, ring_control, {where, ", read again later"});
+  endtask
+
+  localparam longint RING_RESET_STATUS_CYCLES = 2 * (LAST_CAPTURE_EDGE - RING_RESET_EDGES + 1) * 15000;
+
+  task automatic ring_reset_status_rounds();
+    c3d_weight_set weights;
+    weights = random_weights(128);
+    send_weights(weights);
+    for (int cut = 0; cut < 2; cut++) begin
+      for (int capture_edge = RING_RESET_EDGES; capture_edge <= LAST_CAPTURE_EDGE; capture_edge++) begin
+        ring_reset_round(weights, cut[0], capture_edge);
+      end
+    end
+  endtask
+
+  task automatic test_ring_reset_status();
+    watchdog_cycles = 20000 + RING_RESET_STATUS_CYCLES;
+    bring_up();
+    ring_reset_status_rounds();
+  endtask
+
+  // Error clear falls in the ring while the core is in reset. The core must hold the ring's word when in_ready rises,
+  // and a bad header taken at that edge must set packet_error.
+  task automatic core_reset_control_round(int write_ns);
+    logic [63:0] status;
+    beat_t beats [$];
+    bit completed;
+    realtime taken;
+    longint age_ns;
+    string where;
+    where = $sformatf("error clear written 0 at %0d ns into a core reset", write_ns);
+
+    // enable and error clear in force for a while
+    set_error_clear(1);
+    repeat (CONTROL_HOLD_CFG_CYCLES) @(negedge cfg_clk);
+
+    // the bad header waits at the input from the release on
+    beats.push_back(flipped_signature_header());
+    fork
+      begin
+        @(negedge clk);
+        rst_n <= 1'b0;
+        wait_cycles(LONG_CORE_RESET_CYCLES);
+        rst_n <= 1'b1;
+        send(beats);
+        taken = $realtime - clk_period_ns / 2 * 1ns;
+      end
+      begin
+        @(negedge rst_n);
+        #(write_ns * 1ns);
+        ring_write(2'b01);
+        model.set_error_clear(0);
+      end
+    join
+    if (!model.packet_error) begin
+      fail({"bench: the bad header was not taken as an error with ", where});
+    end
+    $display("in_ready rose %0d cycles after the core reset, %s", ready_rise_cycles, where);
+
+    // Every capture from two status round trips after the header on must show the error. The first comes a little
+    // later to leave the ingress a few cycles.
+    #(FIRST_READ_NS * 1ns);
+    for (int read = 0; read < 2; read++) begin
+      @(negedge cfg_clk);
+      age_ns = longint'(($realtime - taken) / 1ns + cfg_period_ns / 2);
+      ring_access_now(ring_control, status, completed);
+      if (!completed) begin
+        fail("register ring read was cut short");
+      end
+      if (status[8] !== 1'b1) begin
+        fail($sformatf("%s: packet_error reads %b in a capture %0d ns after the bad header, bits 7:0 %h",
+                       where, status[8], age_ns, status[7:0]));
+      end
+      check_status_word(status, ring_control, where);
+    end
+    check_status(where);
+  endtask
+
+  localparam int CONTROL_WRITE_NS [3] = '{600, 700, 800};
+  localparam longint CORE_RESET_CONTROL_CYCLES = $size(CONTROL_WRITE_NS) * 15000;
+
+  task automatic core_reset_control_rounds();
+    foreach (CONTROL_WRITE_NS[k]) begin
+      core_reset_control_round(CONTROL_WRITE_NS[k]);
+    end
+  endtask
+
+  task automatic test_core_reset_control();
+    watchdog_cycles = 20000 + CORE_RESET_CONTROL_CYCLES;
+    bring_up();
+    core_reset_control_rounds();
+  endtask
+
+  // both cases in one run, for the sign-off's list of runs
+  task automatic test_handshake_resets();
+    watchdog_cycles = 20000 + RING_RESET_STATUS_CYCLES + CORE_RESET_CONTROL_CYCLES;
+    bring_up();
+    ring_reset_status_rounds();
+    core_reset_control_rounds();
+  endtask
+
   function automatic void load_case(string path, ref beat_t beats [$]);
     int file;
     int fields;
@@ -1342,6 +1525,9 @@
       "core_reset": test_core_reset();
       "cfg_reset": test_cfg_reset();
       "both_resets": test_both_resets();
+      "ring_reset_status": test_ring_reset_status();
+      "core_reset_control": test_core_reset_control();
+      "handshake_resets": test_handshake_resets();
       "vectors": test_vectors();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
