--- a/tb/c3d_tile_tb.sv	2026-12-24 10:28:30.015989652 +0000
+++ b/tb/c3d_tile_tb.sv	2026-12-24 10:40:40.256067349 +0000
@@ -56,6 +56,7 @@
 
   localparam int QUEUE_WORDS = 4;
   localparam int BEATS_WHILE_NOT_READY = 8;
+  localparam int EDGES_AFTER_FALL = 16;
   localparam int READ_EDGE = 2;
   localparam int GATHER_EDGE = 3;
   localparam int EXCHANGE_EDGE = 7;
@@ -155,6 +156,8 @@
   logic [8:0]  assembly_address;
   bit          assembly_weight;
   int          beats_while_not_ready;
+  longint      fall_edge;
+  bit          breaks_expected;
 
   // reference computation
   logic signed [7:0] weight [0:LAYERS-1][0:1][0:TAPS-1][0:CHANNELS-1];
@@ -174,6 +177,10 @@
   int most_held [0:1];
   int ready_low_edges;
   int most_beats_while_not_ready;
+  int latest_beat_after_fall;
+  int rule_breaks;
+  int arrivals [0:1][0:QUEUE_WORDS];
+  int arrivals_not_ready [0:1];
   int resets;
   int error_pulses;
 
@@ -334,10 +341,6 @@
     if (!ld_valid) begin
       return;
     end
