// ============================================================================
// cot_macro_monitor.sv : access and clock-edge counts of the macros
// ============================================================================

module cot_macro_monitor;

  localparam int MACROS = 9;

  // ==========================================================================
  // Macro pins
  // ==========================================================================

  logic              clk_core;
  logic              rst;
  logic [MACROS-1:0] read;
  logic [MACROS-1:0] write;
  logic [MACROS-1:0] macro_clk;
  string             names [MACROS];
  string             cells [MACROS];

  assign clk_core = siaya_cot_tb.dut.clk_core;
  assign rst      = siaya_cot_tb.dut.rst;

`define RAM_PINS(index, path, cell) \
  assign read[index]      = siaya_cot_tb.dut.path.u_macro.ce_in & ~siaya_cot_tb.dut.path.u_macro.we_in; \
  assign write[index]     = siaya_cot_tb.dut.path.u_macro.ce_in &  siaya_cot_tb.dut.path.u_macro.we_in; \
  assign macro_clk[index] = siaya_cot_tb.dut.path.u_macro.clk; \
  initial begin names[index] = `"path`"; cells[index] = `"cell`"; end

`define REGFILE_PINS(index, path) \
  assign read[index]      = siaya_cot_tb.dut.path.u_macro.ren_in; \
  assign write[index]     = siaya_cot_tb.dut.path.u_macro.wen_in; \
  assign macro_clk[index] = siaya_cot_tb.dut.path.u_macro.rclk; \
  initial begin names[index] = `"path`"; cells[index] = "fakeregfile_64x64"; end

  `RAM_PINS(0, u_softbit_store.u_buffer_a, fakeram_256x64)
  `RAM_PINS(1, u_softbit_store.u_buffer_b, fakeram_256x64)
  `RAM_PINS(2, u_map_engine.u_map, fakeram7_256x32)
  `RAM_PINS(3, u_map_engine.u_sfc, fakeram7_128x64)
  `REGFILE_PINS(4, u_polar_decoder.u_chan_bank)
  `REGFILE_PINS(5, u_polar_decoder.gen_path_bank[0].u_path_bank)
  `REGFILE_PINS(6, u_polar_decoder.gen_path_bank[1].u_path_bank)
  `REGFILE_PINS(7, u_polar_decoder.gen_path_bank[2].u_path_bank)
  `REGFILE_PINS(8, u_polar_decoder.gen_path_bank[3].u_path_bank)

`undef RAM_PINS
`undef REGFILE_PINS

  // ==========================================================================
  // Counters
  // ==========================================================================

  // The window opens at the first edge after the synchronized reset falls.
  // Before the first reset rst is not yet defined in a netlist run, so those
  // edges are counted only in run_cycles.
  longint run_cycles    = 0;
  longint window_cycles = 0;
  longint read_cycles   [MACROS];
  longint write_cycles  [MACROS];
  longint access_cycles [MACROS];
  longint clock_edges   [MACROS];
  logic   reset_seen    = 1'b0;
  wire    window        = reset_seen && !rst;

  initial begin
    for (int m = 0; m < MACROS; m++) begin
      read_cycles[m]   = 0;
      write_cycles[m]  = 0;
      access_cycles[m] = 0;
      clock_edges[m]   = 0;
    end
  end

  always @(posedge clk_core) begin
    run_cycles <= run_cycles + 1;
    if (rst)
      reset_seen <= 1'b1;
    if (window) begin
      window_cycles <= window_cycles + 1;
      for (int m = 0; m < MACROS; m++) begin
        read_cycles[m]   <= read_cycles[m] + longint'(read[m]);
        write_cycles[m]  <= write_cycles[m] + longint'(write[m]);
        access_cycles[m] <= access_cycles[m] + longint'(read[m] | write[m]);
      end
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : gen_edges
    always @(posedge macro_clk[m])
      if (window)
        clock_edges[m] <= clock_edges[m] + 1;
  end

  // ==========================================================================
  // Count table
  // ==========================================================================

  final begin
    string path;
    int    file;
    if (!$value$plusargs("macro_counts=%s", path)) begin
      $display("MONITOR FAIL no +macro_counts=<file> given");
    end else begin
      file = $fopen(path, "w");
      if (file == 0) begin
        $display("MONITOR FAIL %s cannot be written", path);
      end else begin
        $fwrite(file, "instance\tcell\trun_cycles\twindow_cycles\tread_cycles\twrite_cycles\taccess_cycles\tclock_edges\n");
        for (int m = 0; m < MACROS; m++)
          $fwrite(file, "%s\t%s\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\n", names[m], cells[m], run_cycles,
                  window_cycles, read_cycles[m], write_cycles[m], access_cycles[m], clock_edges[m]);
        $fclose(file);
      end
    end
  end

endmodule

bind siaya_cot_tb cot_macro_monitor u_macro_monitor ();
