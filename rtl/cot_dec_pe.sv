// ============================================================================
// cot_dec_pe.sv : min-sum f and g lanes
// ============================================================================

module cot_dec_pe #(
  parameter int LANES = 4
) (
  input  logic                 g_phase,
  input  logic [8*LANES-1:0]   alpha_low,
  input  logic [8*LANES-1:0]   alpha_high,
  input  logic [LANES-1:0]     beta,
  output logic [8*LANES-1:0]   alpha_out
);

  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    logic signed [7:0] a;
    logic signed [7:0] b;
    logic        [6:0] mag_a;
    logic        [6:0] mag_b;
    logic        [6:0] mag_min;
    logic signed [7:0] f_value;
    logic signed [8:0] g_sum;
    logic signed [7:0] g_value;

    assign a = alpha_low[8*k +: 8];
    assign b = alpha_high[8*k +: 8];

    // f
    assign mag_a   = a[7] ? 7'(-a) : a[6:0];
    assign mag_b   = b[7] ? 7'(-b) : b[6:0];
    assign mag_min = (mag_a < mag_b) ? mag_a : mag_b;
    assign f_value = (a[7] ^ b[7]) ? -$signed({1'b0, mag_min}) : $signed({1'b0, mag_min});

    // g with saturation to -127..127
    assign g_sum   = beta[k] ? (9'(b) - 9'(a)) : (9'(b) + 9'(a));
    assign g_value = (g_sum > 9'sd127)  ? 8'sd127 :
                     (g_sum < -9'sd127) ? -8'sd127 :
                     g_sum[7:0];

    assign alpha_out[8*k +: 8] = g_phase ? g_value : f_value;
  end

endmodule
