module c3d_idle_tb;

  import c3d_pkg::*;
  import c3d_tb_pkg::*;

  // ports
  logic         clk;
  logic         rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic         in_last;
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic         out_last;
  logic         cfg_ring_in;
  logic         cfg_ring_shift;
  logic         cfg_ring_capture;
  logic         cfg_ring_update;
  logic         cfg_ring_out;
  logic         test_mode;
  logic         scan_en;
  logic [4:0]   scan_in;
  logic [4:0]   scan_out;

  c3d_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_last          (in_last),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_last         (out_last),
    .cfg_ring_in      (cfg_ring_in),
    .cfg_ring_shift   (cfg_ring_shift),
    .cfg_ring_capture (cfg_ring_capture),
    .cfg_ring_update  (cfg_ring_update),
    .cfg_ring_out     (cfg_ring_out),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int RING_RESET_EDGES = 3;
  localparam int RESET_OUTPUT_CYCLES = 4;
  localparam int READY_AFTER_RESET_CYCLES = 300;
  localparam int FRAME_BUDGET = 17500 * 16 / LANES;
  localparam real CFG_PERIOD_NS = 10.0;
  localparam real CFG_PHASE_NS = 3.3;

  // Arrivals are swept over offsets 0 to SWEEP_LAST after the last command or beat that the bench can place. Each run
  // kind splits the window over its seeds, so that seeds 1 to PARTS together take every offset.
  localparam int SWEEP_LAST = 120;
  localparam int WAKE_PARTS = 7;
  localparam int RING_PARTS = 2;
  localparam int RESET_PARTS = 2;

  // idle window, its lead in clk cycles after the last output beat and its length in ns
  localparam int IDLE_LEAD_CYCLES = 200;
  localparam int IDLE_LENGTH_NS = 10000;

  // The status copy may be two round trips of 108 ns old and the core's status follows the pins by a few cycles, so
  // a read may show any status that the model held in the 250 ns before the capture.
  localparam real STATUS_AGE_NS = 250.0;
  // a new control word is in the core within two round trips of 90 ns
  localparam real CONTROL_SETTLE_NS = 300.0;
  // the first status transfer after a core reset lands within two round trips of its end
  localparam real RESET_SETTLE_NS = 600.0;

  // sweep kinds
  localparam int LOAD_AFTER_LOAD = 0;
  localparam int LOAD_AFTER_COMMAND = 1;
  localparam int COMMAND_AFTER_LOAD = 2;
  localparam int COMMAND_AFTER_COMMAND = 3;
  localparam int FRAME_AFTER_FRAME = 4;
  localparam int WEIGHTS_AFTER_FRAME = 5;
  localparam int FRAME_AFTER_WEIGHTS = 6;
  localparam int CAPTURE_AFTER_LOAD = 7;
  localparam int UPDATE_AFTER_LOAD = 8;
  localparam int RING_AFTER_FRAME = 9;
  localparam int CORE_RESET_AFTER_LOAD = 10;
  localparam int CORE_RESET_AFTER_RESET = 11;
  localparam int CORE_RESET_AFTER_FRAME = 12;
  localparam int RING_RESET_AFTER_LOAD = 13;
  localparam int SWEEP_KINDS = 14;

  // run settings
  string test_name;
  real clk_period_ns;
  longint unsigned clk_edges;
  int unsigned seed;
  int max_errors;
  bit verbose;
  longint unsigned watchdog_cycles;

  c3d_random stimulus;
  c3d_reference model;
  int errors;

  // monitor state
  longint unsigned cycle;
  int reset_cycles;
  bit reset_acted;
  bit awaiting_ready;
  int ready_wait_cycles;
  bit prev_rst_n;
  bit prev_out_valid;
  bit prev_out_ready;
  beat_t prev_out_beat;
  bit in_taken;
  bit out_taken;
  int inputs_accepted;
  int inputs_discarded;
  int outputs_discarded;
  int out_index;
  int out_frames;
  int out_frames_since_reset;
  longint unsigned last_in_cycle;
  longint unsigned last_load_cycle;
  longint unsigned last_out_cycle;
  realtime last_out_time;
  longint unsigned reset_start_cycle;
  longint unsigned reset_end_cycle;
  realtime reset_end_time;
  longint unsigned header_cycle;
  longint unsigned packet_cycle;
  longint unsigned ring_reset_cycle;
  longint unsigned frame_starts [$];
  longint unsigned frame_ends [$];

  // status the model held, with the time from which it held it
  realtime status_times [$];
  logic [31:0] status_words [$];
  bit status_known [$];

  // register ring
  logic [1:0] ring_control;
  realtime control_changed_at;
  bit ring_busy;
  int ring_bits;
  realtime capture_time;
  longint unsigned capture_cycle;
  longint unsigned update_cycle;

  // sweep record
  bit swept [SWEEP_KINDS][SWEEP_LAST + 2];
  bit sweep_used [SWEEP_KINDS];
  int swept_outside [SWEEP_KINDS];

  function automatic void fail(string message);
    errors++;
    $display("ERROR: cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: %0d error(s) in run %s", errors, test_name);
      $fatal(1, "c3d_idle_tb: %s", message);
    end
  endfunction

  function automatic string sweep_name(int kind);
    case (kind)
      LOAD_AFTER_LOAD: return "load_after_load";
      LOAD_AFTER_COMMAND: return "load_after_command";
      COMMAND_AFTER_LOAD: return "command_after_load";
      COMMAND_AFTER_COMMAND: return "command_after_command";
      FRAME_AFTER_FRAME: return "frame_after_frame";
      WEIGHTS_AFTER_FRAME: return "weights_after_frame";
      FRAME_AFTER_WEIGHTS: return "frame_after_weights";
      CAPTURE_AFTER_LOAD: return "capture_after_load";
      UPDATE_AFTER_LOAD: return "update_after_load";
      RING_AFTER_FRAME: return "ring_after_frame";
      CORE_RESET_AFTER_LOAD: return "core_reset_after_load";
      CORE_RESET_AFTER_RESET: return "core_reset_after_reset";
      CORE_RESET_AFTER_FRAME: return "core_reset_after_frame";
      default: return "ring_reset_after_load";
    endcase
  endfunction

  // The bench learns that a beat was taken only at the edge that takes it, so what it places after an input beat or a
  // reset comes one edge later at the earliest. An output beat is seen a falling edge ahead.
  function automatic int sweep_first(int kind);
    return (kind == LOAD_AFTER_LOAD || kind == COMMAND_AFTER_LOAD || kind == COMMAND_AFTER_COMMAND
            || kind == FRAME_AFTER_WEIGHTS || kind == CORE_RESET_AFTER_LOAD || kind == CORE_RESET_AFTER_RESET
            || kind == RING_RESET_AFTER_LOAD) ? 1 : 0;
  endfunction

  // kinds that the seeds of their run kind cover at every offset; the others are samples
  function automatic bit sweep_full(int kind);
    return !(kind == FRAME_AFTER_FRAME || kind == WEIGHTS_AFTER_FRAME || kind == FRAME_AFTER_WEIGHTS
             || kind == RING_AFTER_FRAME || kind == CORE_RESET_AFTER_FRAME);
  endfunction

  function automatic void record_offset(int kind, longint offset);
    sweep_used[kind] = 1;
    if (offset >= 0 && offset <= longint'(SWEEP_LAST) + 1) begin
      swept[kind][int'(offset)] = 1;
    end else begin
      swept_outside[kind]++;
    end
    if (verbose) begin
      $display("%s at offset %0d", sweep_name(kind), offset);
    end
  endfunction

  function automatic void print_sweeps();
    string text;
    string scope;
    for (int kind = 0; kind < SWEEP_KINDS; kind++) begin
      if (!sweep_used[kind]) begin
        continue;
      end
      scope = sweep_full(kind) ? "full" : "sample";
      text = "";
      for (int offset = 0; offset <= SWEEP_LAST + 1; offset++) begin
        if (swept[kind][offset]) begin
          text = {text, $sformatf(" %0d", offset)};
        end
      end
      if (swept_outside[kind] > 0) begin
        text = {text, $sformatf(" outside %0d", swept_outside[kind])};
      end
      $display("SWEEP %s %s %0d..%0d:%s", scope, sweep_name(kind),
               sweep_first(kind), sweep_first(kind) + SWEEP_LAST, text);
    end
  endfunction

  // offsets of the window that fall to one seed, shuffled
  function automatic void part_offsets(int parts, int first, ref int offsets [$]);
    int part;
    int pick;
    int swap;
    part = int'((seed - 1) % parts);
    offsets.delete();
    for (int offset = 0; offset <= SWEEP_LAST; offset++) begin
      if (offset % parts == part) begin
        offsets.push_back(first + offset);
      end
    end
    for (int i = offsets.size() - 1; i > 0; i--) begin
      pick = stimulus.range(0, i);
      swap = offsets[i];
      offsets[i] = offsets[pick];
      offsets[pick] = swap;
    end
  endfunction

  function automatic int part_of(int parts);
    return int'((seed - 1) % parts);
  endfunction

  // status as the core should hold it
  function automatic logic [31:0] model_status();
    logic [31:0] word;
    word = '0;
    word[2] = model.enable;
    word[3] = model.weights_valid;
    word[8] = model.packet_error;
    word[9] = model.no_weights_error;
    word[10] = model.disabled_error;
    word[31:16] = 16'(out_frames_since_reset);
    return word;
  endfunction

  function automatic void note_status();
    logic [31:0] word;
    word = model_status();
    if (status_words.size() == 0 || word != status_words[$] || model.enable_known != status_known[$]) begin
      status_times.push_back($realtime);
      status_words.push_back(word);
      status_known.push_back(model.enable_known);
    end
    while (status_times.size() > 2 && status_times[1] < $realtime - 16.0 * STATUS_AGE_NS) begin
      void'(status_times.pop_front());
      void'(status_words.pop_front());
      void'(status_known.pop_front());
    end
  endfunction

  // bits 31:2 of a read against every status the model held in the age window before the capture
  function automatic bit status_held(logic [31:0] seen, realtime captured);
    logic [31:0] mask;
    for (int i = status_times.size() - 1; i >= 0; i--) begin
      if (status_times[i] > captured) begin
        continue;
      end
      mask = 32'hFFFF_FFFC;
      if (!status_known[i]) begin
        mask[2] = 1'b0;
      end
      if (((seen ^ status_words[i]) & mask) === 32'd0) begin
        return 1;
      end
      if (status_times[i] <= captured - STATUS_AGE_NS) begin
        return 0;
      end
    end
    return 0;
  endfunction

  function automatic void check_status(logic [63:0] status, logic [1:0] control, realtime captured, string where);
    string enable;
    enable = model.enable_known ? "known" : "not known";
    if (status[1:0] !== control) begin
      fail($sformatf("%s: control bits read %b, written %b", where, status[1:0], control));
    end
    if (status[63:32] !== IDENTIFICATION) begin
      fail($sformatf("%s: identification reads %h", where, status[63:32]));
    end
    if (!status_held(status[31:0], captured)) begin
      fail($sformatf("%s: status bits 31:0 read %h, the model holds %h (enable %s)", where, status[31:0],
                     model_status(), enable));
    end
  endfunction

  function automatic void core_reset_seen();
    model.core_reset();
    out_index = 0;
    out_frames_since_reset = 0;
    awaiting_ready = 1;
    ready_wait_cycles = 0;
  endfunction

  function automatic void input_beat(logic [127:0] data, logic last);
    input_event_t outcome;
    outcome = model.accept(data, last);
    if (model.message != "") begin
      fail(model.message);
    end
    inputs_accepted++;
    case (outcome)
      INPUT_FRAME_HEADER: begin
        header_cycle = cycle;
        packet_cycle = cycle;
      end
      INPUT_FRAME_DROPPED, INPUT_WEIGHT_HEADER: begin
        packet_cycle = cycle;
      end
      INPUT_PAYLOAD: begin
        if (model.frame_kept) begin
          last_load_cycle = cycle;
        end
      end
      INPUT_WEIGHT_PAYLOAD, INPUT_WEIGHTS_DONE: begin
        last_load_cycle = cycle;
      end
      INPUT_FRAME_DONE: begin
        last_load_cycle = cycle;
        frame_starts.push_back(header_cycle);
      end
      default: begin
      end
    endcase
    if (verbose && outcome != INPUT_PAYLOAD && outcome != INPUT_WEIGHT_PAYLOAD) begin
      $display("input at cycle %0d: %s", cycle, outcome.name());
    end
  endfunction

  function automatic void output_beat(beat_t seen);
    beat_t expected;
    if (model.expected.size() == 0) begin
      fail($sformatf("output beat %032h last %0d with no output frame expected", seen.data, seen.last));
      return;
    end
    expected = model.expected.pop_front();
    if (expected !== seen) begin
      if (out_index == 0) begin
        fail($sformatf("output frame %0d header: expected %032h, seen %032h last %0d", out_frames_since_reset,
                       expected.data, seen.data, seen.last));
      end else begin
        fail($sformatf("output frame %0d pixel %0d: expected %032h last %0d, seen %032h last %0d",
                       out_frames_since_reset, out_index - 1, expected.data, expected.last, seen.data, seen.last));
      end
    end
    last_out_cycle = cycle;
    last_out_time = $realtime;
    out_index++;
    if (out_index == OUTPUT_BEATS) begin
      out_index = 0;
      out_frames++;
      out_frames_since_reset++;
      frame_ends.push_back(cycle);
    end
  endfunction

  // monitors
  always @(posedge clk) begin
    beat_t out_beat;
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL: watchdog");
      $fatal(1, "c3d_idle_tb: watchdog");
    end
    out_beat = '{last: out_last, data: out_data};

    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles == 1) begin
        reset_start_cycle = cycle;
        core_reset_seen();
      end
      if (reset_cycles > RESET_OUTPUT_CYCLES) begin
        if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
          fail($sformatf("in_ready %b, out_valid %b in core reset, %0d cycles after rst_n fell", in_ready, out_valid,
                         reset_cycles));
        end
        reset_acted = 1;
      end
    end else begin
      if (!prev_rst_n) begin
        reset_end_cycle = cycle;
        reset_end_time = $realtime;
      end
      reset_cycles = 0;
      if (reset_acted && $isunknown({in_ready, out_valid, out_last})) begin
        fail($sformatf("unknown stream control outside reset: in_ready %b, out_valid %b, out_last %b", in_ready,
                       out_valid, out_last));
      end
    end

    in_taken = in_valid && in_ready;
    if (in_taken) begin
      last_in_cycle = cycle;
      if (rst_n) begin
        input_beat(in_data, in_last);
      end else begin
        inputs_discarded++;
      end
    end

    out_taken = out_valid && out_ready;
    if (out_taken) begin
      if (rst_n) begin
        output_beat(out_beat);
      end else begin
        outputs_discarded++;
      end
    end

    if (rst_n && prev_rst_n && prev_out_valid && !prev_out_ready) begin
      if (out_valid !== 1'b1) begin
        fail("out_valid fell before the beat was taken");
      end else if (out_beat !== prev_out_beat) begin
        fail($sformatf("output beat changed while out_ready was 0: %032h became %032h", prev_out_beat.data,
                       out_data));
      end
    end

    // in_ready after a core reset
    if (awaiting_ready) begin
      if (!rst_n || !cfg_rst_n) begin
        ready_wait_cycles = 0;
      end else if (in_ready === 1'b1) begin
        awaiting_ready = 0;
        if (cfg_rst_n && !ring_busy && $realtime - control_changed_at > CONTROL_SETTLE_NS) begin
          model.enable = ring_control[0];
          model.enable_known = 1;
        end
      end else begin
        ready_wait_cycles++;
        if (ready_wait_cycles > READY_AFTER_RESET_CYCLES) begin
          fail($sformatf("in_ready still 0 %0d cycles after reset", ready_wait_cycles));
          awaiting_ready = 0;
        end
      end
    end

    note_status();
    prev_rst_n = rst_n;
    prev_out_valid = out_valid;
    prev_out_ready = out_ready;
    prev_out_beat = out_beat;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Inputs change at falling edges, since the design's gated clocks rise a delta after clk. A beat is offered from
  // the falling edge before cycle `at` (at once if that has passed) and held until it is taken.
  task automatic offer(beat_t beat, longint unsigned at = 0);
    while (cycle + 1 < at) begin
      @(negedge clk);
    end
    in_valid <= 1'b1;
    in_data <= beat.data;
    in_last <= beat.last;
    @(negedge clk);
    while (!in_taken) begin
      @(negedge clk);
    end
    in_valid <= 1'b0;
  endtask

  // a beat b with pause[b] above 0 follows the beat before it by pause[b] edges
  task automatic send_packet(ref beat_t beats [$], input int pause [$], input longint unsigned at = 0);
    longint unsigned previous;
    for (int b = 0; b < beats.size(); b++) begin
      if (b > 0 && b < pause.size() && pause[b] > 0) begin
        previous = last_load_cycle;
        offer(beats[b], last_in_cycle + longint'(pause[b]));
        record_offset(LOAD_AFTER_LOAD, longint'(last_load_cycle) - longint'(previous));
      end else begin
        offer(beats[b], (b == 0) ? at : 0);
      end
    end
  endtask

  task automatic send_plain(ref beat_t beats [$], input longint unsigned at = 0);
    int none [$];
    send_packet(beats, none, at);
  endtask

  // pauses before distinct payload beats from the second on, so that both beats around a pause reach the tiles
  function automatic void place_pauses(int length, int offsets [$], ref int pause [$]);
    int position;
    pause.delete();
    for (int b = 0; b < length; b++) begin
      pause.push_back(0);
    end
    foreach (offsets[i]) begin
      do begin
        position = stimulus.range(2, length - 1);
      end while (pause[position] != 0);
      pause[position] = offsets[i];
    end
  endfunction

  function automatic c3d_frame random_frame();
    c3d_frame frame;
    frame = new();
    frame.fill_random(stimulus);
    return frame;
  endfunction

  function automatic c3d_weight_set random_weights();
    c3d_weight_set weights;
    weights = new();
    weights.fill_random(stimulus, 128);
    return weights;
  endfunction

  function automatic void frame_beats(ref beat_t beats [$]);
    c3d_frame frame;
    frame = random_frame();
    beats.delete();
    frame.append_packet(beats, stimulus.reserved_bits());
  endfunction

  function automatic void weight_beats(ref beat_t beats [$]);
    c3d_weight_set weights;
    weights = random_weights();
    beats.delete();
    weights.append_packet(beats, stimulus.reserved_bits());
  endfunction

  // the cycle at which the current output frame's last beat goes, seen a falling edge ahead
  task automatic wait_frame_end(output longint unsigned reference);
    while (!(out_valid === 1'b1 && out_ready === 1'b1 && out_last === 1'b1 && out_index == OUTPUT_BEATS - 1)) begin
      @(negedge clk);
    end
    reference = cycle + 1;
  endtask

  task automatic wait_drained();
    while (model.expected.size() > 0 || out_index != 0) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_frames(int count);
    while (out_frames < count) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_output_started();
    while (out_index == 0) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_ready();
    while (awaiting_ready || in_ready !== 1'b1) begin
      @(negedge clk);
    end
  endtask

  // Output stalls in a drain, one a step. A step lets an output beat go, lowers out_ready, offers the next beat of
  // `beats` load_offsets[s] edges after that output beat, and raises out_ready so that the next output beat goes
  // command_offsets[s] edges after the load beat (after the stalled beat where no load offset is left). Each output
  // beat frees a credit, so the sequencer's next drain command follows it by a fixed number of cycles.
  task automatic drain_steps(ref beat_t beats [$], ref int next_beat, input int load_offsets [$],
                             input int command_offsets [$]);
    longint unsigned reference;
    longint unsigned base;
    bit with_load;
    for (int s = 0; s < command_offsets.size(); s++) begin
      with_load = (s < load_offsets.size()) && (next_beat < beats.size());
      while (!(out_valid === 1'b1 && out_ready === 1'b1)) begin
        @(negedge clk);
      end
      reference = cycle + 1;
      fork
        begin
          @(negedge clk);
          out_ready <= 1'b0;
        end
        begin
          if (with_load) begin
            offer(beats[next_beat], reference + longint'(load_offsets[s]));
          end
        end
      join
      if (with_load) begin
        next_beat++;
        record_offset(LOAD_AFTER_COMMAND, longint'(last_load_cycle) - longint'(reference));
        base = last_load_cycle;
      end else begin
        base = reference;
      end
      while (cycle + 1 < base + longint'(command_offsets[s])) begin
        @(negedge clk);
      end
      out_ready <= 1'b1;
      @(negedge clk);
      while (!out_taken) begin
        @(negedge clk);
      end
      record_offset(with_load ? COMMAND_AFTER_LOAD : COMMAND_AFTER_COMMAND,
                    longint'(last_out_cycle) - longint'(base));
    end
  endtask

  // register ring access from a falling edge of cfg_clk: capture, 64 shifts, update
  task automatic ring_access_now(input logic [1:0] control, output logic [63:0] status);
    logic [63:0] word;
    ring_busy = 1;
    word = {62'b0, control};
    status = '0;
    cfg_ring_capture <= 1'b1;
    cfg_ring_shift <= 1'b0;
    cfg_ring_update <= 1'b0;
    @(posedge cfg_clk);
    capture_time = $realtime;
    capture_cycle = cycle;
    // a variable bound keeps the compiler from unrolling the loop at every call
    for (int i = 0; i < ring_bits; i++) begin
      @(negedge cfg_clk);
      status[i] = cfg_ring_out;
      cfg_ring_capture <= 1'b0;
      cfg_ring_shift <= 1'b1;
      cfg_ring_in <= word[i];
    end
    @(negedge cfg_clk);
    cfg_ring_shift <= 1'b0;
    cfg_ring_in <= 1'b0;
    cfg_ring_update <= 1'b1;
    @(posedge cfg_clk);
    update_cycle = cycle;
    if (control != ring_control) begin
      control_changed_at = $realtime;
      if (control[0] != ring_control[0]) begin
        model.enable_known = 0;
      end
      if (control[1] != ring_control[1]) begin
        model.set_error_clear(control[1]);
      end
    end
    ring_control = control;
    @(negedge cfg_clk);
    cfg_ring_update <= 1'b0;
    ring_busy = 0;
    if (verbose) begin
      $display("ring access at %0t: wrote %b, read %016h", $realtime, control, status);
    end
  endtask

  task automatic ring_access(input logic [1:0] control, output logic [63:0] status);
    @(negedge cfg_clk);
    ring_access_now(control, status);
  endtask

  // the enable is known once the new control word has had time to land in the core
  task automatic wait_control();
    while ($realtime < control_changed_at + CONTROL_SETTLE_NS) begin
      @(negedge clk);
    end
    if (!model.enable_known && cfg_rst_n) begin
      model.enable = ring_control[0];
      model.enable_known = 1;
    end
  endtask

  task automatic ring_write(logic [1:0] control);
    logic [63:0] status;
    ring_access(control, status);
  endtask

  // core_enable follows a written enable by the second read
  task automatic confirm_enable();
    logic [63:0] status;
    for (int attempt = 0; attempt < 2; attempt++) begin
      ring_access(ring_control, status);
      if (status[2] === ring_control[0]) begin
        model.enable = ring_control[0];
        model.enable_known = 1;
        return;
      end
    end
    fail($sformatf("core_enable still reads %b two ring reads after enable was written as %0d", status[2],
                   ring_control[0]));
  endtask

  // a full status read, once traffic and resets have been quiet long enough
  task automatic final_status(string where);
    logic [63:0] status;
    wait_drained();
    wait_cycles(300);
    while ($realtime < reset_end_time + RESET_SETTLE_NS) begin
      @(negedge clk);
    end
    wait_control();
    ring_access(ring_control, status);
    check_status(status, ring_control, capture_time, where);
  endtask

  function automatic longint unsigned cycle_at(realtime moment);
    return longint'($floor(moment / clk_period_ns + 0.5));
  endfunction

  function automatic realtime cfg_falling_after(realtime moment);
    real edges;
    edges = $ceil((moment - CFG_PHASE_NS - CFG_PERIOD_NS / 2.0) / CFG_PERIOD_NS - 1.0e-6);
    return CFG_PHASE_NS + CFG_PERIOD_NS / 2.0 + edges * CFG_PERIOD_NS;
  endfunction

  // One payload beat that reaches the tiles, taken at cycle `at`. It opens a weight packet, or a frame packet where
  // the frame would be processed, and the next beat ends the packet as bad unless a reset ends it (`open`).
  task automatic touch_tiles(longint unsigned at, bit open = 0);
    beat_t header;
    beat_t beat;
    bit frame;
    frame = model.weights_valid && model.enable_known && model.enable;
    header = '{last: 1'b0, data: input_header(frame ? TYPE_FRAME : TYPE_WEIGHTS, frame ? FRAME_BEATS : WEIGHT_BEATS,
                                              stimulus.reserved_bits())};
    offer(header, at - 4);
    beat = '{last: 1'b0, data: {stimulus.next(), stimulus.next(), stimulus.next(), stimulus.next()}};
    offer(beat, at);
    if (!open) begin
      end_touch();
    end
  endtask

  task automatic end_touch();
    beat_t beat;
    beat = '{last: 1'b1, data: {stimulus.next(), stimulus.next(), stimulus.next(), stimulus.next()}};
    offer(beat, 0);
  endtask

  // A ring access whose capture comes capture_offset clk edges after a beat that reaches the tiles and whose update
  // comes update_offset edges after another. The ring clock cannot be moved, so the beats are placed against its
  // edges.
  task automatic aimed_access(logic [1:0] control, int capture_offset, int update_offset, string where);
    logic [63:0] status;
    logic [1:0] control_before;
    realtime start;
    realtime earliest;
    longint unsigned capture_at;
    longint unsigned update_at;
    longint unsigned first_touch;
    longint unsigned second_touch;
    wait_control();
    earliest = $realtime + (capture_offset + 8) * clk_period_ns;
    if (earliest < control_changed_at + CONTROL_SETTLE_NS + STATUS_AGE_NS) begin
      earliest = control_changed_at + CONTROL_SETTLE_NS + STATUS_AGE_NS;
    end
    start = cfg_falling_after(earliest - CFG_PERIOD_NS / 2.0);
    capture_at = cycle_at(start + CFG_PERIOD_NS / 2.0);
    update_at = cycle_at(start + (RING_BITS + 1.5) * CFG_PERIOD_NS);
    control_before = ring_control;
    fork
      begin
        touch_tiles(capture_at - longint'(capture_offset));
        first_touch = last_load_cycle;
        touch_tiles(update_at - longint'(update_offset));
        second_touch = last_load_cycle;
      end
      begin
        while ($realtime < start - 0.01) begin
          @(negedge cfg_clk);
        end
        ring_access_now(control, status);
      end
    join
    record_offset(CAPTURE_AFTER_LOAD, longint'(capture_cycle) - longint'(first_touch));
    record_offset(UPDATE_AFTER_LOAD, longint'(update_cycle) - longint'(second_touch));
    check_status(status, control_before, capture_time, where);
  endtask

  // core reset whose first low edge is cycle `at`
  task automatic core_reset_at(longint unsigned at);
    while (cycle + 1 < at) begin
      @(negedge clk);
    end
    rst_n <= 1'b0;
    wait_cycles(CORE_RESET_CYCLES);
    rst_n <= 1'b1;
  endtask

  // ring reset whose first low clk edge is cycle `at`; the pin is asynchronous, and it is released at a falling
  // edge of cfg_clk after four whole cfg_clk cycles
  task automatic ring_reset_at(longint unsigned at);
    realtime asserted;
    while (cycle + 1 < at) begin
      @(negedge clk);
    end
    cfg_rst_n <= 1'b0;
    asserted = $realtime;
    ring_reset_cycle = cycle + 1;
    cfg_ring_capture <= 1'b0;
    cfg_ring_shift <= 1'b0;
    cfg_ring_update <= 1'b0;
    if (ring_control[0]) begin
      model.enable_known = 0;
    end
    if (ring_control[1]) begin
      model.set_error_clear(0);
    end
    ring_control = 2'b00;
    control_changed_at = $realtime;
    @(negedge cfg_clk);
    while ($realtime < asserted + CFG_RESET_CYCLES * CFG_PERIOD_NS) begin
      @(negedge cfg_clk);
    end
    if (cfg_ring_out !== 1'b0) begin
      fail("cfg_ring_out is not 0 at the end of a register ring reset");
    end
    cfg_rst_n <= 1'b1;
    control_changed_at = $realtime;
  endtask

  // the first access that the ring node takes, at the third rising edge after the ring reset
  task automatic first_ring_access(string where);
    logic [63:0] status;
    repeat (RING_RESET_EDGES - 1) @(negedge cfg_clk);
    ring_access_now(2'b00, status);
    if (status[1:0] !== 2'b00 || status[63:32] !== IDENTIFICATION) begin
      fail($sformatf("%s: first access after a ring reset reads %h", where, status));
    end
    if (status[31:2] !== '0 && !status_held(status[31:0], capture_time)) begin
      fail($sformatf("%s: first access after a ring reset reads status %h, neither 0 nor the core's", where,
                     status[31:0]));
    end
  endtask

  // power-on: both resets, then the enable
  task automatic bring_up();
    fork
      begin
        repeat (CFG_RESET_CYCLES) @(negedge cfg_clk);
        cfg_rst_n <= 1'b1;
      end
      begin
        wait_cycles(CORE_RESET_CYCLES);
        rst_n <= 1'b1;
      end
    join
    control_changed_at = $realtime;
    enable_engine();
  endtask

  task automatic enable_engine();
    ring_write(2'b01);
    while (awaiting_ready) begin
      @(negedge clk);
    end
    confirm_enable();
  endtask

  // one frame after a quiet window, and again behind its own last output beat while the tiles still run
  task automatic test_idle();
    beat_t beats [$];
    longint unsigned reference;
    longint unsigned idle_from;
    longint unsigned idle_to;
    longint unsigned wake_cycles;
    longint unsigned busy_cycles;
    watchdog_cycles = 30000 + 3 * FRAME_BUDGET;
    bring_up();
    weight_beats(beats);
    send_plain(beats);
    frame_beats(beats);
    send_plain(beats);
    wait_drained();

    idle_from = longint'($ceil(last_out_time + IDLE_LEAD_CYCLES * clk_period_ns));
    idle_to = idle_from + longint'(IDLE_LENGTH_NS);
    while ($realtime < idle_to) begin
      @(negedge clk);
    end

    frame_starts.delete();
    frame_ends.delete();
    frame_beats(beats);
    send_plain(beats);
    wait_frame_end(reference);
    send_plain(beats, reference);
    wait_drained();
    if (frame_starts.size() != 2 || frame_ends.size() != 2) begin
      fail($sformatf("%0d frames started and %0d ended after the idle window, 2 expected", frame_starts.size(),
                     frame_ends.size()));
    end else begin
      wake_cycles = frame_ends[0] - frame_starts[0];
      busy_cycles = frame_ends[1] - frame_starts[1];
      if (frame_starts[1] != frame_ends[0]) begin
        fail($sformatf("the busy frame's header was taken at cycle %0d, not with the last output beat at %0d",
                       frame_starts[1], frame_ends[0]));
      end
      $display("FIGURE idle_from_ns %0d", idle_from);
      $display("FIGURE idle_to_ns %0d", idle_to);
      $display("FIGURE wake_frame_cycles %0d", wake_cycles);
      $display("FIGURE busy_frame_cycles %0d", busy_cycles);
      if (wake_cycles != busy_cycles) begin
        fail($sformatf("a frame after the idle window takes %0d cycles, one behind another frame %0d", wake_cycles,
                       busy_cycles));
      end
    end
    final_status("after the frames around the idle window");
  endtask

  // packets at swept offsets after frames and weights, pauses in payloads, and held drains
  task automatic test_wake();
    beat_t weights [$];
    beat_t frame [$];
    beat_t next_frame [$];
    int offsets [$];
    int other_offsets [$];
    int pause [$];
    int part;
    int next_beat;
    longint unsigned reference;
    watchdog_cycles = 60000 + 5 * FRAME_BUDGET;
    part = part_of(WAKE_PARTS);
    part_offsets(WAKE_PARTS, 1, offsets);
    bring_up();

    // weights with pauses, then a frame with pauses
    weight_beats(weights);
    place_pauses(weights.size(), offsets, pause);
    send_packet(weights, pause);
    reference = last_in_cycle;
    frame_beats(frame);
    part_offsets(WAKE_PARTS, 1, offsets);
    place_pauses(frame.size(), offsets, pause);
    send_packet(frame, pause, reference + longint'(1 + 6 * part));
    record_offset(FRAME_AFTER_WEIGHTS, longint'(header_cycle) - longint'(reference));

    // The next frame's header waits in the ingress, and its payload goes one beat a step while the first frame's
    // drain is held.
    frame_beats(next_frame);
    offer(next_frame[0]);
    next_beat = 1;
    wait_output_started();
    wait_cycles(4);
    part_offsets(WAKE_PARTS, 0, offsets);
    part_offsets(WAKE_PARTS, 1, other_offsets);
    drain_steps(next_frame, next_beat, offsets, other_offsets);
    out_ready <= 1'b1;
    for (int b = next_beat; b < next_frame.size(); b++) begin
      offer(next_frame[b]);
    end
    wait_frames(1);

    // the second frame's drain held with no load between the commands
    wait_output_started();
    wait_cycles(4);
    part_offsets(WAKE_PARTS, 1, other_offsets);
    offsets.delete();
    drain_steps(next_frame, next_beat, offsets, other_offsets);
    out_ready <= 1'b1;

    // The final drain command reaches the tiles about eight cycles before the last output beat, and the first payload
    // beat of a packet about six cycles after its header, so a packet that follows a frame meets the closing cycle
    // near offset 51, and a frame that follows weights near offset 63. Each kind has one sample in a band of seven
    // offsets there, taken over the seeds, and the weights and the frames after weights have others spread over the
    // window.
    wait_frame_end(reference);
    weight_beats(weights);
    send_plain(weights, reference + longint'(18 * part));
    record_offset(WEIGHTS_AFTER_FRAME, longint'(packet_cycle) - longint'(reference));
    reference = last_in_cycle;
    frame_beats(frame);
    send_plain(frame, reference + 60 + longint'(part));
    record_offset(FRAME_AFTER_WEIGHTS, longint'(header_cycle) - longint'(reference));

    wait_frame_end(reference);
    frame_beats(frame);
    send_plain(frame, reference + 48 + longint'(part));
    record_offset(FRAME_AFTER_FRAME, longint'(header_cycle) - longint'(reference));

    wait_frame_end(reference);
    weight_beats(weights);
    send_plain(weights, reference + 48 + longint'(part));
    record_offset(WEIGHTS_AFTER_FRAME, longint'(packet_cycle) - longint'(reference));
    reference = last_in_cycle;
    frame_beats(frame);
    send_plain(frame, reference + longint'(85 + 6 * part));
    record_offset(FRAME_AFTER_WEIGHTS, longint'(header_cycle) - longint'(reference));
    final_status("after the swept frames and weights");
  endtask

  // ring accesses swept against load beats while the engine idles
  task automatic test_ring_idle();
    beat_t beats [$];
    int capture_offsets [$];
    int update_offsets [$];
    logic [63:0] status;
    logic [1:0] control;
    longint unsigned reference;
    int count;
    watchdog_cycles = 60000 + 3 * FRAME_BUDGET;
    part_offsets(RING_PARTS, 0, capture_offsets);
    part_offsets(RING_PARTS, 0, update_offsets);
    count = capture_offsets.size();
    bring_up();
    weight_beats(beats);
    send_plain(beats);
    frame_beats(beats);
    send_plain(beats);

    // a read right after the frame
    wait_frame_end(reference);
    ring_access(ring_control, status);
    record_offset(RING_AFTER_FRAME, longint'(capture_cycle) - longint'(reference));
    check_status(status, ring_control, capture_time, "read after the frame");

    for (int i = 0; i < count; i++) begin
      control = ring_control;
      if (i == count / 6) begin
        control[1] = 1'b1;
      end else if (i == count / 6 + 3) begin
        control[1] = 1'b0;
      end else if (i == count / 2) begin
        control[0] = 1'b0;
      end else if (i == 2 * count / 3) begin
        control[0] = 1'b1;
      end
      aimed_access(control, capture_offsets[i], update_offsets[i], $sformatf("aimed access %0d", i));

      // a frame dropped while disabled, and one dropped without weights once enabled again
      if (i == count / 2 || i == 2 * count / 3) begin
        wait_control();
        frame_beats(beats);
        send_plain(beats);
      end
    end
    if (model.frames_dropped != 2 || !model.disabled_error || !model.no_weights_error) begin
      fail($sformatf("bench: %0d frames dropped, disabled_error %0d, no_weights_error %0d; two drops expected",
                     model.frames_dropped, model.disabled_error, model.no_weights_error));
    end

    // clear the errors, then weights and a frame
    ring_write(2'b11);
    wait_control();
    ring_write(2'b01);
    wait_control();
    weight_beats(beats);
    send_plain(beats);
    frame_beats(beats);
    send_plain(beats);
    final_status("after the ring accesses");
  endtask

  // core and ring resets swept against a frame, load beats and other resets while the tiles idle
  task automatic test_reset_idle();
    beat_t beats [$];
    int offsets [$];
    longint unsigned reference;
    int part;
    watchdog_cycles = 60000 + 3 * FRAME_BUDGET;
    part = part_of(RESET_PARTS);
    bring_up();
    weight_beats(beats);
    send_plain(beats);
    frame_beats(beats);
    send_plain(beats);

    wait_frame_end(reference);
    core_reset_at(reference + 53 + longint'(part));
    record_offset(CORE_RESET_AFTER_FRAME, longint'(reset_start_cycle) - longint'(reference));

    // the beat opens a weight packet that the reset ends
    part_offsets(RESET_PARTS, 1, offsets);
    foreach (offsets[i]) begin
      wait_ready();
      touch_tiles(cycle + 6, 1);
      reference = last_load_cycle;
      core_reset_at(reference + longint'(offsets[i]));
      record_offset(CORE_RESET_AFTER_LOAD, longint'(reset_start_cycle) - longint'(reference));
    end

    part_offsets(RESET_PARTS, 1, offsets);
    foreach (offsets[i]) begin
      @(negedge clk);
      reference = reset_end_cycle;
      core_reset_at(reference + longint'(offsets[i]));
      record_offset(CORE_RESET_AFTER_RESET, longint'(reset_start_cycle) - longint'(reference));
    end

    // the packet that the beat opens ends bad after the ring reset
    part_offsets(RESET_PARTS, 1, offsets);
    foreach (offsets[i]) begin
      wait_ready();
      touch_tiles(cycle + 6, 1);
      reference = last_load_cycle;
      ring_reset_at(reference + longint'(offsets[i]));
      record_offset(RING_RESET_AFTER_LOAD, longint'(ring_reset_cycle) - longint'(reference));
      end_touch();
      if (i % 8 == 0) begin
        first_ring_access($sformatf("ring reset %0d", i));
      end else begin
        repeat (RING_RESET_EDGES) @(negedge cfg_clk);
      end
    end

    control_changed_at = $realtime;
    enable_engine();
    weight_beats(beats);
    send_plain(beats);
    frame_beats(beats);
    send_plain(beats);
    final_status("after the resets");
  endtask

  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_last = 1'b0;
    out_ready = 1'b1;
    cfg_ring_in = 1'b0;
    cfg_ring_shift = 1'b0;
    cfg_ring_capture = 1'b0;
    cfg_ring_update = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    errors = 0;
    cycle = 0;
    reset_cycles = 0;
    reset_acted = 0;
    awaiting_ready = 0;
    ready_wait_cycles = 0;
    prev_rst_n = 0;
    prev_out_valid = 0;
    prev_out_ready = 0;
    prev_out_beat = '0;
    in_taken = 0;
    out_taken = 0;
    inputs_accepted = 0;
    inputs_discarded = 0;
    outputs_discarded = 0;
    out_index = 0;
    out_frames = 0;
    out_frames_since_reset = 0;
    last_in_cycle = 0;
    last_load_cycle = 0;
    last_out_cycle = 0;
    last_out_time = 0;
    reset_start_cycle = 0;
    reset_end_cycle = 0;
    reset_end_time = 0;
    header_cycle = 0;
    packet_cycle = 0;
    ring_reset_cycle = 0;
    ring_control = 2'b00;
    control_changed_at = 0;
    ring_busy = 0;
    ring_bits = RING_BITS;
    capture_time = 0;
    capture_cycle = 0;
    update_cycle = 0;
    clk_edges = 0;
    for (int kind = 0; kind < SWEEP_KINDS; kind++) begin
      sweep_used[kind] = 0;
      swept_outside[kind] = 0;
      for (int offset = 0; offset <= SWEEP_LAST + 1; offset++) begin
        swept[kind][offset] = 0;
      end
    end
    watchdog_cycles = 100000;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "idle";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (seed == 0) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 1.0;
    end
    if (!$value$plusargs("max_errors=%d", max_errors)) begin
      max_errors = 1;
    end
    verbose = $test$plusargs("verbose");
    stimulus = new(seed);
    model = new();
    $display("run %s, seed %0d, LANES %0d, clk %0.3f ns, cfg_clk %0.3f ns", test_name, seed, LANES, clk_period_ns,
             CFG_PERIOD_NS);

    // Each edge is placed at its own multiple of the half period. A half period that is no whole number of time steps
    // (0.4165 ns) would otherwise be rounded at every edge, and the clock would drift away from cycle_at.
    fork
      forever begin
        clk_edges++;
        #(clk_edges * clk_period_ns * 0.5 * 1ns - $realtime);
        clk = ~clk;
      end
      begin
        #(CFG_PHASE_NS * 1ns);
        forever begin
          cfg_clk = 1'b1;
          #(CFG_PERIOD_NS * 0.5 * 1ns);
          cfg_clk = 1'b0;
          #(CFG_PERIOD_NS * 0.5 * 1ns);
        end
      end
    join_none

    case (test_name)
      "idle": test_idle();
      "wake": test_wake();
      "ring_idle": test_ring_idle();
      "reset_idle": test_reset_idle();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (model.expected.size() != 0) begin
      fail($sformatf("%0d expected output beats never came", model.expected.size()));
    end
    print_sweeps();
    $display("%0d cycles, %0d ns, %0d input beats (%0d discarded in reset), %0d output frames, %0d frames processed, %0d dropped, %0d bad packets",
             cycle, longint'($realtime), inputs_accepted, inputs_discarded, out_frames, model.frames_total,
             model.frames_dropped, model.bad_packets);
    if (errors > 0) begin
      $display("BENCH FAIL: %0d error(s) in run %s", errors, test_name);
      $fatal(1, "c3d_idle_tb: failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
