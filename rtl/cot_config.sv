// ===========================================================================
// cot_config.sv : configuration tables and SFC table writes
// ===========================================================================

module cot_config
  import cot_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  input  logic          cfg_wr_valid,
  input  logic          cfg_wr_first,
  input  logic [63:0]   cfg_wr_data,

  output logic [15:0]   sfi_rnti,
  output logic [15:0]   n_id,
  output logic [2:0]    num_subbands,
  output logic [1:0]    coreset_symbols,
  output logic [4:0]    num_cce,
  output logic [8:0]    rb_start,
  output logic [4:0]    num_candidates,
  output logic [31:0]   energy_threshold,
  output logic [7:0]    sfi_pos,
  output logic [2:0]    sfi_width,
  output logic [7:0]    rb_pos,
  output logic          rb_present,
  output logic [7:0]    cot_pos,
  output logic [2:0]    cot_width,
  output logic [71:0]   cce_subband,
  output logic [175:0]  cot_duration,
  output logic [335:0]  cand_list,
  output logic [2047:0] frozen_masks,

  output logic          sfc_wr_en,
  output logic [6:0]    sfc_wr_addr,
  output logic [63:0]   sfc_wr_data
);

  // ---------------------------------------------------------------------------
  // Packet position
  // ---------------------------------------------------------------------------
  // The word address has a ninth bit that sticks once set, so that a long packet cannot
  // wrap back into a table.
  logic [7:0] table_id;
  logic [8:0] word_addr;
  logic       data_beat;

  assign data_beat = cfg_wr_valid & ~cfg_wr_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_id  <= 8'd0;
      word_addr <= 9'd0;
    end else if (cfg_wr_valid && cfg_wr_first) begin
      table_id  <= cfg_wr_data[7:0];
      word_addr <= {1'b0, cfg_wr_data[15:8]};
    end else if (data_beat && !word_addr[8]) begin
      word_addr <= word_addr + 9'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------
  logic control_we;
  logic cand_we;
  logic frozen_we;
  logic sfc_we;

  assign control_we = data_beat && table_id == TABLE_CONTROL    && word_addr < 9'(CONTROL_WORDS);
  assign cand_we    = data_beat && table_id == TABLE_CANDIDATES && word_addr < 9'(CANDIDATE_WORDS);
  assign frozen_we  = data_beat && table_id == TABLE_FROZEN     && word_addr < 9'(FROZEN_WORDS);
  assign sfc_we     = data_beat && table_id == TABLE_SFC        && word_addr < 9'(SFC_WORDS);

  // ---------------------------------------------------------------------------
  // Control table
  // ---------------------------------------------------------------------------
  logic [1:0] duration_word;

  assign duration_word = 2'(word_addr - 9'd5);

  always_ff @(posedge clk) begin
    if (rst) begin
      sfi_rnti         <= '0;
      n_id             <= '0;
      num_subbands     <= '0;
      coreset_symbols  <= '0;
      num_cce          <= '0;
      rb_start         <= '0;
      num_candidates   <= '0;
      energy_threshold <= '0;
      sfi_pos          <= '0;
      sfi_width        <= '0;
      rb_pos           <= '0;
      rb_present       <= '0;
      cot_pos          <= '0;
      cot_width        <= '0;
      cce_subband      <= '0;
      cot_duration     <= '0;
    end else if (control_we) begin
      case (word_addr[3:0])
        4'd0: begin
          sfi_rnti        <= cfg_wr_data[15:0];
          n_id            <= cfg_wr_data[31:16];
          num_subbands    <= cfg_wr_data[34:32];
          coreset_symbols <= cfg_wr_data[36:35];
          num_cce         <= cfg_wr_data[41:37];
          rb_start        <= cfg_wr_data[50:42];
          num_candidates  <= cfg_wr_data[55:51];
        end
        4'd1: begin
          energy_threshold <= cfg_wr_data[31:0];
        end
        4'd2: begin
          sfi_pos    <= cfg_wr_data[7:0];
          sfi_width  <= cfg_wr_data[10:8];
          rb_pos     <= cfg_wr_data[18:11];
          rb_present <= cfg_wr_data[19];
          cot_pos    <= cfg_wr_data[27:20];
          cot_width  <= cfg_wr_data[30:28];
        end
        4'd3: begin
          cce_subband[47:0] <= cfg_wr_data[47:0];
        end
        4'd4: begin
          cce_subband[71:48] <= cfg_wr_data[23:0];
        end
        default: begin
          for (int w = 0; w < 4; w++) begin
            if (duration_word == 2'(w)) begin
              cot_duration[44*w +: 44] <= {cfg_wr_data[58:48], cfg_wr_data[42:32],
                                           cfg_wr_data[26:16], cfg_wr_data[10:0]};
            end
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Candidate list and frozen masks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      cand_list <= '0;
    end else if (cand_we) begin
      for (int c = 0; c < 16; c++) begin
        if (word_addr[3:0] == 4'(c)) begin
          cand_list[21*c +: 21] <= cfg_wr_data[20:0];
        end
      end
    end
  end

  // Word 8m + w of the table is bits 64w + 63 to 64w of mask m, which is simply word
  // 8m + w of the flat vector. Writes use constant slices, because a variable part-select
  // on the left-hand side is read differently by some front ends.
  always_ff @(posedge clk) begin
    if (rst) begin
      frozen_masks <= '0;
    end else if (frozen_we) begin
      for (int w = 0; w < 32; w++) begin
        if (word_addr[4:0] == 5'(w)) begin
          frozen_masks[64*w +: 64] <= cfg_wr_data;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // SFC table
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      sfc_wr_en   <= 1'b0;
      sfc_wr_addr <= 7'd0;
      sfc_wr_data <= '0;
    end else begin
      sfc_wr_en <= sfc_we;
      if (sfc_we) begin
        sfc_wr_addr <= word_addr[6:0];
        sfc_wr_data <= cfg_wr_data;
      end
    end
  end

endmodule
