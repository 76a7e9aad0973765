// ===========================================================================
// cot_pkg.sv : constants shared by the units
// ===========================================================================

package cot_pkg;

  // ---------------------------------------------------------------------------
  // West beat kinds, s_axis_tuser[7:6]
  // ---------------------------------------------------------------------------
  localparam logic [1:0] KIND_SOFT_BITS = 2'b00;
  localparam logic [1:0] KIND_DMRS      = 2'b01;
  localparam logic [1:0] KIND_CONFIG    = 2'b10;
  localparam logic [1:0] KIND_RESERVED  = 2'b11;

  // ---------------------------------------------------------------------------
  // Configuration tables and their sizes in words
  // ---------------------------------------------------------------------------
  localparam logic [7:0] TABLE_CONTROL    = 8'd0;
  localparam logic [7:0] TABLE_CANDIDATES = 8'd1;
  localparam logic [7:0] TABLE_FROZEN     = 8'd2;
  localparam logic [7:0] TABLE_SFC        = 8'd3;

  localparam int CONTROL_WORDS   = 9;
  localparam int CANDIDATE_WORDS = 16;
  localparam int FROZEN_WORDS    = 32;
  localparam int SFC_WORDS       = 128;

  // ---------------------------------------------------------------------------
  // Occasions
  // ---------------------------------------------------------------------------
  localparam int SOFT_BIT_BEATS = 216;

endpackage
