module spgemm_tile #(
  parameter int INTERSECTION_WIDTH = 3
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out,
  input  logic          fib_valid,
  input  logic [255:0]  fib_data,
  input  logic [7:0]    fib_pair_valid,
  input  logic          fib_keep_error,
  input  logic          fib_last,
  input  logic          fib_operand,
  input  logic          fib_first,
  input  logic          fib_end,
  input  logic          fib_close,
  input  logic [4:0]    fib_rows,
  input  logic [4:0]    fib_cols,
  input  logic [16:0]   fib_k_dim,
  output logic          ld_credit,
  output logic          res_ready,
  input  logic          res_request,
  output logic          res_valid,
  output logic [31:0]   res_data,
  output logic          res_last,
  output logic          res_error,
  output logic          sts_computing,
  output logic          sts_loading,
  output logic          sts_result_held,
  output logic [2:0]    sts_products,
  output logic          sts_short,
  output logic          sts_order,
  output logic          sts_capacity
);

  localparam int W = INTERSECTION_WIDTH;

  // tile reset stage
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // chains are stitched in the netlist
  assign scan_out = 4'd0;

  // input port registers
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [7:0]   beat_pair_valid;
  logic         beat_keep_error;
  logic         beat_last;
  logic         beat_operand;
  logic         beat_first;
  logic         beat_end;
  logic         beat_close;
  logic [4:0]   beat_rows;
  logic [4:0]   beat_cols;
  logic [16:0]  beat_k_dim;
  logic         pull_request;
  logic         port_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid   <= 1'b0;
      pull_request <= 1'b0;
    end else begin
      beat_valid   <= fib_valid;
      pull_request <= res_request;
    end
  end

  spgemm_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (fib_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    beat_data       <= fib_data;
    beat_pair_valid <= fib_pair_valid;
    beat_keep_error <= fib_keep_error;
    beat_last       <= fib_last;
    beat_operand    <= fib_operand;
    beat_first      <= fib_first;
    beat_end        <= fib_end;
    beat_close      <= fib_close;
  end

  // The dimensions are loaded only with a first beat and held for the rest of the load, so the order
  // check reads K_DIM straight from the port register.
  logic dimension_clk;

  spgemm_clock_gate u_dimension_gate (
    .clk         (clk),
    .enable      (fib_valid && fib_first),
    .test_enable (scan_en),
    .gated_clk   (dimension_clk)
  );

  always_ff @(posedge dimension_clk) begin
    beat_rows  <= fib_rows;
    beat_cols  <= fib_cols;
    beat_k_dim <= fib_k_dim;
  end

  // load and set state
  logic       loading;
  logic       load_set;
  logic       completing;
  logic [1:0] set_loaded;
  logic       computing;
  logic       compute_set;
  logic       taken;
  logic       take;
  logic       start_ready;
  logic       compute_start;
  logic       compute_busy;
  logic       accumulate_busy;
  logic       result_bank_free;
  logic       result_done;

  // load framing
  logic data_beat;
  logic open;
  logic close;

  assign data_beat = beat_valid && !beat_close;
  assign open      = data_beat && beat_first;
  assign close     = beat_valid && beat_close && loading;

  // Loads take the two fiber sets in turn and compute in the order they were opened, so one bit per side
  // names the set. A load is complete one cycle after its end beat or close, once the fill units have
  // presented its last word and fence. Its descriptors move to the compute side in the next cycle when no
  // load computes, which is no later than the first descriptor write of a load opened right behind it.
  // While a load computes, no other set is free, so no new load overwrites the loading copy.
  assign take        = set_loaded[!compute_set] && !computing && !taken;
  assign start_ready = taken && !computing && !compute_busy && !accumulate_busy && result_bank_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loading       <= 1'b0;
      load_set      <= 1'b1;
      completing    <= 1'b0;
      set_loaded    <= 2'b00;
      taken         <= 1'b0;
      computing     <= 1'b0;
      compute_set   <= 1'b1;
      compute_start <= 1'b0;
    end else begin
      completing    <= (data_beat && beat_end) || close;
      compute_start <= start_ready;

      if (open) begin
        loading  <= 1'b1;
        load_set <= !load_set;
      end else if (completing) begin
        loading <= 1'b0;
      end

      if (completing) begin
        set_loaded[load_set] <= 1'b1;
      end

      if (take) begin
        taken <= 1'b1;
      end

      if (start_ready) begin
        set_loaded[!compute_set] <= 1'b0;
        taken                    <= 1'b0;
        computing                <= 1'b1;
        compute_set              <= !compute_set;
      end else if (result_done) begin
        computing <= 1'b0;
      end
    end
  end

  // load dimensions and error mark, per set
  logic [1:0][4:0] set_rows;
  logic [1:0][4:0] set_cols;
  logic [1:0]      set_error;
  logic            mark;
  logic            a_short;
  logic            a_order;
  logic            a_capacity;
  logic            b_short;
  logic            b_order;
  logic            b_capacity;

  assign mark  = (data_beat && !beat_first && beat_keep_error) || close || a_short || a_order || a_capacity || b_short || b_order || b_capacity;

  always_ff @(posedge clk) begin
    if (open) begin
      set_rows[!load_set]  <= beat_rows;
      set_cols[!load_set]  <= beat_cols;
      set_error[!load_set] <= beat_keep_error;
    end
    if (mark) begin
      set_error[load_set] <= 1'b1;
    end
  end

  // fill units
  logic         a_write_enable;
  logic         a_write_set;
  logic [7:0]   a_write_address;
  logic [127:0] a_write_data;
  logic         a_fence_write_enable;
  logic         a_fence_write_set;
  logic [5:0]   a_fence_write_address;
  logic [20:0]  a_fence_write_data;
  logic         b_write_enable;
  logic         b_write_set;
  logic [7:0]   b_write_address;
  logic [127:0] b_write_data;
  logic         b_fence_write_enable;
  logic         b_fence_write_set;
  logic [5:0]   b_fence_write_address;
  logic [20:0]  b_fence_write_data;

  logic [15:0][5:0]  a_start_segment;
  logic [15:0][10:0] a_length;
  logic [15:0][5:0]  b_start_segment;
  logic [15:0][10:0] b_length;

  spgemm_fill_unit u_fill_a (
    .clk                 (clk),
    .rst_n               (reset_n),
    .test_enable         (scan_en),
    .load_open           (open),
    .load_set            (!load_set),
    .load_close          (close),
    .beat_valid          (data_beat && !beat_operand),
    .beat_data           (beat_data),
    .beat_pair_valid     (beat_pair_valid),
    .beat_last           (beat_last),
    .k_dim               (beat_k_dim),
    .bank_write_enable   (a_write_enable),
    .bank_write_set      (a_write_set),
    .bank_write_address  (a_write_address),
    .bank_write_data     (a_write_data),
    .fence_write_enable  (a_fence_write_enable),
    .fence_write_set     (a_fence_write_set),
    .fence_write_address (a_fence_write_address),
    .fence_write_data    (a_fence_write_data),
    .take                (take),
    .start_segment       (a_start_segment),
    .length              (a_length),
    .short_error         (a_short),
    .order_error         (a_order),
    .capacity_error      (a_capacity)
  );

  spgemm_fill_unit u_fill_b (
    .clk                 (clk),
    .rst_n               (reset_n),
    .test_enable         (scan_en),
    .load_open           (open),
    .load_set            (!load_set),
    .load_close          (close),
    .beat_valid          (data_beat && beat_operand),
    .beat_data           (beat_data),
    .beat_pair_valid     (beat_pair_valid),
    .beat_last           (beat_last),
    .k_dim               (beat_k_dim),
    .bank_write_enable   (b_write_enable),
    .bank_write_set      (b_write_set),
    .bank_write_address  (b_write_address),
    .bank_write_data     (b_write_data),
    .fence_write_enable  (b_fence_write_enable),
    .fence_write_set     (b_fence_write_set),
    .fence_write_address (b_fence_write_address),
    .fence_write_data    (b_fence_write_data),
    .take                (take),
    .start_segment       (b_start_segment),
    .length              (b_length),
    .short_error         (b_short),
    .order_error         (b_order),
    .capacity_error      (b_capacity)
  );

  // compute reads
  logic         a_read_enable;
  logic [7:0]   a_read_address;
  logic [127:0] a_read_data;
  logic         a_fence_read_enable;
  logic [5:0]   a_fence_read_address;
  logic [20:0]  a_fence_read_data;
  logic         b_read_enable;
  logic [7:0]   b_read_address;
  logic [127:0] b_read_data;
  logic         b_fence_read_enable;
  logic [5:0]   b_fence_read_address;
  logic [20:0]  b_fence_read_data;

  // fiber memory ports: the computing set is read by the compute unit, the other is written by the fill unit
  logic [1:0]        compute_owns;
  logic [1:0]        a_bank_enable;
  logic [1:0]        a_bank_write;
  logic [1:0][7:0]   a_bank_address;
  logic [1:0][127:0] a_bank_read_data;
  logic [1:0]        b_bank_enable;
  logic [1:0]        b_bank_write;
  logic [1:0][7:0]   b_bank_address;
  logic [1:0][127:0] b_bank_read_data;
  logic [1:0]        a_fence_enable;
  logic [1:0]        a_fence_write;
  logic [1:0][5:0]   a_fence_address;
  logic [1:0][20:0]  a_fence_read_data_set;
  logic [1:0]        b_fence_enable;
  logic [1:0]        b_fence_write;
  logic [1:0][5:0]   b_fence_address;
  logic [1:0][20:0]  b_fence_read_data_set;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      compute_owns[s] = computing && compute_set == 1'(s);

      a_bank_write[s]   = !compute_owns[s] && a_write_enable && a_write_set == 1'(s);
      a_bank_enable[s]  = compute_owns[s] ? a_read_enable : a_bank_write[s];
      a_bank_address[s] = compute_owns[s] ? a_read_address : a_write_address;

      b_bank_write[s]   = !compute_owns[s] && b_write_enable && b_write_set == 1'(s);
      b_bank_enable[s]  = compute_owns[s] ? b_read_enable : b_bank_write[s];
      b_bank_address[s] = compute_owns[s] ? b_read_address : b_write_address;

      a_fence_write[s]   = !compute_owns[s] && a_fence_write_enable && a_fence_write_set == 1'(s);
      a_fence_enable[s]  = compute_owns[s] ? a_fence_read_enable : a_fence_write[s];
      a_fence_address[s] = compute_owns[s] ? a_fence_read_address : a_fence_write_address;

      b_fence_write[s]   = !compute_owns[s] && b_fence_write_enable && b_fence_write_set == 1'(s);
      b_fence_enable[s]  = compute_owns[s] ? b_fence_read_enable : b_fence_write[s];
      b_fence_address[s] = compute_owns[s] ? b_fence_read_address : b_fence_write_address;
    end
  end

  assign a_read_data       = a_bank_read_data[compute_set];
  assign b_read_data       = b_bank_read_data[compute_set];
  assign a_fence_read_data = a_fence_read_data_set[compute_set];
  assign b_fence_read_data = b_fence_read_data_set[compute_set];

  // fiber banks
  spgemm_fiber_bank u_bank_a0 (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_enable     (scan_en),
    .request_enable  (a_bank_enable[0]),
    .request_write   (a_bank_write[0]),
    .request_address (a_bank_address[0]),
    .request_data    (a_write_data),
    .read_data       (a_bank_read_data[0])
  );

  spgemm_fiber_bank u_bank_a1 (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_enable     (scan_en),
    .request_enable  (a_bank_enable[1]),
    .request_write   (a_bank_write[1]),
    .request_address (a_bank_address[1]),
    .request_data    (a_write_data),
    .read_data       (a_bank_read_data[1])
  );

  spgemm_fiber_bank u_bank_b0 (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_enable     (scan_en),
    .request_enable  (b_bank_enable[0]),
    .request_write   (b_bank_write[0]),
    .request_address (b_bank_address[0]),
    .request_data    (b_write_data),
    .read_data       (b_bank_read_data[0])
  );

  spgemm_fiber_bank u_bank_b1 (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_enable     (scan_en),
    .request_enable  (b_bank_enable[1]),
    .request_write   (b_bank_write[1]),
    .request_address (b_bank_address[1]),
    .request_data    (b_write_data),
    .read_data       (b_bank_read_data[1])
  );

  // fence memories
  spgemm_fence_memory u_fence_a0 (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_enable     (scan_en),
    .request_enable  (a_fence_enable[0]),
    .request_write   (a_fence_write[0]),
    .request_address (a_fence_address[0]),
    .request_data    (a_fence_write_data),
    .read_data       (a_fence_read_data_set[0])
  );

  spgemm_fence_memory u_fence_a1 (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_enable     (scan_en),
    .request_enable  (a_fence_enable[1]),
    .request_write   (a_fence_write[1]),
    .request_address (a_fence_address[1]),
    .request_data    (a_fence_write_data),
    .read_data       (a_fence_read_data_set[1])
  );

  spgemm_fence_memory u_fence_b0 (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_enable     (scan_en),
    .request_enable  (b_fence_enable[0]),
    .request_write   (b_fence_write[0]),
    .request_address (b_fence_address[0]),
    .request_data    (b_fence_write_data),
    .read_data       (b_fence_read_data_set[0])
  );

  spgemm_fence_memory u_fence_b1 (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_enable     (scan_en),
    .request_enable  (b_fence_enable[1]),
    .request_write   (b_fence_write[1]),
    .request_address (b_fence_address[1]),
    .request_data    (b_fence_write_data),
    .read_data       (b_fence_read_data_set[1])
  );

  // compute core
  logic                match_valid;
  logic                match_ready;
  logic [2:0]          match_count;
  logic [W-1:0][15:0]  match_a_value;
  logic [W-1:0][15:0]  match_b_value;
  logic                match_pair_end;
  logic [7:0]          match_index;

  spgemm_compute #(.W(W)) u_compute (
    .clk                  (clk),
    .rst_n                (reset_n),
    .test_enable          (scan_en),
    .start                (compute_start),
    .rows                 (set_rows[compute_set]),
    .cols                 (set_cols[compute_set]),
    .a_start_segment      (a_start_segment),
    .a_length             (a_length),
    .b_start_segment      (b_start_segment),
    .b_length             (b_length),
    .busy                 (compute_busy),
    .a_read_enable        (a_read_enable),
    .a_read_address       (a_read_address),
    .a_read_data          (a_read_data),
    .a_fence_read_enable  (a_fence_read_enable),
    .a_fence_read_address (a_fence_read_address),
    .a_fence_read_data    (a_fence_read_data),
    .b_read_enable        (b_read_enable),
    .b_read_address       (b_read_address),
    .b_read_data          (b_read_data),
    .b_fence_read_enable  (b_fence_read_enable),
    .b_fence_read_address (b_fence_read_address),
    .b_fence_read_data    (b_fence_read_data),
    .match_valid          (match_valid),
    .match_ready          (match_ready),
    .match_count          (match_count),
    .match_a_value        (match_a_value),
    .match_b_value        (match_b_value),
    .match_pair_end       (match_pair_end),
    .match_index          (match_index)
  );

  // multiply and accumulate
  logic        result_valid;
  logic [7:0]  result_index;
  logic [31:0] result_value;

  spgemm_multiply_accumulate #(.W(W)) u_multiply_accumulate (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_enable    (scan_en),
    .match_valid    (match_valid),
    .match_ready    (match_ready),
    .match_count    (match_count),
    .match_a_value  (match_a_value),
    .match_b_value  (match_b_value),
    .match_pair_end (match_pair_end),
    .match_index    (match_index),
    .result_valid   (result_valid),
    .result_index   (result_index),
    .result_value   (result_value),
    .busy           (accumulate_busy)
  );

  // output writer and result banks
  logic [1:0]       result_enable;
  logic [1:0]       result_write;
  logic [1:0][7:0]  result_address;
  logic [31:0]      result_data;
  logic [1:0][31:0] result_read_data;
  logic             pull_ready;
  logic             word_valid;
  logic [31:0]      word_data;
  logic             word_last;
  logic             word_error;
  logic             result_held;

  spgemm_output_writer u_output_writer (
    .clk            (clk),
    .rst_n          (reset_n),
    .start          (compute_start),
    .rows           (set_rows[compute_set]),
    .cols           (set_cols[compute_set]),
    .error          (set_error[compute_set]),
    .bank_free      (result_bank_free),
    .result_valid   (result_valid),
    .result_index   (result_index),
    .result_value   (result_value),
    .done           (result_done),
    .bank_enable    (result_enable),
    .bank_write     (result_write),
    .bank_address   (result_address),
    .bank_data      (result_data),
    .bank_read_data (result_read_data),
    .request        (pull_request),
    .ready          (pull_ready),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_last      (word_last),
    .word_error     (word_error),
    .held           (result_held)
  );

  spgemm_result_bank u_result_0 (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_enable     (scan_en),
    .request_enable  (result_enable[0]),
    .request_write   (result_write[0]),
    .request_address (result_address[0]),
    .request_data    (result_data),
    .read_data       (result_read_data[0])
  );

  spgemm_result_bank u_result_1 (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_enable     (scan_en),
    .request_enable  (result_enable[1]),
    .request_write   (result_write[1]),
    .request_address (result_address[1]),
    .request_data    (result_data),
    .read_data       (result_read_data[1])
  );

  // output port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ld_credit       <= 1'b0;
      res_ready       <= 1'b0;
      res_valid       <= 1'b0;
      res_data        <= 32'd0;
      res_last        <= 1'b0;
      res_error       <= 1'b0;
      sts_computing   <= 1'b0;
      sts_loading     <= 1'b0;
      sts_result_held <= 1'b0;
      sts_products    <= 3'd0;
      sts_short       <= 1'b0;
      sts_order       <= 1'b0;
      sts_capacity    <= 1'b0;
    end else begin
      ld_credit       <= result_done;
      res_ready       <= pull_ready;
      res_valid       <= word_valid;
      res_data        <= word_data;
      res_last        <= word_last;
      res_error       <= word_error;
      sts_computing   <= computing;
      sts_loading     <= loading;
      sts_result_held <= result_held;
      sts_products    <= (match_valid && match_ready) ? match_count : 3'd0;
      sts_short       <= a_short || b_short;
      sts_order       <= a_order || b_order;
      sts_capacity    <= a_capacity || b_capacity;
    end
  end

  `ifndef SYNTHESIS
  // Simulation only: the checks start after four consecutive cycles of reset,
  // the shortest reset that a tile gets. A gate-level run of the engine starts
  // every register at random, so the reset registers can present a shorter low
  // run ahead of the real reset while the logic around this unit is still at
  // random values.
  logic [1:0] reset_cycles = 2'd0;
  logic       checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (reset_n) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && reset_n) begin
      assert (!open || ((!loading || completing) && !set_loaded[!load_set] && !compute_owns[!load_set])) else $error("tile: load opened without a free fiber set");
      assert (!(loading && set_loaded[!compute_set] && !taken && !take)) else $error("tile: load open while the waiting load's descriptors are not taken");
      assert (!(data_beat && !beat_first) || loading) else $error("tile: beat with no open load");
      assert (!(result_done && compute_busy)) else $error("tile: results complete while the compute unit is busy");
      assert (!(a_write_enable && compute_owns[a_write_set]) && !(b_write_enable && compute_owns[b_write_set])) else $error("tile: fill write into the computing set");
      assert (!(a_fence_write_enable && compute_owns[a_fence_write_set]) && !(b_fence_write_enable && compute_owns[b_fence_write_set])) else $error("tile: fence write into the computing set");
    end
  end
  `endif

endmodule
