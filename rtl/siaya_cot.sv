// ===========================================================================
// siaya_cot.sv : channel-occupancy tracker top
// ===========================================================================

module siaya_cot #(
  parameter int LIST_SIZE = 4
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  input  logic [31:0] drs_tdata,
  input  logic        drs_tvalid,
  output logic        drs_tready,

  input  logic        tim_sym_stb,
  input  logic        tim_slot_stb,
  input  logic [4:0]  tim_slot_num,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Reset and clock gates
  // ---------------------------------------------------------------------------
  logic rst;
  logic clk_dmrs;
  logic clk_rate_recovery;
  logic clk_decoder;

  logic dmrs_busy;
  logic rr_busy;
  logic dec_busy;
  logic rr_start;
  logic occ_start;
  logic dmrs_valid;
  logic occ_end;
  logic occ_abort;

  cot_reset_sync u_reset_sync (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .rst         (rst)
  );

  // The ready outputs take the reset from a chain of their own, whose output drives
  // only their gates, so that a fall of rst_core_n reaches the west pins within the
  // setup that the interface specification gives, apart from the reset tree.
  logic port_rst;

  cot_reset_sync u_port_reset_sync (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .rst         (port_rst)
  );

  // The gates stay open during reset, because the synchronous reset needs clock edges.
  cot_clock_gate u_gate_dmrs (
    .clk         (clk_core),
    .enable      (rst | dmrs_valid | occ_end | occ_abort | dmrs_busy),
    .test_enable (scan_en),
    .gated_clk   (clk_dmrs)
  );

  cot_clock_gate u_gate_rate_recovery (
    .clk         (clk_core),
    .enable      (rst | rr_start | rr_busy),
    .test_enable (scan_en),
    .gated_clk   (clk_rate_recovery)
  );

  cot_clock_gate u_gate_decoder (
    .clk         (clk_core),
    .enable      (rst | occ_start | dec_busy),
    .test_enable (scan_en),
    .gated_clk   (clk_decoder)
  );

  // Scan chains are stitched in layout, where scan_in joins them.
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Ingress and timebase
  // ---------------------------------------------------------------------------
  logic        tim_sym_q;
  logic        tim_slot_q;
  logic [4:0]  tim_num_q;
  logic        cfg_wr_valid;
  logic        cfg_wr_first;
  logic [63:0] cfg_wr_data;
  logic        dmrs_ready;
  logic [63:0] dmrs_data;
  logic [3:0]  dmrs_symbol;
  logic        dmrs_first;
  logic [4:0]  occ_slot_num;
  logic        sb_wr_en;
  logic        sb_wr_buf;
  logic [7:0]  sb_wr_addr;
  logic [59:0] sb_wr_data;
  logic        occ_buf;
  logic [7:0]  occ_slot_count;
  logic        buf_release;
  logic        buf_release_id;
  logic        drs_req_valid;
  logic [3:0]  drs_req_data;
  logic        drs_req_ready;
  logic        occ_pending;
  logic        clear_done;
  logic [7:0]  slot_count;
  logic [3:0]  sym_index;
  logic        slot_stb;
  logic        sym_stb;
  logic [19:0] slot_num_hist;

  cot_ingress u_ingress (
    .clk            (clk_core),
    .rst            (rst),
    .port_rst       (port_rst),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .drs_tdata      (drs_tdata),
    .drs_tvalid     (drs_tvalid),
    .drs_tready     (drs_tready),
    .tim_sym_stb    (tim_sym_stb),
    .tim_slot_stb   (tim_slot_stb),
    .tim_slot_num   (tim_slot_num),
    .tim_sym_q      (tim_sym_q),
    .tim_slot_q     (tim_slot_q),
    .tim_num_q      (tim_num_q),
    .cfg_wr_valid   (cfg_wr_valid),
    .cfg_wr_first   (cfg_wr_first),
    .cfg_wr_data    (cfg_wr_data),
    .dmrs_valid     (dmrs_valid),
    .dmrs_ready     (dmrs_ready),
    .dmrs_data      (dmrs_data),
    .dmrs_symbol    (dmrs_symbol),
    .dmrs_first     (dmrs_first),
    .occ_slot_num   (occ_slot_num),
    .sb_wr_en       (sb_wr_en),
    .sb_wr_buf      (sb_wr_buf),
    .sb_wr_addr     (sb_wr_addr),
    .sb_wr_data     (sb_wr_data),
    .occ_end        (occ_end),
    .occ_buf        (occ_buf),
    .occ_slot_count (occ_slot_count),
    .occ_abort      (occ_abort),
    .buf_release    (buf_release),
    .buf_release_id (buf_release_id),
    .drs_req_valid  (drs_req_valid),
    .drs_req_data   (drs_req_data),
    .drs_req_ready  (drs_req_ready),
    .occ_pending    (occ_pending),
    .clear_done     (clear_done),
    .slot_count     (slot_count),
    .slot_num_hist  (slot_num_hist)
  );

  cot_timebase u_timebase (
    .clk           (clk_core),
    .rst           (rst),
    .tim_sym_q     (tim_sym_q),
    .tim_slot_q    (tim_slot_q),
    .tim_num_q     (tim_num_q),
    .slot_count    (slot_count),
    .sym_index     (sym_index),
    .slot_stb      (slot_stb),
    .sym_stb       (sym_stb),
    .slot_num_hist (slot_num_hist)
  );

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------
  logic [15:0]   sfi_rnti;
  logic [15:0]   n_id;
  logic [2:0]    num_subbands;
  logic [1:0]    coreset_symbols;
  logic [4:0]    num_cce;
  logic [8:0]    rb_start;
  logic [4:0]    num_candidates;
  logic [31:0]   energy_threshold;
  logic [7:0]    sfi_pos;
  logic [2:0]    sfi_width;
  logic [7:0]    rb_pos;
  logic          rb_present;
  logic [7:0]    cot_pos;
  logic [2:0]    cot_width;
  logic [71:0]   cce_subband;
  logic [175:0]  cot_duration;
  logic [335:0]  cand_list;
  logic [2047:0] frozen_masks;
  logic          sfc_wr_en;
  logic [6:0]    sfc_wr_addr;
  logic [63:0]   sfc_wr_data;

  cot_config u_config (
    .clk              (clk_core),
    .rst              (rst),
    .cfg_wr_valid     (cfg_wr_valid),
    .cfg_wr_first     (cfg_wr_first),
    .cfg_wr_data      (cfg_wr_data),
    .sfi_rnti         (sfi_rnti),
    .n_id             (n_id),
    .num_subbands     (num_subbands),
    .coreset_symbols  (coreset_symbols),
    .num_cce          (num_cce),
    .rb_start         (rb_start),
    .num_candidates   (num_candidates),
    .energy_threshold (energy_threshold),
    .sfi_pos          (sfi_pos),
    .sfi_width        (sfi_width),
    .rb_pos           (rb_pos),
    .rb_present       (rb_present),
    .cot_pos          (cot_pos),
    .cot_width        (cot_width),
    .cce_subband      (cce_subband),
    .cot_duration     (cot_duration),
    .cand_list        (cand_list),
    .frozen_masks     (frozen_masks),
    .sfc_wr_en        (sfc_wr_en),
    .sfc_wr_addr      (sfc_wr_addr),
    .sfc_wr_data      (sfc_wr_data)
  );

  // ---------------------------------------------------------------------------
  // Soft-bit buffers and DMRS search
  // ---------------------------------------------------------------------------
  logic        sb_rd_en;
  logic        sb_rd_buf;
  logic [7:0]  sb_rd_addr;
  logic [59:0] sb_rd_data;
  logic        dmrs_result_valid;
  logic [23:0] dmrs_pass;
  logic [4:0]  dmrs_present;

  cot_softbit_store u_softbit_store (
    .clk        (clk_core),
    .rst        (rst),
    .scan_en    (scan_en),
    .sb_wr_en   (sb_wr_en),
    .sb_wr_buf  (sb_wr_buf),
    .sb_wr_addr (sb_wr_addr),
    .sb_wr_data (sb_wr_data),
    .sb_rd_en   (sb_rd_en),
    .sb_rd_buf  (sb_rd_buf),
    .sb_rd_addr (sb_rd_addr),
    .sb_rd_data (sb_rd_data)
  );

  cot_dmrs_search u_dmrs_search (
    .clk               (clk_dmrs),
    .rst               (rst),
    .dmrs_valid        (dmrs_valid),
    .dmrs_ready        (dmrs_ready),
    .dmrs_data         (dmrs_data),
    .dmrs_symbol       (dmrs_symbol),
    .dmrs_first        (dmrs_first),
    .occ_slot_num      (occ_slot_num),
    .occ_end           (occ_end),
    .occ_abort         (occ_abort),
    .n_id              (n_id),
    .coreset_symbols   (coreset_symbols),
    .num_cce           (num_cce),
    .rb_start          (rb_start),
    .energy_threshold  (energy_threshold),
    .cce_subband       (cce_subband),
    .dmrs_busy         (dmrs_busy),
    .dmrs_result_valid (dmrs_result_valid),
    .dmrs_pass         (dmrs_pass),
    .dmrs_present      (dmrs_present)
  );

  // ---------------------------------------------------------------------------
  // Rate recovery and decoder
  // ---------------------------------------------------------------------------
  logic         rr_buf;
  logic [4:0]   rr_cce_start;
  logic [2:0]   rr_al_log2;
  logic [2:0]   rr_n_code;
  logic [7:0]   rr_k;
  logic         rr_done;
  logic         chan_wr_en;
  logic [5:0]   chan_wr_addr;
  logic [63:0]  chan_wr_data;
  logic [23:0]  occ_pass;
  logic [15:0]  occ_base;
  logic         occ_start_buf;
  logic         cand_valid;
  logic [1:0]   cand_status;
  logic [11:0]  cand_cycles;
  logic [127:0] cand_payload;
  logic         occ_done;

  cot_rate_recovery u_rate_recovery (
    .clk          (clk_rate_recovery),
    .rst          (rst),
    .rr_start     (rr_start),
    .rr_buf       (rr_buf),
    .rr_cce_start (rr_cce_start),
    .rr_al_log2   (rr_al_log2),
    .rr_n_code    (rr_n_code),
    .rr_k         (rr_k),
    .sb_rd_en     (sb_rd_en),
    .sb_rd_buf    (sb_rd_buf),
    .sb_rd_addr   (sb_rd_addr),
    .sb_rd_data   (sb_rd_data),
    .chan_wr_en   (chan_wr_en),
    .chan_wr_addr (chan_wr_addr),
    .chan_wr_data (chan_wr_data),
    .rr_busy      (rr_busy),
    .rr_done      (rr_done)
  );

  cot_polar_decoder #(
    .LIST_SIZE (LIST_SIZE)
  ) u_polar_decoder (
    .clk            (clk_decoder),
    .core_clk       (clk_core),
    .unit_enable    (rst | occ_start | dec_busy),
    .rst            (rst),
    .scan_en        (scan_en),
    .occ_start      (occ_start),
    .occ_pass       (occ_pass),
    .occ_base       (occ_base),
    .occ_buf        (occ_start_buf),
    .cand_list      (cand_list),
    .num_candidates (num_candidates),
    .num_cce        (num_cce),
    .frozen_masks   (frozen_masks),
    .sfi_rnti       (sfi_rnti),
    .rr_start       (rr_start),
    .rr_buf         (rr_buf),
    .rr_cce_start   (rr_cce_start),
    .rr_al_log2     (rr_al_log2),
    .rr_n_code      (rr_n_code),
    .rr_k           (rr_k),
    .rr_done        (rr_done),
    .chan_wr_en     (chan_wr_en),
    .chan_wr_addr   (chan_wr_addr),
    .chan_wr_data   (chan_wr_data),
    .dec_busy       (dec_busy),
    .cand_valid     (cand_valid),
    .cand_status    (cand_status),
    .cand_cycles    (cand_cycles),
    .cand_payload   (cand_payload),
    .occ_done       (occ_done)
  );

  // ---------------------------------------------------------------------------
  // Map engine and egress
  // ---------------------------------------------------------------------------
  logic        rep_start;
  logic [3:0]  rep_count;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_last;

  cot_map_engine u_map_engine (
    .clk               (clk_core),
    .rst               (rst),
    .scan_en           (scan_en),
    .occ_end           (occ_end),
    .occ_buf           (occ_buf),
    .occ_slot_count    (occ_slot_count),
    .occ_abort         (occ_abort),
    .dmrs_result_valid (dmrs_result_valid),
    .dmrs_pass         (dmrs_pass),
    .dmrs_present      (dmrs_present),
    .occ_start         (occ_start),
    .occ_pass          (occ_pass),
    .occ_base          (occ_base),
    .occ_start_buf     (occ_start_buf),
    .cand_valid        (cand_valid),
    .cand_status       (cand_status),
    .cand_cycles       (cand_cycles),
    .cand_payload      (cand_payload),
    .occ_done          (occ_done),
    .buf_release       (buf_release),
    .buf_release_id    (buf_release_id),
    .occ_pending       (occ_pending),
    .clear_done        (clear_done),
    .slot_count        (slot_count),
    .sym_index         (sym_index),
    .slot_stb          (slot_stb),
    .sym_stb           (sym_stb),
    .slot_num_hist     (slot_num_hist),
    .drs_req_valid     (drs_req_valid),
    .drs_req_data      (drs_req_data),
    .drs_req_ready     (drs_req_ready),
    .num_subbands      (num_subbands),
    .sfi_pos           (sfi_pos),
    .sfi_width         (sfi_width),
    .rb_pos            (rb_pos),
    .rb_present        (rb_present),
    .cot_pos           (cot_pos),
    .cot_width         (cot_width),
    .cot_duration      (cot_duration),
    .sfc_wr_en         (sfc_wr_en),
    .sfc_wr_addr       (sfc_wr_addr),
    .sfc_wr_data       (sfc_wr_data),
    .rep_start         (rep_start),
    .rep_count         (rep_count),
    .rec_valid         (rec_valid),
    .rec_data          (rec_data),
    .rec_last          (rec_last)
  );

  cot_egress u_egress (
    .clk           (clk_core),
    .rst           (rst),
    .rep_start     (rep_start),
    .rep_count     (rep_count),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_last      (rec_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

endmodule
