// Scan shift through every chain of a gate-level fcp netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int DEPTH = 4096;

  reg          clk = 1'b0;
  reg          ring_clk = 1'b0;
  reg          scan_en = 1'b0;
  reg  [15:0]  scan_in = 16'bx;
  wire [15:0]  scan_out;
  wire         m_axis_tvalid;
  wire [63:0]  m_axis_tdata;
  wire [12:0]  m_axis_tuser;
  wire         m_axis_tlast;
  wire         ring_out_valid;
  wire         ring_out_first;
  wire [15:0]  ring_out_data;

  fcp dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tdata  (128'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .ring_in_valid (1'b0),
    .ring_in_first (1'b0),
    .ring_in_data  (16'b0),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks
  // The ring clock runs at its own, unrelated period, so a chain that strays into the
  // other domain comes out with the wrong number of bits.
  real clk_half = 5.0;
  real ring_half = 6.5;
  always #(clk_half) clk = !clk;
  always #(ring_half) ring_clk = !ring_clk;

  // Chain list
  integer length [0:CHAINS-1];
  integer on_ring [0:CHAINS-1];
  integer pattern_bits = 128;
  reg [8*64-1:0] key;
  integer value;

  // Shift state
  reg     sent [0:CHAINS-1][0:DEPTH-1];
  integer cycle [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer first_error [0:CHAINS-1];
  integer first_known [0:CHAINS-1];
  reg [31:0] lfsr [0:CHAINS-1];
  integer k;
  reg     expected;

  initial begin
    for (k = 0; k < CHAINS; k = k + 1) begin
      $sformat(key, "length%0d=%%d", k);
      if (!$value$plusargs(key, value)) begin
        $display("SCAN SHIFT FAIL: no length given for chain %0d", k);
        $finish;
      end
      length[k] = value;
      $sformat(key, "ring%0d=%%d", k);
      value = 0;
      if ($value$plusargs(key, value)) begin
      end
      on_ring[k] = value;
      if (length[k] < 1 || length[k] + pattern_bits > DEPTH) begin
        $display("SCAN SHIFT FAIL: chain %0d length %0d is outside 1 to %0d", k, length[k], DEPTH - pattern_bits);
        $finish;
      end
      cycle[k] = 0;
      compared[k] = 0;
      errors[k] = 0;
      first_error[k] = -1;
      first_known[k] = -1;
      lfsr[k] = 32'h1234_5678 ^ (32'h9e37_79b9 * (k + 1));
    end
    #1 scan_en = 1'b1;
  end

  // One shift step of chain c, at the falling edge of its clock
  // scan_out is sampled first, then the next bit goes to scan_in for the coming rising edge.
  // Flops start unknown, so the first known bit at scan_out also gives the chain length.
  task automatic step(input integer c);
    if (scan_out[c] !== 1'bx && first_known[c] < 0)
      first_known[c] = cycle[c];
    if (cycle[c] >= length[c] && compared[c] < pattern_bits) begin
      expected = sent[c][cycle[c] - length[c]] ^ length[c][0];
      if (scan_out[c] !== expected) begin
        errors[c] = errors[c] + 1;
        if (first_error[c] < 0)
          first_error[c] = cycle[c];
      end
      compared[c] = compared[c] + 1;
    end
    lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
    sent[c][cycle[c]] = lfsr[c][0];
    scan_in[c] = lfsr[c][0];
    cycle[c] = cycle[c] + 1;
  endtask

  always @(negedge clk)
    if (scan_en)
      for (int c = 0; c < CHAINS; c = c + 1)
        if (!on_ring[c])
          step(c);

  always @(negedge ring_clk)
    if (scan_en)
      for (int c = 0; c < CHAINS; c = c + 1)
        if (on_ring[c])
          step(c);

  // Verdict
  integer done;
  integer failed;
  string  note;
  initial begin
    done = 0;
    while (!done) begin
      #100;
      done = 1;
      for (int c = 0; c < CHAINS; c = c + 1)
        if (compared[c] < pattern_bits)
          done = 0;
    end
    failed = 0;
    for (int c = 0; c < CHAINS; c = c + 1) begin
      note = "";
      if (errors[c] != 0)
        $sformat(note, ", first at cycle %0d", first_error[c]);
      else if (first_known[c] != length[c])
        note = ", length differs";
      if (note != "")
        failed = failed + 1;
      $display("chain %2d  %-8s length %4d  inverted %0d  first known bit at cycle %4d  %0d bits compared, %0d wrong%0s",
        c, on_ring[c] ? "ring_clk" : "clk", length[c], length[c] % 2, first_known[c], compared[c], errors[c], note);
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
