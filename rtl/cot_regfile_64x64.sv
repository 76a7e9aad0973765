// ===========================================================================
// cot_regfile_64x64.sv : 1R1W LLR bank with registered write-through
// ===========================================================================

module cot_regfile_64x64 (
  input         clk,
  input         core_clk,
  input         unit_enable,
  input         test_enable,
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

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  // The macro's timing and power views charge every edge of both clock pins whether its
  // enables are high or not, so its clock runs only in the cycles of a read or a write.
  // The macro holds rdata_out between reads, so the edges removed here change nothing it
  // shows. The gate divides the core clock, and unit_enable is high in the cycles in
  // which clk, the decoder's clock, has an edge, so one gate does what a gate behind the
  // decoder's gate would. In mode shift test_enable opens the gate, as it opens every
  // other gate. The write-through registers stay on clk.
  logic macro_clk;

  cot_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (unit_enable & (rd_en | wr_en)),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (macro_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (macro_rdata),
    .wclk      (macro_clk),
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
