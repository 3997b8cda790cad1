module spgemm_match_buffer #(
  parameter int W = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic                 load_active,
  input  logic                 push,
  input  logic [2:0]           push_count,
  input  logic [W-1:0][15:0]   push_a_value,
  input  logic [W-1:0][15:0]   push_b_value,
  input  logic                 push_pair_end,
  input  logic [7:0]           push_index,
  output logic                 space,
  output logic                 occupied,

  output logic                 match_valid,
  input  logic                 match_ready,
  output logic [2:0]           match_count,
  output logic [W-1:0][15:0]   match_a_value,
  output logic [W-1:0][15:0]   match_b_value,
  output logic                 match_pair_end,
  output logic [7:0]           match_index
);

  localparam int BITS = 3 + 32 * W + 1 + 8;

  logic            back_valid;
  logic [BITS-1:0] incoming;
  logic [BITS-1:0] front;
  logic [BITS-1:0] back;
  logic            pop;
  logic            front_load;
  logic            back_load;
  logic            front_clk;
  logic            back_clk;

  // output register and one entry behind it, so the producer can be stopped by a registered flag
  assign incoming = {push_count, push_a_value, push_b_value, push_pair_end, push_index};
  assign pop = match_valid & match_ready;
  assign space = ~back_valid;
  assign occupied = match_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      back_valid  <= 1'b0;
    end else begin
      match_valid <= (match_valid & ~pop) | push | back_valid;
      back_valid  <= (back_valid & ~pop) | (push & match_valid & (back_valid | ~pop));
    end
  end

  // a free entry is loaded whether or not a transfer arrives, which keeps the late push off the enables
  assign front_load = load_active & (~match_valid | match_ready);
  assign back_load = load_active & (~back_valid | pop);

  spgemm_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_load | (back_valid & pop)),
    .test_enable (test_enable),
    .gated_clk   (front_clk)
  );

  spgemm_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (back_load),
    .test_enable (test_enable),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge front_clk) begin
    front <= back_valid ? back : incoming;
  end

  always_ff @(posedge back_clk) begin
    back <= incoming;
  end

  assign {match_count, match_a_value, match_b_value, match_pair_end, match_index} = front;

endmodule
