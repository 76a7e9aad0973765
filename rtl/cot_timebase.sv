// ===========================================================================
// cot_timebase.sv : symbol index, slot count and slot history
// ===========================================================================

module cot_timebase (
  input               clk,
  input               rst,

  input               tim_sym_q,
  input               tim_slot_q,
  input        [4:0]  tim_num_q,

  output logic [7:0]  slot_count,
  output logic [3:0]  sym_index,
  output logic        slot_stb,
  output logic        sym_stb,
  output logic [19:0] slot_num_hist
);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_count    <= 8'd0;
      sym_index     <= 4'd0;
      slot_stb      <= 1'b0;
      sym_stb       <= 1'b0;
      slot_num_hist <= 20'd0;
    end else begin
      slot_stb <= tim_slot_q;
      sym_stb  <= tim_sym_q;

      if (tim_slot_q) begin
        slot_count    <= slot_count + 8'd1;
        sym_index     <= 4'd0;
        slot_num_hist <= {slot_num_hist[14:0], tim_num_q};
      end else if (tim_sym_q && sym_index != 4'd15) begin
        sym_index <= sym_index + 4'd1;
      end
    end
  end

endmodule
