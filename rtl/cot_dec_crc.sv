// ============================================================================
// cot_dec_crc.sv : decided payload bits and CRC24C per path
// ============================================================================

module cot_dec_crc #(
  parameter int LIST_SIZE = 4
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              start,
  input  logic [7:0]                        info_bits,
  input  logic [15:0]                       rnti,

  input  logic                              exec_select,
  input  logic [LIST_SIZE*LIST_SIZE-1:0]    sel_parent,
  input  logic [LIST_SIZE-1:0]              sel_bit,

  output logic [LIST_SIZE-1:0]              crc_zero,
  output logic [128*LIST_SIZE-1:0]          payload
);

  localparam logic [23:0] CRC_GENERATOR = 24'hB2B117;
  // register after the 24 leading ones
  localparam logic [23:0] CRC_PRESET    = 24'h32E241;

  logic [23:0]  crc_state     [LIST_SIZE];
  logic [127:0] payload_state [LIST_SIZE];
  logic [7:0]   info_index;

  // --------------------------------------------------------------------------
  // Position of the information bit
  // --------------------------------------------------------------------------
  // The last 16 CRC bits are descrambled on entry, so a path passes when the
  // register returns to zero after its last CRC bit.
  logic [7:0]   payload_bits;
  logic [8:0]   to_end;
  logic         in_payload;
  logic         in_block;
  logic         scramble;
  logic [127:0] write_bit;

  assign payload_bits = info_bits - 8'd24;
  assign to_end       = 9'(info_bits) - 9'(info_index) - 9'd1;
  assign in_payload   = info_index < payload_bits;
  assign in_block     = info_index < info_bits;
  assign scramble     = in_block && (to_end < 9'd16) && rnti[to_end[3:0]];
  assign write_bit    = in_payload ? (128'd1 << info_index) : 128'd0;

  // --------------------------------------------------------------------------
  // Survivor copy
  // --------------------------------------------------------------------------
  logic [23:0]  crc_next     [LIST_SIZE];
  logic [127:0] payload_next [LIST_SIZE];

  always_comb begin
    for (int r = 0; r < LIST_SIZE; r++) begin
      logic [23:0]  crc_copy;
      logic [127:0] payload_copy;
      logic         feedback;
      crc_copy     = '0;
      payload_copy = '0;
      for (int p = 0; p < LIST_SIZE; p++) begin
        if (sel_parent[LIST_SIZE*r + p]) begin
          crc_copy     = crc_copy | crc_state[p];
          payload_copy = payload_copy | payload_state[p];
        end
      end
      feedback        = sel_bit[r] ^ scramble ^ crc_copy[23];
      crc_next[r]     = in_block ? ({crc_copy[22:0], 1'b0} ^ (feedback ? CRC_GENERATOR : 24'd0)) : crc_copy;
      payload_next[r] = payload_copy | (sel_bit[r] ? write_bit : 128'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      info_index <= 8'd0;
      for (int p = 0; p < LIST_SIZE; p++) begin
        crc_state[p]     <= '0;
        payload_state[p] <= '0;
      end
    end else if (start) begin
      info_index <= 8'd0;
      for (int p = 0; p < LIST_SIZE; p++) begin
        crc_state[p]     <= CRC_PRESET;
        payload_state[p] <= '0;
      end
    end else if (exec_select) begin
      info_index <= info_index + 8'd1;
      for (int r = 0; r < LIST_SIZE; r++) begin
        crc_state[r]     <= crc_next[r];
        payload_state[r] <= payload_next[r];
      end
    end
  end

  for (genvar p = 0; p < LIST_SIZE; p++) begin : gen_out
    assign crc_zero[p]              = (crc_state[p] == 24'd0);
    assign payload[128*p +: 128]    = payload_state[p];
  end

endmodule