-    if (int'(ld_lane) != next_lane || (ld_lane != 2'd0 && (ld_addr != assembly_address || ld_weight != assembly_weight))) begin
-      fail($sformatf("bench load source broke lane order: lane %0d of word %0d after lane %0d of word %0d", ld_lane,
-                     ld_addr, next_lane - 1, assembly_address));
-    end
     assembly_address = ld_addr;
     assembly_weight = ld_weight;
     if (ld_lane != 2'd3) begin
@@ -365,11 +368,25 @@
     return memory ? queue_one.size() : queue_zero.size();
   endfunction
 
+  // requantization words due for each memory before edge e
+  function automatic int due_words(longint e, int memory);
+    int count;
+    count = 0;
+    for (longint capture = e - RESULT_EDGE; capture < e; capture++) begin
+      if (record_valid(capture) && records[capture % HISTORY].result && records[capture % HISTORY].result_word[0] == 1'(memory)
+          && !cleared_between(capture + 1, e - 1)) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
   // one rising edge of the tile as the interface describes it
   function automatic void apply_edge(longint e);
     bit      cleared;
     bit      busy [0:1];
     int      held [0:1];
+    int      due [0:1];
     bit      dropped;
     queued_t item;
     longint  capture;
@@ -392,6 +409,8 @@
     // the oldest queued word is written where its memory is not read
     held[0] = queue_zero.size();
     held[1] = queue_one.size();
+    due[0] = due_words(e, 0);
+    due[1] = due_words(e, 1);
     for (int memory = 0; memory < 2; memory++) begin
       if (held[memory] > 0 && !busy[memory]) begin
         item = (memory == 1) ? queue_one.pop_front() : queue_zero.pop_front();
@@ -413,6 +432,10 @@
       capture = e - RESULT_EDGE;
       if (record_valid(capture) && records[capture % HISTORY].result && !cleared_between(capture + 1, e)) begin
         record = records[capture % HISTORY];
+        arrivals[record.result_word[0]][queue_size(record.result_word[0])]++;
+        if (!expected_ready[(e - 1) % HISTORY]) begin
+          arrivals_not_ready[record.result_word[0]]++;
+        end
         if (queue_size(record.result_word[0]) < QUEUE_WORDS) begin
           push_queue(record.result_word[0], '{word: record.result_word, data: record.result_data});
           results_written++;
@@ -427,6 +450,7 @@
           push_queue(load_word[capture % HISTORY][0], '{word: load_word[capture % HISTORY], data: load_data[capture % HISTORY]});
           loads_written++;
         end else begin
+          dropped = 1;
           lost_loads++;
         end
       end
@@ -437,7 +461,7 @@
       end
     end
 
-    expected_ready[e % HISTORY] = !cleared && held[0] <= 1 && held[1] <= 1;
+    expected_ready[e % HISTORY] = !cleared && held[0] + due[0] <= 1 && held[1] + due[1] <= 1;
     expected_error[e % HISTORY] = dropped;
 
     // gather register after C+3
@@ -480,18 +504,48 @@
     end
   endfunction
 
-  // the eight-beat rule, checked on the bench's own load driver
-  function automatic void check_load_rule();
-    if (!rst_n || ld_ready) begin
+  function automatic void rule_broken(string message);
+    if (breaks_expected) begin
+      rule_breaks++;
+      $display("edge %0d: deliberate break: %s", edge_number, message);
+    end else begin
+      fail(message);
+    end
+  endfunction
+
+  // the source rules of command order, checked on the bench's own load driver
+  function automatic void check_load_rule(longint e);
+    bit cleared;
+    cleared = !previous_reset_n;
+    if (cleared || ld_ready === 1'b1) begin
       beats_while_not_ready = 0;
-    end else if (ld_valid) begin
-      beats_while_not_ready++;
+      fall_edge = -1;
+    end else begin
+      if (fall_edge < 0) begin
+        fall_edge = e - 1;
+      end
+      if (ld_valid === 1'b1) begin
+        beats_while_not_ready++;
+        if (beats_while_not_ready > most_beats_while_not_ready) begin
+          most_beats_while_not_ready = beats_while_not_ready;
+        end
+        if (int'(e - fall_edge) > latest_beat_after_fall) begin
+          latest_beat_after_fall = int'(e - fall_edge);
+        end
+        assert (beats_while_not_ready <= BEATS_WHILE_NOT_READY)
+          else rule_broken($sformatf("bench load source presented %0d beats while ld_ready was 0", beats_while_not_ready));
+        assert (e - fall_edge <= EDGES_AFTER_FALL)
+          else rule_broken($sformatf("bench load source presented a beat %0d edges after edge %0d, after which ld_ready fell",
+                                     e - fall_edge, fall_edge));
+      end
     end
-    if (beats_while_not_ready > most_beats_while_not_ready) begin
-      most_beats_while_not_ready = beats_while_not_ready;
+
+    // four beats of a word, consecutive and in lane order
+    if (!cleared && ld_valid === 1'b1) begin
+      assert (int'(ld_lane) == next_lane && (ld_lane == 2'd0 || (ld_addr == assembly_address && ld_weight == assembly_weight)))
+        else rule_broken($sformatf("bench load source broke lane order: lane %0d of word %0d after lane %0d of word %0d",
+                                   ld_lane, ld_addr, next_lane - 1, assembly_address));
     end
-    assert (beats_while_not_ready <= BEATS_WHILE_NOT_READY)
-      else fail($sformatf("bench load source presented %0d beats while ld_ready was 0", beats_while_not_ready));
   endfunction
 
   always @(posedge clk) begin
@@ -499,7 +553,7 @@
     if (checking) begin
       compare_outputs(edge_number);
     end
-    check_load_rule();
+    check_load_rule(edge_number);
     apply_edge(edge_number);
     if (cleared_at[edge_number % HISTORY]) begin
       checking = 1;
@@ -540,7 +594,8 @@
 
     beat = '0;
     if (beat_plan.size() > 0) begin
-      if (!beat_plan[0].hold || ld_ready || beats_while_not_ready < BEATS_WHILE_NOT_READY) begin
+      if (!beat_plan[0].hold || (previous_reset_n && (ld_ready === 1'b1 || (beats_while_not_ready < BEATS_WHILE_NOT_READY
+          && (fall_edge < 0 || edge_number + 1 - fall_edge <= EDGES_AFTER_FALL))))) begin
         beat = beat_plan.pop_front();
       end
     end
@@ -769,45 +824,150 @@
     end
   endtask
 
-  // one word of a last pass meeting a queue that loads fill while drains hold its memory
-  typedef enum int {
-    MEET_FULL,
-    MEET_WITH_LOAD,
-    MEET_WITH_ROOM
-  } meeting_t;
+  // scripted stretches: commands and beats by cycle from one common start, every beat as planned
+  command_t script_commands [$];
+  beat_t    script_beats [$];
+
+  function automatic void script_start(int length);
+    script_commands.delete();
+    script_beats.delete();
+    repeat (length) begin
+      script_commands.push_back(idle_command());
+      script_beats.push_back(idle_beat());
+    end
+  endfunction
+
+  function automatic void script_lane(int at, int address, int lane, logic [63:0] data);
+    script_beats[at] = '{valid: 1'b1, hold: 1'b0, weight: 1'b0, select: 1'b0, address: 9'(address), lane: 2'(lane),
+                         data: data[16*lane +: 16]};
+  endfunction
+
+  function automatic void script_word(int lane0, int lane1, int lane2, int lane3, int address);
+    logic [63:0] data;
+    data = random_word();
+    script_lane(lane0, address, 0, data);
+    script_lane(lane1, address, 1, data);
+    script_lane(lane2, address, 2, data);
+    script_lane(lane3, address, 3, data);
+  endfunction
+
+  function automatic void script_pixels(int at, int layer, int first, int last, int slot, int hist);
+    for (int pixel = first; pixel <= last; pixel++) begin
+      script_commands[at + CYCLES_PER_PIXEL * (pixel - first)] = compute_command(layer, LAST_TAP, pixel, slot, hist);
+    end
+  endfunction
 
-  task automatic meet_queue(int layer, int group, int slot, int hist, meeting_t meeting);
+  function automatic void script_drains(int first, int last, int memory);
+    for (int at = first; at <= last; at++) begin
+      script_commands[at] = drain_command(staging_pixel(memory, at % 96));
+    end
+  endfunction
+
+  task automatic script_run();
+    wait_plans();
+    foreach (script_commands[at]) begin
+      command_plan.push_back(script_commands[at]);
+      beat_plan.push_back(script_beats[at]);
+    end
+    settle(SETTLE_CYCLES);
+  endtask
+
+  function automatic int staging_word(int memory, int n);
+    return REGION_WORDS * STAGING_REGION + 2 * (n % (REGION_WORDS / 2)) + memory;
+  endfunction
+
+  // drains of the four lanes of a word of region 9
+  task automatic read_back(int word);
+    int index;
+    index = word - REGION_WORDS * STAGING_REGION;
+    for (int lane = 0; lane < 4; lane++) begin
+      command_plan.push_back(drain_command(MAP_WIDTH * (index / 4) + 4 * (index % 4) + lane));
+    end
+  endtask
+
+  // Group g's word is due while the word of group g-2 still is, so ld_ready falls after the edge after g's command
+  // (e0). The source owes three words and presents its last eight beats at the 9th to 16th edges after that fall, into
+  // memory g mod 2 held by drains. The queue is full once they have entered, and g's word finds room only when the
+  // memory is left free at e0+19.
+  task automatic owed_late(int layer, int group, int slot, int hist, bit held, int region);
     int memory;
-    int start;
-    int arrive;
-    int drains;
-    int arrivals [$];
+    int gap;
+    int e0;
+    int base;
     memory = group % 2;
+    gap = 24 * CYCLES_PER_PIXEL;
+    e0 = gap + 11 * CYCLES_PER_PIXEL;
+    base = REGION_WORDS * region + 2 * (group % (REGION_WORDS / 2));
+    script_start(e0 + 48);
+    script_pixels(gap, layer, 4 * (group - 2), 4 * group + 3, slot, hist);
+    script_word(e0 - 2, e0 - 1, e0, e0 + 1, base + memory);
+    script_word(e0 + 10, e0 + 11, e0 + 12, e0 + 13, base + 2 + memory);
+    script_word(e0 + 14, e0 + 15, e0 + 16, e0 + 17, base + 4 + memory);
+    script_drains(e0 + 1, e0 + 16, memory);
+    script_drains(e0 + 18, e0 + 40, memory);
+    if (held) begin
+      script_drains(e0 + 17, e0 + 17, memory);
+    end
+    script_run();
+    if (region == STAGING_REGION) begin
+      for (int n = 0; n < 3; n++) begin
+        read_back(base + 2 * n + memory);
+      end
+      settle(SETTLE_CYCLES);
+    end
+  endtask
+
+  // group g's word and the third owed load word reach the queue at the same edge, the load word last
+  task automatic meet_with_load(int layer, int group, int slot, int hist, int region);
+    int memory;
+    int gap;
+    int e0;
+    int base;
+    memory = group % 2;
+    gap = 24 * CYCLES_PER_PIXEL;
+    e0 = gap + 8 * CYCLES_PER_PIXEL;
+    base = REGION_WORDS * region + 2 * (group % (REGION_WORDS / 2));
+    script_start(e0 + 48);
+    script_pixels(gap, layer, 4 * (group - 1), 4 * group + 3, slot, hist);
+    script_word(e0 - 4, e0 - 3, e0 - 2, e0 - 1, base + memory);
+    script_word(e0, e0 + 1, e0 + 10, e0 + 11, base + 2 + memory);
+    script_word(e0 + 14, e0 + 15, e0 + 16, e0 + 17, base + 4 + memory);
+    script_drains(e0 - CYCLES_PER_PIXEL + 1, e0 + 30, memory);
+    script_run();
+  endtask
+
+  // group g's word with room in its queue, from a source that follows ld_ready
+  task automatic meet_with_room(int layer, int group, int slot, int hist, int offset, int words, int region);
+    int memory;
+    int gap;
+    int command;
+    memory = group % 2;
+    gap = 24 * CYCLES_PER_PIXEL;
+    command = gap + 3 * CYCLES_PER_PIXEL;
+    script_start(command + 40);
+    script_pixels(gap, layer, 4 * group, 4 * group + 3, slot, hist);
+    script_drains(command + 1, command + 36, memory);
     wait_plans();
-    push_idle(SETTLE_CYCLES);
-    start = SETTLE_CYCLES;
-    push_pixels(layer, LAST_TAP, 4 * group, 4 * group + 3, slot, hist);
-    arrive = start + 3 * CYCLES_PER_PIXEL + RESULT_EDGE;
-    drains = arrive + 3 - (start + 4 * CYCLES_PER_PIXEL);
-    for (int n = 0; n < drains; n++) begin
-      command_plan.push_back(drain_command(staging_pixel(memory, n)));
+    foreach (script_commands[at]) begin
+      command_plan.push_back(script_commands[at]);
     end
-    if (meeting != MEET_WITH_ROOM) begin
-      arrivals.push_back(arrive - 13);
-      arrivals.push_back(arrive - 9);
-    end
-    arrivals.push_back(arrive - 5);
-    arrivals.push_back((meeting == MEET_FULL) ? arrive - 1 : arrive);
-
-    // lanes 0 to 3 of each load word in the four cycles before it reaches the queue
-    repeat (arrivals[0] - 4) beat_plan.push_back(idle_beat());
-    foreach (arrivals[n]) begin
-      if (n > 0) begin
-        repeat (arrivals[n] - arrivals[n-1] - 4) beat_plan.push_back(idle_beat());
-      end
-      push_word(0, 0, 0, REGION_WORDS + 2 * ((4 * group + n) % (REGION_WORDS / 2)) + memory, random_word());
+    repeat (command + offset) beat_plan.push_back(idle_beat());
+    for (int n = 0; n < words; n++) begin
+      push_word(1, 0, 0, REGION_WORDS * region + 2 * ((group * 5 + n) % (REGION_WORDS / 2)) + memory, random_word());
     end
     settle(SETTLE_CYCLES);
+    if (region == STAGING_REGION) begin
+      for (int n = 0; n < words; n++) begin
+        read_back(REGION_WORDS * region + 2 * ((group * 5 + n) % (REGION_WORDS / 2)) + memory);
+      end
+      settle(SETTLE_CYCLES);
+    end
+  endtask
+
+  task automatic check_no_load_lost();
+    if (lost_loads != 0) begin
+      fail($sformatf("%0d load words lost", lost_loads));
+    end
   endtask
 
   task automatic test_requant_full();
@@ -821,18 +981,20 @@
     for (int tap = 0; tap < LAST_TAP; tap++) begin
       push_pixels(0, tap, 0, PIXELS - 1, 0, 0);
     end
-    push_pixels(0, LAST_TAP, 0, 39, 0, 0);
-    meet_queue(0, 10, 0, 0, MEET_FULL);
-    push_pixels(0, LAST_TAP, 44, 83, 0, 0);
-    meet_queue(0, 21, 0, 0, MEET_WITH_LOAD);
-    push_pixels(0, LAST_TAP, 88, 119, 0, 0);
+    push_pixels(0, LAST_TAP, 0, 31, 0, 0);
+    owed_late(0, 10, 0, 0, 1, 1);
+    push_pixels(0, LAST_TAP, 44, 79, 0, 0);
+    meet_with_load(0, 21, 0, 0, 1);
+    push_pixels(0, LAST_TAP, 88, 91, 0, 0);
+    meet_with_load(0, 24, 0, 0, 1);
+    push_pixels(0, LAST_TAP, 100, 119, 0, 0);
 
-    // three words a meeting, so the queues' entries take every position over four meetings in each memory
+    // two words a meeting, so the queues' entries take every position over the meetings in each memory
     for (int group = 30; group < 38; group++) begin
-      meet_queue(0, group, 0, 0, MEET_WITH_ROOM);
+      meet_with_room(0, group, 0, 0, 2 * (group % 4) - 4, 2, 1);
     end
-    push_pixels(0, LAST_TAP, 152, 179, 0, 0);
-    meet_queue(0, 45, 0, 0, MEET_FULL);
+    push_pixels(0, LAST_TAP, 152, 171, 0, 0);
+    owed_late(0, 45, 0, 0, 1, 1);
     push_pixels(0, LAST_TAP, 184, PIXELS - 1, 0, 0);
     push_idle(LAYER_GAP - CYCLES_PER_PIXEL);
     push_layer(1, 0, 0);
@@ -846,8 +1008,125 @@
       fail($sformatf("%0d and %0d words dropped, %0d xg_error pulses, expected one each", drops[0], drops[1],
                      error_pulses));
     end
-    if (lost_loads != 1) begin
-      fail($sformatf("%0d load words lost, expected 1", lost_loads));
+    check_no_load_lost();
+  endtask
+
+  // every queue state at a requantization word's arrival, in both memories, with the source at one beat a cycle
+  task automatic test_requant_meets_loads();
+    int offset;
+    int words;
+    watchdog_edges = 40000 * CYCLES_PER_PIXEL;
+    bring_up();
+    preload_ring();
+    load_weights();
+    plan_frame = 0;
+    for (int tap = 0; tap < LAST_TAP; tap++) begin
+      push_pixels(0, tap, 0, PIXELS - 1, 0, 0);
+    end
+    for (int group = 0; group < REGION_WORDS; group++) begin
+      offset = 2 * ((group / 2) % 12) - 6;
+      words = (group / 2 < 12) ? 3 : 5;
+      meet_with_room(0, group, 0, 0, offset, words, STAGING_REGION);
+    end
+    for (int memory = 0; memory < 2; memory++) begin
+      $display("memory %0d: words arrived at queues of 0 to 4 words: %0d %0d %0d %0d %0d, %0d with ld_ready 0", memory,
+               arrivals[memory][0], arrivals[memory][1], arrivals[memory][2], arrivals[memory][3], arrivals[memory][4],
+               arrivals_not_ready[memory]);
+      for (int state = 0; state < QUEUE_WORDS; state++) begin
+        if (arrivals[memory][state] == 0) begin
+          fail($sformatf("no word of memory %0d arrived at a queue of %0d words", memory, state));
+        end
+      end
+      if (arrivals_not_ready[memory] == 0) begin
+        fail($sformatf("no word of memory %0d arrived while ld_ready was 0", memory));
+      end
+    end
+    check_no_load_lost();
+  endtask
+
+  // owed beats at the last edges that the rule allows
+  task automatic test_late_beats();
+    watchdog_edges = 30000 * CYCLES_PER_PIXEL;
+    bring_up();
+    preload_ring();
+    load_weights();
+    plan_frame = 0;
+    for (int tap = 0; tap < LAST_TAP; tap++) begin
+      push_pixels(0, tap, 0, PIXELS - 1, 0, 0);
+    end
+    push_pixels(0, LAST_TAP, 0, 31, 0, 0);
+    owed_late(0, 10, 0, 0, 0, STAGING_REGION);
+    push_pixels(0, LAST_TAP, 44, 51, 0, 0);
+    owed_late(0, 15, 0, 0, 0, STAGING_REGION);
+    push_pixels(0, LAST_TAP, 64, 119, 0, 0);
+    owed_late(0, 32, 0, 0, 1, STAGING_REGION);
+    push_pixels(0, LAST_TAP, 132, 139, 0, 0);
+    owed_late(0, 37, 0, 0, 1, STAGING_REGION);
+    push_pixels(0, LAST_TAP, 152, PIXELS - 1, 0, 0);
+    push_drain();
+    wait_plans();
+    if (latest_beat_after_fall != EDGES_AFTER_FALL || most_beats_while_not_ready != BEATS_WHILE_NOT_READY) begin
+      fail($sformatf("latest beat %0d edges after a fall and at most %0d beats while ld_ready was 0, expected %0d and %0d",
+                     latest_beat_after_fall, most_beats_while_not_ready, EDGES_AFTER_FALL, BEATS_WHILE_NOT_READY));
+    end
+    if (most_held[0] != QUEUE_WORDS || most_held[1] != QUEUE_WORDS) begin
+      fail($sformatf("queues held at most %0d and %0d words, not %0d", most_held[0], most_held[1], QUEUE_WORDS));
+    end
+    if (drops[0] != 1 || drops[1] != 1 || error_pulses != 2) begin
+      fail($sformatf("%0d and %0d words dropped, %0d xg_error pulses, expected one each", drops[0], drops[1],
+                     error_pulses));
+    end
+    check_no_load_lost();
+  endtask
+
+  // a source that breaks the eight-beat rule: a load word alone, then a load word with a requantization word
+  task automatic test_load_drop();
+    int command;
+    int gap;
+    watchdog_edges = 30000 * CYCLES_PER_PIXEL;
+    breaks_expected = 1;
+    $display("run load_drop breaks the eight-beat rule on purpose");
+    bring_up();
+    preload_ring();
+    load_weights();
+    plan_frame = 0;
+    for (int tap = 0; tap < LAST_TAP; tap++) begin
+      push_pixels(0, tap, 0, PIXELS - 1, 0, 0);
+    end
+
+    // the fifth word into memory 0 held by drains
+    script_start(60);
+    script_drains(0, 40, 0);
+    for (int n = 0; n < 5; n++) begin
+      script_word(4 + 4 * n, 5 + 4 * n, 6 + 4 * n, 7 + 4 * n, staging_word(0, n));
+    end
+    script_run();
+    if (lost_loads != 1 || error_pulses != 1) begin
+      fail($sformatf("%0d load words lost and %0d xg_error pulses, expected 1 and 1", lost_loads, error_pulses));
+    end
+
+    // group 1's word and the fifth load word at one edge into memory 1
+    gap = 24 * CYCLES_PER_PIXEL;
+    command = gap + 7 * CYCLES_PER_PIXEL;
+    script_start(command + 60);
+    script_pixels(gap, 0, 0, 7, 0, 0);
+    script_drains(command + 1, command + 40, 1);
+    for (int n = 0; n < 5; n++) begin
+      script_word(command + RESULT_EDGE - 20 + 4 * n, command + RESULT_EDGE - 19 + 4 * n, command + RESULT_EDGE - 18 + 4 * n,
+                  command + RESULT_EDGE - 17 + 4 * n, staging_word(1, n));
+    end
+    script_run();
+    for (int n = 0; n < 5; n++) begin
+      read_back(staging_word(0, n));
+      read_back(staging_word(1, n));
+    end
+    settle(SETTLE_CYCLES);
+    if (drops[0] != 0 || drops[1] != 1 || lost_loads != 2 || error_pulses != 2) begin
+      fail($sformatf("%0d and %0d words dropped, %0d load words lost and %0d xg_error pulses, expected 0, 1, 2 and 2",
+                     drops[0], drops[1], lost_loads, error_pulses));
+    end
+    if (rule_breaks != 8) begin
+      fail($sformatf("%0d beats broke the source rules, expected 8", rule_breaks));
     end
   endtask
 
@@ -864,6 +1143,8 @@
   task automatic test_reset_mid_command();
     command_t command;
     beat_t    beat;
+    int       lost;
+    int       written;
     watchdog_edges = 50000 * CYCLES_PER_PIXEL;
     bring_up();
     preload_ring();
@@ -932,8 +1213,33 @@
     push_layer(2, 1, 1);
     push_drain();
     wait_plans();
-    if (resets != 4) begin
-      fail($sformatf("%0d resets seen, expected 4", resets));
+
+    // a reset of 21 cycles while ld_ready is 0 with owed beats, beats during it, the word again from lane 0 after it
+    lost = lost_at_reset;
+    written = written_at_reset;
+    script_start(70);
+    script_drains(0, 15, 0);
+    script_word(2, 3, 4, 5, staging_word(0, 1));
+    script_word(6, 7, 8, 9, staging_word(0, 2));
+    script_word(10, 11, 12, 13, staging_word(0, 3));
+    script_word(14, 15, 17, 18, staging_word(0, 4));
+    script_word(20, 21, 22, 23, staging_word(0, 5));
+    for (int at = 16; at < 37; at++) begin
+      script_commands[at].reset = 1;
+    end
+    script_word(38, 39, 40, 41, staging_word(0, 4));
+    script_word(42, 43, 44, 45, staging_word(0, 6));
+    script_run();
+    for (int n = 1; n <= 6; n++) begin
+      read_back(staging_word(0, n));
+    end
+    settle(SETTLE_CYCLES);
+    if (written_at_reset != written || lost_at_reset != lost + 3) begin
+      fail($sformatf("%0d words written and %0d lost at the long reset, expected 0 and 3", written_at_reset - written,
+                     lost_at_reset - lost));
+    end
+    if (resets != 5) begin
+      fail($sformatf("%0d resets seen, expected 5", resets));
     end
   endtask
 
@@ -956,6 +1262,16 @@
     assembly_address = '0;
     assembly_weight = 0;
     beats_while_not_ready = 0;
+    fall_edge = -1;
+    breaks_expected = 0;
+    latest_beat_after_fall = 0;
+    rule_breaks = 0;
+    for (int memory = 0; memory < 2; memory++) begin
+      arrivals_not_ready[memory] = 0;
+      for (int state = 0; state <= QUEUE_WORDS; state++) begin
+        arrivals[memory][state] = 0;
+      end
+    end
     gathered = 0;
     results_written = 0;
     loads_written = 0;
@@ -1012,6 +1328,9 @@
       "queue_full": test_queue_full();
       "requant_full": test_requant_full();
       "reset_mid_command": test_reset_mid_command();
+      "requant_meets_loads": test_requant_meets_loads();
+      "late_beats": test_late_beats();
+      "load_drop": test_load_drop();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -1021,6 +1340,8 @@
              most_held[0], most_held[1], ready_low_edges, most_beats_while_not_ready);
     $display("%0d resets, %0d words written and %0d lost at a reset, %0d xg_error pulses", resets, written_at_reset,
              lost_at_reset, error_pulses);
+    $display("latest beat %0d edges after a fall of ld_ready, %0d beats outside the source rules", latest_beat_after_fall,
+             rule_breaks);
     if (gathered == 0) begin
       fail("no ring read was checked");
     end
