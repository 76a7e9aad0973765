// ===========================================================================
// cot_egress.sv : record FIFO and east slice
// ===========================================================================

module cot_egress (
  input               clk,
  input               rst,

  input               rep_start,
  input        [3:0]  rep_count,
  input               rec_valid,
  input        [63:0] rec_data,
  input               rec_last,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input               m_axis_tready
);

  localparam int DEPTH        = 12;
  localparam int OVERFLOW_BIT = 51;

  // =========================================================================
  // Admission
  // =========================================================================
  logic [3:0] fifo_count;
  logic       admitting;
  logic       overflow_pending;
  logic       push;
  logic       pop;

  // A report never starts while records of the previous one are still arriving,
  // so the count alone tells the free entries.
  wire fits = ({1'b0, fifo_count} + {1'b0, rep_count}) <= 5'(DEPTH);

  assign push = rec_valid && admitting;

  always_ff @(posedge clk) begin
    if (rst) begin
      admitting        <= 1'b0;
      overflow_pending <= 1'b0;
    end else begin
      if (rep_start) begin
        admitting <= fits;
      end

      if (rep_start && !fits) begin
        overflow_pending <= 1'b1;
      end else if (push) begin
        overflow_pending <= 1'b0;
      end
    end
  end

  // =========================================================================
  // Record FIFO
  // =========================================================================
  logic [64:0] entry [DEPTH];
  logic [3:0]  write_index;
  logic [3:0]  read_index;
  logic [64:0] head;

  wire [63:0] marked_data = rec_data | (64'(overflow_pending) << OVERFLOW_BIT);

  always_comb begin
    head = 65'd0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_index == 4'(i)) begin
        head = entry[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= 65'd0;
      end
    end else if (push) begin
      entry[write_index] <= {rec_last, marked_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 4'd0;
      read_index  <= 4'd0;
      fifo_count  <= 4'd0;
    end else begin
      if (push) begin
        write_index <= (write_index == 4'(DEPTH - 1)) ? 4'd0 : write_index + 4'd1;
      end

      if (pop) begin
        read_index <= (read_index == 4'(DEPTH - 1)) ? 4'd0 : read_index + 4'd1;
      end

      fifo_count <= fifo_count + 4'(push) - 4'(pop);
    end
  end

  // =========================================================================
  // East skid slice
  // =========================================================================
  logic        skid_valid;
  logic [64:0] skid;

  // The FIFO side sees only the registered skid state, so m_axis_tready reaches
  // nothing but the load enables of the two slice registers.
  assign pop = (fifo_count != 4'd0) && !skid_valid;

  wire out_free = !m_axis_tvalid || m_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      skid_valid    <= 1'b0;
    end else if (out_free) begin
      m_axis_tvalid <= skid_valid || pop;
      skid_valid    <= 1'b0;
    end else if (pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      {m_axis_tlast, m_axis_tdata} <= 65'd0;
      skid <= 65'd0;
    end else begin
      if (out_free && skid_valid) begin
        {m_axis_tlast, m_axis_tdata} <= skid;
      end else if (out_free && pop) begin
        {m_axis_tlast, m_axis_tdata} <= head;
      end

      if (!out_free && pop) begin
        skid <= head;
      end
    end
  end

endmodule
