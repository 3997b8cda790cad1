  localparam [1:0] OKAY = 2'd0;

  integer cycle;
  logic   sample_clk;

  // s_axil_aclk rises with every second rising edge of clk, at the odd edges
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

  function automatic logic aclk_edge(input integer edge_number);
    return edge_number % 2 == 1;
  endfunction

  task axi_write(input [11:0] address, input [31:0] data);
    logic address_done;
    logic data_done;
    logic answered;
    integer waited;
    begin
      address_done = 1'b0;
      data_done = 1'b0;
      answered = 1'b0;
      waited = 0;
      while (!answered && waited < 100) begin
        @(negedge clk);
        s_axil_awvalid = !address_done;
        s_axil_awaddr = address;
        s_axil_wvalid = !data_done;
        s_axil_wdata = data;
        s_axil_wstrb = 4'hF;
        @(posedge sample_clk);
        if (aclk_edge(cycle + 1)) begin
          if (s_axil_bvalid && address_done && data_done) begin
            answered = 1'b1;
            if (s_axil_bresp != OKAY)
              fail($sformatf("write of %0d to 0x%03h answered %0d", data, address, s_axil_bresp));
          end
          if (s_axil_awvalid && s_axil_awready) address_done = 1'b1;
          if (s_axil_wvalid && s_axil_wready) data_done = 1'b1;
        end
        waited = waited + 1;
      end
      if (!answered) fail($sformatf("write to 0x%03h not answered", address));
      @(negedge clk);
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
    end
  endtask

  // idle inputs, both resets, then the engine out of reset
  task start_engine;
    begin
      rst_n = 1'b0;
      s_axil_aresetn = 1'b0;
      s_axis_fiber_tvalid = 1'b0;
      s_axis_fiber_tdata = '0;
      s_axis_fiber_tkeep = '0;
      s_axis_fiber_tlast = 1'b0;
      s_axis_fiber_tdest = 3'd0;
      s_axis_fiber_tuser = 2'd0;
      m_axis_result_tready = 1'b1;
      s_axil_awvalid = 1'b0;
      s_axil_awaddr = 12'd0;
      s_axil_wvalid = 1'b0;
      s_axil_wdata = 32'd0;
      s_axil_wstrb = 4'd0;
      s_axil_bready = 1'b1;
      s_axil_arvalid = 1'b0;
      s_axil_araddr = 12'd0;
      s_axil_rready = 1'b1;
      scan_en = 1'b0;
      scan_in = 36'd0;

      repeat (8) @(negedge clk);
      s_axil_aresetn = 1'b1;
      repeat (8) @(negedge clk);
      rst_n = 1'b1;
    end
  endtask
