module fakeram7_64x21 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [20:0] rd_out;
  input  [5:0] addr_in;
  input         we_in;
  input  [20:0] wd_in;
  input         clk;
  input         ce_in;

  spgemm_sram_model #(.BITS(21), .DEPTH(64), .ADDRESS_BITS(6)) u_model (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );
endmodule
