// ===========================================================================
// cot_reset_sync.sv : two-stage synchronizer of the core reset
// ===========================================================================

module cot_reset_sync (
  input  clk,
  input  rst_n_async,
  output rst
);

  logic [1:0] stage;

  // The only asynchronous reset of the design. Both stages set at once when
  // rst_n_async falls and release one edge apart after it rises.
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage <= 2'b11;
    end else begin
      stage <= {stage[0], 1'b0};
    end
  end

  assign rst = stage[1];

endmodule
