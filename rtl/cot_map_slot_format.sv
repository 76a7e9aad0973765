// ===========================================================================
// cot_map_slot_format.sv : slot format table, normal cyclic prefix
// ===========================================================================

module cot_map_slot_format (
  input        [7:0]  format_index,
  output logic        known,
  output logic [27:0] symbols
);

  localparam logic [1:0] D = 2'b01;
  localparam logic [1:0] U = 2'b10;
  localparam logic [1:0] F = 2'b11;

  logic [13:0][1:0] row;

  // 3GPP TS 38.213 (NR Physical layer procedures for control), section 11.1.1,
  // Table 11.1.1-1. Symbol 0 of the slot is the leftmost entry of each row,
  // which lands in row[13].
  always_comb begin
    case (format_index[5:0])
      6'd0    : row = '{D, D, D, D, D, D, D, D, D, D, D, D, D, D};
      6'd1    : row = '{U, U, U, U, U, U, U, U, U, U, U, U, U, U};
      6'd2    : row = '{F, F, F, F, F, F, F, F, F, F, F, F, F, F};
      6'd3    : row = '{D, D, D, D, D, D, D, D, D, D, D, D, D, F};
      6'd4    : row = '{D, D, D, D, D, D, D, D, D, D, D, D, F, F};
      6'd5    : row = '{D, D, D, D, D, D, D, D, D, D, D, F, F, F};
      6'd6    : row = '{D, D, D, D, D, D, D, D, D, D, F, F, F, F};
      6'd7    : row = '{D, D, D, D, D, D, D, D, D, F, F, F, F, F};
      6'd8    : row = '{F, F, F, F, F, F, F, F, F, F, F, F, F, U};
      6'd9    : row = '{F, F, F, F, F, F, F, F, F, F, F, F, U, U};
      6'd10   : row = '{F, U, U, U, U, U, U, U, U, U, U, U, U, U};
      6'd11   : row = '{F, F, U, U, U, U, U, U, U, U, U, U, U, U};
      6'd12   : row = '{F, F, F, U, U, U, U, U, U, U, U, U, U, U};
      6'd13   : row = '{F, F, F, F, U, U, U, U, U, U, U, U, U, U};
      6'd14   : row = '{F, F, F, F, F, U, U, U, U, U, U, U, U, U};
      6'd15   : row = '{F, F, F, F, F, F, U, U, U, U, U, U, U, U};
      6'd16   : row = '{D, F, F, F, F, F, F, F, F, F, F, F, F, F};
      6'd17   : row = '{D, D, F, F, F, F, F, F, F, F, F, F, F, F};
      6'd18   : row = '{D, D, D, F, F, F, F, F, F, F, F, F, F, F};
      6'd19   : row = '{D, F, F, F, F, F, F, F, F, F, F, F, F, U};
      6'd20   : row = '{D, D, F, F, F, F, F, F, F, F, F, F, F, U};
      6'd21   : row = '{D, D, D, F, F, F, F, F, F, F, F, F, F, U};
      6'd22   : row = '{D, F, F, F, F, F, F, F, F, F, F, F, U, U};
      6'd23   : row = '{D, D, F, F, F, F, F, F, F, F, F, F, U, U};
      6'd24   : row = '{D, D, D, F, F, F, F, F, F, F, F, F, U, U};
      6'd25   : row = '{D, F, F, F, F, F, F, F, F, F, F, U, U, U};
      6'd26   : row = '{D, D, F, F, F, F, F, F, F, F, F, U, U, U};
      6'd27   : row = '{D, D, D, F, F, F, F, F, F, F, F, U, U, U};
      6'd28   : row = '{D, D, D, D, D, D, D, D, D, D, D, D, F, U};
      6'd29   : row = '{D, D, D, D, D, D, D, D, D, D, D, F, F, U};
      6'd30   : row = '{D, D, D, D, D, D, D, D, D, D, F, F, F, U};
      6'd31   : row = '{D, D, D, D, D, D, D, D, D, D, D, F, U, U};
      6'd32   : row = '{D, D, D, D, D, D, D, D, D, D, F, F, U, U};
      6'd33   : row = '{D, D, D, D, D, D, D, D, D, F, F, F, U, U};
      6'd34   : row = '{D, F, U, U, U, U, U, U, U, U, U, U, U, U};
      6'd35   : row = '{D, D, F, U, U, U, U, U, U, U, U, U, U, U};
      6'd36   : row = '{D, D, D, F, U, U, U, U, U, U, U, U, U, U};
      6'd37   : row = '{D, F, F, U, U, U, U, U, U, U, U, U, U, U};
      6'd38   : row = '{D, D, F, F, U, U, U, U, U, U, U, U, U, U};
      6'd39   : row = '{D, D, D, F, F, U, U, U, U, U, U, U, U, U};
      6'd40   : row = '{D, F, F, F, U, U, U, U, U, U, U, U, U, U};
      6'd41   : row = '{D, D, F, F, F, U, U, U, U, U, U, U, U, U};
      6'd42   : row = '{D, D, D, F, F, F, U, U, U, U, U, U, U, U};
      6'd43   : row = '{D, D, D, D, D, D, D, D, D, F, F, F, F, U};
      6'd44   : row = '{D, D, D, D, D, D, F, F, F, F, F, F, U, U};
      6'd45   : row = '{D, D, D, D, D, D, F, F, U, U, U, U, U, U};
      6'd46   : row = '{D, D, D, D, D, F, U, D, D, D, D, D, F, U};
      6'd47   : row = '{D, D, F, U, U, U, U, D, D, F, U, U, U, U};
      6'd48   : row = '{D, F, U, U, U, U, U, D, F, U, U, U, U, U};
      6'd49   : row = '{D, D, D, D, F, F, U, D, D, D, D, F, F, U};
      6'd50   : row = '{D, D, F, F, U, U, U, D, D, F, F, U, U, U};
      6'd51   : row = '{D, F, F, U, U, U, U, D, F, F, U, U, U, U};
      6'd52   : row = '{D, F, F, F, F, F, U, D, F, F, F, F, F, U};
      6'd53   : row = '{D, D, F, F, F, F, U, D, D, F, F, F, F, U};
      6'd54   : row = '{F, F, F, F, F, F, F, D, D, D, D, D, D, D};
      6'd55   : row = '{D, D, F, F, F, U, U, U, D, D, D, D, D, D};
      default : row = '0;
    endcase
  end

  assign known = format_index < 8'd56;

  always_comb begin
    for (int s = 0; s < 14; s++) begin
      symbols[2*s +: 2] = row[13 - s];
    end
  end

endmodule
