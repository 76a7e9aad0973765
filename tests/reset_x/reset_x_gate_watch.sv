// ============================================================================
// reset_x_gate_watch.sv : clock gates through reset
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
  // An SRAM's gate follows its access enable alone, since nothing behind it has a reset.
  // In reset that enable must be known, so the macro sees no edge or a known access.
  localparam int SRAM_WRAPPERS = 6;
  localparam string SRAM_GATES [SRAM_WRAPPERS] = '{
    "u_buffer_a.u_clock_gate", "u_buffer_b.u_clock_gate", "u_map.u_clock_gate",
    "u_sfc.u_clock_gate", "u_chan_bank.u_clock_gate", "u_path_bank.u_clock_gate"
  };

  function automatic bit sram_gate(string path);
    foreach (SRAM_GATES[i]) begin
      for (int start = 0; start + SRAM_GATES[i].len() <= path.len(); start++) begin
        if (path.substr(start, start + SRAM_GATES[i].len() - 1) == SRAM_GATES[i]) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  bit sram = sram_gate($sformatf("%m"));

  always @(negedge CLK) begin
    if (reset_x_tb.gates_must_open && sram && $isunknown(ENA | SE)) begin
      reset_x_tb.gate_unknown($sformatf("%m"), ENA, SE);
    end else if (reset_x_tb.gates_must_open && !sram && (ENA | SE) !== 1'b1) begin
      reset_x_tb.gate_closed($sformatf("%m"), ENA, SE);
    end
  end

endmodule
