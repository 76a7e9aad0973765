// ============================================================================
// cot_dec_select.sv : child ranking and survivor select lines
// ============================================================================

module cot_dec_select #(
  parameter int LIST_SIZE = 4
) (
  input  logic [24*LIST_SIZE-1:0]           child_metric,
  input  logic [2*LIST_SIZE-1:0]            child_active,
  output logic [2*LIST_SIZE*LIST_SIZE-1:0]  sel_child,
  output logic [LIST_SIZE*LIST_SIZE-1:0]    sel_parent,
  output logic [LIST_SIZE-1:0]              sel_bit,
  output logic [LIST_SIZE-1:0]              sel_valid
);

  localparam int CHILDREN = 2 * LIST_SIZE;

  // --------------------------------------------------------------------------
  // Pairwise order
  // --------------------------------------------------------------------------
  // Child x is 2 * parent + bit, so the tie order (parent slot, bit) is the
  // child index and each pair of children needs a single comparison.
  logic [CHILDREN-1:0] ahead [CHILDREN];

  always_comb begin
    for (int x = 0; x < CHILDREN; x++) begin
      ahead[x] = '0;
    end
    for (int x = 0; x < CHILDREN; x++) begin
      for (int y = x + 1; y < CHILDREN; y++) begin
        logic not_above;
        not_above = child_metric[12*x +: 12] <= child_metric[12*y +: 12];
        ahead[x][y] = child_active[x] && (not_above || !child_active[y]);
        ahead[y][x] = child_active[y] && (!not_above || !child_active[x]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ranks and select lines
  // --------------------------------------------------------------------------
  logic [2:0] rank [CHILDREN];

  always_comb begin
    for (int x = 0; x < CHILDREN; x++) begin
      rank[x] = '0;
      for (int y = 0; y < CHILDREN; y++) begin
        rank[x] = rank[x] + 3'(ahead[y][x]);
      end
    end
  end

  always_comb begin
    for (int r = 0; r < LIST_SIZE; r++) begin
      sel_bit[r]   = 1'b0;
      sel_valid[r] = 1'b0;
      for (int p = 0; p < LIST_SIZE; p++) begin
        sel_parent[LIST_SIZE*r + p] = 1'b0;
      end
      for (int x = 0; x < CHILDREN; x++) begin
        sel_child[CHILDREN*r + x] = child_active[x] && (rank[x] == 3'(r));
        if (sel_child[CHILDREN*r + x]) begin
          sel_parent[LIST_SIZE*r + x/2] = 1'b1;
          sel_bit[r]                    = sel_bit[r] | 1'(x % 2);
          sel_valid[r]                  = 1'b1;
        end
      end
    end
  end

endmodule
