module spgemm_engine_tb;

  localparam int STIM_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 65536;
  localparam int COUNT_DEPTH = 256;
  localparam int NEVER = 1 << 30;
  localparam int SKIP_ALLOWANCE = 16;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONFIG_ADDRESS = 12'h004;
  localparam logic [11:0] TILE_ROWS_ADDRESS = 12'h010;
  localparam logic [11:0] TILE_COLS_ADDRESS = 12'h014;
  localparam logic [11:0] K_DIM_ADDRESS = 12'h018;
  localparam logic [11:0] STATUS_ADDRESS = 12'h020;
  localparam logic [11:0] ERROR_ADDRESS = 12'h024;
  localparam logic [11:0] RESULT_ERROR_ADDRESS = 12'h028;
  localparam logic [11:0] LOADS_ADDRESS = 12'h030;
  localparam logic [11:0] PACKETS_ADDRESS = 12'h034;
  localparam logic [11:0] PRODUCTS_ADDRESS = 12'h038;
  localparam logic [11:0] BUSY_CYCLES_ADDRESS = 12'h03C;
  localparam logic [11:0] DROPPED_BEATS_ADDRESS = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h5350_4701;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_FF00;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam logic [31:0] FRAMING = 32'h01;
  localparam logic [31:0] KEEP = 32'h02;
  localparam logic [31:0] SHORT = 32'h04;
  localparam logic [31:0] ORDER = 32'h08;
  localparam logic [31:0] CAPACITY = 32'h10;
  localparam logic [31:0] CUT = 32'h20;

  localparam int BEAT_LOAD = 0;
  localparam int BEAT_FIRST = 1;
  localparam int BEAT_DROP = 2;
  localparam int BEAT_CUT = 3;

  // ports and design
  `include "spgemm_engine_dut.svh"

  // run state
  real   period_ns;
  string test_name;
  string case_directory;
  int    seed;
  int    cycle;
  int    watchdog_cycles;
  int    passed;
  int    failed;
  logic  drive_clk;
  int    intersection_width;

  // Outputs are judged and the test processes decide at seven eighths of the period, the monitors first (drive_clk),
  // because a process waiting on a rising edge resumes in Verilator only after the design's registers have updated.
  initial begin
    clk = 1'b0;
    s_axil_aclk = 1'b0;
    drive_clk = 1'b0;
    cycle = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    #(period_ns / 2.0);
    forever begin
      cycle = cycle + 1;
      clk = 1'b1;
      s_axil_aclk = ~s_axil_aclk;
      drive_clk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns * 0.375);
      monitor_cycle();
      drive_clk = 1'b1;
      #(period_ns / 8.0);
    end
  end

  // A test process sets the next_ values and only the block below drives the inputs after time zero. An input written
  // by a test process itself may reach the design's logic in Verilator only at the next clock edge.
  logic         next_rst_n;
  logic         next_aresetn;
  logic         next_tvalid;
  logic [255:0] next_tdata;
  logic [31:0]  next_tkeep;
  logic         next_tlast;
  logic [2:0]   next_tdest;
  logic [1:0]   next_tuser;
  logic         next_awvalid;
  logic [11:0]  next_awaddr;
  logic         next_wvalid;
  logic [31:0]  next_wdata;
  logic [3:0]   next_wstrb;
  logic         next_bready;
  logic         next_arvalid;
  logic [11:0]  next_araddr;
  logic         next_rready;

  initial begin
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    s_axis_fiber_tvalid = 1'b0;
    s_axis_fiber_tdata = '0;
    s_axis_fiber_tkeep = '0;
    s_axis_fiber_tlast = 1'b0;
    s_axis_fiber_tdest = '0;
    s_axis_fiber_tuser = '0;
    m_axis_result_tready = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // gate-level runs start every variable at random or all ones, so the
    // inputs stay in reset until a test process drives them
    next_rst_n = 1'b0;
    next_aresetn = 1'b0;
    next_tvalid = 1'b0;
    next_awvalid = 1'b0;
    next_wvalid = 1'b0;
    next_bready = 1'b0;
    next_arvalid = 1'b0;
    next_rready = 1'b0;
  end

  always @(negedge clk) begin
    rst_n <= next_rst_n;
    s_axil_aresetn <= next_aresetn;
    s_axis_fiber_tvalid <= next_tvalid;
    s_axis_fiber_tdata <= next_tdata;
    s_axis_fiber_tkeep <= next_tkeep;
    s_axis_fiber_tlast <= next_tlast;
    s_axis_fiber_tdest <= next_tdest;
    s_axis_fiber_tuser <= next_tuser;
    s_axil_awvalid <= next_awvalid;
    s_axil_awaddr <= next_awaddr;
    s_axil_wvalid <= next_wvalid;
    s_axil_wdata <= next_wdata;
    s_axil_wstrb <= next_wstrb;
    s_axil_bready <= next_bready;
    s_axil_arvalid <= next_arvalid;
    s_axil_araddr <= next_araddr;
    s_axil_rready <= next_rready;
  end

  function automatic bit aclk_edge(int edge_number);
    return edge_number % 2 == 1;
  endfunction

  // checks
  function automatic void check(bit condition, string message);
    if (condition) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      $error("cycle %0d: %s", cycle, message);
    end
  endfunction

  task automatic finish_run();
    $display("test %s ran %0d cycles", test_name, cycle);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (cycle >= watchdog_cycles) begin
        check(1'b0, $sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
        finish_run();
      end
    end
  end

  function automatic string register_name(logic [11:0] address);
    case ({address[11:2], 2'b00})
      ID_ADDRESS: return "ID";
      CONFIG_ADDRESS: return "CONFIG";
      TILE_ROWS_ADDRESS: return "TILE_ROWS";
      TILE_COLS_ADDRESS: return "TILE_COLS";
      K_DIM_ADDRESS: return "K_DIM";
      STATUS_ADDRESS: return "STATUS";
      ERROR_ADDRESS: return "ERROR";
      RESULT_ERROR_ADDRESS: return "RESULT_ERROR";
      LOADS_ADDRESS: return "LOADS";
      PACKETS_ADDRESS: return "PACKETS";
      PRODUCTS_ADDRESS: return "PRODUCTS";
      BUSY_CYCLES_ADDRESS: return "BUSY_CYCLES";
      DROPPED_BEATS_ADDRESS: return "DROPPED_BEATS";
      default: return $sformatf("unmapped 0x%03h", address);
    endcase
  endfunction

  function automatic logic [31:0] combine(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value;
    for (int b = 0; b < 4; b++) value[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old_value[8*b +: 8];
    return value;
  endfunction

  // response to a write with every strobe set
  function automatic logic [1:0] expected_write_response(logic [11:0] address, logic [31:0] value);
    case ({address[11:2], 2'b00})
      TILE_ROWS_ADDRESS, TILE_COLS_ADDRESS: return (value >= 1 && value <= 16) ? OKAY : SLVERR;
      K_DIM_ADDRESS: return (value >= 1 && value <= 65536) ? OKAY : SLVERR;
      ERROR_ADDRESS, RESULT_ERROR_ADDRESS, LOADS_ADDRESS, PACKETS_ADDRESS, PRODUCTS_ADDRESS,
      BUSY_CYCLES_ADDRESS, DROPPED_BEATS_ADDRESS: return OKAY;
      default: return SLVERR;
    endcase
  endfunction

  // numbers
  function automatic logic [31:0] integer_fp32(int number);
    int exponent;
    logic [31:0] fraction;
    if (number == 0) return 32'h0;
    exponent = 0;
    while ((number >> (exponent + 1)) != 0) exponent++;
    fraction = (32'(number) << (23 - exponent)) & 32'h007F_FFFF;
    return {1'b0, 8'(127 + exponent), fraction[22:0]};
  endfunction

  // the upper half of the FP32 value, exact up to 255
  function automatic logic [15:0] integer_bf16(int number);
    logic [31:0] value;
    value = integer_fp32(number);
    return value[31:16];
  endfunction

  function automatic logic [31:0] bf16_product(logic [15:0] a, logic [15:0] b);
    logic sign;
    bit a_nan, b_nan, a_infinite, b_infinite, a_zero, b_zero;
    logic [15:0] significand;
    int exponent;
    logic [22:0] fraction;
    sign = a[15] ^ b[15];
    a_nan = a[14:7] == 8'hFF && a[6:0] != 0;
    b_nan = b[14:7] == 8'hFF && b[6:0] != 0;
    a_infinite = a[14:7] == 8'hFF && a[6:0] == 0;
    b_infinite = b[14:7] == 8'hFF && b[6:0] == 0;
    a_zero = a[14:7] == 8'h00;
    b_zero = b[14:7] == 8'h00;
    if (a_nan || b_nan || (a_infinite && b_zero) || (b_infinite && a_zero)) return 32'h7FC0_0000;
    if (a_infinite || b_infinite) return {sign, 8'hFF, 23'h0};
    if (a_zero || b_zero) return {sign, 31'h0};
    significand = 16'({1'b1, a[6:0]}) * 16'({1'b1, b[6:0]});
    exponent = int'(a[14:7]) + int'(b[14:7]) - 127;
    if (significand[15]) begin
      exponent = exponent + 1;
      fraction = {significand[14:0], 8'h00};
    end else begin
      fraction = {significand[13:0], 9'h000};
    end
    if (exponent >= 255) return {sign, 8'hFF, 23'h0};
    if (exponent <= 0) return {sign, 31'h0};
    return {sign, 8'(exponent), fraction};
  endfunction

  // an entry with a single match passes the adder tree unchanged, except that -0.0 plus the +0.0 lanes gives +0.0
  function automatic logic [31:0] single_match_result(logic [15:0] a, logic [15:0] b);
    logic [31:0] product;
    product = bf16_product(a, b);
    if (product == 32'h8000_0000) return 32'h0;
    return product;
  endfunction

  // register shadows
  int dims_rows;
  int dims_cols;
  logic [31:0] dims_k;

  function automatic void reset_shadows();
    dims_rows = 16;
    dims_cols = 16;
    dims_k = 32'h1_0000;
  endfunction

  function automatic void note_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value;
    case ({address[11:2], 2'b00})
      TILE_ROWS_ADDRESS: begin
        value = combine(32'(dims_rows), data, strobe);
        if (value >= 1 && value <= 16) dims_rows = int'(value);
      end
      TILE_COLS_ADDRESS: begin
        value = combine(32'(dims_cols), data, strobe);
        if (value >= 1 && value <= 16) dims_cols = int'(value);
      end
      K_DIM_ADDRESS: begin
        value = combine(dims_k, data, strobe);
        if (value >= 1 && value <= 65536) dims_k = value;
      end
      default: ;
    endcase
  endfunction

  // stream driver
  bit random_gaps;
  bit producer_rule;
  int stall_limit;

  function automatic logic [303:0] beat_record(int tile, int operand, bit first, bit last, logic [31:0] keep,
                                               logic [255:0] data);
    return {8'd0, 2'd0, 3'(tile), first, 1'(operand), last, keep, data};
  endfunction

  // result consumer
  int result_ready_mode;
  int result_ready_permille;
  int result_ready_period;
  int result_stall_left;

  always @(negedge clk) begin
    case (result_ready_mode)
      0: m_axis_result_tready <= 1'b1;
      1: begin
        if (result_stall_left > 0) begin
          result_stall_left = result_stall_left - 1;
          m_axis_result_tready <= 1'b0;
        end else if ($urandom_range(199, 0) == 0) begin
          result_stall_left = $urandom_range(120, 10);
          m_axis_result_tready <= 1'b0;
        end else begin
          m_axis_result_tready <= $urandom_range(999, 0) < result_ready_permille;
        end
      end
      2: m_axis_result_tready <= 1'b0;
      default: m_axis_result_tready <= cycle % result_ready_period == 0;
    endcase
  end

  // AXI4-Lite master
  bit write_channel_busy;
  bit read_channel_busy;
  bit write_aborted;
  bit read_aborted;
  int axi_response_limit;
  bit hold_write_data;
  int read_ready_delay;
  int write_ready_delay;

  // clk-domain monitor state
  bit armed;
  int beats_accepted;
  int last_stream_edge;
  bit log_handshakes;
  int handshake_edges [$];

  bit reset_active;
  bit reset_flushed;
  int reset_low_edge;
  int reset_high_edge;
  int reset_ready_edge;
  int packets_cut;

  bit load_open [8];
  int load_rows [8];
  int load_cols [8];
  int fibers_done [8][2];
  int load_index [8];
  int load_first_edge [8];
  int load_end_edge [8];
  int loads_opened [8];
  int packets_due [8];

  bit model_on;
  bit register_full;
  bit register_drop;
  int register_memory;
  int depart_low;
  int depart_high;
  int last_departure [16];
  bit cadence_unknown [16];

  logic [129:0] expected [8][$];
  int received_beats [8];
  int packets_received [8];
  int beat0_seen [8];
  int beat0_edges [8][$];
  int last_result_edge;
  bit result_pending;
  logic [132:0] pending_beat;

  int phase_first_edge;
  int phase_last_edge;
  int phase_first_count;
  int phase_last_count;
  int phase_tiles_done;
  bit phase_done;

  // AXI monitor state
  bit axi_reset_active;
  int axi_reset_low_edge;
  int axi_reset_high_edge;
  int writes_addressed;
  int writes_with_data;
  int writes_answered;
  int reads_addressed;
  int reads_answered;
  bit write_response_pending;
  bit read_response_pending;
  logic [1:0] pending_bresp;
  logic [33:0] pending_read;
  int last_aw_edge;
  int last_ar_edge;

  function automatic void reset_tracker();
    for (int t = 0; t < 8; t++) begin
      load_open[t] = 1'b0;
      load_rows[t] = 0;
      load_cols[t] = 0;
      fibers_done[t][0] = 0;
      fibers_done[t][1] = 0;
      load_index[t] = 0;
      load_first_edge[t] = 0;
      load_end_edge[t] = 0;
      loads_opened[t] = 0;
    end
  endfunction

  function automatic void reset_model();
    model_on = 1'b0;
    register_full = 1'b0;
    register_drop = 1'b0;
    for (int m = 0; m < 16; m++) begin
      last_departure[m] = -16;
      cadence_unknown[m] = 1'b0;
    end
  endfunction

  function automatic void clear_axi_transactions();
    writes_addressed = 0;
    writes_with_data = 0;
    writes_answered = 0;
    reads_addressed = 0;
    reads_answered = 0;
    write_response_pending = 1'b0;
    read_response_pending = 1'b0;
  endfunction

  function automatic void initialise_monitors();
    armed = 1'b0;
    beats_accepted = 0;
    last_stream_edge = 0;
    log_handshakes = 1'b0;
    handshake_edges.delete();
    reset_active = 1'b0;
    reset_flushed = 1'b1;
    reset_low_edge = NEVER;
    reset_high_edge = NEVER;
    reset_ready_edge = 0;
    packets_cut = 0;
    reset_tracker();
    reset_model();
    for (int t = 0; t < 8; t++) begin
      expected[t].delete();
      received_beats[t] = 0;
      packets_received[t] = 0;
      packets_due[t] = 0;
      beat0_seen[t] = 0;
      beat0_edges[t].delete();
    end
    last_result_edge = 0;
    result_pending = 1'b0;
    pending_beat = '0;
    phase_first_edge = -1;
    phase_last_edge = -1;
    phase_first_count = 0;
    phase_last_count = 0;
    phase_tiles_done = 0;
    phase_done = 1'b0;
    axi_reset_active = 1'b0;
    axi_reset_low_edge = NEVER;
    axi_reset_high_edge = NEVER;
    clear_axi_transactions();
    pending_bresp = 2'b00;
    pending_read = '0;
    last_aw_edge = 0;
    last_ar_edge = 0;
  endfunction

  // rst_n: R0 is the first edge that samples it low, R1 the first edge after R0 that samples it high. The ready
  // signals and m_axis_result_tvalid are low from R0 + 2, tready until R1 + 16 and the AXI4-Lite ready signals until
  // the first edge of s_axil_aclk after R1 + 16. A register sampled at edge e shows the value set at edge e - 1.
  function automatic void monitor_reset(int edge_number);
    bit in_span;
    bit in_axi_span;
    if (!rst_n) begin
      if (!reset_active || reset_high_edge != NEVER) begin
        reset_active = 1'b1;
        reset_flushed = 1'b0;
        reset_low_edge = edge_number;
        reset_high_edge = NEVER;
        reset_tracker();
        reset_model();
        reset_shadows();
      end
    end else if (reset_active && reset_high_edge == NEVER) begin
      reset_high_edge = edge_number;
    end
    if (!reset_active || !armed) return;

    in_span = edge_number >= reset_low_edge + 3 && edge_number <= reset_high_edge + 16;
    in_axi_span = edge_number >= reset_low_edge + 3 && edge_number <= reset_high_edge + 17;
    if (in_span) begin
      if (s_axis_fiber_tready) check(1'b0, $sformatf("s_axis_fiber_tready high at edge R0 + %0d of a reset",
                                                     edge_number - reset_low_edge));
      if (m_axis_result_tvalid) check(1'b0, $sformatf("m_axis_result_tvalid high at edge R0 + %0d of a reset",
                                                      edge_number - reset_low_edge));
    end
    if (in_axi_span) begin
      if (s_axil_awready) check(1'b0, $sformatf("s_axil_awready high at edge R0 + %0d of a reset",
                                                edge_number - reset_low_edge));
      if (s_axil_wready) check(1'b0, $sformatf("s_axil_wready high at edge R0 + %0d of a reset",
                                               edge_number - reset_low_edge));
      if (s_axil_arready) check(1'b0, $sformatf("s_axil_arready high at edge R0 + %0d of a reset",
                                                edge_number - reset_low_edge));
    end

    // beats that leave at R0 + 2 or earlier still belong to the packet that the reset cuts
    if (!reset_flushed && edge_number >= reset_low_edge + 3) begin
      reset_flushed = 1'b1;
      for (int t = 0; t < 8; t++) begin
        if (received_beats[t] != 0) packets_cut = packets_cut + 1;
        received_beats[t] = 0;
        expected[t].delete();
        packets_due[t] = packets_received[t];
        beat0_seen[t] = 0;
        loads_opened[t] = 0;
      end
      result_pending = 1'b0;
    end

    if (reset_high_edge != NEVER && edge_number > reset_high_edge + 16) begin
      if (s_axis_fiber_tready) begin
        reset_active = 1'b0;
        reset_ready_edge = edge_number;
        check(1'b1, "");
      end else if (edge_number == reset_high_edge + 20) begin
        check(1'b0, "s_axis_fiber_tready still low at R1 + 20");
      end
    end
  endfunction

  // framing as the distributor sees it, to know when each packet is due
  function automatic int track_beat(int edge_number, int tile, int operand, bit first, bit last, output bit may_wait);
    int kind;
    kind = BEAT_LOAD;
    may_wait = 1'b0;
    if (first) begin
      if (load_open[tile]) begin
        kind = BEAT_CUT;
        packets_due[tile] = packets_due[tile] + 1;
      end else begin
        kind = BEAT_FIRST;
      end
      may_wait = loads_opened[tile] - beat0_seen[tile] >= 2;
      load_open[tile] = 1'b1;
      load_rows[tile] = dims_rows;
      load_cols[tile] = dims_cols;
      fibers_done[tile][0] = 0;
      fibers_done[tile][1] = 0;
      load_index[tile] = loads_opened[tile];
      load_first_edge[tile] = edge_number;
      loads_opened[tile] = loads_opened[tile] + 1;
    end else if (!load_open[tile]) begin
      kind = BEAT_DROP;
    end else if (fibers_done[tile][operand] >= (operand == 0 ? load_rows[tile] : load_cols[tile])) begin
      kind = BEAT_DROP;
    end
    if (kind == BEAT_DROP) begin
      return kind;
    end

    if (load_index[tile] <= 1) begin
      if (phase_first_edge < 0) begin
        phase_first_edge = edge_number;
        phase_first_count = beats_accepted;
      end
      phase_last_edge = edge_number;
      phase_last_count = beats_accepted;
    end
    if (last) fibers_done[tile][operand] = fibers_done[tile][operand] + 1;
    if (fibers_done[tile][0] == load_rows[tile] && fibers_done[tile][1] == load_cols[tile]) begin
      load_open[tile] = 1'b0;
      load_end_edge[tile] = edge_number;
      packets_due[tile] = packets_due[tile] + 1;
      if (load_index[tile] == 1) begin
        phase_tiles_done = phase_tiles_done + 1;
        if (phase_tiles_done == 8) phase_done = 1'b1;
      end
    end
    return kind;
  endfunction

  // s_axis_fiber_tready is a register: high exactly when the input register is empty at the next edge or its beat
  // leaves there, and a memory (one operand of one tile) takes a beat at most every second cycle
  function automatic void monitor_stream(int edge_number);
    bit handshake;
    bit may_wait;
    int kind;
    int memory;
    int earliest;
    if (!armed) return;
    handshake = s_axis_fiber_tvalid && s_axis_fiber_tready;

    if (!model_on && !reset_active && s_axis_fiber_tready) begin
      model_on = 1'b1;
      register_full = 1'b0;
    end
    if (model_on) begin
      if (register_full) begin
        if (edge_number < depart_low) begin
          if (s_axis_fiber_tready) begin
            check(1'b0, $sformatf("s_axis_fiber_tready high %0d cycles before the beat to tile %0d operand %0d can leave",
                                  depart_low - edge_number, register_memory / 2, register_memory % 2));
            model_on = 1'b0;
          end
        end else if (s_axis_fiber_tready) begin
          register_full = 1'b0;
          last_departure[register_memory] = edge_number;
          if (register_drop) cadence_unknown[register_memory] = 1'b1;
        end else if (edge_number >= depart_high) begin
          check(1'b0, $sformatf("s_axis_fiber_tready low although the beat to tile %0d operand %0d should have left",
                                register_memory / 2, register_memory % 2));
          model_on = 1'b0;
        end
      end else if (!s_axis_fiber_tready) begin
        check(1'b0, "s_axis_fiber_tready low with the input register empty");
        model_on = 1'b0;
      end
      if (!model_on) begin
        for (int m = 0; m < 16; m++) cadence_unknown[m] = 1'b1;
      end
    end

    if (!handshake) return;
    beats_accepted = beats_accepted + 1;
    last_stream_edge = edge_number;
    if (reset_active && edge_number >= reset_low_edge) begin
      return;
    end
    memory = 2 * int'(s_axis_fiber_tdest) + int'(s_axis_fiber_tuser[0]);
    if (log_handshakes) begin
      handshake_edges.push_back(edge_number);
    end
    kind = track_beat(edge_number, int'(s_axis_fiber_tdest), int'(s_axis_fiber_tuser[0]), s_axis_fiber_tuser[1],
                      s_axis_fiber_tlast, may_wait);
    if (!model_on) return;

    earliest = last_departure[memory] + 2;
    if (earliest < edge_number + 1) earliest = edge_number + 1;
    register_full = 1'b1;
    register_memory = memory;
    register_drop = kind == BEAT_DROP;
    depart_low = earliest;
    depart_high = earliest;
    if (cadence_unknown[memory] || kind == BEAT_DROP) depart_low = edge_number + 1;
    // the closing transfer of a cut takes the cycle after the handshake, and may or may not overlap the memory's wait
    if (kind == BEAT_CUT) begin
      depart_low = edge_number + 2;
      if (!cadence_unknown[memory] && earliest > depart_low) depart_low = earliest;
      depart_high = earliest + 1;
    end
    cadence_unknown[memory] = 1'b0;
    if (may_wait) depart_high = NEVER;
  endfunction

  function automatic void monitor_result(int edge_number);
    int tid;
    int beat;
    logic [129:0] want;
    bit user;
    bit last;
    if (!armed) return;
    if (result_pending && !(reset_active && edge_number > reset_low_edge)) begin
      if (!m_axis_result_tvalid)
        check(1'b0, $sformatf("m_axis_result_tvalid fell before the handshake (tid %0d)", pending_beat[132:130]));
      else if ({m_axis_result_tid, m_axis_result_tuser, m_axis_result_tlast, m_axis_result_tdata} != pending_beat)
        check(1'b0, $sformatf("result beat of tid %0d changed while waiting for tready", pending_beat[132:130]));
    end
    result_pending = m_axis_result_tvalid && !m_axis_result_tready;
    pending_beat = {m_axis_result_tid, m_axis_result_tuser, m_axis_result_tlast, m_axis_result_tdata};
    if (!(m_axis_result_tvalid && m_axis_result_tready)) return;

    tid = int'(m_axis_result_tid);
    beat = received_beats[tid];
    user = m_axis_result_tuser[0];
    last = m_axis_result_tlast;
    last_result_edge = edge_number;
    if (user != (beat == 0) || last != (beat == 63))
      check(1'b0, $sformatf("tid %0d packet %0d beat %0d: tuser %0d tlast %0d", tid, beat0_seen[tid], beat, user, last));
    if (user) begin
      beat0_seen[tid] = beat0_seen[tid] + 1;
      beat0_edges[tid].push_back(edge_number);
    end
    if (expected[tid].size() == 0) begin
      check(1'b0, $sformatf("tid %0d beat %0d: unexpected result beat 0x%032h", tid, beat, m_axis_result_tdata));
    end else begin
      want = expected[tid].pop_front();
      check(want == {user, last, m_axis_result_tdata},
            $sformatf("tid %0d packet %0d beat %0d: expected tdata 0x%032h tuser %0d tlast %0d, got 0x%032h tuser %0d tlast %0d",
                      tid, packets_received[tid], beat, want[127:0], want[129], want[128], m_axis_result_tdata, user, last));
    end
    if (last || beat == 63) begin
      received_beats[tid] = 0;
      packets_received[tid] = packets_received[tid] + 1;
    end else begin
      received_beats[tid] = beat + 1;
    end
  endfunction

  // s_axil_aresetn: ready low from the cycle after it is sampled low until the second cycle after it is sampled high
  function automatic void monitor_axi(int edge_number);
    if (!armed) return;
    if (!s_axil_aresetn) begin
      if (!axi_reset_active) begin
        axi_reset_active = 1'b1;
        axi_reset_low_edge = edge_number;
        axi_reset_high_edge = NEVER;
      end
      clear_axi_transactions();
    end else if (axi_reset_active && axi_reset_high_edge == NEVER) begin
      axi_reset_high_edge = edge_number;
    end
    if (axi_reset_active) begin
      if (edge_number > axi_reset_low_edge && edge_number <= axi_reset_high_edge + 2) begin
        if (s_axil_awready || s_axil_wready || s_axil_arready)
          check(1'b0, $sformatf("AXI4-Lite ready high %0d cycles of s_axil_aclk after s_axil_aresetn was sampled low",
                                (edge_number - axi_reset_low_edge) / 2));
      end
      if (edge_number > axi_reset_low_edge && (s_axil_bvalid || s_axil_rvalid))
        check(1'b0, "response valid for a transaction dropped by s_axil_aresetn");
      if (edge_number > axi_reset_high_edge + 2) axi_reset_active = 1'b0;
      if (!s_axil_aresetn || edge_number <= axi_reset_high_edge + 2) return;
    end

    if (write_response_pending) begin
      if (!s_axil_bvalid || s_axil_bresp != pending_bresp)
        check(1'b0, "s_axil_bvalid or s_axil_bresp changed before the handshake");
    end
    if (read_response_pending) begin
      if (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != pending_read)
        check(1'b0, "s_axil_rvalid, s_axil_rresp or s_axil_rdata changed before the handshake");
    end
    if (s_axil_bvalid) begin
      if (writes_answered >= writes_addressed || writes_answered >= writes_with_data)
        check(1'b0, "s_axil_bvalid without a write in flight");
      if (s_axil_bresp != OKAY && s_axil_bresp != SLVERR) check(1'b0, $sformatf("s_axil_bresp %0d", s_axil_bresp));
    end
    if (s_axil_rvalid) begin
      if (reads_answered >= reads_addressed) check(1'b0, "s_axil_rvalid without a read in flight");
      if (s_axil_rresp != OKAY && s_axil_rresp != SLVERR) check(1'b0, $sformatf("s_axil_rresp %0d", s_axil_rresp));
    end
    write_response_pending = s_axil_bvalid && !s_axil_bready;
    read_response_pending = s_axil_rvalid && !s_axil_rready;
    pending_bresp = s_axil_bresp;
    pending_read = {s_axil_rresp, s_axil_rdata};
    if (s_axil_awvalid && s_axil_awready) begin
      writes_addressed = writes_addressed + 1;
      last_aw_edge = edge_number;
    end
    if (s_axil_wvalid && s_axil_wready) writes_with_data = writes_with_data + 1;
    if (s_axil_bvalid && s_axil_bready) writes_answered = writes_answered + 1;
    if (s_axil_arvalid && s_axil_arready) begin
      reads_addressed = reads_addressed + 1;
      last_ar_edge = edge_number;
    end
    if (s_axil_rvalid && s_axil_rready) reads_answered = reads_answered + 1;
  endfunction

  bit trace;

  function automatic void monitor_cycle();
    if (trace && armed)
      $display("edge %0d tready %0d tvalid %0d dest %0d user %0d last %0d | rvalid %0d rready %0d tid %0d | rst_n %0d",
               cycle + 1, s_axis_fiber_tready, s_axis_fiber_tvalid, s_axis_fiber_tdest, s_axis_fiber_tuser,
               s_axis_fiber_tlast, m_axis_result_tvalid, m_axis_result_tready, m_axis_result_tid, rst_n);
    monitor_reset(cycle + 1);
    monitor_stream(cycle + 1);
    monitor_result(cycle + 1);
    if (aclk_edge(cycle + 1)) monitor_axi(cycle + 1);
  endfunction

  // case files
  logic [303:0] stim_memory [0:STIM_DEPTH-1];
  logic [143:0] expect_memory [0:EXPECT_DEPTH-1];
  logic [47:0] count_memory [0:COUNT_DEPTH-1];
  logic [303:0] records [$];
  int count_records;
  int case_products;
  int case_loads;
  int case_packet_base [8];

  function automatic bit all_packets_in();
    for (int t = 0; t < 8; t++) if (packets_received[t] < packets_due[t]) return 1'b0;
    return 1'b1;
  endfunction

  // directed loads with exact integer results
  int fiber_coordinate [2][16][$];
  int kept_coordinate [2][16][$];
  int fiber_number [2][16];
  logic [15:0] fiber_value [2][16];
  logic [15:0] pair_value [2][16][$];
  logic [303:0] operand_stream [2][$];
  logic [303:0] load_beats [$];
  logic [303:0] tile_beats [8][$];
  logic [31:0] result_entry [16][16];
  int expected_products;

  // The test sequences live in a class because Verilator copies a module task into every place that calls it. Their
  // loops end on their condition and never by break: Verilator 5.046 hides from other processes a store that a class
  // method makes before a loop that a break can leave.
  class Bench;

    task automatic send_beat(input logic [303:0] record);
      int waited;
      next_tdest = record[293:291];
      next_tuser = record[290:289];
      next_tlast = record[288];
      next_tkeep = record[287:256];
      next_tdata = record[255:0];
      next_tvalid = 1'b1;
      waited = 0;
      do begin
        @(posedge drive_clk);
        waited = waited + 1;
        if (waited == stall_limit) check(1'b0, $sformatf("beat to tile %0d not accepted after %0d cycles",
                                                         record[293:291], waited));
      end while (!(s_axis_fiber_tvalid && s_axis_fiber_tready));
      next_tvalid = 1'b0;
      idle_stream_payload();
    endtask

    // payload is random while valid is low, so that a design using it unqualified fails
    task automatic idle_stream_payload();
      for (int w = 0; w < 8; w++) next_tdata[32*w +: 32] = $urandom();
      next_tkeep = $urandom();
      next_tlast = 1'($urandom());
      next_tdest = 3'($urandom());
      next_tuser = 2'($urandom());
    endtask

    // a drive point before a rising edge of s_axil_aclk; values set there reach the port at the next one
    task automatic axi_point();
      do @(posedge drive_clk); while (cycle % 2 != 0);
    endtask

    // returns at the drive point before the edge of the last request handshake
    task automatic axi_write_request(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                     input int address_delay = 0, input int data_delay = 0);
      bit address_done;
      bit data_done;
      bit address_handshake;
      bit data_handshake;
      int waited;
      while (write_channel_busy) @(posedge drive_clk);
      write_channel_busy = 1'b1;
      write_aborted = 1'b0;
      address_done = 1'b0;
      data_done = 1'b0;
      waited = 0;
      axi_point();
      while (!(address_done && data_done)) begin
        if (!address_done && waited >= address_delay) begin
          next_awaddr = address;
          next_awvalid = 1'b1;
        end
        if (!data_done && waited >= data_delay && !hold_write_data) begin
          next_wdata = data;
          next_wstrb = strobe;
          next_wvalid = 1'b1;
        end
        axi_point();
        address_handshake = s_axil_awvalid && s_axil_awready;
        data_handshake = s_axil_wvalid && s_axil_wready;
        if (!s_axil_aresetn) write_aborted = 1'b1;
        if (address_handshake || write_aborted) begin
          address_done = 1'b1;
          next_awvalid = 1'b0;
          next_awaddr = 12'($urandom());
        end
        if (data_handshake || write_aborted) begin
          data_done = 1'b1;
          next_wvalid = 1'b0;
          next_wdata = $urandom();
          next_wstrb = 4'($urandom());
        end
        waited = waited + 1;
        if (waited == axi_response_limit * 4)
          check(1'b0, $sformatf("write to %s not accepted after %0d cycles of s_axil_aclk", register_name(address), waited));
      end
    endtask

    task automatic axi_write_response(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                      output logic [1:0] response);
      int waited;
      int seen;
      bit handshake;
      waited = 0;
      seen = 0;
      response = 2'b11;
      handshake = 1'b0;
      while (!(handshake || write_aborted)) begin
        next_bready = seen >= write_ready_delay;
        axi_point();
        handshake = s_axil_bvalid && s_axil_bready;
        response = s_axil_bresp;
        if (!s_axil_aresetn) write_aborted = 1'b1;
        if (s_axil_bvalid) seen = seen + 1;
        waited = waited + 1;
        if (waited == axi_response_limit)
          check(1'b0, $sformatf("no write response from %s after %0d cycles of s_axil_aclk", register_name(address), waited));
      end
      next_bready = 1'b0;
      if (write_aborted) response = 2'b11;
      else if (response == OKAY) note_write(address, data, strobe);
      write_channel_busy = 1'b0;
    endtask

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response, input int address_delay = 0, input int data_delay = 0);
      axi_write_request(address, data, strobe, address_delay, data_delay);
      axi_write_response(address, data, strobe, response);
    endtask

    task automatic axi_read_request(input logic [11:0] address);
      bit handshake;
      int waited;
      while (read_channel_busy) @(posedge drive_clk);
      read_channel_busy = 1'b1;
      read_aborted = 1'b0;
      waited = 0;
      handshake = 1'b0;
      axi_point();
      while (!(handshake || read_aborted)) begin
        next_araddr = address;
        next_arvalid = 1'b1;
        axi_point();
        handshake = s_axil_arvalid && s_axil_arready;
        if (!s_axil_aresetn) read_aborted = 1'b1;
        waited = waited + 1;
        if (waited == axi_response_limit * 4)
          check(1'b0, $sformatf("read of %s not accepted after %0d cycles of s_axil_aclk", register_name(address), waited));
      end
      next_arvalid = 1'b0;
      next_araddr = 12'($urandom());
    endtask

    task automatic axi_read_response(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
      int waited;
      int seen;
      bit handshake;
      waited = 0;
      seen = 0;
      response = 2'b11;
      data = 32'h0;
      handshake = 1'b0;
      while (!(handshake || read_aborted)) begin
        next_rready = seen >= read_ready_delay;
        axi_point();
        handshake = s_axil_rvalid && s_axil_rready;
        response = s_axil_rresp;
        data = s_axil_rdata;
        if (!s_axil_aresetn) read_aborted = 1'b1;
        if (s_axil_rvalid) seen = seen + 1;
        waited = waited + 1;
        if (waited == axi_response_limit)
          check(1'b0, $sformatf("no read response from %s after %0d cycles of s_axil_aclk", register_name(address), waited));
      end
      next_rready = 1'b0;
      if (read_aborted) response = 2'b11;
      read_channel_busy = 1'b0;
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
      axi_read_request(address);
      axi_read_response(address, data, response);
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
      logic [1:0] response;
      axi_read(address, data, response);
      check(response == OKAY, $sformatf("read of %s answered %0d, expected OKAY", register_name(address), response));
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string context_text = "");
      logic [31:0] data;
      read_register(address, data);
      check(data == value, $sformatf("%s%s reads 0x%08h, expected 0x%08h", context_text, register_name(address), data,
                                     value));
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                                  input logic [1:0] expected_response = OKAY);
      logic [1:0] response;
      axi_write(address, data, strobe, response);
      check(response == expected_response, $sformatf("write of 0x%08h (strobe %b) to %s answered %0d, expected %0d", data,
                                                     strobe, register_name(address), response, expected_response));
    endtask

    task automatic clear_registers();
      write_register(LOADS_ADDRESS, 0);
      write_register(PACKETS_ADDRESS, 0);
      write_register(PRODUCTS_ADDRESS, 0);
      write_register(BUSY_CYCLES_ADDRESS, 0);
      write_register(DROPPED_BEATS_ADDRESS, 0);
      write_register(ERROR_ADDRESS, 32'h3F);
      write_register(RESULT_ERROR_ADDRESS, 32'hFF);
    endtask

    task automatic load_case(input string name);
      int total;
      logic [143:0] beat;
      stim_memory[0] = '0;
      expect_memory[0] = '0;
      count_memory[0] = '0;
      $readmemh({case_directory, "/", name, ".stim"}, stim_memory);
      $readmemh({case_directory, "/", name, ".expect"}, expect_memory);
      $readmemh({case_directory, "/", name, ".counts"}, count_memory);
      total = int'(stim_memory[0][31:0]);
      check(total > 0 && total < STIM_DEPTH, $sformatf("case %s has %0d stimulus records", name, total));
      for (int i = 1; i <= total && i < STIM_DEPTH; i++) records.push_back(stim_memory[i]);
      total = int'(expect_memory[0][31:0]);
      check(total < EXPECT_DEPTH, $sformatf("case %s has %0d expected beats", name, total));
      for (int t = 0; t < 8; t++)
        check(expected[t].size() == 0, $sformatf("tid %0d still expects %0d beats when case %s starts", t,
                                                 expected[t].size(), name));
      for (int i = 1; i <= total && i < EXPECT_DEPTH; i++) begin
        beat = expect_memory[i];
        expected[beat[142:140]].push_back({beat[137], beat[136], beat[127:0]});
      end
      count_records = int'(count_memory[0][31:0]);
      check(count_records > 0 && count_records < COUNT_DEPTH, $sformatf("case %s has %0d register counts", name,
                                                                        count_records));
      case_products = -1;
      case_loads = 0;
      for (int t = 0; t < 8; t++) case_packet_base[t] = packets_received[t];
      for (int i = 1; i <= count_records && i < COUNT_DEPTH; i++) begin
        if (count_memory[i][43:32] == PRODUCTS_ADDRESS) case_products = int'(count_memory[i][31:0]);
        if (count_memory[i][43:32] == LOADS_ADDRESS) case_loads = int'(count_memory[i][31:0]);
      end
    endtask

    // byte t of a barrier record is the number of tile t's packets of the case expected by then
    task automatic wait_barrier(input logic [63:0] counts);
      int waited;
      bit done;
      waited = 0;
      done = 1'b0;
      while (!done && waited <= 50_000) begin
        done = 1'b1;
        for (int t = 0; t < 8; t++)
          if (packets_received[t] - case_packet_base[t] < int'(counts[8*t +: 8])) done = 1'b0;
        if (!done) begin
          @(posedge drive_clk);
          waited = waited + 1;
        end
      end
      for (int t = 0; t < 8; t++)
        if (packets_received[t] - case_packet_base[t] < int'(counts[8*t +: 8]))
          check(1'b0, $sformatf("barrier: tid %0d has %0d of %0d packets", t, packets_received[t] - case_packet_base[t],
                                counts[8*t +: 8]));
      check(1'b1, "");
    endtask

    task automatic wait_free_set(input int tile);
      while (loads_opened[tile] - beat0_seen[tile] >= 2) @(posedge drive_clk);
    endtask

    task automatic play_records();
      logic [303:0] record;
      logic [1:0] response;
      while (records.size() > 0) begin
        record = records.pop_front();
        repeat (int'(record[303:296])) @(posedge drive_clk);
        case (record[295:294])
          2'd0: begin
            if (random_gaps && $urandom_range(7, 0) == 0) repeat ($urandom_range(2, 1)) @(posedge drive_clk);
            if (producer_rule && record[290]) wait_free_set(int'(record[293:291]));
            send_beat(record);
          end
          2'd1: begin
            axi_write(record[43:32], record[31:0], 4'hF, response);
            check(response == expected_write_response(record[43:32], record[31:0]),
                  $sformatf("case write of 0x%08h to %s answered %0d", record[31:0], register_name(record[43:32]),
                            response));
          end
          2'd2: wait_barrier(record[63:0]);
          default: check(1'b0, $sformatf("record kind %0d is not defined", record[295:294]));
        endcase
      end
    endtask

    task automatic wait_results(input int limit = 50_000);
      int waited;
      bit done;
      waited = 0;
      done = 1'b0;
      while (!done && waited <= limit) begin
        done = all_packets_in();
        for (int t = 0; t < 8; t++) if (expected[t].size() != 0) done = 1'b0;
        if (!done) begin
          @(posedge drive_clk);
          waited = waited + 1;
        end
      end
      for (int t = 0; t < 8; t++)
        if (expected[t].size() != 0 || packets_received[t] < packets_due[t])
          check(1'b0, $sformatf("tid %0d: %0d expected beats missing, %0d of %0d packets received", t,
                                expected[t].size(), packets_received[t], packets_due[t]));
      check(1'b1, "");
    endtask

    task automatic check_counts(input string name);
      logic [31:0] data;
      logic [11:0] address;
      repeat (64) @(posedge drive_clk);
      for (int i = 1; i <= count_records && i < COUNT_DEPTH; i++) begin
        address = count_memory[i][43:32];
        read_register(address, data);
        check(data == count_memory[i][31:0], $sformatf("case %s: %s reads 0x%08h, expected 0x%08h", name,
                                                       register_name(address), data, count_memory[i][31:0]));
      end
    endtask

    task automatic run_case(input string name, input bit clear_first = 1'b1);
      $display("case %s", name);
      if (clear_first) clear_registers();
      load_case(name);
      play_records();
      wait_results();
      check_counts(name);
    endtask

    function automatic void set_fiber(int operand, int fiber, int length, int start, int max_gap, int number);
      int coordinate;
      fiber_coordinate[operand][fiber].delete();
      coordinate = start;
      for (int k = 0; k < length; k++) begin
        fiber_coordinate[operand][fiber].push_back(coordinate);
        coordinate = coordinate + 1 + $urandom_range(max_gap, 0);
      end
      kept_coordinate[operand][fiber] = fiber_coordinate[operand][fiber];
      fiber_number[operand][fiber] = number;
      fiber_value[operand][fiber] = integer_bf16(number);
      pair_value[operand][fiber].delete();
    endfunction

    function automatic void random_fibers(int rows, int cols, int max_length, int max_gap);
      for (int i = 0; i < 16; i++) begin
        set_fiber(0, i, i < rows ? $urandom_range(max_length, 0) : 0, $urandom_range(6, 0), max_gap,
                  $urandom_range(4, 1));
        set_fiber(1, i, i < cols ? $urandom_range(max_length, 0) : 0, $urandom_range(6, 0), max_gap,
                  $urandom_range(4, 1));
      end
    endfunction

    function automatic void truncate_fiber(int operand, int fiber, int kept);
      while (kept_coordinate[operand][fiber].size() > kept) void'(kept_coordinate[operand][fiber].pop_back());
    endfunction

    function automatic void set_coordinates(int operand, int fiber, int number, int coordinates [$]);
      fiber_coordinate[operand][fiber] = coordinates;
      kept_coordinate[operand][fiber] = coordinates;
      fiber_number[operand][fiber] = number;
      fiber_value[operand][fiber] = integer_bf16(number);
    endfunction

    // position of a fiber's first beat in its operand stream
    function automatic int fiber_beat(int operand, int fiber);
      int position;
      position = 0;
      for (int f = 0; f < fiber; f++)
        position = position + (fiber_coordinate[operand][f].size() == 0 ? 1 : (fiber_coordinate[operand][f].size() + 7) / 8);
      return position;
    endfunction

    function automatic logic [255:0] junk_data();
      logic [255:0] data;
      for (int w = 0; w < 8; w++) data[32*w +: 32] = $urandom();
      return data;
    endfunction

    function automatic void append_fiber(int tile, int operand, int fiber);
      int length;
      int beats;
      int pair;
      logic [255:0] data;
      logic [31:0] keep;
      length = fiber_coordinate[operand][fiber].size();
      beats = length == 0 ? 1 : (length + 7) / 8;
      for (int b = 0; b < beats; b++) begin
        data = junk_data();
        keep = 32'h0;
        for (int k = 0; k < 8; k++) begin
          pair = 8 * b + k;
          if (pair < length) begin
            data[32*k +: 32] = {16'(fiber_coordinate[operand][fiber][pair]), fiber_value[operand][fiber]};
            if (pair < pair_value[operand][fiber].size()) data[32*k +: 16] = pair_value[operand][fiber][pair];
            keep[4*k +: 4] = 4'hF;
          end
        end
        operand_stream[operand].push_back(beat_record(tile, operand, 1'b0, b == beats - 1, keep, data));
      end
    endfunction

    function automatic void build_streams(int tile, int rows, int cols);
      operand_stream[0].delete();
      operand_stream[1].delete();
      for (int i = 0; i < rows; i++) append_fiber(tile, 0, i);
      for (int j = 0; j < cols; j++) append_fiber(tile, 1, j);
    endfunction

    // order 0 alternates A and B beats, 1 sends A first, 2 sends B first
    function automatic void merge_streams(int order);
      load_beats.delete();
      if (order == 1) begin
        foreach (operand_stream[0][k]) load_beats.push_back(operand_stream[0][k]);
        foreach (operand_stream[1][k]) load_beats.push_back(operand_stream[1][k]);
      end else if (order == 2) begin
        foreach (operand_stream[1][k]) load_beats.push_back(operand_stream[1][k]);
        foreach (operand_stream[0][k]) load_beats.push_back(operand_stream[0][k]);
      end else begin
        for (int k = 0; k < operand_stream[0].size() || k < operand_stream[1].size(); k++) begin
          if (k < operand_stream[0].size()) load_beats.push_back(operand_stream[0][k]);
          if (k < operand_stream[1].size()) load_beats.push_back(operand_stream[1][k]);
        end
      end
      if (load_beats.size() > 0) load_beats[0][290] = 1'b1;
    endfunction

    function automatic int intersection(int fiber_a, int fiber_b);
      int i;
      int j;
      int match_count;
      i = 0;
      j = 0;
      match_count = 0;
      while (i < kept_coordinate[0][fiber_a].size() && j < kept_coordinate[1][fiber_b].size()) begin
        if (kept_coordinate[0][fiber_a][i] == kept_coordinate[1][fiber_b][j]) begin
          match_count = match_count + 1;
          i = i + 1;
          j = j + 1;
        end else if (kept_coordinate[0][fiber_a][i] < kept_coordinate[1][fiber_b][j]) begin
          i = i + 1;
        end else begin
          j = j + 1;
        end
      end
      return match_count;
    endfunction

    function automatic void integer_entries(int rows, int cols);
      int match_count;
      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < 16; j++) begin
          result_entry[i][j] = 32'h0;
          if (i < rows && j < cols) begin
            match_count = intersection(i, j);
            expected_products = expected_products + match_count;
            result_entry[i][j] = integer_fp32(match_count * fiber_number[0][i] * fiber_number[1][j]);
          end
        end
      end
    endfunction

    function automatic void push_packet(int tile);
      logic [127:0] data;
      for (int beat = 0; beat < 64; beat++) begin
        for (int m = 0; m < 4; m++) data[32*m +: 32] = result_entry[beat / 4][4 * (beat % 4) + m];
        expected[tile].push_back({beat == 0, beat == 63, data});
      end
    endfunction

    function automatic void finish_load(int tile, int rows, int cols, int order);
      merge_streams(order);
      integer_entries(rows, cols);
      push_packet(tile);
    endfunction

    // builds the load into load_beats and expects its packet
    function automatic void prepare_load(int tile, int rows, int cols, int order);
      build_streams(tile, rows, cols);
      finish_load(tile, rows, cols, order);
    endfunction

    task automatic play_beats();
      foreach (load_beats[k]) records.push_back(load_beats[k]);
      play_records();
    endtask

    task automatic send_load(input int tile, input int rows, input int cols, input int order = 0);
      prepare_load(tile, rows, cols, order);
      play_beats();
    endtask

    // round-robin merge of the loads in tile_beats, one beat of each tile in turn
    function automatic void interleave_tiles();
      bit more;
      load_beats.delete();
      more = 1'b1;
      while (more) begin
        more = 1'b0;
        for (int t = 0; t < 8; t++) begin
          if (tile_beats[t].size() > 0) begin
            load_beats.push_back(tile_beats[t].pop_front());
            more = 1'b1;
          end
        end
      end
    endfunction

    task automatic run_tile_loads();
      interleave_tiles();
      play_beats();
      wait_results();
    endtask

    // a full load of random fibers on every tile
    function automatic void random_tile_loads(int max_length);
      for (int t = 0; t < 8; t++) begin
        random_fibers(16, 16, max_length, 2);
        prepare_load(t, 16, 16, 0);
        tile_beats[t] = load_beats;
      end
      interleave_tiles();
    endfunction

    task automatic set_dims(input int rows, input int cols);
      if (dims_rows != rows) write_register(TILE_ROWS_ADDRESS, rows);
      if (dims_cols != cols) write_register(TILE_COLS_ADDRESS, cols);
    endtask

    task automatic wait_cycles(input int count);
      repeat (count) @(posedge drive_clk);
    endtask

    // rst_n low for length edges; phase 0 puts R0 on a rising edge of s_axil_aclk, phase 1 between two. A value
    // set at the drive point of cycle n reaches the design at edge n + 2.
    task automatic pulse_reset(input int length, input int phase);
      if ((cycle % 2 == 1) != (phase == 0)) @(posedge drive_clk);
      next_rst_n = 1'b0;
      repeat (length) @(posedge drive_clk);
      next_rst_n = 1'b1;
    endtask

    task automatic wait_reset_span();
      while (!(reset_active && cycle >= reset_low_edge + 3)) @(posedge drive_clk);
    endtask

    task automatic wait_reset_done();
      int waited;
      waited = 0;
      while ((reset_active || rst_n == 1'b0) && waited < 10_000) begin
        @(posedge drive_clk);
        waited = waited + 1;
      end
      check(waited < 10_000, "the engine left reset");
    endtask

    task automatic main_reset(input int length);
      @(posedge drive_clk);
      next_rst_n = 1'b0;
      wait_cycles(length);
      next_rst_n = 1'b1;
      wait_reset_done();
    endtask

    // Long sparse A fibers against denser B fibers that start further on, so that every tile skips segments and
    // runs past segment 16 of both operands, within the 64 segments of each.
    task automatic test_basic();
      run_case("basic");
      set_dims(2, 2);
      for (int t = 0; t < 8; t++) begin
        for (int i = 0; i < 2; i++) begin
          set_fiber(0, i, $urandom_range(512, 400), $urandom_range(20, 0), 40, $urandom_range(4, 1));
          set_fiber(1, i, $urandom_range(450, 300), $urandom_range(6000, 2000), 6, $urandom_range(4, 1));
        end
        prepare_load(t, 2, 2, t % 3);
        tile_beats[t] = load_beats;
      end
      run_tile_loads();
      expect_register(ERROR_ADDRESS, 0, "long fibers: ");

      // leading empty fibers, a first pair of one word per fiber, and B fibers that change from one load to the next
      set_dims(4, 4);
      for (int round = 0; round < 2; round++) begin
        for (int t = 0; t < 8; t++) begin
          random_fibers(4, 4, 12, 1);
          set_fiber(round, 0, 0, 0, 0, 1);
          set_fiber(round, 1, $urandom_range(4, 1), $urandom_range(3, 0), 1, 2);
          if (round == 0) set_fiber(1, 0, $urandom_range(4, 1), $urandom_range(3, 0), 1, 3);
          else set_fiber(0, 0, 16, 0, 0, 3);
          set_fiber(1, 2, round == 0 ? 0 : $urandom_range(12, 4), 0, 1, 1);
          set_fiber(1, 3, $urandom_range(12, 4), 1, 2, 4);
          if (round == 0) set_fiber(1, 1, 0, 0, 0, 1);
          prepare_load(t, 4, 4, t % 3);
          tile_beats[t] = load_beats;
        end
        run_tile_loads();
      end
      test_rates();
    endtask

    // cycles from the beat that completes a load to beat 0 of its packet
    function automatic int load_cycles(int tile, int packet);
      if (beat0_edges[tile].size() <= packet) return NEVER;
      return beat0_edges[tile][packet] - load_end_edge[tile];
    endfunction

    // Loads on tiles first_tile to first_tile + 3 at once, whose long fibers lie below the other operand's first
    // coordinate except for their last segment. A tile skips one segment a cycle, so each pair may take its skipped
    // segments, its last segment at W pairs a cycle and an allowance for fence reads and the refill of the window.
    task automatic skip_round(input int first_tile, input int long_operand, input int base_cycles);
      int packet [8];
      int cycles;
      int longest;
      int allowed;
      int start;
      int short_operand;
      short_operand = 1 - long_operand;
      if (long_operand == 0) set_dims(2, 1);
      else set_dims(1, 2);
      for (int t = first_tile; t < first_tile + 4; t++) begin
        start = $urandom_range(8, 2);
        for (int f = 0; f < 2; f++) set_fiber(long_operand, f, 240, f, 0, f + 1);
        set_fiber(short_operand, 0, 16, 224 + start, 1, 3);
        set_fiber(short_operand, 1, 0, 0, 0, 1);
        prepare_load(t, dims_rows, dims_cols, 0);
        tile_beats[t] = load_beats;
        packet[t] = beat0_edges[t].size();
      end
      run_tile_loads();

      // each long fiber holds 15 segments, 14 of them skipped and the last stepped through
      allowed = base_cycles + 2 * (14 + (16 + intersection_width - 1) / intersection_width + SKIP_ALLOWANCE);
      longest = 0;
      for (int t = first_tile; t < first_tile + 4; t++) begin
        cycles = load_cycles(t, packet[t]);
        if (cycles > longest) longest = cycles;
        check(cycles <= allowed, $sformatf("tile %0d skipping %s fibers: packet after %0d cycles, allowed %0d", t,
                                           long_operand == 0 ? "A" : "B", cycles, allowed));
      end
      $display("rates: tiles %0d to %0d skipping %s fibers: packets after at most %0d cycles, allowed %0d", first_tile,
               first_tile + 3, long_operand == 0 ? "A" : "B", longest, allowed);
    endtask

    // One pair per tile on tiles first_tile to first_tile + 3 at once, a long fiber of the given segments against a
    // short fiber in its last segment, and the latency of each tile's packet
    task automatic skip_run(input int first_tile, input int long_operand, input int segments, ref int cycles [8]);
      int packet [8];
      set_dims(1, 1);
      for (int t = first_tile; t < first_tile + 4; t++) begin
        set_fiber(long_operand, 0, 16 * segments, 0, 0, 1);
        set_fiber(1 - long_operand, 0, 16, 16 * segments - 10, 1, 2);
        prepare_load(t, 1, 1, 0);
        tile_beats[t] = load_beats;
        packet[t] = beat0_edges[t].size();
      end
      run_tile_loads();
      for (int t = first_tile; t < first_tile + 4; t++) cycles[t] = load_cycles(t, packet[t]);
    endtask

    // Dense fibers over 52 and 12 segments against clusters of the other operand, so that the window runs on after
    // skips in every quarter of the fiber memory
    function automatic void cluster_fibers(int long_operand);
      int coordinates [$];
      int position;
      for (int f = 0; f < 2; f++) begin
        set_fiber(long_operand, f, f == 0 ? 832 : 192, f, $urandom_range(1, 0), f + 1);
        coordinates.delete();
        position = $urandom_range(40, 0);
        while (position < 1600) begin
          for (int k = 0; k < 4; k++) coordinates.push_back(position + 2 * k);
          position = position + 8 + $urandom_range(180, 20);
        end
        set_coordinates(1 - long_operand, f, f + 2, coordinates);
      end
    endfunction

    task automatic test_rates();
      int base_cycles;
      int packet;
      int packet_of [8];
      int long_run [8];
      int short_run [8];
      int cycles;
      int allowed;
      logic [31:0] config_value;
      read_register(CONFIG_ADDRESS, config_value);
      intersection_width = int'(config_value[11:8]);

      // a single pair of single coordinates gives the latency from the end of a load to beat 0 of its packet
      set_dims(1, 1);
      set_fiber(0, 0, 1, 5, 0, 1);
      set_fiber(1, 0, 1, 5, 0, 1);
      packet = beat0_edges[0].size();
      send_load(0, 1, 1, 0);
      wait_results();
      base_cycles = load_cycles(0, packet);
      $display("rates: a one-pair load leaves after %0d cycles", base_cycles);

      // skip rate, with each operand skipping in each fiber set of every tile
      for (int round = 0; round < 4; round++) begin
        skip_round(0, round == 1 || round == 2, base_cycles);
        skip_round(4, round == 1 || round == 2, base_cycles);
      end

      // a run of 59 skips may take one cycle for each of its 48 segments beyond a run of 11, and two more
      for (int first_tile = 0; first_tile < 8; first_tile += 4) begin
        for (int long_operand = 0; long_operand < 2; long_operand++) begin
          skip_run(first_tile, long_operand, 60, long_run);
          skip_run(first_tile, long_operand, 12, short_run);
          for (int t = first_tile; t < first_tile + 4; t++)
            check(long_run[t] - short_run[t] <= 48 + 2,
                  $sformatf("tile %0d: %s runs of 59 and 11 skips take %0d and %0d cycles", t,
                            long_operand == 0 ? "A" : "B", long_run[t], short_run[t]));
          $display("rates: tile %0d %s runs of 59 and 11 skips take %0d and %0d cycles", first_tile,
                   long_operand == 0 ? "A" : "B", long_run[first_tile], short_run[first_tile]);
        end
      end

      // Pair rate: two loads of one row and 16 columns of 48 matching pairs, back to back on two tiles at a time. The
      // second load waits for the first to finish computing, so its packet follows the first one by its own compute
      // time, which may take W matches a cycle and six cycles between pairs, or by the 256 words of a pull.
      set_dims(1, 16);
      allowed = 16 * ((48 + intersection_width - 1) / intersection_width + 6);
      if (allowed < 256 + 16) allowed = 256 + 16;
      for (int t = 0; t < 4; t++) begin
        for (int u = t; u < 8; u += 4) begin
          packet_of[u] = beat0_edges[u].size();
          tile_beats[u].delete();
          for (int k = 0; k < 2; k++) begin
            for (int j = 0; j < 16; j++) set_fiber(1, j, 48, 0, 0, k + 1);
            set_fiber(0, 0, 64, 0, 0, 2);
            prepare_load(u, 1, 16, 1);
            foreach (load_beats[m]) tile_beats[u].push_back(load_beats[m]);
          end
        end
        run_tile_loads();
        for (int u = t; u < 8; u += 4) begin
          cycles = NEVER;
          if (beat0_edges[u].size() > packet_of[u] + 1)
            cycles = beat0_edges[u][packet_of[u] + 1] - beat0_edges[u][packet_of[u]];
          check(cycles <= allowed, $sformatf("tile %0d: second one-row packet %0d cycles after the first, allowed %0d", u,
                                             cycles, allowed));
          if (u == 0) $display("rates: second one-row packet %0d cycles after the first, allowed %0d", cycles, allowed);
        end
      end

      // matches right after runs of skips, across the whole fiber memory
      set_dims(2, 2);
      for (int long_operand = 0; long_operand < 2; long_operand++) begin
        for (int t = 0; t < 8; t++) begin
          cluster_fibers(long_operand);
          prepare_load(t, 2, 2, 2 - long_operand);
          tile_beats[t] = load_beats;
        end
        run_tile_loads();
      end
      expect_register(ERROR_ADDRESS, 0, "skips: ");
    endtask

    task automatic test_arith();
      logic [15:0] a_values [16];
      logic [15:0] b_values [16];
      logic [31:0] config_value;
      logic [15:0] last_value [4];
      int width;
      run_case("arith");

      // one match per pair, so every entry is one product under the rules of Products
      a_values = '{16'h3F80, 16'hBF80, 16'h0000, 16'h8000, 16'h7F80, 16'hFF80, 16'h7FC0, 16'h0001,
                   16'h7F00, 16'h1C80, 16'h4080, 16'h3FC0, 16'h7F7F, 16'h0080, 16'hC0A0, 16'h3F81};
      b_values = '{16'h4080, 16'h1C80, 16'h3F80, 16'h8000, 16'h7F80, 16'h0000, 16'hFFC1, 16'h8001,
                   16'h7F7F, 16'h0080, 16'h3F00, 16'hC000, 16'h3FFF, 16'h4300, 16'h2000, 16'h5F00};
      main_reset(4);
      for (int tile = 0; tile < 8; tile += 7) begin
        for (int i = 0; i < 16; i++) begin
          set_fiber(0, i, 1, 40 + tile, 0, 1);
          set_fiber(1, i, 1, 40 + tile, 0, 1);
          fiber_value[0][i] = a_values[(i + tile) % 16];
          fiber_value[1][i] = b_values[i];
        end
        build_streams(tile, 16, 16);
        merge_streams(0);
        for (int i = 0; i < 16; i++)
          for (int j = 0; j < 16; j++) result_entry[i][j] = single_match_result(fiber_value[0][i], fiber_value[1][j]);
        push_packet(tile);
        play_beats();
      end
      wait_results();
      expect_register(PRODUCTS_ADDRESS, 512, "single-match loads: ");
      expect_register(ERROR_ADDRESS, 0, "single-match loads: ");

      // Groups 1 to 3 hold zeros and group 4 goes into the first partial sum again. Row 0 sums 0x7F7F0000, 0x7B7F0000
      // and 0x777F0000 exactly to the largest FP32 value and adds 2^103, which rounds up to infinity; row 1 adds 2^102,
      // which leaves it unchanged. Row 2 adds 0x7F7F0000 twice, an overflow without rounding, and row 3 adds
      // 0x7F7F0000 and 0x7B7F0000 just below it. Column 1 repeats all with the opposite sign.
      read_register(CONFIG_ADDRESS, config_value);
      width = int'(config_value[11:8]);
      last_value = '{16'h7300, 16'h7280, 16'h7F7F, 16'h7B7F};
      set_dims(4, 2);
      for (int tile = 0; tile < 8; tile++) begin
        for (int i = 0; i < 4; i++) begin
          set_fiber(0, i, 4 * width + 1, 0, 0, 1);
          for (int m = 0; m < 4 * width + 1; m++) begin
            if (m == 4 * width) pair_value[0][i].push_back(last_value[i]);
            else if (m == 0 || (i < 2 && m < 3)) pair_value[0][i].push_back(16'h7F7F - 16'(m) * 16'h0400);
            else pair_value[0][i].push_back(16'h0000);
          end
        end
        for (int j = 0; j < 2; j++) begin
          set_fiber(1, j, 4 * width + 1, 0, 0, 1);
          for (int m = 0; m < 4 * width + 1; m++) pair_value[1][j].push_back(j == 0 ? 16'h3F80 : 16'hBF80);
        end
        build_streams(tile, 4, 2);
        merge_streams(tile % 3);
        for (int i = 0; i < 16; i++)
          for (int j = 0; j < 16; j++) result_entry[i][j] = 32'h0;
        result_entry[0][0] = 32'h7F80_0000;
        result_entry[1][0] = 32'h7F7F_FFFF;
        result_entry[2][0] = 32'h7F80_0000;
        result_entry[3][0] = 32'h7F7F_FF00;
        for (int i = 0; i < 4; i++) result_entry[i][1] = {1'b1, result_entry[i][0][30:0]};
        push_packet(tile);
        play_beats();
      end
      wait_results();
      expect_register(PRODUCTS_ADDRESS, 512 + 8 * 8 * (4 * width + 1), "partial sums at the top of the range: ");
    endtask

    task automatic test_workload();
      logic [31:0] config_value;
      logic [31:0] start_products;
      logic [31:0] final_products;
      logic [31:0] retired;
      int start_edge;
      int input_rate;
      int product_rate;
      int tile_rate;
      int window;
      read_register(CONFIG_ADDRESS, config_value);
      intersection_width = int'(config_value[11:8]);
      check(config_value[7:0] == 8 && (intersection_width == 3 || intersection_width == 4) && config_value[31:12] == 0,
            $sformatf("CONFIG reads 0x%08h", config_value));
      clear_registers();
      load_case("workload");
      producer_rule = 1'b1;
      phase_first_edge = -1;
      phase_tiles_done = 0;
      phase_done = 1'b0;
      start_products = 0;
      start_edge = 0;
      fork
        play_records();
        begin
          wait (phase_done);
          start_edge = phase_last_edge;
          read_register(PRODUCTS_ADDRESS, start_products);
        end
      join
      wait_results();
      check_counts("workload");
      final_products = case_products >= 0 ? 32'(case_products) : 32'h0;
      if (case_products < 0) read_register(PRODUCTS_ADDRESS, final_products);

      window = phase_last_edge - phase_first_edge + 1;
      input_rate = window > 0 ? (phase_last_count - phase_first_count + 1) * 1000 / window : 0;
      window = last_result_edge - start_edge;
      retired = final_products - start_products;
      product_rate = window > 0 ? int'(longint'(retired) * 1000 / longint'(window)) : 0;
      $display("FIGURE intersection_width %0d", intersection_width);
      $display("FIGURE input_beats_per_kcycle %0d", input_rate);
      $display("FIGURE products_per_kcycle %0d", product_rate);
      check(input_rate >= 950, $sformatf("input_beats_per_kcycle %0d is below 950 (%0d beats from edge %0d to %0d)",
                                         input_rate, phase_last_count - phase_first_count + 1, phase_first_edge,
                                         phase_last_edge));
      // every tile computes its third load right after its second, so the spacing of their packets is its load time
      for (int t = 0; t < 8; t++) begin
        window = beat0_edges[t].size() > 2 ? beat0_edges[t][2] - beat0_edges[t][1] : NEVER;
        tile_rate = case_loads > 0 ? int'(longint'(case_products) * 1000 / case_loads / longint'(window)) : 0;
        $display("workload: tile %0d computed its third load in %0d cycles, %0d products per 1,000 cycles", t, window,
                 tile_rate);
        check(tile_rate >= 800 * intersection_width, $sformatf("tile %0d retires %0d products per 1,000 cycles, below %0d",
                                                                t, tile_rate, 800 * intersection_width));
      end
      check(product_rate >= 800 * 8 * intersection_width,
            $sformatf("products_per_kcycle %0d is below %0d (%0d products from edge %0d to %0d)", product_rate,
                      800 * 8 * intersection_width, retired, start_edge, last_result_edge));
    endtask

    task automatic expect_errors(input logic [31:0] error_bits, input logic [31:0] result_error_bits,
                                 input int dropped, input string name);
      expect_register(ERROR_ADDRESS, error_bits, {name, ": "});
      expect_register(RESULT_ERROR_ADDRESS, result_error_bits, {name, ": "});
      expect_register(DROPPED_BEATS_ADDRESS, dropped, {name, ": "});
      write_register(ERROR_ADDRESS, 32'h3F);
      write_register(RESULT_ERROR_ADDRESS, 32'hFF);
      write_register(DROPPED_BEATS_ADDRESS, 0);
      expect_register(ERROR_ADDRESS, 0, {name, " after clearing: "});
      expect_register(RESULT_ERROR_ADDRESS, 0, {name, " after clearing: "});
    endtask

    // plays the load in load_beats and checks the error registers that it leaves
    task automatic check_error_load(input logic [31:0] error_bits, input logic [31:0] result_error_bits,
                                    input string name);
      play_beats();
      wait_results();
      expect_errors(error_bits, result_error_bits, 0, name);
    endtask

    task automatic test_errors();
      logic [303:0] extra;
      logic [255:0] data;
      int operand;
      int position;
      run_case("errors");
      main_reset(4);
      set_dims(2, 2);

      // beat for a tile with no open load
      random_fibers(2, 2, 12, 2);
      build_streams(1, 2, 2);
      merge_streams(0);
      records.push_back(load_beats[1]);
      play_records();
      wait_cycles(20);
      send_load(1, 2, 2);
      wait_results();
      expect_errors(FRAMING, 0, 1, "beat without an open load");

      // beat for an operand whose fibers are all in
      random_fibers(2, 2, 12, 2);
      prepare_load(2, 2, 2, 1);
      extra = operand_stream[0][0];
      for (int k = 0; k < load_beats.size(); k++) begin
        records.push_back(load_beats[k]);
        if (k == operand_stream[0].size() - 1) records.push_back(extra);
      end
      play_records();
      wait_results();
      expect_errors(FRAMING, 0, 1, "beat after an operand completed");

      // pair with unequal keep bits, last of its fiber
      random_fibers(2, 2, 12, 1);
      set_fiber(0, 0, 3, 0, 1, 2);
      set_fiber(1, 1, 5, 0, 0, 3);
      truncate_fiber(0, 0, 2);
      build_streams(3, 2, 2);
      operand_stream[0][0][267:264] = 4'b0101;
      finish_load(3, 2, 2, 0);
      check_error_load(KEEP, 32'h08, "unequal keep bits");

      // gap in the pairs of a last beat
      random_fibers(2, 2, 6, 1);
      set_fiber(1, 1, 4, 0, 0, 1);
      set_fiber(0, 0, 8, 0, 0, 2);
      truncate_fiber(1, 1, 2);
      build_streams(4, 2, 2);
      operand_stream[1][fiber_beat(1, 1)][267:264] = 4'b0000;
      finish_load(4, 2, 2, 0);
      check_error_load(SHORT, 32'h10, "pairs not contiguous");

      // short beat inside a fiber: the fiber keeps five pairs and its later beats are discarded
      random_fibers(2, 2, 10, 1);
      set_fiber(0, 0, 16, 0, 0, 3);
      set_fiber(1, 0, 20, 0, 0, 1);
      truncate_fiber(0, 0, 5);
      build_streams(6, 2, 2);
      operand_stream[0][0][287:256] = 32'h000F_FFFF;
      data = junk_data();
      for (int p = 0; p < 8; p++) data[32*p +: 32] = {16'(100 + p), 16'h3F80};
      operand_stream[0].insert(1, beat_record(6, 0, 1'b0, 1'b0, 32'hFFFF_FFFF, data));
      finish_load(6, 2, 2, 2);
      check_error_load(SHORT, 32'h40, "short beat inside a fiber");

      // coordinates out of order, across beats and inside a beat
      random_fibers(2, 2, 10, 1);
      set_fiber(0, 0, 12, 0, 0, 1);
      set_fiber(0, 1, 4, 5, 0, 2);
      set_fiber(1, 0, 16, 0, 0, 1);
      set_fiber(1, 1, 16, 0, 0, 2);
      fiber_coordinate[0][0][8] = 7;
      fiber_coordinate[0][1][2] = 6;
      truncate_fiber(0, 0, 8);
      truncate_fiber(0, 1, 2);
      prepare_load(0, 2, 2, 0);
      check_error_load(ORDER, 32'h01, "coordinates out of order");

      // A coordinate not above the one before it at each pair of the middle beat of a fiber, in each operand of every
      // tile. The other operand is dense, so that a fiber that runs on past the fault changes the results.
      for (int round = 0; round < 8; round++) begin
        operand = round % 2;
        for (int t = 0; t < 8; t++) begin
          for (int f = 0; f < 2; f++) begin
            position = (round / 2 + 4 * f + t) % 8;
            set_fiber(operand, f, 24, 0, 0, f + 1);
            fiber_coordinate[operand][f][8 + position] = 7 + position - t / 4;
            truncate_fiber(operand, f, 8 + position);
            set_fiber(1 - operand, f, 32, 0, 0, f + 3);
          end
          prepare_load(t, 2, 2, t % 3);
          tile_beats[t] = load_beats;
        end
        run_tile_loads();
        expect_errors(ORDER, 32'hFF, 0, $sformatf("%s coordinates out of order, round %0d", operand == 0 ? "A" : "B",
                                                   round));
      end

      // coordinate at K_DIM
      write_register(K_DIM_ADDRESS, 100);
      random_fibers(2, 2, 10, 1);
      set_coordinates(1, 0, 1, '{3, 50, 100, 101});
      truncate_fiber(1, 0, 2);
      set_coordinates(0, 1, 2, '{3, 20, 50, 60, 70, 80, 90, 99});
      prepare_load(7, 2, 2, 0);
      play_beats();
      wait_results();
      write_register(K_DIM_ADDRESS, 32'h1_0000);
      expect_errors(ORDER, 32'h80, 0, "coordinate at K_DIM");

      // segments beyond 63: fiber 1 starts at segment 63 and keeps 16 pairs
      set_fiber(0, 0, 1008, 0, 0, 1);
      set_fiber(0, 1, 40, 0, 0, 2);
      set_fiber(1, 0, 300, 0, 3, 1);
      set_fiber(1, 1, 30, 2, 0, 3);
      truncate_fiber(0, 1, 16);
      prepare_load(5, 2, 2, 0);
      check_error_load(CAPACITY, 32'h20, "fiber memory full");

      // first beat into an open load: the cut load keeps what it had
      set_dims(3, 2);
      set_fiber(1, 0, 12, 0, 1, 1);
      set_fiber(1, 1, 20, 0, 0, 2);
      set_fiber(0, 0, 10, 0, 1, 3);
      set_fiber(0, 1, 16, 1, 0, 1);
      set_fiber(0, 2, 0, 0, 0, 1);
      build_streams(1, 3, 2);
      for (int k = 0; k < operand_stream[0].size(); k++)
        if (k < 3) operand_stream[1].push_back(operand_stream[0][k]);
      operand_stream[1][0][290] = 1'b1;
      foreach (operand_stream[1][k]) records.push_back(operand_stream[1][k]);
      truncate_fiber(0, 1, 8);
      kept_coordinate[0][2].delete();
      integer_entries(3, 2);
      push_packet(1);
      play_records();
      random_fibers(3, 2, 12, 1);
      send_load(1, 3, 2, 0);
      wait_results();
      expect_errors(CUT, 32'h02, 0, "cut load");
      expect_register(PACKETS_ADDRESS, 74, "error loads: ");
    endtask

    task automatic test_random();
      random_gaps = 1'b1;
      run_case("random_1");
      main_reset(6);
      run_case("random_2");
    endtask

    task automatic test_backpressure();
      result_ready_permille = 500;
      result_ready_mode = 1;
      write_ready_delay = 2;
      read_ready_delay = 3;
      run_case("backpressure");
    endtask

    // beats to a memory leave at most every second cycle, so the handshakes are spaced as in expected_gaps
    task automatic expect_spacing(input string name, input int gaps [$]);
      string seen;
      bit good;
      good = handshake_edges.size() == gaps.size() + 1;
      seen = "";
      for (int k = 1; k < handshake_edges.size(); k++) begin
        seen = {seen, $sformatf(" %0d", handshake_edges[k] - handshake_edges[k - 1])};
        if (k <= gaps.size() && handshake_edges[k] - handshake_edges[k - 1] != gaps[k - 1]) good = 1'b0;
      end
      check(good, $sformatf("%s: handshake spacing%s", name, seen));
      handshake_edges.delete();
    endtask

    task automatic test_flow();
      int gaps [$];
      int accept_edge;
      int rise_edge;
      int packet_edge;
      int packets_before;
      int beats;
      logic [31:0] status;
      logic [303:0] waiting_beat;
      logic [303:0] other_beat;

      // rotating over tiles and operands, one beat a cycle
      random_tile_loads(8);
      gaps.delete();
      for (int k = 1; k < load_beats.size(); k++) gaps.push_back(1);
      log_handshakes = 1'b1;
      play_beats();
      expect_spacing("eight tiles", gaps);

      // one tile alternating operands
      random_fibers(16, 16, 24, 1);
      for (int i = 0; i < 16; i++) begin
        set_fiber(0, i, 16, 0, 1, 1);
        set_fiber(1, i, 16, 0, 1, 2);
      end
      prepare_load(3, 16, 16, 0);
      gaps.delete();
      for (int k = 1; k < load_beats.size(); k++) gaps.push_back(1);
      play_beats();
      expect_spacing("tile 3 alternating A and B", gaps);

      // one memory back to back: the second beat waits in the input register, so the third is accepted a cycle late
      set_dims(4, 2);
      random_fibers(4, 2, 24, 1);
      for (int i = 0; i < 4; i++) set_fiber(0, i, 20, 0, 1, 1);
      prepare_load(2, 4, 2, 1);
      beats = operand_stream[0].size();
      gaps.delete();
      gaps.push_back(1);
      for (int k = 2; k < beats; k++) gaps.push_back(2);
      gaps.push_back(2);
      if (operand_stream[1].size() > 1) gaps.push_back(1);
      for (int k = 2; k < operand_stream[1].size(); k++) gaps.push_back(2);
      play_beats();
      expect_spacing("tile 2 one operand at a time", gaps);

      // one idle cycle between beats of one memory costs nothing more
      random_fibers(4, 2, 24, 1);
      prepare_load(6, 4, 2, 1);
      gaps.delete();
      foreach (load_beats[k]) begin
        if (k > 0) begin
          load_beats[k][303:296] = 8'd1;
          gaps.push_back(2);
        end
      end
      play_beats();
      expect_spacing("tile 6 with one idle cycle between beats", gaps);
      log_handshakes = 1'b0;
      wait_results();

      // third load on a tile holding two: its first beat waits until the tile frees a fiber set
      set_dims(16, 16);
      packets_before = beat0_edges[5].size();
      for (int i = 0; i < 16; i++) begin
        set_fiber(0, i, 32, 0, 0, 1);
        set_fiber(1, i, 32, 0, 0, 1);
      end
      prepare_load(5, 16, 16, 0);
      play_beats();
      random_fibers(16, 16, 8, 2);
      prepare_load(5, 16, 16, 0);
      play_beats();
      random_fibers(16, 16, 8, 2);
      prepare_load(5, 16, 16, 0);
      waiting_beat = load_beats[0];
      for (int k = 1; k < load_beats.size(); k++) records.push_back(load_beats[k]);
      check(beat0_edges[5].size() == packets_before, "tile 5 sent a result before its third load opened");
      send_beat(waiting_beat);
      accept_edge = last_stream_edge;
      random_fibers(16, 16, 8, 2);
      prepare_load(4, 16, 16, 0);
      other_beat = load_beats[0];
      for (int k = 1; k < load_beats.size(); k++) records.push_back(load_beats[k]);
      fork
        send_beat(other_beat);
        begin
          wait_cycles(60);
          read_register(STATUS_ADDRESS, status);
          check(status[5] == 1'b1 && status[13] == 1'b0,
                $sformatf("STATUS 0x%08h while tile 5 holds two loads: expected computing and no free set", status));
        end
      join
      rise_edge = last_stream_edge;
      check(rise_edge - accept_edge > 500, $sformatf("first beat of a third load left after %0d cycles",
                                                       rise_edge - accept_edge));
      wait_cycles(100);
      packet_edge = beat0_edges[5].size() > packets_before ? beat0_edges[5][packets_before] : NEVER;
      $display("flow: third first beat of tile 5 waited %0d cycles and left %0d cycles before beat 0 of packet 0",
               rise_edge - accept_edge, packet_edge - rise_edge);
      check(rise_edge <= packet_edge + 3 && rise_edge + 40 >= packet_edge,
            $sformatf("tile 5 freed a fiber set at edge %0d, beat 0 of its packet left at edge %0d", rise_edge, packet_edge));
      play_records();
      wait_results();
      expect_register(LOADS_ADDRESS, 15, "flow: ");
      expect_register(PACKETS_ADDRESS, 15, "flow: ");
      expect_register(ERROR_ADDRESS, 0, "flow: ");
    endtask

    // the address goes first and the data follows the first beat of the load at the next edge of s_axil_aclk,
    // the latest point at which the load must still use the old value
    task automatic write_after_first_beat(input int tile, input logic [11:0] address, input logic [31:0] value);
      logic [1:0] response;
      int opened;
      int addressed;
      opened = loads_opened[tile];
      addressed = last_aw_edge;
      hold_write_data = 1'b1;
      fork
        axi_write(address, value, 4'hF, response);
        begin
          wait (loads_opened[tile] != opened);
          hold_write_data = 1'b0;
        end
        begin
          wait (last_aw_edge != addressed);
          @(posedge drive_clk);
          play_beats();
        end
      join
      check(response == OKAY, $sformatf("%s write during a load", register_name(address)));
      check(last_aw_edge < first_beat_edge(tile), $sformatf("%s address accepted at edge %0d, first beat at %0d",
                                                             register_name(address), last_aw_edge, first_beat_edge(tile)));
    endtask

    function automatic int first_beat_edge(int tile);
      return load_first_edge[tile];
    endfunction

    task automatic test_dims();
      // dimension writes right after the first beat of a load to the farthest tile
      random_fibers(16, 16, 12, 2);
      prepare_load(7, 16, 16, 0);
      write_after_first_beat(7, TILE_ROWS_ADDRESS, 4);
      random_fibers(16, 16, 12, 2);
      prepare_load(7, 4, 16, 2);
      write_after_first_beat(7, TILE_COLS_ADDRESS, 3);
      wait_results();
      random_fibers(4, 3, 12, 2);
      send_load(7, 4, 3, 0);
      wait_results();

      // K_DIM written while a load runs keeps that load's bound
      set_dims(16, 16);
      random_fibers(16, 16, 20, 40);
      prepare_load(3, 16, 16, 0);
      write_after_first_beat(3, K_DIM_ADDRESS, 300);
      wait_results();
      random_fibers(16, 16, 20, 8);
      send_load(3, 16, 16, 2);
      wait_results();
      expect_register(ERROR_ADDRESS, 0, "loads around dimension writes: ");
      expect_register(RESULT_ERROR_ADDRESS, 0, "loads around dimension writes: ");
      write_register(K_DIM_ADDRESS, 32'h1_0000);
      expect_register(LOADS_ADDRESS, 5, "dims: ");

      main_reset(4);
      run_case("dims");
    endtask

    // a load whose result packet will still be leaving when the reset comes
    task automatic start_slow_packet(input int tile);
      result_ready_mode = 3;
      result_ready_period = 4;
      set_dims(2, 2);
      random_fibers(2, 2, 10, 1);
      send_load(tile, 2, 2, 0);
      wait_beats(tile, 10);
    endtask

    task automatic wait_beats(input int tile, input int count);
      int waited;
      waited = 0;
      while (received_beats[tile] < count && waited < 20_000) begin
        @(posedge drive_clk);
        waited = waited + 1;
      end
      check(received_beats[tile] >= count, $sformatf("tid %0d sent %0d beats of its packet in %0d cycles", tile,
                                                     received_beats[tile], waited));
    endtask

    task automatic partial_load(input int tile, input int rows, input int cols, input int count);
      random_fibers(rows, cols, 24, 1);
      build_streams(tile, rows, cols);
      merge_streams(0);
      for (int k = 0; k < count && k < load_beats.size(); k++) records.push_back(load_beats[k]);
      play_records();
    endtask

    task automatic test_reset_main();
      logic [1:0] response;
      logic [31:0] data;
      logic [303:0] held_beat;
      logic [303:0] first_record;
      int accept_edge;

      // one-cycle pulse on a rising edge of s_axil_aclk, with a write in flight
      start_slow_packet(0);
      partial_load(1, 2, 2, 3);
      axi_write_request(K_DIM_ADDRESS, 5000, 4'hF);
      pulse_reset(1, 0);
      check(reset_low_edge % 2 == 1, "first pulse lies on a rising edge of s_axil_aclk");
      fork
        begin
          axi_write_response(K_DIM_ADDRESS, 5000, 4'hF, response);
          check(response == OKAY, $sformatf("write in flight over rst_n answered %0d", response));
        end
        begin
          wait_reset_span();
          random_fibers(16, 16, 10, 1);
          prepare_load(1, 16, 16, 0);
          held_beat = load_beats[0];
          send_beat(held_beat);
          accept_edge = last_stream_edge;
          check(accept_edge == reset_ready_edge, $sformatf("beat held over reset accepted at edge %0d, tready rose at %0d",
                                                           accept_edge, reset_ready_edge));
          for (int k = 1; k < load_beats.size(); k++) records.push_back(load_beats[k]);
          play_records();
        end
        begin
          wait_reset_span();
          axi_read(ID_ADDRESS, data, response);
          check(data == ID_VALUE && response == OKAY, $sformatf("read held over reset: 0x%08h response %0d", data, response));
          check(last_ar_edge > reset_high_edge + 17, "read held over reset was accepted inside the reset span");
        end
      join
      check(packets_cut == 1, $sformatf("%0d packets cut by the first pulse", packets_cut));
      read_register(K_DIM_ADDRESS, data);
      check(data == 5000 || data == 32'h1_0000, $sformatf("K_DIM reads %0d after a write in flight over rst_n", data));
      dims_k = data;
      result_ready_mode = 0;
      wait_results();

      // one-cycle pulse between edges of s_axil_aclk, with a read in flight and a first beat accepted at R0
      write_register(K_DIM_ADDRESS, 4000);
      start_slow_packet(2);
      partial_load(3, 2, 2, 2);
      random_fibers(2, 2, 12, 1);
      build_streams(6, 2, 2);
      merge_streams(0);
      axi_read_request(K_DIM_ADDRESS);
      next_tdest = load_beats[0][293:291];
      next_tuser = load_beats[0][290:289];
      next_tlast = load_beats[0][288];
      next_tkeep = load_beats[0][287:256];
      next_tdata = load_beats[0][255:0];
      next_tvalid = 1'b1;
      next_rst_n = 1'b0;
      @(posedge drive_clk);
      next_tvalid = 1'b0;
      next_rst_n = 1'b1;
      check(reset_low_edge % 2 == 0, "second pulse lies between rising edges of s_axil_aclk");
      check(last_stream_edge == reset_low_edge, "first beat handshake at R0");
      fork
        begin
          axi_read_response(K_DIM_ADDRESS, data, response);
          check(response == OKAY && (data == 4000 || data == 32'h1_0000),
                $sformatf("read in flight over rst_n: 0x%08h response %0d", data, response));
        end
        begin
          wait_reset_span();
          axi_write(LOADS_ADDRESS, 32'h100, 4'hF, response);
          check(response == OKAY, "write held over reset");
          check(last_aw_edge > reset_high_edge + 17, "write held over reset was accepted inside the reset span");
        end
      join
      wait_reset_done();
      result_ready_mode = 0;
      for (int k = 1; k < load_beats.size(); k++) records.push_back(load_beats[k]);
      play_records();
      wait_results();
      wait_cycles(40);
      expect_register(DROPPED_BEATS_ADDRESS, load_beats.size() - 1, "beats of a load whose first beat met R0: ");
      expect_register(ERROR_ADDRESS, FRAMING, "beats of a load whose first beat met R0: ");
      expect_register(LOADS_ADDRESS, 32'h100, "after the second pulse: ");
      check(packets_cut == 2, $sformatf("%0d packets cut after the second pulse", packets_cut));

      // long pulse: every register returns to its reset value
      write_register(TILE_ROWS_ADDRESS, 5);
      write_register(K_DIM_ADDRESS, 1000);
      write_register(PRODUCTS_ADDRESS, 77);
      start_slow_packet(4);
      partial_load(5, 2, 2, 3);
      pulse_reset(40, 0);
      fork
        begin
          wait_reset_span();
          axi_read(STATUS_ADDRESS, data, response);
          check(data == STATUS_IDLE && response == OKAY,
                $sformatf("STATUS read held over reset: 0x%08h response %0d", data, response));
        end
      join
      wait_reset_done();
      result_ready_mode = 0;
      expect_register(ID_ADDRESS, ID_VALUE, "after a long reset: ");
      expect_register(TILE_ROWS_ADDRESS, 16, "after a long reset: ");
      expect_register(TILE_COLS_ADDRESS, 16, "after a long reset: ");
      expect_register(K_DIM_ADDRESS, 32'h1_0000, "after a long reset: ");
      expect_register(STATUS_ADDRESS, STATUS_IDLE, "after a long reset: ");
      expect_register(ERROR_ADDRESS, 0, "after a long reset: ");
      expect_register(RESULT_ERROR_ADDRESS, 0, "after a long reset: ");
      expect_register(LOADS_ADDRESS, 0, "after a long reset: ");
      expect_register(PACKETS_ADDRESS, 0, "after a long reset: ");
      expect_register(PRODUCTS_ADDRESS, 0, "after a long reset: ");
      expect_register(BUSY_CYCLES_ADDRESS, 0, "after a long reset: ");
      expect_register(DROPPED_BEATS_ADDRESS, 0, "after a long reset: ");
      check(packets_cut == 3, $sformatf("%0d packets cut after the third pulse", packets_cut));
      random_fibers(16, 16, 10, 2);
      send_load(4, 16, 16, 0);
      wait_results();

      // long pulse between edges of s_axil_aclk in the middle of loads to tiles 2 and 5, then the leftover case
      start_slow_packet(0);
      set_dims(16, 16);
      random_fibers(16, 16, 16, 1);
      build_streams(2, 16, 16);
      merge_streams(0);
      tile_beats[2] = load_beats;
      random_fibers(16, 16, 16, 1);
      build_streams(5, 16, 16);
      merge_streams(0);
      tile_beats[5] = load_beats;
      interleave_tiles();
      for (int k = 0; k < 40; k++) records.push_back(load_beats[k]);
      play_records();
      wait_cycles(3);
      pulse_reset(20, 1);
      check(reset_low_edge % 2 == 0, "fourth pulse lies between rising edges of s_axil_aclk");
      wait_reset_span();
      result_ready_mode = 0;
      load_case("leftover");
      fork
        begin
          first_record = records[0];
          if (first_record[295:294] == 2'd0) begin
            void'(records.pop_front());
            send_beat(first_record);
            check(last_stream_edge == reset_ready_edge, "first leftover beat accepted at the first cycle of tready");
          end
          play_records();
        end
        begin
          axi_read(ID_ADDRESS, data, response);
          check(data == ID_VALUE && response == OKAY, $sformatf("read held over reset: 0x%08h response %0d", data, response));
        end
      join
      wait_results();
      check_counts("leftover");
      check(packets_cut == 4, $sformatf("%0d packets cut after the fourth pulse", packets_cut));
    endtask

    task automatic test_reset_axil();
      logic [1:0] response;
      logic [31:0] data;
      fork
        begin
          for (int round = 0; round < 2; round++) begin
            random_tile_loads(16);
            play_beats();
          end
          wait_results();
        end
        begin
          wait_cycles(100);

          // reset in the middle of a write: no response, the write may or may not take effect
          axi_write_request(K_DIM_ADDRESS, 32'hF000, 4'hF);
          axi_point();
          next_aresetn = 1'b0;
          next_bready = 1'b0;
          axi_point();
          next_aresetn = 1'b1;
          write_channel_busy = 1'b0;
          axi_read(ID_ADDRESS, data, response);
          check(data == ID_VALUE && response == OKAY,
                $sformatf("read issued as s_axil_aresetn rose: 0x%08h response %0d", data, response));
          check(last_ar_edge >= axi_reset_high_edge + 4 && last_ar_edge <= axi_reset_high_edge + 16,
                $sformatf("read issued as s_axil_aresetn rose was accepted %0d cycles of s_axil_aclk later",
                          (last_ar_edge - axi_reset_high_edge) / 2));
          read_register(K_DIM_ADDRESS, data);
          check(data == 32'h1_0000 || data == 32'hF000, $sformatf("K_DIM reads 0x%08h after a dropped write", data));
          dims_k = data;

          // reset in the middle of a read, held for five cycles of s_axil_aclk
          wait_cycles(60);
          axi_read_request(CONFIG_ADDRESS);
          axi_point();
          next_aresetn = 1'b0;
          next_rready = 1'b0;
          repeat (5) axi_point();
          next_aresetn = 1'b1;
          read_channel_busy = 1'b0;
          axi_write(K_DIM_ADDRESS, 32'h1_0000, 4'hF, response);
          check(response == OKAY, "write issued as s_axil_aresetn rose");
          check(last_aw_edge >= axi_reset_high_edge + 4 && last_aw_edge <= axi_reset_high_edge + 16,
                $sformatf("write issued as s_axil_aresetn rose was accepted %0d cycles of s_axil_aclk later",
                          (last_aw_edge - axi_reset_high_edge) / 2));
          expect_register(ID_ADDRESS, ID_VALUE, "first read after the read was dropped: ");
          expect_register(K_DIM_ADDRESS, 32'h1_0000, "after s_axil_aresetn: ");

          // a long reset while loads stream in leaves the register file as it was
          write_register(K_DIM_ADDRESS, 32'hF000);
          wait_cycles(30);
          axi_point();
          next_aresetn = 1'b0;
          repeat (40) axi_point();
          next_aresetn = 1'b1;
          expect_register(K_DIM_ADDRESS, 32'hF000, "after a long s_axil_aresetn: ");
          expect_register(TILE_ROWS_ADDRESS, 16, "after a long s_axil_aresetn: ");
          write_register(K_DIM_ADDRESS, 32'h1_0000);
        end
      join
      expect_register(LOADS_ADDRESS, 16, "datapath across s_axil_aresetn: ");
      expect_register(PACKETS_ADDRESS, 16, "datapath across s_axil_aresetn: ");
      expect_register(PRODUCTS_ADDRESS, 32'(expected_products), "datapath across s_axil_aresetn: ");
      expect_register(ERROR_ADDRESS, 0, "datapath across s_axil_aresetn: ");
    endtask

    task automatic test_registers();
      logic [1:0] response;
      logic [31:0] data;
      logic [31:0] value;
      logic [31:0] busy;
      logic [11:0] unmapped [7];
      int start_cycle;

      write_ready_delay = 1;
      read_ready_delay = 2;

      // reset values
      expect_register(ID_ADDRESS, ID_VALUE);
      read_register(CONFIG_ADDRESS, data);
      check(data[7:0] == 8 && (data[11:8] == 3 || data[11:8] == 4) && data[31:12] == 0,
            $sformatf("CONFIG reads 0x%08h", data));
      expect_register(TILE_ROWS_ADDRESS, 16);
      expect_register(TILE_COLS_ADDRESS, 16);
      expect_register(K_DIM_ADDRESS, 32'h1_0000);
      expect_register(STATUS_ADDRESS, STATUS_IDLE);
      expect_register(ERROR_ADDRESS, 0);
      expect_register(RESULT_ERROR_ADDRESS, 0);
      expect_register(LOADS_ADDRESS, 0);
      expect_register(PACKETS_ADDRESS, 0);
      expect_register(PRODUCTS_ADDRESS, 0);
      expect_register(BUSY_CYCLES_ADDRESS, 0);
      expect_register(DROPPED_BEATS_ADDRESS, 0);

      // unmapped addresses and ignored address bits
      unmapped = '{12'h008, 12'h00C, 12'h01C, 12'h02C, 12'h044, 12'h100, 12'hFFC};
      foreach (unmapped[k]) begin
        axi_read(unmapped[k], data, response);
        check(data == 0 && response == SLVERR, $sformatf("read of 0x%03h: 0x%08h response %0d", unmapped[k], data,
                                                         response));
        write_register(unmapped[k], 32'hFFFF_FFFF, 4'hF, SLVERR);
      end
      axi_read(12'h003, data, response);
      check(data == ID_VALUE && response == OKAY, "read of 0x003 returns ID");
      axi_read(12'h041, data, response);
      check(data == 0 && response == OKAY, "read of 0x041 returns DROPPED_BEATS");
      write_register(12'h013, 9);
      expect_register(TILE_ROWS_ADDRESS, 9, "written at 0x013: ");

      // read-only registers
      write_register(ID_ADDRESS, 0, 4'hF, SLVERR);
      write_register(CONFIG_ADDRESS, 32'hFFFF_FFFF, 4'hF, SLVERR);
      write_register(STATUS_ADDRESS, 0, 4'hF, SLVERR);
      expect_register(ID_ADDRESS, ID_VALUE);
      expect_register(STATUS_ADDRESS, STATUS_IDLE);

      // dimension ranges, with byte strobes
      foreach (unmapped[k]) begin
        write_register(TILE_ROWS_ADDRESS, 1 + k * 2);
        expect_register(TILE_ROWS_ADDRESS, 1 + k * 2);
      end
      write_register(TILE_ROWS_ADDRESS, 16);
      write_register(TILE_ROWS_ADDRESS, 0, 4'hF, SLVERR);
      write_register(TILE_ROWS_ADDRESS, 17, 4'hF, SLVERR);
      write_register(TILE_ROWS_ADDRESS, 32'h8000_0001, 4'hF, SLVERR);
      expect_register(TILE_ROWS_ADDRESS, 16);
      write_register(TILE_COLS_ADDRESS, 1);
      write_register(TILE_COLS_ADDRESS, 32, 4'hF, SLVERR);
      write_register(TILE_COLS_ADDRESS, 32'h0000_0100, 4'h2, SLVERR);
      write_register(TILE_COLS_ADDRESS, 32'h0000_000C, 4'h1);
      write_register(TILE_COLS_ADDRESS, 32'h0100_0000, 4'h8, SLVERR);
      expect_register(TILE_COLS_ADDRESS, 12);
      write_register(TILE_COLS_ADDRESS, 0, 4'h0);
      expect_register(TILE_COLS_ADDRESS, 12, "after a write with no strobe: ");
      write_register(K_DIM_ADDRESS, 32'h0000_0034, 4'h1, SLVERR);
      write_register(K_DIM_ADDRESS, 0, 4'hF, SLVERR);
      write_register(K_DIM_ADDRESS, 32'h1_0001, 4'hF, SLVERR);
      write_register(K_DIM_ADDRESS, 32'hFFFF_FFFF, 4'hF, SLVERR);
      expect_register(K_DIM_ADDRESS, 32'h1_0000);
      write_register(K_DIM_ADDRESS, 300);
      write_register(K_DIM_ADDRESS, 32'h0000_FF00, 4'h2);
      expect_register(K_DIM_ADDRESS, 32'h0000_FF2C);
      write_register(K_DIM_ADDRESS, 32'h0001_0000, 4'h4, SLVERR);
      write_register(K_DIM_ADDRESS, 32'h0000_0000, 4'h2);
      expect_register(K_DIM_ADDRESS, 32'h0000_002C);
      write_register(K_DIM_ADDRESS, 1);
      expect_register(K_DIM_ADDRESS, 1);
      write_register(K_DIM_ADDRESS, 32'h1_0000);
      write_register(TILE_COLS_ADDRESS, 16);

      // counters are read-write
      write_register(LOADS_ADDRESS, 32'hDEAD_BEEF);
      write_register(PACKETS_ADDRESS, 32'h0123_4567);
      write_register(PRODUCTS_ADDRESS, 32'hFFFF_FFF0);
      write_register(BUSY_CYCLES_ADDRESS, 32'h8000_0000);
      write_register(DROPPED_BEATS_ADDRESS, 32'hFFFF_FFFF);
      write_register(LOADS_ADDRESS, 32'h1122_3344, 4'b0101);
      write_register(PACKETS_ADDRESS, 32'h5555_5555, 4'h0);
      expect_register(LOADS_ADDRESS, 32'hDE22_BE44);
      expect_register(PACKETS_ADDRESS, 32'h0123_4567);
      expect_register(PRODUCTS_ADDRESS, 32'hFFFF_FFF0);
      expect_register(BUSY_CYCLES_ADDRESS, 32'h8000_0000);
      expect_register(DROPPED_BEATS_ADDRESS, 32'hFFFF_FFFF);

      // a dropped beat wraps DROPPED_BEATS and sets FRAMING, which only a one clears
      random_fibers(2, 2, 8, 1);
      build_streams(0, 16, 16);
      records.push_back(operand_stream[1][0]);
      play_records();
      wait_cycles(30);
      expect_register(DROPPED_BEATS_ADDRESS, 0, "wrapped: ");
      expect_register(ERROR_ADDRESS, FRAMING);
      write_register(ERROR_ADDRESS, 0);
      write_register(ERROR_ADDRESS, 32'h3E);
      write_register(ERROR_ADDRESS, 32'h01, 4'h0);
      expect_register(ERROR_ADDRESS, FRAMING, "after writes of zeros: ");
      write_register(ERROR_ADDRESS, 32'h01);
      expect_register(ERROR_ADDRESS, 0, "after a write of one: ");
      write_register(ERROR_ADDRESS, 32'hFFFF_FFFF);
      expect_register(ERROR_ADDRESS, 0, "W1C never sets: ");

      // counters count from the written value and wrap; a marked load sets RESULT_ERROR
      expected_products = 0;
      write_register(BUSY_CYCLES_ADDRESS, 0);
      start_cycle = cycle;
      for (int i = 0; i < 16; i++) begin
        set_fiber(0, i, 24, 0, 0, 1);
        set_fiber(1, i, 24, 0, 0, 1);
      end
      set_fiber(0, 15, 3, 0, 0, 1);
      truncate_fiber(0, 15, 2);
      prepare_load(6, 16, 16, 0);
      foreach (load_beats[k]) begin
        if (load_beats[k][289] == 1'b0 && load_beats[k][287:256] == 32'h0000_0FFF) load_beats[k][267:264] = 4'b1110;
      end
      result_ready_mode = 2;
      play_beats();
      wait_cycles(20);
      read_register(STATUS_ADDRESS, data);
      check(data[6] == 1'b1 && data[14] == 1'b1 && data[22] == 1'b0,
            $sformatf("STATUS 0x%08h while tile 6 computes its only load", data));

      // a second and third load fill both sets; the tile has no free set and no open load
      random_fibers(16, 16, 8, 1);
      send_load(6, 16, 16, 0);
      wait_cycles(10);
      read_register(STATUS_ADDRESS, data);
      check(data[14] == 1'b0, $sformatf("STATUS 0x%08h with two loads on tile 6", data));
      random_fibers(16, 16, 8, 1);
      prepare_load(2, 16, 16, 0);
      records.push_back(load_beats[0]);
      play_records();
      wait_cycles(20);
      read_register(STATUS_ADDRESS, data);
      check(data[18] == 1'b1 && data[10] == 1'b1, $sformatf("STATUS 0x%08h with a load open on tile 2", data));
      for (int k = 1; k < load_beats.size(); k++) records.push_back(load_beats[k]);
      play_records();
      data = 32'h0;
      while (data[30] == 1'b0 && beat0_seen[6] == 0 && cycle < start_cycle + 20_000) read_register(STATUS_ADDRESS, data);
      wait_cycles(20);
      read_register(STATUS_ADDRESS, data);
      check(data[30] == 1'b1 && data[22] == 1'b0, $sformatf("STATUS 0x%08h with a result held on tile 6", data));
      result_ready_mode = 0;
      wait_results();
      wait_cycles(20);
      expect_register(STATUS_ADDRESS, STATUS_IDLE, "after all results left: ");
      expect_register(RESULT_ERROR_ADDRESS, 32'h40);
      expect_register(ERROR_ADDRESS, KEEP);
      write_register(RESULT_ERROR_ADDRESS, 32'hBF);
      expect_register(RESULT_ERROR_ADDRESS, 32'h40, "after a write of zero to its bit: ");
      write_register(RESULT_ERROR_ADDRESS, 32'h40);
      expect_register(RESULT_ERROR_ADDRESS, 0);
      expect_register(LOADS_ADDRESS, 32'hDE22_BE44 + 3);
      expect_register(PACKETS_ADDRESS, 32'h0123_4567 + 3);
      expect_register(PRODUCTS_ADDRESS, 32'hFFFF_FFF0 + 32'(expected_products));
      read_register(BUSY_CYCLES_ADDRESS, busy);
      check(busy > 256 && busy < 32'(cycle - start_cycle), $sformatf("BUSY_CYCLES %0d over %0d cycles", busy,
                                                                      cycle - start_cycle));

      // write and read in either order, and a complete write ahead of a read that waits with it
      for (int k = 0; k < 3; k++) begin
        value = 32'(4 + 5 * k);
        fork
          write_register(TILE_ROWS_ADDRESS, value, 4'hF, OKAY);
          begin
            axi_read(TILE_ROWS_ADDRESS, data, response);
            check(data == value && response == OKAY,
                  $sformatf("read waiting with a write of %0d returns %0d", value, data));
          end
        join
      end
      for (int lead = 1; lead <= 4; lead++) begin
        axi_write(TILE_COLS_ADDRESS, 32'(lead), 4'hF, response, 0, lead);
        check(response == OKAY, $sformatf("address %0d cycles ahead of data", lead));
        expect_register(TILE_COLS_ADDRESS, 32'(lead));
        axi_write(TILE_COLS_ADDRESS, 32'(lead + 4), 4'hF, response, lead, 0);
        check(response == OKAY, $sformatf("data %0d cycles ahead of address", lead));
        expect_register(TILE_COLS_ADDRESS, 32'(lead + 4));
        value = 32'h0F0F_0F0F ^ (32'h0101_0101 << lead);
        axi_write(PACKETS_ADDRESS, value, 4'hF, response, lead, 0);
        check(response == OKAY, $sformatf("data %0d cycles ahead of address", lead));
        expect_register(PACKETS_ADDRESS, value, $sformatf("data %0d cycles ahead of address: ", lead));
      end
      write_ready_delay = 6;
      read_ready_delay = 5;
      write_register(LOADS_ADDRESS, 32'h600D_F00D);
      expect_register(LOADS_ADDRESS, 32'h600D_F00D, "response held five cycles: ");
    endtask

    task automatic run();
      passed = 0;
      failed = 0;
      intersection_width = 0;
      initialise_monitors();
      reset_shadows();
      expected_products = 0;
      random_gaps = 1'b0;
      producer_rule = 1'b0;
      stall_limit = 20_000;
      result_ready_mode = 2;
      result_ready_permille = 1000;
      result_ready_period = 4;
      result_stall_left = 0;
      write_channel_busy = 1'b0;
      read_channel_busy = 1'b0;
      write_aborted = 1'b0;
      read_aborted = 1'b0;
      axi_response_limit = 64;
      write_ready_delay = 0;
      read_ready_delay = 0;
      hold_write_data = 1'b0;
      count_records = 0;
      case_products = -1;
      case_loads = 0;
      records.delete();
      for (int t = 0; t < 8; t++) tile_beats[t].delete();

      if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
      if (!$value$plusargs("cases=%s", case_directory)) case_directory = "tests/cases";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      trace = $test$plusargs("trace");
      void'($urandom(seed));

      next_rst_n = 1'b0;
      next_aresetn = 1'b0;
      next_tvalid = 1'b0;
      next_tdata = '0;
      next_tkeep = '0;
      next_tlast = 1'b0;
      next_tdest = '0;
      next_tuser = '0;
      next_awvalid = 1'b0;
      next_awaddr = '0;
      next_wvalid = 1'b0;
      next_wdata = '0;
      next_wstrb = '0;
      next_bready = 1'b0;
      next_arvalid = 1'b0;
      next_araddr = '0;
      next_rready = 1'b0;

      case (test_name)
        "random": watchdog_cycles = 150_000;
        "basic", "workload": watchdog_cycles = 60_000;
        "arith", "dims", "reset_axil": watchdog_cycles = 30_000;
        default: watchdog_cycles = 40_000;
      endcase

      // outputs are judged only once the first reset has acted
      wait_cycles(8);
      next_aresetn = 1'b1;
      armed = 1'b1;
      wait_cycles(24);
      next_rst_n = 1'b1;
      result_ready_mode = 0;
      wait_reset_done();

      case (test_name)
        "basic": test_basic();
        "workload": test_workload();
        "arith": test_arith();
        "errors": test_errors();
        "random": test_random();
        "backpressure": test_backpressure();
        "flow": test_flow();
        "dims": test_dims();
        "reset_main": test_reset_main();
        "reset_axil": test_reset_axil();
        "registers": test_registers();
        default: check(1'b0, $sformatf("no test named %s", test_name));
      endcase
      wait_cycles(10);
      for (int t = 0; t < 8; t++)
        check(expected[t].size() == 0, $sformatf("tid %0d: %0d expected beats never arrived", t, expected[t].size()));
      finish_run();
    endtask

  endclass

  Bench bench;

  initial begin
    bench = new;
    bench.run();
  end

endmodule
