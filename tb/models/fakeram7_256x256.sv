// Behavioral model of the kit's 256 x 256 single-port SRAM, in which a write replaces the word

module fakeram7_256x256 #(
  parameter BITS = 256,
  parameter WORD_DEPTH = 256,
  parameter ADDR_WIDTH = 8,
  parameter corrupt_mem_on_X_p = 1
) (
  output reg [BITS-1:0]       rd_out,
  input      [ADDR_WIDTH-1:0] addr_in,
  input                       we_in,
  input      [BITS-1:0]       wd_in,
  input                       clk,
  input                       ce_in
);

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  // Read data is only defined after a read, so any other cycle leaves noise on rd_out.
  function automatic [BITS-1:0] noise();
    reg [BITS+31:0] wide;
    for (int i = 0; i < BITS; i += 32) begin
      wide[i +: 32] = $urandom;
    end
    return wide[BITS-1:0];
  endfunction

  always @(posedge clk) begin
    if (ce_in) begin
      if (corrupt_mem_on_X_p && ((^we_in === 1'bx) || (^addr_in === 1'bx))) begin
        for (int i = 0; i < WORD_DEPTH; i++) begin
          mem[i] <= 'x;
        end
        rd_out <= 'x;
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= noise();
      end else begin
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= noise();
    end
  end

endmodule
