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

  logic               active;
  logic [15:0]        a_nonempty;
  logic [15:0]        b_nonempty;
  logic [7:0]         pair_index;
  logic               pair_running;
  logic               pair_enter;
  logic               empty_pair_emit;
  logic               pair_end;
  logic               pair_closed;
  logic [7:0]         closed_index;
  logic               loop_pair_end;
  logic               skip_pair_end;
  logic               output_space;
  logic               output_occupied;
  logic               advance_enable;

  logic               a_window_valid;
  logic               a_window_ready;
  logic [W-1:0][15:0] a_coordinate;
  logic [W-1:0][15:0] a_value;
  logic [W-1:0]       a_last;
  logic [5:0]         a_head_segment;
  logic               a_fence_head_valid;
  logic [5:0]         a_fence_head_segment;
  logic [15:0]        a_fence_head_largest;
  logic               a_fence_head_last;
  logic               a_fence_next_valid;
  logic [15:0]        a_fence_next_largest;
  logic               a_fence_next_last;
  logic [W:0]         a_select;
  logic [W-1:0]       a_take;
  logic               a_exhausted;
  logic               a_skip_apply;
  logic [5:0]         a_skip_segment;

  logic               b_window_valid;
  logic               b_window_ready;
  logic [W-1:0][15:0] b_coordinate;
  logic [W-1:0][15:0] b_value;
  logic [W-1:0]       b_last;
  logic [5:0]         b_head_segment;
  logic               b_fence_head_valid;
  logic [5:0]         b_fence_head_segment;
  logic [15:0]        b_fence_head_largest;
  logic               b_fence_head_last;
  logic               b_fence_next_valid;
  logic [15:0]        b_fence_next_largest;
  logic               b_fence_next_last;
  logic [W:0]         b_select;
  logic [W-1:0]       b_take;
  logic               b_exhausted;
  logic               b_skip_apply;
  logic [5:0]         b_skip_segment;

  logic [2:0]         intersect_count;
  logic [W-1:0][15:0] intersect_a_value;
  logic [W-1:0][15:0] intersect_b_value;
  logic               push;

  spgemm_pair_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .rows            (rows),
    .cols            (cols),
    .a_length        (a_length),
    .b_length        (b_length),
    .pair_end        (pair_end),
    .output_space    (output_space),
    .active          (active),
    .a_nonempty      (a_nonempty),
    .b_nonempty      (b_nonempty),
    .pair_index      (pair_index),
    .pair_running    (pair_running),
    .pair_enter      (pair_enter),
    .empty_pair_emit (empty_pair_emit),
    .pair_closed     (pair_closed),
    .closed_index    (closed_index)
  );

  spgemm_streamer #(.W(W), .OPERAND_B(1'b0)) u_a_streamer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (test_enable),
    .start               (start),
    .fiber_start_segment (a_start_segment),
    .fiber_length        (a_length),
    .a_nonempty          (a_nonempty),
    .b_nonempty          (b_nonempty),
    .pair_index          (pair_index),
    .pair_running        (pair_running),
    .pair_enter          (pair_enter),
    .pair_end            (pair_end),
    .pair_closed         (pair_closed),
    .closed_index        (closed_index),
    .advance_enable      (advance_enable),
    .advance_select      (a_select),
    .advance_take        (a_take),
    .skip_apply          (a_skip_apply),
    .skip_segment        (a_skip_segment),
    .read_enable         (a_read_enable),
    .read_address        (a_read_address),
    .read_data           (a_read_data),
    .fence_read_enable   (a_fence_read_enable),
    .fence_read_address  (a_fence_read_address),
    .fence_read_data     (a_fence_read_data),
    .window_valid        (a_window_valid),
    .window_ready        (a_window_ready),
    .window_coordinate   (a_coordinate),
    .window_value        (a_value),
    .window_last         (a_last),
    .head_segment        (a_head_segment),
    .fence_head_valid    (a_fence_head_valid),
    .fence_head_segment  (a_fence_head_segment),
    .fence_head_largest  (a_fence_head_largest),
    .fence_head_last     (a_fence_head_last),
    .fence_next_valid    (a_fence_next_valid),
    .fence_next_largest  (a_fence_next_largest),
    .fence_next_last     (a_fence_next_last)
  );

  spgemm_streamer #(.W(W), .OPERAND_B(1'b1)) u_b_streamer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (test_enable),
    .start               (start),
    .fiber_start_segment (b_start_segment),
    .fiber_length        (b_length),
    .a_nonempty          (a_nonempty),
    .b_nonempty          (b_nonempty),
    .pair_index          (pair_index),
    .pair_running        (pair_running),
    .pair_enter          (pair_enter),
    .pair_end            (pair_end),
    .pair_closed         (pair_closed),
    .closed_index        (closed_index),
    .advance_enable      (advance_enable),
    .advance_select      (b_select),
    .advance_take        (b_take),
    .skip_apply          (b_skip_apply),
    .skip_segment        (b_skip_segment),
    .read_enable         (b_read_enable),
    .read_address        (b_read_address),
    .read_data           (b_read_data),
    .fence_read_enable   (b_fence_read_enable),
    .fence_read_address  (b_fence_read_address),
    .fence_read_data     (b_fence_read_data),
    .window_valid        (b_window_valid),
    .window_ready        (b_window_ready),
    .window_coordinate   (b_coordinate),
    .window_value        (b_value),
    .window_last         (b_last),
    .head_segment        (b_head_segment),
    .fence_head_valid    (b_fence_head_valid),
    .fence_head_segment  (b_fence_head_segment),
    .fence_head_largest  (b_fence_head_largest),
    .fence_head_last     (b_fence_head_last),
    .fence_next_valid    (b_fence_next_valid),
    .fence_next_largest  (b_fence_next_largest),
    .fence_next_last     (b_fence_next_last)
  );

  // comparator array, the only logic in the advance loop
  spgemm_intersect #(.W(W)) u_intersect (
    .a_coordinate  (a_coordinate),
    .a_value       (a_value),
    .a_last        (a_last),
    .b_coordinate  (b_coordinate),
    .b_value       (b_value),
    .b_last        (b_last),
    .a_select      (a_select),
    .b_select      (b_select),
    .a_take        (a_take),
    .b_take        (b_take),
    .a_exhausted   (a_exhausted),
    .b_exhausted   (b_exhausted),
    .match_count   (intersect_count),
    .match_a_value (intersect_a_value),
    .match_b_value (intersect_b_value)
  );

  spgemm_skip_ahead u_skip_ahead (
    .clk                  (clk),
    .rst_n                (rst_n),
    .start                (start),
    .pair_running         (pair_running),
    .pair_end             (pair_end),
    .output_space         (output_space),
    .a_window_valid       (a_window_valid),
    .a_head_coordinate    (a_coordinate[0]),
    .a_head_segment       (a_head_segment),
    .a_fence_head_valid   (a_fence_head_valid),
    .a_fence_head_segment (a_fence_head_segment),
    .a_fence_head_largest (a_fence_head_largest),
    .a_fence_head_last    (a_fence_head_last),
    .a_fence_next_valid   (a_fence_next_valid),
    .a_fence_next_largest (a_fence_next_largest),
    .a_fence_next_last    (a_fence_next_last),
    .b_window_valid       (b_window_valid),
    .b_head_coordinate    (b_coordinate[0]),
    .b_head_segment       (b_head_segment),
    .b_fence_head_valid   (b_fence_head_valid),
    .b_fence_head_segment (b_fence_head_segment),
    .b_fence_head_largest (b_fence_head_largest),
    .b_fence_head_last    (b_fence_head_last),
    .b_fence_next_valid   (b_fence_next_valid),
    .b_fence_next_largest (b_fence_next_largest),
    .b_fence_next_last    (b_fence_next_last),
    .a_skip_apply         (a_skip_apply),
    .b_skip_apply         (b_skip_apply),
    .a_skip_segment       (a_skip_segment),
    .b_skip_segment       (b_skip_segment),
    .skip_pair_end        (skip_pair_end)
  );

  // stalls and skips only hold the loop
  assign advance_enable = pair_running & a_window_ready & b_window_ready & output_space
                        & ~a_skip_apply & ~b_skip_apply;
  assign loop_pair_end = advance_enable & (a_exhausted | b_exhausted);
  assign pair_end = loop_pair_end | skip_pair_end;
  assign push = (advance_enable & ((intersect_count != 3'd0) | a_exhausted | b_exhausted))
              | skip_pair_end | empty_pair_emit;

  spgemm_match_buffer #(.W(W)) u_match_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .load_active    (active),
    .push           (push),
    .push_count     (intersect_count & {3{advance_enable}}),
    .push_a_value   (intersect_a_value),
    .push_b_value   (intersect_b_value),
    .push_pair_end  (pair_end | empty_pair_emit),
    .push_index     (pair_index),
    .space          (output_space),
    .occupied       (output_occupied),
    .match_valid    (match_valid),
    .match_ready    (match_ready),
    .match_count    (match_count),
    .match_a_value  (match_a_value),
    .match_b_value  (match_b_value),
    .match_pair_end (match_pair_end),
    .match_index    (match_index)
  );

  assign busy = active | output_occupied;

  // a new load may only start once the previous one has left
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
      assert (!(start && busy)) else $error("start while the previous load is busy");
    end
  end
  `endif

endmodule
