// ============================================================================
// cot_dec_interleaver.sv : interleaver table walk and CRC terms
// ============================================================================

module cot_dec_interleaver (
  input  logic          clk,
  input  logic          rst,
  input  logic          start,
  input  logic [7:0]    info_bits,
  input  logic [15:0]   rnti,
  input  logic          exec_select,

  output logic [127:0]  write_select,
  output logic [23:0]   entry_term,
  output logic          entry_rnti,
  output logic [23:0]   crc_target,
  output logic          count_fault
);

  localparam int          ENTRIES       = 164;
  localparam int          PAYLOAD_FIRST = 12;
  localparam int          CRC_FIRST     = 140;
  localparam int          RNTI_FIRST    = 148;
  localparam logic [23:0] CRC_GENERATOR = 24'hB2B117;

  // 3GPP TS 38.212, Table 5.3.1.1-1 (K_IL_max = 164), in table order
  localparam logic [7:0] PI_MAX [ENTRIES] = '{
      0,   2,   4,   7,   9,  14,  19,  20,  24,  25,  26,  28,  31,  34,  42,  45,
     49,  50,  51,  53,  54,  56,  58,  59,  61,  62,  65,  66,  67,  69,  70,  71,
     72,  76,  77,  81,  82,  83,  87,  88,  89,  91,  93,  95,  98, 101, 104, 106,
    108, 110, 111, 113, 115, 118, 119, 120, 122, 123, 126, 127, 129, 132, 134, 138,
    139, 140,   1,   3,   5,   8,  10,  15,  21,  27,  29,  32,  35,  43,  46,  52,
     55,  57,  60,  63,  68,  73,  78,  84,  90,  92,  94,  96,  99, 102, 105, 107,
    109, 112, 114, 116, 121, 124, 128, 130, 133, 135, 141,   6,  11,  16,  22,  30,
     33,  36,  44,  47,  64,  74,  79,  85,  97, 100, 103, 117, 125, 131, 136, 142,
     12,  17,  23,  37,  48,  75,  80,  86, 137, 143,  13,  18,  38, 144,  39, 145,
     40, 146,  41, 147, 148, 149, 150, 151, 152, 153, 154, 155, 156, 157, 158, 159,
    160, 161, 162, 163
  };

  // --------------------------------------------------------------------------
  // CRC register constants
  // --------------------------------------------------------------------------
  function automatic logic [23:0] crc_step(input logic [23:0] register, input logic bit_value);
    crc_step = {register[22:0], 1'b0} ^ ((bit_value ^ register[23]) ? CRC_GENERATOR : 24'd0);
  endfunction

  // R(d): the register after a single 1 followed by d zeros
  function automatic logic [23:0] crc_term(input int zeros);
    crc_term = crc_step(24'd0, 1'b1);
    for (int step = 0; step < zeros; step++) begin
      crc_term = crc_step(crc_term, 1'b0);
    end
  endfunction

  function automatic logic [23:0] crc_preset();
    crc_preset = 24'd0;
    for (int step = 0; step < 24; step++) begin
      crc_preset = crc_step(crc_preset, 1'b1);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Remaining entries and the current one
  // --------------------------------------------------------------------------
  // Bit m stands for table entry PI_MAX(m). The lowest set bit is the entry of
  // the information bit that the next survivor selection decides.
  logic [ENTRIES-1:0] remaining;
  logic [ENTRIES-1:0] remaining_load;
  logic [ENTRIES-1:0] lower_set;
  logic [ENTRIES-1:0] current;

  // Bit m of lower_set is the OR of the bits below m, built as a prefix tree
  // of log depth. Written as remaining & -remaining it became a carry chain.
  always_comb begin
    lower_set = remaining << 1;
    for (int span = 1; span < ENTRIES; span *= 2) begin
      lower_set = lower_set | (lower_set << span);
    end
  end

  assign current = remaining & ~lower_set;

  // --------------------------------------------------------------------------
  // Per-entry wiring
  // --------------------------------------------------------------------------
  logic [23:0]        term_of   [ENTRIES];
  logic [ENTRIES-1:0] rnti_of;

  for (genvar m = 0; m < ENTRIES; m++) begin : gen_entry
    localparam int ENTRY = int'(PI_MAX[m]);

    assign remaining_load[m] = info_bits >= 8'(ENTRIES - ENTRY);
    assign term_of[m]        = current[m] ? crc_term(ENTRIES - 1 - ENTRY) : 24'd0;

    if (ENTRY >= RNTI_FIRST) begin : gen_rnti
      assign rnti_of[m] = current[m] && rnti[ENTRIES - 1 - ENTRY];
    end else begin : gen_no_rnti
      assign rnti_of[m] = 1'b0;
    end

    if (ENTRY >= PAYLOAD_FIRST && ENTRY < CRC_FIRST) begin : gen_payload
      assign write_select[ENTRY - PAYLOAD_FIRST] = current[m];
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  // The terms of the current entry are registered one cycle ahead of their
  // use. This is safe because the remaining register changes only at a
  // selection and selections are at least two cycles apart.
  logic [23:0] term_next;
  logic        empty_select;

  always_comb begin
    term_next = '0;
    for (int m = 0; m < ENTRIES; m++) begin
      term_next = term_next | term_of[m];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining    <= '0;
      entry_term   <= '0;
      entry_rnti   <= 1'b0;
      crc_target   <= '0;
      empty_select <= 1'b0;
    end else begin
      entry_term <= term_next;
      entry_rnti <= |rnti_of;
      if (start) begin
        remaining    <= remaining_load;
        crc_target   <= crc_preset();
        empty_select <= 1'b0;
      end else if (exec_select) begin
        remaining  <= remaining & ~current;
        crc_target <= crc_step(crc_target, 1'b0);
        if (!(|remaining)) begin
          empty_select <= 1'b1;
        end
      end
    end
  end

  // A mask with more information positions than K selects from an empty
  // register, one with fewer leaves entries behind.
  assign count_fault = empty_select || (|remaining);

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // entry_term and entry_rnti follow the remaining register by one cycle, so a
  // selection must not come in the cycle after a start or another selection.
  selections_two_apart: assert property (@(posedge clk) disable iff (rst)
    exec_select |-> !$past(start || exec_select));

endmodule
