module spgemm_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axil_aclk,
  input  logic         s_axil_aresetn,

  input  logic         s_axis_fiber_tvalid,
  output logic         s_axis_fiber_tready,
  input  logic [255:0] s_axis_fiber_tdata,
  input  logic [31:0]  s_axis_fiber_tkeep,
  input  logic         s_axis_fiber_tlast,
  input  logic [2:0]   s_axis_fiber_tdest,
  input  logic [1:0]   s_axis_fiber_tuser,

  output logic         m_axis_result_tvalid,
  input  logic         m_axis_result_tready,
  output logic [127:0] m_axis_result_tdata,
  output logic         m_axis_result_tlast,
  output logic [2:0]   m_axis_result_tid,
  output logic [0:0]   m_axis_result_tuser,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);

  // must equal the default of INTERSECTION_WIDTH in spgemm_tile, which is never overridden
  localparam int INTERSECTION_WIDTH = 3;

  // resets
  logic            reset_sample_n;
  logic [7:0]      tile_reset_n;
  logic            distributor_reset_n;
  logic            collector_reset_n;
  logic            register_reset_n;

  // fiber bus
  logic [7:0]      fib_valid;
  logic [255:0]    fib_data;
  logic [7:0]      fib_pair_valid;
  logic            fib_keep_error;
  logic            fib_last;
  logic            fib_operand;
  logic            fib_first;
  logic            fib_end;
  logic            fib_close;
  logic [4:0]      fib_rows;
  logic [4:0]      fib_cols;
  logic [16:0]     fib_k_dim;
  logic [7:0]      ld_credit;

  // result pull
  logic [7:0]      res_ready;
  logic [7:0]      res_request;
  logic [7:0]      res_valid;
  logic [255:0]    res_data;
  logic [7:0]      res_last;
  logic [7:0]      res_error;

  // tile status
  logic [7:0]      sts_computing;
  logic [7:0]      sts_loading;
  logic [7:0]      sts_result_held;
  logic [23:0]     sts_products;
  logic [7:0]      sts_short;
  logic [7:0]      sts_order;
  logic [7:0]      sts_capacity;

  // registers and events
  logic [4:0]      tile_rows;
  logic [4:0]      tile_cols;
  logic [16:0]     k_dim;
  logic [7:0]      free_set;
  logic [7:0]      open_load;
  logic            load_opened;
  logic            beat_dropped;
  logic            keep_event;
  logic            cut_event;
  logic [7:0]      packet_active;
  logic            packet_sent;
  logic [7:0]      result_error_event;

  // register port handshake
  logic            register_ready;
  logic            request;
  logic            request_write;
  logic [9:0]      request_address;
  logic [31:0]     request_data;
  logic [3:0]      request_strobe;
  logic            acknowledge;
  logic [31:0]     response_data;
  logic            response_error;

  spgemm_reset_control u_reset_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reset_sample_n      (reset_sample_n),
    .tile_reset_n        (tile_reset_n),
    .distributor_reset_n (distributor_reset_n),
    .collector_reset_n   (collector_reset_n),
    .register_reset_n    (register_reset_n)
  );

  spgemm_distributor u_distributor (
    .clk                 (clk),
    .rst_n               (distributor_reset_n),
    .test_enable         (scan_en),
    .s_axis_fiber_tvalid (s_axis_fiber_tvalid),
    .s_axis_fiber_tready (s_axis_fiber_tready),
    .s_axis_fiber_tdata  (s_axis_fiber_tdata),
    .s_axis_fiber_tkeep  (s_axis_fiber_tkeep),
    .s_axis_fiber_tlast  (s_axis_fiber_tlast),
    .s_axis_fiber_tdest  (s_axis_fiber_tdest),
    .s_axis_fiber_tuser  (s_axis_fiber_tuser),
    .tile_rows           (tile_rows),
    .tile_cols           (tile_cols),
    .k_dim               (k_dim),
    .fib_valid           (fib_valid),
    .fib_data            (fib_data),
    .fib_pair_valid      (fib_pair_valid),
    .fib_keep_error      (fib_keep_error),
    .fib_last            (fib_last),
    .fib_operand         (fib_operand),
    .fib_first           (fib_first),
    .fib_end             (fib_end),
    .fib_close           (fib_close),
    .fib_rows            (fib_rows),
    .fib_cols            (fib_cols),
    .fib_k_dim           (fib_k_dim),
    .ld_credit           (ld_credit),
    .free_set            (free_set),
    .open_load           (open_load),
    .load_opened         (load_opened),
    .beat_dropped        (beat_dropped),
    .keep_event          (keep_event),
    .cut_event           (cut_event)
  );

  spgemm_collector u_collector (
    .clk                  (clk),
    .rst_n                (collector_reset_n),
    .test_enable          (scan_en),
    .res_ready            (res_ready),
    .res_request          (res_request),
    .res_valid            (res_valid),
    .res_data             (res_data),
    .res_last             (res_last),
    .res_error            (res_error),
    .m_axis_result_tvalid (m_axis_result_tvalid),
    .m_axis_result_tready (m_axis_result_tready),
    .m_axis_result_tdata  (m_axis_result_tdata),
    .m_axis_result_tlast  (m_axis_result_tlast),
    .m_axis_result_tid    (m_axis_result_tid),
    .m_axis_result_tuser  (m_axis_result_tuser),
    .packet_active        (packet_active),
    .packet_sent          (packet_sent),
    .result_error         (result_error_event)
  );

  spgemm_register_file #(
    .INTERSECTION_WIDTH (INTERSECTION_WIDTH)
  ) u_register_file (
    .clk                (clk),
    .rst_n              (register_reset_n),
    .reset_sample_n     (reset_sample_n),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .request_strobe     (request_strobe),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .response_error     (response_error),
    .register_ready     (register_ready),
    .tile_rows          (tile_rows),
    .tile_cols          (tile_cols),
    .k_dim              (k_dim),
    .sts_computing      (sts_computing),
    .sts_loading        (sts_loading),
    .sts_result_held    (sts_result_held),
    .sts_products       (sts_products),
    .sts_short          (sts_short),
    .sts_order          (sts_order),
    .sts_capacity       (sts_capacity),
    .free_set           (free_set),
    .open_load          (open_load),
    .load_opened        (load_opened),
    .beat_dropped       (beat_dropped),
    .keep_event         (keep_event),
    .cut_event          (cut_event),
    .packet_active      (packet_active),
    .packet_sent        (packet_sent),
    .result_error_event (result_error_event)
  );

  spgemm_axil_interface u_axil_interface (
    .s_axil_aclk     (s_axil_aclk),
    .s_axil_aresetn  (s_axil_aresetn),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .register_ready  (register_ready),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  for (genvar t = 0; t < 8; t++) begin : g_tile
    spgemm_tile u_tile (
      .clk             (clk),
      .rst_n           (tile_reset_n[t]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[4*t +: 4]),
      .scan_out        (scan_out[4*t +: 4]),
      .fib_valid       (fib_valid[t]),
      .fib_data        (fib_data),
      .fib_pair_valid  (fib_pair_valid),
      .fib_keep_error  (fib_keep_error),
      .fib_last        (fib_last),
      .fib_operand     (fib_operand),
      .fib_first       (fib_first),
      .fib_end         (fib_end),
      .fib_close       (fib_close),
      .fib_rows        (fib_rows),
      .fib_cols        (fib_cols),
      .fib_k_dim       (fib_k_dim),
      .ld_credit       (ld_credit[t]),
      .res_ready       (res_ready[t]),
      .res_request     (res_request[t]),
      .res_valid       (res_valid[t]),
      .res_data        (res_data[32*t +: 32]),
      .res_last        (res_last[t]),
      .res_error       (res_error[t]),
      .sts_computing   (sts_computing[t]),
      .sts_loading     (sts_loading[t]),
      .sts_result_held (sts_result_held[t]),
      .sts_products    (sts_products[3*t +: 3]),
      .sts_short       (sts_short[t]),
      .sts_order       (sts_order[t]),
      .sts_capacity    (sts_capacity[t])
    );
  end

  // the top's own chains are stitched by the flow
  assign scan_out[35:32] = 4'd0;

endmodule
