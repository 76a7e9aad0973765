// =============================================================================
// cot_dmrs_gold_tb.sv : Gold sequence generator against model chips
// =============================================================================

module cot_dmrs_gold_tb;

  localparam int MAX_LINES  = 1024;
  localparam int LINE_STEPS = 24;
  localparam int SEED_LIMIT = 1024;

  logic [127:0] script [MAX_LINES];

  initial begin
    $readmemh("../vectors/gold.hex", script);
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        seed;
  logic [30:0] c_init;
  logic [10:0] start_index;
  logic        advance;
  logic [3:0]  chips;
  logic        seeding;

  always #5 clk = ~clk;

  cot_dmrs_gold dut (
    .clk         (clk),
    .rst         (rst),
    .seed        (seed),
    .c_init      (c_init),
    .start_index (start_index),
    .advance     (advance),
    .chips       (chips),
    .seeding     (seeding)
  );

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // ---------------------------------------------------------------------------
  // Script
  // ---------------------------------------------------------------------------
  initial begin
    int          passed;
    int          failed;
    int          errors;
    int          cycles;
    int          worst;
    int          index;
    int          seeds;
    logic [95:0] row;

    passed  = 0;
    failed  = 0;
    errors  = 0;
    worst   = 0;
    seeds   = 0;
    seed        = 1'b0;
    advance     = 1'b0;
    c_init      = '0;
    start_index = '0;
    repeat (3) tick();
    rst = 1'b0;
    tick();

    index = 0;
    while (index < MAX_LINES && script[index][127:120] != 8'hFF) begin
      if ($isunknown(script[index]) || script[index][127:120] != 8'h01) begin
        $display("ERROR gold.hex: line %0d is not a seed line", index);
        failed++;
        break;
      end

      // seed and wait for the skip to end
      if (errors == 0 && seeds > 0) begin
        passed++;
      end else if (seeds > 0) begin
        failed++;
      end
      errors      = 0;
      seeds++;
      c_init      = script[index][30:0];
      start_index = script[index][42:32];
      seed        = 1'b1;
      tick();
      seed   = 1'b0;
      cycles = 1;
      while (seeding && cycles <= SEED_LIMIT) begin
        tick();
        cycles++;
      end
      if (cycles > worst) begin
        worst = cycles;
      end
      if (cycles > SEED_LIMIT) begin
        $display("ERROR seed %08x start %0d: still seeding after %0d cycles", c_init, start_index, SEED_LIMIT);
        errors++;
      end
      index++;

      // four chips a step, with idle cycles that must hold them
      while (index < MAX_LINES && script[index][127:120] == 8'h02) begin
        row = script[index][95:0];
        for (int step = 0; step < LINE_STEPS; step++) begin
          if (step % 5 == 3) begin
            tick();
          end
          if (chips !== row[4*step +: 4]) begin
            $display("ERROR seed %08x start %0d line %0d step %0d: chips %h, expected %h", c_init, start_index,
                     index, step, chips, row[4*step +: 4]);
            errors++;
          end
          advance = 1'b1;
          tick();
          advance = 1'b0;
        end
        index++;
      end
    end

    if (index >= MAX_LINES || seeds == 0) begin
      $display("ERROR gold.hex: no seed line or no end line");
      failed++;
    end else if (errors == 0) begin
      passed++;
    end else begin
      failed++;
    end
    $display("GOLD seeds %0d, longest seeding %0d cycles", seeds, worst);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
