// Register-file bank of 256 words of 64 bits.
module vperm_sram_256x64 (
  input         clk_i,
  input         req_i,
  input         we_i,
  input  [7:0]  addr_i,
  input  [63:0] wdata_i,
  output [63:0] rdata_o
);

  fakeram_256x64 u_macro (
    .clk     (clk_i),
    .ce_in   (req_i),
    .we_in   (we_i),
    .addr_in (addr_i),
    .wd_in   (wdata_i),
    .rd_out  (rdata_o)
  );

endmodule
