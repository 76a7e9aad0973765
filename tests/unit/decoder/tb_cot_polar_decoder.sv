// ============================================================================
// tb_cot_polar_decoder.sv : polar decoder unit testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_cot_polar_decoder;

  parameter int LIST_SIZE = 4;

  localparam int          MAX_WORDS        = 32768;
  localparam int          OCCASION_TIMEOUT = 16 * 3000 + 1000;
  localparam logic [7:0]  KIND_OCCASION    = 8'h01;
  localparam logic [7:0]  KIND_MASK        = 8'h02;
  localparam logic [7:0]  KIND_CANDIDATE   = 8'h03;
  localparam logic [7:0]  KIND_EXPECT      = 8'h04;
  localparam logic [7:0]  KIND_PAYLOAD     = 8'h05;
  localparam logic [7:0]  KIND_LLR         = 8'h06;
  localparam logic [7:0]  KIND_END         = 8'hFF;
  localparam logic [1:0]  STATUS_PASSED    = 2'd1;
  localparam logic [1:0]  STATUS_PRUNED    = 2'd2;
  localparam int          BUDGET           = 2400;
  localparam int          RESET_CYCLES     = 16;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic            clk = 1'b0;
  logic            rst;
  logic            occ_start;
  logic [23:0]     occ_pass;
  logic [15:0]     occ_base;
  logic            occ_buf;
  logic [335:0]    cand_list;
  logic [4:0]      num_candidates;
  logic [4:0]      num_cce;
  logic [2047:0]   frozen_masks;
  logic [15:0]     sfi_rnti;
  logic            rr_start;
  logic            rr_buf;
  logic [4:0]      rr_cce_start;
  logic [2:0]      rr_al_log2;
  logic [2:0]      rr_n_code;
  logic [7:0]      rr_k;
  logic            rr_done;
  logic            chan_wr_en;
  logic [5:0]      chan_wr_addr;
  logic [63:0]     chan_wr_data;
  logic            dec_busy;
  logic            cand_valid;
  logic [1:0]      cand_status;
  logic [11:0]     cand_cycles;
  logic [127:0]    cand_payload;
  logic            occ_done;

  always #5 clk = ~clk;

  cot_polar_decoder #(
    .LIST_SIZE (LIST_SIZE)
  ) dut (
    .clk            (clk),
    .core_clk       (clk),
    .unit_enable    (1'b1),
    .rst            (rst),
    .scan_en        (1'b0),
    .occ_start      (occ_start),
    .occ_pass       (occ_pass),
    .occ_base       (occ_base),
    .occ_buf        (occ_buf),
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

  // ==========================================================================
  // Monitors
  // ==========================================================================
  int cycle;
  int collisions;
  int crossings;
  int last_select;
  int close_selects;

  // The interleaver terms are registered one cycle ahead, which needs every
  // selection to follow a decode start or another selection by two cycles.
  always @(posedge clk) begin
    if (rst) begin
      last_select <= -2;
    end else if (dut.decode_start || dut.exec_select) begin
      if (dut.exec_select && cycle - last_select < 2) begin
        close_selects <= close_selects + 1;
      end
      last_select <= cycle;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.gen_path_bank[0].u_path_bank.rd_en && dut.gen_path_bank[0].u_path_bank.wr_en
        && dut.gen_path_bank[0].u_path_bank.rd_addr == dut.gen_path_bank[0].u_path_bank.wr_addr) begin
      collisions <= collisions + 1;
    end
    if (dut.exec_select) begin
      for (int r = 0; r < LIST_SIZE; r++) begin
        if (dut.sel_valid[r] && !dut.sel_parent[LIST_SIZE*r + r]) begin
          crossings <= crossings + 1;
        end
      end
    end
  end

  // ==========================================================================
  // Vectors and results
  // ==========================================================================
  logic [135:0] vectors [MAX_WORDS];

  int           checked     [5];
  int           wrong       [5];
  int           max_cycles  [5];
  int           max_decode  [5];
  int           loop_checked;
  int           loop_wrong;
  int           rule_checked;
  int           resets;
  int           errors;

  logic [1:0]   expect_status  [16];
  logic [127:0] expect_payload [16];
  logic [20:0]  expect_word    [16];
  logic         expect_any     [16];
  int           expect_latency [16];
  int           expect_llr     [16];
  int           candidates;

  function automatic int size_index(logic [20:0] word);
    return int'(word[10:8]);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH cycle %0d: %s", cycle, message);
    end
  endtask

  // ==========================================================================
  // Reset within a decode
  // ==========================================================================
  task automatic reset_in_decode(input int next_cand, input int reported);
    if (next_cand != reported) begin
      fail($sformatf("%0d candidates reported before the reset, %0d expected", next_cand, reported));
    end
    rst        = 1'b1;
    chan_wr_en = 1'b0;
    rr_done    = 1'b0;
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      if (cand_valid || occ_done || rr_start) begin
        fail("decoder output during reset");
      end
    end
    rst = 1'b0;
    repeat (2) begin
      @(negedge clk);
      if (dec_busy || cand_valid || occ_done || rr_start) begin
        fail("decoder active after reset");
      end
    end
    resets++;
  endtask

  // ==========================================================================
  // One occasion
  // ==========================================================================
  task automatic run_occasion(inout int ptr);
    int   started;
    int   next_cand;
    int   next_decode;
    int   rr_cand;
    int   rr_t0;
    int   rr_words;
    int   rr_sent;
    bit   rr_active;
    bit   finished;
    int   measured;
    int   n;
    bit   reset_wanted;
    int   reset_selections;
    int   reported;
    int   selections;

    // configuration
    occ_pass         = vectors[ptr][23:0];
    occ_base         = vectors[ptr][39:24];
    candidates       = int'(vectors[ptr][44:40]);
    num_cce          = vectors[ptr][49:45];
    sfi_rnti         = vectors[ptr][65:50];
    occ_buf          = vectors[ptr][66];
    reset_wanted     = vectors[ptr][67];
    reset_selections = int'(vectors[ptr][79:68]);
    reported         = int'(vectors[ptr][84:80]);
    num_candidates   = 5'(candidates);
    ptr++;
    for (int w = 0; w < 16; w++) begin
      if (vectors[ptr][135:128] != KIND_MASK) begin
        $fatal(1, "vector file: mask record expected at %0d", ptr);
      end
      frozen_masks[128*w +: 128] = vectors[ptr][127:0];
      ptr++;
    end
    for (int c = 0; c < 16; c++) begin
      if (vectors[ptr][135:128] != KIND_CANDIDATE) begin
        $fatal(1, "vector file: candidate record expected at %0d", ptr);
      end
      cand_list[21*c +: 21] = vectors[ptr][20:0];
      ptr++;
    end
    for (int c = 0; c < candidates; c++) begin
      if (vectors[ptr][135:128] != KIND_EXPECT || vectors[ptr + 1][135:128] != KIND_PAYLOAD) begin
        $fatal(1, "vector file: expected result missing at %0d", ptr);
      end
      expect_status[c]  = vectors[ptr][1:0];
      expect_latency[c] = int'(vectors[ptr][23:8]);
      expect_word[c]    = vectors[ptr][52:32];
      expect_any[c]     = vectors[ptr][56];
      expect_payload[c] = vectors[ptr + 1][127:0];
      ptr += 2;
      expect_llr[c] = ptr;
      if (expect_status[c] < STATUS_PRUNED) begin
        ptr += 1 << (int'(expect_word[c][10:8]) + 2);
      end
    end

    // start
    @(negedge clk);
    occ_start = 1'b1;
    started   = cycle;
    @(negedge clk);
    occ_start   = 1'b0;
    next_cand   = 0;
    next_decode = 0;
    rr_active   = 1'b0;
    rr_cand     = 0;
    rr_t0       = 0;
    rr_words    = 0;
    rr_sent     = 0;
    finished    = 1'b0;
    selections  = 0;

    while (!finished) begin
      if (cycle - started > OCCASION_TIMEOUT) begin
        $fatal(1, "occasion timed out at cycle %0d", cycle);
      end

      // The reset is asserted in the cycle of the selection that it counts,
      // so that selection is lost.
      if (dut.exec_select) begin
        selections++;
      end
      if (reset_wanted && selections == reset_selections) begin
        reset_in_decode(next_cand, reported);
        return;
      end
      if (!dec_busy) begin
        fail("dec_busy low during the occasion");
      end

      // rate recovery emulation
      chan_wr_en = 1'b0;
      rr_done    = 1'b0;
      if (rr_active) begin
        if (rr_sent < rr_words) begin
          chan_wr_en   = 1'b1;
          chan_wr_addr = vectors[expect_llr[rr_cand] + rr_sent][69:64];
          chan_wr_data = vectors[expect_llr[rr_cand] + rr_sent][63:0];
          rr_sent++;
        end
        if (cycle == rr_t0 + expect_latency[rr_cand]) begin
          rr_done   = 1'b1;
          rr_active = 1'b0;
        end
      end

      if (rr_start) begin
        while (next_decode < candidates && expect_status[next_decode] >= STATUS_PRUNED) begin
          next_decode++;
        end
        if (next_decode >= candidates) begin
          fail("rr_start for no decoded candidate");
        end else begin
          rr_cand   = next_decode;
          rr_active = 1'b1;
          rr_t0     = cycle;
          rr_words  = 1 << (int'(expect_word[rr_cand][10:8]) + 2);
          rr_sent   = 0;
          next_decode++;
          if ({rr_k, rr_n_code, rr_al_log2, rr_cce_start} !== {expect_word[rr_cand][20:13],
                                                               expect_word[rr_cand][10:0]}) begin
            fail($sformatf("rr command fields of candidate %0d", rr_cand));
          end
          if (rr_buf !== occ_buf) begin
            fail("rr_buf");
          end
        end
      end

      // candidate records
      if (cand_valid) begin
        if (next_cand >= candidates) begin
          fail("extra cand_valid");
        end else begin
          n = size_index(expect_word[next_cand]);
          if (expect_status[next_cand] < STATUS_PRUNED) begin
            measured = cycle - rr_t0;
            if (cand_status !== expect_status[next_cand]
                || (!expect_any[next_cand] && cand_payload !== expect_payload[next_cand])) begin
              fail($sformatf("candidate %0d N %0d status %0d/%0d payload %h/%h", next_cand, 32 << n,
                             cand_status, expect_status[next_cand], cand_payload, expect_payload[next_cand]));
              wrong[n]++;
            end else if (int'(cand_cycles) != measured || measured > BUDGET) begin
              fail($sformatf("candidate %0d cycles %0d measured %0d", next_cand, cand_cycles, measured));
              wrong[n]++;
            end
            checked[n]++;
            if (expect_any[next_cand]) begin
              rule_checked++;
            end
            if (measured > max_cycles[n]) begin
              max_cycles[n] = measured;
            end
            if (measured - expect_latency[next_cand] > max_decode[n]) begin
              max_decode[n] = measured - expect_latency[next_cand];
            end
          end else begin
            if (cand_status !== expect_status[next_cand] || cand_payload !== expect_payload[next_cand]
                || cand_cycles !== '0) begin
              fail($sformatf("candidate %0d status %0d expected %0d", next_cand, cand_status,
                             expect_status[next_cand]));
              loop_wrong++;
            end
            loop_checked++;
          end
        end
        next_cand++;
      end

      if (occ_done) begin
        if (next_cand != candidates) begin
          fail($sformatf("occ_done after %0d of %0d candidates", next_cand, candidates));
        end
        finished = 1'b1;
      end
      @(negedge clk);
    end

    if (dec_busy) begin
      fail("dec_busy high after occ_done");
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    string path;
    int    ptr;
    int    total_ok;
    int    total_bad;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    for (int i = 0; i < MAX_WORDS; i++) begin
      vectors[i] = {8'hEE, 128'd0};
    end
    $readmemh(path, vectors);

    for (int n = 0; n < 5; n++) begin
      checked[n]    = 0;
      wrong[n]      = 0;
      max_cycles[n] = 0;
      max_decode[n] = 0;
    end
    loop_checked   = 0;
    loop_wrong     = 0;
    rule_checked   = 0;
    resets         = 0;
    errors         = 0;
    cycle          = 0;
    collisions     = 0;
    crossings      = 0;
    close_selects  = 0;
    occ_start      = 1'b0;
    occ_pass       = '0;
    occ_base       = '0;
    occ_buf        = 1'b0;
    cand_list      = '0;
    num_candidates = '0;
    num_cce        = '0;
    frozen_masks   = '0;
    sfi_rnti       = '0;
    rr_done        = 1'b0;
    chan_wr_en     = 1'b0;
    chan_wr_addr   = '0;
    chan_wr_data   = '0;

    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    ptr = 0;
    while (vectors[ptr][135:128] == KIND_OCCASION) begin
      run_occasion(ptr);
      repeat (ptr % 4) @(negedge clk);
    end
    if (vectors[ptr][135:128] != KIND_END) begin
      $fatal(1, "vector file: unknown record at %0d", ptr);
    end

    // summary
    total_ok  = loop_checked - loop_wrong;
    total_bad = loop_wrong;
    for (int n = 0; n < 5; n++) begin
      $display("decoder L=%0d N=%3d: %3d checked, %3d wrong, max cand_cycles %4d, max after rr_done %4d",
               LIST_SIZE, 32 << n, checked[n], wrong[n], max_cycles[n], max_decode[n]);
      total_ok  += checked[n] - wrong[n];
      total_bad += wrong[n];
    end
    $display("decoder L=%0d loop: %0d pruned or abandoned checked, %0d wrong", LIST_SIZE, loop_checked, loop_wrong);
    $display("decoder L=%0d rule: %0d candidates failed by K or mask count, payload unchecked", LIST_SIZE,
             rule_checked);
    $display("decoder L=%0d stage-3 collisions %0d, cross-slot survivors %0d, resets in a decode %0d", LIST_SIZE,
             collisions, crossings, resets);
    if (collisions == 0 || crossings == 0) begin
      fail("collision or cross-slot case not exercised");
    end
    if (close_selects != 0) begin
      fail($sformatf("%0d selections within two cycles of the last selection or start", close_selects));
    end
    if (errors != 0 && total_bad == 0) begin
      total_bad = errors;
    end
    $display("decoder: %0d passed, %0d failed", total_ok, total_bad);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
