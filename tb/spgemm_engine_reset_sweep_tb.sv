module spgemm_engine_reset_sweep_tb;

  `include "spgemm_engine_dut.svh"

  localparam integer NEVER = 1 << 30;
  localparam integer WRITE = 0;
  localparam integer READ = 1;
  localparam integer BOTH = 2;
  localparam [11:0] TILE_ROWS_ADDRESS = 12'h010;
  localparam [11:0] TILE_COLS_ADDRESS = 12'h014;
  localparam [31:0] DIMENSION_RESET = 32'd16;
  localparam [31:0] ROWS_BEFORE = 32'd9;
  localparam [31:0] ROWS_WRITTEN = 32'd14;
  localparam [31:0] COLS_BEFORE = 32'd4;

  integer passed;
  integer failed;
  integer cases;
  logic   armed;
  logic   verbose;

  `include "spgemm_sweep_bench.svh"

  function automatic string relative(input integer edge_number, input integer reset_low);
    if (edge_number == NEVER) return "never";
    if (edge_number >= reset_low) return $sformatf("R0+%0d", edge_number - reset_low);
    return $sformatf("R0-%0d", reset_low - edge_number);
  endfunction

  task fail(input string message);
    begin
      failed = failed + 1;
      $display("FAIL edge %0d: %0s", cycle + 1, message);
    end
  endtask

  // Inputs are set after the falling edge and outputs judged at three quarters of the cycle, both for the next edge.
  // The monitor counts handshakes at each edge of s_axil_aclk and finds every response that has no transaction.
  integer monitor_edge;
  integer reset_low_edge;
  integer reset_high_edge;
  integer writes_addressed;
  integer writes_with_data;
  integer writes_answered;
  integer reads_addressed;
  integer reads_answered;

  always @(posedge sample_clk) begin
    monitor_edge = cycle + 1;
    if (!rst_n && (reset_low_edge == NEVER || reset_high_edge != NEVER)) begin
      reset_low_edge = monitor_edge;
      reset_high_edge = NEVER;
    end else if (rst_n && reset_low_edge != NEVER && reset_high_edge == NEVER) begin
      reset_high_edge = monitor_edge;
    end

    if (armed && aclk_edge(monitor_edge)) begin
      if (monitor_edge >= reset_low_edge + 3 && monitor_edge <= reset_high_edge + 16 &&
          ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready) ||
           (s_axil_arvalid && s_axil_arready)))
        fail($sformatf("transaction accepted at %0s, while the ready signals must be low",
                       relative(monitor_edge, reset_low_edge)));
      if (s_axil_bvalid && s_axil_bready) begin
        if (writes_answered >= writes_addressed || writes_answered >= writes_with_data)
          fail("write response with no write in flight");
        writes_answered = writes_answered + 1;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        if (reads_answered >= reads_addressed) fail("read response with no read in flight");
        reads_answered = reads_answered + 1;
      end
      if (s_axil_awvalid && s_axil_awready) writes_addressed = writes_addressed + 1;
      if (s_axil_wvalid && s_axil_wready) writes_with_data = writes_with_data + 1;
      if (s_axil_arvalid && s_axil_arready) reads_addressed = reads_addressed + 1;
    end
  end

  task axi_read(input [11:0] address, output [31:0] data);
    logic address_done;
    logic answered;
    integer waited;
    begin
      address_done = 1'b0;
      answered = 1'b0;
      waited = 0;
      data = 32'hDEAD_BEEF;
      while (!answered && waited < 100) begin
        @(negedge clk);
        s_axil_arvalid = !address_done;
        s_axil_araddr = address;
        @(posedge sample_clk);
        if (aclk_edge(cycle + 1)) begin
          if (s_axil_rvalid && address_done) begin
            answered = 1'b1;
            data = s_axil_rdata;
            if (s_axil_rresp != OKAY) fail($sformatf("read of 0x%03h answered %0d", address, s_axil_rresp));
          end
          if (s_axil_arvalid && s_axil_arready) address_done = 1'b1;
        end
        waited = waited + 1;
      end
      if (!answered) fail($sformatf("read of 0x%03h not answered", address));
      @(negedge clk);
      s_axil_arvalid = 1'b0;
    end
  endtask

  // sweep coverage, writes then reads
  integer answered_by_reset [2];
  integer accepted_before_answered_after [2];
  integer accepted_in_window [2];
  integer accepted_after_reset [2];

  function automatic void count_case(input integer channel, input logic presented, input integer accepted_edge,
                                     input integer reset_low, input integer reset_high);
    if (presented) answered_by_reset[channel] = answered_by_reset[channel] + 1;
    else if (accepted_edge < reset_low)
      accepted_before_answered_after[channel] = accepted_before_answered_after[channel] + 1;
    if (accepted_edge >= reset_low && accepted_edge <= reset_low + 2)
      accepted_in_window[channel] = accepted_in_window[channel] + 1;
    if (accepted_edge > reset_high) accepted_after_reset[channel] = accepted_after_reset[channel] + 1;
  endfunction

  // A write to TILE_ROWS, a read of TILE_COLS, or both to TILE_ROWS, first valid at valid_edge, with rst_n sampled low
  // from R0 = valid_edge + lead for length edges. A response raised by R0 finishes its transaction before the reset,
  // which then clears the register, and any other transaction is performed after the reset against the reset
  // register file. A response raised at the edge R0 itself counts as presented by R0, because an output change is
  // named by the edge that makes it (ready low from R0 + 2).
  task run_case(input integer kind, input integer lead, input integer length);
    integer valid_edge;
    integer reset_low;
    integer reset_high;
    integer edge_number;
    integer address_edge;
    integer data_edge;
    integer read_edge;
    integer write_edge;
    integer write_raised;
    integer write_taken;
    integer read_raised;
    integer read_taken;
    logic has_write;
    logic has_read;
    logic [11:0] read_address;
    logic [1:0] write_code;
    logic [1:0] read_code;
    logic [31:0] read_data;
    logic [31:0] register_value;
    logic [31:0] expected;
    logic write_presented;
    logic read_presented;
    logic done;
    logic timed_out;
    logic case_failed;
    string label;
    begin
      has_write = kind != READ;
      has_read = kind != WRITE;
      read_address = kind == READ ? TILE_COLS_ADDRESS : TILE_ROWS_ADDRESS;
      if (has_write) axi_write(TILE_ROWS_ADDRESS, ROWS_BEFORE);
      else axi_write(TILE_COLS_ADDRESS, COLS_BEFORE);

      valid_edge = cycle + 8;
      if (!aclk_edge(valid_edge)) valid_edge = valid_edge + 1;
      reset_low = valid_edge + lead;
      reset_high = reset_low + length;
      address_edge = has_write ? NEVER : 0;
      data_edge = has_write ? NEVER : 0;
      read_edge = has_read ? NEVER : 0;
      write_raised = NEVER;
      write_taken = has_write ? NEVER : 0;
      read_raised = NEVER;
      read_taken = has_read ? NEVER : 0;
      write_code = 2'd3;
      read_code = 2'd3;
      read_data = 32'hDEAD_BEEF;
      done = 1'b0;
      timed_out = 1'b0;
      while (!done) begin
        @(negedge clk);
        edge_number = cycle + 1;
        rst_n = !(edge_number >= reset_low && edge_number < reset_high);
        s_axil_awvalid = edge_number >= valid_edge && address_edge == NEVER;
        s_axil_awaddr = TILE_ROWS_ADDRESS;
        s_axil_wvalid = edge_number >= valid_edge && data_edge == NEVER;
        s_axil_wdata = ROWS_WRITTEN;
        s_axil_wstrb = 4'hF;
        s_axil_arvalid = edge_number >= valid_edge && read_edge == NEVER;
        s_axil_araddr = read_address;

        @(posedge sample_clk);
        write_edge = address_edge > data_edge ? address_edge : data_edge;
        if (has_write && write_edge != NEVER && write_raised == NEVER && s_axil_bvalid) begin
          write_raised = edge_number - 1;
          write_code = s_axil_bresp;
        end
        if (has_read && read_edge != NEVER && read_raised == NEVER && s_axil_rvalid) begin
          read_raised = edge_number - 1;
          read_code = s_axil_rresp;
          read_data = s_axil_rdata;
        end
        if (aclk_edge(edge_number)) begin
          if (write_raised != NEVER && write_taken == NEVER) write_taken = edge_number;
          if (read_raised != NEVER && read_taken == NEVER) read_taken = edge_number;
          if (s_axil_awvalid && s_axil_awready) address_edge = edge_number;
          if (s_axil_wvalid && s_axil_wready) data_edge = edge_number;
          if (s_axil_arvalid && s_axil_arready) read_edge = edge_number;
          done = write_taken != NEVER && read_taken != NEVER && edge_number > reset_high + 16 && s_axil_awready &&
                 s_axil_wready && s_axil_arready;
        end
        if (edge_number > reset_high + 80) begin
          done = 1'b1;
          timed_out = 1'b1;
        end
      end
      write_edge = address_edge > data_edge ? address_edge : data_edge;
      write_presented = write_raised <= reset_low;
      read_presented = read_raised <= reset_low;

      label = $sformatf("%0s, rst_n low for %0d, R0 %0s s_axil_aclk edges",
                        kind == WRITE ? "write of 14 to TILE_ROWS holding 9" :
                        kind == READ ? "read of TILE_COLS holding 4" : "write of 14 and read of TILE_ROWS holding 9",
                        length, aclk_edge(reset_low) ? "on" : "between");
      if (has_write)
        label = $sformatf("%0s, write accepted at %0s, bvalid raised at %0s, taken at %0s", label,
                          relative(write_edge, reset_low), relative(write_raised, reset_low),
                          relative(write_taken, reset_low));
      if (has_read)
        label = $sformatf("%0s, read accepted at %0s, rvalid raised at %0s, taken at %0s", label,
                          relative(read_edge, reset_low), relative(read_raised, reset_low),
                          relative(read_taken, reset_low));
      case_failed = timed_out;
      if (timed_out) fail($sformatf("%0s: no response by R1+80", label));
      if (has_write && write_code != OKAY) begin
        fail($sformatf("%0s: write response %0d", label, write_code));
        case_failed = 1'b1;
      end
      if (has_read && read_code != OKAY) begin
        fail($sformatf("%0s: read response %0d", label, read_code));
        case_failed = 1'b1;
      end

      // a read waiting with a complete write is performed after it
      if (has_read && !timed_out) begin
        if (kind == READ) expected = read_presented ? COLS_BEFORE : DIMENSION_RESET;
        else expected = read_presented || !write_presented ? ROWS_WRITTEN : DIMENSION_RESET;
        if (read_data != expected) begin
          fail($sformatf("%0s: read returned %0d, expected %0d", label, read_data, expected));
          case_failed = 1'b1;
        end
      end

      if (!timed_out) begin
        axi_read(kind == READ ? TILE_COLS_ADDRESS : TILE_ROWS_ADDRESS, register_value);
        expected = has_write && !write_presented ? ROWS_WRITTEN : DIMENSION_RESET;
        if (register_value != expected) begin
          fail($sformatf("%0s: %0s reads %0d after the reset, expected %0d", label,
                         kind == READ ? "TILE_COLS" : "TILE_ROWS", register_value, expected));
          case_failed = 1'b1;
        end
      end

      cases = cases + 1;
      if (!case_failed) passed = passed + 1;
      if (verbose) $display("%0s %0s", case_failed ? "FAIL" : "pass", label);
      if (has_write) count_case(0, write_presented, write_edge, reset_low, reset_high);
      if (has_read) count_case(1, read_presented, read_edge, reset_low, reset_high);
    end
  endtask

  integer kind;
  integer length;
  integer lead;
  integer channel;

  initial begin
    passed = 0;
    failed = 0;
    cases = 0;
    armed = 1'b0;
    verbose = $test$plusargs("verbose");
    reset_low_edge = NEVER;
    reset_high_edge = NEVER;
    writes_addressed = 0;
    writes_with_data = 0;
    writes_answered = 0;
    reads_addressed = 0;
    reads_answered = 0;
    for (channel = 0; channel < 2; channel = channel + 1) begin
      answered_by_reset[channel] = 0;
      accepted_before_answered_after[channel] = 0;
      accepted_in_window[channel] = 0;
      accepted_after_reset[channel] = 0;
    end

    start_engine;
    repeat (24) @(negedge clk);
    armed = 1'b1;

    // the valid edge runs from 16 edges before R0 to 4 after it, so R0 falls at both phases of s_axil_aclk
    for (kind = WRITE; kind <= BOTH; kind = kind + 1)
      for (length = 1; length <= 3; length = length + 1)
        for (lead = 16; lead >= -4; lead = lead - 1)
          run_case(kind, lead, length);

    for (channel = 0; channel < 2; channel = channel + 1) begin
      $display({"%0s: %0d answered by R0, %0d accepted before R0 and answered after it, ",
                "%0d accepted from R0 to R0+2, %0d accepted after the reset"},
               channel == 0 ? "writes" : "reads", answered_by_reset[channel], accepted_before_answered_after[channel],
               accepted_in_window[channel], accepted_after_reset[channel]);
      if (answered_by_reset[channel] == 0 || accepted_before_answered_after[channel] == 0 ||
          accepted_in_window[channel] == 0 || accepted_after_reset[channel] == 0)
        fail($sformatf("the sweep misses a class of %0s", channel == 0 ? "write" : "read"));
    end
    $display("reset sweep: %0d of %0d cases passed, %0d failures in %0d cycles", passed, cases, failed, cycle);
    if (failed == 0) $display("RESET SWEEP PASS");
    else $display("RESET SWEEP FAIL");
    $finish;
  end

endmodule
