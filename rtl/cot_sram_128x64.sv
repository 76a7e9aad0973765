// ===========================================================================
// cot_sram_128x64.sv : wrapper of the 128x64 SFC table macro
// ===========================================================================

module cot_sram_128x64 (
  input         clk,
  input         unit_enable,
  input         test_enable,
  input         ce,
  input         we,
  input  [6:0]  addr,
  input  [63:0] wdata,
  output [63:0] rdata
);

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  // The macro's timing and power views charge every clock edge whether ce_in is high or
  // not, so its clock runs only in the cycles of an access. The macro holds rd_out while
  // ce_in is low, so the edges removed here change nothing it shows. clk is the core
  // clock, and unit_enable is high in the cycles in which the unit that drives the
  // macro is clocked, so one gate does what a gate behind the unit's gate would. In mode
  // shift test_enable opens the gate, as it opens every other gate.
  logic macro_clk;

  cot_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (unit_enable & ce),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
