// ===========================================================================
// cot_map_dci.sv : DCI format 2_0 field extraction
// ===========================================================================

module cot_map_dci (
  input                clk,
  input                rst,

  input                occ_start,
  input                cand_valid,
  input        [1:0]   cand_status,
  input        [127:0] cand_payload,

  input        [7:0]   sfi_pos,
  input        [2:0]   sfi_width,
  input        [7:0]   rb_pos,
  input        [7:0]   cot_pos,
  input        [2:0]   cot_width,

  output logic [6:0]   sfi_value,
  output logic [4:0]   rb_bits,
  output logic [3:0]   cot_index,
  output logic         busy
);

  localparam logic [1:0] PASSED = 2'd1;

  // Steps 0 to 6 read the SFI field, 7 to 11 the RB set bits and 12 to 15 the
  // COT field, one payload bit a step.
  localparam logic [3:0] FIRST_RB  = 4'd7;
  localparam logic [3:0] FIRST_COT = 4'd12;
  localparam logic [3:0] LAST_STEP = 4'd15;

  logic [127:0] payload;
  logic         have_pass;
  logic [3:0]   step;

  // =========================================================================
  // Bit selection
  // =========================================================================
  logic [7:0] field_pos;
  logic [3:0] field_bit;
  logic [8:0] bit_pos;
  logic       payload_bit;

  always_comb begin
    if (step < FIRST_RB) begin
      field_pos = sfi_pos;
      field_bit = step;
    end else if (step < FIRST_COT) begin
      field_pos = rb_pos;
      field_bit = step - FIRST_RB;
    end else begin
      field_pos = cot_pos;
      field_bit = step - FIRST_COT;
    end
  end

  // Bits at or beyond position 128 read as zero, like bits beyond A.
  assign bit_pos     = {1'b0, field_pos} + {5'd0, field_bit};
  assign payload_bit = (bit_pos[8:7] == 2'b00) && payload[bit_pos[6:0]];

  // =========================================================================
  // Capture and extraction
  // =========================================================================
  wire first_pass = cand_valid && cand_status == PASSED && !have_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      payload   <= 128'd0;
      have_pass <= 1'b0;
      step      <= 4'd0;
      busy      <= 1'b0;
      sfi_value <= 7'd0;
      rb_bits   <= 5'd0;
      cot_index <= 4'd0;
    end else if (occ_start) begin
      have_pass <= 1'b0;
    end else if (first_pass) begin
      payload   <= cand_payload;
      have_pass <= 1'b1;
      step      <= 4'd0;
      busy      <= 1'b1;
      sfi_value <= 7'd0;
      cot_index <= 4'd0;
    end else if (busy) begin
      if (step < FIRST_RB) begin
        if (field_bit < {1'b0, sfi_width}) begin
          sfi_value <= {sfi_value[5:0], payload_bit};
        end
      end else if (step < FIRST_COT) begin
        rb_bits[field_bit[2:0]] <= payload_bit;
      end else if (field_bit < {1'b0, cot_width}) begin
        cot_index <= {cot_index[2:0], payload_bit};
      end

      step <= step + 4'd1;
      busy <= step != LAST_STEP;
    end
  end

endmodule
