// =============================================================================
// cot_dmrs_search.sv : DMRS correlation, CCE energy and pass flags
// =============================================================================

module cot_dmrs_search (
  input  logic        clk,
  input  logic        rst,

  input  logic        dmrs_valid,
  output logic        dmrs_ready,
  input  logic [63:0] dmrs_data,
  input  logic [3:0]  dmrs_symbol,
  input  logic        dmrs_first,
  input  logic [4:0]  occ_slot_num,
  input  logic        occ_end,
  input  logic        occ_abort,

  input  logic [15:0] n_id,
  input  logic [1:0]  coreset_symbols,
  input  logic [4:0]  num_cce,
  input  logic [8:0]  rb_start,
  input  logic [31:0] energy_threshold,
  input  logic [71:0] cce_subband,

  output logic        dmrs_busy,
  output logic        dmrs_result_valid,
  output logic [23:0] dmrs_pass,
  output logic [4:0]  dmrs_present
);

  localparam logic [1:0] SEED_IDLE  = 2'd0;
  localparam logic [1:0] SEED_CINIT = 2'd1;
  localparam logic [1:0] SEED_GOLD  = 2'd2;

  // Energy issue takes cycles 0 to 47 of the phase, and the last pass flag
  // leaves the energy pipeline four cycles later.
  localparam logic [5:0] ENERGY_ISSUES = 6'd48;
  localparam logic [5:0] ENERGY_LAST   = 6'd52;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  logic [1:0]  seed_state;
  logic        symbol_valid;
  logic [3:0]  seed_symbol;
  logic        seed_first;
  logic        symbol_fresh;
  logic        stale_beat;
  logic        symbol_done;
  logic [4:0]  position;
  logic [4:0]  head_cce;
  logic        occasion_open;

  logic        stage_valid;
  logic        stage_rotate;
  logic [17:0] stage_head_re_a;
  logic [17:0] stage_head_re_b;
  logic [17:0] stage_head_im_a;
  logic [17:0] stage_head_im_b;
  logic [17:0] stage_next_re;
  logic [17:0] stage_next_im;

  logic        energy_active;
  logic [5:0]  energy_count;
  logic        zero_wait;
  logic        zero_finish;

  // ---------------------------------------------------------------------------
  // Seeding
  // ---------------------------------------------------------------------------
  logic        cinit_done;
  logic [30:0] cinit_value;
  logic [3:0]  chips;
  logic        gold_seeding;
  logic        beat_in_symbol;
  logic        accept;
  logic        seed_start;

  // Seeding takes at least 110 cycles. The energies of the previous occasion
  // and the realignment of the ring end within 80 cycles of its occ_end, so a
  // seeded beat never waits for the ring.
  //
  // Ingress can abort an occasion while one of its beats still waits here for
  // seeding. That beat is marked stale at occ_abort and taken unused.
  assign beat_in_symbol = symbol_valid && dmrs_symbol == seed_symbol && dmrs_first == seed_first;
  assign dmrs_ready     = beat_in_symbol || stale_beat;
  assign accept         = dmrs_valid && beat_in_symbol && !stale_beat;
  assign seed_start     = dmrs_valid && !beat_in_symbol && !stale_beat && seed_state == SEED_IDLE
                          && !occ_abort;

  cot_dmrs_cinit u_cinit (
    .clk      (clk),
    .rst      (rst),
    .start    (seed_start),
    .slot_num (occ_slot_num),
    .symbol   (dmrs_symbol),
    .n_id     (n_id),
    .done     (cinit_done),
    .c_init   (cinit_value)
  );

  cot_dmrs_gold u_gold (
    .clk         (clk),
    .rst         (rst),
    .seed        (seed_state == SEED_CINIT && cinit_done),
    .c_init      (cinit_value),
    .start_index (11'({rb_start, 1'b0}) + 11'(rb_start)),
    .advance     (accept),
    .chips       (chips),
    .seeding     (gold_seeding)
  );

  logic [1:0] seed_state_next;

  always_comb begin
    seed_state_next = seed_state;
    case (seed_state)
      SEED_IDLE:  if (seed_start)    seed_state_next = SEED_CINIT;
      SEED_CINIT: if (cinit_done)    seed_state_next = SEED_GOLD;
      SEED_GOLD:  if (!gold_seeding) seed_state_next = SEED_IDLE;
      default:                       seed_state_next = SEED_IDLE;
    endcase
    if (occ_abort) begin
      seed_state_next = SEED_IDLE;
    end
  end

  // ---------------------------------------------------------------------------
  // Correlation
  // ---------------------------------------------------------------------------
  // a s(chip_a) + b s(chip_b) with s(c) = 1 - 2c. Each negation is an
  // inversion and a carry in, so that both fold into one adder.
  function automatic logic [17:0] despread(input logic [15:0] a, input logic chip_a,
                                           input logic [15:0] b, input logic chip_b);
    logic [17:0] term_a;
    logic [17:0] term_b;
    term_a = {{2{a[15]}}, a} ^ {18{chip_a}};
    term_b = {{2{b[15]}}, b} ^ {18{chip_b}};
    return term_a + term_b + 18'(chip_a) + 18'(chip_b);
  endfunction

  logic [15:0] re0_i;
  logic [15:0] re0_q;
  logic [15:0] re1_i;
  logic [15:0] re1_q;
  logic [17:0] corr_re0;
  logic [17:0] corr_im0;
  logic [17:0] corr_re1;
  logic [17:0] corr_im1;

  assign re0_i    = dmrs_data[15:0];
  assign re0_q    = dmrs_data[31:16];
  assign re1_i    = dmrs_data[47:32];
  assign re1_q    = dmrs_data[63:48];
  assign corr_re0 = despread(re0_i, chips[0], re0_q, chips[1]);
  assign corr_im0 = despread(re0_q, chips[0], re0_i, !chips[1]);
  assign corr_re1 = despread(re1_i, chips[2], re1_q, chips[3]);
  assign corr_im1 = despread(re1_q, chips[2], re1_i, !chips[3]);

  // ---------------------------------------------------------------------------
  // CCE position
  // ---------------------------------------------------------------------------
  // REs of one CCE in one symbol: 18, 9 or 6. With 9, a beat can end one CCE
  // on RE 0 and start the next on RE 1.
  logic [4:0] cce_res;
  logic [4:0] count;
  logic       complete;
  logic       split;
  logic       last_cce;

  assign cce_res  = (coreset_symbols == 2'd2) ? 5'd9 : (coreset_symbols == 2'd3) ? 5'd6 : 5'd18;
  assign count    = position + 5'd2;
  assign complete = !symbol_done && count >= cce_res;
  assign split    = complete && count != cce_res;
  assign last_cce = head_cce == num_cce - 5'd1;

  // ---------------------------------------------------------------------------
  // Ring of sums
  // ---------------------------------------------------------------------------
  logic               realign;
  logic               energy_issue;
  logic               drain;
  logic signed [21:0] head_re;
  logic signed [21:0] head_im;

  assign realign      = symbol_fresh && head_cce != 5'd0 && !energy_active;
  assign energy_issue = energy_active && energy_count < ENERGY_ISSUES;
  assign drain        = energy_issue && energy_count[0];

  cot_dmrs_ring u_ring (
    .clk       (clk),
    .rst       (rst),
    .clear     (occ_abort && !energy_active),
    .rotate    ((stage_valid && stage_rotate) || realign || drain),
    .drain     (drain),
    .head_re_a (stage_head_re_a),
    .head_re_b (stage_head_re_b),
    .head_im_a (stage_head_im_a),
    .head_im_b (stage_head_im_b),
    .next_re   (stage_next_re),
    .next_im   (stage_next_im),
    .head_re   (head_re),
    .head_im   (head_im)
  );

  // ---------------------------------------------------------------------------
  // Energy phase
  // ---------------------------------------------------------------------------
  logic       pass_valid;
  logic [4:0] pass_index;
  logic       pass_bit;

  cot_dmrs_energy u_energy (
    .clk         (clk),
    .rst         (rst),
    .issue       (energy_issue),
    .issue_im    (energy_count[0]),
    .issue_index (head_cce),
    .issue_sum   (energy_count[0] ? head_im : head_re),
    .threshold   (energy_threshold),
    .pass_valid  (pass_valid),
    .pass_index  (pass_index),
    .pass_bit    (pass_bit)
  );

  // An occasion with no accepted beat has all sums at zero, so its flags are
  // set at once from the threshold rather than by a pass over the ring. With
  // two soft-bit buffers, at most one such occasion waits behind a pass.
  logic energy_start;
  logic energy_last;
  logic zero_request;
  logic zero_go;
  logic result_finish;

  assign energy_start  = occ_end && occasion_open;
  assign energy_last   = energy_active && energy_count == ENERGY_LAST;
  assign zero_request  = zero_wait || (occ_end && !occasion_open);
  assign zero_go       = zero_request && !energy_active;
  assign result_finish = energy_last || zero_finish;

  logic [23:0] cce_mask;
  logic [4:0]  present;

  assign cce_mask = 24'((25'd1 << num_cce) - 25'd1);

  always_comb begin
    present = '0;
    for (int b = 0; b < 5; b++) begin
      for (int c = 0; c < 24; c++) begin
        if (dmrs_pass[c] && cce_subband[3*c +: 3] == 3'(b)) begin
          present[b] = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Next state of the flags that keep the clock running
  // ---------------------------------------------------------------------------
  logic symbol_fresh_next;
  logic stale_beat_next;
  logic occasion_open_next;
  logic energy_active_next;
  logic zero_wait_next;

  always_comb begin
    symbol_fresh_next = symbol_fresh;
    if (seed_start) begin
      symbol_fresh_next = 1'b1;
    end else if (accept || occ_abort) begin
      symbol_fresh_next = 1'b0;
    end

    stale_beat_next = stale_beat;
    if (occ_abort) begin
      stale_beat_next = dmrs_valid && !beat_in_symbol;
    end else if (dmrs_valid) begin
      stale_beat_next = 1'b0;
    end

    occasion_open_next = occasion_open;
    if (occ_end || occ_abort) begin
      occasion_open_next = 1'b0;
    end else if (accept) begin
      occasion_open_next = 1'b1;
    end

    energy_active_next = energy_start || (energy_active && !energy_last);
    zero_wait_next     = zero_request && !zero_go;
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      seed_state        <= SEED_IDLE;
      symbol_valid      <= 1'b0;
      seed_symbol       <= '0;
      seed_first        <= 1'b0;
      symbol_fresh      <= 1'b0;
      stale_beat        <= 1'b0;
      symbol_done       <= 1'b0;
      position          <= '0;
      head_cce          <= '0;
      occasion_open     <= 1'b0;
      stage_valid       <= 1'b0;
      stage_rotate      <= 1'b0;
      stage_head_re_a   <= '0;
      stage_head_re_b   <= '0;
      stage_head_im_a   <= '0;
      stage_head_im_b   <= '0;
      stage_next_re     <= '0;
      stage_next_im     <= '0;
      energy_active     <= 1'b0;
      energy_count      <= '0;
      zero_wait         <= 1'b0;
      zero_finish       <= 1'b0;
      dmrs_busy         <= 1'b0;
      dmrs_result_valid <= 1'b0;
      dmrs_pass         <= '0;
      dmrs_present      <= '0;
    end else begin
      seed_state    <= seed_state_next;
      symbol_fresh  <= symbol_fresh_next;
      stale_beat    <= stale_beat_next;
      occasion_open <= occasion_open_next;
      energy_active <= energy_active_next;
      zero_wait     <= zero_wait_next;
      zero_finish   <= zero_go;

      // symbol tracking
      if (occ_abort || seed_start) begin
        symbol_valid <= 1'b0;
      end else if (seed_state == SEED_GOLD && !gold_seeding) begin
        symbol_valid <= 1'b1;
      end

      if (seed_start) begin
        seed_symbol <= dmrs_symbol;
        seed_first  <= dmrs_first;
        position    <= '0;
        symbol_done <= 1'b0;
      end else if (accept) begin
        seed_first <= 1'b0;
        if (complete) begin
          position    <= split ? 5'd1 : 5'd0;
          symbol_done <= last_cce;
        end else if (!symbol_done) begin
          position <= count;
        end
      end

      // ring head
      if (occ_abort && !energy_active) begin
        head_cce <= '0;
      end else if ((accept && complete) || realign || drain) begin
        head_cce <= (head_cce == 5'd23) ? 5'd0 : head_cce + 5'd1;
      end

      // ring operation
      stage_valid     <= accept && !occ_abort;
      stage_rotate    <= complete;
      stage_head_re_a <= (accept && !symbol_done) ? corr_re0 : 18'd0;
      stage_head_im_a <= (accept && !symbol_done) ? corr_im0 : 18'd0;
      stage_head_re_b <= (accept && !symbol_done && !split) ? corr_re1 : 18'd0;
      stage_head_im_b <= (accept && !symbol_done && !split) ? corr_im1 : 18'd0;
      stage_next_re   <= (accept && split) ? corr_re1 : 18'd0;
      stage_next_im   <= (accept && split) ? corr_im1 : 18'd0;

      // energy count
      if (energy_start) begin
        energy_count <= '0;
      end else if (energy_active) begin
        energy_count <= energy_count + 6'd1;
      end

      // pass flags and presence
      if (zero_go) begin
        dmrs_pass <= (energy_threshold == 32'd0) ? cce_mask : 24'd0;
      end else if (pass_valid) begin
        dmrs_pass[pass_index] <= pass_bit && pass_index < num_cce;
      end

      dmrs_result_valid <= result_finish;
      if (result_finish) begin
        dmrs_present <= present;
      end

      dmrs_busy <= seed_state_next != SEED_IDLE || symbol_fresh_next || stale_beat_next || occasion_open_next
                   || (accept && !occ_abort) || energy_active_next
                   || zero_wait_next || zero_go || result_finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  ring_ready_at_accept: assert property (@(posedge clk) disable iff (rst)
    accept |-> !energy_active && (!symbol_fresh || head_cce == 5'd0));

  one_rotation: assert property (@(posedge clk) disable iff (rst)
    stage_valid |-> !realign && !drain);

  one_pass_at_a_time: assert property (@(posedge clk) disable iff (rst)
    occ_end |-> !energy_active || !occasion_open);

  one_waiting_end: assert property (@(posedge clk) disable iff (rst)
    occ_end |-> !zero_wait);

endmodule
