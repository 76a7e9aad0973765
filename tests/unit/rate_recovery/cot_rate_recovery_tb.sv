// =============================================================================
// cot_rate_recovery_tb.sv : rate recovery against model vectors
// =============================================================================

module cot_rate_recovery_tb;

  localparam int MAX_CASES   = 512;
  localparam int SOFT_WORDS  = 256;
  localparam int CASE_CYCLES = 4000;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------
  logic [63:0] cases      [MAX_CASES];
  logic [59:0] soft_image [MAX_CASES * SOFT_WORDS];
  logic [63:0] expected   [MAX_CASES * 64];

  initial begin
    $readmemh("../vectors/rr_cases.hex", cases);
    $readmemh("../vectors/rr_soft.hex", soft_image);
    $readmemh("../vectors/rr_expect.hex", expected);
  end

  // ---------------------------------------------------------------------------
  // Clock, reset and unit clock gate
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic gate_open;
  logic gated_clk;

  always #5 clk = ~clk;

  logic        rr_start;
  logic        rr_buf;
  logic [4:0]  rr_cce_start;
  logic [2:0]  rr_al_log2;
  logic [2:0]  rr_n_code;
  logic [7:0]  rr_k;
  logic        sb_rd_en;
  logic        sb_rd_buf;
  logic [7:0]  sb_rd_addr;
  logic [59:0] sb_rd_data;
  logic        chan_wr_en;
  logic [5:0]  chan_wr_addr;
  logic [63:0] chan_wr_data;
  logic        rr_busy;
  logic        rr_done;

  // The gate follows its enable while the clock is low, as the kit's cell does.
  always_latch begin
    if (!clk) begin
      gate_open = rst || rr_start || rr_busy;
    end
  end

  assign gated_clk = clk && gate_open;

  cot_rate_recovery dut (
    .clk          (gated_clk),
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

  // ---------------------------------------------------------------------------
  // Soft-bit store
  // ---------------------------------------------------------------------------
  // The other buffer reads as the complement, so a wrong buffer select shows.
  int   case_index;
  logic case_buf;

  always @(posedge clk) begin
    if (sb_rd_en) begin
      if (sb_rd_buf == case_buf) begin
        sb_rd_data <= soft_image[case_index * SOFT_WORDS + int'(sb_rd_addr)];
      end else begin
        sb_rd_data <= ~soft_image[case_index * SOFT_WORDS + int'(sb_rd_addr)];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  int   passed;
  int   failed;
  int   errors;
  int   cycle = 0;
  int   expected_base;
  int   case_base [MAX_CASES];
  int   words;
  int   read_first;
  int   read_last;
  bit   running;
  bit   written [64];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (sb_rd_en && !running) begin
        $display("ERROR case %0d: buffer read outside a run", case_index);
        failed++;
      end
      if (sb_rd_en && running && (int'(sb_rd_addr) < read_first || int'(sb_rd_addr) > read_last)) begin
        $display("ERROR case %0d: read of word %0d outside %0d..%0d", case_index, sb_rd_addr, read_first, read_last);
        errors++;
      end
      if (chan_wr_en) begin
        if (!running) begin
          $display("ERROR case %0d: write of word %0d outside a run", case_index, chan_wr_addr);
          failed++;
        end else if (int'(chan_wr_addr) >= words) begin
          $display("ERROR case %0d: write of word %0d outside the run", case_index, chan_wr_addr);
          errors++;
        end else begin
          if (written[chan_wr_addr]) begin
            $display("ERROR case %0d: word %0d written twice", case_index, chan_wr_addr);
            errors++;
          end
          written[chan_wr_addr] = 1'b1;
          if (chan_wr_data !== expected[expected_base + int'(chan_wr_addr)]) begin
            $display("ERROR case %0d: word %0d is %016x, expected %016x", case_index, chan_wr_addr,
                     chan_wr_data, expected[expected_base + int'(chan_wr_addr)]);
            errors++;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Case sequence
  // ---------------------------------------------------------------------------
  // Stimulus changes and output reads happen just after a rising edge.
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic idle(input int count);
    repeat (count) tick();
  endtask

  task automatic run_case(input int index, input int reset_after, output int cycles);
    logic [63:0] command;
    int          start_cycle;
    int          level;

    command       = cases[index];
    case_index    = index;
    expected_base = case_base[index];
    case_buf    = command[19];
    level       = 1 << command[7:5];
    words       = 4 << command[10:8];
    read_first  = 9 * int'(command[4:0]);
    read_last   = read_first + 9 * level - 1;
    errors      = 0;
    cycles      = -1;
    for (int w = 0; w < 64; w++) begin
      written[w] = 1'b0;
    end

    rr_start     = 1'b1;
    rr_buf       = command[19];
    rr_cce_start = command[4:0];
    rr_al_log2   = command[7:5];
    rr_n_code    = command[10:8];
    rr_k         = command[18:11];
    running      = 1'b1;
    tick();
    start_cycle  = cycle;
    rr_start     = 1'b0;
    rr_buf       = 1'bx;
    rr_cce_start = 'x;
    rr_al_log2   = 'x;
    rr_n_code    = 'x;
    rr_k         = 'x;

    // rr_busy must hold from the cycle after rr_start to rr_done
    for (int t = 1; t < CASE_CYCLES; t++) begin
      tick();
      if (reset_after != 0 && t == reset_after) begin
        rst = 1'b1;
        idle(3);
        rst     = 1'b0;
        running = 1'b0;
        tick();
        return;
      end
      if (!rr_busy) begin
        $display("ERROR case %0d: rr_busy low in cycle %0d of the run", index, t);
        errors++;
        break;
      end
      if (rr_done) begin
        cycles = cycle - start_cycle + 1;
        break;
      end
    end
    if (cycles < 0 && errors == 0) begin
      $display("ERROR case %0d: no rr_done within %0d cycles", index, CASE_CYCLES);
      errors++;
    end

    tick();
    if (rr_busy || rr_done) begin
      $display("ERROR case %0d: rr_busy or rr_done high after rr_done", index);
      errors++;
    end
    idle(3);
    running = 1'b0;
    for (int w = 0; w < words; w++) begin
      if (!written[w]) begin
        $display("ERROR case %0d: word %0d not written", index, w);
        errors++;
      end
    end
  endtask

  initial begin
    int cycles;
    int count;
    int worst [5][5];

    rr_start = 1'b0;
    running  = 1'b0;
    passed   = 0;
    failed   = 0;
    for (int n = 0; n < 5; n++) begin
      for (int a = 0; a < 5; a++) begin
        worst[n][a] = 0;
      end
    end

    idle(4);
    rst = 1'b0;
    idle(2);

    count = 0;
    while (count < MAX_CASES && cases[count][63] !== 1'b1) begin
      if ($isunknown(cases[count])) begin
        $display("ERROR rr_cases.hex: line %0d is unknown or the end mark is missing", count);
        failed++;
        break;
      end
      case_base[count] = (count == 0) ? 0 : case_base[count-1] + (4 << cases[count-1][10:8]);
      count++;
    end
    if (count == 0 || count == MAX_CASES) begin
      $display("ERROR rr_cases.hex: no case or no end mark");
      failed++;
      count = 0;
    end

    for (int index = 0; index < count; index++) begin
      run_case(index, 0, cycles);
      if (errors == 0) begin
        passed++;
      end else begin
        failed++;
      end
      $display("RR case %0d n_code %0d al_log2 %0d k %0d cycles %0d %s", index, cases[index][10:8],
               cases[index][7:5], cases[index][18:11], cycles, (errors == 0) ? "pass" : "FAIL");
      if (cycles > worst[cases[index][10:8]][cases[index][7:5]]) begin
        worst[cases[index][10:8]][cases[index][7:5]] = cycles;
      end
      idle(index % 4);
    end

    // reset in the middle of a run, then the same case again
    if (count > 0) begin
      run_case(count - 1, 40, cycles);
      run_case(count - 1, 0, cycles);
      if (errors == 0) begin
        passed++;
      end else begin
        failed++;
      end
      $display("RR case %0d after a reset in the run: %s", count - 1, (errors == 0) ? "pass" : "FAIL");
    end

    for (int n = 0; n < 5; n++) begin
      $display("RR cycles N %0d: AL1 %0d AL2 %0d AL4 %0d AL8 %0d AL16 %0d", 32 << n,
               worst[n][0], worst[n][1], worst[n][2], worst[n][3], worst[n][4]);
    end
    if (worst[4][4] > 512) begin
      $display("ERROR N 512 AL16 takes %0d cycles, over 512", worst[4][4]);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
