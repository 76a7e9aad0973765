// ===========================================================================
// cot_cascade_reference.sv : release 1.1 memory wrappers, clocked by a unit gate
// ===========================================================================

module cot_cascade_sram_256x64 (
  input         clk,
  input         ce,
  input         we,
  input  [7:0]  addr,
  input  [63:0] wdata,
  output [63:0] rdata
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule

module cot_cascade_sram_256x32 (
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

module cot_cascade_sram_128x64 (
  input         clk,
  input         ce,
  input         we,
  input  [6:0]  addr,
  input  [63:0] wdata,
  output [63:0] rdata
);

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule

module cot_cascade_regfile_64x64 (
  input         clk,
  input         rst,
  input         rd_en,
  input  [5:0]  rd_addr,
  output [63:0] rd_data,
  input         wr_en,
  input  [5:0]  wr_addr,
  input  [63:0] wr_data,
  input  [63:0] wr_mask
);

  logic [63:0] macro_rdata;
  logic [63:0] through_mask;
  logic [63:0] through_data;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (macro_rdata),
    .wclk      (clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask)
  );

  // ---------------------------------------------------------------------------
  // Write-through
  // ---------------------------------------------------------------------------
  // The macro has no write-to-read arc and returns unknown bits where a read meets a
  // write of the same word, so those bits come from here. The registers load only on a
  // read so that rd_data holds, like the macro output, until the next read.
  always_ff @(posedge clk) begin
    if (rst) begin
      through_mask <= '0;
      through_data <= '0;
    end else if (rd_en) begin
      through_mask <= (wr_en && wr_addr == rd_addr) ? wr_mask : '0;
      through_data <= wr_data;
    end
  end

  // AND-OR form so that unknown macro bits under the mask do not reach rd_data
  assign rd_data = (through_mask & through_data) | (~through_mask & macro_rdata);

endmodule
