// Output register of the bin stream (stage S23)

module fcp_out (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic [1:0]  in_side,
  input  logic [63:0] in_roots,
  input  logic [11:0] in_counts,

  output logic        m_axis_tvalid,
  output logic [63:0] m_axis_tdata,
  output logic [12:0] m_axis_tuser,
  output logic        m_axis_tlast
);

  // Framing bits are reset, so no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tuser[12] <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else begin
      m_axis_tvalid <= in_valid;
      if (in_valid) begin
        m_axis_tuser[12] <= in_side[0];
        m_axis_tlast <= in_side[1];
      end
    end
  end

  // Payload holds between beats
  always_ff @(posedge clk) begin
    if (in_valid) begin
      m_axis_tdata <= in_roots;
      m_axis_tuser[11:0] <= in_counts;
    end
  end

endmodule
