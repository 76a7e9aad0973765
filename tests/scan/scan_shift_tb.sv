// ============================================================================
// scan_shift_tb.sv : shift through every scan chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS       = 8;
  localparam int EXTRA_CYCLES = 256;
  localparam int REPORT_LIMIT = 4;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        clk_core = 1'b0;
  logic        rst_core_n;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  wire         s_axis_tready;
  wire         drs_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;

  siaya_cot dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .s_axis_tdata  (64'd0),
    .s_axis_tuser  (8'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .drs_tdata     (32'd0),
    .drs_tvalid    (1'b0),
    .drs_tready    (drs_tready),
    .tim_sym_stb   (1'b0),
    .tim_slot_stb  (1'b0),
    .tim_slot_num  (5'd0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Mode shift, 100 MHz
  always #5 clk_core = ~clk_core;

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // Alternating bits, then a lone one walking through eight 8-bit frames, a lone zero
  // likewise, and a pseudo-random tail that differs from chain to chain. All of it
  // lies within the EXTRA_CYCLES bits that reach scan_out.
  logic pattern [CHAINS][$];

  task automatic make_pattern(input int chain, input int length);
    logic [30:0] state;
    state = 31'h5A5A_5A5A ^ 31'(chain * 31'h0123_4567 + 1);
    for (int t = 0; t < length; t++) begin
      if (t < 32) begin
        pattern[chain].push_back(logic'((t + chain) % 2));
      end else if (t < 96) begin
        pattern[chain].push_back(logic'((t - 32) % 8 == (t - 32) / 8));
      end else if (t < 160) begin
        pattern[chain].push_back(logic'((t - 96) % 8 != (t - 96) / 8));
      end else begin
        state = {state[29:0], state[30] ^ state[27]};
        pattern[chain].push_back(state[0]);
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  int   lengths   [CHAINS];
  int   inverts   [CHAINS];
  int   mismatches[CHAINS];
  int   early     [CHAINS];
  int   checked   [CHAINS];
  logic expected;
  int   cycles;
  int   failures;
  int   longest;
  int   shortest;

  initial begin
    failures = 0;
    longest  = 0;
    shortest = 1 << 30;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), lengths[chain])
          || !$value$plusargs($sformatf("chain%0d_invert=%%d", chain), inverts[chain])
          || lengths[chain] < 1) begin
        $fatal(1, "SCAN_SHIFT FAIL: no length or inversion given for chain %0d", chain);
      end
      longest           = lengths[chain] > longest ? lengths[chain] : longest;
      shortest          = lengths[chain] < shortest ? lengths[chain] : shortest;
      mismatches[chain] = 0;
      early[chain]      = 0;
      checked[chain]    = 0;
    end
    cycles = longest + EXTRA_CYCLES;
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain, cycles + 1);
    end

    // Every gate opens and every scan flip-flop takes SI while scan_en is high, with or
    // without reset, so the synchronizer is left released.
    rst_core_n = 1'b1;
    scan_en    = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end

    // The bit driven before rising edge t leaves the last flip-flop of a chain of length L
    // after edge t + L - 1, and is sampled at the falling edge behind it.
    for (int edges = 1; edges <= cycles; edges++) begin
      @(posedge clk_core);
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges < lengths[chain]) begin
          if (!$isunknown(scan_out[chain])) begin
            early[chain]++;
          end
        end else begin
          expected = pattern[chain][edges - lengths[chain]] ^ logic'(inverts[chain]);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT) begin
              $display("chain %0d, edge %0d: scan_out %b, expected %b", chain, edges, scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = pattern[chain][edges];
      end
    end

    // Verdict
    $display("%5s %7s %6s %8s %11s %10s", "chain", "length", "invert", "checked", "mismatches", "early bits");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d %7d %6d %8d %11d %10d", chain, lengths[chain], inverts[chain], checked[chain],
               mismatches[chain], early[chain]);
      if (mismatches[chain] != 0 || early[chain] != 0) begin
        failures++;
      end
    end
    if (longest - shortest > 1) begin
      $display("chains differ by %0d flip-flops", longest - shortest);
      failures++;
    end

    if (failures == 0) begin
      $display("SCAN_SHIFT PASS: %0d chains of %0d to %0d flip-flops, every bit out after exactly its chain's length",
               CHAINS, shortest, longest);
    end else begin
      $error("SCAN_SHIFT FAIL: %0d of %0d chains wrong or unbalanced", failures, CHAINS);
    end
    $finish;
  end

endmodule
