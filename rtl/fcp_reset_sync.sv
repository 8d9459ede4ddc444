// Reset synchronizer, asynchronous active-low pin to synchronous active-high reset

module fcp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage1;
  logic stage2;

  // No asynchronous clear, because the kit's scan flops have none. rst rises two clk edges after the pin falls.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign rst = !stage2;

endmodule
