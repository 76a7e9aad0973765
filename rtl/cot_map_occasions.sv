// ===========================================================================
// cot_map_occasions.sv : occasion table and report timers
// ===========================================================================

module cot_map_occasions (
  input                clk,
  input                rst,

  input                occ_end,
  input                occ_buf,
  input        [7:0]   occ_slot_count,
  input                occ_abort,
  input        [2:0]   num_subbands,

  input        [7:0]   slot_count,
  input                slot_stb,

  input                dmrs_result_valid,
  input        [23:0]  dmrs_pass,
  input        [4:0]   dmrs_present,

  output logic         occ_start,
  output logic [23:0]  occ_pass,
  output logic [15:0]  occ_base,
  output logic         occ_start_buf,
  input                cand_valid,
  input        [1:0]   cand_status,
  input        [11:0]  cand_cycles,
  input                occ_done,

  output logic         buf_release,
  output logic         buf_release_id,
  output logic         occ_pending,
  output logic         any_valid,

  output logic         report_request,
  output logic         report_guard,
  output logic         report_entry,
  output logic [2:0]   report_subbands,
  output logic [3:0]   report_sequence,
  output logic [34:0]  report_summary,
  input                report_take,

  output logic         update_request,
  output logic         update_entry,
  output logic [4:0]   update_ring,
  output logic [7:0]   update_age,
  output logic [2:0]   update_subbands,
  output logic [4:0]   update_present,
  output logic         update_applied,
  input                update_take,
  input                update_active
);

  // =========================================================================
  // Timing
  // =========================================================================
  // Timers count edges from the tlast handshake at the west port. The edge
  // that samples occ_end is the second after the handshake.
  localparam logic [15:0] OCC_END_EDGE = 16'd2;
  localparam logic [15:0] UPDATE_EDGE  = 16'd46000;
  localparam logic [15:0] NO_BUDGET    = UPDATE_EDGE - 16'd2400;
  localparam logic [15:0] REPORT_TIME  = 16'd48000;
  localparam logic [15:0] REPORT_DEPTH = 16'd5;
  localparam logic [15:0] REPORT_DUE   = REPORT_TIME - REPORT_DEPTH - 16'd1;
  // The guard holds other operations off the map port for 61 cycles before the report
  // read. A slot strobe reaches the sequencer three edges after the port, so at the
  // pins a strobe 65 or more cycles before the read is not held.
  localparam logic [15:0] GUARD_DUE    = REPORT_DUE - 16'd61;

  // At an age of 255 slots every outcome of an update is that of a long ended slot,
  // so the age saturates there.
  localparam logic [7:0] AGE_LIMIT = 8'd255;

  localparam logic [1:0] FAILED    = 2'd0;
  localparam logic [1:0] PASSED    = 2'd1;
  localparam logic [1:0] PRUNED    = 2'd2;
  localparam logic [1:0] ABANDONED = 2'd3;

  // =========================================================================
  // Entries, one per soft-bit buffer
  // =========================================================================
  logic [1:0]  valid;
  logic [15:0] timer           [2];
  logic [4:0]  ring            [2];
  logic [7:0]  age             [2];
  logic [2:0]  subbands        [2];
  logic [3:0]  sequence_number [2];
  logic [15:0] base            [2];
  logic [1:0]  dmrs_done;
  logic [23:0] pass            [2];
  logic [4:0]  present         [2];
  logic [1:0]  started;
  logic [1:0]  decoded;
  logic [1:0]  updated;
  logic [4:0]  count_decoded   [2];
  logic [4:0]  count_passed    [2];
  logic [4:0]  count_pruned    [2];
  logic [4:0]  count_abandoned [2];
  logic [11:0] cycles_max      [2];

  logic        older;
  logic [15:0] report_wait;
  logic [3:0]  occasion_count;
  logic        decoding;
  logic        decode_entry;
  logic        aborted;

  // =========================================================================
  // Selection
  // =========================================================================
  logic [1:0] report_ready;
  logic [1:0] guard_ready;
  logic [1:0] update_ready;
  logic [1:0] start_ready;
  logic [1:0] dmrs_waiting;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      report_ready[e] = valid[e] && timer[e] >= REPORT_DUE;
      guard_ready[e]  = valid[e] && timer[e] >= GUARD_DUE;
      update_ready[e] = valid[e] && !updated[e] && decoded[e] && timer[e] >= UPDATE_EDGE;
      start_ready[e]  = valid[e] && !started[e] && dmrs_done[e] && (timer[e] >= base[e] || base[e] > NO_BUDGET);
      dmrs_waiting[e] = valid[e] && !dmrs_done[e];
    end
  end

  // Decoding follows occasion order, so the younger entry may start only once
  // the older one has. An entry whose base leaves no budget for one candidate
  // prunes or abandons every candidate, so its walk starts as soon as the
  // decoder is free, in time for its map update at cycle 46,000.
  wire start_entry  = started[older] ? !older : older;
  wire start_now    = !decoding && start_ready[start_entry];
  wire dmrs_entry   = dmrs_waiting[older] ? older : !older;
  wire dmrs_taken   = dmrs_result_valid && dmrs_waiting[dmrs_entry];

  assign report_entry   = report_ready[older] ? older : !older;
  assign report_request = |report_ready;
  assign report_guard   = |guard_ready;

  assign update_entry   = update_ready[older] ? older : !older;
  assign update_request = |update_ready;

  // =========================================================================
  // Views of the selected entries
  // =========================================================================
  assign report_subbands = subbands[report_entry];
  assign report_sequence = sequence_number[report_entry];

  assign report_summary = {cycles_max[report_entry],
                           aborted,
                           count_abandoned[report_entry] != 5'd0,
                           count_passed[report_entry] != 5'd0,
                           count_abandoned[report_entry],
                           count_pruned[report_entry],
                           count_passed[report_entry],
                           count_decoded[report_entry]};

  assign update_ring     = ring[update_entry];
  assign update_subbands = subbands[update_entry];
  assign update_present  = present[update_entry];
  assign update_applied  = count_passed[update_entry] != 5'd0;

  // An age counts on slot_stb, one edge after slot_count moves, so the strobe of
  // the current cycle is added to match the slot count that the update latches.
  wire [7:0] entry_age = age[update_entry];

  assign update_age = (slot_stb && entry_age != AGE_LIMIT) ? entry_age + 8'd1 : entry_age;

  assign occ_pass      = pass[decode_entry];
  assign occ_base      = base[decode_entry];
  assign occ_start_buf = decode_entry;

  assign any_valid   = |valid;
  assign occ_pending = |(valid & ~updated) || update_active || occ_end;

  // =========================================================================
  // Entry state
  // =========================================================================
  wire [15:0] next_base = (report_wait == 16'd0) ? 16'd0 : report_wait - 16'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < 2; e++) begin
        timer[e]           <= 16'd0;
        ring[e]            <= 5'd0;
        age[e]             <= 8'd0;
        subbands[e]        <= 3'd0;
        sequence_number[e] <= 4'd0;
        base[e]            <= 16'd0;
        pass[e]            <= 24'd0;
        present[e]         <= 5'd0;
        count_decoded[e]   <= 5'd0;
        count_passed[e]    <= 5'd0;
        count_pruned[e]    <= 5'd0;
        count_abandoned[e] <= 5'd0;
        cycles_max[e]      <= 12'd0;
      end
      valid     <= 2'b00;
      dmrs_done <= 2'b00;
      started   <= 2'b00;
      decoded   <= 2'b00;
      updated   <= 2'b00;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (occ_end && occ_buf == 1'(e)) begin
          valid[e]           <= 1'b1;
          timer[e]           <= OCC_END_EDGE;
          ring[e]            <= occ_slot_count[4:0];
          age[e]             <= slot_count - occ_slot_count;
          subbands[e]        <= num_subbands;
          sequence_number[e] <= occasion_count;
          base[e]            <= next_base;
          dmrs_done[e]       <= 1'b0;
          pass[e]            <= 24'd0;
          present[e]         <= 5'd0;
          started[e]         <= 1'b0;
          decoded[e]         <= 1'b0;
          updated[e]         <= 1'b0;
          count_decoded[e]   <= 5'd0;
          count_passed[e]    <= 5'd0;
          count_pruned[e]    <= 5'd0;
          count_abandoned[e] <= 5'd0;
          cycles_max[e]      <= 12'd0;
        end else begin
          if (valid[e]) begin
            timer[e] <= timer[e] + 16'd1;
          end

          if (valid[e] && slot_stb && age[e] != AGE_LIMIT) begin
            age[e] <= age[e] + 8'd1;
          end

          if (report_take && report_entry == 1'(e)) begin
            valid[e] <= 1'b0;
          end

          if (dmrs_taken && dmrs_entry == 1'(e)) begin
            dmrs_done[e] <= 1'b1;
            pass[e]      <= dmrs_pass;
            present[e]   <= dmrs_present;
          end

          if (start_now && start_entry == 1'(e)) begin
            started[e] <= 1'b1;
          end

          if (update_take && update_entry == 1'(e)) begin
            updated[e] <= 1'b1;
          end

          if (decoding && decode_entry == 1'(e)) begin
            if (occ_done) begin
              decoded[e] <= 1'b1;
            end

            if (cand_valid) begin
              case (cand_status)
                FAILED    : count_decoded[e]   <= count_decoded[e] + 5'd1;
                PASSED    : count_decoded[e]   <= count_decoded[e] + 5'd1;
                PRUNED    : count_pruned[e]    <= count_pruned[e] + 5'd1;
                ABANDONED : count_abandoned[e] <= count_abandoned[e] + 5'd1;
              endcase

              if (cand_status == PASSED) begin
                count_passed[e] <= count_passed[e] + 5'd1;
              end

              if ((cand_status == FAILED || cand_status == PASSED) && cand_cycles > cycles_max[e]) begin
                cycles_max[e] <= cand_cycles;
              end
            end
          end
        end
      end
    end
  end

  // =========================================================================
  // Order, decoder hand-off and release
  // =========================================================================
  logic [1:0] valid_next;

  always_comb begin
    valid_next = valid;
    if (report_take) begin
      valid_next[report_entry] = 1'b0;
    end
    if (occ_end) begin
      valid_next[occ_buf] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      older          <= 1'b0;
      report_wait    <= 16'd0;
      occasion_count <= 4'd0;
      decoding       <= 1'b0;
      decode_entry   <= 1'b0;
      occ_start      <= 1'b0;
      aborted        <= 1'b0;
      buf_release    <= 1'b0;
      buf_release_id <= 1'b0;
    end else begin
      if (&valid_next) begin
        if (occ_end) begin
          older <= !occ_buf;
        end
      end else begin
        older <= valid_next[1];
      end

      if (occ_end) begin
        report_wait    <= REPORT_TIME;
        occasion_count <= occasion_count + 4'd1;
      end else if (report_wait != 16'd0) begin
        report_wait <= report_wait - 16'd1;
      end

      occ_start <= start_now;
      if (start_now) begin
        decoding     <= 1'b1;
        decode_entry <= start_entry;
      end else if (occ_done) begin
        decoding <= 1'b0;
      end

      if (occ_abort) begin
        aborted <= 1'b1;
      end else if (report_take) begin
        aborted <= 1'b0;
      end

      buf_release    <= report_take;
      buf_release_id <= report_entry;
    end
  end

endmodule
