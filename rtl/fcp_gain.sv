// Flat-field gain correction (stages S3 to S5)
//
// The four 16-entry factor tables (U1.11) live here, written by the register file. The beat's tile
// picks one table, each lane picks its factor by gain code (S3), and the twelve partial products
// of count and factor are reduced to a sum and a carry row (S4). Adding those gives the product,
// which drops nine fraction bits rounding half to even and saturates to the 18-bit quarter-count
// range (S5).

module fcp_gain (
  input  logic         clk,
  input  logic         stage_clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [15:0]  in_tag,
  input  logic [127:0] in_data,
  input  logic [7:0]   in_mask,
  input  logic [31:0]  in_codes,
  output logic [15:0]  out_tag,
  output logic [143:0] out_pixels,
  output logic [7:0]   out_mask,

  input  logic         gain_we,
  input  logic [5:0]   gain_addr,
  input  logic [11:0]  gain_wdata,
  output logic [11:0]  gain_rdata
);

  logic [63:0] entry_clk;
  logic [5:0]  entry_addr;
  logic [11:0] entry_data;
  logic [11:0] factors [64];
  logic [11:0] tile_factors [16];

  logic [15:0]  tag_s3;
  logic [127:0] data_s3;
  logic [7:0]   mask_s3;
  logic [11:0]  factor_s3 [8];

  logic [15:0]  tag_s4;
  logic [7:0]   mask_s4;
  logic [27:0]  partial [8][12];
  logic [27:0]  level1 [8][8];
  logic [27:0]  level2 [8][6];
  logic [27:0]  level3 [8][4];
  logic [27:0]  level4 [8][3];
  logic [27:0]  sum_row [8];
  logic [27:0]  carry_row [8];
  logic [27:0]  sum_s4 [8];
  logic [27:0]  carry_s4 [8];

  logic [9:0]   product_low [8];
  logic [27:0]  round_row [8];
  logic [27:0]  rounded_sum [8];
  logic [27:0]  rounded_carry [8];
  logic [27:0]  rounded [8];

  // Carry-save adder, three rows in, sum and carry rows out. No carry is lost at the top because
  // every row stays below 2^28 (the largest product plus 256).
  function automatic logic [55:0] compress(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
    logic [27:0] sum;
    logic [27:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Factor tables
  // Each entry has its own clock gate, so an entry needs no hold or reset multiplexer and all of
  // them share one data input.
  assign entry_data = rst ? 12'h800 : gain_wdata;

  // The register file holds its address from decode until the response is sent, so a copy taken
  // every cycle beside the table serves the write decode and the read-back one cycle later, and
  // the address no longer crosses the logic band and the 64-entry multiplexer in one cycle.
  always_ff @(posedge clk) begin
    entry_addr <= gain_addr;
  end

  for (genvar i = 0; i < 64; i++) begin : g_entry
    logic [11:0] factor;

    fcp_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     ((gain_we & (entry_addr == 6'(i))) | rst),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      factor <= entry_data;
    end

    assign factors[i] = factor;
  end

  // Read-back word, sampled every cycle at the registered address
  always_ff @(posedge clk) begin
    gain_rdata <= factors[entry_addr];
  end

  // S3 factor pick
  for (genvar e = 0; e < 16; e++) begin : g_tile_pick
    assign tile_factors[e] = factors[{in_tag[4:3], 4'(e)}];
  end

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      tag_s3 <= '0;
    end else begin
      tag_s3 <= in_tag;
    end
  end

  always_ff @(posedge stage_clk) begin
    data_s3 <= in_data;
    mask_s3 <= in_mask;
    for (int l = 0; l < 8; l++) begin
      factor_s3[l] <= tile_factors[in_codes[4*l +: 4]];
    end
  end

  // S4 product
  always_ff @(posedge stage_clk) begin
    if (rst) begin
      tag_s4 <= '0;
    end else begin
      tag_s4 <= tag_s3;
    end
  end

  // Partial product tree, twelve rows down to two in five levels
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      for (int i = 0; i < 12; i++) begin
        partial[l][i] = factor_s3[l][i] ? (28'(data_s3[16*l +: 16]) << i) : 28'd0;
      end

      for (int k = 0; k < 4; k++) begin
        {level1[l][2*k+1], level1[l][2*k]} = compress(partial[l][3*k], partial[l][3*k+1], partial[l][3*k+2]);
      end

      for (int k = 0; k < 2; k++) begin
        {level2[l][2*k+1], level2[l][2*k]} = compress(level1[l][3*k], level1[l][3*k+1], level1[l][3*k+2]);
      end
      level2[l][4] = level1[l][6];
      level2[l][5] = level1[l][7];

      for (int k = 0; k < 2; k++) begin
        {level3[l][2*k+1], level3[l][2*k]} = compress(level2[l][3*k], level2[l][3*k+1], level2[l][3*k+2]);
      end

      {level4[l][1], level4[l][0]} = compress(level3[l][0], level3[l][1], level3[l][2]);
      level4[l][2] = level3[l][3];

      {carry_row[l], sum_row[l]} = compress(level4[l][0], level4[l][1], level4[l][2]);
    end
  end

  always_ff @(posedge stage_clk) begin
    mask_s4 <= mask_s3;
    for (int l = 0; l < 8; l++) begin
      sum_s4[l] <= sum_row[l];
      carry_s4[l] <= carry_row[l];
    end
  end

  // S5 rounding and saturation
  // Adding 255 plus the quotient's last bit (product bit 9) before the shift rounds half to even.
  // That bit comes from the low ten bits alone, so the correction joins the sum and carry rows as
  // a third row and one adder remains.
  for (genvar l = 0; l < 8; l++) begin : g_round
    assign product_low[l] = sum_s4[l][9:0] + carry_s4[l][9:0];
    assign round_row[l] = product_low[l][9] ? 28'd256 : 28'd255;
    assign {rounded_carry[l], rounded_sum[l]} = compress(sum_s4[l], carry_s4[l], round_row[l]);
    assign rounded[l] = rounded_sum[l] + rounded_carry[l];
  end

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      out_tag <= '0;
    end else begin
      out_tag <= tag_s4;
    end
  end

  always_ff @(posedge stage_clk) begin
    out_mask <= mask_s4;
    for (int l = 0; l < 8; l++) begin
      out_pixels[18*l +: 18] <= rounded[l][27] ? 18'h3ffff : rounded[l][26:9];
    end
  end

endmodule
