logic         clk;
logic         rst_n;
logic         s_axil_aclk;
logic         s_axil_aresetn;
logic         s_axis_fiber_tvalid;
logic         s_axis_fiber_tready;
logic [255:0] s_axis_fiber_tdata;
logic [31:0]  s_axis_fiber_tkeep;
logic         s_axis_fiber_tlast;
logic [2:0]   s_axis_fiber_tdest;
logic [1:0]   s_axis_fiber_tuser;
logic         m_axis_result_tvalid;
logic         m_axis_result_tready;
logic [127:0] m_axis_result_tdata;
logic         m_axis_result_tlast;
logic [2:0]   m_axis_result_tid;
logic [0:0]   m_axis_result_tuser;
logic         s_axil_awvalid;
logic         s_axil_awready;
logic [11:0]  s_axil_awaddr;
logic         s_axil_wvalid;
logic         s_axil_wready;
logic [31:0]  s_axil_wdata;
logic [3:0]   s_axil_wstrb;
logic         s_axil_bvalid;
logic         s_axil_bready;
logic [1:0]   s_axil_bresp;
logic         s_axil_arvalid;
logic         s_axil_arready;
logic [11:0]  s_axil_araddr;
logic         s_axil_rvalid;
logic         s_axil_rready;
logic [31:0]  s_axil_rdata;
logic [1:0]   s_axil_rresp;
logic         scan_en;
logic [35:0]  scan_in;
logic [35:0]  scan_out;

spgemm_engine dut (
  .clk                  (clk),
  .rst_n                (rst_n),
  .s_axil_aclk          (s_axil_aclk),
  .s_axil_aresetn       (s_axil_aresetn),
  .s_axis_fiber_tvalid  (s_axis_fiber_tvalid),
  .s_axis_fiber_tready  (s_axis_fiber_tready),
  .s_axis_fiber_tdata   (s_axis_fiber_tdata),
  .s_axis_fiber_tkeep   (s_axis_fiber_tkeep),
  .s_axis_fiber_tlast   (s_axis_fiber_tlast),
  .s_axis_fiber_tdest   (s_axis_fiber_tdest),
  .s_axis_fiber_tuser   (s_axis_fiber_tuser),
  .m_axis_result_tvalid (m_axis_result_tvalid),
  .m_axis_result_tready (m_axis_result_tready),
  .m_axis_result_tdata  (m_axis_result_tdata),
  .m_axis_result_tlast  (m_axis_result_tlast),
  .m_axis_result_tid    (m_axis_result_tid),
  .m_axis_result_tuser  (m_axis_result_tuser),
  .s_axil_awvalid       (s_axil_awvalid),
  .s_axil_awready       (s_axil_awready),
  .s_axil_awaddr        (s_axil_awaddr),
  .s_axil_wvalid        (s_axil_wvalid),
  .s_axil_wready        (s_axil_wready),
  .s_axil_wdata         (s_axil_wdata),
  .s_axil_wstrb         (s_axil_wstrb),
  .s_axil_bvalid        (s_axil_bvalid),
  .s_axil_bready        (s_axil_bready),
  .s_axil_bresp         (s_axil_bresp),
  .s_axil_arvalid       (s_axil_arvalid),
  .s_axil_arready       (s_axil_arready),
  .s_axil_araddr        (s_axil_araddr),
  .s_axil_rvalid        (s_axil_rvalid),
  .s_axil_rready        (s_axil_rready),
  .s_axil_rdata         (s_axil_rdata),
  .s_axil_rresp         (s_axil_rresp),
  .scan_en              (scan_en),
  .scan_in              (scan_in),
  .scan_out             (scan_out)
);
