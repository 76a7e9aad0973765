// ===========================================================================
// cot_clock_gate.sv : unit clock gate on the kit's ICG cell
// ===========================================================================

module cot_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  // The cell is instantiated rather than described so that simulation sees the same
  // latch timing as the netlist.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
