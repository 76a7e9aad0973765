// ===========================================================================
// cot_sram_256x32.sv : wrapper of the 256x32 occupancy map macro
// ===========================================================================

module cot_sram_256x32 (
  input         clk,
  input         ce,
  input         we,
  input  [7:0]  addr,
  input  [31:0] wdata,
  output [31:0] rdata
);

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
