// ===========================================================================
// cot_softbit_store.sv : soft-bit buffers A and B
// ===========================================================================

module cot_softbit_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        sb_wr_en,
  input  logic        sb_wr_buf,
  input  logic [7:0]  sb_wr_addr,
  input  logic [59:0] sb_wr_data,

  input  logic        sb_rd_en,
  input  logic        sb_rd_buf,
  input  logic [7:0]  sb_rd_addr,
  output logic [59:0] sb_rd_data
);

  // ---------------------------------------------------------------------------
  // Port multiplexers
  // ---------------------------------------------------------------------------
  // A buffer is written while its occasion arrives and read only after its tlast, so a
  // write and a read never meet on one macro. If they did, the write would win.
  logic        write_a;
  logic        write_b;
  logic [63:0] rdata_a;
  logic [63:0] rdata_b;
  logic        rd_buf_q;

  assign write_a = sb_wr_en & ~sb_wr_buf;
  assign write_b = sb_wr_en &  sb_wr_buf;

  cot_sram_256x64 u_buffer_a (
    .clk         (clk),
    .unit_enable (1'b1),
    .test_enable (scan_en),
    .ce    (write_a | (sb_rd_en & ~sb_rd_buf)),
    .we    (write_a),
    .addr  (write_a ? sb_wr_addr : sb_rd_addr),
    .wdata ({4'd0, sb_wr_data}),
    .rdata (rdata_a)
  );

  cot_sram_256x64 u_buffer_b (
    .clk         (clk),
    .unit_enable (1'b1),
    .test_enable (scan_en),
    .ce    (write_b | (sb_rd_en & sb_rd_buf)),
    .we    (write_b),
    .addr  (write_b ? sb_wr_addr : sb_rd_addr),
    .wdata ({4'd0, sb_wr_data}),
    .rdata (rdata_b)
  );

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_buf_q <= 1'b0;
    end else if (sb_rd_en) begin
      rd_buf_q <= sb_rd_buf;
    end
  end

  assign sb_rd_data = rd_buf_q ? rdata_b[59:0] : rdata_a[59:0];

endmodule
