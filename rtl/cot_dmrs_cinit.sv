// =============================================================================
// cot_dmrs_cinit.sv : Gold seed of one DMRS symbol
// =============================================================================

module cot_dmrs_cinit (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [4:0]  slot_num,
  input  logic [3:0]  symbol,
  input  logic [15:0] n_id,

  output logic        done,
  output logic [30:0] c_init
);

  // Only (14 n_s + l + 1) (2 n_id + 1) mod 2^14 reaches c_init, so the
  // product is formed msb first over nine cycles in 14 bits.
  logic [8:0]  factor;
  logic [13:0] product;
  logic [3:0]  steps;
  logic [13:0] multiplicand;

  assign multiplicand = {n_id[12:0], 1'b1};

  always_ff @(posedge clk) begin
    if (rst) begin
      factor  <= '0;
      product <= '0;
      steps   <= '0;
      done    <= 1'b0;
    end else if (start) begin
      factor  <= 9'({slot_num, 4'd0}) - 9'({slot_num, 1'b0}) + 9'(symbol) + 9'd1;
      product <= '0;
      steps   <= 4'd9;
      done    <= 1'b0;
    end else begin
      if (steps != 4'd0) begin
        product <= {product[12:0], 1'b0} + (factor[8] ? multiplicand : 14'd0);
        factor  <= {factor[7:0], 1'b0};
        steps   <= steps - 4'd1;
      end
      done <= steps == 4'd1;
    end
  end

  assign c_init = {product, n_id, 1'b0};

endmodule
