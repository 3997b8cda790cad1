module spgemm_fiber_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         request_enable,
  input  logic         request_write,
  input  logic [7:0]   request_address,
  input  logic [127:0] request_data,
  output logic [127:0] read_data
);

  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [127:0] macro_data;
  logic [127:0] macro_read_data;

  spgemm_sram_registers #(.BITS(128), .ADDRESS_BITS(8)) u_registers (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .request_enable  (request_enable),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .read_data       (read_data),
    .macro_enable    (macro_enable),
    .macro_write     (macro_write),
    .macro_address   (macro_address),
    .macro_data      (macro_data),
    .macro_read_data (macro_read_data)
  );

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_data),
    .rd_out  (macro_read_data)
  );

endmodule
