// ===========================================================================
// cot_macros_tb.sv : memory wrapper and macro model test
// ===========================================================================

`timescale 1ns/1ps

module cot_macros_tb;

  localparam int RAMS     = 3;
  localparam int WRAPPERS = 4;
  localparam int PINS     = 5;
  localparam int PERIOD   = 10;

  // ---------------------------------------------------------------------------
  // Stimulus and results
  // ---------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        test_enable;
  logic        unit_enable;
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

  int          known_addr [WRAPPERS];
  logic [63:0] known_word [WRAPPERS];

  int          passed = 0;
  int          failed = 0;
  bit          four_state;
  logic        probe;

  always #(PERIOD / 2) clk = ~clk;

  // ---------------------------------------------------------------------------
  // Registered stimulus
  // ---------------------------------------------------------------------------
  // While registered is set the wrappers take their inputs from flip-flops on clk, as in
  // the design, and the tasks write next_drive instead of the signals above.
  typedef struct packed {
    logic [2:0]  ce;
    logic [2:0]  we;
    logic [7:0]  addr;
    logic [63:0] wdata;
    logic        rd_en;
    logic [5:0]  rd_addr;
    logic        wr_en;
    logic [5:0]  wr_addr;
    logic [63:0] wr_data;
    logic [63:0] wr_mask;
  } stimulus_t;

  logic      registered = 1'b0;
  stimulus_t next_drive = '0;
  stimulus_t drive_q    = '0;

  always_ff @(posedge clk) drive_q <= next_drive;

  wire [2:0]  port_ce      = registered ? drive_q.ce      : ce;
  wire [2:0]  port_we      = registered ? drive_q.we      : we;
  wire [7:0]  port_addr    = registered ? drive_q.addr    : addr;
  wire [63:0] port_wdata   = registered ? drive_q.wdata   : wdata;
  wire        port_rd_en   = registered ? drive_q.rd_en   : rd_en;
  wire [5:0]  port_rd_addr = registered ? drive_q.rd_addr : rd_addr;
  wire        port_wr_en   = registered ? drive_q.wr_en   : wr_en;
  wire [5:0]  port_wr_addr = registered ? drive_q.wr_addr : wr_addr;
  wire [63:0] port_wr_data = registered ? drive_q.wr_data : wr_data;
  wire [63:0] port_wr_mask = registered ? drive_q.wr_mask : wr_mask;

  // ---------------------------------------------------------------------------
  // Memories under test
  // ---------------------------------------------------------------------------
  logic [31:0] map_rdata;

  cot_sram_256x64 u_softbit (
    .clk         (clk),
    .unit_enable (unit_enable),
    .test_enable (test_enable),
    .ce          (port_ce[0]),
    .we          (port_we[0]),
    .addr        (port_addr),
    .wdata       (port_wdata),
    .rdata       (rdata[0])
  );

  cot_sram_256x32 u_map (
    .clk         (clk),
    .unit_enable (unit_enable),
    .test_enable (test_enable),
    .ce          (port_ce[1]),
    .we          (port_we[1]),
    .addr        (port_addr),
    .wdata       (port_wdata[31:0]),
    .rdata       (map_rdata)
  );

  assign rdata[1] = {32'd0, map_rdata};

  cot_sram_128x64 u_sfc (
    .clk         (clk),
    .unit_enable (unit_enable),
    .test_enable (test_enable),
    .ce          (port_ce[2]),
    .we          (port_we[2]),
    .addr        (port_addr[6:0]),
    .wdata       (port_wdata),
    .rdata       (rdata[2])
  );

  cot_regfile_64x64 u_regfile (
    .clk         (clk),
    .core_clk    (clk),
    .unit_enable (unit_enable),
    .test_enable (test_enable),
    .rst         (rst),
    .rd_en       (port_rd_en),
    .rd_addr     (port_rd_addr),
    .rd_data     (rd_data),
    .wr_en       (port_wr_en),
    .wr_addr     (port_wr_addr),
    .wr_data     (port_wr_data),
    .wr_mask     (port_wr_mask)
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
  // Macro clock pins
  // ---------------------------------------------------------------------------
  // The pins are probed through the hierarchy, since the gate sits inside each wrapper
  // and its output is not a port. Pins 3 and 4 are the register file's rclk and wclk.
  logic [PINS-1:0] pin_clk;
  logic [PINS-1:0] pin_enable;
  int              pin_rises [PINS];
  int              pin_due   [PINS];
  int              pin_wrong [PINS];
  int              pin_added [PINS];
  int              pin_cut   [PINS];

  assign pin_clk[0] = u_softbit.u_macro.clk;
  assign pin_clk[1] = u_map.u_macro.clk;
  assign pin_clk[2] = u_sfc.u_macro.clk;
  assign pin_clk[3] = u_regfile.u_macro.rclk;
  assign pin_clk[4] = u_regfile.u_macro.wclk;

  assign pin_enable = {{2{unit_enable & (port_rd_en | port_wr_en)}}, {RAMS{unit_enable}} & port_ce};

  for (genvar p = 0; p < PINS; p++) begin : gen_watch
    cot_macros_gate_watch #(
      .PERIOD (PERIOD)
    ) u_watch (
      .clk          (clk),
      .enable       (pin_enable[p]),
      .test_enable  (test_enable),
      .pin          (pin_clk[p]),
      .rises        (pin_rises[p]),
      .due_cycles   (pin_due[p]),
      .wrong_cycles (pin_wrong[p]),
      .added        (pin_added[p]),
      .cut          (pin_cut[p])
    );
  end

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

  // Wrapper index w: 0 to 2 are the RAMs, 3 is the register file.
  function automatic string wrapper_name(int w);
    case (w)
      0:       return "softbit";
      1:       return "map";
      2:       return "sfc";
      default: return "regfile";
    endcase
  endfunction

  function automatic int word_count(int w);
    return (w < RAMS) ? ram_depth(w) : 64;
  endfunction

  task automatic write_word(int w, int a, logic [63:0] data);
    if (w < RAMS) ram_write(w, a, data);
    else          regfile_access(1'b0, 0, 1'b1, a, data, '1);
  endtask

  task automatic read_word(int w, int a);
    if (w < RAMS) ram_read(w, a);
    else          regfile_access(1'b1, a, 1'b0, 0, '0, '0);
  endtask

  function automatic logic [63:0] read_data(int w);
    return (w < RAMS) ? rdata[w] : rd_data;
  endfunction

  // Read enable of one wrapper, set without waiting for an edge
  task automatic set_read_enable(int w, bit value);
    if (w < RAMS) begin
      ce[w]   = value;
      we[w]   = 1'b0;
      addr    = known_addr[w][7:0];
    end else begin
      rd_en   = value;
      rd_addr = known_addr[w][5:0];
      wr_en   = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Clock pin counts
  // ---------------------------------------------------------------------------
  // A window of counts opens and closes just after a falling edge, when the watchers have
  // judged the cycle before. Tasks that end just after a rising edge need settle() first.
  int          mark_rises [PINS];
  int          mark_due   [PINS];
  int          mark_wrong [PINS];
  int          mark_added [PINS];
  int          mark_cut   [PINS];

  task automatic settle();
    @(negedge clk);
    #1;
  endtask

  task automatic mark_pins();
    for (int p = 0; p < PINS; p++) begin
      mark_rises[p] = pin_rises[p];
      mark_due[p]   = pin_due[p];
      mark_wrong[p] = pin_wrong[p];
      mark_added[p] = pin_added[p];
      mark_cut[p]   = pin_cut[p];
    end
  endtask

  // Every pin of the wrapper rose in exactly expect_rises cycles of the window, each one
  // a cycle whose enable or test enable was high at the rising edge.
  task automatic check_pins(int w, int expect_rises, string what);
    int errors = 0;
    for (int p = w; p <= ((w < RAMS) ? w : PINS - 1); p++) begin
      int rises;
      int due;
      int wrong;
      int added;
      int cut;

      rises = pin_rises[p] - mark_rises[p];
      due   = pin_due[p]   - mark_due[p];
      wrong = pin_wrong[p] - mark_wrong[p];
      added = pin_added[p] - mark_added[p];
      cut   = pin_cut[p]   - mark_cut[p];
      if (rises != expect_rises || due != expect_rises || wrong != 0 || added != 0 || cut != 0) begin
        $display("  pin %0d: %0d rises for %0d enabled cycles (%0d by the watcher), %0d cycles wrong, %0d added, %0d cut",
                 p, rises, expect_rises, due, wrong, added, cut);
        errors++;
      end
    end
    check(errors == 0, $sformatf("%s: %s", wrapper_name(w), what));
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
  // Clock gating
  // ---------------------------------------------------------------------------
  localparam int RANDOM_ACCESSES     = 300;
  localparam int REGISTERED_ACCESSES = 200;
  localparam int IDLE_STRETCH        = 6;
  localparam int SHIFT_CYCLES        = 16;
  localparam int UNIT_OFF_CYCLES     = 8;
  localparam int PHASE_CYCLES        = 48;

  // Random reads and writes with idle stretches, after a write of every word
  task automatic test_random_pattern(int w);
    logic [63:0] model [256];
    logic [63:0] data;
    logic [63:0] mask;
    logic [63:0] old;
    logic [63:0] expect_word;
    int          enabled = 0;
    int          idles   = 0;
    int          errors  = 0;
    int          kind;
    int          read_addr;
    int          write_addr;

    settle();
    mark_pins();
    for (int a = 0; a < word_count(w); a++) begin
      model[a] = {$urandom, $urandom} & width_mask(w);
      write_word(w, a, model[a]);
      enabled++;
    end

    for (int i = 0; i < RANDOM_ACCESSES; i++) begin
      if ($urandom_range(3) == 0) begin
        int stretch;
        stretch = $urandom_range(2, 9);
        repeat (stretch) idle();
        idles += stretch;
      end

      read_addr  = $urandom_range(word_count(w) - 1);
      write_addr = $urandom_range(3) == 0 ? read_addr : $urandom_range(word_count(w) - 1);
      data       = {$urandom, $urandom} & width_mask(w);
      mask       = {$urandom, $urandom};
      kind       = $urandom_range(2);
      enabled++;

      if (w < RAMS) begin
        ram_access(w, kind == 0, read_addr, data);
        if (kind == 0) model[read_addr] = data;
        else if (rdata[w] !== model[read_addr]) errors++;
      end else begin
        // kind 0 writes, 1 reads, 2 does both, colliding one time in four
        old = model[read_addr];
        regfile_access(kind != 0, read_addr, kind != 1, write_addr, data, mask);
        if (kind != 1) model[write_addr] = (data & mask) | (model[write_addr] & ~mask);
        expect_word = (kind == 2 && write_addr == read_addr) ? ((data & mask) | (old & ~mask)) : old;
        if (kind != 0 && rd_data !== expect_word) errors++;
      end
    end

    settle();
    if (idles == 0) errors++;
    check_pins(w, enabled, "clock edges only in the enabled cycles of a random pattern");
    check(errors == 0, $sformatf("%s: read data over a random pattern", wrapper_name(w)));
  endtask

  // Random reads and writes from flip-flops on clk. Each access reaches the wrapper just
  // after one rising edge and is taken at the next, so a macro clock that rose late would
  // take the access after it.
  task automatic test_registered_pattern(int w);
    logic [63:0] model [16];
    bit          known [16];
    logic [63:0] data;
    logic [63:0] mask;
    logic [63:0] expect_word;
    logic [63:0] taken_word;
    bit          read_now;
    bit          taken_read = 1'b0;
    int          enabled = 0;
    int          errors  = 0;
    int          a;
    bit          write;
    bit          collide;

    for (int i = 0; i < 16; i++) known[i] = 1'b0;
    settle();
    next_drive = '0;
    registered = 1'b1;
    settle();
    mark_pins();

    for (int i = 0; i <= REGISTERED_ACCESSES; i++) begin
      next_drive = '0;
      read_now   = 1'b0;
      if (i < REGISTERED_ACCESSES && $urandom_range(2) != 0) begin
        a       = $urandom_range(15);
        write   = !known[a] || $urandom_range(2) == 0;
        collide = w == RAMS && write && known[a] && $urandom_range(1) != 0;
        data    = {$urandom, $urandom} & width_mask(w);
        mask    = collide ? {$urandom, $urandom} : '1;
        enabled++;
        if (w < RAMS) begin
          next_drive.ce[w]  = 1'b1;
          next_drive.we[w]  = write;
          next_drive.addr   = a[7:0];
          next_drive.wdata  = data;
        end else begin
          next_drive.rd_en   = !write || collide;
          next_drive.rd_addr = a[5:0];
          next_drive.wr_en   = write;
          next_drive.wr_addr = a[5:0];
          next_drive.wr_data = data;
          next_drive.wr_mask = mask;
        end
        read_now    = !write || collide;
        expect_word = collide ? (data & mask) | (model[a] & ~mask) : model[a];
        if (write) begin
          model[a] = (data & mask) | (model[a] & ~mask);
          known[a] = 1'b1;
        end
      end

      // the edge that loads next_drive takes the access set one round before
      settle();
      if (taken_read && read_data(w) !== taken_word) errors++;
      taken_read = read_now;
      taken_word = expect_word;
    end

    settle();
    registered = 1'b0;
    check_pins(w, enabled, "clock edges with inputs from flip-flops on clk");
    check(errors == 0, $sformatf("%s: read data with inputs from flip-flops on clk", wrapper_name(w)));
  endtask

  // Reads on either side of an idle stretch
  task automatic test_idle_read(int w);
    logic [63:0] first;
    logic [63:0] second;
    int          errors = 0;

    first  = {$urandom, $urandom} & width_mask(w);
    second = ~first & width_mask(w);
    repeat (IDLE_STRETCH) idle();
    write_word(w, 20, first);
    write_word(w, 21, second);
    read_word(w, 20);
    repeat (IDLE_STRETCH) begin
      idle();
      if (read_data(w) !== first) errors++;
    end

    read_word(w, 21);
    check(read_data(w) === second, $sformatf("%s: first read after an idle stretch", wrapper_name(w)));
    repeat (IDLE_STRETCH) begin
      idle();
      if (read_data(w) !== second) errors++;
    end
    check(errors == 0, $sformatf("%s: read data held through an idle stretch", wrapper_name(w)));
  endtask

  // Write and read of one word on consecutive cycles, the first access after an idle stretch
  task automatic test_back_to_back(int w);
    logic [63:0] word [3];
    int          errors = 0;

    for (int i = 0; i < 3; i++) word[i] = {$urandom, $urandom} & width_mask(w);
    repeat (IDLE_STRETCH) idle();
    write_word(w, 30, word[0]);
    read_word(w, 30);
    if (read_data(w) !== word[0]) errors++;
    write_word(w, 30, word[1]);
    read_word(w, 30);
    if (read_data(w) !== word[1]) errors++;
    write_word(w, 31, word[2]);
    read_word(w, 30);
    if (read_data(w) !== word[1]) errors++;
    read_word(w, 31);
    if (read_data(w) !== word[2]) errors++;
    check(errors == 0, $sformatf("%s: write then read of one word on consecutive cycles", wrapper_name(w)));

    known_addr[w] = 31;
    known_word[w] = word[2];
    idle();
  endtask

  // Write-through and reset of the register file with its clock gated
  task automatic test_regfile_gating();
    logic [63:0] word [8];
    logic [63:0] written;
    logic [63:0] mask;
    logic [63:0] expect_word;
    bit          through_ok = 1'b1;
    bit          reset_ok   = 1'b1;
    bit          after_ok   = 1'b1;

    for (int i = 0; i < 8; i++) begin
      word[i] = {$urandom, $urandom};
      write_word(3, 40 + i, word[i]);
    end

    // collision in the first cycle after an idle stretch, with another word on the macro output
    read_word(3, 47);
    repeat (IDLE_STRETCH) idle();
    written     = {$urandom, $urandom};
    mask        = 64'h0ff0_f00f_3c3c_a5a5;
    expect_word = (written & mask) | (word[0] & ~mask);
    regfile_access(1'b1, 40, 1'b1, 40, written, mask);
    if (rd_data !== expect_word) through_ok = 1'b0;
    word[0] = expect_word;
    idle();
    if (rd_data !== expect_word) through_ok = 1'b0;
    read_word(3, 40);
    if (rd_data !== word[0]) through_ok = 1'b0;
    check(through_ok, "regfile: write-through on a collision after an idle stretch");

    // Reset in a burst of reads, first in a cycle without access and then in a colliding
    // one. The write-through registers clear, so rd_data shows the macro output, unknown
    // under the mask of a collision.
    read_word(3, 41);
    if (rd_data !== word[1]) after_ok = 1'b0;
    read_word(3, 42);
    if (rd_data !== word[2]) after_ok = 1'b0;
    written = {$urandom, $urandom};
    regfile_access(1'b1, 43, 1'b1, 43, written, mask);
    if (rd_data !== ((written & mask) | (word[3] & ~mask))) after_ok = 1'b0;
    @(negedge clk);
    rst = 1'b1;
    @(posedge clk);
    #1;
    rst = 1'b0;
    if (rd_data !== u_regfile.u_macro.rdata_out) reset_ok = 1'b0;
    if ((rd_data & ~mask) !== (word[3] & ~mask)) reset_ok = 1'b0;
    if (four_state && (rd_data & mask) !== ({64{1'bx}} & mask)) reset_ok = 1'b0;
    word[3] = (written & mask) | (word[3] & ~mask);

    read_word(3, 43);
    if (rd_data !== word[3]) after_ok = 1'b0;
    read_word(3, 44);
    if (rd_data !== word[4]) after_ok = 1'b0;

    written = {$urandom, $urandom};
    rst     = 1'b1;
    regfile_access(1'b1, 45, 1'b1, 45, written, ~mask);
    rst = 1'b0;
    if (rd_data !== u_regfile.u_macro.rdata_out) reset_ok = 1'b0;
    if ((rd_data & mask) !== (word[5] & mask)) reset_ok = 1'b0;
    if (four_state && (rd_data & ~mask) !== ({64{1'bx}} & ~mask)) reset_ok = 1'b0;
    word[5] = (written & ~mask) | (word[5] & mask);

    read_word(3, 45);
    if (rd_data !== word[5]) after_ok = 1'b0;
    read_word(3, 46);
    if (rd_data !== word[6]) after_ok = 1'b0;
    check(reset_ok, "regfile: reset in a read burst clears the write-through");
    check(after_ok, "regfile: reads on either side of a reset");
    idle();
  endtask

  // Unit clock off: an enable that stays high while the unit that drives it is not
  // clocked gives the macro no edge, as a gate behind the unit's gate would.
  task automatic test_unit_enable();
    settle();
    mark_pins();
    unit_enable = 1'b0;
    for (int i = 0; i < UNIT_OFF_CYCLES; i++) begin
      for (int w = 0; w < WRAPPERS; w++) set_read_enable(w, 1'b1);
      @(posedge clk);
      #1;
      settle();
    end
    for (int w = 0; w < WRAPPERS; w++) set_read_enable(w, 1'b0);
    unit_enable = 1'b1;
    for (int w = 0; w < WRAPPERS; w++) check_pins(w, 0, "no edge while the unit's clock is off");
    for (int w = 0; w < WRAPPERS; w++) begin
      read_word(w, known_addr[w]);
      check(read_data(w) === known_word[w], $sformatf("%s: read after the unit's clock was off", wrapper_name(w)));
    end
    idle();
  endtask

  // Scan shift: test_enable opens every gate whatever the enables, and the gates follow
  // the enables from the first rising edge after it falls.
  task automatic test_scan_shift();
    int data_errors [WRAPPERS];

    for (int w = 0; w < WRAPPERS; w++) begin
      data_errors[w] = 0;
      read_word(w, known_addr[w]);
    end

    // half the shift with every enable low, half with every wrapper reading
    settle();
    mark_pins();
    test_enable = 1'b1;
    for (int i = 0; i < SHIFT_CYCLES; i++) begin
      for (int w = 0; w < WRAPPERS; w++) set_read_enable(w, i >= SHIFT_CYCLES / 2);
      @(posedge clk);
      #1;
      for (int w = 0; w < WRAPPERS; w++) set_read_enable(w, 1'b0);
      for (int w = 0; w < WRAPPERS; w++) if (read_data(w) !== known_word[w]) data_errors[w]++;
      settle();
    end
    for (int w = 0; w < WRAPPERS; w++) check_pins(w, SHIFT_CYCLES, "test enable opens the gate in every cycle");

    // leave shift in the low phase, then in the high phase
    test_enable = 1'b0;
    mark_pins();
    repeat (2) idle();
    for (int w = 0; w < WRAPPERS; w++) begin
      read_word(w, known_addr[w]);
      if (read_data(w) !== known_word[w]) data_errors[w]++;
    end
    idle();
    @(negedge clk);
    test_enable = 1'b1;
    @(posedge clk);
    #2;
    test_enable = 1'b0;
    repeat (2) idle();
    for (int w = 0; w < WRAPPERS; w++) begin
      write_word(w, known_addr[w], ~known_word[w] & width_mask(w));
      read_word(w, known_addr[w]);
      if (read_data(w) !== (~known_word[w] & width_mask(w))) data_errors[w]++;
    end
    settle();
    for (int w = 0; w < WRAPPERS; w++) begin
      known_word[w] = ~known_word[w] & width_mask(w);
      check_pins(w, 4, "gate follows the enable from the first edge after test enable falls");
      check(data_errors[w] == 0, $sformatf("%s: reads during and after scan shift", wrapper_name(w)));
    end
  endtask

  // Enable and test enable changed while the clock is high, which the latch must hold off
  // until the next low phase
  task automatic test_high_phase_enable(int w);
    bit low_value;
    bit high_value;
    int enabled = 0;

    settle();
    mark_pins();
    for (int i = 0; i < PHASE_CYCLES; i++) begin
      low_value  = $urandom_range(1) != 0;
      high_value = $urandom_range(1) != 0;
      set_read_enable(w, low_value);
      if (low_value) enabled++;
      @(posedge clk);
      #($urandom_range(1, 3));
      set_read_enable(w, high_value);
      if ($urandom_range(3) == 0) begin
        test_enable = 1'b1;
        #1;
        test_enable = 1'b0;
      end
      settle();
    end
    set_read_enable(w, 1'b0);
    check_pins(w, enabled, "enable changes in the high phase neither cut nor add an edge");
  endtask

  // Counts since time zero, every test included
  task automatic check_whole_run(int w);
    int errors = 0;
    for (int p = w; p <= ((w < RAMS) ? w : PINS - 1); p++) begin
      if (pin_wrong[p] != 0 || pin_added[p] != 0 || pin_cut[p] != 0) begin
        $display("  pin %0d: %0d rises in %0d cycles, %0d cycles wrong, %0d added, %0d cut",
                 p, pin_rises[p], pin_due[p], pin_wrong[p], pin_added[p], pin_cut[p]);
        errors++;
      end
    end
    check(errors == 0, $sformatf("%s: clock edges over the whole run", wrapper_name(w)));
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    probe = 1'bx;
    #0;
    four_state = $isunknown(probe);

    test_enable = 1'b0;
    unit_enable = 1'b1;
    ce          = '0;
    we          = '0;
    addr        = '0;
    wdata       = '0;
    rst         = 1'b1;
    rd_en       = 1'b0;
    rd_addr     = '0;
    wr_en       = 1'b0;
    wr_addr     = '0;
    wr_data     = '0;
    wr_mask     = '0;
    repeat (2) idle();
    rst = 1'b0;
    idle();

    for (int r = 0; r < RAMS; r++) test_ram(r);
    test_regfile();

    for (int w = 0; w < WRAPPERS; w++) begin
      test_random_pattern(w);
      test_registered_pattern(w);
      test_idle_read(w);
      test_back_to_back(w);
    end
    test_regfile_gating();
    test_unit_enable();
    test_scan_shift();
    for (int w = 0; w < WRAPPERS; w++) test_high_phase_enable(w);
    for (int w = 0; w < WRAPPERS; w++) check_whole_run(w);
    $display("clock pin rises %0d %0d %0d %0d %0d in %0d cycles", pin_rises[0], pin_rises[1], pin_rises[2],
             pin_rises[3], pin_rises[4], $time / time'(PERIOD));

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

// ===========================================================================
// Clock pin watcher
// ===========================================================================
// Judges each cycle at the falling edge of clk. The pin must rise with clk in a cycle
// whose enable or test enable was high at the rising edge, and in no other, and must
// never rise or fall away from an edge of clk.
module cot_macros_gate_watch #(
  parameter int PERIOD = 10
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic pin,
  output int   rises,
  output int   due_cycles,
  output int   wrong_cycles,
  output int   added,
  output int   cut
);

  localparam time CYCLE = time'(PERIOD);

  bit due;
  bit rose;

  initial begin
    rises        = 0;
    due_cycles   = 0;
    wrong_cycles = 0;
    added        = 0;
    cut          = 0;
  end

  always @(posedge clk) begin
    due = (enable | test_enable) === 1'b1;
  end

  always @(posedge pin) begin
    rises++;
    rose = 1'b1;
    if ($time % CYCLE != CYCLE / 2) added++;
  end

  always @(negedge pin) begin
    if ($time % CYCLE != 0) cut++;
  end

  always @(negedge clk) begin
    if (due) due_cycles++;
    if (rose != due) wrong_cycles++;
    rose = 1'b0;
    due  = 1'b0;
  end

endmodule
