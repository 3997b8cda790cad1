module spgemm_fiber_walker #(
  parameter bit OPERAND_B = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              start,
  input  logic [15:0][5:0]  fiber_start_segment,
  input  logic [15:0][10:0] fiber_length,
  input  logic [15:0]       a_nonempty,
  input  logic [15:0]       b_nonempty,

  input  logic [7:0]        pair_index,
  input  logic              pair_closed,
  input  logic [7:0]        closed_index,
  input  logic              skip_apply,
  input  logic [5:0]        skip_segment,
  input  logic              space,

  output logic              read_enable,
  output logic [7:0]        read_address,
  output logic [7:0]        word_pair,
  output logic [5:0]        word_segment,
  output logic              word_last,
  output logic [1:0]        word_last_lane
);

  logic       seek_first;
  logic       seek_next;
  logic       active;
  logic       next_ready;
  logic       next_valid;
  logic [7:0] pair;
  logic [7:0] next_pair;
  logic [5:0] first_segment;
  logic [7:0] last_word;
  logic [1:0] last_lane;
  logic [7:0] word;

  logic       first_valid;
  logic [7:0] first_pair;
  logic [7:0] successor_source;
  logic       successor_valid;
  logic [7:0] successor_pair;
  logic [7:0] load_pair;
  logic [3:0] load_fiber;
  logic [10:0] load_length;
  logic [9:0] load_length_less_one;
  logic       at_last_word;
  logic       current_pair;
  logic       stale;
  logic       move;
  logic       jump;
  logic [5:0] jump_segment;

  function automatic logic [3:0] lowest(input logic [15:0] bits);
    lowest = 4'd0;
    for (int k = 15; k >= 0; k--) begin
      if (bits[k]) begin
        lowest = 4'(k);
      end
    end
  endfunction

  // next pair with two non-empty fibers, row-major
  assign first_valid = (a_nonempty != '0) & (b_nonempty != '0);
  assign first_pair = {lowest(a_nonempty), lowest(b_nonempty)};
  assign successor_source = seek_next ? pair : next_pair;

  always_comb begin
    logic [15:0] later_cols;
    logic [15:0] later_rows;
    later_cols = b_nonempty & (16'hFFFE << successor_source[3:0]);
    later_rows = a_nonempty & (16'hFFFE << successor_source[7:4]);
    if (later_cols != '0) begin
      successor_valid = 1'b1;
      successor_pair = {successor_source[7:4], lowest(later_cols)};
    end else begin
      successor_valid = later_rows != '0;
      successor_pair = {lowest(later_rows), lowest(b_nonempty)};
    end
  end

  // fiber of the pair that is entered next
  assign load_pair = seek_first ? first_pair : next_pair;
  assign load_fiber = OPERAND_B ? load_pair[3:0] : load_pair[7:4];
  assign load_length = fiber_length[load_fiber];
  assign load_length_less_one = 10'(load_length - 11'd1);

  assign at_last_word = word == last_word;
  assign current_pair = pair == pair_index;
  assign stale = pair_closed & (pair == closed_index);
  assign word_segment = first_segment + 6'(word[7:2]);
  assign read_enable = active & space & ~stale & (next_ready | ~at_last_word);
  assign read_address = {first_segment, 2'b00} + word;
  assign word_pair = pair;
  assign word_last = at_last_word;
  assign word_last_lane = last_lane;

  // leave the fiber after its last word, or in the cycle after its pair ended first
  assign move = active & ((read_enable & at_last_word) | stale);
  assign jump = skip_apply & active & current_pair & (word_segment <= skip_segment);
  assign jump_segment = skip_segment + 6'd1 - first_segment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seek_first <= 1'b0;
      seek_next  <= 1'b0;
      active     <= 1'b0;
      next_ready <= 1'b0;
      next_valid <= 1'b0;
    end else if (start) begin
      seek_first <= 1'b1;
      seek_next  <= 1'b0;
      active     <= 1'b0;
      next_ready <= 1'b0;
    end else if (seek_first) begin
      seek_first <= 1'b0;
      seek_next  <= 1'b1;
      active     <= first_valid;
    end else if (seek_next) begin
      seek_next  <= 1'b0;
      next_ready <= 1'b1;
      next_valid <= successor_valid;
    end else if (move) begin
      active     <= next_valid;
      next_valid <= successor_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (seek_first || move) begin
      first_segment <= fiber_start_segment[load_fiber];
      last_word     <= load_length_less_one[9:2];
      last_lane     <= load_length_less_one[1:0];
      word          <= 8'd0;
    end else if (jump) begin
      word <= {jump_segment, 2'b00};
    end else if (read_enable) begin
      word <= word + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (seek_first) begin
      pair <= first_pair;
    end else if (move) begin
      pair <= next_pair;
    end
    if (seek_next || move) begin
      next_pair <= successor_pair;
    end
  end

endmodule
