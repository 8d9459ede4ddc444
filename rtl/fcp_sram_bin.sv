// Bin SRAM macro with its own clock gate

module fcp_sram_bin (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        read,
  input  logic        write,
  input  logic [4:0]  address,
  input  logic [45:0] write_data,
  output logic [45:0] read_data
);

  logic access;
  logic sram_clk;

  assign access = read | write;

  fcp_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (access | rst),
    .test_enable(test_enable),
    .gated_clk  (sram_clk)
  );

  fakeram_32x46 u_sram (
    .rd_out (read_data),
    .addr_in(address),
    .we_in  (write),
    .wd_in  (write_data),
    .clk    (sram_clk),
    .ce_in  (access)
  );

endmodule
