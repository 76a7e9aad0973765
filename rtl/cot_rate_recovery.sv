// =============================================================================
// cot_rate_recovery.sv : soft bits to channel LLRs of one candidate
// =============================================================================

module cot_rate_recovery (
  input  logic        clk,
  input  logic        rst,

  input  logic        rr_start,
  input  logic        rr_buf,
  input  logic [4:0]  rr_cce_start,
  input  logic [2:0]  rr_al_log2,
  input  logic [2:0]  rr_n_code,
  input  logic [7:0]  rr_k,

  output logic        sb_rd_en,
  output logic        sb_rd_buf,
  output logic [7:0]  sb_rd_addr,
  input  logic [59:0] sb_rd_data,

  output logic        chan_wr_en,
  output logic [5:0]  chan_wr_addr,
  output logic [63:0] chan_wr_data,

  output logic        rr_busy,
  output logic        rr_done
);

  // ---------------------------------------------------------------------------
  // Read sequence
  // ---------------------------------------------------------------------------
  logic       step_valid;
  logic [3:0] step_lanes;
  logic [3:0] step_rotate;
  logic       step_first;
  logic       step_fill;
  logic       step_fill_max;
  logic       step_half_end;
  logic       step_half;
  logic [5:0] step_word;
  logic       step_final;

  cot_rr_schedule u_schedule (
    .clk           (clk),
    .rst           (rst),
    .rr_start      (rr_start),
    .rr_cce_start  (rr_cce_start),
    .rr_al_log2    (rr_al_log2),
    .rr_n_code     (rr_n_code),
    .rr_k          (rr_k),
    .sb_rd_en      (sb_rd_en),
    .sb_rd_addr    (sb_rd_addr),
    .step_valid    (step_valid),
    .step_lanes    (step_lanes),
    .step_rotate   (step_rotate),
    .step_first    (step_first),
    .step_fill     (step_fill),
    .step_fill_max (step_fill_max),
    .step_half_end (step_half_end),
    .step_half     (step_half),
    .step_word     (step_word),
    .step_final    (step_final)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      sb_rd_buf <= 1'b0;
    end else if (rr_start) begin
      sb_rd_buf <= rr_buf;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data stage
  // ---------------------------------------------------------------------------
  logic       data_valid;
  logic [3:0] data_lanes;
  logic [3:0] data_rotate;
  logic       data_first;
  logic       data_fill;
  logic       data_fill_max;
  logic       data_half_end;
  logic       data_half;
  logic [5:0] data_word;
  logic       data_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid    <= 1'b0;
      data_lanes    <= '0;
      data_rotate   <= '0;
      data_first    <= 1'b0;
      data_fill     <= 1'b0;
      data_fill_max <= 1'b0;
      data_half_end <= 1'b0;
      data_half     <= 1'b0;
      data_word     <= '0;
      data_final    <= 1'b0;
    end else begin
      data_valid    <= step_valid;
      data_lanes    <= step_lanes;
      data_rotate   <= step_rotate;
      data_first    <= step_first;
      data_fill     <= step_fill;
      data_fill_max <= step_fill_max;
      data_half_end <= step_half_end;
      data_half     <= step_half;
      data_word     <= step_word;
      data_final    <= step_final;
    end
  end

  // Soft-bit lane (rotate + p) mod 12 feeds byte lane p. The selection is
  // registered because the read data arrives late from the macro.
  logic [119:0] lanes_twice;

  assign lanes_twice = {sb_rd_data, sb_rd_data};

  logic        lane_valid;
  logic [3:0]  lane_mask;
  logic        lane_first;
  logic        lane_fill;
  logic        lane_fill_max;
  logic        lane_half_end;
  logic        lane_half;
  logic [5:0]  lane_word;
  logic        lane_final;
  logic [19:0] window;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid    <= 1'b0;
      lane_mask     <= '0;
      lane_first    <= 1'b0;
      lane_fill     <= 1'b0;
      lane_fill_max <= 1'b0;
      lane_half_end <= 1'b0;
      lane_half     <= 1'b0;
      lane_word     <= '0;
      lane_final    <= 1'b0;
      window        <= '0;
    end else begin
      lane_valid    <= data_valid;
      lane_mask     <= data_lanes;
      lane_first    <= data_first;
      lane_fill     <= data_fill;
      lane_fill_max <= data_fill_max;
      lane_half_end <= data_half_end;
      lane_half     <= data_half;
      lane_word     <= data_word;
      lane_final    <= data_final;
      window        <= lanes_twice[5*data_rotate +: 20];
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulation
  // ---------------------------------------------------------------------------
  // Fifty-four repetitions of -16 (N = 32, E = 1728) need 11 bits.
  logic signed [10:0] sum [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < 4; p++) begin
        sum[p] <= '0;
      end
    end else if (lane_valid) begin
      for (int p = 0; p < 4; p++) begin
        if (lane_mask[p]) begin
          if (lane_fill) begin
            sum[p] <= lane_fill_max ? 11'sd127 : 11'sd0;
          end else begin
            sum[p] <= (lane_first ? 11'sd0 : sum[p]) + {{6{window[5*p+4]}}, window[5*p +: 5]};
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Channel word
  // ---------------------------------------------------------------------------
  function automatic logic [7:0] saturate(input logic signed [10:0] value);
    if (value > 11'sd127) begin
      return 8'd127;
    end else if (value < -11'sd127) begin
      return 8'h81;
    end
    return value[7:0];
  endfunction

  logic [31:0] half_llrs;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      half_llrs[8*p +: 8] = saturate(sum[p]);
    end
  end

  logic        close_valid;
  logic        close_half;
  logic [5:0]  close_word;
  logic        close_final;
  logic [31:0] low_half;
  logic        write_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      close_valid  <= 1'b0;
      close_half   <= 1'b0;
      close_word   <= '0;
      close_final  <= 1'b0;
      low_half     <= '0;
      chan_wr_en   <= 1'b0;
      chan_wr_addr <= '0;
      chan_wr_data <= '0;
      write_final  <= 1'b0;
      rr_done      <= 1'b0;
      rr_busy      <= 1'b0;
    end else begin
      close_valid <= lane_valid && lane_half_end;
      close_half  <= lane_half;
      close_word  <= lane_word;
      close_final <= lane_final;

      if (close_valid && !close_half) begin
        low_half <= half_llrs;
      end

      chan_wr_en <= close_valid && close_half;
      if (close_valid && close_half) begin
        chan_wr_addr <= close_word;
        chan_wr_data <= {half_llrs, low_half};
        write_final  <= close_final;
      end

      rr_done <= chan_wr_en && write_final;
      rr_busy <= rr_start || (rr_busy && !rr_done);
    end
  end

endmodule
