// ============================================================================
// tb_cot_dec_interleaver.sv : unit bench of the interleaver table walk
// ============================================================================
// For each k of the vector file the bench starts a walk, checks the write select,
// the CRC term and the RNTI bit of every entry before its selection, selects it, and
// after the last selection checks the shared CRC register and the count fault. A
// selection of an empty register must then raise the count fault. Some walks are cut
// short by the next start or by a reset. Expected values come from the reference model
// (gen_vectors.py); the bench sees only the unit's ports.

`timescale 1ns/1ps

module tb_cot_dec_interleaver;

  localparam int PAYLOAD_FIRST = 12;
  localparam int CRC_FIRST     = 140;
  localparam int RNTI_FIRST    = 148;
  localparam int ENTRIES       = 164;

  logic          clk = 1'b0;
  logic          rst;
  logic          start;
  logic [7:0]    info_bits;
  logic [15:0]   rnti;
  logic          exec_select;
  logic [127:0]  write_select;
  logic [23:0]   entry_term;
  logic          entry_rnti;
  logic [23:0]   crc_target;
  logic          count_fault;

  cot_dec_interleaver dut (
    .clk          (clk),
    .rst          (rst),
    .start        (start),
    .info_bits    (info_bits),
    .rnti         (rnti),
    .exec_select  (exec_select),
    .write_select (write_select),
    .entry_term   (entry_term),
    .entry_rnti   (entry_rnti),
    .crc_target   (crc_target),
    .count_fault  (count_fault)
  );

  always #0.5 clk = !clk;

  int errors = 0;
  int walks  = 0;
  int steps  = 0;
  int cut    = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("FAIL %s", text);
    end
  endtask

  initial begin
    string       path;
    int          file;
    int          k;
    int          count;
    int          p;
    int          term;
    int          crc;
    int          rnti_value;
    int          item;
    int          limit;
    string       tag;
    logic [127:0] expect_select;
    logic         expect_rnti;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    rst         = 1'b1;
    start       = 1'b0;
    info_bits   = '0;
    rnti        = '0;
    exec_select = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    item = 0;
    while ($fscanf(file, "%s %d %h %d\n", tag, k, rnti_value, count) == 4) begin
      if (tag != "K") begin
        $fatal(1, "vector file: '%s' where a K line belongs", tag);
      end
      // Every seventh walk stops half way: odd ones at the next start, even ones at a reset.
      limit = (item % 7 == 3) ? count / 2 : count;

      start     = 1'b1;
      info_bits = 8'(k);
      rnti      = 16'(rnti_value);
      @(negedge clk);
      start = 1'b0;
      @(negedge clk);

      for (int j = 0; j < count; j++) begin
        if ($fscanf(file, "%s %h %h\n", tag, p, term) != 3 || tag != "E") begin
          $fatal(1, "vector file: entry %0d of k = %0d unreadable", j, k);
        end
        if (j >= limit) begin
          continue;
        end
        expect_select = (p >= PAYLOAD_FIRST && p < CRC_FIRST) ? (128'd1 << (p - PAYLOAD_FIRST)) : 128'd0;
        expect_rnti   = (p >= RNTI_FIRST) ? rnti[ENTRIES - 1 - p] : 1'b0;
        if (write_select !== expect_select) begin
          fail($sformatf("k %0d step %0d entry %0d: write select %h, expected %h", k, j, p, write_select,
                         expect_select));
        end
        if (entry_term !== 24'(term)) begin
          fail($sformatf("k %0d step %0d entry %0d: term %h, expected %h", k, j, p, entry_term, 24'(term)));
        end
        if (entry_rnti !== expect_rnti) begin
          fail($sformatf("k %0d step %0d entry %0d: RNTI bit %b, expected %b", k, j, p, entry_rnti, expect_rnti));
        end
        if (count_fault !== 1'b1) begin
          fail($sformatf("k %0d step %0d: count fault low with entries left", k, j));
        end
        exec_select = 1'b1;
        @(negedge clk);
        exec_select = 1'b0;
        @(negedge clk);
        steps++;
      end
      if ($fscanf(file, "%s %h\n", tag, crc) != 2 || tag != "C") begin
        $fatal(1, "vector file: no C line for k = %0d", k);
      end

      if (limit == count) begin
        if (crc_target !== 24'(crc)) begin
          fail($sformatf("k %0d: CRC target %h after %0d selections, expected %h", k, crc_target, count,
                         24'(crc)));
        end
        if (count_fault !== 1'b0) begin
          fail($sformatf("k %0d: count fault after exactly %0d selections", k, count));
        end
        if (write_select !== '0) begin
          fail($sformatf("k %0d: write select %h with no entry left", k, write_select));
        end
        exec_select = 1'b1;
        @(negedge clk);
        exec_select = 1'b0;
        @(negedge clk);
        if (count_fault !== 1'b1) begin
          fail($sformatf("k %0d: no count fault after a selection of an empty register", k));
        end
      end else begin
        cut++;
        if (item % 2 == 0) begin
          rst = 1'b1;
          repeat (2) @(negedge clk);
          rst = 1'b0;
          @(negedge clk);
          if (count_fault !== 1'b0 || write_select !== '0 || crc_target !== '0) begin
            fail($sformatf("k %0d: state left after a reset in the walk", k));
          end
        end
      end
      walks++;
      item++;
    end
    $fclose(file);

    if (walks < 170) begin
      fail($sformatf("only %0d walks read", walks));
    end
    $display("interleaver: %0d walks (%0d cut short), %0d selections checked", walks, cut, steps);
    $display("interleaver: %0d failed", errors);
    if (errors != 0) begin
      $fatal(1, "interleaver unit bench failed");
    end
    $finish;
  end

endmodule
