// =============================================================================
// cot_dmrs_energy.sv : CCE energy against the threshold
// =============================================================================

module cot_dmrs_energy (
  input  logic               clk,
  input  logic               rst,

  input  logic               issue,
  input  logic               issue_im,
  input  logic [4:0]         issue_index,
  input  logic signed [21:0] issue_sum,
  input  logic [31:0]        threshold,

  output logic               pass_valid,
  output logic [4:0]         pass_index,
  output logic               pass_bit
);

  // The real part of a CCE is issued in the cycle before its imaginary part.
  // One squarer serves both, split in three 8 x 8 products so that each
  // stage closes on its own.

  // ---------------------------------------------------------------------------
  // Magnitude
  // ---------------------------------------------------------------------------
  logic signed [15:0] scaled;
  logic        [15:0] magnitude;

  assign scaled = 16'(issue_sum >>> 6);

  logic        mag_valid;
  logic        mag_im;
  logic [4:0]  mag_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      mag_valid <= 1'b0;
      mag_im    <= 1'b0;
      mag_index <= '0;
      magnitude <= '0;
    end else begin
      mag_valid <= issue;
      mag_im    <= issue_im;
      mag_index <= issue_index;
      magnitude <= scaled[15] ? 16'(-scaled) : 16'(scaled);
    end
  end

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------
  logic        part_valid;
  logic        part_im;
  logic [4:0]  part_index;
  logic [15:0] high_high;
  logic [15:0] high_low;
  logic [15:0] low_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
      part_im    <= 1'b0;
      part_index <= '0;
      high_high  <= '0;
      high_low   <= '0;
      low_low    <= '0;
    end else begin
      part_valid <= mag_valid;
      part_im    <= mag_im;
      part_index <= mag_index;
      high_high  <= magnitude[15:8] * magnitude[15:8];
      high_low   <= magnitude[15:8] * magnitude[7:0];
      low_low    <= magnitude[7:0] * magnitude[7:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Square
  // ---------------------------------------------------------------------------
  logic        square_valid;
  logic        square_im;
  logic [4:0]  square_index;
  logic [31:0] square;

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
      square_im    <= 1'b0;
      square_index <= '0;
      square       <= '0;
    end else begin
      square_valid <= part_valid;
      square_im    <= part_im;
      square_index <= part_index;
      square       <= {high_high, 16'd0} + {7'd0, high_low, 9'd0} + {16'd0, low_low};
    end
  end

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------
  // E >= threshold is taken as im^2 >= threshold - re^2, with the difference
  // formed while the imaginary square is still in the pipeline.
  logic [32:0] remainder;

  always_ff @(posedge clk) begin
    if (rst) begin
      remainder  <= '0;
      pass_valid <= 1'b0;
      pass_index <= '0;
      pass_bit   <= 1'b0;
    end else begin
      if (square_valid && !square_im) begin
        remainder <= {1'b0, threshold} - {1'b0, square};
      end
      pass_valid <= square_valid && square_im;
      pass_index <= square_index;
      pass_bit   <= remainder[32] || square >= remainder[31:0];
    end
  end

endmodule
