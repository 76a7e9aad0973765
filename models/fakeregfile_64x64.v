// ===========================================================================
// fakeregfile_64x64.v : overwrite simulation model of the fakeregfile_64x64 macro
// ===========================================================================

module fakeregfile_64x64 (
  output reg [63:0] rdata_out,
  input      [5:0]  raddr_in,
  input             ren_in,
  input             rclk,
  input      [5:0]  waddr_in,
  input             wen_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             wclk
);

  reg [63:0] mem [0:63];

  integer i;

  // An unknown enable, or an unknown address under a write, may have hit any word.
  wire write_unknown = (^wen_in === 1'bx) || (wen_in && (^waddr_in === 1'bx));

  // Bits that a write puts into the word being read at the same edge
  wire [63:0] collision = (wen_in && waddr_in == raddr_in) ? wmask_in : 64'd0;

  always @(posedge wclk) begin
    if (write_unknown) begin
      for (i = 0; i < 64; i = i + 1) begin
        mem[i] <= {64{1'bx}};
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (^ren_in === 1'bx) begin
      rdata_out <= {64{1'bx}};
    end else if (ren_in) begin
      rdata_out <= (mem[raddr_in] & ~collision) | ({64{1'bx}} & collision);
    end
  end

endmodule
