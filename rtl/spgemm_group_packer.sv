module spgemm_group_packer #(
  parameter int W = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  input  logic               match_valid,
  output logic               match_ready,
  input  logic [2:0]         match_count,
  input  logic [W-1:0][15:0] match_a_value,
  input  logic [W-1:0][15:0] match_b_value,
  input  logic               match_pair_end,
  input  logic [7:0]         match_index,

  // one event a cycle: a group, a pair end, or both
  output logic               group_valid,
  output logic               group_data,
  output logic               group_end,
  output logic [7:0]         group_index,
  output logic [W-1:0]       group_lane_valid,
  output logic [W-1:0][15:0] group_a_value,
  output logic [W-1:0][15:0] group_b_value,
  output logic               busy
);

  logic               accept;
  logic               ready;
  logic [1:0]         fill;
  logic               pair_open;
  logic [1:0]         pair_groups;
  logic               flush_pending;
  logic               large_end;
  logic [7:0]         flush_index;
  logic [W-1:0][15:0] held_a_value;
  logic [W-1:0][15:0] held_b_value;

  // no transfer is taken in reset, and a deferred end goes out alone in the next cycle
  assign match_ready = ready & ~flush_pending;
  assign accept = match_valid & match_ready;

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
    if (checks_armed && rst_n && accept) begin
      assert (match_count <= 3'(W)) else $error("match count above the lane count");
      assert (match_count != 3'd0 || match_pair_end) else $error("empty transfer without pair end");
    end
  end
  `endif

  // Match m of a pair goes to lane m mod W, so the transfer is rotated by the
  // number of matches already held for the open group. Lanes below fill
  // complete the open group, and the lanes from fill up take the new
  // matches, which wrap into the next group when the open one is full.
  logic [W-1:0][15:0] rotated_a_value;
  logic [W-1:0][15:0] rotated_b_value;
  logic [W-1:0][15:0] current_a_value;
  logic [W-1:0][15:0] current_b_value;
  logic [3:0]         total;
  logic               full;
  logic [2:0]         remainder;

  always_comb begin
    rotated_a_value = match_a_value;
    rotated_b_value = match_b_value;
    for (int f = 1; f < W; f++) begin
      if (fill == 2'(f)) begin
        for (int lane = 0; lane < W; lane++) begin
          rotated_a_value[lane] = match_a_value[(lane + W - f) % W];
          rotated_b_value[lane] = match_b_value[(lane + W - f) % W];
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < W; lane++) begin
      current_a_value[lane] = 2'(lane) < fill ? held_a_value[lane] : rotated_a_value[lane];
      current_b_value[lane] = 2'(lane) < fill ? held_b_value[lane] : rotated_b_value[lane];
    end
  end

  assign total = {2'b00, fill} + {1'b0, match_count};
  assign full = total >= 4'(W);
  assign remainder = full ? 3'(total - 4'(W)) : total[2:0];

  // Two pair ends in consecutive cycles are allowed only when the first pair
  // has at most two groups, because the reduction of a pair with three or
  // more groups takes two slots of the first reduction adder. An end that
  // would break this, or that leaves a second group behind a full one, is
  // deferred by one cycle.
  logic       end_now;
  logic [2:0] end_groups;

  assign end_groups = {1'b0, pair_groups} + {2'b00, total != 4'd0};
  assign end_now = match_pair_end && !large_end && !(full && remainder != 3'd0);

  // ready from the first cycle after reset
  always_ff @(posedge clk) begin
    ready <= rst_n;
  end

  // control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 2'd0;
      pair_open <= 1'b0;
      pair_groups <= 2'd0;
      flush_pending <= 1'b0;
      large_end <= 1'b0;
      group_valid <= 1'b0;
      group_data <= 1'b0;
      group_end <= 1'b0;
    end else if (flush_pending) begin
      fill <= 2'd0;
      pair_open <= 1'b0;
      pair_groups <= 2'd0;
      flush_pending <= 1'b0;
      large_end <= {1'b0, pair_groups} + {2'b00, fill != 2'd0} >= 3'd3;
      group_valid <= 1'b1;
      group_data <= fill != 2'd0;
      group_end <= 1'b1;
    end else if (accept && end_now) begin
      fill <= 2'd0;
      pair_open <= 1'b0;
      pair_groups <= 2'd0;
      large_end <= end_groups >= 3'd3;
      group_valid <= 1'b1;
      group_data <= total != 4'd0;
      group_end <= 1'b1;
    end else if (accept) begin
      fill <= remainder[1:0];
      pair_open <= 1'b1;
      pair_groups <= pair_groups == 2'd3 ? 2'd3 : pair_groups + {1'b0, full};
      flush_pending <= match_pair_end;
      large_end <= 1'b0;
      group_valid <= full;
      group_data <= full;
      group_end <= 1'b0;
    end else begin
      large_end <= 1'b0;
      group_valid <= 1'b0;
      group_data <= 1'b0;
      group_end <= 1'b0;
    end
  end

  // held lanes of the open group and the index of a deferred end
  logic held_clk;

  spgemm_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    flush_index <= match_index;
    held_a_value <= full ? rotated_a_value : current_a_value;
    held_b_value <= full ? rotated_b_value : current_b_value;
  end

  // output group; a lane without a match gives +0.0 in the multiplier
  logic output_clk;

  spgemm_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (accept | flush_pending),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    group_index <= flush_pending ? flush_index : match_index;
    group_a_value <= current_a_value;
    group_b_value <= current_b_value;
    for (int lane = 0; lane < W; lane++) begin
      group_lane_valid[lane] <= flush_pending ? 2'(lane) < fill : 4'(lane) < total;
    end
  end

  assign busy = pair_open | flush_pending | group_valid;

endmodule
