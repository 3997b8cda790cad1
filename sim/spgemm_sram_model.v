// single-port memory with plain writes, standing in for the kit's fakeram models,
// which OR each write into the old word and start at X
module spgemm_sram_model #(
  parameter BITS = 32,
  parameter DEPTH = 256,
  parameter ADDRESS_BITS = 8
) (
  input                     clk,
  input                     ce_in,
  input                     we_in,
  input  [ADDRESS_BITS-1:0] addr_in,
  input  [BITS-1:0]         wd_in,
  output reg [BITS-1:0]     rd_out
);

  reg [BITS-1:0] memory [0:DEPTH-1];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {BITS{1'bx}};
    end
  end
endmodule
