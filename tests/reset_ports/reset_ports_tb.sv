// ============================================================================
// reset_ports_tb.sv : west and DRS ready outputs across a reset
// ============================================================================

`timescale 1ns/1ps

module reset_ports_tb;

  localparam int          RESET_CYCLES = 16;
  localparam int          CLEAR_CYCLES = 256;
  localparam int          SETTLE_LIMIT = 400;
  localparam int          SUBBANDS     = 3;
  localparam logic [7:0]  CONFIG_USER  = 8'h80;
  localparam logic [63:0] HEADER       = 64'h0000_0000_0000_0000;
  localparam logic [63:0] CONTROL_WORD = 64'h0000_0003_0000_0000;

  // Offsets in ps after the edge that precedes the edge under test
  localparam int OFFSET_COUNT = 5;
  localparam int OFFSETS [OFFSET_COUNT] = '{2, 250, 500, 750, 999};

  // ==========================================================================
  // Ports and design
  // ==========================================================================
  logic        clk_core = 1'b0;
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

  always #0.5 clk_core = ~clk_core;

  // ==========================================================================
  // Edge count and checks
  // ==========================================================================
  // A process woken by a rising edge reads the values from before that edge.
  int  edge_count = 0;
  real edge_time = 0.0;
  int  passed = 0;
  int  failed = 0;

  always @(posedge clk_core) begin
    edge_count <= edge_count + 1;
    edge_time  = $realtime;
  end

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at edge %0d: %s", edge_count, what);
    end
  endtask

  // ==========================================================================
  // Port monitor
  // ==========================================================================
  bit          watch_reset = 0;
  int          reset_edges = 0;
  int          release_edge = -1;
  int          west_ready_edge = -1;
  int          drs_ready_edge = -1;
  int          west_beats = 0;
  int          header_edge = -1;
  int          drs_edge = -1;
  logic [64:0] east_records [$];

  always @(posedge clk_core) begin
    if (watch_reset && rst_core_n === 1'b0) begin
      reset_edges++;
      check(s_axis_tready === 1'b0, $sformatf("s_axis_tready is %b at an edge in reset", s_axis_tready));
      check(drs_tready === 1'b0, $sformatf("drs_tready is %b at an edge in reset", drs_tready));
    end

    if (release_edge >= 0) begin
      if (west_ready_edge < 0 && s_axis_tready === 1'b1) west_ready_edge = edge_count;
      if (drs_ready_edge < 0 && drs_tready === 1'b1) drs_ready_edge = edge_count;
    end

    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      if (west_beats == 0) header_edge = edge_count;
      west_beats++;
    end
    if (drs_tvalid === 1'b1 && drs_tready === 1'b1) drs_edge = edge_count;

    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      east_records.push_back({m_axis_tlast, m_axis_tdata});
    end
  end

  // ==========================================================================
  // Sources
  // ==========================================================================
  // Each source holds its beat until the edge at which ready is sampled high.
  task automatic west_packet();
    for (int beat = 0; beat < 2; beat++) begin
      s_axis_tdata  = (beat == 0) ? HEADER : CONTROL_WORD;
      s_axis_tuser  = CONFIG_USER;
      s_axis_tlast  = beat == 1;
      s_axis_tvalid = 1'b1;
      do @(posedge clk_core); while (s_axis_tready !== 1'b1);
      #0.001;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
  endtask

  task automatic drs_send(logic [31:0] data);
    drs_tdata  = data;
    drs_tvalid = 1'b1;
    do @(posedge clk_core); while (drs_tready !== 1'b1);
    #0.001;
    drs_tvalid = 1'b0;
  endtask

  // ==========================================================================
  // Steps
  // ==========================================================================
  task automatic settle(string phase);
    int waited = 0;

    while ((s_axis_tready !== 1'b1 || drs_tready !== 1'b1) && waited < SETTLE_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    check(waited < SETTLE_LIMIT, $sformatf("ready outputs still low %0d cycles after %s", waited, phase));
  endtask

  // The slot since the reset ends at the first strobe, and its report has one
  // record a configured subband.
  task automatic check_slot_report(int offset);
    east_records.delete();
    repeat (20) @(negedge clk_core);
    tim_slot_stb = 1'b1;
    tim_sym_stb  = 1'b1;
    tim_slot_num = 5'd7;
    @(negedge clk_core);
    tim_slot_stb = 1'b0;
    tim_sym_stb  = 1'b0;
    repeat (200) @(negedge clk_core);

    check(east_records.size() == SUBBANDS,
          $sformatf("%0d records in the slot report after the reset at %0d ps, expected %0d",
                    east_records.size(), offset, SUBBANDS));
    foreach (east_records[k]) begin
      check(east_records[k][63:60] == 4'd2 && east_records[k][45:43] == 3'(k)
            && east_records[k][64] == (k == SUBBANDS - 1),
            $sformatf("slot report record %0d is %h", k, east_records[k]));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    rst_core_n    = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tuser  = '0;
    s_axis_tlast  = 1'b0;
    s_axis_tvalid = 1'b0;
    drs_tdata     = '0;
    drs_tvalid    = 1'b0;
    tim_sym_stb   = 1'b0;
    tim_slot_stb  = 1'b0;
    tim_slot_num  = '0;
    m_axis_tready = 1'b1;
    scan_en       = 1'b0;
    scan_in       = '0;

    // First reset and map clear
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    settle("the first reset");

    foreach (OFFSETS[n]) begin
      automatic int offset = OFFSETS[n];

      // Offer both at an edge at which both ready outputs would be high
      do begin
        @(posedge clk_core);
        #0.001;
      end while (s_axis_tready !== 1'b1 || drs_tready !== 1'b1);

      release_edge    = -1;
      west_ready_edge = -1;
      drs_ready_edge  = -1;
      west_beats      = 0;
      header_edge     = -1;
      drs_edge        = -1;
      reset_edges     = 0;
      watch_reset     = 1;

      fork
        west_packet();
        drs_send(32'h0000_0009);
        begin
          repeat (offset - 1) #0.001;
          rst_core_n = 1'b0;
          check(($realtime - edge_time) * 1000.0 > offset - 0.5 && ($realtime - edge_time) * 1000.0 < offset + 0.5,
                $sformatf("rst_core_n fell %0.3f ns after an edge, expected %0d ps", $realtime - edge_time, offset));
          repeat (RESET_CYCLES) @(posedge clk_core);
          @(negedge clk_core);
          rst_core_n   = 1'b1;
          release_edge = edge_count;
        end
      join_none

      wait (release_edge >= 0);
      check(west_beats == 0, $sformatf("%0d west beats transferred in the reset at %0d ps", west_beats, offset));
      check(drs_edge < 0, $sformatf("DRS report transferred at edge %0d in the reset at %0d ps", drs_edge, offset));
      check(reset_edges == RESET_CYCLES, $sformatf("%0d edges watched in reset", reset_edges));
      settle($sformatf("the reset at %0d ps", offset));
      wait fork;
      watch_reset = 0;

      check(west_ready_edge - release_edge > CLEAR_CYCLES,
            $sformatf("s_axis_tready rose %0d edges after the release", west_ready_edge - release_edge));
      check(header_edge == west_ready_edge,
            $sformatf("header transferred at edge %0d, s_axis_tready first high at %0d", header_edge, west_ready_edge));
      check(west_beats == 2, $sformatf("%0d west beats transferred after the reset at %0d ps", west_beats, offset));
      check(drs_edge == drs_ready_edge,
            $sformatf("DRS report transferred at edge %0d, drs_tready first high at %0d", drs_edge, drs_ready_edge));
      check(drs_ready_edge - release_edge > CLEAR_CYCLES,
            $sformatf("drs_tready rose %0d edges after the release", drs_ready_edge - release_edge));
      check_slot_report(offset);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "reset port test failed");
    end
    $finish;
  end

  initial begin
    #100_000;
    $fatal(1, "reset port test timed out");
  end

endmodule
