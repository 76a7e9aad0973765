// ============================================================================
// cot_dec_psum.sv : left partial sums of every stage
// ============================================================================

module cot_dec_psum #(
  parameter int LIST_SIZE = 4
) (
  input  logic                              clk,
  input  logic                              rst,

  input  logic                              exec_pair,
  input  logic [1:0]                        exec_frozen,
  input  logic                              exec_select,
  input  logic                              exec_first,
  input  logic                              exec_pair_done,
  input  logic [3:0]                        exec_level,
  input  logic [3:0]                        exec_stage,
  input  logic [5:0]                        exec_word,

  input  logic [LIST_SIZE*LIST_SIZE-1:0]    sel_parent,
  input  logic [LIST_SIZE-1:0]              sel_bit,
  input  logic [LIST_SIZE-1:0]              first_bit,

  output logic [4*LIST_SIZE-1:0]            beta_bank,
  output logic [2*LIST_SIZE-1:0]            beta_stage2
);

  // Level t (1 to 8) holds the 2^t partial sums of the last left child at
  // stage t, at bits [2^(t+1)-3 : 2^t-2] of a 510-bit word.
  localparam int SUM_BITS = 510;

  logic [SUM_BITS-1:0] psum [LIST_SIZE];

  // --------------------------------------------------------------------------
  // Completion of a right child
  // --------------------------------------------------------------------------
  // When a pair completes every node above it up to the given level, the
  // level receives the combined sums. The combination is linear in the pair
  // sums (u0 xor u1, u1), which enter as a repeated pattern after the survivor
  // copy. The rest is formed from each path's own registers before the copy,
  // which keeps the chain off the survivor select path.
  function automatic logic [SUM_BITS-1:0] combine(input logic [SUM_BITS-1:0] sums,
                                                  input logic [3:0]          level);
    logic [255:0] chain;
    combine = sums;
    chain   = '0;
    for (int t = 1; t <= 8; t++) begin
      if (level == 4'(t)) begin
        for (int k = 0; k < (1 << t); k++) begin
          combine[(1 << t) - 2 + k] = chain[k];
        end
      end
      if (t < 8) begin
        for (int k = 0; k < (1 << t); k++) begin
          chain[(1 << t) + k] = chain[k];
          chain[k]            = chain[k] ^ sums[(1 << t) - 2 + k];
        end
      end
    end
  endfunction

  logic [SUM_BITS-1:0] level_mask;
  logic [SUM_BITS-1:0] combined [LIST_SIZE];

  always_comb begin
    level_mask = '0;
    for (int t = 1; t <= 8; t++) begin
      if (exec_level == 4'(t)) begin
        for (int k = 0; k < (1 << t); k++) begin
          level_mask[(1 << t) - 2 + k] = 1'b1;
        end
      end
    end
  end

  for (genvar p = 0; p < LIST_SIZE; p++) begin : gen_combine
    assign combined[p] = exec_pair_done ? combine(psum[p], exec_level) : psum[p];
  end

  // --------------------------------------------------------------------------
  // Survivor copy
  // --------------------------------------------------------------------------
  logic [SUM_BITS-1:0] sums_next [LIST_SIZE];

  always_comb begin
    for (int r = 0; r < LIST_SIZE; r++) begin
      logic [SUM_BITS-1:0] copy;
      logic [SUM_BITS-1:0] pattern;
      logic                parent_first;
      logic [1:0]          pair_sums;
      copy         = '0;
      parent_first = 1'b0;
      for (int p = 0; p < LIST_SIZE; p++) begin
        if (sel_parent[LIST_SIZE*r + p]) begin
          copy         = copy | combined[p];
          parent_first = parent_first | first_bit[p];
        end
      end
      if (exec_first) begin
        pair_sums = {1'b0, sel_bit[r]};
      end else begin
        pair_sums = {sel_bit[r], parent_first ^ sel_bit[r]};
      end
      pattern = '0;
      if (exec_pair_done) begin
        pattern = level_mask & {255{pair_sums}};
      end
      sums_next[r] = copy ^ pattern;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < LIST_SIZE; p++) begin
        psum[p] <= '0;
      end
    end else if (exec_select) begin
      for (int r = 0; r < LIST_SIZE; r++) begin
        psum[r] <= sums_next[r];
      end
    end else if (exec_pair && (&exec_frozen)) begin
      for (int p = 0; p < LIST_SIZE; p++) begin
        psum[p] <= combined[p];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sign selects of the g steps
  // --------------------------------------------------------------------------
  always_comb begin
    for (int p = 0; p < LIST_SIZE; p++) begin
      beta_stage2[2*p +: 2] = psum[p][1:0];
      beta_bank[4*p +: 4]   = '0;
      for (int t = 2; t <= 8; t++) begin
        for (int w = 0; w < (1 << (t - 2)); w++) begin
          if ((exec_stage == 4'(t + 1)) && (exec_word == 6'(w))) begin
            beta_bank[4*p +: 4] = psum[p][(1 << t) - 2 + 4*w +: 4];
          end
        end
      end
    end
  end

endmodule
