// ===========================================================================
// cot_cascade_tb.sv : gated wrappers against 1.1 wrappers behind a unit gate
// ===========================================================================

`timescale 1ns/1ps

module cot_cascade_tb;
  localparam int CYCLES = 50000;
  logic core_clk = 0;
  always #5 core_clk = ~core_clk;

  // stimulus registers on the core clock
  logic        rst, unit_random, test_enable;
  logic        ce [3];
  logic        we [3];
  logic [7:0]  addr [3];
  logic [63:0] wdata [3];
  logic        rd_en, wr_en;
  logic [5:0]  rd_addr, wr_addr;
  logic [63:0] wr_data, wr_mask;
  wire         unit_enable = rst | unit_random;

  logic unit_clk;
  cot_clock_gate u_unit_gate (.clk(core_clk), .enable(unit_enable), .test_enable(test_enable), .gated_clk(unit_clk));

  logic [63:0] old_rd [3], new_rd [3];
  logic [31:0] old_map, new_map;
  logic [63:0] old_rf, new_rf;

  cot_cascade_sram_256x64 o0 (.clk(unit_clk), .ce(ce[0]), .we(we[0]), .addr(addr[0]), .wdata(wdata[0]), .rdata(old_rd[0]));
  cot_sram_256x64     n0 (.clk(core_clk), .unit_enable(unit_enable), .test_enable(test_enable), .ce(ce[0]), .we(we[0]), .addr(addr[0]), .wdata(wdata[0]), .rdata(new_rd[0]));
  cot_cascade_sram_256x32 o1 (.clk(unit_clk), .ce(ce[1]), .we(we[1]), .addr(addr[1]), .wdata(wdata[1][31:0]), .rdata(old_map));
  cot_sram_256x32     n1 (.clk(core_clk), .unit_enable(unit_enable), .test_enable(test_enable), .ce(ce[1]), .we(we[1]), .addr(addr[1]), .wdata(wdata[1][31:0]), .rdata(new_map));
  cot_cascade_sram_128x64 o2 (.clk(unit_clk), .ce(ce[2]), .we(we[2]), .addr(addr[2][6:0]), .wdata(wdata[2]), .rdata(old_rd[2]));
  cot_sram_128x64     n2 (.clk(core_clk), .unit_enable(unit_enable), .test_enable(test_enable), .ce(ce[2]), .we(we[2]), .addr(addr[2][6:0]), .wdata(wdata[2]), .rdata(new_rd[2]));
  cot_cascade_regfile_64x64 orf (.clk(unit_clk), .rst(rst), .rd_en(rd_en), .rd_addr(rd_addr), .rd_data(old_rf),
                             .wr_en(wr_en), .wr_addr(wr_addr), .wr_data(wr_data), .wr_mask(wr_mask));
  cot_regfile_64x64     nrf (.clk(unit_clk), .core_clk(core_clk), .unit_enable(unit_enable), .test_enable(test_enable), .rst(rst),
                             .rd_en(rd_en), .rd_addr(rd_addr), .rd_data(new_rf),
                             .wr_en(wr_en), .wr_addr(wr_addr), .wr_data(wr_data), .wr_mask(wr_mask));

  int mismatches = 0, compared = 0, edges_old = 0, edges_new = 0, disagree = 0, reset_access = 0;
  int idle_left = 0, unit_left = 0, test_left = 0;
  bit unit_state = 1, test_state = 0;

  always @(posedge o0.u_macro.clk) edges_old++;
  always @(posedge n0.u_macro.clk) edges_new++;

  task automatic compare(string what, logic [63:0] a, logic [63:0] b);
    compared++;
    if (a !== b) begin
      mismatches++;
      if (mismatches < 10) $display("%t MISMATCH %s old %h new %h", $time, what, a, b);
    end
  endtask

  always @(negedge core_clk) begin
    compare("softbit", old_rd[0], new_rd[0]);
    compare("map", {32'd0, old_map}, {32'd0, new_map});
    compare("sfc", old_rd[2], new_rd[2]);
    compare("regfile", old_rf, new_rf);
  end

  initial begin
    // power-up: everything unknown for three cycles, then reset
    rst = 1'bx; unit_random = 1'bx; test_enable = 1'b0;
    for (int m = 0; m < 3; m++) begin ce[m] = 1'bx; we[m] = 1'bx; addr[m] = 'x; wdata[m] = 'x; end
    rd_en = 1'bx; wr_en = 1'bx; rd_addr = 'x; wr_addr = 'x; wr_data = 'x; wr_mask = 'x;
    repeat (3) @(posedge core_clk);
    rst <= 1'b1;
    repeat (4) @(posedge core_clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // stretches of idle, of closed unit gate and of scan shift
      if (idle_left > 0) idle_left--; else if ($urandom_range(0, 20) == 0) idle_left = $urandom_range(1, 12);
      if (unit_left > 0) unit_left--; else begin unit_state = $urandom_range(0, 3) != 0; unit_left = $urandom_range(0, 10); end
      if (test_left > 0) test_left--; else begin test_state = $urandom_range(0, 30) == 0; test_left = $urandom_range(0, 6); end
      rst         <= $urandom_range(0, 300) == 0;
      unit_random <= unit_state;
      test_enable <= test_state;
      for (int m = 0; m < 3; m++) begin
        ce[m]    <= idle_left == 0 && $urandom_range(0, 2) != 0;
        we[m]    <= $urandom_range(0, 2) == 0;
        addr[m]  <= $urandom_range(0, 7);
        wdata[m] <= {$urandom, $urandom};
      end
      rd_en   <= idle_left == 0 && $urandom_range(0, 1);
      wr_en   <= idle_left == 0 && $urandom_range(0, 2) == 0;
      rd_addr <= $urandom_range(0, 5);
      wr_addr <= $urandom_range(0, 5);
      wr_data <= {$urandom, $urandom};
      wr_mask <= $urandom_range(0, 1) ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      @(posedge core_clk);
      if (unit_enable !== 1'b1 && (ce[0] | ce[1] | ce[2] | rd_en | wr_en) === 1'b1) disagree++;
      if (rst === 1'b1 && (ce[0] | rd_en | wr_en) === 1'b1) reset_access++;
    end
    $display("compared %0d, mismatches %0d, softbit edges old %0d new %0d, cycles with access but closed unit gate %0d, resets mid-access %0d",
             compared, mismatches, edges_old, edges_new, disagree, reset_access);
    if (mismatches != 0) $error("CASCADE FAIL");
    else $display("CASCADE PASS");
    $finish;
  end
endmodule
