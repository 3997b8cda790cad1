module spgemm_accumulate #(
  parameter int W = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  input  logic               product_data,
  input  logic               product_end,
  input  logic [7:0]         product_index,
  input  logic [W-1:0][31:0] product,

  output logic               result_valid,
  output logic [7:0]         result_index,
  output logic [31:0]        result_value,
  output logic               busy
);

  localparam int TREE_LATENCY = 6;
  localparam int REDUCE_LATENCY = 12;

  logic datapath_clk;
  logic datapath_active;

  // tags beside the group tree; stage k holds the group that entered k cycles ago
  logic [TREE_LATENCY:1]      tree_data;
  logic [TREE_LATENCY:1]      tree_end;
  logic [TREE_LATENCY:1][7:0] tree_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_data <= '0;
      tree_end <= '0;
    end else begin
      tree_data <= {tree_data[TREE_LATENCY-1:1], product_data};
      tree_end <= {tree_end[TREE_LATENCY-1:1], product_end};
    end
  end

  always_ff @(posedge datapath_clk) begin
    tree_index <= {tree_index[TREE_LATENCY-1:1], product_index};
  end

  // group tree
  logic [31:0] group_sum;

  if (W == 4) begin : g_tree_four
    logic [31:0] low_sum;
    logic [31:0] high_sum;

    spgemm_fp32_add u_low_add (
      .clk (datapath_clk),
      .a   (product[0]),
      .b   (product[1]),
      .sum (low_sum)
    );

    spgemm_fp32_add u_high_add (
      .clk (datapath_clk),
      .a   (product[2]),
      .b   (product[3]),
      .sum (high_sum)
    );

    spgemm_fp32_add u_group_add (
      .clk (datapath_clk),
      .a   (low_sum),
      .b   (high_sum),
      .sum (group_sum)
    );
  end else begin : g_tree_three
    logic [31:0]      low_sum;
    logic [2:0][31:0] lane_delay;

    spgemm_fp32_add u_low_add (
      .clk (datapath_clk),
      .a   (product[0]),
      .b   (product[1]),
      .sum (low_sum)
    );

    always_ff @(posedge datapath_clk) begin
      lane_delay <= {lane_delay[1:0], product[2]};
    end

    spgemm_fp32_add u_group_add (
      .clk (datapath_clk),
      .a   (low_sum),
      .b   (lane_delay[2]),
      .sum (group_sum)
    );
  end

  // Group g of a pair goes into partial sum g mod 4. The partial sum operand
  // is selected one cycle ahead of the group, so a sum still leaving the
  // adder in that cycle is taken from its output.
  logic [1:0]       slot;
  logic             wrapped;
  logic [2:0]       pair_groups;
  logic [31:0]      partial_operand;
  logic [3:0][31:0] partial;
  logic [31:0]      accumulate_sum;
  logic             issue_data;
  logic             issue_end;
  logic [1:0]       issue_slot;
  logic [2:0]       issue_groups;
  logic [3:1]       writeback_data;
  logic [3:1][1:0]  writeback_slot;

  assign pair_groups = wrapped ? 3'd4 : {1'b0, slot} + {2'b00, tree_data[TREE_LATENCY-1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 2'd0;
      wrapped <= 1'b0;
      issue_data <= 1'b0;
      issue_end <= 1'b0;
      writeback_data <= '0;
    end else begin
      if (tree_end[TREE_LATENCY-1]) begin
        slot <= 2'd0;
        wrapped <= 1'b0;
      end else if (tree_data[TREE_LATENCY-1]) begin
        slot <= slot + 2'd1;
        wrapped <= wrapped | (slot == 2'd3);
      end
      issue_data <= tree_data[TREE_LATENCY-1];
      issue_end <= tree_end[TREE_LATENCY-1];
      writeback_data <= {writeback_data[2:1], issue_data};
    end
  end

  always_ff @(posedge datapath_clk) begin
    issue_slot <= slot;
    issue_groups <= pair_groups;
    writeback_slot <= {writeback_slot[2:1], issue_slot};
    if (wrapped) begin
      if (writeback_data[3] && writeback_slot[3] == slot) begin
        partial_operand <= accumulate_sum;
      end else begin
        partial_operand <= partial[slot];
      end
    end else begin
      partial_operand <= 32'd0;
    end
  end

  spgemm_fp32_add u_accumulate_add (
    .clk (datapath_clk),
    .a   (partial_operand),
    .b   (group_sum),
    .sum (accumulate_sum)
  );

  // partial sums, one clock gate each
  for (genvar k = 0; k < 4; k++) begin : g_partial
    logic        partial_clk;
    logic [31:0] partial_value;

    spgemm_clock_gate u_partial_gate (
      .clk         (clk),
      .enable      (writeback_data[3] && writeback_slot[3] == 2'(k)),
      .test_enable (test_enable),
      .gated_clk   (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
      partial_value <= accumulate_sum;
    end

    assign partial[k] = partial_value;
  end

  // pair ends, counted in cycles after the issue of the end
  logic [REDUCE_LATENCY:1]      reduce_valid;
  logic [9:1]                   reduce_large;
  logic [REDUCE_LATENCY:1][7:0] reduce_index;
  logic [5:1][2:0]              reduce_groups;
  logic [7:0]                   issue_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduce_valid <= '0;
    end else begin
      reduce_valid <= {reduce_valid[REDUCE_LATENCY-1:1], issue_end};
    end
  end

  always_ff @(posedge datapath_clk) begin
    issue_index <= tree_index[TREE_LATENCY-1];
    reduce_index <= {reduce_index[REDUCE_LATENCY-1:1], issue_index};
    reduce_groups <= {reduce_groups[4:1], issue_groups};
    reduce_large <= {reduce_large[8:1], issue_groups >= 3'd3};
  end

  // The last write of a pair lands 3 cycles after its end issues, and the
  // next pair overwrites partial sum k at the earliest 4 + k cycles after it,
  // so s0 and s1 are read 4 cycles after the end and s2 and s3 one cycle
  // later. Partial sums that the pair never wrote read as +0.0.
  logic             first_reduce;
  logic             second_reduce;
  logic [31:0]      reduce_a;
  logic [31:0]      reduce_b;
  logic [31:0]      pair_sum;
  logic [31:0]      pair_sum_hold;
  logic [31:0]      second_operand;

  assign first_reduce = reduce_valid[4];
  assign second_reduce = reduce_valid[5] && reduce_large[5];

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
    if (checks_armed && rst_n) begin
      assert (!(first_reduce && second_reduce)) else $error("reduction slots collide");
    end
  end
  `endif

  always_ff @(posedge datapath_clk) begin
    if (second_reduce) begin
      reduce_a <= partial[2];
      reduce_b <= reduce_groups[5] == 3'd4 ? partial[3] : 32'd0;
    end else begin
      reduce_a <= reduce_groups[4] != 3'd0 ? partial[0] : 32'd0;
      reduce_b <= reduce_groups[4] >= 3'd2 ? partial[1] : 32'd0;
    end
  end

  spgemm_fp32_add u_pair_add (
    .clk (datapath_clk),
    .a   (reduce_a),
    .b   (reduce_b),
    .sum (pair_sum)
  );

  always_ff @(posedge datapath_clk) begin
    pair_sum_hold <= pair_sum;
  end

  // a pair of at most two groups has s2 + s3 = +0.0
  assign second_operand = reduce_large[9] ? pair_sum : 32'd0;

  spgemm_fp32_add u_result_add (
    .clk (datapath_clk),
    .a   (pair_sum_hold),
    .b   (second_operand),
    .sum (result_value)
  );

  assign result_valid = reduce_valid[REDUCE_LATENCY];
  assign result_index = reduce_index[REDUCE_LATENCY];

  // datapath clock
  assign busy = (tree_data != '0) || (tree_end != '0) || issue_data || issue_end || (writeback_data != '0) || (reduce_valid != '0);
  assign datapath_active = product_data | product_end | busy;

  spgemm_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_active),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

endmodule
