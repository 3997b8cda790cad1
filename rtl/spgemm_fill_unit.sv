module spgemm_fill_unit (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  // load framing, from the port register
  input  logic                load_open,
  input  logic                load_set,
  input  logic                load_close,

  // beat of this operand, from the port register
  input  logic                beat_valid,
  input  logic [255:0]        beat_data,
  input  logic [7:0]          beat_pair_valid,
  input  logic                beat_last,
  input  logic [16:0]         k_dim,

  // loading fiber bank and fence memory
  output logic                bank_write_enable,
  output logic                bank_write_set,
  output logic [7:0]          bank_write_address,
  output logic [127:0]        bank_write_data,
  output logic                fence_write_enable,
  output logic                fence_write_set,
  output logic [5:0]          fence_write_address,
  output logic [20:0]         fence_write_data,

  // descriptors of the next load to compute
  input  logic                take,
  output logic [15:0][5:0]    start_segment,
  output logic [15:0][10:0]   length,

  // error rules applied
  output logic                short_error,
  output logic                order_error,
  output logic                capacity_error
);

  // fiber being received
  logic        fiber_set;
  logic [4:0]  fiber;
  logic [5:0]  fiber_start;
  logic [6:0]  segment;
  logic        half;
  logic [7:0]  fiber_beats;
  logic [15:0] last_coordinate;
  logic        discarding;

  // state seen by a beat that opens a load
  logic        set_now;
  logic [6:0]  segment_now;
  logic        half_now;
  logic        discarding_now;
  logic        has_pairs_now;

  assign set_now        = load_open ? load_set : fiber_set;
  assign segment_now    = load_open ? 7'd0 : segment;
  assign half_now       = load_open ? 1'b0 : half;
  assign discarding_now = load_open ? 1'b0 : discarding;
  assign has_pairs_now  = !load_open && fiber_beats != 8'd0;

  // pair checks
  logic [7:0][15:0] coordinate;
  logic [7:0]       rising;
  logic [7:0]       pair_ok;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      coordinate[k] = beat_data[32*k+16 +: 16];
    end
    rising[0] = !has_pairs_now || coordinate[0] > last_coordinate;
    for (int k = 1; k < 8; k++) begin
      rising[k] = coordinate[k] > coordinate[k-1];
    end
    for (int k = 0; k < 8; k++) begin
      pair_ok[k] = beat_pair_valid[k] && rising[k] && {1'b0, coordinate[k]} < k_dim;
    end
  end

  // kept pairs, a prefix of the pairs that pass every check
  logic       checked;
  logic [7:0] keep;

  assign checked = !discarding_now;

  always_comb begin
    logic run;

    run = checked && !segment_now[6];
    for (int k = 0; k < 8; k++) begin
      run     = run && pair_ok[k];
      keep[k] = run;
    end
  end

  // word 0 goes to the bank in the beat's own cycle
  logic first_write;

  assign first_write = beat_valid && keep[0];

  // second stage
  logic             second_valid;
  logic             second_close;
  logic             second_last;
  logic             second_discard;
  logic             second_checked;
  logic             second_capacity;
  logic [7:0]       second_pair_valid;
  logic [7:0]       second_ok;
  logic [7:0]       second_keep;
  logic [127:0]     second_word;
  logic [3:0][15:0] second_low_coordinate;
  logic             second_clk;

  // The kept pairs and the check flag are cleared when no beat arrives, so the second stage needs no
  // qualification by the beat's valid on its longest paths.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid   <= 1'b0;
      second_close   <= 1'b0;
      second_checked <= 1'b0;
      second_keep    <= 8'd0;
    end else begin
      second_valid   <= beat_valid;
      second_close   <= load_close;
      second_checked <= beat_valid && checked;
      second_keep    <= beat_valid ? keep : 8'd0;
    end
  end

  spgemm_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_last           <= beat_last;
    second_discard        <= discarding_now;
    second_capacity       <= segment_now[6];
    second_pair_valid     <= beat_pair_valid;
    second_ok             <= pair_ok;
    second_word           <= beat_data[255:128];
    second_low_coordinate <= coordinate[3:0];
  end

  // last kept and first dropped pair
  logic [7:0]       last_kept;
  logic [7:0]       first_dropped;
  logic [7:0]       present_later;
  logic [2:0]       kept_index;
  logic [15:0]      kept_coordinate;
  logic [7:0][15:0] second_coordinate;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      last_kept[k]     = second_keep[k] && (k == 7 || !second_keep[(k+1)%8]);
      first_dropped[k] = !second_keep[k] && (k == 0 || second_keep[(k+7)%8]);
      present_later[k] = (second_pair_valid >> (k + 1)) != 8'd0;
    end

    kept_index = 3'd0;
    kept_coordinate = 16'd0;
    for (int k = 0; k < 8; k++) begin
      second_coordinate[k] = (k < 4) ? second_low_coordinate[k%4] : second_word[32*(k%4)+16 +: 16];
      kept_index = kept_index | (last_kept[k] ? 3'(k) : 3'd0);
      kept_coordinate = kept_coordinate | (last_kept[k] ? second_coordinate[k] : 16'd0);
    end
  end

  // error rules, the first dropped pair decides
  logic any_kept;
  logic all_kept;
  logic dropped;
  logic dropped_absent;
  logic gap;
  logic fiber_end;

  assign any_kept       = second_keep[0];
  assign all_kept       = second_keep[7];
  assign dropped        = second_checked && !all_kept;
  assign dropped_absent = (first_dropped & ~second_pair_valid) != 8'd0;
  assign gap            = (first_dropped & ~second_pair_valid & present_later) != 8'd0;
  assign short_error    = dropped && dropped_absent && (gap || !second_last);
  assign capacity_error = dropped && !dropped_absent && second_capacity;
  assign order_error    = dropped && !dropped_absent && (first_dropped & ~second_ok) != 8'd0;
  assign fiber_end      = second_checked && (second_last || short_error || capacity_error || order_error);

  // Fibers grow by whole beats until they end, so the length is counted in beats and the pairs of the last
  // beat are appended without an adder.
  logic        ending;
  logic [6:0]  next_start;
  logic [10:0] new_length;

  assign ending     = fiber_end || (second_close && !discarding);
  assign next_start = segment + 7'(half || any_kept);
  assign new_length = {fiber_beats + 8'(all_kept), all_kept ? 3'd0 : kept_index + 3'(any_kept)};

  // bank writes
  logic second_write;

  assign second_write = second_keep[4];

  assign bank_write_enable  = first_write || second_write;
  assign bank_write_set     = second_write ? fiber_set : set_now;
  assign bank_write_address = second_write ? {segment[5:0], half, 1'b1} : {segment_now[5:0], half_now, 1'b0};
  assign bank_write_data    = second_write ? second_word : beat_data[127:0];

  // A fiber that ends on a beat without kept pairs rewrites its last fence, because a full segment was written
  // before it was known to be the last.
  logic segment_full;
  logic fence_from_beat;
  logic fence_at_end;

  assign segment_full    = half && all_kept;
  assign fence_from_beat = any_kept && (segment_full || fiber_end);
  assign fence_at_end    = ending && !any_kept && fiber_beats != 8'd0;

  assign fence_write_enable  = fence_from_beat || fence_at_end;
  assign fence_write_set     = fiber_set;
  assign fence_write_address = fence_from_beat ? segment[5:0] : 6'(segment - 7'(!half));
  assign fence_write_data    = fence_from_beat ? {fiber_end, half, kept_index, kept_coordinate} : {1'b1, !half, 3'b111, last_coordinate};

  // fiber state
  always_ff @(posedge clk) begin
    if (load_open) begin
      fiber_set    <= load_set;
      fiber        <= 5'd0;
      fiber_start  <= 6'd0;
      segment      <= 7'd0;
      half         <= 1'b0;
      fiber_beats  <= 8'd0;
      discarding   <= 1'b0;
    end else if (second_valid) begin
      if (second_discard) begin
        if (second_last) begin
          fiber      <= fiber + 5'd1;
          discarding <= 1'b0;
        end
      end else if (fiber_end) begin
        fiber_start  <= next_start[5:0];
        segment      <= next_start;
        half         <= 1'b0;
        fiber_beats  <= 8'd0;
        if (second_last) begin
          fiber <= fiber + 5'd1;
        end else begin
          discarding <= 1'b1;
        end
      end else begin
        segment      <= segment + 7'(half);
        half         <= !half;
        fiber_beats  <= fiber_beats + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (any_kept) begin
      last_coordinate <= kept_coordinate;
    end
  end

  // Descriptors are written per fiber into the loading copy, and the whole copy moves to the compute side
  // when the load is next to compute, so the compute side needs no set multiplexer. A take and a write of
  // the next load in the same cycle are safe, because the take copies the values before the edge.
  logic [15:0] descriptor_write;
  logic [5:0]  own_start;
  logic [5:0]  later_start;
  logic [10:0] own_length;

  assign own_start   = fiber_start;
  assign later_start = next_start[5:0];
  assign own_length  = new_length;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      descriptor_write[g] = (ending && fiber == 5'(g)) || (second_close && fiber < 5'(g));
    end
  end

  logic [15:0][5:0]  loading_start;
  logic [15:0][10:0] loading_length;

  for (genvar g = 0; g < 16; g++) begin : g_fiber
    logic        fiber_clk;
    logic [5:0]  fiber_start_segment;
    logic [10:0] fiber_length_pairs;

    spgemm_clock_gate u_descriptor_gate (
      .clk         (clk),
      .enable      (descriptor_write[g]),
      .test_enable (test_enable),
      .gated_clk   (fiber_clk)
    );

    always_ff @(posedge fiber_clk) begin
      fiber_start_segment <= (fiber == 5'(g)) ? own_start : later_start;
      fiber_length_pairs  <= (fiber == 5'(g)) ? own_length : 11'd0;
    end

    assign loading_start[g]  = fiber_start_segment;
    assign loading_length[g] = fiber_length_pairs;
  end

  logic take_clk;

  spgemm_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    start_segment <= loading_start;
    length        <= loading_length;
  end

  // fill timing: word 0 of a beat is presented in the cycle the beat sits in the port register and word 1 in
  // the next, so they enter the bank's input register one and two edges after the port register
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

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(beat_valid && second_valid)) else $error("fill unit: two beats of one operand in consecutive cycles");
      if (first_write) begin
        assert (bank_write_enable && !bank_write_address[0] && bank_write_data == beat_data[127:0]) else $error("fill unit: word 0 not presented with its beat");
      end
      if (second_write) begin
        assert (bank_write_enable && bank_write_address[0] && bank_write_data == second_word) else $error("fill unit: word 1 not presented one cycle after its beat");
      end
      if (beat_valid && !load_open) begin
        assert (discarding || fiber < 5'd16) else $error("fill unit: beat after the sixteenth fiber");
      end
    end
  end
  `endif

endmodule
