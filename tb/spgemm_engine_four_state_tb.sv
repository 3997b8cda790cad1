module spgemm_engine_four_state_tb;

  `include "spgemm_engine_dut.svh"

  integer cycle;
  integer checked_cycles;
  integer unknown_count;
  integer first_checked_cycle;
  integer result_beats;
  logic   sample_clk;
  logic   judge_scan_out;

  // s_axil_aclk rises with every second rising edge of clk
  initial begin
    clk = 1'b0;
    s_axil_aclk = 1'b0;
    sample_clk = 1'b0;
    cycle = 0;
    #0.5;
    forever begin
      cycle = cycle + 1;
      clk = 1'b1;
      s_axil_aclk = ~s_axil_aclk;
      sample_clk = 1'b0;
      #0.5;
      clk = 1'b0;
      #0.25;
      sample_clk = 1'b1;
      #0.25;
    end
  end

  // every control output, named, judged once the first reset has acted
  task check_known(input [8*24-1:0] name, input integer width, input [35:0] value);
    begin
      if (^(value & ((36'd1 << width) - 36'd1)) === 1'bx) begin
        unknown_count = unknown_count + 1;
        if (unknown_count <= 20) $display("cycle %0d: %0s is unknown (%b)", cycle + 1, name, value);
      end
    end
  endtask

  always @(posedge sample_clk) begin
    if (cycle + 1 >= first_checked_cycle) begin
      checked_cycles = checked_cycles + 1;
      check_known("s_axis_fiber_tready", 1, {35'd0, s_axis_fiber_tready});
      check_known("m_axis_result_tvalid", 1, {35'd0, m_axis_result_tvalid});
      check_known("m_axis_result_tlast", 1, {35'd0, m_axis_result_tlast});
      check_known("m_axis_result_tid", 3, {33'd0, m_axis_result_tid});
      check_known("m_axis_result_tuser", 1, {35'd0, m_axis_result_tuser});
      check_known("s_axil_awready", 1, {35'd0, s_axil_awready});
      check_known("s_axil_wready", 1, {35'd0, s_axil_wready});
      check_known("s_axil_bvalid", 1, {35'd0, s_axil_bvalid});
      check_known("s_axil_bresp", 2, {34'd0, s_axil_bresp});
      check_known("s_axil_arready", 1, {35'd0, s_axil_arready});
      check_known("s_axil_rvalid", 1, {35'd0, s_axil_rvalid});
      check_known("s_axil_rresp", 2, {34'd0, s_axil_rresp});
      if (judge_scan_out) check_known("scan_out", 36, scan_out);
    end
    if (m_axis_result_tvalid === 1'b1 && m_axis_result_tready === 1'b1) result_beats = result_beats + 1;
  end

  // payload is unknown whenever its valid is low
  task stream_idle;
    begin
      s_axis_fiber_tvalid = 1'b0;
      s_axis_fiber_tdata = {256{1'bx}};
      s_axis_fiber_tkeep = {32{1'bx}};
      s_axis_fiber_tlast = 1'b0;
      s_axis_fiber_tdest = 3'd0;
      s_axis_fiber_tuser = 2'd0;
    end
  endtask

  task send_beat(input [2:0] tile, input [1:0] user, input last, input [31:0] keep, input [255:0] data);
    integer waited;
    begin
      waited = 0;
      s_axis_fiber_tvalid = 1'b1;
      s_axis_fiber_tdest = tile;
      s_axis_fiber_tuser = user;
      s_axis_fiber_tlast = last;
      s_axis_fiber_tkeep = keep;
      s_axis_fiber_tdata = data;
      @(posedge sample_clk);
      while (s_axis_fiber_tready !== 1'b1 && waited < 2000) begin
        @(posedge sample_clk);
        waited = waited + 1;
      end
      @(negedge clk);
      stream_idle;
    end
  endtask

  task axi_drive_point;
    begin
      @(negedge clk);
      while (cycle % 2 != 0) @(negedge clk);
    end
  endtask

  task axi_sample_point;
    begin
      @(posedge sample_clk);
      while (cycle % 2 != 0) @(posedge sample_clk);
    end
  endtask

  task axi_write(input [11:0] address, input [31:0] data);
    reg address_done;
    reg data_done;
    integer waited;
    begin
      address_done = 1'b0;
      data_done = 1'b0;
      waited = 0;
      axi_drive_point;
      s_axil_awvalid = 1'b1;
      s_axil_awaddr = address;
      s_axil_wvalid = 1'b1;
      s_axil_wdata = data;
      s_axil_wstrb = 4'hF;
      while (!(address_done && data_done) && waited < 200) begin
        axi_sample_point;
        if (s_axil_awready === 1'b1) address_done = 1'b1;
        if (s_axil_wready === 1'b1) data_done = 1'b1;
        axi_drive_point;
        if (address_done) begin
          s_axil_awvalid = 1'b0;
          s_axil_awaddr = 12'd0;
        end
        if (data_done) begin
          s_axil_wvalid = 1'b0;
          s_axil_wdata = {32{1'bx}};
          s_axil_wstrb = {4{1'bx}};
        end
        waited = waited + 1;
      end
      s_axil_bready = 1'b1;
      axi_sample_point;
      while (s_axil_bvalid !== 1'b1 && waited < 400) begin
        axi_sample_point;
        waited = waited + 1;
      end
      axi_drive_point;
      s_axil_bready = 1'b0;
    end
  endtask

  task axi_read(input [11:0] address);
    integer waited;
    begin
      waited = 0;
      axi_drive_point;
      s_axil_arvalid = 1'b1;
      s_axil_araddr = address;
      axi_sample_point;
      while (s_axil_arready !== 1'b1 && waited < 200) begin
        axi_sample_point;
        waited = waited + 1;
      end
      axi_drive_point;
      s_axil_arvalid = 1'b0;
      s_axil_araddr = 12'd0;
      s_axil_rready = 1'b1;
      axi_sample_point;
      while (s_axil_rvalid !== 1'b1 && waited < 400) begin
        axi_sample_point;
        waited = waited + 1;
      end
      axi_drive_point;
      s_axil_rready = 1'b0;
    end
  endtask

  initial begin
    checked_cycles = 0;
    unknown_count = 0;
    first_checked_cycle = 12;
    // a netlist's chains end on registers without reset
    judge_scan_out = !$test$plusargs("netlist");
    result_beats = 0;
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    stream_idle;
    m_axis_result_tready = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = 12'd0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = {32{1'bx}};
    s_axil_wstrb = {4{1'bx}};
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 12'd0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = 36'd0;

    // both resets, then a one-by-one load whose packet drains
    repeat (8) @(negedge clk);
    s_axil_aresetn = 1'b1;
    repeat (24) @(negedge clk);
    rst_n = 1'b1;
    m_axis_result_tready = 1'b1;
    repeat (40) @(negedge clk);
    axi_write(12'h010, 32'd1);
    axi_write(12'h014, 32'd1);
    axi_read(12'h000);
    send_beat(3'd0, 2'b10, 1'b1, 32'h0000_00FF, {192'd0, 16'd4, 16'h4000, 16'd2, 16'h3F80});
    send_beat(3'd0, 2'b01, 1'b1, 32'h0000_00FF, {192'd0, 16'd4, 16'h4040, 16'd3, 16'h3F80});
    while (result_beats < 64 && cycle < 20000) @(negedge clk);
    axi_read(12'h020);
    axi_read(12'h034);
    repeat (20) @(negedge clk);

    $display("four-state: %0d cycles checked from edge %0d, %0d result beats, %0d unknown control outputs%0s",
             checked_cycles, first_checked_cycle, result_beats, unknown_count, judge_scan_out ? "" : ", scan_out not judged");
    if (unknown_count == 0 && result_beats == 64) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
