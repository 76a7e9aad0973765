// ===========================================================================
// cot_map_sequencer.sv : map port operations, COT counts and records
// ===========================================================================

module cot_map_sequencer (
  input                clk,
  input                rst,

  input        [4:0]   slot_count,
  input        [3:0]   sym_index,
  input                slot_stb,
  input                sym_stb,
  input        [9:0]   slot_num_hist,

  input        [2:0]   num_subbands,
  input        [2:0]   sfi_width,
  input                rb_present,
  input        [2:0]   cot_width,
  input        [175:0] cot_duration,

  input                report_request,
  input                report_guard,
  input                report_entry,
  input        [2:0]   report_subbands,
  input        [3:0]   report_sequence,
  input        [34:0]  report_summary,
  output logic         report_take,

  input                update_request,
  input                update_entry,
  input        [4:0]   update_ring,
  input        [7:0]   update_age,
  input        [2:0]   update_subbands,
  input        [4:0]   update_present,
  input                update_applied,
  output logic         update_take,
  output logic         update_active,

  input        [6:0]   sfi_value,
  input        [4:0]   rb_bits,
  input        [3:0]   cot_index,
  input                dci_busy,

  input                drs_req_valid,
  input        [3:0]   drs_req_data,
  output logic         drs_req_ready,

  output logic         map_ce,
  output logic         map_we,
  output logic [7:0]   map_addr,
  output logic [31:0]  map_wdata,
  input        [31:0]  map_rdata,

  output logic         sfc_rd_en,
  output logic [6:0]   sfc_rd_addr,
  input        [63:0]  sfc_rdata,

  output logic         rep_start,
  output logic [3:0]   rep_count,
  output logic         rec_valid,
  output logic [63:0]  rec_data,
  output logic         rec_last,

  output logic         clear_done,
  output logic         busy
);

  typedef enum logic [3:0] {
    IDLE,
    CLEAR,
    REPORT,
    SLOT_READ,
    SLOT_CLEAR,
    UPDATE_SFC,
    UPDATE_SPAN,
    UPDATE_SCAN,
    RMW_READ,
    RMW_WRITE
  } state_t;

  localparam logic [1:0] KIND_OCCASION = 2'd1;
  localparam logic [1:0] KIND_SLOT     = 2'd2;
  localparam logic [1:0] KIND_SUMMARY  = 2'd3;

  localparam logic [2:0] LAST_SUBBAND  = 3'd4;
  localparam int         DRS_BIT       = 29;

  state_t      state;
  logic [2:0]  index;
  logic [7:0]  clear_addr;

  // =========================================================================
  // Operation choice
  // =========================================================================
  logic        end_pending;
  logic        end_reported;
  logic [4:0]  end_ring;
  logic [4:0]  end_slot_num;
  logic        current_reported;

  logic        slot_take;
  logic        drs_take;
  logic        drs_mark;
  logic        update_mark;
  logic        write_mark;
  logic [4:0]  write_slot;
  logic        mark_current;
  logic        mark_ended;

  always_comb begin
    report_take = 1'b0;
    slot_take   = 1'b0;
    update_take = 1'b0;
    drs_take    = 1'b0;

    if (state == IDLE) begin
      if (report_request) begin
        report_take = 1'b1;
      end else if (!report_guard && !update_active) begin
        if (drs_req_valid) begin
          drs_take = 1'b1;
        end else if (end_pending) begin
          slot_take = 1'b1;
        end else if (update_request && !dci_busy) begin
          update_take = 1'b1;
        end
      end
    end
  end

  wire update_resume = state == IDLE && !report_request && !report_guard && update_active;

  // =========================================================================
  // Update sequence
  // =========================================================================
  logic        update_entry_q;
  logic [4:0]  update_slot_q;
  logic [2:0]  update_subbands_q;
  logic [7:0]  update_lag;
  logic [3:0]  update_sym;
  logic [4:0]  update_burst;
  logic        update_dci;
  logic        update_sfc;
  logic [2:0]  span_last;
  logic [3:0]  slot_step;
  logic [2:0]  subband_step;
  logic [4:0]  previous_present;

  logic [4:0] subband_mask;

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      subband_mask[b] = 3'(b) < update_subbands;
    end
  end

  // The combination ends before its first byte of 255, but slot n is always
  // written.
  logic [2:0] span_found;

  always_comb begin
    span_found = 3'd7;
    for (int j = 7; j >= 1; j--) begin
      if (sfc_rdata[8*j +: 8] == 8'hff) begin
        span_found = 3'(j - 1);
      end
    end
    if (sfc_rdata[7:0] == 8'hff) begin
      span_found = 3'd0;
    end
  end

  // Word of the current scan position
  logic [7:0]  format_index;
  logic        format_known;
  logic [27:0] format_symbols;
  logic        dci_here;
  logic        burst_here;
  logic [31:0] step_mask;
  logic [31:0] step_value;

  assign format_index = update_sfc ? sfc_rdata[8*slot_step[2:0] +: 8] : 8'hff;

  cot_map_slot_format u_slot_format (
    .format_index (format_index),
    .known        (format_known),
    .symbols      (format_symbols)
  );

  // Subbands 5 to 7 read as zero, so a count above five cannot index past the
  // stored flags.
  wire [7:0] burst_flags = {3'd0, update_burst};
  wire [7:0] rb_flags    = {3'd0, rb_bits};

  assign dci_here   = update_dci && {4'd0, slot_step} >= update_lag;
  assign burst_here = slot_step == 4'd0 && burst_flags[subband_step];

  assign step_mask  = {dci_here,
                       burst_here,
                       1'b0,
                       dci_here && rb_present,
                       {28{dci_here && format_known}}};
  assign step_value = {2'b11, 1'b0, rb_flags[subband_step], format_symbols};

  wire scan_done    = slot_step > {1'b0, span_last} || update_subbands_q == 3'd0;
  wire scan_need    = dci_here || burst_here;
  wire last_subband = subband_step + 3'd1 >= update_subbands_q;

  // =========================================================================
  // COT remaining count
  // =========================================================================
  // The slot age and symbol index are both latched at the update take, so a slot
  // strobe cannot fall between them. A symbol strobe in the cycle between the take
  // and the load is taken off the new count.
  logic [10:0] cot_remaining;

  wire        [10:0] cot_length  = cot_duration[11*cot_index +: 11];
  wire        [11:0] lag_symbols = {update_lag, 4'd0} - {3'd0, update_lag, 1'b0};
  wire signed [13:0] cot_left    = $signed({3'd0, cot_length}) - $signed({2'd0, lag_symbols})
                                   - $signed({10'd0, update_sym}) - $signed({13'd0, sym_stb});
  wire               cot_set     = state == UPDATE_SFC && update_dci && cot_width != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      cot_remaining <= 11'd0;
    end else if (cot_set) begin
      cot_remaining <= (cot_left < 0) ? 11'd0 : cot_left[10:0];
    end else if (sym_stb && cot_remaining != 11'd0) begin
      cot_remaining <= cot_remaining - 11'd1;
    end
  end

  // =========================================================================
  // Read-modify-write
  // =========================================================================
  logic [7:0]  rmw_addr;
  logic [31:0] rmw_mask;
  logic [31:0] rmw_value;
  logic        rmw_drs;

  wire drs_effective = drs_req_data[3] && drs_req_data[2:0] < num_subbands;

  assign drs_req_ready = state == RMW_WRITE && rmw_drs;

  // DRS slot
  // drs_req_valid rises one edge after the transfer at the port and slot_count moves
  // one edge after a strobe at the port, so the slot count in the first cycle of the
  // request is that of the transfer (a strobe at the same edge counts first). It is
  // held for the write, which can wait behind a report and a slot end.
  logic       drs_held;
  logic [4:0] drs_ring;

  wire [4:0] drs_slot = drs_held ? drs_ring : slot_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      drs_held <= 1'b0;
      drs_ring <= 5'd0;
    end else if (drs_req_ready) begin
      drs_held <= 1'b0;
    end else if (drs_req_valid && !drs_held) begin
      drs_held <= 1'b1;
      drs_ring <= slot_count;
    end
  end

  // Any write into a slot that an occasion report has read, a DRS flag or a
  // read-modify-write of the map update, gives that slot its slot report after all.
  // Each write is marked where it is chosen; no report read can come between that
  // cycle and the write. With slot_stb high, slot_count has already moved on, and
  // current_reported still belongs to the slot before it.
  assign drs_mark     = drs_take && drs_effective;
  assign update_mark  = state == UPDATE_SCAN && !report_guard && !scan_done && scan_need;
  assign write_mark   = drs_mark || update_mark;
  assign write_slot   = drs_mark ? drs_slot : update_slot_q + {2'd0, slot_step[2:0]};
  assign mark_current = write_mark && write_slot == (slot_stb ? slot_count - 5'd1 : slot_count);
  assign mark_ended   = write_mark && end_pending && write_slot == end_ring;

  // =========================================================================
  // Report latch
  // =========================================================================
  logic [4:0]  rep_ring;
  logic [4:0]  rep_slot_num;
  logic [3:0]  rep_sequence;
  logic [10:0] rep_cot;
  logic [2:0]  rep_subbands;
  logic [34:0] rep_summary;

  // =========================================================================
  // Sequencer
  // =========================================================================
  logic        stage_valid;
  logic [1:0]  stage_kind;
  logic [2:0]  stage_subband;
  logic        stage_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      state             <= CLEAR;
      index             <= 3'd0;
      clear_addr        <= 8'd0;
      clear_done        <= 1'b0;
      end_pending       <= 1'b0;
      end_reported      <= 1'b0;
      end_ring          <= 5'd0;
      end_slot_num      <= 5'd0;
      current_reported  <= 1'b0;
      update_active     <= 1'b0;
      update_entry_q    <= 1'b0;
      update_slot_q     <= 5'd0;
      update_subbands_q <= 3'd0;
      update_lag        <= 8'd0;
      update_sym        <= 4'd0;
      update_burst      <= 5'd0;
      update_dci        <= 1'b0;
      update_sfc        <= 1'b0;
      span_last         <= 3'd0;
      slot_step         <= 4'd0;
      subband_step      <= 3'd0;
      previous_present  <= 5'd0;
      rmw_addr          <= 8'd0;
      rmw_mask          <= 32'd0;
      rmw_value         <= 32'd0;
      rmw_drs           <= 1'b0;
      rep_ring          <= 5'd0;
      rep_slot_num      <= 5'd0;
      rep_sequence      <= 4'd0;
      rep_cot           <= 11'd0;
      rep_subbands      <= 3'd0;
      rep_summary       <= 35'd0;
      stage_valid       <= 1'b0;
      stage_kind        <= 2'd0;
      stage_subband     <= 3'd0;
      stage_last        <= 1'b0;
    end else begin
      stage_valid <= 1'b0;
      stage_last  <= 1'b0;

      // Slot ends
      if (slot_stb) begin
        end_pending  <= 1'b1;
        end_reported <= current_reported && !mark_current;
        end_ring     <= slot_count - 5'd1;
        end_slot_num <= slot_num_hist[9:5];
      end else if (slot_take) begin
        end_pending <= 1'b0;
      end else if (mark_ended) begin
        end_reported <= 1'b0;
      end

      if (report_take) begin
        current_reported <= 1'b1;
      end else if (slot_stb || mark_current) begin
        current_reported <= 1'b0;
      end

      if (report_take && update_active && report_entry == update_entry_q) begin
        update_active <= 1'b0;
      end

      case (state)
        CLEAR : begin
          clear_addr <= clear_addr + 8'd1;
          if (clear_addr == 8'hff) begin
            clear_done <= 1'b1;
            state      <= IDLE;
          end
        end

        IDLE : begin
          index <= 3'd0;

          if (report_take) begin
            rep_ring     <= slot_count;
            rep_slot_num <= slot_num_hist[4:0];
            rep_sequence <= report_sequence;
            rep_cot      <= cot_remaining;
            rep_subbands <= report_subbands;
            rep_summary  <= report_summary;
            state        <= REPORT;
          end else if (update_resume) begin
            state <= UPDATE_SCAN;
          end else if (slot_take) begin
            rep_ring     <= end_ring;
            rep_slot_num <= end_slot_num;
            rep_sequence <= 4'd0;
            rep_cot      <= cot_remaining;
            rep_subbands <= num_subbands;
            state        <= (end_reported || num_subbands == 3'd0) ? SLOT_CLEAR : SLOT_READ;
          end else if (update_take) begin
            update_active     <= 1'b1;
            update_entry_q    <= update_entry;
            update_slot_q     <= update_ring;
            update_subbands_q <= update_subbands;
            update_lag        <= update_age;
            update_sym        <= sym_index;
            update_burst      <= update_present & ~previous_present & subband_mask & {5{update_age == 8'd0}};
            update_dci        <= update_applied;
            update_sfc        <= update_applied && sfi_width != 3'd0;
            previous_present  <= update_present;
            state             <= UPDATE_SFC;
          end else if (drs_take) begin
            rmw_addr  <= {drs_slot, drs_req_data[2:0]};
            rmw_mask  <= 32'(drs_effective) << DRS_BIT;
            rmw_value <= 32'd1 << DRS_BIT;
            rmw_drs   <= 1'b1;
            state     <= RMW_READ;
          end
        end

        REPORT : begin
          index       <= index + 3'd1;
          stage_valid <= 1'b1;
          if (index < rep_subbands) begin
            stage_kind    <= KIND_OCCASION;
            stage_subband <= index;
          end else begin
            stage_kind <= KIND_SUMMARY;
            stage_last <= 1'b1;
            state      <= IDLE;
          end
        end

        SLOT_READ : begin
          index         <= index + 3'd1;
          stage_valid   <= 1'b1;
          stage_kind    <= KIND_SLOT;
          stage_subband <= index;
          if (index + 3'd1 == rep_subbands) begin
            stage_last <= 1'b1;
            index      <= 3'd0;
            state      <= SLOT_CLEAR;
          end
        end

        SLOT_CLEAR : begin
          index <= index + 3'd1;
          if (index == LAST_SUBBAND) begin
            state <= IDLE;
          end
        end

        UPDATE_SFC : begin
          state <= UPDATE_SPAN;
        end

        UPDATE_SPAN : begin
          span_last    <= update_sfc ? span_found : 3'd0;
          slot_step    <= 4'd0;
          subband_step <= 3'd0;
          state        <= UPDATE_SCAN;
        end

        UPDATE_SCAN : begin
          if (report_guard) begin
            state <= IDLE;
          end else if (scan_done) begin
            update_active <= 1'b0;
            state         <= IDLE;
          end else begin
            if (scan_need) begin
              rmw_addr  <= {update_slot_q + {2'd0, slot_step[2:0]}, subband_step};
              rmw_mask  <= step_mask;
              rmw_value <= step_value;
              rmw_drs   <= 1'b0;
              state     <= RMW_READ;
            end

            if (last_subband) begin
              subband_step <= 3'd0;
              slot_step    <= slot_step + 4'd1;
            end else begin
              subband_step <= subband_step + 3'd1;
            end
          end
        end

        RMW_READ : begin
          state <= RMW_WRITE;
        end

        RMW_WRITE : begin
          state <= rmw_drs ? IDLE : UPDATE_SCAN;
        end

        default : begin
          state <= IDLE;
        end
      endcase
    end
  end

  // =========================================================================
  // Map port
  // =========================================================================
  always_comb begin
    map_ce    = 1'b0;
    map_we    = 1'b0;
    map_addr  = rmw_addr;
    map_wdata = 32'd0;

    case (state)
      CLEAR : begin
        map_ce   = 1'b1;
        map_we   = 1'b1;
        map_addr = clear_addr;
      end

      REPORT : begin
        map_ce   = index < rep_subbands;
        map_addr = {rep_ring, index};
      end

      SLOT_READ : begin
        map_ce   = 1'b1;
        map_addr = {rep_ring, index};
      end

      SLOT_CLEAR : begin
        map_ce   = 1'b1;
        map_we   = 1'b1;
        map_addr = {rep_ring, index};
      end

      RMW_READ : begin
        map_ce = 1'b1;
      end

      RMW_WRITE : begin
        map_ce    = 1'b1;
        map_we    = 1'b1;
        map_wdata = (map_rdata & ~rmw_mask) | (rmw_value & rmw_mask);
      end

      default : begin
      end
    endcase
  end

  assign sfc_rd_en   = state == UPDATE_SFC && update_sfc;
  assign sfc_rd_addr = sfi_value;

  // =========================================================================
  // Records
  // =========================================================================
  logic [1:0]  record_kind;
  logic [3:0]  record_sequence;
  logic [50:0] record_body;

  wire report_first = (state == REPORT || state == SLOT_READ) && index == 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      rep_start       <= 1'b0;
      rep_count       <= 4'd0;
      rec_valid       <= 1'b0;
      rec_last        <= 1'b0;
      record_kind     <= 2'd0;
      record_sequence <= 4'd0;
      record_body     <= 51'd0;
    end else begin
      rep_start <= report_first;
      if (report_first) begin
        rep_count <= {1'b0, rep_subbands} + 4'(state == REPORT);
      end

      rec_valid <= stage_valid;
      rec_last  <= stage_last;
      if (stage_valid) begin
        record_kind     <= stage_kind;
        record_sequence <= rep_sequence;
        record_body     <= (stage_kind == KIND_SUMMARY) ? {16'd0, rep_summary}
                                                        : {rep_slot_num, stage_subband, rep_cot, map_rdata};
      end
    end
  end

  assign rec_data = {2'd0, record_kind, 4'd0, record_sequence, 1'b0, record_body};

  assign busy = state != IDLE || update_active || end_pending || stage_valid || rec_valid || rep_start;

endmodule
