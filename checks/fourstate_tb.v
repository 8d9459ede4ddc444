// Four-state reset check: no control output of fcp is unknown once both resets have acted
`timescale 1ns/1ps

module fourstate_tb;

  reg          clk = 1'b0;
  reg          ring_clk = 1'b0;
  reg          rst_n;
  reg          ring_rst_n;
  reg          s_axis_tvalid = 1'b0;
  reg  [127:0] s_axis_tdata = 128'bx;
  reg          s_axis_tuser = 1'b0;
  reg          s_axis_tlast = 1'b0;
  reg          ring_in_valid = 1'b0;
  reg          ring_in_first = 1'b0;
  reg  [15:0]  ring_in_data = 16'bx;
  reg          scan_en = 1'b0;
  reg  [15:0]  scan_in = 16'bx;
  wire         m_axis_tvalid;
  wire [63:0]  m_axis_tdata;
  wire [12:0]  m_axis_tuser;
  wire         m_axis_tlast;
  wire         ring_out_valid;
  wire         ring_out_first;
  wire [15:0]  ring_out_data;
  wire [15:0]  scan_out;

  integer      unknown = 0;
  integer      checked = 0;
  reg          checking = 1'b0;

  fcp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .ring_in_valid (ring_in_valid),
    .ring_in_first (ring_in_first),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #0.4445 clk = !clk;
  always #2.5 ring_clk = !ring_clk;

  // control outputs
  always @(posedge clk) begin
    if (checking) begin
      checked = checked + 1;
      if ((^{m_axis_tvalid, m_axis_tlast, m_axis_tuser[12], scan_out}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("UNKNOWN at %0t: m_axis_tvalid=%b m_axis_tlast=%b m_axis_tuser[12]=%b scan_out=%h",
                   $time, m_axis_tvalid, m_axis_tlast, m_axis_tuser[12], scan_out);
      end
    end
  end

  always @(posedge ring_clk) begin
    if (checking) begin
      checked = checked + 1;
      if ((^{ring_out_valid, ring_out_first}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("UNKNOWN at %0t: ring_out_valid=%b ring_out_first=%b", $time, ring_out_valid, ring_out_first);
      end
    end
  end

  // A run with +skip_reset never asserts either reset, so it must report unknown outputs.
  initial begin
    if ($test$plusargs("skip_reset")) begin
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end else begin
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
    end
    #40;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    // both synchronizers, the reset status crossing and the FIFO handshake
    #60;
    checking = 1'b1;
    #2000;
    checking = 1'b0;
    if (checked == 0) begin
      $display("FOURSTATE FAIL: nothing was checked");
    end else if (unknown != 0) begin
      $display("FOURSTATE FAIL: %0d unknown control outputs in %0d samples", unknown, checked);
    end else begin
      $display("FOURSTATE PASS: %0d samples, no unknown control output", checked);
    end
    $finish;
  end

endmodule
