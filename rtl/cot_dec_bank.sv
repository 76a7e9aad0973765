// ============================================================================
// cot_dec_bank.sv : stage pointers, crossbar, PEs and bank writes
// ============================================================================

module cot_dec_bank #(
  parameter int LIST_SIZE = 4
) (
  input  logic                              clk,
  input  logic                              rst,

  input  logic                              fetch_valid,
  input  logic                              fetch_root,
  input  logic [3:0]                        fetch_stage,
  input  logic [63:0]                       chan_rd_data,
  input  logic [64*LIST_SIZE-1:0]           path_rd_data,

  input  logic                              exec_bank,
  input  logic                              exec_g,
  input  logic [3:0]                        exec_stage,
  input  logic                              exec_write,
  input  logic [5:0]                        exec_write_addr,
  input  logic                              exec_write_high,
  input  logic [4*LIST_SIZE-1:0]            beta,

  input  logic                              exec_select,
  input  logic [LIST_SIZE*LIST_SIZE-1:0]    sel_parent,

  output logic                              path_wr_en,
  output logic [5:0]                        path_wr_addr,
  output logic [63:0]                       path_wr_mask,
  output logic [64*LIST_SIZE-1:0]           path_wr_data,
  output logic                              stage2_write,
  output logic [32*LIST_SIZE-1:0]           stage2_llr
);

  localparam int SLOT_BITS = (LIST_SIZE > 2) ? 2 : 1;

  // --------------------------------------------------------------------------
  // Registered bank outputs
  // --------------------------------------------------------------------------
  // Source 0 holds the channel word at the root stage and path bank 0 below it,
  // so the root needs no crossbar input of its own.
  logic [63:0] bank_data [LIST_SIZE];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < LIST_SIZE; p++) begin
        bank_data[p] <= '0;
      end
    end else if (fetch_valid) begin
      for (int p = 0; p < LIST_SIZE; p++) begin
        bank_data[p] <= path_rd_data[64*p +: 64];
      end
      if (fetch_root) begin
        bank_data[0] <= chan_rd_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage pointers
  // --------------------------------------------------------------------------
  // Stage 3 + i of path p is held in the bank that stage_ptr[p][i] names.
  logic [SLOT_BITS-1:0] stage_ptr [LIST_SIZE][6];
  logic [2:0]           child_index;

  assign child_index = 3'(exec_stage - 4'd4);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < LIST_SIZE; p++) begin
        for (int i = 0; i < 6; i++) begin
          stage_ptr[p][i] <= '0;
        end
      end
    end else if (exec_select) begin
      for (int r = 0; r < LIST_SIZE; r++) begin
        for (int i = 0; i < 6; i++) begin
          stage_ptr[r][i] <= '0;
          for (int p = 0; p < LIST_SIZE; p++) begin
            if (sel_parent[LIST_SIZE*r + p]) begin
              stage_ptr[r][i] <= stage_ptr[p][i];
            end
          end
        end
      end
    end else if (exec_write) begin
      for (int p = 0; p < LIST_SIZE; p++) begin
        stage_ptr[p][child_index] <= SLOT_BITS'(p);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Crossbar sources
  // --------------------------------------------------------------------------
  // The source of each path is registered a cycle ahead, and follows the
  // survivor copy of that cycle as the stage pointers do. A bank write in
  // that cycle never targets the stage being fetched.
  logic [2:0]           fetch_index;
  logic [SLOT_BITS-1:0] fetch_source [LIST_SIZE];
  logic [SLOT_BITS-1:0] source       [LIST_SIZE];

  assign fetch_index = (fetch_stage >= 4'd3 && fetch_stage <= 4'd8) ? 3'(fetch_stage - 4'd3) : 3'd0;

  always_comb begin
    for (int r = 0; r < LIST_SIZE; r++) begin
      fetch_source[r] = stage_ptr[r][fetch_index];
      if (exec_select) begin
        fetch_source[r] = '0;
        for (int p = 0; p < LIST_SIZE; p++) begin
          if (sel_parent[LIST_SIZE*r + p]) begin
            fetch_source[r] = stage_ptr[p][fetch_index];
          end
        end
      end
      if (fetch_root) begin
        fetch_source[r] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < LIST_SIZE; p++) begin
        source[p] <= '0;
      end
    end else if (fetch_valid) begin
      for (int p = 0; p < LIST_SIZE; p++) begin
        source[p] <= fetch_source[p];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Crossbar and PEs
  // --------------------------------------------------------------------------
  logic [31:0] result [LIST_SIZE];

  for (genvar p = 0; p < LIST_SIZE; p++) begin : gen_path
    logic [63:0] operand;

    assign operand = bank_data[source[p]];

    cot_dec_pe #(
      .LANES (4)
    ) u_pe (
      .g_phase    (exec_g),
      .alpha_low  (operand[31:0]),
      .alpha_high (operand[63:32]),
      .beta       (beta[4*p +: 4]),
      .alpha_out  (result[p])
    );

    assign path_wr_data[64*p +: 64] = {result[p], result[p]};
    assign stage2_llr[32*p +: 32]   = result[p];
  end

  // --------------------------------------------------------------------------
  // Half-word write to the child stage
  // --------------------------------------------------------------------------
  assign path_wr_en   = exec_write;
  assign path_wr_addr = exec_write_addr;
  assign path_wr_mask = exec_write_high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  assign stage2_write = exec_bank && (exec_stage == 4'd3);

endmodule
