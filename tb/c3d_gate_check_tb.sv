module c3d_gate_check_tb;

  import c3d_pkg::*;

  localparam int IDLE_CYCLES = 64;
  localparam int PINS = 8;
  localparam int LONGEST_GAP = 200;
  localparam int FIRST_RESET_CYCLES = 16;

  // Every macro enable comes from a flop that the first reset clears at its second edge, so the macro pins are
  // checked from the third edge on.
  localparam int FIRST_PIN_EDGE = 3;

  // least count of each event for a pass, for the default run of 20,000 cycles
  localparam int LEAST_RESET_EDGES = 150;
  localparam int LEAST_RESETS = 10;
  localparam int LEAST_RESETS_ASLEEP = 4;
  localparam int LEAST_SLEEPS_AFTER_TRAFFIC = 50;
  localparam int LEAST_SLEEPS_AFTER_RESET = 2;
  localparam int LEAST_ASLEEP_EDGES = 5000;
  localparam int LEAST_COMMAND_WAKES = 25;
  localparam int LEAST_LOAD_WAKES = 20;
  localparam int LEAST_BOUNDARY_ARRIVALS = 4;
  localparam int LEAST_EARLY_WAKES = 4;
  localparam int LEAST_SCAN_PULSES = 12;
  localparam int LEAST_SCAN_ASLEEP_EDGES = 50;
  localparam int LEAST_ACCESS_EDGES = 250;
  localparam int LEAST_IDLE_AWAKE_EDGES = 5000;
  localparam int LEAST_SCAN_PIN_EDGES = 150;

  // ports
  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         seq_valid;
  logic         seq_drain;
  logic [1:0]   seq_layer;
  logic [4:0]   seq_tap;
  logic [7:0]   seq_pixel;
  logic         seq_first;
  logic         seq_last;
  logic [1:0]   seq_slot;
  logic [1:0]   seq_hist;
  logic [15:0]  xg_data;
  logic         xg_error;
  logic [127:0] xb_data;
  logic         ld_valid;
  logic         ld_weight;
  logic         ld_sel;
  logic [8:0]   ld_addr;
  logic [1:0]   ld_lane;
  logic [15:0]  ld_data;
  logic         ld_ready;
  logic [3:0]   scan_out;

  c3d_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (scan_en),
    .scan_in   (4'd0),
    .scan_out  (scan_out),
    .seq_valid (seq_valid),
    .seq_drain (seq_drain),
    .seq_layer (seq_layer),
    .seq_tap   (seq_tap),
    .seq_pixel (seq_pixel),
    .seq_first (seq_first),
    .seq_last  (seq_last),
    .seq_slot  (seq_slot),
    .seq_hist  (seq_hist),
    .xg_data   (xg_data),
    .xg_error  (xg_error),
    .xb_data   (xb_data),
    .ld_valid  (ld_valid),
    .ld_weight (ld_weight),
    .ld_sel    (ld_sel),
    .ld_addr   (ld_addr),
    .ld_lane   (ld_lane),
    .ld_data   (ld_data),
    .ld_ready  (ld_ready)
  );

  // macro clock pins and the enables at their wrappers
  logic [PINS-1:0] pin_clk;
  logic [PINS-1:0] pin_enable;
  string           pin_name [PINS];

  assign pin_clk[0] = dut.u_ring.g_memory[0].u_memory.u_macro.clk;
  assign pin_enable[0] = dut.u_ring.g_memory[0].u_memory.select;
  assign pin_clk[1] = dut.u_ring.g_memory[1].u_memory.u_macro.clk;
  assign pin_enable[1] = dut.u_ring.g_memory[1].u_memory.select;
  assign pin_clk[2] = dut.u_wbuf.g_memory[0].u_memory.u_macro.clk;
  assign pin_enable[2] = dut.u_wbuf.g_memory[0].u_memory.select;
  assign pin_clk[3] = dut.u_wbuf.g_memory[1].u_memory.u_macro.clk;
  assign pin_enable[3] = dut.u_wbuf.g_memory[1].u_memory.select;
  assign pin_clk[4] = dut.u_psum.g_channel[0].u_memory.u_macro.rclk;
  assign pin_enable[4] = dut.u_psum.g_channel[0].u_memory.read_enable;
  assign pin_clk[5] = dut.u_psum.g_channel[0].u_memory.u_macro.wclk;
  assign pin_enable[5] = dut.u_psum.g_channel[0].u_memory.write_enable;
  assign pin_clk[6] = dut.u_psum.g_channel[1].u_memory.u_macro.rclk;
  assign pin_enable[6] = dut.u_psum.g_channel[1].u_memory.read_enable;
  assign pin_clk[7] = dut.u_psum.g_channel[1].u_memory.u_macro.wclk;
  assign pin_enable[7] = dut.u_psum.g_channel[1].u_memory.write_enable;

  initial begin
    pin_name[0] = "u_ring.g_memory[0].u_memory.u_macro.clk";
    pin_name[1] = "u_ring.g_memory[1].u_memory.u_macro.clk";
    pin_name[2] = "u_wbuf.g_memory[0].u_memory.u_macro.clk";
    pin_name[3] = "u_wbuf.g_memory[1].u_memory.u_macro.clk";
    pin_name[4] = "u_psum.g_channel[0].u_memory.u_macro.rclk";
    pin_name[5] = "u_psum.g_channel[0].u_memory.u_macro.wclk";
    pin_name[6] = "u_psum.g_channel[1].u_memory.u_macro.rclk";
    pin_name[7] = "u_psum.g_channel[1].u_memory.u_macro.wclk";
  end

  // edges seen since the last falling edge of clk
  int root_edges;
  int pin_edges [PINS];

  always @(posedge dut.tile_clk) begin
    root_edges++;
  end

  for (genvar pin = 0; pin < PINS; pin++) begin : g_pin
    always @(posedge pin_clk[pin]) begin
      pin_edges[pin]++;
    end
  end

  // run settings
  int seed;
  int run_cycles;

  // reference state, updated at every rising edge of clk
  longint edge_number;
  longint checked_edges;
  longint last_trigger;
  bit     last_trigger_reset;
  bit     reset_register;
  bit     previous_rst_n;
  bit     awake;
  bit     was_awake;
  bit     expected_root;
  bit     expected_pin [PINS];
  logic   sampled_enable [PINS];
  bit     check_pins;
  bit     command_wake;
  bit     load_wake;
  bit     sleep_pending;
  string  context_text;

  // outputs at the previous falling edge
  logic [15:0] held_xg_data;
  logic        held_xg_error;
  logic        held_ld_ready;

  // counts
  int reset_edges;
  int resets;
  int resets_asleep;
  int sleeps_after_traffic;
  int sleeps_after_reset;
  int asleep_edges;
  int command_wakes;
  int load_wakes;
  int boundary_arrivals;
  int early_wakes;
  int scan_pulses;
  int scan_asleep_edges;
  int access_edges [PINS];
  int idle_awake_edges [PINS];
  int scan_pin_edges [PINS];

  function automatic void fail(string message);
    $display("GATE CHECK FAIL: edge %0d (%0t): %s", edge_number, $realtime, message);
    $fatal(1, "c3d_gate_check_tb: %s", message);
  endfunction

  // reference of the gating rule
  always @(posedge clk) begin
    bit    trigger;
    string state;

    edge_number++;
    trigger = !rst_n || !reset_register || seq_valid || ld_valid;
    if (!rst_n && previous_rst_n) begin
      resets++;
      if (!was_awake && !scan_en && edge_number > 1) begin
        resets_asleep++;
      end
    end
    previous_rst_n = rst_n;

    // the wake cases are judged against the cycle before this one
    command_wake = !was_awake && seq_valid && !scan_en;
    load_wake = !was_awake && ld_valid && !scan_en;
    command_wakes += int'(command_wake);
    load_wakes += int'(load_wake);
    if ((seq_valid || ld_valid) && !scan_en && edge_number - last_trigger == IDLE_CYCLES + 1) begin
      boundary_arrivals++;
    end
    if ((command_wake || load_wake) && edge_number - last_trigger == IDLE_CYCLES + 2) begin
      early_wakes++;
    end

    // A cycle of reset, command or beat opens the gate at the edge that ends it and keeps it open for the next
    // IDLE_CYCLES edges.
    if (trigger) begin
      last_trigger = edge_number;
      last_trigger_reset = !rst_n || !reset_register;
    end
    awake = edge_number - last_trigger <= IDLE_CYCLES;
    expected_root = awake || scan_en;

    if (!scan_en) begin
      reset_edges += int'(!rst_n || !reset_register);
      asleep_edges += int'(!awake);
      if (edge_number - last_trigger == IDLE_CYCLES) begin
        sleep_pending = 1;
      end else if (edge_number - last_trigger == IDLE_CYCLES + 1 && sleep_pending) begin
        if (last_trigger_reset) begin
          sleeps_after_reset++;
        end else begin
          sleeps_after_traffic++;
        end
        sleep_pending = 0;
      end else begin
        sleep_pending = 0;
      end
    end else begin
      sleep_pending = 0;
      scan_asleep_edges += int'(!awake);
    end

    if (edge_number >= FIRST_PIN_EDGE) begin
      check_pins = 1;
    end
    if (check_pins) begin
      for (int pin = 0; pin < PINS; pin++) begin
        if ($isunknown(pin_enable[pin])) begin
          fail($sformatf("the enable of %s is unknown", pin_name[pin]));
        end
        sampled_enable[pin] = pin_enable[pin];
        expected_pin[pin] = (pin_enable[pin] && awake) || scan_en;
        if (scan_en) begin
          scan_pin_edges[pin] += int'(!pin_enable[pin] || !awake);
        end else if (awake) begin
          access_edges[pin] += int'(pin_enable[pin]);
          idle_awake_edges[pin] += int'(!pin_enable[pin]);
        end
      end
    end

    state = awake ? "awake" : "asleep";
    context_text = $sformatf({"%s, %0d cycle(s) after the last reset, command or beat ",
                              "(rst_n %b, reset register %b, seq_valid %b, ld_valid %b, scan_en %b)"},
                             state, edge_number - last_trigger, rst_n, reset_register, seq_valid, ld_valid, scan_en);
    reset_register = rst_n;
    was_awake = awake;
  end

  // comparison half a cycle after each rising edge
  always @(negedge clk) begin
    if (edge_number > 0) begin
      if (root_edges != int'(expected_root)) begin
        fail($sformatf("tile_clk had %0d edge(s), expected %0d: %s", root_edges, expected_root, context_text));
      end
      if (check_pins) begin
        for (int pin = 0; pin < PINS; pin++) begin
          if (pin_edges[pin] != int'(expected_pin[pin])) begin
            fail($sformatf("%s had %0d edge(s), expected %0d: enable %b, tile %s", pin_name[pin], pin_edges[pin],
                           expected_pin[pin], sampled_enable[pin], context_text));
          end
        end
      end

      // the waking edge must also have captured what woke the tile
      if (command_wake && dut.u_ctrl.command_valid_q !== 1'b1) begin
        fail($sformatf("the command that woke the tile was not captured: %s", context_text));
      end
      if (load_wake && dut.u_ring.load_valid_q !== 1'b1) begin
        fail($sformatf("the load beat that woke the tile was not captured: %s", context_text));
      end

      // a sleeping tile holds its outputs with ld_ready high
      if (!expected_root) begin
        if (xg_data !== held_xg_data || xg_error !== held_xg_error || ld_ready !== held_ld_ready) begin
          fail($sformatf("outputs changed while asleep: %s", context_text));
        end
        if (ld_ready !== 1'b1) begin
          fail($sformatf("ld_ready is %b while asleep: %s", ld_ready, context_text));
        end
      end
      checked_edges++;
    end
    root_edges = 0;
    for (int pin = 0; pin < PINS; pin++) begin
      pin_edges[pin] = 0;
    end
    held_xg_data = xg_data;
    held_xg_error = xg_error;
    held_ld_ready = ld_ready;
  end

  // stimulus, one random stream for each of the traffic, reset and scan drivers
  logic [31:0] traffic_state;
  logic [31:0] reset_state;
  logic [31:0] scan_state;
  int          next_lane;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int pick(ref logic [31:0] state, input int low, input int high);
    state = xorshift(state);
    return low + int'(state % 32'(high - low + 1));
  endfunction

  // one cycle of commands and beats, driven at the falling edge; idle fields carry noise
  task automatic drive(bit command, bit beat);
    @(negedge clk);
    seq_valid = command;
    traffic_state = xorshift(traffic_state);
    {seq_drain, seq_layer, seq_tap, seq_pixel, seq_first, seq_last, seq_slot, seq_hist} = 22'(traffic_state);
    if (command) begin
      seq_drain = pick(traffic_state, 0, 7) == 0;
      seq_layer = 2'(pick(traffic_state, 0, 3) == 0 ? 0 : pick(traffic_state, 0, 2));
      seq_tap = 5'(pick(traffic_state, 0, 3) == 0 ? 0 : pick(traffic_state, 0, TAPS - 1));
      seq_pixel = 8'(pick(traffic_state, 0, 3) == 0 ? 0 : pick(traffic_state, 0, PIXELS - 1));
      seq_slot = 2'(pick(traffic_state, 0, 2));
      seq_hist = 2'(pick(traffic_state, 0, 2));
    end
    ld_valid = beat;
    traffic_state = xorshift(traffic_state);
    {ld_weight, ld_sel, ld_addr, ld_lane, ld_data} = 29'(traffic_state);
    if (beat) begin
      ld_lane = 2'(next_lane);
      next_lane = (next_lane + 1) % 4;
    end
    traffic_state = xorshift(traffic_state);
    xb_data = {4{traffic_state}};
  endtask

  task automatic quiet(int cycles);
    repeat (cycles) begin
      drive(0, 0);
    end
  endtask

  // a command, a beat or both in one cycle
  task automatic pulse();
    case (pick(traffic_state, 0, 2))
      0: drive(1, 0);
      1: drive(0, 1);
      default: drive(1, 1);
    endcase
  endtask

  task automatic traffic();
    int length;

    forever begin
      case (pick(traffic_state, 0, 9))
        0, 1, 2, 3: quiet(pick(traffic_state, 0, LONGEST_GAP));
        4: begin
          pulse();
          quiet(pick(traffic_state, IDLE_CYCLES, IDLE_CYCLES + 1));
          pulse();
        end
        5, 6: begin
          length = pick(traffic_state, 1, 40);
          repeat (length) begin
            drive(pick(traffic_state, 0, 3) != 0, 0);
          end
        end
        7: begin
          next_lane = 0;
          length = 4 * pick(traffic_state, 1, 6);
          repeat (length) begin
            drive(0, pick(traffic_state, 0, 3) != 0);
          end
        end
        8: begin
          length = pick(traffic_state, 1, 40);
          repeat (length) begin
            drive(pick(traffic_state, 0, 1) != 0, pick(traffic_state, 0, 1) != 0);
          end
        end
        default: pulse();
      endcase
    end
  endtask

  // Half of the resets and scan pulses wait for the tile to sleep, since few would fall in a sleep by chance.
  task automatic reset_driver();
    forever begin
      repeat (pick(reset_state, 200, 1800)) @(negedge clk);
      if (pick(reset_state, 0, 1) != 0) begin
        wait (!awake);
        repeat (pick(reset_state, 1, 20)) @(negedge clk);
      end
      rst_n = 1'b0;
      repeat (pick(reset_state, 1, 40)) @(negedge clk);
      rst_n = 1'b1;
    end
  endtask

  task automatic scan_driver();
    forever begin
      repeat (pick(scan_state, 200, 1500)) @(negedge clk);
      if (pick(scan_state, 0, 1) != 0) begin
        wait (!awake);
        repeat (pick(scan_state, 1, 20)) @(negedge clk);
      end
      scan_en = 1'b1;
      scan_pulses++;
      repeat (pick(scan_state, 1, 30)) @(negedge clk);
      scan_en = 1'b0;
    end
  endtask

  function automatic bit enough(string name, int seen, int least);
    $display("  %s: %0d (at least %0d)", name, seen, least);
    return seen >= least;
  endfunction

  initial begin
    bit met;

    clk = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    seq_valid = 1'b0;
    {seq_drain, seq_layer, seq_tap, seq_pixel, seq_first, seq_last, seq_slot, seq_hist} = '0;
    xb_data = '0;
    ld_valid = 1'b0;
    {ld_weight, ld_sel, ld_addr, ld_lane, ld_data} = '0;
    next_lane = 0;

    edge_number = 0;
    checked_edges = 0;
    last_trigger = -1000;
    last_trigger_reset = 0;
    reset_register = 0;
    previous_rst_n = 1;
    was_awake = 0;
    check_pins = 0;
    command_wake = 0;
    load_wake = 0;
    sleep_pending = 0;
    root_edges = 0;
    for (int pin = 0; pin < PINS; pin++) begin
      pin_edges[pin] = 0;
      access_edges[pin] = 0;
      idle_awake_edges[pin] = 0;
      scan_pin_edges[pin] = 0;
    end
    reset_edges = 0;
    resets = 0;
    resets_asleep = 0;
    sleeps_after_traffic = 0;
    sleeps_after_reset = 0;
    asleep_edges = 0;
    command_wakes = 0;
    load_wakes = 0;
    boundary_arrivals = 0;
    early_wakes = 0;
    scan_pulses = 0;
    scan_asleep_edges = 0;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 20000;
    end
    traffic_state = 32'(seed) * 32'h9E37_79B9 ^ 32'h1357_9BDF;
    reset_state = 32'(seed) * 32'h2545_F491 ^ 32'hC3D0_0100;
    scan_state = 32'(seed) * 32'h6C07_8965 ^ 32'h0BAD_5EED;
    $display("gate check, seed %0d, %0d cycles, LANES %0d", seed, run_cycles, LANES);

    fork
      forever begin
        #(0.5ns);
        clk = ~clk;
      end
    join_none

    repeat (FIRST_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    fork
      traffic();
      reset_driver();
      scan_driver();
    join_none

    wait (checked_edges >= run_cycles);

    $display("gate check counts over %0d edges:", checked_edges);
    met = 1;
    met &= enough("edges in a reset", reset_edges, LEAST_RESET_EDGES);
    met &= enough("resets", resets, LEAST_RESETS);
    met &= enough("resets begun while asleep", resets_asleep, LEAST_RESETS_ASLEEP);
    met &= enough("sleeps after a command or beat", sleeps_after_traffic, LEAST_SLEEPS_AFTER_TRAFFIC);
    met &= enough("sleeps after a reset", sleeps_after_reset, LEAST_SLEEPS_AFTER_RESET);
    met &= enough("edges asleep", asleep_edges, LEAST_ASLEEP_EDGES);
    met &= enough("wakes by a command", command_wakes, LEAST_COMMAND_WAKES);
    met &= enough("wakes by a load beat", load_wakes, LEAST_LOAD_WAKES);
    met &= enough("commands or beats in the first cycle that would sleep", boundary_arrivals, LEAST_BOUNDARY_ARRIVALS);
    met &= enough("wakes after one sleeping cycle", early_wakes, LEAST_EARLY_WAKES);
    met &= enough("scan_en pulses", scan_pulses, LEAST_SCAN_PULSES);
    met &= enough("edges with scan_en high while asleep", scan_asleep_edges, LEAST_SCAN_ASLEEP_EDGES);
    for (int pin = 0; pin < PINS; pin++) begin
      met &= enough({pin_name[pin], ", access"}, access_edges[pin], LEAST_ACCESS_EDGES);
      met &= enough({pin_name[pin], ", awake, no access"}, idle_awake_edges[pin], LEAST_IDLE_AWAKE_EDGES);
      met &= enough({pin_name[pin], ", scan only"}, scan_pin_edges[pin], LEAST_SCAN_PIN_EDGES);
    end
    if (!met) begin
      $display("GATE CHECK FAIL: a count is below its least");
      $fatal(1, "c3d_gate_check_tb: a count is below its least");
    end
    $display("GATE CHECK PASS: seed %0d, %0d edges, %0d sleeps, %0d wakes, %0d resets", seed, checked_edges,
             sleeps_after_traffic + sleeps_after_reset, command_wakes + load_wakes, resets);
    $finish;
  end

endmodule
