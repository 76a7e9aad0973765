// =============================================================================
// cot_dmrs_gold.sv : length-31 Gold sequence, four chips a step
// =============================================================================

module cot_dmrs_gold (
  input  logic        clk,
  input  logic        rst,

  input  logic        seed,
  input  logic [30:0] c_init,
  input  logic [10:0] start_index,

  input  logic        advance,
  output logic [3:0]  chips,
  output logic        seeding
);

  // ---------------------------------------------------------------------------
  // Sequence steps
  // ---------------------------------------------------------------------------
  // Bit i of a state is x(n + i). Steps of up to 28 need one XOR level.
  function automatic logic [30:0] x1_step(input logic [30:0] state, input logic [4:0] step);
    logic [61:0] run;
    run[30:0] = state;
    for (int i = 31; i < 62; i++) begin
      run[i] = run[i-28] ^ run[i-31];
    end
    return run[6'(step) +: 31];
  endfunction

  function automatic logic [30:0] x2_step(input logic [30:0] state, input logic [4:0] step);
    logic [61:0] run;
    run[30:0] = state;
    for (int i = 31; i < 62; i++) begin
      run[i] = run[i-28] ^ run[i-29] ^ run[i-30] ^ run[i-31];
    end
    return run[6'(step) +: 31];
  endfunction

  // ---------------------------------------------------------------------------
  // Seeding and steady state
  // ---------------------------------------------------------------------------
  // The skip counts chip pairs: Nc = 1600 chips, then 2 per reference RE.
  localparam logic [11:0] SKIP_NC = 12'd800;

  logic [30:0] x1;
  logic [30:0] x2;
  logic [11:0] skip;

  always_ff @(posedge clk) begin
    if (rst) begin
      x1   <= '0;
      x2   <= '0;
      skip <= '0;
    end else if (seed) begin
      x1   <= 31'd1;
      x2   <= c_init;
      skip <= SKIP_NC + 12'(start_index);
    end else if (skip >= 12'd8) begin
      x1   <= x1_step(x1, 5'd16);
      x2   <= x2_step(x2, 5'd16);
      skip <= skip - 12'd8;
    end else if (skip >= 12'd2) begin
      x1   <= x1_step(x1, 5'd4);
      x2   <= x2_step(x2, 5'd4);
      skip <= skip - 12'd2;
    end else if (skip == 12'd1) begin
      x1   <= x1_step(x1, 5'd2);
      x2   <= x2_step(x2, 5'd2);
      skip <= '0;
    end else if (advance) begin
      x1 <= x1_step(x1, 5'd4);
      x2 <= x2_step(x2, 5'd4);
    end
  end

  assign chips   = x1[3:0] ^ x2[3:0];
  assign seeding = skip != 12'd0;

endmodule
