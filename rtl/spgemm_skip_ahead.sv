module spgemm_skip_ahead (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        pair_running,
  input  logic        pair_end,
  input  logic        output_space,

  input  logic        a_window_valid,
  input  logic [15:0] a_head_coordinate,
  input  logic [5:0]  a_head_segment,
  input  logic        a_fence_head_valid,
  input  logic [5:0]  a_fence_head_segment,
  input  logic [15:0] a_fence_head_largest,
  input  logic        a_fence_head_last,
  input  logic        a_fence_next_valid,
  input  logic [15:0] a_fence_next_largest,
  input  logic        a_fence_next_last,

  input  logic        b_window_valid,
  input  logic [15:0] b_head_coordinate,
  input  logic [5:0]  b_head_segment,
  input  logic        b_fence_head_valid,
  input  logic [5:0]  b_fence_head_segment,
  input  logic [15:0] b_fence_head_largest,
  input  logic        b_fence_head_last,
  input  logic        b_fence_next_valid,
  input  logic [15:0] b_fence_next_largest,
  input  logic        b_fence_next_last,

  output logic        a_skip_apply,
  output logic        b_skip_apply,
  output logic [5:0]  a_skip_segment,
  output logic [5:0]  b_skip_segment,
  output logic        skip_pair_end
);

  logic [1:0]        window_valid;
  logic [1:0][15:0]  head_coordinate;
  logic [1:0][5:0]   window_segment;
  logic [1:0]        fence_head_valid;
  logic [1:0][5:0]   fence_head_segment;
  logic [1:0][15:0]  fence_head_largest;
  logic [1:0]        fence_head_last;
  logic [1:0]        fence_next_valid;
  logic [1:0][15:0]  fence_next_largest;
  logic [1:0]        fence_next_last;

  logic [1:0]        run;
  logic [1:0][5:0]   run_segment;
  logic [1:0]        request;
  logic [1:0][5:0]   request_segment;
  logic [1:0]        request_last;

  logic [1:0]        head_known;
  logic [1:0][5:0]   head_segment;
  logic [1:0]        head_below;
  logic [1:0]        next_below;
  logic [1:0]        other_ready;
  logic [1:0]        apply;
  logic [1:0]        next_request;
  logic [1:0][5:0]   next_request_segment;
  logic [1:0]        next_request_last;

  assign window_valid       = {b_window_valid, a_window_valid};
  assign head_coordinate    = {b_head_coordinate, a_head_coordinate};
  assign window_segment     = {b_head_segment, a_head_segment};
  assign fence_head_valid   = {b_fence_head_valid, a_fence_head_valid};
  assign fence_head_segment = {b_fence_head_segment, a_fence_head_segment};
  assign fence_head_largest = {b_fence_head_largest, a_fence_head_largest};
  assign fence_head_last    = {b_fence_head_last, a_fence_head_last};
  assign fence_next_valid   = {b_fence_next_valid, a_fence_next_valid};
  assign fence_next_largest = {b_fence_next_largest, a_fence_next_largest};
  assign fence_next_last    = {b_fence_next_last, a_fence_next_last};

  // segment that holds each fiber's next pair, from its window or from the last skip
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      head_known[x]   = window_valid[x] | run[x];
      head_segment[x] = window_valid[x] ? window_segment[x] : run_segment[x];
      head_below[x]   = fence_head_largest[x] < head_coordinate[1 - x];
      next_below[x]   = fence_next_largest[x] < head_coordinate[1 - x];
      other_ready[x]  = pair_running & window_valid[1 - x];
    end
  end

  // a request is checked against the head one cycle later, since the window may have moved
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      apply[x] = request[x] & head_known[x] & (head_segment[x] == request_segment[x])
               & pair_running & (~request_last[x] | output_space);
    end
    apply[1] = apply[1] & ~apply[0];
  end

  // one segment alone is skipped only when it ends the fiber or the window is refilling anyway
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      if (apply[x]) begin
        next_request[x]         = other_ready[x] & ~fence_head_last[x] & fence_next_valid[x] & next_below[x];
        next_request_segment[x] = fence_head_segment[x] + 6'd1;
        next_request_last[x]    = fence_next_last[x];
      end else begin
        next_request[x]         = other_ready[x] & head_known[x] & fence_head_valid[x]
                                & (fence_head_segment[x] == head_segment[x]) & head_below[x]
                                & (fence_head_last[x] | ~window_valid[x] | (fence_next_valid[x] & next_below[x]));
        next_request_segment[x] = fence_head_segment[x];
        next_request_last[x]    = fence_head_last[x];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= '0;
      run     <= '0;
    end else if (start || pair_end) begin
      request <= '0;
      run     <= '0;
    end else begin
      request <= next_request;
      for (int x = 0; x < 2; x++) begin
        if (apply[x]) begin
          run[x] <= 1'b1;
        end else if (window_valid[x]) begin
          run[x] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    request_segment <= next_request_segment;
    request_last    <= next_request_last;
    for (int x = 0; x < 2; x++) begin
      if (apply[x]) begin
        run_segment[x] <= request_segment[x] + 6'd1;
      end
    end
  end

  assign a_skip_apply   = apply[0];
  assign b_skip_apply   = apply[1];
  assign a_skip_segment = request_segment[0];
  assign b_skip_segment = request_segment[1];
  assign skip_pair_end  = |(apply & request_last);

endmodule
