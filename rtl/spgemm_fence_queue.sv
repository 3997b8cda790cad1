module spgemm_fence_queue #(
  parameter bit OPERAND_B = 1'b0,
  parameter int DEPTH = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  input  logic              start,
  input  logic [15:0][5:0]  fiber_start_segment,
  input  logic [15:0][10:0] fiber_length,
  input  logic [7:0]        pair_index,
  input  logic              pair_running,
  input  logic              pair_enter,
  input  logic              pair_end,

  input  logic              skip_apply,
  input  logic              window_valid,
  input  logic [5:0]        window_segment,

  output logic              fence_read_enable,
  output logic [5:0]        fence_read_address,
  input  logic [20:0]       fence_read_data,

  output logic              head_valid,
  output logic [5:0]        head_segment,
  output logic [15:0]       head_largest,
  output logic              head_last,
  output logic              next_valid,
  output logic [15:0]       next_largest,
  output logic              next_last
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                              walk_active;
  logic [5:0]                        walk_segment;
  logic [6:0]                        walk_count;
  logic [10:0]                       walk_length;
  logic                              walk_last;
  logic [3:0]                        fiber;

  logic [3:1]                        flight_valid;
  logic [3:1][5:0]                   flight_segment;
  logic [3:1]                        flight_last;
  logic [1:0]                        flight_count;

  logic [COUNT_BITS-1:0]             count;
  logic [DEPTH-1:0]                  head;
  logic [DEPTH-1:0]                  tail;
  logic [DEPTH-1:0]                  second;
  logic [DEPTH-1:0][15:0]            entry_largest;
  logic [DEPTH-1:0][5:0]             entry_segment;
  logic [DEPTH-1:0]                  entry_last;
  logic                              push;
  logic                              pop;
  logic                              entry_clk;

  // segment reads of the running pair's fiber
  assign fiber = OPERAND_B ? pair_index[3:0] : pair_index[7:4];
  assign walk_last = {walk_count, 4'b0000} >= walk_length;
  assign flight_count = 2'(flight_valid[1]) + 2'(flight_valid[2]) + 2'(flight_valid[3]);
  assign fence_read_enable = walk_active & ((COUNT_BITS + 1)'(count) + (COUNT_BITS + 1)'(flight_count) < (COUNT_BITS + 1)'(DEPTH));
  assign fence_read_address = walk_segment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
    end else if (start || pair_end) begin
      walk_active <= 1'b0;
    end else if (pair_enter && pair_running) begin
      walk_active <= 1'b1;
    end else if (fence_read_enable && walk_last) begin
      walk_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_enter) begin
      walk_segment <= fiber_start_segment[fiber];
      walk_count   <= 7'd1;
      walk_length  <= fiber_length[fiber];
    end else if (fence_read_enable) begin
      walk_segment <= walk_segment + 6'd1;
      walk_count   <= walk_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else if (start || pair_end) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[2:1], fence_read_enable};
    end
  end

  always_ff @(posedge clk) begin
    flight_segment <= {flight_segment[2:1], walk_segment};
    flight_last    <= {flight_last[2:1], walk_last};
  end

  // circular queue with one-hot pointers, oldest segment at the head, so a skip only moves the head pointer
  assign push = flight_valid[3];
  assign second = {head[DEPTH-2:0], head[DEPTH-1]};
  assign pop = (count != '0) & (skip_apply | (window_valid & (head_segment < window_segment)));

  // the fill unit's fence must agree with the descriptor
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
    if (checks_armed && rst_n && push) begin
      assert (fence_read_data[20] == flight_last[3]) else $error("fence last-segment bit disagrees with the fiber length");
      assert (flight_last[3] || (fence_read_data[19:16] == 4'd15)) else $error("fence of an inner segment is not full");
    end
  end
  `endif

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= DEPTH'(1);
      tail  <= DEPTH'(1);
      count <= '0;
    end else if (start || pair_end) begin
      tail  <= head;
      count <= '0;
    end else begin
      if (pop) begin
        head <= second;
      end
      if (push) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  spgemm_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (tail[k]) begin
        entry_largest[k] <= fence_read_data[15:0];
        entry_segment[k] <= flight_segment[3];
        entry_last[k]    <= flight_last[3];
      end
    end
  end

  always_comb begin
    head_segment = '0;
    head_largest = '0;
    head_last    = 1'b0;
    next_largest = '0;
    next_last    = 1'b0;
    for (int k = 0; k < DEPTH; k++) begin
      head_segment = head_segment | ({6{head[k]}} & entry_segment[k]);
      head_largest = head_largest | ({16{head[k]}} & entry_largest[k]);
      head_last    = head_last | (head[k] & entry_last[k]);
      next_largest = next_largest | ({16{second[k]}} & entry_largest[k]);
      next_last    = next_last | (second[k] & entry_last[k]);
    end
  end

  assign head_valid = count != '0;
  assign next_valid = count > COUNT_BITS'(1);

endmodule
