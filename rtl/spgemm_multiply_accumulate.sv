module spgemm_multiply_accumulate #(
  parameter int W = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic                 match_valid,
  output logic                 match_ready,
  input  logic [2:0]           match_count,
  input  logic [W-1:0][15:0]   match_a_value,
  input  logic [W-1:0][15:0]   match_b_value,
  input  logic                 match_pair_end,
  input  logic [7:0]           match_index,

  // one result per pair, in pair order
  output logic                 result_valid,
  output logic [7:0]           result_index,
  output logic [31:0]          result_value,
  output logic                 busy
);

  // groups of W matches
  logic               group_valid;
  logic               group_data;
  logic               group_end;
  logic [7:0]         group_index;
  logic [W-1:0]       group_lane_valid;
  logic [W-1:0][15:0] group_a_value;
  logic [W-1:0][15:0] group_b_value;
  logic               packer_busy;

  spgemm_group_packer #(
    .W (W)
  ) u_group_packer (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .match_valid      (match_valid),
    .match_ready      (match_ready),
    .match_count      (match_count),
    .match_a_value    (match_a_value),
    .match_b_value    (match_b_value),
    .match_pair_end   (match_pair_end),
    .match_index      (match_index),
    .group_valid      (group_valid),
    .group_data       (group_data),
    .group_end        (group_end),
    .group_index      (group_index),
    .group_lane_valid (group_lane_valid),
    .group_a_value    (group_a_value),
    .group_b_value    (group_b_value),
    .busy             (packer_busy)
  );

  // products, two cycles
  logic               multiply_clk;
  logic [2:1]         multiply_data;
  logic [2:1]         multiply_end;
  logic [2:1][7:0]    multiply_index;
  logic [W-1:0][31:0] product;

  spgemm_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (group_valid | multiply_data[1] | multiply_end[1]),
    .test_enable (test_enable),
    .gated_clk   (multiply_clk)
  );

  for (genvar lane = 0; lane < W; lane++) begin : g_lane
    spgemm_bf16_multiply u_multiply (
      .clk     (multiply_clk),
      .valid   (group_lane_valid[lane]),
      .a       (group_a_value[lane]),
      .b       (group_b_value[lane]),
      .product (product[lane])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_data <= '0;
      multiply_end <= '0;
    end else begin
      multiply_data <= {multiply_data[1], group_data};
      multiply_end <= {multiply_end[1], group_end};
    end
  end

  always_ff @(posedge multiply_clk) begin
    multiply_index <= {multiply_index[1], group_index};
  end

  // group tree, partial sums and reduction
  logic accumulate_busy;

  spgemm_accumulate #(
    .W (W)
  ) u_accumulate (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .product_data  (multiply_data[2]),
    .product_end   (multiply_end[2]),
    .product_index (multiply_index[2]),
    .product       (product),
    .result_valid  (result_valid),
    .result_index  (result_index),
    .result_value  (result_value),
    .busy          (accumulate_busy)
  );

  assign busy = packer_busy | (multiply_data != 2'b00) | (multiply_end != 2'b00) | accumulate_busy;

endmodule
