// ============================================================================
// cot_dec_leaf.sv : stage-1 LLRs and leaf pair costs
// ============================================================================

module cot_dec_leaf #(
  parameter int LIST_SIZE = 4
) (
  input  logic                              clk,
  input  logic                              rst,

  input  logic                              exec_stage2,
  input  logic                              exec_g,
  input  logic [32*LIST_SIZE-1:0]           stage2_llr,
  input  logic [2*LIST_SIZE-1:0]            beta,

  input  logic                              exec_pair,
  input  logic                              exec_second,
  input  logic [1:0]                        exec_frozen,
  input  logic [12*LIST_SIZE-1:0]           path_metric,
  input  logic [2*LIST_SIZE*LIST_SIZE-1:0]  second_child,

  output logic [24*LIST_SIZE-1:0]           child_metric,
  output logic [24*LIST_SIZE-1:0]           child_keep,
  output logic [12*LIST_SIZE-1:0]           frozen_metric
);

  localparam int CHILDREN = 2 * LIST_SIZE;

  // --------------------------------------------------------------------------
  // Leaf loop registers
  // --------------------------------------------------------------------------
  // LLRs are held here as sign and magnitude, so that the leaf needs no
  // negation between the registers and the path costs.
  logic [15:0] leaf_llr     [LIST_SIZE];
  logic [11:0] leaf_rank    [CHILDREN];
  logic [11:0] leaf_keep    [CHILDREN];
  logic [7:0]  leaf_child_g [CHILDREN];

  // A zero magnitude costs nothing whatever its sign, so sign(0) needs no care.
  function automatic logic [6:0] cost(input logic [7:0] llr, input logic bit_value);
    cost = (bit_value != llr[7]) ? llr[6:0] : 7'd0;
  endfunction

  function automatic logic [11:0] add_costs(input logic [11:0] metric,
                                            input logic [6:0]  first,
                                            input logic [6:0]  second);
    logic [12:0] sum;
    sum       = 13'(metric) + 13'({1'b0, first} + {1'b0, second});
    add_costs = sum[12] ? 12'd4095 : sum[11:0];
  endfunction

  function automatic logic [7:0] sign_magnitude(input logic [7:0] llr);
    sign_magnitude = {llr[7], llr[7] ? 7'(-llr) : llr[6:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Stage-2 step and leaf pair
  // --------------------------------------------------------------------------
  // Both leaves of a pair are costed together, so an (information, frozen)
  // pair carries the frozen cost into the metric kept by each child.
  logic [15:0] stage1_next  [LIST_SIZE];
  logic [11:0] rank_next    [CHILDREN];
  logic [11:0] keep_next    [CHILDREN];
  logic [7:0]  child_g_next [CHILDREN];

  for (genvar p = 0; p < LIST_SIZE; p++) begin : gen_path
    logic [15:0] stage1_value;
    logic [7:0]  lambda_first;
    logic [7:0]  lambda_second;
    logic [7:0]  g_pair [2];
    logic [7:0]  magnitude_sum;
    logic [7:0]  magnitude_difference;
    logic [11:0] metric;

    assign metric = path_metric[12*p +: 12];

    cot_dec_pe #(
      .LANES (2)
    ) u_stage2_pe (
      .g_phase    (exec_g),
      .alpha_low  (stage2_llr[32*p +: 16]),
      .alpha_high (stage2_llr[32*p + 16 +: 16]),
      .beta       (beta[2*p +: 2]),
      .alpha_out  (stage1_value)
    );

    assign stage1_next[p] = {sign_magnitude(stage1_value[15:8]), sign_magnitude(stage1_value[7:0])};

    // f
    assign lambda_first = {leaf_llr[p][7] ^ leaf_llr[p][15],
                           (leaf_llr[p][6:0] < leaf_llr[p][14:8]) ? leaf_llr[p][6:0] : leaf_llr[p][14:8]};

    // g for both values of the first bit, with saturation of the magnitude sum
    assign magnitude_sum        = {1'b0, leaf_llr[p][6:0]} + {1'b0, leaf_llr[p][14:8]};
    assign magnitude_difference = {1'b0, leaf_llr[p][14:8]} - {1'b0, leaf_llr[p][6:0]};

    for (genvar u = 0; u < 2; u++) begin : gen_g
      logic same_sign;
      assign same_sign = (leaf_llr[p][7] ^ 1'(u)) == leaf_llr[p][15];
      assign g_pair[u] = same_sign ? {leaf_llr[p][15], magnitude_sum[7] ? 7'd127 : magnitude_sum[6:0]} :
                         !magnitude_difference[7] ? {leaf_llr[p][15], magnitude_difference[6:0]} :
                         {leaf_llr[p][7] ^ 1'(u), 7'(-magnitude_difference)};
    end

    // second leaf of an (information, information) pair, after the first select
    always_comb begin
      lambda_second = '0;
      for (int x = 0; x < CHILDREN; x++) begin
        if (second_child[CHILDREN*p + x]) begin
          lambda_second = lambda_second | leaf_child_g[x];
        end
      end
    end

    assign frozen_metric[12*p +: 12] = add_costs(metric, cost(lambda_first, 1'b0), cost(g_pair[0], 1'b0));

    for (genvar u = 0; u < 2; u++) begin : gen_child
      logic [6:0] first_cost;
      logic [6:0] rank_cost;
      logic [6:0] keep_cost;

      always_comb begin
        if (exec_second) begin
          first_cost = cost(lambda_second, 1'(u));
          rank_cost  = 7'd0;
          keep_cost  = 7'd0;
        end else if (exec_frozen[0]) begin
          first_cost = cost(lambda_first, 1'b0);
          rank_cost  = cost(g_pair[0], 1'(u));
          keep_cost  = rank_cost;
        end else begin
          first_cost = cost(lambda_first, 1'(u));
          rank_cost  = 7'd0;
          keep_cost  = exec_frozen[1] ? cost(g_pair[u], 1'b0) : 7'd0;
        end
      end

      assign rank_next[2*p + u]    = add_costs(metric, first_cost, rank_cost);
      assign keep_next[2*p + u]    = add_costs(metric, first_cost, keep_cost);
      assign child_g_next[2*p + u] = g_pair[u];
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < LIST_SIZE; p++) begin
        leaf_llr[p] <= '0;
      end
    end else if (exec_stage2) begin
      for (int p = 0; p < LIST_SIZE; p++) begin
        leaf_llr[p] <= stage1_next[p];
      end
    end
  end

  // The g values stay through the second leaf, which reads them by child.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int x = 0; x < CHILDREN; x++) begin
        leaf_rank[x]    <= '0;
        leaf_keep[x]    <= '0;
        leaf_child_g[x] <= '0;
      end
    end else if (exec_pair || exec_second) begin
      for (int x = 0; x < CHILDREN; x++) begin
        leaf_rank[x] <= rank_next[x];
        leaf_keep[x] <= keep_next[x];
      end
      if (exec_pair) begin
        for (int x = 0; x < CHILDREN; x++) begin
          leaf_child_g[x] <= child_g_next[x];
        end
      end
    end
  end

  for (genvar x = 0; x < CHILDREN; x++) begin : gen_out
    assign child_metric[12*x +: 12] = leaf_rank[x];
    assign child_keep[12*x +: 12]   = leaf_keep[x];
  end

endmodule
