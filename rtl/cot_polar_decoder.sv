// ============================================================================
// cot_polar_decoder.sv : candidate loop and list SC decoder
// ============================================================================

module cot_polar_decoder #(
  parameter int LIST_SIZE = 4
) (
  input  logic            clk,
  input  logic            core_clk,
  input  logic            unit_enable,
  input  logic            rst,
  input  logic            scan_en,

  input  logic            occ_start,
  input  logic [23:0]     occ_pass,
  input  logic [15:0]     occ_base,
  input  logic            occ_buf,

  input  logic [335:0]    cand_list,
  input  logic [4:0]      num_candidates,
  input  logic [4:0]      num_cce,
  input  logic [2047:0]   frozen_masks,
  input  logic [15:0]     sfi_rnti,

  output logic            rr_start,
  output logic            rr_buf,
  output logic [4:0]      rr_cce_start,
  output logic [2:0]      rr_al_log2,
  output logic [2:0]      rr_n_code,
  output logic [7:0]      rr_k,
  input  logic            rr_done,

  input  logic            chan_wr_en,
  input  logic [5:0]      chan_wr_addr,
  input  logic [63:0]     chan_wr_data,

  output logic            dec_busy,
  output logic            cand_valid,
  output logic [1:0]      cand_status,
  output logic [11:0]     cand_cycles,
  output logic [127:0]    cand_payload,
  output logic            occ_done
);

  localparam logic [1:0]  STATUS_FAILED    = 2'd0;
  localparam logic [1:0]  STATUS_PASSED    = 2'd1;
  localparam logic [1:0]  STATUS_PRUNED    = 2'd2;
  localparam logic [1:0]  STATUS_ABANDONED = 2'd3;
  localparam logic [16:0] DECODE_BUDGET    = 17'd2400;
  localparam logic [16:0] DECODE_DEADLINE  = 17'd46000;
  localparam logic [7:0]  INFO_BITS_MIN    = 8'd36;
  localparam logic [7:0]  INFO_BITS_MAX    = 8'd152;

  // ==========================================================================
  // Candidate loop
  // ==========================================================================
  typedef enum logic [2:0] {
    LOOP_IDLE,
    LOOP_FETCH,
    LOOP_CHECK,
    LOOP_RECOVER,
    LOOP_DECODE,
    LOOP_VERDICT,
    LOOP_FINISH
  } loop_t;

  loop_t        loop_state;
  logic [4:0]   cand_index;
  logic [20:0]  cand_word;
  logic [23:0]  pass_flags;
  logic [16:0]  deadline;
  logic [11:0]  cycle_count;
  logic         decode_start;
  logic         decode_done;

  // --------------------------------------------------------------------------
  // Candidate fields
  // --------------------------------------------------------------------------
  logic [4:0]   list_length;
  logic [4:0]   cce_start;
  logic [2:0]   al_log2;
  logic [2:0]   n_code;
  logic [1:0]   mask_index;
  logic [7:0]   info_bits;
  logic [8:0]   cce_end;
  logic         cce_hit;
  logic         pruned;
  logic         abandoned;
  logic [3:0]   code_log2;

  assign list_length = (num_candidates > 5'd16) ? 5'd16 : num_candidates;
  assign cce_start   = cand_word[4:0];
  assign al_log2     = cand_word[7:5];
  assign n_code      = cand_word[10:8];
  assign mask_index  = cand_word[12:11];
  assign info_bits   = cand_word[20:13];
  assign cce_end     = 9'(cce_start) + (9'd1 << al_log2);

  always_comb begin
    cce_hit = 1'b0;
    for (int c = 0; c < 24; c++) begin
      if (pass_flags[c] && (9'(c) >= 9'(cce_start)) && (9'(c) < cce_end)) begin
        cce_hit = 1'b1;
      end
    end
  end

  assign pruned    = (cce_end > 9'(num_cce)) || !cce_hit;
  assign abandoned = deadline > DECODE_DEADLINE;

  // An n_code above 4 has no defined length and is decoded as N = 512.
  assign code_log2 = (n_code > 3'd4) ? 4'd9 : 4'(n_code) + 4'd5;

  // --------------------------------------------------------------------------
  // Final path
  // --------------------------------------------------------------------------
  logic [LIST_SIZE-1:0]     path_active;
  logic [12*LIST_SIZE-1:0]  path_metric;
  logic [LIST_SIZE-1:0]     crc_pass;
  logic                     count_fault;
  logic                     info_in_rule;
  logic [128*LIST_SIZE-1:0] payload;
  logic [LIST_SIZE-1:0]     final_path;
  logic [LIST_SIZE-1:0]     chosen_path;
  logic                     final_pass;
  logic [127:0]             final_payload;
  logic [6:0]               payload_base;

  // A passing path precedes every failing one, then the order is (metric, slot).
  always_comb begin
    for (int p = 0; p < LIST_SIZE; p++) begin
      logic [12:0] key;
      key           = {!crc_pass[p], path_metric[12*p +: 12]};
      final_path[p] = path_active[p];
      for (int o = 0; o < LIST_SIZE; o++) begin
        logic [12:0] other;
        other = {!crc_pass[o], path_metric[12*o +: 12]};
        if (o < p && path_active[o] && other <= key) begin
          final_path[p] = 1'b0;
        end
        if (o > p && path_active[o] && other < key) begin
          final_path[p] = 1'b0;
        end
      end
    end
  end

  // A K out of rule, or a mask that holds another number of information
  // positions, fails the candidate whatever its paths decode.
  assign info_in_rule = (info_bits >= INFO_BITS_MIN) && (info_bits <= INFO_BITS_MAX);

  // The path state is final from the edge that raises decode_done, so the
  // choice is registered then and the verdict cycle only selects and shifts.
  always_ff @(posedge clk) begin
    if (rst) begin
      chosen_path <= '0;
      final_pass  <= 1'b0;
    end else if (decode_done) begin
      chosen_path <= final_path;
      final_pass  <= (|(final_path & crc_pass)) && info_in_rule && !count_fault;
    end
  end

  always_comb begin
    final_payload = '0;
    for (int p = 0; p < LIST_SIZE; p++) begin
      if (chosen_path[p]) begin
        final_payload = final_payload | payload[128*p +: 128];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Loop state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      loop_state   <= LOOP_IDLE;
      cand_index   <= 5'd0;
      cand_word    <= '0;
      pass_flags   <= '0;
      deadline     <= '0;
      cycle_count  <= '0;
      decode_start <= 1'b0;
      dec_busy     <= 1'b0;
      rr_start     <= 1'b0;
      rr_buf       <= 1'b0;
      rr_cce_start <= '0;
      rr_al_log2   <= '0;
      rr_n_code    <= '0;
      rr_k         <= '0;
      cand_valid   <= 1'b0;
      cand_status  <= '0;
      cand_cycles  <= '0;
      cand_payload <= '0;
      payload_base <= '0;
      occ_done     <= 1'b0;
    end else begin
      rr_start     <= 1'b0;
      decode_start <= 1'b0;
      cand_valid   <= 1'b0;
      occ_done     <= 1'b0;
      if (cycle_count != 12'hFFF) begin
        cycle_count <= cycle_count + 12'd1;
      end

      case (loop_state)
        LOOP_IDLE: begin
          if (occ_start) begin
            loop_state <= LOOP_FETCH;
            cand_index <= 5'd0;
            pass_flags <= occ_pass;
            deadline   <= 17'(occ_base) + DECODE_BUDGET;
            rr_buf     <= occ_buf;
            dec_busy   <= 1'b1;
          end
        end

        LOOP_FETCH: begin
          if (cand_index >= list_length) begin
            loop_state <= LOOP_FINISH;
            occ_done   <= 1'b1;
          end else begin
            loop_state <= LOOP_CHECK;
            cand_word  <= cand_list[21*cand_index[3:0] +: 21];
          end
        end

        LOOP_CHECK: begin
          cand_index <= cand_index + 5'd1;
          if (pruned) begin
            loop_state   <= LOOP_FETCH;
            cand_valid   <= 1'b1;
            cand_status  <= STATUS_PRUNED;
            cand_cycles  <= '0;
            cand_payload <= '0;
          end else if (abandoned) begin
            loop_state   <= LOOP_FETCH;
            deadline     <= deadline + DECODE_BUDGET;
            cand_valid   <= 1'b1;
            cand_status  <= STATUS_ABANDONED;
            cand_cycles  <= '0;
            cand_payload <= '0;
          end else begin
            loop_state   <= LOOP_RECOVER;
            deadline     <= deadline + DECODE_BUDGET;
            cycle_count  <= 12'd1;
            rr_start     <= 1'b1;
            rr_cce_start <= cce_start;
            rr_al_log2   <= al_log2;
            rr_n_code    <= n_code;
            rr_k         <= info_bits;
            payload_base <= 7'(8'd152 - info_bits);
          end
        end

        LOOP_RECOVER: begin
          if (rr_done) begin
            loop_state   <= LOOP_DECODE;
            decode_start <= 1'b1;
          end
        end

        LOOP_DECODE: begin
          if (decode_done) begin
            loop_state <= LOOP_VERDICT;
          end
        end

        // The path payloads hold a(0) at index payload_base, 152 - K.
        LOOP_VERDICT: begin
          loop_state   <= LOOP_FETCH;
          cand_valid   <= 1'b1;
          cand_status  <= final_pass ? STATUS_PASSED : STATUS_FAILED;
          cand_cycles  <= cycle_count;
          cand_payload <= final_payload >> payload_base;
        end

        // Busy falls one cycle after occ_done so that the gated clock still
        // reaches the flops that end the pulse.
        default: begin
          loop_state <= LOOP_IDLE;
          dec_busy   <= 1'b0;
        end
      endcase
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================
  logic                         read_en;
  logic                         read_root;
  logic [5:0]                   read_addr;
  logic [63:0]                  chan_rd_data;
  logic [64*LIST_SIZE-1:0]      path_rd_data;
  logic                         path_wr_en;
  logic [5:0]                   path_wr_addr;
  logic [63:0]                  path_wr_mask;
  logic [64*LIST_SIZE-1:0]      path_wr_data;

  cot_regfile_64x64 u_chan_bank (
    .clk         (clk),
    .core_clk    (core_clk),
    .unit_enable (unit_enable),
    .test_enable (scan_en),
    .rst     (rst),
    .rd_en   (read_en && read_root),
    .rd_addr (read_addr),
    .rd_data (chan_rd_data),
    .wr_en   (chan_wr_en),
    .wr_addr (chan_wr_addr),
    .wr_data (chan_wr_data),
    .wr_mask ({64{1'b1}})
  );

  for (genvar p = 0; p < LIST_SIZE; p++) begin : gen_path_bank
    cot_regfile_64x64 u_path_bank (
      .clk         (clk),
      .core_clk    (core_clk),
      .unit_enable (unit_enable),
      .test_enable (scan_en),
      .rst     (rst),
      .rd_en   (read_en && !read_root),
      .rd_addr (read_addr),
      .rd_data (path_rd_data[64*p +: 64]),
      .wr_en   (path_wr_en),
      .wr_addr (path_wr_addr),
      .wr_data (path_wr_data[64*p +: 64]),
      .wr_mask (path_wr_mask)
    );
  end

  // ==========================================================================
  // Decoder core
  // ==========================================================================
  logic                                fetch_valid;
  logic                                fetch_root;
  logic [3:0]                          fetch_stage;
  logic                                exec_bank;
  logic                                exec_g;
  logic [3:0]                          exec_stage;
  logic [5:0]                          exec_word;
  logic                                exec_write;
  logic [5:0]                          exec_write_addr;
  logic                                exec_write_high;
  logic                                exec_stage2;
  logic                                exec_pair;
  logic                                exec_second;
  logic                                exec_select;
  logic                                exec_first;
  logic [1:0]                          exec_frozen;
  logic                                exec_pair_done;
  logic [3:0]                          exec_level;

  logic [4*LIST_SIZE-1:0]              beta_bank;
  logic [2*LIST_SIZE-1:0]              beta_stage2;
  logic                                stage2_write;
  logic [32*LIST_SIZE-1:0]             stage2_next;
  logic [32*LIST_SIZE-1:0]             stage2_llr;
  logic [24*LIST_SIZE-1:0]             child_metric;
  logic [24*LIST_SIZE-1:0]             child_keep;
  logic [12*LIST_SIZE-1:0]             frozen_metric;
  logic [2*LIST_SIZE*LIST_SIZE-1:0]    second_child;
  logic [2*LIST_SIZE-1:0]              child_active;
  logic [LIST_SIZE-1:0]                first_bit;
  logic [2*LIST_SIZE*LIST_SIZE-1:0]    sel_child;
  logic [LIST_SIZE*LIST_SIZE-1:0]      sel_parent;
  logic [LIST_SIZE-1:0]                sel_bit;
  logic [LIST_SIZE-1:0]                sel_valid;
  logic [127:0]                        write_select;
  logic [23:0]                         entry_term;
  logic                                entry_rnti;
  logic [23:0]                         crc_target;

  cot_dec_schedule u_schedule (
    .clk            (clk),
    .rst            (rst),
    .start          (decode_start),
    .code_log2      (code_log2),
    .frozen_mask    (frozen_masks[512*mask_index +: 512]),
    .read_en        (read_en),
    .read_root      (read_root),
    .read_addr      (read_addr),
    .fetch_valid    (fetch_valid),
    .fetch_root     (fetch_root),
    .fetch_stage    (fetch_stage),
    .exec_bank      (exec_bank),
    .exec_g         (exec_g),
    .exec_stage     (exec_stage),
    .exec_word      (exec_word),
    .exec_write      (exec_write),
    .exec_write_addr (exec_write_addr),
    .exec_write_high (exec_write_high),
    .exec_stage2    (exec_stage2),
    .exec_pair      (exec_pair),
    .exec_second     (exec_second),
    .exec_select    (exec_select),
    .exec_first     (exec_first),
    .exec_frozen    (exec_frozen),
    .exec_pair_done (exec_pair_done),
    .exec_level     (exec_level),
    .done           (decode_done)
  );

  cot_dec_bank #(
    .LIST_SIZE (LIST_SIZE)
  ) u_bank (
    .clk          (clk),
    .rst          (rst),
    .fetch_valid  (fetch_valid),
    .fetch_root   (fetch_root),
    .fetch_stage  (fetch_stage),
    .chan_rd_data (chan_rd_data),
    .path_rd_data (path_rd_data),
    .exec_bank    (exec_bank),
    .exec_g       (exec_g),
    .exec_stage   (exec_stage),
    .exec_write      (exec_write),
    .exec_write_addr (exec_write_addr),
    .exec_write_high (exec_write_high),
    .beta         (beta_bank),
    .exec_select  (exec_select),
    .sel_parent   (sel_parent),
    .path_wr_en   (path_wr_en),
    .path_wr_addr (path_wr_addr),
    .path_wr_mask (path_wr_mask),
    .path_wr_data (path_wr_data),
    .stage2_write (stage2_write),
    .stage2_llr   (stage2_next)
  );

  cot_dec_leaf #(
    .LIST_SIZE (LIST_SIZE)
  ) u_leaf (
    .clk           (clk),
    .rst           (rst),
    .exec_stage2   (exec_stage2),
    .exec_g        (exec_g),
    .stage2_llr    (stage2_llr),
    .beta          (beta_stage2),
    .exec_pair     (exec_pair),
    .exec_second   (exec_second),
    .exec_frozen   (exec_frozen),
    .path_metric   (path_metric),
    .second_child  (second_child),
    .child_metric  (child_metric),
    .child_keep    (child_keep),
    .frozen_metric (frozen_metric)
  );

  cot_dec_state #(
    .LIST_SIZE (LIST_SIZE)
  ) u_state (
    .clk           (clk),
    .rst           (rst),
    .start         (decode_start),
    .stage2_write  (stage2_write),
    .stage2_next   (stage2_next),
    .exec_pair     (exec_pair),
    .exec_frozen   (exec_frozen),
    .frozen_metric (frozen_metric),
    .exec_select   (exec_select),
    .child_keep    (child_keep),
    .sel_child     (sel_child),
    .sel_parent    (sel_parent),
    .sel_bit       (sel_bit),
    .sel_valid     (sel_valid),
    .stage2_llr    (stage2_llr),
    .path_metric   (path_metric),
    .path_active   (path_active),
    .first_bit     (first_bit),
    .second_child  (second_child),
    .child_active  (child_active)
  );

  cot_dec_select #(
    .LIST_SIZE (LIST_SIZE)
  ) u_select (
    .child_metric (child_metric),
    .child_active (child_active),
    .sel_child    (sel_child),
    .sel_parent   (sel_parent),
    .sel_bit      (sel_bit),
    .sel_valid    (sel_valid)
  );

  cot_dec_psum #(
    .LIST_SIZE (LIST_SIZE)
  ) u_psum (
    .clk            (clk),
    .rst            (rst),
    .exec_pair      (exec_pair),
    .exec_frozen    (exec_frozen),
    .exec_select    (exec_select),
    .exec_first     (exec_first),
    .exec_pair_done (exec_pair_done),
    .exec_level     (exec_level),
    .exec_stage     (exec_stage),
    .exec_word      (exec_word),
    .sel_parent     (sel_parent),
    .sel_bit        (sel_bit),
    .first_bit      (first_bit),
    .beta_bank      (beta_bank),
    .beta_stage2    (beta_stage2)
  );

  cot_dec_interleaver u_interleaver (
    .clk          (clk),
    .rst          (rst),
    .start        (decode_start),
    .info_bits    (info_bits),
    .rnti         (sfi_rnti),
    .exec_select  (exec_select),
    .write_select (write_select),
    .entry_term   (entry_term),
    .entry_rnti   (entry_rnti),
    .crc_target   (crc_target),
    .count_fault  (count_fault)
  );

  cot_dec_crc #(
    .LIST_SIZE (LIST_SIZE)
  ) u_crc (
    .clk          (clk),
    .rst          (rst),
    .start        (decode_start),
    .exec_select  (exec_select),
    .sel_parent   (sel_parent),
    .sel_bit      (sel_bit),
    .write_select (write_select),
    .entry_term   (entry_term),
    .entry_rnti   (entry_rnti),
    .crc_target   (crc_target),
    .crc_pass     (crc_pass),
    .payload      (payload)
  );

endmodule
