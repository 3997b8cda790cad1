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

endmodule
