module spgemm_axil_interface (
  input  logic        s_axil_aclk,
  input  logic        s_axil_aresetn,

  // address bits 1 and 0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_awaddr,
  input  logic [11:0] s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  // handshake with the register file in the clk domain
  input  logic        register_ready,
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  logic       active;
  logic       port_ready;
  logic       write_address_held;
  logic       write_data_held;
  logic       read_address_held;
  logic [9:0] write_address;
  logic [9:0] read_address;
  logic       write_waiting;
  logic       read_waiting;
  logic       start_write;
  logic       start_read;
  logic       done;

  assign s_axil_awready = port_ready & ~write_address_held;
  assign s_axil_wready  = port_ready & ~write_data_held;
  assign s_axil_arready = port_ready & ~read_address_held;

  // ready rises in the second cycle after reset, once the register file is out of reset
  always_ff @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn) begin
      active     <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      active     <= 1'b1;
      port_ready <= active & register_ready;
    end
  end

  // address and data capture
  always_ff @(posedge s_axil_aclk) begin
    if (s_axil_awvalid & s_axil_awready) begin
      write_address <= s_axil_awaddr[11:2];
    end
    if (s_axil_wvalid & s_axil_wready) begin
      request_data   <= s_axil_wdata;
      request_strobe <= s_axil_wstrb;
    end
    if (s_axil_arvalid & s_axil_arready) begin
      read_address <= s_axil_araddr[11:2];
    end
  end

  // A new request waits for the acknowledge to fall, so a completion left over from a transfer dropped by
  // s_axil_aresetn is never taken for the new one. An acknowledge is taken only while the register file is ready,
  // since one that arrives as rst_n falls is withdrawn and the request performed again after the reset.
  assign write_waiting = write_address_held & write_data_held & ~s_axil_bvalid;
  assign read_waiting  = read_address_held & ~s_axil_rvalid;
  assign start_write   = ~request & ~acknowledge & write_waiting;
  assign start_read    = ~request & ~acknowledge & read_waiting & ~write_waiting;
  assign done          = request & acknowledge & register_ready;

  always_ff @(posedge s_axil_aclk) begin
    if (start_write | start_read) begin
      request_write   <= start_write;
      request_address <= start_write ? write_address : read_address;
    end
    if (done & ~request_write) begin
      s_axil_rdata <= response_data;
    end
  end

  always_ff @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn) begin
      write_address_held <= 1'b0;
      write_data_held    <= 1'b0;
      read_address_held  <= 1'b0;
      request            <= 1'b0;
      s_axil_bvalid      <= 1'b0;
      s_axil_bresp       <= 2'd0;
      s_axil_rvalid      <= 1'b0;
      s_axil_rresp       <= 2'd0;
    end else begin
      if (s_axil_awvalid & s_axil_awready) begin
        write_address_held <= 1'b1;
      end
      if (s_axil_wvalid & s_axil_wready) begin
        write_data_held <= 1'b1;
      end
      if (s_axil_arvalid & s_axil_arready) begin
        read_address_held <= 1'b1;
      end

      if (start_write | start_read) begin
        request <= 1'b1;
      end else if (done) begin
        request <= 1'b0;
      end

      if (done & request_write) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp  <= response_error ? 2'd2 : 2'd0;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
      if (s_axil_bvalid & s_axil_bready) begin
        write_address_held <= 1'b0;
        write_data_held    <= 1'b0;
      end

      if (done & ~request_write) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rresp  <= response_error ? 2'd2 : 2'd0;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
      if (s_axil_rvalid & s_axil_rready) begin
        read_address_held <= 1'b0;
      end
    end
  end

endmodule
