// ============================================================================
// reset_x_gate_watch.sv : clock gate held open through reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_gate_watch (
  input CLK,
  input ENA,
  input SE
);

  initial begin
    reset_x_tb.gates_watched++;
  end

  // The gate latch is transparent while CLK is low, so ENA | SE at the falling edge is
  // what the gate holds over the next rising edge. An unknown value counts as closed,
  // because the simulator would still pass a 0 to x edge to the registers behind it.
  always @(negedge CLK) begin
    if (reset_x_tb.gates_must_open && (ENA | SE) !== 1'b1) begin
      reset_x_tb.gate_closed($sformatf("%m"), ENA, SE);
    end
  end

endmodule
