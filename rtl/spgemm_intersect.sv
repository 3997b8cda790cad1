module spgemm_intersect #(
  parameter int W = 4
) (
  input  logic [W-1:0][15:0] a_coordinate,
  input  logic [W-1:0][15:0] a_value,
  input  logic [W-1:0]       a_last,
  input  logic [W-1:0][15:0] b_coordinate,
  input  logic [W-1:0][15:0] b_value,
  input  logic [W-1:0]       b_last,

  output logic [W:0]         a_select,
  output logic [W:0]         b_select,
  output logic [W-1:0]       a_take,
  output logic [W-1:0]       b_take,
  output logic               a_exhausted,
  output logic               b_exhausted,

  output logic [2:0]         match_count,
  output logic [W-1:0][15:0] match_a_value,
  output logic [W-1:0][15:0] match_b_value
);

  logic [W-1:0]         a_inside;
  logic [W-1:0]         b_inside;
  logic                 a_beyond_end;
  logic                 b_beyond_end;
  logic [W*W-1:0]       equal;
  logic [W-1:0]         a_matched;
  logic [W-1:0]         b_matched;
  logic [W-1:0][2:0]    a_rank;
  logic [W-1:0][2:0]    b_rank;
  logic [2:0]           b_count;

  // window positions up to the fiber's last pair
  always_comb begin
    for (int k = 0; k < W; k++) begin
      a_inside[k] = 1'b1;
      b_inside[k] = 1'b1;
      for (int l = 0; l < W; l++) begin
        if (l < k) begin
          a_inside[k] = a_inside[k] & ~a_last[l];
          b_inside[k] = b_inside[k] & ~b_last[l];
        end
      end
    end
  end

  assign a_beyond_end = ~a_inside[W-1];
  assign b_beyond_end = ~b_inside[W-1];

  // advance: entries at or below the other window's last coordinate
  always_comb begin
    for (int k = 0; k < W; k++) begin
      a_take[k] = a_inside[k] & (b_beyond_end | (a_coordinate[k] <= b_coordinate[W-1]));
      b_take[k] = b_inside[k] & (a_beyond_end | (b_coordinate[k] <= a_coordinate[W-1]));
    end
  end

  // thermometer to one-hot advance
  always_comb begin
    a_select[0] = ~a_take[0];
    b_select[0] = ~b_take[0];
    for (int d = 1; d < W; d++) begin
      a_select[d] = a_take[d-1] & ~a_take[d];
      b_select[d] = b_take[d-1] & ~b_take[d];
    end
    a_select[W] = a_take[W-1];
    b_select[W] = b_take[W-1];
  end

  assign a_exhausted = |(a_take & a_last);
  assign b_exhausted = |(b_take & b_last);

  // matches
  always_comb begin
    for (int k = 0; k < W; k++) begin
      for (int l = 0; l < W; l++) begin
        equal[W*k + l] = a_inside[k] & b_inside[l] & (a_coordinate[k] == b_coordinate[l]);
      end
    end
  end

  // both windows rise, so the n-th matched entry of A pairs with the n-th matched entry of B
  always_comb begin
    for (int k = 0; k < W; k++) begin
      a_matched[k] = 1'b0;
      b_matched[k] = 1'b0;
      for (int l = 0; l < W; l++) begin
        a_matched[k] = a_matched[k] | equal[W*k + l];
        b_matched[k] = b_matched[k] | equal[W*l + k];
      end
    end
  end

  // compaction into the lowest lanes
  always_comb begin
    match_count = '0;
    b_count = '0;
    for (int k = 0; k < W; k++) begin
      a_rank[k] = match_count;
      b_rank[k] = b_count;
      match_count = match_count + {2'b00, a_matched[k]};
      b_count = b_count + {2'b00, b_matched[k]};
    end
  end

  always_comb begin
    for (int n = 0; n < W; n++) begin
      match_a_value[n] = '0;
      match_b_value[n] = '0;
      for (int k = 0; k < W; k++) begin
        if (a_matched[k] && (a_rank[k] == 3'(n))) begin
          match_a_value[n] = match_a_value[n] | a_value[k];
        end
        if (b_matched[k] && (b_rank[k] == 3'(n))) begin
          match_b_value[n] = match_b_value[n] | b_value[k];
        end
      end
    end
  end

endmodule
