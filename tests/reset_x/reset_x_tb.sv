// ============================================================================
// reset_x_tb.sv : four-state reset from power-up with idle ports
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // ==========================================================================
  // Lengths in cycles
  // ==========================================================================

  // Outputs and gates are judged from the 8th edge of reset on, twice the four edges
  // that the reset takes to reach every flip-flop through the synchronizer and gates.
  localparam int RESET_CYCLES   = 16;
  localparam int QUIET_FROM     = 8;
  localparam int SYNC_CYCLES    = 2;
  localparam int CLEAR_CYCLES   = 256;
  localparam int SETTLE_CYCLES  = SYNC_CYCLES + CLEAR_CYCLES + 16;
  localparam int WATCH_CYCLES   = 1024;
  localparam int REPORT_LIMIT   = 8;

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
  // Checks
  // ==========================================================================

  int  gates_watched = 0;
  bit  gates_must_open;
  int  cycle;
  int  release_cycle;
  int  failures;
  int  west_ready_cycle;
  int  drs_ready_cycle;
  bit  watching;
  bit  quiet;

  task automatic fail(input string text);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("cycle %0d: %s", cycle, text);
    end
  endtask

  // Called by every bound gate watcher
  task automatic gate_closed(input string gate, input logic enable, input logic test_enable);
    fail($sformatf("clock gate %s not open in reset: ENA %b SE %b", gate, enable, test_enable));
  endtask

  task automatic gate_unknown(input string gate, input logic enable, input logic test_enable);
    fail($sformatf("SRAM clock gate %s unknown in reset: ENA %b SE %b", gate, enable, test_enable));
  endtask

  // Outputs are sampled at the falling edge, half a cycle from any change.
  always @(negedge clk_core) begin
    if (quiet) begin
      if (m_axis_tvalid !== 1'b0) begin
        fail($sformatf("m_axis_tvalid is %b during reset or the map clear", m_axis_tvalid));
      end
      if (west_ready_cycle < 0 && s_axis_tready === 1'b1 && release_cycle >= 0) begin
        west_ready_cycle = cycle;
      end else if (west_ready_cycle < 0 && s_axis_tready !== 1'b0) begin
        fail($sformatf("s_axis_tready is %b before the map clear is done", s_axis_tready));
      end
      if (drs_ready_cycle < 0 && drs_tready === 1'b1 && release_cycle >= 0) begin
        drs_ready_cycle = cycle;
      end else if (drs_ready_cycle < 0 && drs_tready !== 1'b0) begin
        fail($sformatf("drs_tready is %b before the map clear is done", drs_tready));
      end
    end

    if (watching) begin
      if ($isunknown({s_axis_tready, drs_tready, m_axis_tvalid, m_axis_tlast, scan_out})) begin
        fail($sformatf("unknown control output: s_axis_tready %b drs_tready %b m_axis_tvalid %b m_axis_tlast %b scan_out %b",
                       s_axis_tready, drs_tready, m_axis_tvalid, m_axis_tlast, scan_out));
      end
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) begin
        fail($sformatf("m_axis_tdata %h while m_axis_tvalid is high", m_axis_tdata));
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    cycle            = 0;
    release_cycle    = -1;
    failures         = 0;
    west_ready_cycle = -1;
    drs_ready_cycle  = -1;
    watching         = 1'b0;
    quiet            = 1'b0;
    gates_must_open  = 1'b0;

    rst_core_n       = 1'b0;
    s_axis_tdata     = '0;
    s_axis_tuser     = '0;
    s_axis_tlast     = 1'b0;
    s_axis_tvalid    = 1'b0;
    drs_tdata        = '0;
    drs_tvalid       = 1'b0;
    tim_sym_stb      = 1'b0;
    tim_slot_stb     = 1'b0;
    tim_slot_num     = '0;
    m_axis_tready    = 1'b1;
    scan_en          = 1'b0;
    scan_in          = '0;

    // Reset, shortest allowed
    repeat (RESET_CYCLES) begin
      @(posedge clk_core);
      cycle++;
      if (cycle == QUIET_FROM) begin
        quiet           = 1'b1;
        gates_must_open = 1'b1;
      end
    end
    @(negedge clk_core);
    gates_must_open = 1'b0;
    rst_core_n      = 1'b1;
    release_cycle   = cycle;

    // Synchronizer release and map clear
    repeat (SETTLE_CYCLES) begin
      @(posedge clk_core);
      cycle++;
    end
    @(negedge clk_core);
    quiet = 1'b0;
    if (west_ready_cycle < 0 || drs_ready_cycle < 0) begin
      fail($sformatf("s_axis_tready %b, drs_tready %b %0d cycles after release",
                     s_axis_tready, drs_tready, SETTLE_CYCLES));
    end else if (west_ready_cycle - release_cycle < CLEAR_CYCLES
                 || drs_ready_cycle - release_cycle < CLEAR_CYCLES) begin
      fail($sformatf("ready rose %0d (west) and %0d (DRS) cycles after release, within the map clear",
                     west_ready_cycle - release_cycle, drs_ready_cycle - release_cycle));
    end

    // Idle ports
    watching = 1'b1;
    repeat (WATCH_CYCLES) begin
      @(posedge clk_core);
      cycle++;
    end
    @(negedge clk_core);

    if (gates_watched == 0) begin
      fail("no clock gate cell is watched, so the gates' reset term went unchecked");
    end

    if (failures == 0) begin
      $display("RESET_X PASS: %0d clock gates open or, before an SRAM, known in reset, ready %0d cycles after release, outputs known over %0d idle cycles",
               gates_watched, west_ready_cycle - release_cycle, WATCH_CYCLES);
    end else begin
      $error("RESET_X FAIL: %0d faults, the first ones above", failures);
    end
    $finish;
  end

endmodule
