// Vertical half of the 2 x 2 bins (stages S14 and S15)
//
// Even crop rows store their pair sums and counts in the two bin SRAMs at word j (the output beat),
// and odd crop rows read word j back at the same pipeline edge (S14). Using one edge for both keeps
// the last write of an even row and the first read of the next odd row in order even at W = 256,
// where they fall on consecutive cycles. The odd row then adds its own pairs to form the bins (S15).

module fcp_bin (
  input  logic         clk,
  input  logic         stage_clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic         in_odd,
  input  logic [4:0]   in_beat,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [75:0]  in_sums,
  input  logic [7:0]   in_counts,

  output logic         s14_valid,
  output logic         out_valid,
  output logic [1:0]   out_side,
  output logic [79:0]  out_sums,
  output logic [11:0]  out_counts
);

  logic        write;
  logic        read;
  logic [45:0] write_data [2];
  logic [45:0] read_data [2];

  logic [1:0]  side_s14;
  logic [75:0] sums_s14;
  logic [7:0]  counts_s14;

  logic [18:0] stored_sum [4];
  logic [1:0]  stored_count [4];

  // S14 SRAM access
  // Word j of ram r holds bins 4j+2r and 4j+2r+1, each as {count, sum}, with the top bits unused.
  assign write = in_valid & !in_odd;
  assign read = in_valid & in_odd;

  for (genvar r = 0; r < 2; r++) begin : g_word
    assign write_data[r] = {4'd0,
                            in_counts[4*r+2 +: 2], in_sums[38*r+19 +: 19],
                            in_counts[4*r +: 2], in_sums[38*r +: 19]};
  end

  fcp_sram_bin u_bin_ram0 (
    .clk        (clk),
    .rst        (rst),
    .test_enable(scan_en),
    .read       (read),
    .write      (write),
    .address    (in_beat),
    .write_data (write_data[0]),
    .read_data  (read_data[0])
  );

  fcp_sram_bin u_bin_ram1 (
    .clk        (clk),
    .rst        (rst),
    .test_enable(scan_en),
    .read       (read),
    .write      (write),
    .address    (in_beat),
    .write_data (write_data[1]),
    .read_data  (read_data[1])
  );

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      s14_valid <= 1'b0;
    end else begin
      s14_valid <= read;
    end
  end

  always_ff @(posedge stage_clk) begin
    side_s14 <= {in_last, in_first};
    sums_s14 <= in_sums;
    counts_s14 <= in_counts;
  end

  // S15 bin sums
  for (genvar q = 0; q < 4; q++) begin : g_stored
    assign stored_sum[q] = read_data[q/2][21*(q%2) +: 19];
    assign stored_count[q] = read_data[q/2][21*(q%2)+19 +: 2];
  end

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s14_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    out_side <= side_s14;
    for (int q = 0; q < 4; q++) begin
      out_sums[20*q +: 20] <= 20'(stored_sum[q]) + 20'(sums_s14[19*q +: 19]);
      out_counts[3*q +: 3] <= 3'(stored_count[q]) + 3'(counts_s14[2*q +: 2]);
    end
  end

endmodule
