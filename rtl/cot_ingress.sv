// ===========================================================================
// cot_ingress.sv : west slice, beat classification and DRS capture
// ===========================================================================

module cot_ingress
  import cot_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,

  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  input  logic [31:0] drs_tdata,
  input  logic        drs_tvalid,
  output logic        drs_tready,

  input  logic        tim_sym_stb,
  input  logic        tim_slot_stb,
  input  logic [4:0]  tim_slot_num,
  output logic        tim_sym_q,
  output logic        tim_slot_q,
  output logic [4:0]  tim_num_q,

  output logic        cfg_wr_valid,
  output logic        cfg_wr_first,
  output logic [63:0] cfg_wr_data,

  output logic        dmrs_valid,
  input  logic        dmrs_ready,
  output logic [63:0] dmrs_data,
  output logic [3:0]  dmrs_symbol,
  output logic        dmrs_first,
  output logic [4:0]  occ_slot_num,

  output logic        sb_wr_en,
  output logic        sb_wr_buf,
  output logic [7:0]  sb_wr_addr,
  output logic [59:0] sb_wr_data,

  output logic        occ_end,
  output logic        occ_buf,
  output logic [7:0]  occ_slot_count,
  output logic        occ_abort,
  input  logic        buf_release,
  input  logic        buf_release_id,

  output logic        drs_req_valid,
  output logic [3:0]  drs_req_data,
  input  logic        drs_req_ready,

  input  logic        occ_pending,
  input  logic        clear_done,
  input  logic [7:0]  slot_count,
  input  logic [19:0] slot_num_hist
);

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  user;
    logic        last;
  } beat_t;

  // ---------------------------------------------------------------------------
  // Port capture
  // ---------------------------------------------------------------------------
  // These flops have no reset, because a reset gate would be logic between the port and
  // the flop. A west beat or DRS report counts only where west_ready_q or drs_ready_q,
  // which are reset, shows a handshake, and the strobes copy their pins within a cycle,
  // long before the timebase leaves reset.
  logic [63:0] west_data_q;
  logic [7:0]  west_user_q;
  logic        west_last_q;
  logic        west_valid_q;
  logic [3:0]  drs_data_q;
  logic        drs_valid_q;

  always_ff @(posedge clk) begin
    west_data_q  <= s_axis_tdata;
    west_user_q  <= s_axis_tuser;
    west_last_q  <= s_axis_tlast;
    west_valid_q <= s_axis_tvalid;
    drs_data_q   <= drs_tdata[3:0];
    drs_valid_q  <= drs_tvalid;
    tim_sym_q    <= tim_sym_stb;
    tim_slot_q   <= tim_slot_stb;
    tim_num_q    <= tim_slot_num;
  end

  // ---------------------------------------------------------------------------
  // West skid slice
  // ---------------------------------------------------------------------------
  logic       west_ready;
  logic       west_ready_q;
  logic       west_beat;
  beat_t      captured;
  beat_t      hold [2];
  logic [1:0] hold_count;
  logic [1:0] hold_count_next;
  beat_t      head;
  logic       head_valid;
  logic       head_take;

  assign west_beat       = west_valid_q & west_ready_q;
  assign captured        = '{data: west_data_q, user: west_user_q, last: west_last_q};
  assign head            = (hold_count != 2'd0) ? hold[0] : captured;
  assign head_valid      = (hold_count != 2'd0) | west_beat;
  assign hold_count_next = hold_count + {1'b0, west_beat} - {1'b0, head_take};

  // Occasion spacing
  // The stream is held until edge 63 after an occasion's tlast handshake. The beat at edge
  // 1 still transfers, and an occasion has at least two beats, so the next tlast comes at
  // edge 64 at the earliest, in time for its candidate walk before its report.
  localparam logic [5:0] SPACING_HOLD = 6'd62;

  logic       occasion_tlast;
  logic [5:0] spacing_count;
  logic [5:0] spacing_next;

  assign occasion_tlast = west_beat & west_last_q & ~west_user_q[7];
  assign spacing_next   = occasion_tlast ? SPACING_HOLD : spacing_count - {5'd0, spacing_count != 6'd0};

  // tready is registered, so a beat can still transfer at the edge that lowers it. It
  // stays high only while the entries have room for that beat and the next, even if
  // none is taken in between.
  //
  // A beat that transfers at the edge after next must also be taken at once, so that an
  // occasion's tlast handshake stays cycle 0. tready therefore drops while the outlet is
  // held for seeding, while both buffers are owned between occasions, and for the two
  // edges that follow a DMRS beat that may start a symbol. That beat is seen on the port
  // pins, because it transfers at the next edge, before any flop holds it, and the edge
  // after it is held once the beat is captured.
  logic outlet_held;
  logic buffers_owned;
  logic port_dmrs;
  logic port_new_symbol;
  logic captured_dmrs;
  logic seed_ahead;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count    <= 2'd0;
      spacing_count <= 6'd0;
      west_ready    <= 1'b0;
      west_ready_q  <= 1'b0;
    end else begin
      hold_count    <= hold_count_next;
      spacing_count <= spacing_next;
      west_ready    <= clear_done & (spacing_next == 6'd0)
                       & ((hold_count_next == 2'd0) | ((hold_count_next == 2'd1) & ~s_axis_tready))
                       & ~outlet_held & ~buffers_owned & ~seed_ahead;
      west_ready_q  <= s_axis_tready;
    end
  end

  // Both ready outputs are gated with port_rst, which its synchronizer sets as soon as
  // rst_core_n falls, so that no transfer is offered at an edge that the reset takes.
  // This leaves a path from rst_core_n through the set pin to each of them.
  assign s_axis_tready = west_ready & ~port_rst;

  // entries move up after a take
  always_ff @(posedge clk) begin
    if (rst) begin
      hold[0] <= '0;
      hold[1] <= '0;
    end else begin
      if (head_take && hold_count == 2'd2) begin
        hold[0] <= hold[1];
      end
      if (west_beat && !(head_take && hold_count == 2'd0)) begin
        if (hold_count_next == 2'd1) begin
          hold[0] <= captured;
        end else begin
          hold[1] <= captured;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat classification
  // ---------------------------------------------------------------------------
  logic       head_soft;
  logic       head_dmrs;
  logic       head_config;
  logic       head_reserved;
  logic       occ_open;
  logic       occ_dmrs_seen;
  logic [1:0] buf_busy;
  logic [1:0] buf_freed;
  logic [1:0] buf_free;
  logic       alloc_buf;
  logic       buf_ready;
  logic       handoff;
  logic       outlet_free;
  logic       take_occasion;
  logic       take_config;
  logic       abort_now;
  logic       occ_start;
  logic       occ_finish;
  logic       soft_take;
  logic       dmrs_take;
  logic [7:0] beat_index;
  logic       beat_in_range;

  // beat kinds
  assign head_soft     = head.user[7:6] == KIND_SOFT_BITS;
  assign head_dmrs     = head.user[7:6] == KIND_DMRS;
  assign head_config   = head.user[7:6] == KIND_CONFIG;
  assign head_reserved = head.user[7:6] == KIND_RESERVED;

  // A buffer released in this cycle can be taken in this cycle.
  assign buf_freed = buf_release ? (buf_release_id ? 2'b10 : 2'b01) : 2'b00;
  assign buf_free  = ~buf_busy | buf_freed;
  assign alloc_buf = ~buf_free[0];
  assign buf_ready = occ_open | (|buf_free);

  // Every taken beat passes through the outlet register, which a DMRS beat holds until
  // DMRS search takes it, so no later beat overtakes a DMRS beat.
  assign outlet_free = ~dmrs_valid | dmrs_ready;

  // acceptance
  assign take_occasion = (head_soft | head_dmrs) & buf_ready;
  assign take_config   = head_config & ~occ_open & ~occ_pending & ~handoff;
  assign head_take     = head_valid & outlet_free & (take_occasion | take_config | head_reserved);
  assign abort_now     = head_valid & head_config & occ_open;

  // occasion events
  assign soft_take     = head_take & head_soft;
  assign dmrs_take     = head_take & head_dmrs;
  assign occ_start     = (soft_take | dmrs_take) & ~occ_open;
  assign occ_finish    = (soft_take | dmrs_take) & head.last;
  assign beat_in_range = beat_index != 8'(SOFT_BIT_BEATS);

  // stalls ahead of the next transfer
  // The symbol on the pins is compared with that of the last DMRS beat taken, which
  // within an occasion belongs to an earlier symbol or to the same one.
  assign outlet_held     = dmrs_valid & ~dmrs_ready;
  assign buffers_owned   = ~occ_open & buf_busy[0] & buf_busy[1];
  assign port_dmrs       = s_axis_tvalid & s_axis_tready & (s_axis_tuser[7:6] == KIND_DMRS);
  assign port_new_symbol = ~occ_dmrs_seen | (s_axis_tuser[5:2] != dmrs_symbol);
  assign captured_dmrs   = west_beat & ~s_axis_tready & (west_user_q[7:6] == KIND_DMRS);
  assign seed_ahead      = (port_dmrs & port_new_symbol) | captured_dmrs;

  // ---------------------------------------------------------------------------
  // Slot of the occasion
  // ---------------------------------------------------------------------------
  // Age 0 is the current slot. A tag that matches none of the last four slots, as after
  // reset, takes the current slot.
  logic [1:0] tag_age;
  logic [1:0] slot_age;

  always_comb begin
    tag_age = 2'd0;
    for (int age = 3; age >= 0; age--) begin
      if (slot_num_hist[5*age +: 2] == head.user[1:0]) begin
        tag_age = 2'(age);
      end
    end
  end

  assign slot_age = head_dmrs ? tag_age : 2'd0;

  // The occasion's age in slots counts the strobes that move slot_count, at the same
  // edges, and saturates at 255, where the map engine treats the slot alike. The slot
  // count given with occ_end is taken back from it, so it is that of the occasion's
  // slot until the age saturates.
  localparam logic [7:0] AGE_LIMIT = 8'd255;

  logic [7:0] occ_age;

  assign occ_slot_count = slot_count - occ_age;

  // ---------------------------------------------------------------------------
  // Occasion state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      occ_open       <= 1'b0;
      occ_dmrs_seen  <= 1'b0;
      buf_busy       <= 2'b00;
      occ_buf        <= 1'b0;
      occ_slot_num   <= 5'd0;
      occ_age        <= 8'd0;
      beat_index     <= 8'd0;
      handoff        <= 1'b0;
    end else begin
      // buffer ownership
      if (buf_release) begin
        buf_busy[buf_release_id] <= 1'b0;
      end
      if (abort_now) begin
        buf_busy[occ_buf] <= 1'b0;
      end
      if (occ_start) begin
        buf_busy[alloc_buf] <= 1'b1;
        occ_buf             <= alloc_buf;
        occ_slot_num        <= slot_num_hist[5*slot_age +: 5];
        occ_age             <= {6'd0, slot_age} + {7'd0, tim_slot_q};
      end else if (tim_slot_q && occ_age != AGE_LIMIT) begin
        occ_age <= occ_age + 8'd1;
      end

      // occasion bounds
      if (occ_finish || abort_now) begin
        occ_open      <= 1'b0;
        occ_dmrs_seen <= 1'b0;
        beat_index    <= 8'd0;
      end else begin
        occ_open      <= occ_open | occ_start;
        occ_dmrs_seen <= occ_dmrs_seen | dmrs_take;
        if (soft_take && beat_in_range) begin
          beat_index <= beat_index + 8'd1;
        end
      end

      // Configuration waits until occ_pending shows the occasion just ended. The map
      // engine raises it no later than the cycle after occ_end, and a high occ_pending
      // seen during occ_end may still belong to an earlier occasion.
      if (occ_finish) begin
        handoff <= 1'b1;
      end else if (occ_pending && !occ_end) begin
        handoff <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outlet to configuration, DMRS search and the soft-bit buffers
  // ---------------------------------------------------------------------------
  logic [63:0] outlet_data;
  logic        cfg_header;

  always_ff @(posedge clk) begin
    if (rst) begin
      outlet_data  <= '0;
      dmrs_symbol  <= 4'd0;
      dmrs_valid   <= 1'b0;
      dmrs_first   <= 1'b0;
      cfg_wr_valid <= 1'b0;
      cfg_wr_first <= 1'b0;
      cfg_header   <= 1'b1;
      sb_wr_en     <= 1'b0;
      sb_wr_buf    <= 1'b0;
      sb_wr_addr   <= 8'd0;
      occ_end      <= 1'b0;
      occ_abort    <= 1'b0;
    end else begin
      if (head_take) begin
        outlet_data <= head.data;
      end

      // DMRS search
      // Only DMRS beats load the symbol, so that a reserved beat's field never stands in
      // for the last symbol in the ready rule.
      if (dmrs_take) begin
        dmrs_valid  <= 1'b1;
        dmrs_first  <= ~occ_dmrs_seen;
        dmrs_symbol <= head.user[5:2];
      end else if (dmrs_ready) begin
        dmrs_valid <= 1'b0;
      end

      // configuration
      cfg_wr_valid <= head_take & head_config;
      cfg_wr_first <= cfg_header;
      if (head_take && head_config) begin
        cfg_header <= head.last;
      end

      // soft-bit buffers
      sb_wr_en   <= soft_take & beat_in_range;
      sb_wr_buf  <= occ_start ? alloc_buf : occ_buf;
      sb_wr_addr <= beat_index;

      // With the slice empty, occ_end is sampled at the second edge after the tlast
      // handshake, the offset that the report timers start from.
      occ_end   <= occ_finish;
      occ_abort <= abort_now;
    end
  end

  assign dmrs_data   = outlet_data;
  assign cfg_wr_data = outlet_data;
  assign sb_wr_data  = outlet_data[59:0];

  // ---------------------------------------------------------------------------
  // DRS report
  // ---------------------------------------------------------------------------
  // drs_tready is never high two cycles running, because a report that transfers while
  // it is high is seen only a cycle later, in the capture flops.
  logic drs_ready;
  logic drs_ready_q;
  logic drs_arrival;
  logic drs_req_valid_next;

  assign drs_arrival        = drs_valid_q & drs_ready_q;
  assign drs_req_valid_next = drs_arrival | (drs_req_valid & ~drs_req_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      drs_ready_q   <= 1'b0;
      drs_ready     <= 1'b0;
      drs_req_valid <= 1'b0;
      drs_req_data  <= 4'd0;
    end else begin
      drs_ready_q   <= drs_tready;
      drs_ready     <= clear_done & ~drs_tready & ~drs_req_valid_next;
      drs_req_valid <= drs_req_valid_next;
      if (drs_arrival) begin
        drs_req_data <= drs_data_q;
      end
    end
  end

  // gated as s_axis_tready
  assign drs_tready = drs_ready & ~port_rst;

endmodule
