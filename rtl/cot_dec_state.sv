// ============================================================================
// cot_dec_state.sv : stage-2 LLRs, metrics and slot flags
// ============================================================================

module cot_dec_state #(
  parameter int LIST_SIZE = 4
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              start,

  input  logic                              stage2_write,
  input  logic [32*LIST_SIZE-1:0]           stage2_next,
  input  logic                              exec_pair,
  input  logic [1:0]                        exec_frozen,
  input  logic [12*LIST_SIZE-1:0]           frozen_metric,

  input  logic                              exec_select,
  input  logic [24*LIST_SIZE-1:0]           child_keep,
  input  logic [2*LIST_SIZE*LIST_SIZE-1:0]  sel_child,
  input  logic [LIST_SIZE*LIST_SIZE-1:0]    sel_parent,
  input  logic [LIST_SIZE-1:0]              sel_bit,
  input  logic [LIST_SIZE-1:0]              sel_valid,

  output logic [32*LIST_SIZE-1:0]           stage2_llr,
  output logic [12*LIST_SIZE-1:0]           path_metric,
  output logic [LIST_SIZE-1:0]              path_active,
  output logic [LIST_SIZE-1:0]              first_bit,
  output logic [2*LIST_SIZE*LIST_SIZE-1:0]  second_child,
  output logic [2*LIST_SIZE-1:0]            child_active
);

  localparam int CHILDREN = 2 * LIST_SIZE;

  logic [31:0]         state_stage2 [LIST_SIZE];
  logic [11:0]         state_metric [LIST_SIZE];
  logic                state_active [LIST_SIZE];
  logic                state_first  [LIST_SIZE];
  logic [CHILDREN-1:0] state_second [LIST_SIZE];

  // --------------------------------------------------------------------------
  // Survivor copy
  // --------------------------------------------------------------------------
  logic [31:0] copy_stage2 [LIST_SIZE];
  logic [11:0] copy_metric [LIST_SIZE];

  always_comb begin
    for (int r = 0; r < LIST_SIZE; r++) begin
      copy_stage2[r] = '0;
      copy_metric[r] = '0;
      for (int p = 0; p < LIST_SIZE; p++) begin
        if (sel_parent[LIST_SIZE*r + p]) begin
          copy_stage2[r] = copy_stage2[r] | state_stage2[p];
        end
      end
      for (int x = 0; x < CHILDREN; x++) begin
        if (sel_child[CHILDREN*r + x]) begin
          copy_metric[r] = copy_metric[r] | child_keep[12*x +: 12];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < LIST_SIZE; p++) begin
        state_stage2[p] <= '0;
        state_metric[p] <= '0;
        state_active[p] <= 1'b0;
        state_first[p]  <= 1'b0;
        state_second[p] <= '0;
      end
    end else if (start) begin
      for (int p = 0; p < LIST_SIZE; p++) begin
        state_metric[p] <= '0;
        state_active[p] <= (p == 0);
      end
    end else if (exec_select) begin
      for (int r = 0; r < LIST_SIZE; r++) begin
        state_stage2[r] <= copy_stage2[r];
        state_metric[r] <= copy_metric[r];
        state_active[r] <= sel_valid[r];
        state_first[r]  <= sel_bit[r];
        state_second[r] <= sel_child[CHILDREN*r +: CHILDREN];
      end
    end else begin
      for (int p = 0; p < LIST_SIZE; p++) begin
        if (stage2_write) begin
          state_stage2[p] <= stage2_next[32*p +: 32];
        end
        if (exec_pair) begin
          state_first[p] <= 1'b0;
        end
        if (exec_pair && (&exec_frozen)) begin
          state_metric[p] <= frozen_metric[12*p +: 12];
        end
      end
    end
  end

  for (genvar p = 0; p < LIST_SIZE; p++) begin : gen_out
    assign stage2_llr[32*p +: 32]                 = state_stage2[p];
    assign path_metric[12*p +: 12]                = state_metric[p];
    assign path_active[p]                         = state_active[p];
    assign first_bit[p]                           = state_first[p];
    assign second_child[CHILDREN*p +: CHILDREN]   = state_second[p];
    assign child_active[2*p +: 2]                 = {2{state_active[p]}};
  end

endmodule
