// ============================================================================
// siaya_cot_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module siaya_cot_tb;

  // ==========================================================================
  // Limits and codes
  // ==========================================================================

  localparam int STIM_DEPTH       = 65536;
  localparam int EXPECT_DEPTH     = 8192;
  localparam int CLEAR_CYCLES     = 256;
  localparam int MIN_RESET_CYCLES = 16;
  localparam int X_FREE_CYCLES    = 4;
  localparam int REPORT_LATENCY   = 48000;
  localparam int TLAST_HOLD_FIRST = 2;
  localparam int TLAST_HOLD_LAST  = 63;
  localparam int DECODE_BUDGET    = 2400;
  localparam int STALL_LIMIT      = 1000000;
  localparam int END_LIMIT        = 200000;
  localparam int FAIL_LIMIT       = 10;

  localparam logic [7:0] OP_WEST   = 8'h01;
  localparam logic [7:0] OP_DRS    = 8'h02;
  localparam logic [7:0] OP_SYMBOL = 8'h03;
  localparam logic [7:0] OP_SLOT   = 8'h04;
  localparam logic [7:0] OP_RESET  = 8'h05;
  localparam logic [7:0] OP_READY  = 8'h06;
  localparam logic [7:0] OP_WAIT   = 8'h07;
  localparam logic [7:0] OP_RANDOM = 8'h08;
  localparam logic [7:0] OP_END    = 8'hFF;

  localparam logic [7:0]  NO_ORDINAL       = 8'hFF;
  localparam logic [3:0]  KIND_SUMMARY     = 4'd3;
  localparam logic [64:0] DECODE_FIELD     = 65'h0_0000_0007_FF80_0000;
  localparam logic [63:0] RESERVED_BITS    = 64'h0F00_0000_0000_0000;
  localparam logic [63:0] SUMMARY_SPARE    = 64'h0007_FFF8_0000_0000;
  localparam logic [1:0]  KIND_CONFIG_IN   = 2'b10;
  localparam logic [1:0]  KIND_RESERVED_IN = 2'b11;

  // $readmemh leaves entries past the end of its file untouched, and a
  // missing file is only a warning. Every expect entry is therefore preset to
  // a word whose unused bits [71:65] are ones, and the first such word ends
  // the list. Both arrays have one spare entry, because a file that overruns
  // an array is cut short without an error in some simulators.
  localparam logic [79:0] NO_RECORD = 80'h00FE_0000_0000_0000_0000;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        clk_core;
  logic        rst_core_n;
  logic [63:0] s_axis_tdata;
  logic [7:0]  s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  wire         s_axis_tready;
  logic [31:0] drs_tdata;
  logic        drs_tvalid;
  wire         drs_tready;
  logic        tim_sym_stb;
  logic        tim_slot_stb;
  logic [4:0]  tim_slot_num;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  logic        m_axis_tready;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  siaya_cot dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .drs_tdata     (drs_tdata),
    .drs_tvalid    (drs_tvalid),
    .drs_tready    (drs_tready),
    .tim_sym_stb   (tim_sym_stb),
    .tim_slot_stb  (tim_slot_stb),
    .tim_slot_num  (tim_slot_num),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clock
  // ==========================================================================

  real period_ns;
  real high_ns;
  real low_ns;

  initial begin : clock
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    high_ns = $itor($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    low_ns  = $itor($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0 - high_ns;
    clk_core = 1'b0;
    forever begin
      #(low_ns)  clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  // ==========================================================================
  // Run state
  // ==========================================================================

  string test_name;
  string case_dir;
  bit    workload = 1'b0;

  logic [127:0] stim_events      [0:STIM_DEPTH];
  logic [79:0]  expected_records [0:EXPECT_DEPTH];
  int           event_total      = 0;
  int           expected_count   = 0;
  int           tlast_total      = 0;

  longint cycle      = 0;
  int     fail_count = 0;
  bit     finished   = 1'b0;

  int     received        = 0;
  int     occasions       = 0;
  longint candidates      = 0;
  int     decode_max      = 0;
  int     latency_count   = 0;
  int     latency_skipped = 0;
  int     latency_min     = 0;
  int     latency_max     = 0;

  // ==========================================================================
  // Record decoding
  // ==========================================================================

  function automatic string symbol_letters(input logic [27:0] symbols);
    string letters;
    letters = "";
    for (int s = 0; s < 14; s++) begin
      if ($isunknown(symbols[2*s +: 2]))
        letters = {letters, "x"};
      else
        case (symbols[2*s +: 2])
          2'b00:   letters = {letters, "-"};
          2'b01:   letters = {letters, "D"};
          2'b10:   letters = {letters, "U"};
          default: letters = {letters, "F"};
        endcase
    end
    return letters;
  endfunction

  function automatic string describe(input logic [64:0] record);
    logic [63:0] data;
    string       common;
    data   = record[63:0];
    common = $sformatf("tlast=%0d kind=%0d sequence=%0d overflow=%0d",
                       record[64], data[63:60], data[55:52], data[51]);
    if (data[63:60] == KIND_SUMMARY)
      return {common,
              $sformatf(" decode_cycles=%0d aborted=%0d incomplete=%0d applied=%0d",
                        data[34:23], data[22], data[21], data[20]),
              $sformatf(" abandoned=%0d pruned=%0d passed=%0d decoded=%0d reserved=%h",
                        data[19:15], data[14:10], data[9:5], data[4:0], {data[59:56], data[50:35]})};
    if (data[63:60] == 4'd1 || data[63:60] == 4'd2)
      return {common,
              $sformatf(" slot_num=%0d subband=%0d cot_remaining=%0d written=%0d burst=%0d",
                        data[50:46], data[45:43], data[42:32], data[31], data[30]),
              $sformatf(" drs=%0d available=%0d symbols=%s reserved=%h",
                        data[29], data[28], symbol_letters(data[27:0]), data[59:56])};
    return $sformatf("tlast=%0d kind=%0d data=%h", record[64], data[63:60], data);
  endfunction

  function automatic string field_at(input logic [3:0] kind, input int position);
    if (position == 64) return "tlast";
    if (position >= 60) return "kind";
    if (position >= 56) return "reserved";
    if (position >= 52) return "sequence";
    if (position == 51) return "overflow";
    if (kind == KIND_SUMMARY) begin
      if (position >= 35) return "reserved";
      if (position >= 23) return "decode_cycles";
      if (position == 22) return "aborted";
      if (position == 21) return "incomplete";
      if (position == 20) return "applied";
      if (position >= 15) return "abandoned";
      if (position >= 10) return "pruned";
      if (position >= 5)  return "passed";
      return "decoded";
    end
    if (kind == 4'd1 || kind == 4'd2) begin
      if (position >= 46) return "slot_num";
      if (position >= 43) return "subband";
      if (position >= 32) return "cot_remaining";
      if (position == 31) return "written";
      if (position == 30) return "burst";
      if (position == 29) return "drs";
      if (position == 28) return "available";
      return "symbols";
    end
    return "data";
  endfunction

  function automatic string changed_fields(input logic [64:0] expected,
                                           input logic [64:0] actual,
                                           input logic [64:0] mask);
    string names;
    string last;
    string name;
    names = "";
    last  = "";
    for (int position = 64; position >= 0; position--) begin
      if (mask[position] && expected[position] !== actual[position]) begin
        name = field_at(expected[63:60], position);
        if (name != last)
          names = {names, " ", name};
        last = name;
      end
    end
    return names;
  endfunction

  // ==========================================================================
  // Failure and end of run
  // ==========================================================================

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;

    if (cycle > 0 && received < expected_count) begin
      if (fail_count < FAIL_LIMIT)
        $display("BENCH FAIL record %0d missing, %0d of %0d arrived: expected %s",
                 received, received, expected_count, describe(expected_records[received][64:0]));
      fail_count++;
    end

    if (workload && latency_skipped > 0) begin
      $display("BENCH FAIL %0d report latencies of the workload could not be measured",
               latency_skipped);
      fail_count++;
    end
    if (workload && latency_count == 0) begin
      $display("BENCH FAIL no report latency was measured in the workload");
      fail_count++;
    end

    $display("FIGURE report_latency_min_cycles %0d", latency_count > 0 ? latency_min : 0);
    $display("FIGURE report_latency_max_cycles %0d", latency_max);
    $display("FIGURE decode_max_cycles %0d", decode_max);
    $display("FIGURE occasions %0d", occasions);
    $display("FIGURE candidates %0d", candidates);
    $display("FIGURE cycles %0d", cycle);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  task automatic fail(input string message);
    if (finished && fail_count > 0)
      return;
    fail_count++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (fail_count >= FAIL_LIMIT)
      finish_run();
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  task automatic load_case();
    bit reset_done;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      fail("no +test=<name> given");
      return;
    end
    workload = (test_name == "workload");
    case_dir = {"tests/cases/", test_name};
    void'($value$plusargs("case_dir=%s", case_dir));

    foreach (stim_events[i])
      stim_events[i] = '0;
    foreach (expected_records[i])
      expected_records[i] = NO_RECORD;
    $readmemh({case_dir, "/stim.hex"}, stim_events);
    $readmemh({case_dir, "/expect.hex"}, expected_records);

    // Stimulus events
    reset_done  = 1'b0;
    event_total = -1;
    for (int i = 0; i <= STIM_DEPTH && !finished; i++) begin
      logic [7:0] op;
      op = stim_events[i][127:120];
      if (op == OP_END) begin
        event_total = i;
        break;
      end
      if (i == STIM_DEPTH || !(op inside {[OP_WEST:OP_RANDOM]})) begin
        fail($sformatf("%s/stim.hex event %0d: op %h is not an event, or the end event is missing",
                       case_dir, i, op));
        return;
      end
      if (op == OP_RESET && int'(stim_events[i][15:0]) < MIN_RESET_CYCLES)
        fail($sformatf("%s/stim.hex event %0d: reset of %0d cycles, shorter than %0d",
                       case_dir, i, stim_events[i][15:0], MIN_RESET_CYCLES));
      if (op == OP_RESET)
        reset_done = 1'b1;
      if ((op == OP_WEST || op == OP_DRS) && !reset_done)
        fail($sformatf("%s/stim.hex event %0d: op %h before the first reset", case_dir, i, op));
      if (op == OP_WEST && stim_events[i][80])
        tlast_total++;
    end

    // Expected records
    expected_count = EXPECT_DEPTH + 1;
    for (int r = 0; r <= EXPECT_DEPTH && !finished; r++) begin
      if (expected_records[r][71:65] == 7'h7F) begin
        expected_count = r;
        break;
      end
      if (expected_records[r][71:65] != 7'h00)
        fail($sformatf("%s/expect.hex record %0d: unused bits [71:65] are set", case_dir, r));
      else if (expected_records[r][79:72] != NO_ORDINAL && int'(expected_records[r][79:72]) >= tlast_total)
        fail($sformatf("%s/expect.hex record %0d: tlast ordinal %0d, but stim.hex has %0d tlast beats",
                       case_dir, r, expected_records[r][79:72], tlast_total));
    end
    if (expected_count > EXPECT_DEPTH)
      fail($sformatf("%s/expect.hex holds more than %0d records", case_dir, EXPECT_DEPTH));
    if (expected_count == 0)
      fail($sformatf("%s/expect.hex is missing or holds no record", case_dir));

    $display("case %s: %0d events, %0d tlast beats, %0d expected records",
             case_dir, event_total, tlast_total, expected_count);
  endtask

  initial begin : case_files
    load_case();
    if (fail_count > 0)
      finish_run();
  end

  // ==========================================================================
  // Random sources
  // ==========================================================================

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] seed_of(input logic [31:0] seed);
    return seed == 32'd0 ? 32'd1 : seed;
  endfunction

  // ==========================================================================
  // Drive values
  // ==========================================================================

  // Inputs change only through these copies, which are moved to the ports by
  // nonblocking assignment at the end of the edge process.
  logic        next_rst_core_n;
  logic [63:0] next_s_axis_tdata;
  logic [7:0]  next_s_axis_tuser;
  logic        next_s_axis_tlast;
  logic        next_s_axis_tvalid;
  logic [31:0] next_drs_tdata;
  logic        next_drs_tvalid;
  logic        next_tim_sym_stb;
  logic        next_tim_slot_stb;
  logic [4:0]  next_tim_slot_num;
  logic        next_m_axis_tready;
  logic        next_scan_en;
  logic [7:0]  next_scan_in;

  logic [1:0]  ready_mode;
  logic [7:0]  ready_threshold;
  logic [31:0] ready_state;

  bit          scramble_active;
  logic [31:0] scramble_state;

  task automatic drive_idle();
    next_s_axis_tdata  = '0;
    next_s_axis_tuser  = '0;
    next_s_axis_tlast  = 1'b0;
    next_s_axis_tvalid = 1'b0;
    next_drs_tdata     = '0;
    next_drs_tvalid    = 1'b0;
    next_tim_sym_stb   = 1'b0;
    next_tim_slot_stb  = 1'b0;
    next_tim_slot_num  = '0;
    next_scan_en       = 1'b0;
    next_scan_in       = '0;
  endtask

  function automatic logic [31:0] scramble_word();
    scramble_state = xorshift(scramble_state);
    return scramble_state;
  endfunction

  task automatic drive_random();
    logic [31:0] word;
    next_s_axis_tdata = {scramble_word(), scramble_word()};
    next_drs_tdata    = scramble_word();
    word              = scramble_word();
    next_s_axis_tuser  = word[7:0];
    next_s_axis_tlast  = word[8];
    next_s_axis_tvalid = word[9];
    next_drs_tvalid    = word[10];
    next_tim_sym_stb   = word[11];
    next_tim_slot_stb  = word[12];
    next_tim_slot_num  = word[17:13];
    next_scan_en       = word[18];
    next_scan_in       = word[26:19];
    next_m_axis_tready = word[27];
  endtask

  initial begin : idle_start
    drive_idle();
    next_rst_core_n    = 1'b1;
    next_m_axis_tready = 1'b1;
    ready_mode         = 2'd0;
    ready_threshold    = '0;
    ready_state        = 32'd1;
    scramble_active    = 1'b0;
    scramble_state     = 32'd1;

    rst_core_n    = next_rst_core_n;
    s_axis_tdata  = next_s_axis_tdata;
    s_axis_tuser  = next_s_axis_tuser;
    s_axis_tlast  = next_s_axis_tlast;
    s_axis_tvalid = next_s_axis_tvalid;
    drs_tdata     = next_drs_tdata;
    drs_tvalid    = next_drs_tvalid;
    tim_sym_stb   = next_tim_sym_stb;
    tim_slot_stb  = next_tim_slot_stb;
    tim_slot_num  = next_tim_slot_num;
    m_axis_tready = next_m_axis_tready;
    scan_en       = next_scan_en;
    scan_in       = next_scan_in;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  bit          armed          = 1'b0;
  int          reset_edges    = 0;
  int          release_edges  = 0;

  bit          east_stalled   = 1'b0;
  logic [63:0] stalled_tdata;
  logic        stalled_tlast;
  bit          valid_before   = 1'b0;
  longint      ready_low_edge = -1;

  longint      tlast_edge [0:255];
  int          tlast_seen     = 0;

  bit          drs_ready_before = 1'b0;
  longint      hold_first       = -1;
  longint      hold_last        = -1;

  // Every flop of the design resets synchronously, so at the first edge of a
  // reset the outputs still show their old values. The reset rules are
  // checked from the second edge on, and nothing is collected in reset.
  task automatic track_reset();
    if (!rst_core_n) begin
      armed         = 1'b1;
      reset_edges   = reset_edges + 1;
      release_edges = 0;
    end else begin
      reset_edges   = 0;
      release_edges = release_edges + 1;
    end
  endtask

  task automatic check_reset_outputs();
    string phase;
    if (!armed || reset_edges == 1 || (reset_edges == 0 && release_edges > CLEAR_CYCLES))
      return;
    phase = reset_edges > 0 ? "in reset" : $sformatf("at edge %0d after the reset release", release_edges);
    if (s_axis_tready !== 1'b0)
      fail($sformatf("s_axis_tready is %b %s", s_axis_tready, phase));
    if (drs_tready !== 1'b0)
      fail($sformatf("drs_tready is %b %s", drs_tready, phase));
    if (m_axis_tvalid !== 1'b0)
      fail($sformatf("m_axis_tvalid is %b %s", m_axis_tvalid, phase));
  endtask

  task automatic check_unknown_outputs();
    string names;
    if (!armed || reset_edges > 0 || release_edges < X_FREE_CYCLES)
      return;
    names = "";
    if ($isunknown(s_axis_tready)) names = {names, " s_axis_tready"};
    if ($isunknown(drs_tready))    names = {names, " drs_tready"};
    if ($isunknown(m_axis_tdata))  names = {names, " m_axis_tdata"};
    if ($isunknown(m_axis_tlast))  names = {names, " m_axis_tlast"};
    if ($isunknown(m_axis_tvalid)) names = {names, " m_axis_tvalid"};
    if ($isunknown(scan_out))      names = {names, " scan_out"};
    if (names != "")
      fail({"unknown value on", names});
  endtask

  // A latency is counted only when the east stream was idle at the edge
  // before the record appeared and m_axis_tready was high at every edge
  // since the tlast handshake. Otherwise an earlier record may have held the
  // report back.
  task automatic measure_latency();
    logic [7:0] ordinal;
    longint     start;
    int         latency;

    if (received >= expected_count)
      return;
    ordinal = expected_records[received][79:72];
    if (ordinal == NO_ORDINAL)
      return;
    if (int'(ordinal) >= tlast_seen || valid_before || ready_low_edge >= tlast_edge[ordinal]) begin
      latency_skipped++;
      return;
    end

    start   = tlast_edge[ordinal];
    latency = int'(cycle - start);
    if (latency_count == 0 || latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    latency_count++;
    if (latency != REPORT_LATENCY)
      fail($sformatf("record %0d: report latency %0d cycles from tlast %0d at cycle %0d, expected %0d",
                     received, latency, ordinal, start, REPORT_LATENCY));
  endtask

  task automatic collect_record();
    logic [64:0] actual;
    logic [64:0] expected;
    logic [64:0] mask;
    int          index;

    actual   = {m_axis_tlast, m_axis_tdata};
    index    = received;
    received = received + 1;

    if (actual[63:60] == KIND_SUMMARY) begin
      occasions++;
      candidates += longint'(actual[4:0]);
      if (int'(actual[34:23]) > decode_max)
        decode_max = int'(actual[34:23]);
      if (int'(actual[34:23]) > DECODE_BUDGET)
        fail($sformatf("record %0d: decode_cycles %0d above %0d", index, actual[34:23], DECODE_BUDGET));
    end

    if (index >= expected_count) begin
      fail($sformatf("record %0d is extra (%0d expected): actual %s",
                     index, expected_count, describe(actual)));
      return;
    end

    expected = expected_records[index][64:0];
    mask     = expected[63:60] == KIND_SUMMARY ? ~DECODE_FIELD : '1;
    if (((expected ^ actual) & mask) !== '0)
      fail($sformatf("record %0d differs in%s\n  expected %s\n  actual   %s", index,
                     changed_fields(expected, actual, mask), describe(expected), describe(actual)));
  endtask

  task automatic check_reserved_bits();
    if (!armed || reset_edges > 0 || release_edges < X_FREE_CYCLES)
      return;
    if ((m_axis_tdata & RESERVED_BITS) !== '0)
      fail($sformatf("reserved bits [59:56] of m_axis_tdata are %b", m_axis_tdata[59:56]));
    if (m_axis_tdata[63:60] === KIND_SUMMARY && (m_axis_tdata & SUMMARY_SPARE) !== '0)
      fail($sformatf("reserved bits [50:35] of a summary on m_axis_tdata are %h", m_axis_tdata[50:35]));
  endtask

  // Every input except m_axis_tready passes a capture flop, so the block sees
  // a DRS transfer only a cycle after it. A report taken at one edge is not
  // yet written at the next, so drs_tready can never be high at two edges
  // running.
  task automatic watch_drs();
    if (!armed || reset_edges > 0) begin
      drs_ready_before = 1'b0;
      return;
    end
    if (drs_ready_before && drs_tready === 1'b1)
      fail("drs_tready is high at two edges running");
    drs_ready_before = drs_tready === 1'b1;
  endtask

  // After the tlast handshake of an occasion at edge 0, s_axis_tready is low
  // at edges 2 to 63.
  task automatic watch_west();
    if (!armed || reset_edges > 0) begin
      hold_first = -1;
      hold_last  = -1;
      return;
    end

    if (cycle >= hold_first && cycle <= hold_last && s_axis_tready !== 1'b0)
      fail($sformatf("s_axis_tready is %b at edge %0d after the tlast handshake at cycle %0d",
                     s_axis_tready, cycle - hold_first + TLAST_HOLD_FIRST, hold_first - TLAST_HOLD_FIRST));

    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 && s_axis_tlast === 1'b1
        && s_axis_tuser[7:6] != KIND_CONFIG_IN && s_axis_tuser[7:6] != KIND_RESERVED_IN) begin
      hold_first = cycle + TLAST_HOLD_FIRST;
      hold_last  = cycle + TLAST_HOLD_LAST;
    end
  endtask

  task automatic watch_east();
    if (armed && reset_edges == 0) begin
      if (east_stalled && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== stalled_tdata ||
                           m_axis_tlast !== stalled_tlast))
        fail($sformatf("east record %0d changed while stalled: tvalid %b, tdata %h to %h, tlast %b to %b",
                       received, m_axis_tvalid, stalled_tdata, m_axis_tdata, stalled_tlast, m_axis_tlast));

      if (m_axis_tvalid === 1'b1 && !east_stalled)
        measure_latency();

      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
        collect_record();

      east_stalled  = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
      stalled_tdata = m_axis_tdata;
      stalled_tlast = m_axis_tlast;
      valid_before  = m_axis_tvalid === 1'b1;
    end else begin
      east_stalled = 1'b0;
      valid_before = 1'b0;
    end

    if (m_axis_tready !== 1'b1)
      ready_low_edge = cycle;
  endtask

  // ==========================================================================
  // Player
  // ==========================================================================

  typedef enum int {FETCH, DELAY, START, BUSY, DRAIN} player_state_t;

  player_state_t player      = FETCH;
  int            event_index = 0;
  logic [127:0]  current;
  int            countdown   = 0;
  int            stall_edges = 0;

  task automatic complete_event();
    event_index = event_index + 1;
    stall_edges = 0;
    player      = FETCH;
  endtask

  task automatic hold_for_handshake();
    stall_edges = stall_edges + 1;
    if (stall_edges >= STALL_LIMIT) begin
      fail($sformatf("watchdog: stim event %0d (op %h) waited %0d cycles for its handshake",
                     event_index, current[127:120], stall_edges));
      finish_run();
    end
  endtask

  task automatic continue_event();
    case (current[127:120])
      OP_WEST:
        if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
          if (s_axis_tlast) begin
            tlast_edge[tlast_seen] = cycle;
            tlast_seen = tlast_seen + 1;
          end
          drive_idle();
          complete_event();
        end else
          hold_for_handshake();

      OP_DRS:
        if (drs_tvalid === 1'b1 && drs_tready === 1'b1) begin
          drive_idle();
          complete_event();
        end else
          hold_for_handshake();

      OP_SYMBOL, OP_SLOT: begin
        drive_idle();
        complete_event();
      end

      OP_RESET: begin
        countdown = countdown - 1;
        if (countdown == 1)
          next_rst_core_n = 1'b1;
        if (countdown == 0)
          complete_event();
      end

      OP_RANDOM: begin
        countdown = countdown - 1;
        if (countdown == 0) begin
          scramble_active = 1'b0;
          drive_idle();
          complete_event();
        end else
          drive_random();
      end

      default: ;
    endcase
  endtask

  task automatic fetch_event();
    current = stim_events[event_index];
    if (current[119:96] == 24'd0)
      player = START;
    else begin
      countdown = int'(current[119:96]);
      player    = DELAY;
    end
  endtask

  task automatic start_event();
    player = BUSY;
    case (current[127:120])
      OP_WEST: begin
        next_s_axis_tdata  = current[63:0];
        next_s_axis_tuser  = current[95:88];
        next_s_axis_tlast  = current[80];
        next_s_axis_tvalid = 1'b1;
      end

      OP_DRS: begin
        next_drs_tdata  = current[31:0];
        next_drs_tvalid = 1'b1;
      end

      OP_SYMBOL:
        next_tim_sym_stb = 1'b1;

      OP_SLOT: begin
        next_tim_sym_stb  = 1'b1;
        next_tim_slot_stb = 1'b1;
        next_tim_slot_num = current[76:72];
      end

      OP_RESET: begin
        next_rst_core_n = 1'b0;
        countdown       = int'(current[15:0]) + 1;
      end

      OP_READY: begin
        ready_mode      = current[1:0];
        ready_threshold = current[15:8];
        ready_state     = seed_of(current[47:16]);
        complete_event();
      end

      OP_WAIT:
        complete_event();

      OP_RANDOM:
        if (current[15:0] == 16'd0)
          complete_event();
        else begin
          armed           = 1'b0;
          scramble_active = 1'b1;
          scramble_state  = seed_of(current[47:16]);
          countdown       = int'(current[15:0]);
          drive_random();
        end

      OP_END: begin
        countdown = 0;
        player    = DRAIN;
        if (received >= expected_count)
          finish_run();
      end

      default: begin
        fail($sformatf("stim event %0d: unknown op %h", event_index, current[127:120]));
        finish_run();
      end
    endcase
  endtask

  task automatic step_player();
    case (player)
      BUSY:
        continue_event();

      DELAY: begin
        countdown = countdown - 1;
        if (countdown == 0)
          player = START;
      end

      DRAIN: begin
        countdown = countdown + 1;
        if (received >= expected_count || countdown >= END_LIMIT)
          finish_run();
      end

      default: ;
    endcase

    while (!finished && (player == FETCH || player == START)) begin
      if (player == FETCH)
        fetch_event();
      else
        start_event();
    end
  endtask

  // Mode 1 advances its generator once at every edge from the one at which
  // the mode was set, whatever else is driven, so the ready pattern depends
  // only on the seed and the edge count.
  task automatic step_ready();
    logic level;
    case (ready_mode)
      2'd0: level = 1'b1;
      2'd1: begin
        ready_state = xorshift(ready_state);
        level       = ready_state[7:0] < ready_threshold;
      end
      default: level = 1'b0;
    endcase
    if (!scramble_active)
      next_m_axis_tready = level;
  endtask

  // ==========================================================================
  // Edge process
  // ==========================================================================

  always @(posedge clk_core) begin
    if (!finished) begin
      cycle = cycle + 1;

      track_reset();
      check_reset_outputs();
      check_unknown_outputs();
      check_reserved_bits();
      watch_drs();
      watch_west();
      if (!finished)
        watch_east();
      if (!finished)
        step_player();
      step_ready();
    end

    rst_core_n    <= next_rst_core_n;
    s_axis_tdata  <= next_s_axis_tdata;
    s_axis_tuser  <= next_s_axis_tuser;
    s_axis_tlast  <= next_s_axis_tlast;
    s_axis_tvalid <= next_s_axis_tvalid;
    drs_tdata     <= next_drs_tdata;
    drs_tvalid    <= next_drs_tvalid;
    tim_sym_stb   <= next_tim_sym_stb;
    tim_slot_stb  <= next_tim_slot_stb;
    tim_slot_num  <= next_tim_slot_num;
    m_axis_tready <= next_m_axis_tready;
    scan_en       <= next_scan_en;
    scan_in       <= next_scan_in;
  end

endmodule
