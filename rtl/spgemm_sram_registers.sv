module spgemm_sram_registers #(
  parameter int BITS = 32,
  parameter int ADDRESS_BITS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  input  logic                    request_enable,
  input  logic                    request_write,
  input  logic [ADDRESS_BITS-1:0] request_address,
  input  logic [BITS-1:0]         request_data,
  output logic [BITS-1:0]         read_data,

  output logic                    macro_enable,
  output logic                    macro_write,
  output logic [ADDRESS_BITS-1:0] macro_address,
  output logic [BITS-1:0]         macro_data,
  input  logic [BITS-1:0]         macro_read_data
);

  logic read_pending;
  logic write_clk;
  logic read_clk;

  // input registers beside the macro pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      macro_write  <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      macro_enable <= request_enable;
      macro_write  <= request_enable & request_write;
      read_pending <= macro_enable & ~macro_write;
    end
  end

  always_ff @(posedge clk) begin
    if (request_enable) macro_address <= request_address;
  end

  spgemm_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (request_enable & request_write),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    macro_data <= request_data;
  end

  // output register, loaded only after a read
  spgemm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_read_data;
  end

endmodule
