// ============================================================================
// cot_dec_crc.sv : payload bits and CRC syndrome per path
// ============================================================================

module cot_dec_crc #(
  parameter int LIST_SIZE = 4
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              start,

  input  logic                              exec_select,
  input  logic [LIST_SIZE*LIST_SIZE-1:0]    sel_parent,
  input  logic [LIST_SIZE-1:0]              sel_bit,

  input  logic [127:0]                      write_select,
  input  logic [23:0]                       entry_term,
  input  logic                              entry_rnti,
  input  logic [23:0]                       crc_target,

  output logic [LIST_SIZE-1:0]              crc_pass,
  output logic [128*LIST_SIZE-1:0]          payload
);

  logic [23:0]  syndrome_state [LIST_SIZE];
  logic [127:0] payload_state  [LIST_SIZE];

  // --------------------------------------------------------------------------
  // Survivor copy
  // --------------------------------------------------------------------------
  logic [23:0]  syndrome_next [LIST_SIZE];
  logic [127:0] payload_next  [LIST_SIZE];

  always_comb begin
    for (int r = 0; r < LIST_SIZE; r++) begin
      logic [23:0]  syndrome_copy;
      logic [127:0] payload_copy;
      syndrome_copy = '0;
      payload_copy  = '0;
      for (int p = 0; p < LIST_SIZE; p++) begin
        if (sel_parent[LIST_SIZE*r + p]) begin
          syndrome_copy = syndrome_copy | syndrome_state[p];
          payload_copy  = payload_copy | payload_state[p];
        end
      end
      syndrome_next[r] = syndrome_copy ^ ((sel_bit[r] ^ entry_rnti) ? entry_term : 24'd0);
      payload_next[r]  = payload_copy | (sel_bit[r] ? write_select : 128'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < LIST_SIZE; p++) begin
        syndrome_state[p] <= '0;
        payload_state[p]  <= '0;
      end
    end else if (start) begin
      for (int p = 0; p < LIST_SIZE; p++) begin
        syndrome_state[p] <= '0;
        payload_state[p]  <= '0;
      end
    end else if (exec_select) begin
      for (int r = 0; r < LIST_SIZE; r++) begin
        syndrome_state[r] <= syndrome_next[r];
        payload_state[r]  <= payload_next[r];
      end
    end
  end

  for (genvar p = 0; p < LIST_SIZE; p++) begin : gen_out
    assign crc_pass[p]           = (syndrome_state[p] == crc_target);
    assign payload[128*p +: 128] = payload_state[p];
  end

endmodule
