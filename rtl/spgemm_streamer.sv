module spgemm_streamer #(
  parameter int W = 4,
  parameter bit OPERAND_B = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic                 start,
  input  logic [15:0][5:0]     fiber_start_segment,
  input  logic [15:0][10:0]    fiber_length,
  input  logic [15:0]          a_nonempty,
  input  logic [15:0]          b_nonempty,

  input  logic [7:0]           pair_index,
  input  logic                 pair_running,
  input  logic                 pair_enter,
  input  logic                 pair_end,
  input  logic                 pair_closed,
  input  logic [7:0]           closed_index,

  input  logic                 advance_enable,
  input  logic [W:0]           advance_select,
  input  logic [W-1:0]         advance_take,
  input  logic                 skip_apply,
  input  logic [5:0]           skip_segment,

  output logic                 read_enable,
  output logic [7:0]           read_address,
  input  logic [127:0]         read_data,
  output logic                 fence_read_enable,
  output logic [5:0]           fence_read_address,
  input  logic [20:0]          fence_read_data,

  output logic                 window_valid,
  output logic                 window_ready,
  output logic [W-1:0][15:0]   window_coordinate,
  output logic [W-1:0][15:0]   window_value,
  output logic [W-1:0]         window_last,
  output logic [5:0]           head_segment,

  output logic                 fence_head_valid,
  output logic [5:0]           fence_head_segment,
  output logic [15:0]          fence_head_largest,
  output logic                 fence_head_last,
  output logic                 fence_next_valid,
  output logic [15:0]          fence_next_largest,
  output logic                 fence_next_last
);

  localparam int DEPTH = 5;
  localparam logic [2*DEPTH+1:0] EMPTY_VIEW = {1'b1, DEPTH'(0), 1'b1, DEPTH'(0)};

  logic                      space;
  logic [7:0]                word_pair;
  logic [5:0]                word_segment;
  logic                      word_last;
  logic [1:0]                word_last_lane;

  logic [3:1]                flight_valid;
  logic [3:1][7:0]           flight_pair;
  logic [3:1][5:0]           flight_segment;
  logic [3:1]                flight_last;
  logic [3:1][1:0]           flight_last_lane;
  logic [3:0]                stage_drop;
  logic [1:0]                flight_count;

  logic [2:0]                head;
  logic [2:0]                count;
  logic [2:0]                tail;
  logic [DEPTH-1:0][127:0]   entry_data;
  logic [DEPTH-1:0][7:0]     entry_pair;
  logic [DEPTH-1:0][5:0]     entry_segment;
  logic [DEPTH-1:0]          entry_last;
  logic [DEPTH-1:0][1:0]     entry_last_lane;
  logic [DEPTH-1:0]          entry_clk;
  logic [DEPTH-1:0]          entry_write;
  logic [DEPTH-1:0]          entry_same_pair;
  logic [DEPTH-1:0]          entry_skipped;
  logic [DEPTH-1:0]          entry_stale;
  logic                      head_stale;
  logic                      head_same_pair;
  logic                      head_skipped;
  logic                      push;
  logic                      pop;

  logic [1:0][DEPTH:0]       view_select;
  logic [1:0][DEPTH:0]       next_view_select;
  logic [2:0]                next_head;
  logic [2:0]                next_count;
  logic [1:0][127:0]         view_data;
  logic [1:0][5:0]           view_segment;
  logic [1:0]                view_last;
  logic [1:0][1:0]           view_last_lane;
  logic                      view_first_available;
  logic                      view_second_available;

  logic [W-1:0][15:0]        follow_coordinate;
  logic [W-1:0][15:0]        follow_value;
  logic [W-1:0][5:0]         follow_segment;
  logic [W-1:0]              follow_last;

  logic [1:0]                offset;
  logic [W-1:0][5:0]         window_segment;
  logic [2*W-1:0][15:0]      sequence_coordinate;
  logic [2*W-1:0][15:0]      sequence_value;
  logic [2*W-1:0][5:0]       sequence_segment;
  logic [2*W-1:0]            sequence_last;
  logic [W:0]                window_select;
  logic [W-1:0][15:0]        next_coordinate;
  logic [W-1:0][15:0]        next_value;
  logic [W-1:0][5:0]         next_segment;
  logic [W-1:0]              next_last;
  logic                      refill;
  logic                      step;
  logic                      flush;
  logic                      window_clk;
  logic                      step_pop;
  logic                      advance_pop;
  logic [1:0]                step_offset;
  logic [2:0]                head_after_pop;
  logic [2:0]                count_after_push;
  logic [2:0]                count_after_pop;
  logic [2:0]                count_after_both;

  // buffer positions modulo DEPTH
  function automatic logic [2:0] wrap(input logic [3:0] position);
    wrap = (position >= 4'(DEPTH)) ? 3'(position - 4'(DEPTH)) : position[2:0];
  endfunction

  // word reads
  assign flight_count = 2'(flight_valid[1]) + 2'(flight_valid[2]) + 2'(flight_valid[3]);
  assign space = ({1'b0, count} + {2'b00, flight_count}) < 4'(DEPTH);

  spgemm_fiber_walker #(.OPERAND_B(OPERAND_B)) u_walker (
    .clk                 (clk),
    .rst_n               (rst_n),
    .start               (start),
    .fiber_start_segment (fiber_start_segment),
    .fiber_length        (fiber_length),
    .a_nonempty          (a_nonempty),
    .b_nonempty          (b_nonempty),
    .pair_index          (pair_index),
    .pair_closed         (pair_closed),
    .closed_index        (closed_index),
    .skip_apply          (skip_apply),
    .skip_segment        (skip_segment),
    .space               (space),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .word_pair           (word_pair),
    .word_segment        (word_segment),
    .word_last           (word_last),
    .word_last_lane      (word_last_lane)
  );

  // reads in flight for an ended pair or a skipped segment
  always_comb begin
    stage_drop[0] = (word_pair == pair_index) & (pair_end | (skip_apply & (word_segment <= skip_segment)));
    for (int s = 1; s <= 3; s++) begin
      stage_drop[s] = (flight_pair[s] == pair_index) & (pair_end | (skip_apply & (flight_segment[s] <= skip_segment)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else if (start) begin
      flight_valid <= '0;
    end else begin
      flight_valid[1] <= read_enable & ~stage_drop[0];
      flight_valid[2] <= flight_valid[1] & ~stage_drop[1];
      flight_valid[3] <= flight_valid[2] & ~stage_drop[2];
    end
  end

  always_ff @(posedge clk) begin
    flight_pair      <= {flight_pair[2:1], word_pair};
    flight_segment   <= {flight_segment[2:1], word_segment};
    flight_last      <= {flight_last[2:1], word_last};
    flight_last_lane <= {flight_last_lane[2:1], word_last_lane};
  end

  // prefetch buffer
  assign tail = wrap(head + count);

  assign push = flight_valid[3] & ~stage_drop[3];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    assign entry_write[e] = flight_valid[3] & (tail == 3'(e));

    spgemm_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[e])
    );

    logic [127:0] data;
    logic [7:0]   pair;
    logic [5:0]   segment;
    logic         last;
    logic [1:0]   last_lane;

    always_ff @(posedge entry_clk[e]) begin
      data      <= read_data;
      pair      <= flight_pair[3];
      segment   <= flight_segment[3];
      last      <= flight_last[3];
      last_lane <= flight_last_lane[3];
    end

    assign entry_data[e]      = data;
    assign entry_pair[e]      = pair;
    assign entry_segment[e]   = segment;
    assign entry_last[e]      = last;
    assign entry_last_lane[e] = last_lane;

    assign entry_same_pair[e] = entry_pair[e] == pair_index;
    assign entry_skipped[e] = entry_same_pair[e] & (entry_segment[e] <= skip_segment);
  end

  // Buffered words of an ended pair or a skipped segment are marked, then leave the head one a cycle.
  // They are always the oldest entries.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (entry_write[e]) begin
        entry_stale[e] <= 1'b0;
      end else if ((pair_end && entry_same_pair[e]) || (skip_apply && entry_skipped[e])) begin
        entry_stale[e] <= 1'b1;
      end
    end
  end

  // the two words after the window, the arriving word standing in for an empty buffer
  function automatic logic [2*DEPTH+1:0] view_choice(input logic [2:0] first, input logic [2:0] held);
    logic [DEPTH-1:0] first_entry;
    logic [DEPTH-1:0] second_entry;
    for (int e = 0; e < DEPTH; e++) begin
      first_entry[e]  = (held != 3'd0) && (first == 3'(e));
      second_entry[e] = (held > 3'd1) && (wrap(first + 3'd1) == 3'(e));
    end
    view_choice = {held <= 3'd1, second_entry, held == 3'd0, first_entry};
  endfunction

  always_comb begin
    view_data      = '0;
    view_segment   = '0;
    view_last      = '0;
    view_last_lane = '0;
    for (int v = 0; v < 2; v++) begin
      logic [DEPTH:0] choice;
      choice = view_select[v];
      for (int e = 0; e < DEPTH; e++) begin
        view_data[v]      = view_data[v] | ({128{choice[e]}} & entry_data[e]);
        view_segment[v]   = view_segment[v] | ({6{choice[e]}} & entry_segment[e]);
        view_last[v]      = view_last[v] | (choice[e] & entry_last[e]);
        view_last_lane[v] = view_last_lane[v] | ({2{choice[e]}} & entry_last_lane[e]);
      end
      view_data[v]      = view_data[v] | ({128{choice[DEPTH]}} & read_data);
      view_segment[v]   = view_segment[v] | ({6{choice[DEPTH]}} & flight_segment[3]);
      view_last[v]      = view_last[v] | (choice[DEPTH] & flight_last[3]);
      view_last_lane[v] = view_last_lane[v] | ({2{choice[DEPTH]}} & flight_last_lane[3]);
    end
  end

  assign view_first_available = ~view_select[0][DEPTH] | flight_valid[3];
  assign head_stale = |(view_select[0][DEPTH-1:0] & entry_stale);
  assign view_second_available = ~view_select[1][DEPTH] | (~view_select[0][DEPTH] & flight_valid[3]);

  always_comb begin
    for (int m = 0; m < W; m++) begin
      logic [2:0]   position;
      logic [127:0] word;
      logic [1:0]   lane;
      position = {1'b0, offset} + 3'(m);
      word = position[2] ? view_data[1] : view_data[0];
      lane = position[1:0];
      follow_coordinate[m] = word[32*lane+16 +: 16];
      follow_value[m]      = word[32*lane +: 16];
      follow_segment[m]    = position[2] ? view_segment[1] : view_segment[0];
      follow_last[m]       = position[2] ? (view_last[1] & (view_last_lane[1] == lane))
                                         : (view_last[0] & (view_last_lane[0] == lane));
    end
  end

  // window and the pairs after it, shifted by the advance
  always_comb begin
    for (int k = 0; k < W; k++) begin
      sequence_coordinate[k]     = window_coordinate[k];
      sequence_value[k]          = window_value[k];
      sequence_segment[k]        = window_segment[k];
      sequence_last[k]           = window_last[k];
      sequence_coordinate[W + k] = follow_coordinate[k];
      sequence_value[W + k]      = follow_value[k];
      sequence_segment[W + k]    = follow_segment[k];
      sequence_last[W + k]       = follow_last[k];
    end
  end

  assign flush = pair_end | skip_apply;
  // a pair end or skip in the same cycle overrides the refill
  assign refill = ~window_valid & view_first_available & ~head_stale;
  assign step = advance_enable | refill;

  // the clock gate holds the window, so the advance select alone steers the shift
  assign window_select = refill ? {1'b1, {W{1'b0}}} : advance_select;

  spgemm_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_comb begin
    for (int k = 0; k < W; k++) begin
      next_coordinate[k] = '0;
      next_value[k]      = '0;
      next_segment[k]    = '0;
      next_last[k]       = 1'b0;
      for (int d = 0; d <= W; d++) begin
        next_coordinate[k] = next_coordinate[k] | ({16{window_select[d]}} & sequence_coordinate[k + d]);
        next_value[k]      = next_value[k] | ({16{window_select[d]}} & sequence_value[k + d]);
        next_segment[k]    = next_segment[k] | ({6{window_select[d]}} & sequence_segment[k + d]);
        next_last[k]       = next_last[k] | (window_select[d] & sequence_last[k + d]);
      end
    end
  end

  always_ff @(posedge window_clk) begin
    window_coordinate <= next_coordinate;
    window_value      <= next_value;
    window_segment    <= next_segment;
    window_last       <= next_last;
  end

  // read position inside the first view word
  always_comb begin
    step_offset = '0;
    for (int d = 0; d <= W; d++) begin
      step_offset = step_offset | ({2{window_select[d]}} & 2'(offset + 2'(d)));
    end
  end

  // the head word is used up when the advance reaches its end, read from the thermometer to save the one-hot decode
  always_comb begin
    advance_pop = 1'b0;
    for (int k = 0; k < W; k++) begin
      if (3'(k) + {1'b0, offset} == 3'd3) begin
        advance_pop = advance_take[k];
      end
    end
    step_pop = refill ? (({1'b0, offset} + 3'(W)) >= 3'd4) : (advance_enable & advance_pop);
  end

  // at most one word leaves a cycle
  assign head_same_pair = |(view_select[0][DEPTH-1:0] & entry_same_pair);
  assign head_skipped = |(view_select[0][DEPTH-1:0] & entry_skipped);

  always_comb begin
    if (pair_end) begin
      pop = head_same_pair;
    end else if (skip_apply) begin
      pop = head_stale | head_skipped;
    end else begin
      pop = head_stale | step_pop;
    end
  end

  `ifndef SYNTHESIS
  // Simulation only: the checks start after four consecutive cycles of reset,
  // the shortest reset that a tile gets. A gate-level run of the engine starts
  // every register at random, so the reset registers can present a shorter low
  // run ahead of the real reset while the logic around this unit is still at
  // random values.
  logic [1:0] reset_cycles = 2'd0;
  logic       checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_armed && rst_n && window_valid) begin
      assert (!head_stale) else $error("marked word at the buffer head behind a valid window");
    end
  end
  `endif

  always_comb begin
    head_after_pop   = wrap(head + 3'd1);
    count_after_push = count + 3'd1;
    count_after_pop  = count - 3'd1;
    count_after_both = count;
  end

  always_comb begin
    next_head = pop ? head_after_pop : head;
    case ({push, pop})
      2'b10:   next_count = count_after_push;
      2'b01:   next_count = count_after_pop;
      2'b11:   next_count = count_after_both;
      default: next_count = count;
    endcase
  end

  // the view selects are registered one-hot, since they steer every bit of both view words
  always_comb begin
    case ({push, pop})
      2'b10:   next_view_select = view_choice(head, count_after_push);
      2'b01:   next_view_select = view_choice(head_after_pop, count_after_pop);
      2'b11:   next_view_select = view_choice(head_after_pop, count_after_both);
      default: next_view_select = view_choice(head, count);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head         <= '0;
      count        <= '0;
      view_select  <= EMPTY_VIEW;
      offset       <= '0;
      window_valid <= 1'b0;
    end else if (start) begin
      count        <= '0;
      view_select  <= EMPTY_VIEW;
      offset       <= '0;
      window_valid <= 1'b0;
    end else begin
      head        <= next_head;
      count       <= next_count;
      view_select <= next_view_select;
      if (flush) begin
        offset       <= '0;
        window_valid <= 1'b0;
      end else if (step) begin
        offset       <= step_offset;
        window_valid <= 1'b1;
      end
    end
  end

  // a shift by W needs every following pair up to the fiber's last
  assign window_ready = window_valid & ((|window_last)
                      | (view_first_available & ((({1'b0, offset} + 3'(W)) <= 3'd4) | view_last[0]))
                      | view_second_available);
  assign head_segment = window_segment[0];

  spgemm_fence_queue #(.OPERAND_B(OPERAND_B)) u_fence_queue (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (test_enable),
    .start               (start),
    .fiber_start_segment (fiber_start_segment),
    .fiber_length        (fiber_length),
    .pair_index          (pair_index),
    .pair_running        (pair_running),
    .pair_enter          (pair_enter),
    .pair_end            (pair_end),
    .skip_apply          (skip_apply),
    .window_valid        (window_valid),
    .window_segment      (window_segment[0]),
    .fence_read_enable   (fence_read_enable),
    .fence_read_address  (fence_read_address),
    .fence_read_data     (fence_read_data),
    .head_valid          (fence_head_valid),
    .head_segment        (fence_head_segment),
    .head_largest        (fence_head_largest),
    .head_last           (fence_head_last),
    .next_valid          (fence_next_valid),
    .next_largest        (fence_next_largest),
    .next_last           (fence_next_last)
  );

endmodule
