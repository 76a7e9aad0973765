// ===========================================================================
// fakeram_256x64.v : overwrite simulation model of the fakeram_256x64 macro
// ===========================================================================

module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:255];

  integer i;

  // An unknown enable, or an unknown address under a write, may have hit any word.
  wire control_unknown = (^ce_in === 1'bx)
                      || (ce_in && (^we_in === 1'bx))
                      || (ce_in && we_in && (^addr_in === 1'bx));

  always @(posedge clk) begin
    if (control_unknown) begin
      for (i = 0; i < 256; i = i + 1) begin
        mem[i] <= {64{1'bx}};
      end
      rd_out <= {64{1'bx}};
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out       <= {64{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
