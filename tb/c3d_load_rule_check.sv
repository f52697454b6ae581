module c3d_load_rule_check #(
  parameter int TILE = 0,
  parameter int BEATS_WHILE_NOT_READY = 8,
  parameter int EDGES_AFTER_FALL = 16,
  parameter int REPORTED_BREAKS = 20
) (
  input logic       clk,
  input logic       rst_n,
  input logic       ld_valid,
  input logic       ld_weight,
  input logic       ld_sel,
  input logic [8:0] ld_addr,
  input logic [1:0] ld_lane,
  input logic       ld_ready
);

  // The tile's reset register is copied here so that cleared edges are those of the interface. It starts at 1, and
  // nothing is counted before the first cleared edge, because a random start leaves the load path undefined until then.
  logic    reset_n_q = 1'b1;
  bit      started = 0;
  longint  edge_number = 0;
  realtime previous_edge_time = 0;

  // count of the current low period of ld_ready
  int      beats_since_fall = 0;
  longint  fall_edge = -1;
  realtime fall_time = 0;

  // word in assembly
  int          next_lane = 0;
  logic        word_weight = 1'b0;
  logic        word_select = 1'b0;
  logic [8:0]  word_address = '0;

  // totals for the summary
  int beats = 0;
  int beats_while_not_ready = 0;
  int low_periods = 0;
  int most_beats_while_not_ready = 0;
  int latest_edge_after_fall = 0;
  int words_left = 0;
  int breaks = 0;

  function automatic void rule_broken(string message);
    breaks++;
    if (breaks <= REPORTED_BREAKS) begin
      $display("BENCH FAIL load rule tile %0d at %0t (edge %0d): %s", TILE, $realtime, edge_number, message);
    end
  endfunction

  function automatic string word_name(logic weight, logic select, logic [8:0] address);
    return weight ? $sformatf("weight word %0d of memory %0d", address, select) : $sformatf("ring word %0d", address);
  endfunction

  always @(posedge clk) begin
    bit cleared;

    edge_number++;
    cleared = !reset_n_q;

    if (cleared) begin
      started = 1;
      beats_since_fall = 0;
      fall_edge = -1;
      if (next_lane != 0) begin
        words_left++;
      end
      next_lane = 0;
    end else if (started) begin

      // eight beats within 16 edges of the edge after which ld_ready first read 0
      if (ld_ready) begin
        beats_since_fall = 0;
        fall_edge = -1;
      end else begin
        if (fall_edge < 0) begin
          fall_edge = edge_number - 1;
          fall_time = previous_edge_time;
          low_periods++;
        end
        if (ld_valid) begin
          beats_since_fall++;
          beats_while_not_ready++;
          if (beats_since_fall > most_beats_while_not_ready) begin
            most_beats_while_not_ready = beats_since_fall;
          end
          if (int'(edge_number - fall_edge) > latest_edge_after_fall) begin
            latest_edge_after_fall = int'(edge_number - fall_edge);
          end
          if (beats_since_fall > BEATS_WHILE_NOT_READY) begin
            rule_broken($sformatf("beat %0d while ld_ready was 0 since edge %0d (%0t), at most %0d allowed",
                                  beats_since_fall, fall_edge, fall_time, BEATS_WHILE_NOT_READY));
          end
          if (edge_number - fall_edge > longint'(EDGES_AFTER_FALL)) begin
            rule_broken($sformatf("beat %0d captured %0d edges after edge %0d (%0t), after which ld_ready read 0,%s",
                                  beats_since_fall, edge_number - fall_edge, fall_edge, fall_time,
                                  $sformatf(" at most %0d allowed", EDGES_AFTER_FALL)));
          end
        end
      end

      // A lane 0 starts a new word. A word left before its lane 3 is never written, so it is only counted.
      if (ld_valid) begin
        beats++;
        if (ld_lane == 2'd0) begin
          if (next_lane != 0) begin
            words_left++;
          end
        end else if (int'(ld_lane) != next_lane || ld_addr != word_address || ld_weight != word_weight
                     || ld_sel != word_select) begin
          rule_broken($sformatf("lane %0d of %s after %s", ld_lane, word_name(ld_weight, ld_sel, ld_addr),
                                next_lane == 0 ? "a complete word"
                                : $sformatf("lane %0d of %s", next_lane - 1,
                                            word_name(word_weight, word_select, word_address))));
        end
        word_weight = ld_weight;
        word_select = ld_sel;
        word_address = ld_addr;
        next_lane = (ld_lane == 2'd3) ? 0 : int'(ld_lane) + 1;
      end
    end

    reset_n_q = rst_n;
    previous_edge_time = $realtime;
  end

  final begin
    $display("LOAD RULE tile %0d: %0d beats, %0d while ld_ready was 0 in %0d low periods, at most %0d in one, %s",
             TILE, beats, beats_while_not_ready, low_periods, most_beats_while_not_ready,
             $sformatf("latest %0d edges after a fall, %0d words left before lane 3, %0d breaks",
                       latest_edge_after_fall, words_left, breaks));
    if (!started) begin
      $display("BENCH FAIL load rule tile %0d: no cleared edge seen, nothing was checked", TILE);
    end else if (beats == 0) begin
      $display("BENCH FAIL load rule tile %0d: no load beat seen", TILE);
    end
  end

endmodule
