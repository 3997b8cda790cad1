module spgemm_compute #(
  parameter int W = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // load in the computing fiber set
  input  logic                 start,
  input  logic [4:0]           rows,
  input  logic [4:0]           cols,
  input  logic [15:0][5:0]     a_start_segment,
  input  logic [15:0][10:0]    a_length,
  input  logic [15:0][5:0]     b_start_segment,
  input  logic [15:0][10:0]    b_length,
  output logic                 busy,

  // computing set reads, data three cycles after the request
  output logic                 a_read_enable,
  output logic [7:0]           a_read_address,
  input  logic [127:0]         a_read_data,
  output logic                 a_fence_read_enable,
  output logic [5:0]           a_fence_read_address,
  input  logic [20:0]          a_fence_read_data,
  output logic                 b_read_enable,
  output logic [7:0]           b_read_address,
  input  logic [127:0]         b_read_data,
  output logic                 b_fence_read_enable,
  output logic [5:0]           b_fence_read_address,
  input  logic [20:0]          b_fence_read_data,

  // matches in coordinate order
  output logic                 match_valid,
  input  logic                 match_ready,
  output logic [2:0]           match_count,
  output logic [W-1:0][15:0]   match_a_value,
  output logic [W-1:0][15:0]   match_b_value,
  output logic                 match_pair_end,
  output logic [7:0]           match_index
);

endmodule
