module spgemm_engine_status_sweep_tb;

  `include "spgemm_engine_dut.svh"

  localparam integer NEVER = 1 << 30;
  localparam integer NEGATIVE_INFINITY = -(1 << 30);
  localparam [11:0] TILE_ROWS_ADDRESS = 12'h010;
  localparam [11:0] TILE_COLS_ADDRESS = 12'h014;
  localparam [11:0] K_DIM_ADDRESS = 12'h018;
  localparam [11:0] STATUS_ADDRESS = 12'h020;
  localparam [11:0] LOADS_ADDRESS = 12'h030;
  localparam [31:0] STATUS_IDLE = 32'h0000_FF00;
  localparam [1:0] A_FIRST = 2'b10;
  localparam [1:0] B_NEXT = 2'b01;
  localparam [31:0] SIX_PAIRS = 32'h00FF_FFFF;
  localparam [15:0] BF16_ONE = 16'h3F80;
  localparam [31:0] FP32_THREE = 32'h4040_0000;
  localparam integer FALL_DELAY = 5;
  localparam integer STATUS_LAG = 2;
  localparam integer READ_LIMIT = 8;
  localparam integer FIRST_OFFSET = -12;
  localparam integer LAST_OFFSET = 30;
  localparam integer LOADS_LAST_OFFSET = 10;
  localparam integer STRIDE = 8;
  localparam integer TAIL = 16;
  localparam integer SPAN = 1024;
  localparam integer RUN_LIMIT = 2000;

  integer failed;
  integer sweeps;
  integer sweeps_passed;
  integer reads;
  integer latency_least;
  integer latency_most;
  logic   verbose;

  `include "spgemm_sweep_bench.svh"

  function automatic string relative(input integer offset);
    if (offset == NEVER) return "never";
    if (offset < 0) return $sformatf("F%0d", offset);
    return $sformatf("F+%0d", offset);
  endfunction

  function automatic logic [255:0] fiber_beat(input integer first, input integer step);
    logic [255:0] beat;
    logic [15:0] coordinate;
    beat = '0;
    for (int k = 0; k < 6; k++) begin
      coordinate = first + step * k;
      beat[32*k +: 32] = {coordinate, BF16_ONE};
    end
    return beat;
  endfunction

  // A coordinates 10 to 60 and B coordinates 20 to 120 match at 20, 40 and 60, so C[0][0] is 3.0
  logic [255:0] a_pairs;
  logic [255:0] b_pairs;

  // reads of one sweep by handshake edge, relative to F
  string  sweep_name;
  integer sweep_failures;
  logic   read_seen [SPAN];
  logic [31:0] read_status [SPAN];
  integer read_answered [SPAN];
  logic [1:0] read_code [SPAN];
  logic   read_on_aclk [SPAN];
  integer packet_first;
  integer packet_last;
  integer open_fall [$];
  integer loads_first;

  task fail(input string message);
    begin
      failed = failed + 1;
      sweep_failures = sweep_failures + 1;
      $display("FAIL %0s: %0s", sweep_name, message);
    end
  endtask

  // Every run starts from the same idle engine: a one-cycle rst_n pulse, then the dimensions.
  task prepare;
    begin
      @(negedge clk);
      rst_n = 1'b0;
      @(negedge clk);
      rst_n = 1'b1;
      axi_write(TILE_ROWS_ADDRESS, 32'd1);
      axi_write(TILE_COLS_ADDRESS, 32'd1);
      axi_write(K_DIM_ADDRESS, 32'd1000);
    end
  endtask

  // One load to the tile, its A beat planned at F - gap and its B beat at F, and reads whose address handshake is
  // planned at F + first_offset and then every stride edges up to F + last_offset (one read if stride is 0). With
  // last_offset at NEVER the reads go on until TAIL edges after the result packet has left.
  task run(input integer tile, input integer gap, input [11:0] address, input integer first_offset,
           input integer stride, input integer last_offset);
    integer load_edge;
    integer edge_number;
    integer target;
    integer target_limit;
    integer address_edge;
    integer raised_edge;
    integer a_edge;
    integer b_edge;
    integer beats;
    integer first_beat;
    integer last_beat;
    integer index;
    logic [31:0] data;
    logic [1:0] code;
    logic [127:0] expected;
    logic done;
    begin
      prepare();
      load_edge = cycle + 16;
      if (!aclk_edge(load_edge + first_offset)) load_edge = load_edge + 1;
      target = load_edge + first_offset;
      address_edge = NEVER;
      raised_edge = NEVER;
      a_edge = NEVER;
      b_edge = NEVER;
      beats = 0;
      first_beat = NEVER;
      last_beat = NEVER;
      done = 1'b0;
      while (!done) begin
        @(negedge clk);
        edge_number = cycle + 1;

        // load
        s_axis_fiber_tdest = tile[2:0];
        s_axis_fiber_tkeep = SIX_PAIRS;
        s_axis_fiber_tlast = 1'b1;
        if (a_edge == NEVER) begin
          s_axis_fiber_tvalid = edge_number >= load_edge - gap;
          s_axis_fiber_tuser = A_FIRST;
          s_axis_fiber_tdata = a_pairs;
        end else begin
          s_axis_fiber_tvalid = edge_number >= load_edge && b_edge == NEVER;
          s_axis_fiber_tuser = B_NEXT;
          s_axis_fiber_tdata = b_pairs;
        end

        // read
        s_axil_arvalid = target != NEVER && edge_number >= target && address_edge == NEVER;
        s_axil_araddr = address;

        @(posedge sample_clk);
        if (s_axis_fiber_tvalid && s_axis_fiber_tready) begin
          if (a_edge == NEVER) a_edge = edge_number;
          else b_edge = edge_number;
        end

        if (m_axis_result_tvalid && m_axis_result_tready) begin
          expected = beats == 0 ? {96'd0, FP32_THREE} : 128'd0;
          if (m_axis_result_tid != tile[2:0] || m_axis_result_tuser[0] != (beats == 0) ||
              m_axis_result_tlast != (beats == 63) || m_axis_result_tdata != expected)
            fail($sformatf("result beat %0d at %0s: tid %0d, tuser %0d, tlast %0d, data 0x%032h", beats,
                           relative(edge_number - load_edge), m_axis_result_tid, m_axis_result_tuser,
                           m_axis_result_tlast, m_axis_result_tdata));
          if (beats == 0) first_beat = edge_number - load_edge;
          if (beats == 63) last_beat = edge_number - load_edge;
          beats = beats + 1;
        end

        if (address_edge != NEVER && raised_edge == NEVER && s_axil_rvalid) begin
          raised_edge = edge_number - 1;
          data = s_axil_rdata;
          code = s_axil_rresp;
        end
        if (aclk_edge(edge_number)) begin
          if (raised_edge != NEVER) begin
            index = address_edge - load_edge - FIRST_OFFSET;
            if (index < 0 || index >= SPAN) begin
              fail($sformatf("read accepted at %0s, outside the sweep", relative(address_edge - load_edge)));
            end else if (read_seen[index]) begin
              fail($sformatf("second read accepted at %0s", relative(address_edge - load_edge)));
            end else begin
              read_seen[index] = 1'b1;
              read_status[index] = data;
              read_answered[index] = raised_edge - load_edge;
              read_code[index] = code;
              read_on_aclk[index] = aclk_edge(load_edge);
              if (raised_edge - address_edge < latency_least) latency_least = raised_edge - address_edge;
              if (raised_edge - address_edge > latency_most) latency_most = raised_edge - address_edge;
            end
            reads = reads + 1;
            address_edge = NEVER;
            raised_edge = NEVER;
            if (last_offset != NEVER) target_limit = last_offset;
            else if (last_beat != NEVER) target_limit = last_beat + TAIL;
            else target_limit = NEVER;
            if (stride == 0 || target + stride - load_edge > target_limit) target = NEVER;
            else target = target + stride;
          end
          if (s_axil_arvalid && s_axil_arready) address_edge = edge_number;
        end

        if (target != NEVER && address_edge == NEVER && edge_number > target + 40) begin
          fail($sformatf("read planned at %0s not accepted", relative(target - load_edge)));
          done = 1'b1;
        end
        if (address_edge != NEVER && raised_edge == NEVER && edge_number > address_edge + 40) begin
          fail($sformatf("read accepted at %0s not answered", relative(address_edge - load_edge)));
          done = 1'b1;
        end
        if (edge_number > load_edge + RUN_LIMIT) begin
          fail($sformatf("run with reads from %0s timed out with %0d result beats", relative(first_offset), beats));
          done = 1'b1;
        end
        if (target == NEVER && address_edge == NEVER && b_edge != NEVER) done = 1'b1;
      end
      s_axis_fiber_tvalid = 1'b0;
      s_axil_arvalid = 1'b0;

      if (a_edge != load_edge - gap || b_edge != load_edge)
        fail($sformatf("run with reads from %0s: A beat accepted at %0s and B beat at %0s, planned at %0s and F",
                       relative(first_offset), relative(a_edge == NEVER ? NEVER : a_edge - load_edge),
                       relative(b_edge == NEVER ? NEVER : b_edge - load_edge), relative(-gap)));
      if (last_offset == NEVER) begin
        if (beats != 64) fail($sformatf("run with reads from %0s: %0d result beats", relative(first_offset), beats));
        if (packet_first == NEVER) begin
          packet_first = first_beat;
          packet_last = last_beat;
        end else if (first_beat != packet_first || last_beat != packet_last) begin
          fail($sformatf("run with reads from %0s: packet left from %0s to %0s, in the first run from %0s to %0s",
                         relative(first_offset), relative(first_beat), relative(last_beat), relative(packet_first),
                         relative(packet_last)));
        end
      end
    end
  endtask

  function automatic string read_label(input integer index);
    string phase;
    phase = read_on_aclk[index] ? "on" : "between";
    return $sformatf("read accepted at %0s and answered at %0s, F %0s s_axil_aclk edges",
                     relative(index + FIRST_OFFSET), relative(read_answered[index]), phase);
  endfunction

  // A read may return STATUS as it stood at any clk edge from its address handshake to the edge that raises rvalid,
  // because the interface bounds the read's latency but leaves that edge open. A bit is only judged in a read
  // whose whole span lies where the bit has one known value. The value at an edge is the one registered before it.
  function automatic logic known(input integer address, input integer answered, input integer from_edge,
                                 input integer to_edge);
    return address >= from_edge && answered <= to_edge;
  endfunction

  // single rise and fall over the reads in handshake order, and the known values
  task judge_bit(input string label, input integer bit_index, input integer low_until, input integer high_from,
                 input integer high_until, input integer zero_from, input logic whole_life,
                 output integer last_fall);
    integer index;
    integer offset;
    integer rises;
    integer falls;
    logic   value;
    logic   previous;
    string  rise_list;
    string  fall_list;
    string  pattern;
    begin
      rises = 0;
      falls = 0;
      previous = 1'b0;
      rise_list = "";
      fall_list = "";
      pattern = "";
      last_fall = NEVER;
      for (index = 0; index < SPAN; index = index + 1) begin
        if (read_seen[index]) begin
          offset = index + FIRST_OFFSET;
          value = read_status[index][bit_index];
          pattern = $sformatf("%0s%0d", pattern, value);
          if (value && !previous) begin
            rises = rises + 1;
            rise_list = {rise_list, " ", relative(offset)};
          end
          if (!value && previous) begin
            falls = falls + 1;
            fall_list = {fall_list, " ", relative(offset)};
            last_fall = offset;
          end
          previous = value;

          if (value && known(offset, read_answered[index], NEGATIVE_INFINITY, low_until))
            fail($sformatf("%0s: %0s bit 1 in 0x%08h, must be 0 up to %0s", read_label(index), label,
                           read_status[index], relative(low_until)));
          if (value && known(offset, read_answered[index], zero_from, NEVER))
            fail($sformatf("%0s: %0s bit 1 in 0x%08h, must be 0 from %0s", read_label(index), label,
                           read_status[index], relative(zero_from)));
          if (!value && known(offset, read_answered[index], high_from, high_until))
            fail($sformatf("%0s: %0s bit 0 in 0x%08h, must be 1 from %0s to %0s", read_label(index), label,
                           read_status[index], relative(high_from), relative(high_until)));
        end
      end
      if (rises == 0) rise_list = " none";
      if (falls == 0) fall_list = " none";
      if (rises > 1 || falls > 1 || (whole_life && (rises != 1 || falls != 1)))
        fail($sformatf("%0s bit rises %0d times (at%0s) and falls %0d times (at%0s), reads from %0s: %0s", label,
                       rises, rise_list, falls, fall_list, relative(FIRST_OFFSET), pattern));
      if (verbose) $display("%0s, %0s bit from %0s: %0s", sweep_name, label, relative(FIRST_OFFSET), pattern);
    end
  endtask

  // Edges are relative to F, the B beat's handshake. The A beat leaves the input register and opens the load at
  // F - gap + 1, and the B beat, the last, leaves at F + 1. Beat 0 and beat 63 of the packet are known only when
  // the sweep covers the load's whole life.
  task judge_sweep(input integer tile, input integer gap, input integer last_offset, input logic whole_life);
    integer index;
    integer offset;
    integer other;
    integer on_aclk;
    integer between;
    integer open_edge;
    integer last_leaves;
    integer fall;
    integer after_first;
    integer held_until;
    integer after_last;
    logic [31:0] others;
    begin
      on_aclk = 0;
      between = 0;
      others = 32'd0;
      for (other = 0; other < 8; other = other + 1)
        if (other != tile) others = others | (32'h0101_0101 << other);
      for (offset = FIRST_OFFSET; offset <= last_offset; offset = offset + 1)
        if (!read_seen[offset - FIRST_OFFSET]) fail($sformatf("no read accepted at %0s", relative(offset)));

      for (index = 0; index < SPAN; index = index + 1) begin
        if (read_seen[index]) begin
          offset = index + FIRST_OFFSET;
          if (read_on_aclk[index]) on_aclk = on_aclk + 1;
          else between = between + 1;
          if (read_code[index] != OKAY)
            fail($sformatf("%0s: response %0d", read_label(index), read_code[index]));
          if (read_answered[index] - offset > READ_LIMIT)
            fail($sformatf("%0s: later than four s_axil_aclk cycles", read_label(index)));
          if (!read_status[index][8 + tile])
            fail($sformatf("%0s: free-set bit 0 in 0x%08h with one load on the tile", read_label(index),
                           read_status[index]));
          if ((read_status[index] & others) != (STATUS_IDLE & others))
            fail($sformatf("%0s: 0x%08h, other tiles not idle", read_label(index), read_status[index]));
        end
      end
      if (on_aclk == 0 || between == 0)
        fail($sformatf("%0d reads with F on an s_axil_aclk edge and %0d with F between them", on_aclk, between));

      open_edge = 1 - gap;
      last_leaves = 1;
      judge_bit("open-load", 16 + tile, open_edge, open_edge + STATUS_LAG + 1, last_leaves + FALL_DELAY,
                last_leaves + FALL_DELAY + 1, 1'b1, fall);
      open_fall.push_back(fall);
      if (loads_first == NEVER)
        fail("LOADS never read as 1, so the fall of the open-load bit cannot be placed");
      else if (fall < loads_first + FALL_DELAY || fall > loads_first + FALL_DELAY + 1)
        fail($sformatf("open-load bit last falls at handshake %0s, must fall at %0s or %0s", relative(fall),
                       relative(loads_first + FALL_DELAY), relative(loads_first + FALL_DELAY + 1)));

      after_first = whole_life ? packet_first + STATUS_LAG + 1 : NEVER;
      held_until = whole_life ? packet_last : NEGATIVE_INFINITY;
      after_last = whole_life ? packet_last + STATUS_LAG + 1 : NEVER;
      judge_bit("computing", tile, last_leaves + 1, NEVER, NEGATIVE_INFINITY, after_first, whole_life, fall);
      judge_bit("result-held", 24 + tile, last_leaves + 1, after_first, held_until, after_last, whole_life, fall);
    end
  endtask

  task begin_sweep(input string name);
    integer index;
    begin
      sweep_name = name;
      sweep_failures = 0;
      packet_first = NEVER;
      packet_last = NEVER;
      for (index = 0; index < SPAN; index = index + 1) read_seen[index] = 1'b0;
    end
  endtask

  task end_sweep;
    begin
      sweeps = sweeps + 1;
      if (sweep_failures == 0) sweeps_passed = sweeps_passed + 1;
      if (sweep_failures == 0) $display("%0s: pass", sweep_name);
      else $display("%0s: %0d failures", sweep_name, sweep_failures);
    end
  endtask

  // one read a run, its handshake moved edge by edge
  task single_sweep(input integer tile, input integer gap);
    integer offset;
    begin
      begin_sweep($sformatf("tile %0d, A at %0s, one read a run from %0s to %0s", tile, relative(-gap),
                            relative(FIRST_OFFSET), relative(LAST_OFFSET)));
      for (offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset = offset + 1)
        run(tile, gap, STATUS_ADDRESS, offset, 0, LAST_OFFSET);
      judge_sweep(tile, gap, LAST_OFFSET, 1'b0);
      end_sweep();
    end
  endtask

  // A read every 8 edges, in 8 runs that start one edge apart, so every edge is covered once.
  task stride_sweep(input integer tile, input integer gap);
    integer start;
    begin
      begin_sweep($sformatf("tile %0d, A at %0s, reads every %0d edges from %0s to %0s", tile, relative(-gap),
                            STRIDE, relative(FIRST_OFFSET), relative(LAST_OFFSET)));
      for (start = 0; start < STRIDE; start = start + 1)
        run(tile, gap, STATUS_ADDRESS, FIRST_OFFSET + start, STRIDE, LAST_OFFSET);
      judge_sweep(tile, gap, LAST_OFFSET, 1'b0);
      end_sweep();
    end
  endtask

  task life_sweep(input integer tile, input integer gap);
    integer start;
    begin
      begin_sweep($sformatf("tile %0d, A at %0s, reads every %0d edges until the packet has left", tile,
                            relative(-gap), STRIDE));
      for (start = 0; start < STRIDE; start = start + 1)
        run(tile, gap, STATUS_ADDRESS, FIRST_OFFSET + start, STRIDE, NEVER);
      if (packet_first == NEVER || packet_last == NEVER) begin
        fail("no complete result packet");
        judge_sweep(tile, gap, FIRST_OFFSET, 1'b0);
      end else begin
        judge_sweep(tile, gap, packet_last + TAIL - STRIDE + 1, 1'b1);
      end
      end_sweep();
    end
  endtask

  // LOADS shows the load from edge F or F + 1. With every read sampling its register at one fixed edge after its
  // handshake, the first read that shows the count places the open-load fall at F + 6 to within one edge.
  task loads_sweep(input integer tile);
    integer start;
    integer index;
    integer offset;
    integer rises;
    logic   previous;
    begin
      begin_sweep($sformatf("tile %0d, A at F-1, LOADS read every %0d edges from %0s to %0s", tile, STRIDE,
                            relative(FIRST_OFFSET), relative(LOADS_LAST_OFFSET)));
      for (start = 0; start < STRIDE; start = start + 1)
        run(tile, 1, LOADS_ADDRESS, FIRST_OFFSET + start, STRIDE, LOADS_LAST_OFFSET);
      loads_first = NEVER;
      rises = 0;
      previous = 1'b0;
      for (offset = FIRST_OFFSET; offset <= LOADS_LAST_OFFSET; offset = offset + 1) begin
        index = offset - FIRST_OFFSET;
        if (!read_seen[index]) begin
          fail($sformatf("no read accepted at %0s", relative(offset)));
        end else begin
          if (read_code[index] != OKAY) fail($sformatf("%0s: response %0d", read_label(index), read_code[index]));
          if (read_status[index] > 32'd1)
            fail($sformatf("%0s: LOADS %0d after one load", read_label(index), read_status[index]));
          if (read_status[index] != 32'd0 && known(offset, read_answered[index], NEGATIVE_INFINITY, 0))
            fail($sformatf("%0s: LOADS %0d, must be 0 up to F", read_label(index), read_status[index]));
          if (read_status[index] != 32'd1 && known(offset, read_answered[index], 2, NEVER))
            fail($sformatf("%0s: LOADS %0d, must be 1 from F+2", read_label(index), read_status[index]));
          if (read_status[index][0] && !previous) begin
            rises = rises + 1;
            if (loads_first == NEVER) loads_first = offset;
          end
          previous = read_status[index][0];
        end
      end
      if (rises != 1) fail($sformatf("LOADS rises %0d times", rises));
      if (verbose) $display("%0s: first read as 1 at %0s", sweep_name, relative(loads_first));
      end_sweep();
    end
  endtask

  integer fall;
  logic   falls_agree;

  initial begin
    failed = 0;
    sweeps = 0;
    sweeps_passed = 0;
    reads = 0;
    latency_least = NEVER;
    loads_first = NEVER;
    latency_most = 0;
    verbose = $test$plusargs("verbose");
    a_pairs = fiber_beat(10, 10);
    b_pairs = fiber_beat(20, 20);

    start_engine;
    repeat (8) @(negedge clk);

    loads_sweep(3);
    single_sweep(3, 1);
    single_sweep(0, 1);
    single_sweep(7, 1);
    life_sweep(3, 1);
    stride_sweep(3, 2);
    stride_sweep(3, 3);
    stride_sweep(3, 4);

    // read latency and the open-load fall across sweeps
    sweep_name = "all sweeps";
    if (latency_least != latency_most)
      fail($sformatf("reads answered %0d to %0d edges after their handshake, so the read's sample edge is not fixed",
                     latency_least, latency_most));
    falls_agree = 1'b1;
    for (fall = 0; fall < open_fall.size(); fall = fall + 1)
      if (open_fall[fall] != open_fall[0]) falls_agree = 1'b0;
    if (!falls_agree) begin
      fail("the open-load bit falls at different handshake edges:");
      for (fall = 0; fall < open_fall.size(); fall = fall + 1) $display("  %0s", relative(open_fall[fall]));
    end
    if (loads_first != NEVER)
      $display("LOADS first read as 1 at handshake %0s, so the open-load bit must fall at %0s or %0s",
               relative(loads_first), relative(loads_first + FALL_DELAY), relative(loads_first + FALL_DELAY + 1));
    if (falls_agree) $display("open-load bit falls at handshake %0s in every sweep", relative(open_fall[0]));

    $display("status sweep: %0d of %0d sweeps passed, %0d failures, %0d reads in %0d cycles", sweeps_passed, sweeps,
             failed, reads, cycle);
    if (failed == 0) $display("STATUS SWEEP PASS");
    else $display("STATUS SWEEP FAIL");
    $finish;
  end

endmodule
