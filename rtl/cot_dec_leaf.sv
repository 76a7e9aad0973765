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
  logic [15:0] leaf_llr     [LIST_SIZE];
  logic [11:0] leaf_rank    [CHILDREN];
  logic [11:0] leaf_keep    [CHILDREN];
  logic [7:0]  leaf_child_g [CHILDREN];

  function automatic logic [6:0] cost(input logic [7:0] llr, input logic bit_value);
    logic [6:0] magnitude;
    magnitude = llr[7] ? 7'(-llr) : llr[6:0];
    cost      = (bit_value != llr[7]) ? magnitude : 7'd0;
  endfunction

  function automatic logic [11:0] add_costs(input logic [11:0] metric,
                                            input logic [6:0]  first,
                                            input logic [6:0]  second);
    logic [12:0] sum;
    sum       = 13'(metric) + 13'(first) + 13'(second);
    add_costs = sum[12] ? 12'd4095 : sum[11:0];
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
    logic [7:0]  lambda_first;
    logic [15:0] g_pair;
    logic [7:0]  lambda_second;
    logic [11:0] metric;

    assign metric = path_metric[12*p +: 12];

    cot_dec_pe #(
      .LANES (2)
    ) u_stage2_pe (
      .g_phase    (exec_g),
      .alpha_low  (stage2_llr[32*p +: 16]),
      .alpha_high (stage2_llr[32*p + 16 +: 16]),
      .beta       (beta[2*p +: 2]),
      .alpha_out  (stage1_next[p])
    );

    cot_dec_pe #(
      .LANES (1)
    ) u_f_pe (
      .g_phase    (1'b0),
      .alpha_low  (leaf_llr[p][7:0]),
      .alpha_high (leaf_llr[p][15:8]),
      .beta       (1'b0),
      .alpha_out  (lambda_first)
    );

    cot_dec_pe #(
      .LANES (2)
    ) u_g_pe (
      .g_phase    (1'b1),
      .alpha_low  ({2{leaf_llr[p][7:0]}}),
      .alpha_high ({2{leaf_llr[p][15:8]}}),
      .beta       (2'b10),
      .alpha_out  (g_pair)
    );

    // second leaf of an (information, information) pair, after the first select
    always_comb begin
      lambda_second = '0;
      for (int x = 0; x < CHILDREN; x++) begin
        if (second_child[CHILDREN*p + x]) begin
          lambda_second = lambda_second | leaf_child_g[x];
        end
      end
    end

    assign frozen_metric[12*p +: 12] = add_costs(metric, cost(lambda_first, 1'b0), cost(g_pair[7:0], 1'b0));

    for (genvar u = 0; u < 2; u++) begin : gen_child
      logic [7:0] g_child;
      logic [6:0] first_cost;
      logic [6:0] rank_cost;
      logic [6:0] keep_cost;

      assign g_child = g_pair[8*u +: 8];

      always_comb begin
        if (exec_second) begin
          first_cost = cost(lambda_second, 1'(u));
          rank_cost  = 7'd0;
          keep_cost  = 7'd0;
        end else if (exec_frozen[0]) begin
          first_cost = cost(lambda_first, 1'b0);
          rank_cost  = cost(g_pair[7:0], 1'(u));
          keep_cost  = rank_cost;
        end else begin
          first_cost = cost(lambda_first, 1'(u));
          rank_cost  = 7'd0;
          keep_cost  = exec_frozen[1] ? cost(g_child, 1'b0) : 7'd0;
        end
      end

      assign rank_next[2*p + u]    = add_costs(metric, first_cost, rank_cost);
      assign keep_next[2*p + u]    = add_costs(metric, first_cost, keep_cost);
      assign child_g_next[2*p + u] = g_child;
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
