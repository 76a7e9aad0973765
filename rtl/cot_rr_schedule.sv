// =============================================================================
// cot_rr_schedule.sv : soft-bit read sequence of rate recovery
// =============================================================================

module cot_rr_schedule (
  input  logic        clk,
  input  logic        rst,

  input  logic        rr_start,
  input  logic [4:0]  rr_cce_start,
  input  logic [2:0]  rr_al_log2,
  input  logic [2:0]  rr_n_code,
  input  logic [7:0]  rr_k,

  output logic        sb_rd_en,
  output logic [7:0]  sb_rd_addr,

  output logic        step_valid,
  output logic [3:0]  step_lanes,
  output logic [3:0]  step_rotate,
  output logic        step_first,
  output logic        step_fill,
  output logic        step_fill_max,
  output logic        step_half_end,
  output logic        step_half,
  output logic [5:0]  step_word,
  output logic        step_final
);

  // ---------------------------------------------------------------------------
  // Sub-block pattern, inverted
  // ---------------------------------------------------------------------------
  // Entry b is the interleaved sub-block that carries coded sub-block b.
  function automatic logic [4:0] block_source(input logic [4:0] block);
    case (block)
      5'd0:    return 5'd0;
      5'd1:    return 5'd1;
      5'd2:    return 5'd2;
      5'd3:    return 5'd4;
      5'd4:    return 5'd3;
      5'd5:    return 5'd5;
      5'd6:    return 5'd6;
      5'd7:    return 5'd7;
      5'd8:    return 5'd8;
      5'd9:    return 5'd10;
      5'd10:   return 5'd12;
      5'd11:   return 5'd14;
      5'd12:   return 5'd16;
      5'd13:   return 5'd18;
      5'd14:   return 5'd20;
      5'd15:   return 5'd22;
      5'd16:   return 5'd9;
      5'd17:   return 5'd11;
      5'd18:   return 5'd13;
      5'd19:   return 5'd15;
      5'd20:   return 5'd17;
      5'd21:   return 5'd19;
      5'd22:   return 5'd21;
      5'd23:   return 5'd23;
      5'd27:   return 5'd28;
      5'd28:   return 5'd27;
      default: return block;
    endcase
  endfunction

  // Position in y of coded bit d(j).
  function automatic logic [8:0] y_position(input logic [8:0] j, input logic [2:0] n_code);
    logic [8:0] offset_mask;
    logic [4:0] block;
    offset_mask = 9'((10'd1 << n_code) - 10'd1);
    block       = 5'(j >> n_code);
    return 9'(({4'd0, block_source(block)} << n_code) | (j & offset_mask));
  endfunction

  // ---------------------------------------------------------------------------
  // Command
  // ---------------------------------------------------------------------------
  logic [10:0] start_e;
  logic [9:0]  start_n;
  logic        start_repeat;
  logic [13:0] start_e_times7;

  assign start_e        = 11'(11'd108 << rr_al_log2);
  assign start_n        = 10'(10'd32 << rr_n_code);
  assign start_repeat   = start_e >= 11'(start_n);
  assign start_e_times7 = 14'({start_e, 3'd0}) - 14'(start_e);

  logic [2:0]  n_code;
  logic [9:0]  code_length;
  logic [10:0] e_total;
  logic [7:0]  base_word;
  logic        repeat_mode;
  logic        puncture_mode;
  logic [10:0] repeat_limit;
  logic [9:0]  puncture_gap;

  always_ff @(posedge clk) begin
    if (rst) begin
      n_code        <= '0;
      code_length   <= '0;
      e_total       <= '0;
      base_word     <= '0;
      repeat_mode   <= 1'b0;
      puncture_mode <= 1'b0;
      repeat_limit  <= '0;
      puncture_gap  <= '0;
    end else if (rr_start) begin
      n_code        <= rr_n_code;
      code_length   <= start_n;
      e_total       <= start_e;
      base_word     <= 8'({rr_cce_start, 3'd0}) + 8'(rr_cce_start);
      repeat_mode   <= start_repeat;
      puncture_mode <= !start_repeat && (14'({rr_k, 4'd0}) <= start_e_times7);
      repeat_limit  <= start_e - 11'(start_n);
      puncture_gap  <= start_n - 10'(start_e);
    end
  end

  // ---------------------------------------------------------------------------
  // Group order
  // ---------------------------------------------------------------------------
  // A group is the run of d positions that one buffer read serves: four for
  // N of 128 and more, otherwise one sub-block. Groups go by channel word,
  // low half first.
  logic [1:0] last_sub;
  logic [5:0] last_word;

  assign last_sub  = (n_code == 3'd0) ? 2'd3 : (n_code == 3'd1) ? 2'd1 : 2'd0;
  assign last_word = 6'((7'd4 << n_code) - 7'd1);

  logic       group_left;
  logic [5:0] group_word;
  logic       group_half;
  logic [1:0] group_sub;
  logic [8:0] group_y;
  logic       group_final;

  logic [5:0] next_word;
  logic       next_half;
  logic [1:0] next_sub;
  logic [8:0] next_j;

  assign group_final = group_word == last_word && group_half && group_sub == last_sub;

  always_comb begin
    next_word = group_word;
    next_half = group_half;
    next_sub  = group_sub;
    if (group_sub != last_sub) begin
      next_sub = group_sub + 2'd1;
    end else if (!group_half) begin
      next_sub  = 2'd0;
      next_half = 1'b1;
    end else begin
      next_sub  = 2'd0;
      next_half = 1'b0;
      next_word = group_word + 6'd1;
    end

    next_j = 9'({next_word, 2'd0});
    if (next_half) begin
      next_j = next_j + 9'(9'd16 << n_code);
    end
    if (n_code == 3'd0) begin
      next_j = next_j + 9'(next_sub);
    end else if (n_code == 3'd1) begin
      next_j = next_j + 9'({next_sub, 1'b0});
    end
  end

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------
  // One unit a cycle: a buffer read, or a fill for a group with no soft bit.
  logic        unit_valid;
  logic [10:0] unit_k;
  logic        unit_fill;
  logic        unit_fill_max;
  logic        unit_first;
  logic [5:0]  unit_word;
  logic        unit_half;
  logic [1:0]  unit_sub;
  logic        unit_final;
  logic        unit_last;
  logic        take_group;

  assign unit_last  = !repeat_mode || unit_fill || unit_k >= repeat_limit;
  assign take_group = group_left && (!unit_valid || unit_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      group_left    <= 1'b0;
      group_word    <= '0;
      group_half    <= 1'b0;
      group_sub     <= '0;
      group_y       <= '0;
      unit_valid    <= 1'b0;
      unit_k        <= '0;
      unit_fill     <= 1'b0;
      unit_fill_max <= 1'b0;
      unit_first    <= 1'b0;
      unit_word     <= '0;
      unit_half     <= 1'b0;
      unit_sub      <= '0;
      unit_final    <= 1'b0;
    end else if (rr_start) begin
      group_left <= 1'b1;
      group_word <= '0;
      group_half <= 1'b0;
      group_sub  <= '0;
      group_y    <= '0;
      unit_valid <= 1'b0;
    end else if (take_group) begin
      group_left <= !group_final;
      group_word <= next_word;
      group_half <= next_half;
      group_sub  <= next_sub;
      group_y    <= y_position(next_j, n_code);

      unit_valid    <= 1'b1;
      unit_first    <= 1'b1;
      unit_word     <= group_word;
      unit_half     <= group_half;
      unit_sub      <= group_sub;
      unit_final    <= group_final;
      unit_fill_max <= !repeat_mode && !puncture_mode;
      if (repeat_mode) begin
        unit_k    <= 11'(group_y);
        unit_fill <= 1'b0;
      end else if (puncture_mode) begin
        unit_k    <= 11'(group_y) - 11'(puncture_gap);
        unit_fill <= 10'(group_y) < puncture_gap;
      end else begin
        unit_k    <= 11'(group_y);
        unit_fill <= 11'(group_y) >= e_total;
      end
    end else if (unit_valid && !unit_last) begin
      unit_k     <= unit_k + 11'(code_length);
      unit_first <= 1'b0;
    end else begin
      unit_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer address
  // ---------------------------------------------------------------------------
  // Soft bit k sits in word k / 12, lane k mod 12, taken as (k / 4) / 3.
  logic [8:0] unit_quarter;
  logic [7:0] unit_row;
  logic [3:0] unit_lane;
  logic [1:0] unit_shift;
  logic [3:0] unit_lanes;

  assign unit_quarter = unit_k[10:2];
  assign unit_row     = 8'(unit_quarter / 9'd3);
  assign unit_lane    = {2'(unit_quarter % 9'd3), unit_k[1:0]};

  always_comb begin
    unit_shift = 2'd0;
    unit_lanes = 4'b1111;
    if (n_code == 3'd0) begin
      unit_shift = unit_sub;
      unit_lanes = 4'(4'b0001 << unit_sub);
    end else if (n_code == 3'd1) begin
      unit_shift = {unit_sub[0], 1'b0};
      unit_lanes = unit_sub[0] ? 4'b1100 : 4'b0011;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sb_rd_en      <= 1'b0;
      sb_rd_addr    <= '0;
      step_valid    <= 1'b0;
      step_lanes    <= '0;
      step_rotate   <= '0;
      step_first    <= 1'b0;
      step_fill     <= 1'b0;
      step_fill_max <= 1'b0;
      step_half_end <= 1'b0;
      step_half     <= 1'b0;
      step_word     <= '0;
      step_final    <= 1'b0;
    end else begin
      sb_rd_en      <= unit_valid && !unit_fill;
      sb_rd_addr    <= base_word + unit_row;
      step_valid    <= unit_valid;
      step_lanes    <= unit_lanes;
      step_rotate   <= (unit_lane >= 4'(unit_shift)) ? unit_lane - 4'(unit_shift)
                                                     : unit_lane + 4'd12 - 4'(unit_shift);
      step_first    <= unit_first;
      step_fill     <= unit_fill;
      step_fill_max <= unit_fill_max;
      step_half_end <= unit_valid && unit_last && unit_sub == last_sub;
      step_half     <= unit_half;
      step_word     <= unit_word;
      step_final    <= unit_valid && unit_last && unit_final;
    end
  end

endmodule
