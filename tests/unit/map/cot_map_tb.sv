// ===========================================================================
// cot_map_tb.sv : map engine, egress and timebase unit test
// ===========================================================================

`timescale 1ns/1ps

module cot_map_tb;

  localparam longint REPORT_TIME  = 48000;
  localparam longint UPDATE_TIME  = 46000;
  localparam longint REPORT_DEPTH = 5;
  localparam longint OCC_END_EDGE = 2;
  localparam int     SLOT_GAP     = 2100;

  localparam logic [31:0] BURST     = 32'h4000_0000;
  localparam logic [31:0] WRITTEN   = 32'h8000_0000;
  localparam logic [31:0] AVAILABLE = 32'h1000_0000;
  localparam logic [31:0] DRS       = 32'h2000_0000;

  // =========================================================================
  // Clock and edge count
  // =========================================================================
  // A process woken by a rising edge reads the index of that edge, and a
  // process at a falling edge reads the index of the next one.
  logic   clk = 1'b0;
  longint edge_count = 0;

  always #5 clk = ~clk;

  always @(posedge clk) edge_count <= edge_count + 1;

  task automatic step(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at edge %0d: %s", edge_count, what);
    end
  endtask

  // =========================================================================
  // Stimulus
  // =========================================================================
  logic         rst;
  logic         tim_sym_q;
  logic         tim_slot_q;
  logic [4:0]   tim_num_q;

  logic         occ_end;
  logic         occ_buf;
  logic [7:0]   occ_slot_count;
  logic         occ_abort;

  logic         drs_req_valid;
  logic [3:0]   drs_req_data;

  logic         dmrs_result_valid;
  logic [23:0]  dmrs_pass;
  logic [4:0]   dmrs_present;

  logic         cand_valid;
  logic [1:0]   cand_status;
  logic [11:0]  cand_cycles;
  logic [127:0] cand_payload;
  logic         occ_done;

  logic [2:0]   num_subbands;
  logic [7:0]   sfi_pos;
  logic [2:0]   sfi_width;
  logic [7:0]   rb_pos;
  logic         rb_present;
  logic [7:0]   cot_pos;
  logic [2:0]   cot_width;
  logic [10:0]  cot_duration [16];
  logic [175:0] cot_duration_flat;
  logic         sfc_wr_en;
  logic [6:0]   sfc_wr_addr;
  logic [63:0]  sfc_wr_data;

  logic         m_axis_tready;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      cot_duration_flat[11*i +: 11] = cot_duration[i];
    end
  end

  // =========================================================================
  // Units under test
  // =========================================================================
  logic [7:0]   slot_count;
  logic [3:0]   sym_index;
  logic         slot_stb;
  logic         sym_stb;
  logic [19:0]  slot_num_hist;

  logic         buf_release;
  logic         buf_release_id;
  logic         occ_pending;
  logic         clear_done;
  logic         drs_req_ready;
  logic         occ_start;
  logic [23:0]  occ_pass;
  logic [15:0]  occ_base;
  logic         occ_start_buf;
  logic         rep_start;
  logic [3:0]   rep_count;
  logic         rec_valid;
  logic [63:0]  rec_data;
  logic         rec_last;

  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;

  cot_timebase u_timebase (
    .clk           (clk),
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

  cot_map_engine u_map_engine (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .occ_end           (occ_end),
    .occ_buf           (occ_buf),
    .occ_slot_count    (occ_slot_count),
    .occ_abort         (occ_abort),
    .buf_release       (buf_release),
    .buf_release_id    (buf_release_id),
    .occ_pending       (occ_pending),
    .clear_done        (clear_done),
    .drs_req_valid     (drs_req_valid),
    .drs_req_data      (drs_req_data),
    .drs_req_ready     (drs_req_ready),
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
    .slot_count        (slot_count),
    .sym_index         (sym_index),
    .slot_stb          (slot_stb),
    .sym_stb           (sym_stb),
    .slot_num_hist     (slot_num_hist),
    .num_subbands      (num_subbands),
    .sfi_pos           (sfi_pos),
    .sfi_width         (sfi_width),
    .rb_pos            (rb_pos),
    .rb_present        (rb_present),
    .cot_pos           (cot_pos),
    .cot_width         (cot_width),
    .cot_duration      (cot_duration_flat),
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
    .clk           (clk),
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

  // =========================================================================
  // Slot formats, typed again for the check
  // =========================================================================
  string format_rows [56] = '{
    "DDDDDDDDDDDDDD", "UUUUUUUUUUUUUU", "FFFFFFFFFFFFFF", "DDDDDDDDDDDDDF",
    "DDDDDDDDDDDDFF", "DDDDDDDDDDDFFF", "DDDDDDDDDDFFFF", "DDDDDDDDDFFFFF",
    "FFFFFFFFFFFFFU", "FFFFFFFFFFFFUU", "FUUUUUUUUUUUUU", "FFUUUUUUUUUUUU",
    "FFFUUUUUUUUUUU", "FFFFUUUUUUUUUU", "FFFFFUUUUUUUUU", "FFFFFFUUUUUUUU",
    "DFFFFFFFFFFFFF", "DDFFFFFFFFFFFF", "DDDFFFFFFFFFFF", "DFFFFFFFFFFFFU",
    "DDFFFFFFFFFFFU", "DDDFFFFFFFFFFU", "DFFFFFFFFFFFUU", "DDFFFFFFFFFFUU",
    "DDDFFFFFFFFFUU", "DFFFFFFFFFFUUU", "DDFFFFFFFFFUUU", "DDDFFFFFFFFUUU",
    "DDDDDDDDDDDDFU", "DDDDDDDDDDDFFU", "DDDDDDDDDDFFFU", "DDDDDDDDDDDFUU",
    "DDDDDDDDDDFFUU", "DDDDDDDDDFFFUU", "DFUUUUUUUUUUUU", "DDFUUUUUUUUUUU",
    "DDDFUUUUUUUUUU", "DFFUUUUUUUUUUU", "DDFFUUUUUUUUUU", "DDDFFUUUUUUUUU",
    "DFFFUUUUUUUUUU", "DDFFFUUUUUUUUU", "DDDFFFUUUUUUUU", "DDDDDDDDDFFFFU",
    "DDDDDDFFFFFFUU", "DDDDDDFFUUUUUU", "DDDDDFUDDDDDFU", "DDFUUUUDDFUUUU",
    "DFUUUUUDFUUUUU", "DDDDFFUDDDDFFU", "DDFFUUUDDFFUUU", "DFFUUUUDFFUUUU",
    "DFFFFFUDFFFFFU", "DDFFFFUDDFFFFU", "FFFFFFFDDDDDDD", "DDFFFUUUDDDDDD"
  };

  function automatic logic [27:0] format_symbols(int index);
    logic [27:0] symbols = '0;
    for (int s = 0; s < 14; s++) begin
      case (format_rows[index][s])
        "D"     : symbols[2*s +: 2] = 2'b01;
        "U"     : symbols[2*s +: 2] = 2'b10;
        default : symbols[2*s +: 2] = 2'b11;
      endcase
    end
    return symbols;
  endfunction

  logic [7:0]  table_index;
  logic        table_known;
  logic [27:0] table_symbols;

  cot_map_slot_format u_format_check (
    .format_index (table_index),
    .known        (table_known),
    .symbols      (table_symbols)
  );

  // =========================================================================
  // Reference state
  // =========================================================================
  typedef struct {
    longint     e0;
    int         buffer;
    int         slot;
    int         subbands;
    int         order;
    int         base;
    logic [23:0] pass;
    logic [4:0] present;
    int         candidates;
    bit         reported;
    bit         cancelled;
  } occasion_t;

  occasion_t    occasions [64];
  logic [1:0]   candidate_status  [64][16];
  logic [11:0]  candidate_cycles  [64][16];
  logic [127:0] candidate_payload [64][16];
  int           candidate_delay   [64][16];
  int           occasion_total = 0;
  int           decode_next = 0;

  logic [31:0]  ref_map [256];
  logic [63:0]  sfc_table [128];
  int           ref_slot = 0;
  logic [4:0]   ref_num_current = '0;
  int           ref_sym = 0;
  int           ref_cot = 0;
  bit           ref_reported = 0;
  bit           ref_written_late = 0;
  bit           drs_waiting = 0;
  int           drs_slot = 0;
  logic [3:0]   drs_data = '0;
  logic [4:0]   ref_previous_present = '0;
  bit           ref_aborted = 0;
  int           ref_sequence = 0;

  typedef struct {
    logic [63:0] data;
    bit          last;
    longint      e0;
  } record_t;

  record_t      expect_rec [$];
  record_t      deferred [$];
  int           deferred_owner = -1;
  record_t      rec_stream [$];
  bit           rec_stream_first [$];

  function automatic longint occasion_report_edge(int i);
    return occasions[i].e0 + REPORT_TIME - REPORT_DEPTH;
  endfunction

  function automatic logic [7:0] map_addr(int slot, int subband);
    return {5'(slot), 3'(subband)};
  endfunction

  function automatic int payload_field(logic [127:0] payload, int pos, int width);
    int value = 0;
    for (int k = 0; k < width; k++) begin
      value = (value << 1) | ((pos + k < 128) ? int'(payload[pos + k]) : 0);
    end
    return value;
  endfunction

  function automatic logic [127:0] dci_payload(int sfi, logic [4:0] rb, int cot);
    logic [127:0] payload = '0;
    for (int k = 0; k < int'(sfi_width); k++) begin
      if (int'(sfi_pos) + k < 128) payload[int'(sfi_pos) + k] = 1'((sfi >> (int'(sfi_width) - 1 - k)) & 1);
    end
    for (int b = 0; b < 5; b++) begin
      if (int'(rb_pos) + b < 128) payload[int'(rb_pos) + b] = rb[b];
    end
    for (int k = 0; k < int'(cot_width); k++) begin
      if (int'(cot_pos) + k < 128) payload[int'(cot_pos) + k] = 1'((cot >> (int'(cot_width) - 1 - k)) & 1);
    end
    return payload;
  endfunction

  function automatic logic [63:0] map_record(int kind, int order, int subband, logic [31:0] word);
    return {4'(kind), 4'd0, 4'(order), 1'b0, ref_num_current, 3'(subband), 11'(ref_cot), word};
  endfunction

  // =========================================================================
  // Reference actions
  // =========================================================================
  task automatic ref_update(int i);
    int lag = (ref_slot - occasions[i].slot) & 255;
    int winner = -1;

    for (int b = 0; b < occasions[i].subbands; b++) begin
      if (occasions[i].present[b] && !ref_previous_present[b] && lag == 0) begin
        logic [7:0] addr = map_addr(occasions[i].slot, b);
        ref_map[addr] = ref_map[addr] | BURST;
        if (ref_reported) ref_written_late = 1;
      end
    end
    ref_previous_present = occasions[i].present;

    for (int j = occasions[i].candidates - 1; j >= 0; j--) begin
      if (candidate_status[i][j] == 2'd1) winner = j;
    end
    if (winner < 0) return;

    begin
      logic [127:0] payload = candidate_payload[i][winner];
      int           span = 1;
      logic [7:0]   formats [8];

      formats[0] = 8'hff;
      if (sfi_width != 0) begin
        logic [63:0] word = sfc_table[payload_field(payload, int'(sfi_pos), int'(sfi_width))];
        span = 8;
        for (int j = 7; j >= 0; j--) begin
          formats[j] = word[8*j +: 8];
          if (formats[j] == 8'hff) span = j;
        end
        if (span == 0) span = 1;
      end

      for (int j = lag; j < span; j++) begin
        for (int b = 0; b < occasions[i].subbands; b++) begin
          logic [31:0] word = ref_map[map_addr(occasions[i].slot + j, b)];
          if (formats[j] < 56) word[27:0] = format_symbols(int'(formats[j]));
          word |= WRITTEN;
          if (rb_present) word[28] = payload[int'(rb_pos) + b];
          ref_map[map_addr(occasions[i].slot + j, b)] = word;
          if (j == lag && ref_reported) ref_written_late = 1;
        end
      end

      if (cot_width != 0) begin
        int left = int'(cot_duration[payload_field(payload, int'(cot_pos), int'(cot_width))]) - 14 * lag - ref_sym;
        ref_cot = (left < 0) ? 0 : left;
      end
    end
  endtask

  task automatic ref_report(int i);
    int decoded = 0;
    int passes = 0;
    int pruned = 0;
    int abandoned = 0;
    int cycles = 0;

    for (int b = 0; b < occasions[i].subbands; b++) begin
      expect_rec.push_back('{map_record(1, occasions[i].order, b, ref_map[map_addr(ref_slot, b)]), 0,
                             (b == 0) ? occasions[i].e0 : -1});
    end

    for (int j = 0; j < occasions[i].candidates; j++) begin
      case (candidate_status[i][j])
        2'd0    : decoded++;
        2'd1    : begin decoded++; passes++; end
        2'd2    : pruned++;
        default : abandoned++;
      endcase
      if (candidate_status[i][j] <= 2'd1 && int'(candidate_cycles[i][j]) > cycles) cycles = int'(candidate_cycles[i][j]);
    end

    expect_rec.push_back('{{4'd3, 4'd0, 4'(occasions[i].order), 1'b0, 16'd0, 12'(cycles), ref_aborted,
                           abandoned != 0, passes != 0, 5'(abandoned), 5'(pruned), 5'(passes), 5'(decoded)},
                          1, (occasions[i].subbands == 0) ? occasions[i].e0 : -1});
    ref_aborted  = 0;
    ref_reported = 1;
    ref_written_late = 0;
    occasions[i].reported = 1;

    if (deferred_owner == i) begin
      while (deferred.size() != 0) expect_rec.push_back(deferred.pop_front());
      deferred_owner = -1;
    end
  endtask

  task automatic ref_slot_end();
    record_t records [$];
    int      owner = -1;

    // A slot end within 64 cycles before a report read follows that report.
    for (int i = 0; i < occasion_total; i++) begin
      longint distance = occasion_report_edge(i) - edge_count;
      if (!occasions[i].reported && distance >= 0 && distance <= 66) owner = i;
    end

    // A DRS write still waiting goes into the ending slot before its end.
    if (drs_waiting) ref_drs_write();

    ref_cot = (ref_cot > 0) ? ref_cot - 1 : 0;
    if (!ref_reported || ref_written_late) begin
      for (int b = 0; b < int'(num_subbands); b++) begin
        records.push_back('{map_record(2, 0, b, ref_map[map_addr(ref_slot, b)]), b == int'(num_subbands) - 1, -1});
      end
    end
    for (int b = 0; b < 8; b++) begin
      ref_map[map_addr(ref_slot, b)] = '0;
    end

    if (owner >= 0) begin
      deferred       = records;
      deferred_owner = owner;
    end else begin
      while (records.size() != 0) expect_rec.push_back(records.pop_front());
    end
  endtask

  // =========================================================================
  // Drivers
  // =========================================================================
  task automatic slot_strobe(logic [4:0] number);
    ref_slot_end();
    ref_slot        = (ref_slot + 1) & 255;
    ref_num_current = number;
    ref_sym         = 0;
    ref_reported    = 0;
    ref_written_late    = 0;

    tim_slot_q = 1'b1;
    tim_sym_q  = 1'b1;
    tim_num_q  = number;
    step();
    tim_slot_q = 1'b0;
    tim_sym_q  = 1'b0;
    check(slot_count === 8'(ref_slot), $sformatf("slot count %0d, expected %0d", slot_count, ref_slot));
  endtask

  task automatic symbol_strobe();
    ref_sym    = (ref_sym < 15) ? ref_sym + 1 : 15;
    ref_cot    = (ref_cot > 0) ? ref_cot - 1 : 0;
    tim_sym_q  = 1'b1;
    step();
    tim_sym_q  = 1'b0;
  endtask

  // The write goes to the slot current when the request rises. A write with
  // an effect into a slot after its last occasion report read earns that slot
  // a slot report at its end.
  task automatic ref_drs_write();
    if (drs_data[3] && drs_data[2:0] < num_subbands) begin
      logic [7:0] addr = map_addr(drs_slot, int'(drs_data[2:0]));
      ref_map[addr] = ref_map[addr] | DRS;
      if (ref_reported) ref_written_late = 1;
    end
    drs_waiting = 0;
  endtask

  task automatic drs_report(logic [3:0] data);
    drs_req_valid = 1'b1;
    drs_req_data  = data;
    drs_data      = data;
    drs_slot      = ref_slot;
    drs_waiting   = 1;
    do @(posedge clk); while (drs_req_ready !== 1'b1);
    if (drs_waiting) ref_drs_write();
    @(negedge clk);
    drs_req_valid = 1'b0;
  endtask

  task automatic sfc_write(int addr, logic [63:0] word);
    sfc_table[addr] = word;
    sfc_wr_en       = 1'b1;
    sfc_wr_addr     = 7'(addr);
    sfc_wr_data     = word;
    step();
    sfc_wr_en       = 1'b0;
  endtask

  function automatic int new_occasion(int buffer, int slot, logic [23:0] pass, logic [4:0] present);
    int i = occasion_total++;
    occasions[i]            = '{default: 0};
    occasions[i].buffer     = buffer;
    occasions[i].slot       = slot & 255;
    occasions[i].subbands   = int'(num_subbands);
    occasions[i].pass       = pass;
    occasions[i].present    = present;
    return i;
  endfunction

  function automatic void add_candidate(int i, logic [1:0] status, int cycles, logic [127:0] payload, int delay);
    int j = occasions[i].candidates++;
    candidate_status[i][j]  = status;
    candidate_cycles[i][j]  = 12'(cycles);
    candidate_payload[i][j] = payload;
    candidate_delay[i][j]   = delay;
  endfunction

  // The tlast handshake is two edges before the edge that samples occ_end.
  task automatic end_occasion(int i);
    longint previous_report = (i == 0) ? 0 : occasions[i - 1].e0 + REPORT_TIME;

    occasions[i].e0       = edge_count - OCC_END_EDGE;
    occasions[i].order = ref_sequence;
    occasions[i].base     = (i == 0 || previous_report <= occasions[i].e0) ? 0 : int'(previous_report - occasions[i].e0);
    ref_sequence          = (ref_sequence + 1) & 15;

    occ_end        = 1'b1;
    occ_buf        = 1'(occasions[i].buffer);
    occ_slot_count = 8'(occasions[i].slot);
    step();
    occ_end = 1'b0;

    fork
      begin
        step(20);
        dmrs_result_valid = 1'b1;
        dmrs_pass         = occasions[i].pass;
        dmrs_present      = occasions[i].present;
        step();
        dmrs_result_valid = 1'b0;
      end
      begin
        while (edge_count < occasions[i].e0 + UPDATE_TIME) step();
        if (!occasions[i].cancelled) ref_update(i);
      end
      begin
        while (edge_count < occasion_report_edge(i)) step();
        if (!occasions[i].cancelled) ref_report(i);
      end
      begin
        while (edge_count <= occasion_report_edge(i)) @(posedge clk);
        if (!occasions[i].cancelled) begin
          check(buf_release === 1'b1 && buf_release_id === 1'(occasions[i].buffer),
                $sformatf("buffer %0d released after the report of occasion %0d", occasions[i].buffer, i));
        end
      end
    join_none
  endtask

  task automatic wait_edge(longint target);
    while (edge_count < target) step();
  endtask

  // =========================================================================
  // Decoder stand-in
  // =========================================================================
  initial begin
    cand_valid   = 1'b0;
    cand_status  = '0;
    cand_cycles  = '0;
    cand_payload = '0;
    occ_done     = 1'b0;

    forever begin
      @(posedge clk);
      if (occ_start === 1'b1 && rst === 1'b0) begin
        int i;
        i = decode_next++;

        check(occ_pass === occasions[i].pass, $sformatf("occ_pass of occasion %0d", i));
        check(occ_start_buf === 1'(occasions[i].buffer), $sformatf("occ_start_buf of occasion %0d", i));
        check(occ_base === 16'(occasions[i].base),
              $sformatf("occ_base of occasion %0d is %0d, expected %0d", i, occ_base, occasions[i].base));
        if (occasions[i].base != 0) begin
          check(edge_count >= occasions[i - 1].e0 + REPORT_TIME,
                $sformatf("occasion %0d decodes before the report time of the previous one", i));
        end

        for (int j = 0; j < occasions[i].candidates; j++) begin
          step(candidate_delay[i][j]);
          cand_valid   = 1'b1;
          cand_status  = candidate_status[i][j];
          cand_cycles  = candidate_cycles[i][j];
          cand_payload = candidate_payload[i][j];
          step();
          cand_valid   = 1'b0;
        end
        step(3);
        occ_done = 1'b1;
        step();
        occ_done = 1'b0;
      end
    end
  end

  // =========================================================================
  // Record port monitor
  // =========================================================================
  int          report_left = 0;
  int          report_size = 0;
  logic [63:0] record_log [$];

  always @(posedge clk) begin
    if (rst === 1'b0) begin
      if (rep_start === 1'b1) begin
        check(report_left == 0, "rep_start while a report is still arriving");
        report_left = int'(rep_count);
        report_size = int'(rep_count);
        check(rec_valid !== 1'b1, "rep_start meets a record");
      end

      if (rec_valid === 1'b1) begin
        record_t expected;
        record_log.push_back(rec_data);
        if (expect_rec.size() == 0) begin
          check(0, $sformatf("unexpected record %h", rec_data));
        end else begin
          expected = expect_rec.pop_front();
          check(rec_data === expected.data && rec_last === expected.last,
                $sformatf("record %h last %b, expected %h last %b", rec_data, rec_last, expected.data, expected.last));
          rec_stream.push_back('{rec_data, rec_last, expected.e0});
          rec_stream_first.push_back(report_left == report_size);
        end
        check(report_left > 0, "record beyond rep_count");
        report_left--;
        check((report_left == 0) == (rec_last === 1'b1), "rec_last against rep_count");
      end
    end
  end

  // =========================================================================
  // East port monitor
  // =========================================================================
  bit          latency_check = 0;
  int          latency_seen = 0;
  int          dropped_reports = 0;
  bit          presenting = 0;
  longint      present_edge = 0;
  logic [64:0] held = '0;
  bit          stalled = 0;

  // The reset is synchronous, so the first edge in reset is the one that
  // clears the output.
  bit reset_seen = 0;

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      if (reset_seen) check(m_axis_tvalid === 1'b0, "m_axis_tvalid low in reset");
      reset_seen = 1;
      presenting = 0;
      stalled    = 0;
    end else begin
      reset_seen = 0;
      if (stalled) begin
        check(m_axis_tvalid === 1'b1 && {m_axis_tlast, m_axis_tdata} === held, "east record changed while stalled");
      end

      if (m_axis_tvalid === 1'b1 && !presenting) begin
        presenting   = 1;
        present_edge = edge_count;
      end

      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        east_record(m_axis_tdata, m_axis_tlast);
        presenting = 0;
      end

      stalled = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
      held    = {m_axis_tlast, m_axis_tdata};
    end
  end

  // Reports that egress dropped are skipped whole, and the first record after
  // them must carry the overflow flag.
  task automatic east_record(logic [63:0] data, logic last);
    int      skipped = 0;
    record_t head;

    forever begin
      if (rec_stream.size() == 0) begin
        check(0, $sformatf("east record %h has no source", data));
        return;
      end
      head = rec_stream[0];
      if ((head.data & ~(64'd1 << 51)) == (data & ~(64'd1 << 51)) && head.last == last) break;
      if (!rec_stream_first[0]) begin
        check(0, $sformatf("east record %h, expected %h", data, head.data));
        void'(rec_stream.pop_front());
        void'(rec_stream_first.pop_front());
        return;
      end
      do begin
        head = rec_stream.pop_front();
        void'(rec_stream_first.pop_front());
      end while (!head.last && rec_stream.size() != 0);
      skipped++;
    end

    void'(rec_stream.pop_front());
    void'(rec_stream_first.pop_front());
    dropped_reports += skipped;
    check(data[51] == (skipped != 0), $sformatf("overflow flag %b on east record %h", data[51], data));

    if (latency_check && head.e0 >= 0) begin
      latency_seen++;
      check(present_edge - head.e0 == REPORT_TIME,
            $sformatf("report latency %0d, expected %0d", present_edge - head.e0, REPORT_TIME));
    end
  endtask

  // =========================================================================
  // Phases
  // =========================================================================
  task automatic check_format_table();
    for (int i = 0; i < 256; i++) begin
      table_index = 8'(i);
      #1;
      check(table_known === (i < 56), $sformatf("format %0d known flag", i));
      if (i < 56) begin
        check(table_symbols === format_symbols(i), $sformatf("format %0d symbols %h", i, table_symbols));
      end
    end
  endtask

  // Records of one slot number and subband that carry the DRS flag, logged
  // from entry first on (kind 0 counts every kind)
  function automatic int drs_records(int first, int kind, logic [4:0] number, int subband);
    int count = 0;
    for (int k = first; k < record_log.size(); k++) begin
      if ((kind == 0 || record_log[k][63:60] == 4'(kind)) && record_log[k][50:46] == number
          && record_log[k][45:43] == 3'(subband) && record_log[k][29]) count++;
    end
    return count;
  endfunction

  // Records still awaited are counted once and dropped, so that one fault
  // does not shift every record of the phases after it.
  task automatic close_phase(string phase);
    check(expect_rec.size() == 0, $sformatf("%0d records of %s never arrived", expect_rec.size(), phase));
    expect_rec.delete();
    deferred.delete();
    deferred_owner = -1;
  endtask

  task automatic reset_block(int cycles);
    longint release_edge;

    rst           = 1'b1;
    num_subbands  = '0;
    sfi_width     = '0;
    cot_width     = '0;
    rb_present    = 1'b0;
    step(cycles);
    rst           = 1'b0;
    release_edge  = edge_count;

    ref_slot             = 0;
    ref_num_current      = '0;
    ref_sym              = 0;
    ref_cot              = 0;
    ref_reported         = 0;
    ref_previous_present = '0;
    ref_aborted          = 0;
    ref_sequence         = 0;
    ref_written_late         = 0;
    drs_waiting          = 0;
    for (int a = 0; a < 256; a++) ref_map[a] = '0;

    while (clear_done !== 1'b1) begin
      check(m_axis_tvalid === 1'b0, "m_axis_tvalid low during the clear");
      step();
    end
    check(edge_count - release_edge == 256, $sformatf("map clear took %0d edges", edge_count - release_edge));
    for (int a = 0; a < 256; a++) begin
      check(u_map_engine.u_map.u_macro.mem[a] === 32'd0, $sformatf("map word %0d cleared", a));
    end
  endtask

  task automatic configure();
    num_subbands = 3'd5;
    sfi_pos      = 8'd10;
    sfi_width    = 3'd7;
    rb_pos       = 8'd30;
    rb_present   = 1'b1;
    cot_pos      = 8'd40;
    cot_width    = 3'd4;
    for (int i = 0; i < 16; i++) cot_duration[i] = 11'(100 * i + 7);

    for (int c = 0; c < 7; c++) begin
      logic [63:0] word;
      for (int j = 0; j < 8; j++) word[8*j +: 8] = 8'(8 * c + j);
      sfc_write(c, word);
    end
    sfc_write(7, 64'h0102_0304_0506_07ff);
    sfc_write(8, 64'h0000_0000_05ff_1103);
    sfc_write(9, 64'h0000_0000_00ff_013c);
  endtask

  // One occasion whose first pass selects combination sfc, reported while no
  // strobe intervenes, then read back slot by slot.
  task automatic expansion_occasion(int buffer, int sfc, logic [4:0] rb, int cot, int spare_slots);
    int i = new_occasion(buffer, ref_slot, 24'h00_0f0f, 5'b10101);

    add_candidate(i, 2'd0, 1800, '0, 40);
    add_candidate(i, 2'd2, 0, '0, 1);
    add_candidate(i, 2'd1, 2100, dci_payload(sfc, rb, cot), 60);
    add_candidate(i, 2'd1, 1900, dci_payload(sfc ^ 1, ~rb, cot ^ 1), 60);
    add_candidate(i, 2'd3, 0, '0, 1);
    end_occasion(i);

    step(100);
    check(occ_pending === 1'b1, "occ_pending while the occasion awaits decoding");
    repeat (3) begin
      step(2000);
      symbol_strobe();
    end
    wait_edge(occasions[i].e0 + UPDATE_TIME + 500);
    check(occ_pending === 1'b0, "occ_pending low after the map update");
    wait_edge(occasions[i].e0 + REPORT_TIME + 300);

    for (int s = 0; s < spare_slots; s++) begin
      slot_strobe(5'((int'(ref_num_current) + 1) % 20));
      step(SLOT_GAP);
    end
  endtask

  // =========================================================================
  // Main sequence
  // =========================================================================
  initial begin
    rst               = 1'b1;
    tim_sym_q         = 1'b0;
    tim_slot_q        = 1'b0;
    tim_num_q         = '0;
    occ_end           = 1'b0;
    occ_buf           = 1'b0;
    occ_slot_count    = '0;
    occ_abort         = 1'b0;
    drs_req_valid     = 1'b0;
    drs_req_data      = '0;
    dmrs_result_valid = 1'b0;
    dmrs_pass         = '0;
    dmrs_present      = '0;
    sfi_pos           = '0;
    rb_pos            = '0;
    cot_pos           = '0;
    sfc_wr_en         = 1'b0;
    sfc_wr_addr       = '0;
    sfc_wr_data       = '0;
    m_axis_tready     = 1'b1;
    for (int i = 0; i < 16; i++) cot_duration[i] = '0;

    check_format_table();

    // Clear after reset
    reset_block(16);
    configure();
    latency_check = 1;

    // Slot reports and DRS
    for (int s = 0; s < 4; s++) begin
      slot_strobe(5'(s + 1));
      step(300);
      drs_report({1'b1, 3'(s)});
      drs_report({1'b0, 3'(s + 1)});
      drs_report({1'b1, 3'd6});
      step(SLOT_GAP);
    end

    // Expansion of combinations, burst edges and COT counts
    expansion_occasion(0, 0, 5'b10110, 3, 8);
    expansion_occasion(1, 8, 5'b01001, 15, 3);
    expansion_occasion(0, 7, 5'b11111, 1, 2);
    sfi_width = 3'd0;
    expansion_occasion(1, 0, 5'b00011, 0, 2);
    sfi_width = 3'd7;
    sfi_pos   = 8'd124;
    expansion_occasion(0, 9, 5'b00100, 2, 3);
    sfi_pos   = 8'd10;

    // Ended slot of the occasion, COT past zero
    begin
      int i;
      i = new_occasion(1, ref_slot, 24'hff_ffff, 5'b00011);
      add_candidate(i, 2'd1, 700, dci_payload(0, 5'b00001, 0), 50);
      end_occasion(i);
      step(9000);
      slot_strobe(5'd7);
      step(9000);
      slot_strobe(5'd8);
      step(9000);
      slot_strobe(5'd9);
      wait_edge(occasions[i].e0 + REPORT_TIME + 300);
    end

    // Close occasions, base and decode order
    begin
      int a;
      int b;
      int c;
      a = new_occasion(0, ref_slot, 24'h00_00ff, 5'b00001);
      add_candidate(a, 2'd1, 1500, dci_payload(1, 5'b11111, 4), 100);
      end_occasion(a);
      wait_edge(occasions[a].e0 + 20000);
      b = new_occasion(1, ref_slot, 24'h00_ff00, 5'b00011);
      for (int j = 0; j < 16; j++) add_candidate(b, (j % 5 == 4) ? 2'd2 : 2'd0, 2000 + j, '0, 50);
      end_occasion(b);
      wait_edge(occasions[a].e0 + REPORT_TIME + 10);
      c = new_occasion(0, ref_slot, 24'h00_0001, 5'b00100);
      add_candidate(c, 2'd0, 1000, '0, 20);
      end_occasion(c);
      wait_edge(occasions[c].e0 + REPORT_TIME + 300);
    end

    // DRS near a report read, strobe during and before a report
    begin
      int i;
      i = new_occasion(1, ref_slot, 24'h00_0003, 5'b11000);
      add_candidate(i, 2'd1, 900, dci_payload(2, 5'b10101, 9), 30);
      end_occasion(i);
      wait_edge(occasion_report_edge(i) - 200);
      drs_report(4'b1001);
      wait_edge(occasion_report_edge(i) + 2);

      // The request rises one edge after the strobe, so that its slot is
      // that of the strobe and not a race between the two.
      fork
        begin
          step();
          drs_report(4'b1010);
        end
      join_none
      slot_strobe(5'd12);
      step(3000);

      i = new_occasion(0, ref_slot, 24'h00_0003, 5'b11000);
      add_candidate(i, 2'd0, 900, '0, 30);
      end_occasion(i);
      occ_abort = 1'b1;
      step();
      occ_abort = 1'b0;
      ref_aborted = 1;
      wait_edge(occasion_report_edge(i) - 30);
      slot_strobe(5'd13);
      step(3000);
      slot_strobe(5'd14);
      step(3000);
    end

    // Summary-only report
    num_subbands = 3'd0;
    begin
      int i;
      i = new_occasion(1, ref_slot, 24'h00_0000, 5'b00000);
      end_occasion(i);
      wait_edge(occasions[i].e0 + REPORT_TIME + 100);
      slot_strobe(5'd15);
      step(SLOT_GAP);
    end
    num_subbands = 3'd5;

    // Ring of 32 slots
    num_subbands = 3'd2;
    for (int s = 0; s < 36; s++) begin
      slot_strobe(5'((16 + s) % 20));
      step(200);
      if (s % 7 == 0) drs_report({1'b1, 3'(s % 2)});
      step(SLOT_GAP - 200);
    end
    drs_report(4'b1011);
    num_subbands = 3'd5;

    // Back-pressure and overflow
    latency_check = 0;
    begin
      int dropped_before;
      dropped_before = dropped_reports;
      m_axis_tready  = 1'b0;
      for (int s = 0; s < 4; s++) begin
        slot_strobe(5'((s + 3) % 20));
        step(SLOT_GAP);
      end
      m_axis_tready = 1'b1;
      step(100);
      slot_strobe(5'd7);
      step(SLOT_GAP);
      check(dropped_reports - dropped_before == 2,
            $sformatf("%0d reports dropped under back-pressure, expected 2", dropped_reports - dropped_before));
    end

    // Random east ready
    begin
      int i;
      i = new_occasion(0, ref_slot, 24'h00_0030, 5'b00110);
      add_candidate(i, 2'd1, 1200, dci_payload(3, 5'b01110, 6), 30);
      end_occasion(i);
      fork
        begin
          for (int k = 0; k < 60000; k++) begin
            m_axis_tready = 1'($urandom_range(0, 1));
            step();
          end
          m_axis_tready = 1'b1;
        end
        begin
          for (int s = 0; s < 20; s++) begin
            slot_strobe(5'((s + 8) % 20));
            step(SLOT_GAP);
          end
        end
      join
    end

    // Reset in mid-occasion
    begin
      int i;
      i = new_occasion(1, ref_slot, 24'h00_0001, 5'b00001);
      add_candidate(i, 2'd0, 500, '0, 10);
      end_occasion(i);
      step(1200);
      occasions[i].cancelled = 1;
      reset_block(16);
      step(int'(REPORT_TIME) + 1000);
      check(rec_stream.size() == 0, "no record after the reset");
    end

    // DRS behind a report guard, slot end while it waits
    configure();
    begin
      int i;
      int first;
      slot_strobe(5'd3);
      step(SLOT_GAP);
      first = record_log.size();
      i = new_occasion(0, ref_slot, 24'h00_0003, 5'b00011);
      add_candidate(i, 2'd0, 800, '0, 30);
      end_occasion(i);
      wait_edge(occasion_report_edge(i) - 50);
      fork
        drs_report(4'b1001);
      join_none
      step(20);
      slot_strobe(5'd4);
      wait_edge(occasion_report_edge(i) + 300);
      step(SLOT_GAP);
      slot_strobe(5'd5);
      step(SLOT_GAP);
      check(drs_records(first, 2, 5'd3, 1) == 1, "DRS flag in the slot report of the slot that ended behind the guard");
      check(drs_records(first, 0, 5'd4, 1) == 0, "DRS flag in no record of the slot after it");
    end
    close_phase("the DRS behind a report guard");

    // DRS after the report read of its slot
    begin
      int i;
      int first;
      first = record_log.size();
      i = new_occasion(1, ref_slot, 24'h00_0003, 5'b00011);
      add_candidate(i, 2'd0, 800, '0, 30);
      end_occasion(i);
      wait_edge(occasions[i].e0 + REPORT_TIME + 300);
      drs_report(4'b1010);
      step(SLOT_GAP);
      slot_strobe(5'd6);
      step(SLOT_GAP);
      check(drs_records(first, 2, 5'd5, 2) == 1, "DRS flag in the slot report of a slot read before the DRS");
    end
    close_phase("the DRS after a report read");

    // Slot strobe across the COT update, one edge at a time. Both orders give
    // 438: strobe first 452 - 14 * 1 - 0, update first 452 - 0 - 13 less the
    // strobe's own decrement. An earlier occasion reads slot n, so that its
    // order-dependent words are never reported.
    for (int offset = -8; offset <= 8; offset++) begin
      int a;
      int b;
      int first;
      int seen;

      reset_block(16);
      configure();
      sfi_width       = 3'd0;
      cot_duration[4] = 11'd452;

      a = new_occasion(0, ref_slot, 24'h00_0001, 5'b00001);
      add_candidate(a, 2'd0, 600, '0, 20);
      end_occasion(a);
      step(5000);
      b = new_occasion(1, ref_slot, 24'h00_0001, 5'b00001);
      add_candidate(b, 2'd1, 700, dci_payload(0, 5'b00000, 4), 20);
      end_occasion(b);
      repeat (13) begin
        step(3000);
        symbol_strobe();
      end

      wait_edge(occasions[b].e0 + UPDATE_TIME + longint'(offset));
      first = record_log.size();
      slot_strobe(5'd1);
      wait_edge(occasions[b].e0 + REPORT_TIME + 300);

      seen = 0;
      for (int k = first; k < record_log.size(); k++) begin
        if (record_log[k][63:60] == 4'd1) begin
          seen++;
          check(record_log[k][42:32] == 11'd438,
                $sformatf("COT count %0d with the slot strobe %0d edges from the update, expected 438",
                          record_log[k][42:32], offset));
        end
      end
      check(seen == 5, $sformatf("%0d map records in the report with the strobe at %0d", seen, offset));
    end
    close_phase("the strobe across the COT update");

    step(200);
    check(expect_rec.size() == 0, $sformatf("%0d expected records never arrived", expect_rec.size()));
    check(rec_stream.size() == 0, $sformatf("%0d records never left egress", rec_stream.size()));
    check(latency_seen >= 8, $sformatf("%0d report latencies measured", latency_seen));
    $display("report latencies measured: %0d, reports dropped: %0d", latency_seen, dropped_reports);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "map unit test failed");
    end
    $finish;
  end

  initial begin
    #50_000_000;
    $fatal(1, "map unit test timed out");
  end

endmodule
