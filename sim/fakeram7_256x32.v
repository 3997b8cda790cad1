module fakeram7_256x32 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [31:0] rd_out;
  input  [7:0] addr_in;
  input         we_in;
  input  [31:0] wd_in;
  input         clk;
  input         ce_in;

  spgemm_sram_model #(.BITS(32), .DEPTH(256), .ADDRESS_BITS(8)) u_model (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );
endmodule
