// ===========================================================================
// cot_macros_tb.sv : memory wrapper and macro model test
// ===========================================================================

module cot_macros_tb;

  localparam int RAMS = 3;

  // ---------------------------------------------------------------------------
  // Stimulus and results
  // ---------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic [2:0]  ce;
  logic [2:0]  we;
  logic [7:0]  addr;
  logic [63:0] wdata;
  logic [63:0] rdata [RAMS];

  logic        rst;
  logic        rd_en;
  logic [5:0]  rd_addr;
  logic        wr_en;
  logic [5:0]  wr_addr;
  logic [63:0] wr_data;
  logic [63:0] wr_mask;
  logic [63:0] rd_data;
  logic [63:0] raw_rdata;

  int          passed = 0;
  int          failed = 0;
  bit          four_state;
  logic        probe;

  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Memories under test
  // ---------------------------------------------------------------------------
  logic [31:0] map_rdata;

  cot_sram_256x64 u_softbit (
    .clk   (clk),
    .ce    (ce[0]),
    .we    (we[0]),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata[0])
  );

  cot_sram_256x32 u_map (
    .clk   (clk),
    .ce    (ce[1]),
    .we    (we[1]),
    .addr  (addr),
    .wdata (wdata[31:0]),
    .rdata (map_rdata)
  );

  assign rdata[1] = {32'd0, map_rdata};

  cot_sram_128x64 u_sfc (
    .clk   (clk),
    .ce    (ce[2]),
    .we    (we[2]),
    .addr  (addr[6:0]),
    .wdata (wdata),
    .rdata (rdata[2])
  );

  cot_regfile_64x64 u_regfile (
    .clk     (clk),
    .rst     (rst),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .wr_mask (wr_mask)
  );

  // The bare macro shows the collision that the wrapper hides.
  fakeregfile_64x64 u_raw (
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (raw_rdata),
    .wclk      (clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask)
  );

  // ---------------------------------------------------------------------------
  // Check tasks
  // ---------------------------------------------------------------------------
  function automatic int ram_width(int r);
    return (r == 1) ? 32 : 64;
  endfunction

  function automatic int ram_depth(int r);
    return (r == 2) ? 128 : 256;
  endfunction

  function automatic logic [63:0] width_mask(int r);
    return (r == 1) ? 64'h0000_0000_ffff_ffff : '1;
  endfunction

  function automatic logic [63:0] pattern(int seed, int a);
    logic [63:0] word;
    word = {a[7:0], ~a[7:0], seed[7:0], a[7:0], 8'h5a ^ a[7:0], seed[7:0] ^ a[7:0], ~a[7:0], a[7:0]};
    return word;
  endfunction

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Inputs change at the falling edge, and results are sampled just after the rising edge.
  task automatic idle();
    @(negedge clk);
    ce    = '0;
    we    = '0;
    rd_en = 1'b0;
    wr_en = 1'b0;
    @(posedge clk);
    #1;
  endtask

  task automatic ram_access(int r, bit write, int a, logic [63:0] data);
    @(negedge clk);
    ce     = '0;
    we     = '0;
    ce[r]  = 1'b1;
    we[r]  = write;
    addr   = a[7:0];
    wdata  = data;
    @(posedge clk);
    #1;
    ce     = '0;
    we     = '0;
  endtask

  task automatic ram_write(int r, int a, logic [63:0] data);
    ram_access(r, 1'b1, a, data);
  endtask

  task automatic ram_read(int r, int a);
    ram_access(r, 1'b0, a, '0);
  endtask

  // Read every word and compare it with the expected one
  task automatic ram_read_all(int r, int seed, bit zeros, string what);
    int errors = 0;
    for (int a = 0; a < ram_depth(r); a++) begin
      logic [63:0] expect_word;
      ram_read(r, a);
      expect_word = zeros ? 64'd0 : pattern(seed, a) & width_mask(r);
      if (rdata[r] !== expect_word) begin
        if (errors < 4) begin
          $display("  ram %0d word %0d read %h, expected %h", r, a, rdata[r], expect_word);
        end
        errors++;
      end
    end
    check(errors == 0, $sformatf("ram %0d: %s", r, what));
  endtask

  task automatic regfile_access(bit rd, int ra, bit wr, int wa, logic [63:0] data, logic [63:0] mask);
    @(negedge clk);
    rd_en   = rd;
    rd_addr = ra[5:0];
    wr_en   = wr;
    wr_addr = wa[5:0];
    wr_data = data;
    wr_mask = mask;
    @(posedge clk);
    #1;
    rd_en   = 1'b0;
    wr_en   = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Single-port RAMs
  // ---------------------------------------------------------------------------
  task automatic test_ram(int r);
    logic [63:0] held;

    // ones then zeros, the case that an ORing model gets wrong
    for (int a = 0; a < ram_depth(r); a++) ram_write(r, a, '1);
    for (int a = 0; a < ram_depth(r); a++) ram_write(r, a, '0);
    ram_read_all(r, 0, 1'b1, "ones then zeros read back as zeros");

    // two patterns, the second overwriting the first
    for (int a = 0; a < ram_depth(r); a++) ram_write(r, a, pattern(17, a));
    for (int a = 0; a < ram_depth(r); a++) ram_write(r, a, pattern(99, a));
    ram_read_all(r, 99, 1'b0, "second pattern overwrites the first");

    // read data holds until the next access
    ram_read(r, 7);
    held = rdata[r];
    repeat (3) idle();
    check(rdata[r] === held && held === (pattern(99, 7) & width_mask(r)),
          $sformatf("ram %0d: read data held while idle", r));

    // read data after a write is unknown
    ram_write(r, 7, pattern(3, 7));
    if (four_state) begin
      check(rdata[r] === ({64{1'bx}} & width_mask(r)),
            $sformatf("ram %0d: read data unknown after a write", r));
    end
    idle();
  endtask

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------
  task automatic test_regfile();
    int          errors;
    logic [63:0] stored;
    logic [63:0] written;
    logic [63:0] mask;
    logic [63:0] expect_word;
    bit          raw_ok;

    // ones then zeros under a full mask
    for (int a = 0; a < 64; a++) regfile_access(1'b0, 0, 1'b1, a, '1, '1);
    for (int a = 0; a < 64; a++) regfile_access(1'b0, 0, 1'b1, a, '0, '1);
    errors = 0;
    for (int a = 0; a < 64; a++) begin
      regfile_access(1'b1, a, 1'b0, 0, '0, '0);
      if (rd_data !== 64'd0 || raw_rdata !== 64'd0) errors++;
    end
    check(errors == 0, "regfile: ones then zeros read back as zeros");

    // masked writes touch only the masked bits
    regfile_access(1'b0, 0, 1'b1, 5, '1, 64'h0000_0000_ffff_ffff);
    regfile_access(1'b0, 0, 1'b1, 5, '0, 64'h0000_ffff_0000_ffff);
    regfile_access(1'b1, 5, 1'b0, 0, '0, '0);
    check(rd_data === 64'h0000_0000_ffff_0000, "regfile: masked writes");

    // every word holds its own pattern
    for (int a = 0; a < 64; a++) regfile_access(1'b0, 0, 1'b1, a, pattern(41, a), '1);
    errors = 0;
    for (int a = 0; a < 64; a++) begin
      regfile_access(1'b1, a, 1'b0, 0, '0, '0);
      if (rd_data !== pattern(41, a)) errors++;
    end
    check(errors == 0, "regfile: one pattern a word");

    // a read beside a write of another word returns the stored word
    regfile_access(1'b1, 12, 1'b1, 13, '1, '1);
    check(rd_data === pattern(41, 12), "regfile: read beside a write of another word");

    // same-word collision: written bits through the wrapper, unknown from the bare macro
    stored      = pattern(41, 9);
    written     = 64'hfedc_ba98_7654_3210;
    mask        = 64'h00ff_00ff_f0f0_0f0f;
    expect_word = (written & mask) | (stored & ~mask);
    regfile_access(1'b1, 9, 1'b1, 9, written, mask);
    check(rd_data === expect_word, "regfile: write-through on a same-word collision");
    raw_ok = 1'b1;
    for (int b = 0; b < 64; b++) begin
      if (mask[b] && four_state && raw_rdata[b] !== 1'bx) raw_ok = 1'b0;
      if (!mask[b] && raw_rdata[b] !== stored[b]) raw_ok = 1'b0;
    end
    check(raw_ok, four_state ? "regfile macro: unknown written bits on a collision"
                             : "regfile macro: stored bits kept on a collision");

    // the wrapper holds its read data, write-through included, until the next read
    regfile_access(1'b0, 0, 1'b1, 9, '0, '1);
    regfile_access(1'b0, 0, 1'b0, 0, '0, '0);
    check(rd_data === expect_word, "regfile: read data held until the next read");

    // the collision was written as well
    regfile_access(1'b0, 0, 1'b1, 9, written, mask);
    regfile_access(1'b1, 9, 1'b0, 0, '0, '0);
    check(rd_data === (written & mask), "regfile: colliding write stored");
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    probe = 1'bx;
    #0;
    four_state = $isunknown(probe);

    ce      = '0;
    we      = '0;
    addr    = '0;
    wdata   = '0;
    rst     = 1'b1;
    rd_en   = 1'b0;
    rd_addr = '0;
    wr_en   = 1'b0;
    wr_addr = '0;
    wr_data = '0;
    wr_mask = '0;
    repeat (2) idle();
    rst = 1'b0;
    idle();

    for (int r = 0; r < RAMS; r++) test_ram(r);
    test_regfile();

    if (!four_state) begin
      $display("NOTE two-state simulator: the unknown-value checks were not run");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "memory wrapper test failed");
    end
    $finish;
  end

  initial begin
    #10_000_000;
    $fatal(1, "memory wrapper test timed out");
  end

endmodule
