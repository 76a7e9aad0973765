// ===========================================================================
// cot_map_engine.sv : occasion table, occupancy map and records
// ===========================================================================

module cot_map_engine (
  input                clk,
  input                rst,
  input                scan_en,

  input                occ_end,
  input                occ_buf,
  input        [7:0]   occ_slot_count,
  input                occ_abort,
  output logic         buf_release,
  output logic         buf_release_id,
  output logic         occ_pending,
  output logic         clear_done,

  input                drs_req_valid,
  input        [3:0]   drs_req_data,
  output logic         drs_req_ready,

  input                dmrs_result_valid,
  input        [23:0]  dmrs_pass,
  input        [4:0]   dmrs_present,

  output logic         occ_start,
  output logic [23:0]  occ_pass,
  output logic [15:0]  occ_base,
  output logic         occ_start_buf,
  input                cand_valid,
  input        [1:0]   cand_status,
  input        [11:0]  cand_cycles,
  input        [127:0] cand_payload,
  input                occ_done,

  input        [7:0]   slot_count,
  input        [3:0]   sym_index,
  input                slot_stb,
  input                sym_stb,
  input        [19:0]  slot_num_hist,

  input        [2:0]   num_subbands,
  input        [7:0]   sfi_pos,
  input        [2:0]   sfi_width,
  input        [7:0]   rb_pos,
  input                rb_present,
  input        [7:0]   cot_pos,
  input        [2:0]   cot_width,
  input        [175:0] cot_duration,
  input                sfc_wr_en,
  input        [6:0]   sfc_wr_addr,
  input        [63:0]  sfc_wr_data,

  output logic         rep_start,
  output logic [3:0]   rep_count,
  output logic         rec_valid,
  output logic [63:0]  rec_data,
  output logic         rec_last
);

  // =========================================================================
  // Occasion table, on the free clock
  // =========================================================================
  logic        any_valid;
  logic        report_request;
  logic        report_guard;
  logic        report_entry;
  logic [2:0]  report_subbands;
  logic [3:0]  report_sequence;
  logic [34:0] report_summary;
  logic        report_take;
  logic        update_request;
  logic        update_entry;
  logic [4:0]  update_ring;
  logic [7:0]  update_age;
  logic [2:0]  update_subbands;
  logic [4:0]  update_present;
  logic        update_applied;
  logic        update_take;
  logic        update_active;

  cot_map_occasions u_occasions (
    .clk               (clk),
    .rst               (rst),
    .occ_end           (occ_end),
    .occ_buf           (occ_buf),
    .occ_slot_count    (occ_slot_count),
    .occ_abort         (occ_abort),
    .num_subbands      (num_subbands),
    .slot_count        (slot_count),
    .slot_stb          (slot_stb),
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
    .occ_done          (occ_done),
    .buf_release       (buf_release),
    .buf_release_id    (buf_release_id),
    .occ_pending       (occ_pending),
    .any_valid         (any_valid),
    .report_request    (report_request),
    .report_guard      (report_guard),
    .report_entry      (report_entry),
    .report_subbands   (report_subbands),
    .report_sequence   (report_sequence),
    .report_summary    (report_summary),
    .report_take       (report_take),
    .update_request    (update_request),
    .update_entry      (update_entry),
    .update_ring       (update_ring),
    .update_age        (update_age),
    .update_subbands   (update_subbands),
    .update_present    (update_present),
    .update_applied    (update_applied),
    .update_take       (update_take),
    .update_active     (update_active)
  );

  // =========================================================================
  // Datapath clock gate
  // =========================================================================
  // Every gated register either idles or shows up in one of the busy flags, so
  // the enable only has to add the events that wake an idle datapath.
  logic sequencer_busy;
  logic dci_busy;
  logic datapath_clk;

  wire datapath_enable = rst || any_valid || sequencer_busy || dci_busy || slot_stb || sym_stb || drs_req_valid || sfc_wr_en;

  cot_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // =========================================================================
  // DCI fields
  // =========================================================================
  logic [6:0] sfi_value;
  logic [4:0] rb_bits;
  logic [3:0] cot_index;

  cot_map_dci u_dci (
    .clk          (datapath_clk),
    .rst          (rst),
    .occ_start    (occ_start),
    .cand_valid   (cand_valid),
    .cand_status  (cand_status),
    .cand_payload (cand_payload),
    .sfi_pos      (sfi_pos),
    .sfi_width    (sfi_width),
    .rb_pos       (rb_pos),
    .cot_pos      (cot_pos),
    .cot_width    (cot_width),
    .sfi_value    (sfi_value),
    .rb_bits      (rb_bits),
    .cot_index    (cot_index),
    .busy         (dci_busy)
  );

  // =========================================================================
  // Sequencer
  // =========================================================================
  logic        map_ce;
  logic        map_we;
  logic [7:0]  map_addr;
  logic [31:0] map_wdata;
  logic [31:0] map_rdata;
  logic        sfc_rd_en;
  logic [6:0]  sfc_rd_addr;
  logic [63:0] sfc_rdata;

  cot_map_sequencer u_sequencer (
    .clk             (datapath_clk),
    .rst             (rst),
    .slot_count      (slot_count[4:0]),
    .sym_index       (sym_index),
    .slot_stb        (slot_stb),
    .sym_stb         (sym_stb),
    .slot_num_hist   (slot_num_hist[9:0]),
    .num_subbands    (num_subbands),
    .sfi_width       (sfi_width),
    .rb_present      (rb_present),
    .cot_width       (cot_width),
    .cot_duration    (cot_duration),
    .report_request  (report_request),
    .report_guard    (report_guard),
    .report_entry    (report_entry),
    .report_subbands (report_subbands),
    .report_sequence (report_sequence),
    .report_summary  (report_summary),
    .report_take     (report_take),
    .update_request  (update_request),
    .update_entry    (update_entry),
    .update_ring     (update_ring),
    .update_age      (update_age),
    .update_subbands (update_subbands),
    .update_present  (update_present),
    .update_applied  (update_applied),
    .update_take     (update_take),
    .update_active   (update_active),
    .sfi_value       (sfi_value),
    .rb_bits         (rb_bits),
    .cot_index       (cot_index),
    .dci_busy        (dci_busy),
    .drs_req_valid   (drs_req_valid),
    .drs_req_data    (drs_req_data),
    .drs_req_ready   (drs_req_ready),
    .map_ce          (map_ce),
    .map_we          (map_we),
    .map_addr        (map_addr),
    .map_wdata       (map_wdata),
    .map_rdata       (map_rdata),
    .sfc_rd_en       (sfc_rd_en),
    .sfc_rd_addr     (sfc_rd_addr),
    .sfc_rdata       (sfc_rdata),
    .rep_start       (rep_start),
    .rep_count       (rep_count),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_last        (rec_last),
    .clear_done      (clear_done),
    .busy            (sequencer_busy)
  );

  // =========================================================================
  // Memories
  // =========================================================================
  cot_sram_256x32 u_map (
    .clk         (clk),
    .unit_enable (datapath_enable),
    .test_enable (scan_en),
    .ce    (map_ce),
    .we    (map_we),
    .addr  (map_addr),
    .wdata (map_wdata),
    .rdata (map_rdata)
  );

  // Configuration writes reach the table only while no occasion awaits its
  // update, so they never meet the update read.
  cot_sram_128x64 u_sfc (
    .clk         (clk),
    .unit_enable (datapath_enable),
    .test_enable (scan_en),
    .ce    (sfc_wr_en || sfc_rd_en),
    .we    (sfc_wr_en),
    .addr  (sfc_wr_en ? sfc_wr_addr : sfc_rd_addr),
    .wdata (sfc_wr_data),
    .rdata (sfc_rdata)
  );

endmodule
