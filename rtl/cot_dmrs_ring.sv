// =============================================================================
// cot_dmrs_ring.sv : rotating per-CCE DMRS correlation sums
// =============================================================================

module cot_dmrs_ring (
  input  logic               clk,
  input  logic               rst,

  input  logic               clear,
  input  logic               rotate,
  input  logic               drain,

  input  logic signed [17:0] head_re_a,
  input  logic signed [17:0] head_re_b,
  input  logic signed [17:0] head_im_a,
  input  logic signed [17:0] head_im_b,
  input  logic signed [17:0] next_re,
  input  logic signed [17:0] next_im,

  output logic signed [21:0] head_re,
  output logic signed [21:0] head_im
);

  // Entry 0 is the head. Legal occasions give each CCE 18 REs of at most
  // 2^16, which fits 22 bits.
  localparam int ENTRIES = 24;

  logic signed [21:0] ring_re [ENTRIES];
  logic signed [21:0] ring_im [ENTRIES];

  logic signed [21:0] head_sum_re;
  logic signed [21:0] head_sum_im;
  logic signed [21:0] next_sum_re;
  logic signed [21:0] next_sum_im;

  assign head_sum_re = ring_re[0] + 22'(head_re_a) + 22'(head_re_b);
  assign head_sum_im = ring_im[0] + 22'(head_im_a) + 22'(head_im_b);
  assign next_sum_re = ring_re[1] + 22'(next_re);
  assign next_sum_im = ring_im[1] + 22'(next_im);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      for (int i = 0; i < ENTRIES; i++) begin
        ring_re[i] <= '0;
        ring_im[i] <= '0;
      end
    end else if (rotate) begin
      ring_re[0] <= next_sum_re;
      ring_im[0] <= next_sum_im;
      for (int i = 1; i < ENTRIES - 1; i++) begin
        ring_re[i] <= ring_re[i+1];
        ring_im[i] <= ring_im[i+1];
      end
      ring_re[ENTRIES-1] <= drain ? 22'sd0 : head_sum_re;
      ring_im[ENTRIES-1] <= drain ? 22'sd0 : head_sum_im;
    end else begin
      ring_re[0] <= head_sum_re;
      ring_im[0] <= head_sum_im;
    end
  end

  assign head_re = ring_re[0];
  assign head_im = ring_im[0];

endmodule
