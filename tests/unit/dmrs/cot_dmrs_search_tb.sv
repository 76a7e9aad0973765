// =============================================================================
// cot_dmrs_search_tb.sv : DMRS search against model pass flags
// =============================================================================

module cot_dmrs_search_tb;

  localparam int MAX_LINES     = 16384;
  localparam int QUEUE         = 64;
  localparam int HOLD_LIMIT    = 1024;
  localparam int RESULT_LIMIT  = 64;
  localparam int WAIT_LIMIT    = 5000;

  logic [127:0] script [MAX_LINES];

  initial begin
    $readmemh("../vectors/search.hex", script);
  end

  // ---------------------------------------------------------------------------
  // Clock, reset and unit clock gate
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic gate_open;
  logic gated_clk;

  always #5 clk = ~clk;

  logic        dmrs_valid;
  logic        dmrs_ready;
  logic [63:0] dmrs_data;
  logic [3:0]  dmrs_symbol;
  logic        dmrs_first;
  logic [4:0]  occ_slot_num;
  logic        occ_end;
  logic        occ_abort;
  logic [15:0] n_id;
  logic [1:0]  coreset_symbols;
  logic [4:0]  num_cce;
  logic [8:0]  rb_start;
  logic [31:0] energy_threshold;
  logic [71:0] cce_subband;
  logic        dmrs_busy;
  logic        dmrs_result_valid;
  logic [23:0] dmrs_pass;
  logic [4:0]  dmrs_present;

  // The gate follows its enable while the clock is low, as the kit's cell does.
  // occ_abort is left out of the enable on purpose: the unit must not need it.
  always_latch begin
    if (!clk) begin
      gate_open = rst || dmrs_valid || occ_end || dmrs_busy;
    end
  end

  assign gated_clk = clk && gate_open;

  cot_dmrs_search dut (
    .clk               (gated_clk),
    .rst               (rst),
    .dmrs_valid        (dmrs_valid),
    .dmrs_ready        (dmrs_ready),
    .dmrs_data         (dmrs_data),
    .dmrs_symbol       (dmrs_symbol),
    .dmrs_first        (dmrs_first),
    .occ_slot_num      (occ_slot_num),
    .occ_end           (occ_end),
    .occ_abort         (occ_abort),
    .n_id              (n_id),
    .coreset_symbols   (coreset_symbols),
    .num_cce           (num_cce),
    .rb_start          (rb_start),
    .energy_threshold  (energy_threshold),
    .cce_subband       (cce_subband),
    .dmrs_busy         (dmrs_busy),
    .dmrs_result_valid (dmrs_result_valid),
    .dmrs_pass         (dmrs_pass),
    .dmrs_present      (dmrs_present)
  );

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  logic [28:0] want_value [QUEUE];
  int          want_cycle [QUEUE];
  int          want_head  = 0;
  int          want_tail  = 0;
  int          cycle      = 0;
  int          passed     = 0;
  int          failed     = 0;
  int          worst_latency = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && dmrs_result_valid) begin
      if (want_head == want_tail) begin
        $display("ERROR cycle %0d: result with no occasion ended", cycle);
        failed++;
      end else begin
        if ({dmrs_present, dmrs_pass} !== want_value[want_head % QUEUE]) begin
          $display("ERROR occasion %0d: pass %06x present %02x, expected pass %06x present %02x", want_head,
                   dmrs_pass, dmrs_present, want_value[want_head % QUEUE][23:0],
                   want_value[want_head % QUEUE][28:24]);
          failed++;
        end else if (cycle - want_cycle[want_head % QUEUE] > RESULT_LIMIT) begin
          $display("ERROR occasion %0d: result %0d cycles after occ_end", want_head,
                   cycle - want_cycle[want_head % QUEUE]);
          failed++;
        end else begin
          passed++;
        end
        if (cycle - want_cycle[want_head % QUEUE] > worst_latency) begin
          worst_latency = cycle - want_cycle[want_head % QUEUE];
        end
        want_head++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Script
  // ---------------------------------------------------------------------------
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic idle(input int count);
    repeat (count) tick();
  endtask

  task automatic drain(output bit timed_out);
    int waited;
    waited    = 0;
    timed_out = 1'b0;
    while (want_head != want_tail && waited < WAIT_LIMIT) begin
      tick();
      waited++;
    end
    if (want_head != want_tail) begin
      $display("ERROR %0d results missing after %0d cycles", want_tail - want_head, WAIT_LIMIT);
      timed_out = 1'b1;
    end
  endtask

  initial begin
    logic [127:0] command;
    int           index;
    int           hold;
    int           worst_hold;
    int           beats;
    bit           timed_out;
    bit           finished;

    dmrs_valid       = 1'b0;
    dmrs_data        = '0;
    dmrs_symbol      = '0;
    dmrs_first       = 1'b0;
    occ_slot_num     = '0;
    occ_end          = 1'b0;
    occ_abort        = 1'b0;
    n_id             = '0;
    coreset_symbols  = 2'd1;
    num_cce          = 5'd1;
    rb_start         = '0;
    energy_threshold = '0;
    cce_subband      = '0;
    worst_hold       = 0;
    beats            = 0;
    finished         = 1'b0;
    idle(4);
    rst = 1'b0;
    idle(2);

    for (index = 0; index < MAX_LINES && !finished; index++) begin
      command = script[index];
      if ($isunknown(command)) begin
        $display("ERROR search.hex: line %0d is unknown or the end line is missing", index);
        failed++;
        break;
      end
      idle(int'(command[87:80]));

      case (command[127:120])
        8'h01: begin
          drain(timed_out);
          if (timed_out) begin
            failed++;
            break;
          end
          n_id             = command[15:0];
          coreset_symbols  = command[17:16];
          num_cce          = command[22:18];
          rb_start         = command[31:23];
          energy_threshold = command[63:32];
          occ_slot_num     = command[68:64];
        end

        8'h02: begin
          cce_subband = command[71:0];
        end

        8'h03: begin
          dmrs_valid  = 1'b1;
          dmrs_data   = command[63:0];
          dmrs_symbol = command[67:64];
          dmrs_first  = command[68];
          hold        = 0;
          forever begin
            @(negedge clk);
            if (dmrs_ready) begin
              break;
            end
            hold++;
            if (hold > HOLD_LIMIT) begin
              break;
            end
          end
          if (hold > worst_hold) begin
            worst_hold = hold;
          end
          if (hold > HOLD_LIMIT) begin
            $display("ERROR beat %0d held over %0d cycles", beats, HOLD_LIMIT);
            failed++;
            break;
          end
          tick();
          dmrs_valid  = 1'b0;
          dmrs_data   = 'x;
          dmrs_symbol = 'x;
          dmrs_first  = 1'bx;
          beats++;
        end

        8'h04: begin
          want_value[want_tail % QUEUE] = command[28:0];
          want_cycle[want_tail % QUEUE] = cycle;
          want_tail++;
          occ_end = 1'b1;
          tick();
          occ_end = 1'b0;
        end

        8'h05: begin
          occ_abort = 1'b1;
          tick();
          occ_abort = 1'b0;
        end

        // a beat that is still offered when its occasion is aborted, as the
        // ingress outlet holds it
        8'h06: begin
          dmrs_valid  = 1'b1;
          dmrs_data   = command[63:0];
          dmrs_symbol = command[67:64];
          dmrs_first  = command[68];
          idle(int'(command[95:88]));
          occ_abort = 1'b1;
          tick();
          occ_abort = 1'b0;
          hold      = 0;
          while (!dmrs_ready && hold <= HOLD_LIMIT) begin
            tick();
            hold++;
          end
          if (hold > HOLD_LIMIT) begin
            $display("ERROR beat %0d of an aborted occasion never taken", beats);
            failed++;
            break;
          end
          tick();
          dmrs_valid  = 1'b0;
          dmrs_data   = 'x;
          dmrs_symbol = 'x;
          dmrs_first  = 1'bx;
          beats++;
        end

        8'hFF: begin
          drain(timed_out);
          if (timed_out) begin
            failed++;
          end
          idle(100);
          finished = 1'b1;
        end

        default: begin
          $display("ERROR search.hex: line %0d has op %02x", index, command[127:120]);
          failed++;
          finished = 1'b1;
        end
      endcase
    end

    if (!finished) begin
      $display("ERROR search.hex: the script did not reach its end line");
      failed++;
    end
    $display("DMRS beats %0d, longest hold %0d cycles, longest occ_end to result %0d cycles",
             beats, worst_hold, worst_latency);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
