// ============================================================================
// cot_dec_schedule.sv : code tree walk and operation pipeline
// ============================================================================

module cot_dec_schedule (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [3:0]   code_log2,
  input  logic [511:0] frozen_mask,

  output logic         read_en,
  output logic         read_root,
  output logic [5:0]   read_addr,
  output logic         fetch_valid,
  output logic         fetch_root,
  output logic [3:0]   fetch_stage,

  output logic         exec_bank,
  output logic         exec_g,
  output logic [3:0]   exec_stage,
  output logic [5:0]   exec_word,
  output logic         exec_write,
  output logic [5:0]   exec_write_addr,
  output logic         exec_write_high,
  output logic         exec_stage2,
  output logic         exec_pair,
  output logic         exec_second,
  output logic         exec_select,
  output logic         exec_first,
  output logic [1:0]   exec_frozen,
  output logic         exec_pair_done,
  output logic [3:0]   exec_level,
  output logic         done
);

  // --------------------------------------------------------------------------
  // Issue state
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    ISSUE_IDLE,
    ISSUE_BANK,
    ISSUE_BUBBLE,
    ISSUE_STAGE2,
    ISSUE_PAIR,
    ISSUE_SELECT_FIRST,
    ISSUE_SECOND,
    ISSUE_SELECT_SECOND
  } issue_t;

  issue_t       issue;
  logic [3:0]   stage;
  logic         g_phase;
  logic [5:0]   word;
  logic [7:0]   pair;
  logic [1:0]   pair_frozen;

  logic [5:0]   last_word;
  logic [7:0]   last_pair;
  logic [3:0]   pair_ones;
  logic [3:0]   pair_level;
  logic         pair_done;
  logic         last_done;

  assign last_word = 6'((7'd1 << (stage - 4'd3)) - 7'd1);
  assign last_pair = 8'((9'd1 << (code_log2 - 4'd1)) - 9'd1);

  // Trailing ones of the pair index give the highest stage that the pair completes.
  always_comb begin
    pair_ones = 4'd0;
    for (int b = 7; b >= 0; b--) begin
      if (!pair[b]) begin
        pair_ones = 4'(b);
      end
    end
    if (&pair) begin
      pair_ones = 4'd8;
    end
  end

  assign pair_level = pair_ones + 4'd1;

  always_comb begin
    pair_done = 1'b0;
    case (issue)
      ISSUE_PAIR:          pair_done = &pair_frozen;
      ISSUE_SELECT_FIRST:  pair_done = pair_frozen[1];
      ISSUE_SELECT_SECOND: pair_done = 1'b1;
      default:             pair_done = 1'b0;
    endcase
  end

  assign last_done = pair_done && (pair == last_pair);

  // --------------------------------------------------------------------------
  // Tree walk
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      issue   <= ISSUE_IDLE;
      stage   <= 4'd0;
      g_phase <= 1'b0;
      word    <= 6'd0;
      pair    <= 8'd0;
    end else if (start) begin
      issue   <= ISSUE_BANK;
      stage   <= code_log2;
      g_phase <= 1'b0;
      word    <= 6'd0;
      pair    <= 8'd0;
    end else begin
      case (issue)
        ISSUE_BANK: begin
          if (word == last_word) begin
            word <= 6'd0;
            if (stage == 4'd4) begin
              issue <= ISSUE_BUBBLE;
            end else if (stage == 4'd3) begin
              issue   <= ISSUE_STAGE2;
              g_phase <= 1'b0;
            end else begin
              stage   <= stage - 4'd1;
              g_phase <= 1'b0;
            end
          end else begin
            word <= word + 6'd1;
          end
        end

        // Bank data are registered before the PEs, so the stage-3 word is read one
        // cycle late, in the cycle of its second half-word write (write-through).
        ISSUE_BUBBLE: begin
          issue   <= ISSUE_BANK;
          stage   <= 4'd3;
          g_phase <= 1'b0;
        end

        ISSUE_STAGE2: begin
          issue <= ISSUE_PAIR;
        end

        ISSUE_PAIR: begin
          if (pair_frozen[0]) begin
            issue <= ISSUE_SELECT_SECOND;
          end else begin
            issue <= ISSUE_SELECT_FIRST;
          end
        end

        ISSUE_SELECT_FIRST: begin
          issue <= ISSUE_SECOND;
        end

        ISSUE_SECOND: begin
          issue <= ISSUE_SELECT_SECOND;
        end

        default: begin
          issue <= ISSUE_IDLE;
        end
      endcase

      // next pair, which overrides the steps above
      if (pair_done) begin
        if (last_done) begin
          issue <= ISSUE_IDLE;
        end else if (pair_ones == 4'd0) begin
          issue   <= ISSUE_STAGE2;
          g_phase <= 1'b1;
          pair    <= pair + 8'd1;
        end else begin
          issue   <= ISSUE_BANK;
          stage   <= pair_ones + 4'd2;
          g_phase <= 1'b1;
          word    <= 6'd0;
          pair    <= pair + 8'd1;
        end
      end
    end
  end

  // Frozen bits of the pair, registered while its stage-2 step is issued
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_frozen <= 2'b00;
    end else begin
      pair_frozen <= frozen_mask[2*pair +: 2];
    end
  end

  // --------------------------------------------------------------------------
  // Operation pipeline: issue, read, fetch, execute
  // --------------------------------------------------------------------------
  // The bank read port is driven from registers, so the read is one cycle
  // after issue and the PEs see the registered bank data two cycles later.
  logic [5:0]   stage_base;
  logic         issue_root;

  assign stage_base = 6'd0 - 6'(7'd1 << (stage - 4'd2));
  assign issue_root = (stage == code_log2);

  logic         read_g;
  logic [3:0]   read_stage;
  logic [5:0]   read_word;
  logic         read_stage2;
  logic         read_pair;
  logic         read_second;
  logic         read_select;
  logic         read_first;
  logic [1:0]   read_frozen;
  logic         read_pair_done;
  logic [3:0]   read_level;
  logic         read_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_en        <= 1'b0;
      read_root      <= 1'b0;
      read_addr      <= 6'd0;
      read_g         <= 1'b0;
      read_stage     <= 4'd0;
      read_word      <= 6'd0;
      read_stage2    <= 1'b0;
      read_pair      <= 1'b0;
      read_second    <= 1'b0;
      read_select    <= 1'b0;
      read_first     <= 1'b0;
      read_frozen    <= 2'b00;
      read_pair_done <= 1'b0;
      read_level     <= 4'd0;
      read_last      <= 1'b0;
    end else begin
      read_en        <= (issue == ISSUE_BANK);
      read_root      <= issue_root;
      read_addr      <= issue_root ? word : (stage_base + word);
      read_g         <= g_phase;
      read_stage     <= stage;
      read_word      <= word;
      read_stage2    <= (issue == ISSUE_STAGE2);
      read_pair      <= (issue == ISSUE_PAIR);
      read_second    <= (issue == ISSUE_SECOND);
      read_select    <= (issue == ISSUE_SELECT_FIRST) || (issue == ISSUE_SELECT_SECOND);
      read_first     <= (issue == ISSUE_SELECT_FIRST);
      read_frozen    <= pair_frozen;
      read_pair_done <= pair_done;
      read_level     <= pair_level;
      read_last      <= last_done;
    end
  end

  logic         fetch_g;
  logic [5:0]   fetch_word;
  logic         fetch_stage2;
  logic         fetch_pair;
  logic         fetch_second;
  logic         fetch_select;
  logic         fetch_first;
  logic [1:0]   fetch_frozen;
  logic         fetch_pair_done;
  logic [3:0]   fetch_level;
  logic         fetch_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid     <= 1'b0;
      fetch_root      <= 1'b0;
      fetch_g         <= 1'b0;
      fetch_stage     <= 4'd0;
      fetch_word      <= 6'd0;
      fetch_stage2    <= 1'b0;
      fetch_pair      <= 1'b0;
      fetch_second    <= 1'b0;
      fetch_select    <= 1'b0;
      fetch_first     <= 1'b0;
      fetch_frozen    <= 2'b00;
      fetch_pair_done <= 1'b0;
      fetch_level     <= 4'd0;
      fetch_last      <= 1'b0;
    end else begin
      fetch_valid     <= read_en;
      fetch_root      <= read_root;
      fetch_g         <= read_g;
      fetch_stage     <= read_stage;
      fetch_word      <= read_word;
      fetch_stage2    <= read_stage2;
      fetch_pair      <= read_pair;
      fetch_second    <= read_second;
      fetch_select    <= read_select;
      fetch_first     <= read_first;
      fetch_frozen    <= read_frozen;
      fetch_pair_done <= read_pair_done;
      fetch_level     <= read_level;
      fetch_last      <= read_last;
    end
  end

  // Half-word write of the child stage
  logic [2:0]   child_index;
  logic [5:0]   child_base;
  logic [5:0]   child_offset;

  assign child_index  = 3'(fetch_stage - 4'd4);
  assign child_base   = 6'd0 - 6'(7'd1 << (fetch_stage - 4'd3));
  assign child_offset = fetch_word & 6'((7'd1 << child_index) - 7'd1);

  logic         exec_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      exec_bank       <= 1'b0;
      exec_g          <= 1'b0;
      exec_stage      <= 4'd0;
      exec_word       <= 6'd0;
      exec_write      <= 1'b0;
      exec_write_addr <= 6'd0;
      exec_write_high <= 1'b0;
      exec_stage2     <= 1'b0;
      exec_pair       <= 1'b0;
      exec_second     <= 1'b0;
      exec_select     <= 1'b0;
      exec_first      <= 1'b0;
      exec_frozen     <= 2'b00;
      exec_pair_done  <= 1'b0;
      exec_level      <= 4'd0;
      exec_last       <= 1'b0;
      done            <= 1'b0;
    end else begin
      exec_bank       <= fetch_valid;
      exec_g          <= fetch_g;
      exec_stage      <= fetch_stage;
      exec_word       <= fetch_word;
      exec_write      <= fetch_valid && (fetch_stage >= 4'd4);
      exec_write_addr <= child_base + child_offset;
      exec_write_high <= |(fetch_word & (6'd1 << child_index));
      exec_stage2     <= fetch_stage2;
      exec_pair       <= fetch_pair;
      exec_second     <= fetch_second;
      exec_select     <= fetch_select;
      exec_first      <= fetch_first;
      exec_frozen     <= fetch_frozen;
      exec_pair_done  <= fetch_pair_done;
      exec_level      <= fetch_level;
      exec_last       <= fetch_last;
      done            <= exec_last;
    end
  end

endmodule
