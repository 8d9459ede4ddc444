// Mask and gain map reads (stages S1 and S2)
//
// Every accepted beat reads its frame row from the mask SRAM, and gain SRAM t is read on the beats of
// tile t, at the edge that registers the beat (S1). In the next cycle the row is cut down to the
// beat's eight mask bits and eight 4-bit gain codes, and registered with the beat (S2). While the
// pipeline is drained the register file reaches the same macros for whole-row map loads and reads.

module fcp_map (
  input  logic         clk,
  input  logic         stage_clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [15:0]  in_tag,
  input  logic [127:0] in_data,
  output logic [15:0]  out_tag,
  output logic [127:0] out_data,
  output logic [7:0]   out_mask,
  output logic [31:0]  out_codes,

  input  logic [2:0]   map_select,
  input  logic [7:0]   map_row,
  input  logic [255:0] map_wdata,
  input  logic         map_write,
  input  logic         map_read,
  output logic [255:0] map_rdata,
  output logic         map_rdata_valid
);

  logic         map_access;
  logic [7:0]   address;
  logic [4:0]   read_ram;
  logic [4:0]   write_ram;
  logic [4:0]   port_ram;
  logic [255:0] ram_data [5];
  logic [4:0]   rdata_ram;

  logic [15:0]  tag_s1;
  logic [127:0] data_s1;
  logic [7:0]   mask_slice;
  logic [31:0]  tile_codes [4];
  logic [31:0]  codes_slice;

  // Macro access
  // Map access and streaming never overlap, because the register file only issues map pulses
  // while the pipeline is drained.
  assign map_access = map_write | map_read;
  assign address = map_access ? map_row : in_tag[12:5];

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      port_ram[i] = (map_select == 3'(i));
    end
  end

  assign read_ram[0] = in_tag[15] | (map_read & port_ram[0]);
  assign write_ram[0] = map_write & port_ram[0];

  for (genvar t = 0; t < 4; t++) begin : g_gain_access
    assign read_ram[t+1] = (in_tag[15] & (in_tag[4:3] == 2'(t))) | (map_read & port_ram[t+1]);
    assign write_ram[t+1] = map_write & port_ram[t+1];
  end

  fcp_sram_map u_mask_ram (
    .clk        (clk),
    .rst        (rst),
    .test_enable(scan_en),
    .read       (read_ram[0]),
    .write      (write_ram[0]),
    .address    (address),
    .write_data (map_wdata),
    .read_data  (ram_data[0])
  );

  fcp_sram_map u_gain_ram0 (
    .clk        (clk),
    .rst        (rst),
    .test_enable(scan_en),
    .read       (read_ram[1]),
    .write      (write_ram[1]),
    .address    (address),
    .write_data (map_wdata),
    .read_data  (ram_data[1])
  );

  fcp_sram_map u_gain_ram1 (
    .clk        (clk),
    .rst        (rst),
    .test_enable(scan_en),
    .read       (read_ram[2]),
    .write      (write_ram[2]),
    .address    (address),
    .write_data (map_wdata),
    .read_data  (ram_data[2])
  );

  fcp_sram_map u_gain_ram2 (
    .clk        (clk),
    .rst        (rst),
    .test_enable(scan_en),
    .read       (read_ram[3]),
    .write      (write_ram[3]),
    .address    (address),
    .write_data (map_wdata),
    .read_data  (ram_data[3])
  );

  fcp_sram_map u_gain_ram3 (
    .clk        (clk),
    .rst        (rst),
    .test_enable(scan_en),
    .read       (read_ram[4]),
    .write      (write_ram[4]),
    .address    (address),
    .write_data (map_wdata),
    .read_data  (ram_data[4])
  );

  // Register file read-back
  always_ff @(posedge clk) begin
    if (rst) begin
      map_rdata_valid <= 1'b0;
    end else begin
      map_rdata_valid <= map_read;
    end
  end

  always_ff @(posedge clk) begin
    if (map_read) begin
      rdata_ram <= port_ram;
    end
  end

  always_comb begin
    map_rdata = '0;
    for (int i = 0; i < 5; i++) begin
      map_rdata = map_rdata | (ram_data[i] & {256{rdata_ram[i]}});
    end
  end

  // S1 beat register
  always_ff @(posedge stage_clk) begin
    if (rst) begin
      tag_s1 <= '0;
    end else begin
      tag_s1 <= in_tag;
    end
  end

  always_ff @(posedge stage_clk) begin
    data_s1 <= in_data;
  end

  // Row slices
  // Beat b covers mask bits 8b..8b+7 and, in gain SRAM b/8, codes of columns 64t + 8(b mod 8) + l.
  assign mask_slice = ram_data[0][8*tag_s1[4:0] +: 8];

  for (genvar t = 0; t < 4; t++) begin : g_gain_slice
    assign tile_codes[t] = ram_data[t+1][32*tag_s1[2:0] +: 32];
  end

  assign codes_slice = tile_codes[tag_s1[4:3]];

  // S2 beat register
  always_ff @(posedge stage_clk) begin
    if (rst) begin
      out_tag <= '0;
    end else begin
      out_tag <= tag_s1;
    end
  end

  always_ff @(posedge stage_clk) begin
    out_data <= data_s1;
    out_mask <= mask_slice;
    out_codes <= codes_slice;
  end

endmodule
