// Variance-stabilizing square root of four bin sums a beat.
//
// The output round(sqrt(512*(2n + 3))) equals floor((s + 1) / 2) for
// s = floor(sqrt(2048*(2n + 3))), whose radicand is n + 1 followed by a one and eleven
// zeros. Each lane finds the 17 bits of s by restoring digit recurrence, one bit
// an iteration, spread over seven stages. The last stage adds the half bit s[0]
// to the root found so far, so no separate rounding step is needed.

module fcp_sqrt (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [1:0]  in_side,
  input  logic [79:0] in_sums,
  input  logic [11:0] in_counts,
  output logic        out_valid,
  output logic [1:0]  out_side,
  output logic [63:0] out_roots,
  output logic [11:0] out_counts
);

  localparam int LATENCY = 7;

  localparam int LANES = 4;
  localparam int SUM_BITS = 20;
  localparam int ROOT_BITS = 16;
  localparam int STEPS = 17;
  localparam int HIGH_BITS = SUM_BITS + 1;
  localparam int RADICAND_BITS = 2 * STEPS;

  // Pipeline registers after iterations 3, 6, 9, 11, 13 and 15, the output register after 17.
  // The early iterations are narrow, so three of them fit in a stage.
  localparam logic [STEPS:1] CUT = 17'b0_0101_0101_0010_0100;

  // Side information delay
  logic        valid_delay [LATENCY];
  logic [1:0]  side_delay [LATENCY];
  logic [11:0] count_delay [LATENCY];

  always_ff @(posedge clk) begin
    valid_delay[0] <= in_valid;
    side_delay[0] <= in_side;
    count_delay[0] <= in_counts;
    for (int stage = 1; stage < LATENCY; stage++) begin
      valid_delay[stage] <= valid_delay[stage - 1];
      side_delay[stage] <= side_delay[stage - 1];
      count_delay[stage] <= count_delay[stage - 1];
    end
    if (rst) begin
      for (int stage = 0; stage < LATENCY; stage++) begin
        valid_delay[stage] <= 1'b0;
      end
    end
  end

  assign out_valid = valid_delay[LATENCY - 1];
  assign out_side = side_delay[LATENCY - 1];
  assign out_counts = count_delay[LATENCY - 1];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar step = 1; step <= STEPS; step++) begin : g_step
      localparam int POSITION = RADICAND_BITS - 2 * step;

      // State before and after this iteration: n + 1, remainder and root
      logic [HIGH_BITS-1:0]     high_in;
      logic [STEPS:0]           remainder_in;
      logic [STEPS-1:0]         root_in;
      logic [HIGH_BITS-1:0]     high;
      logic [STEPS:0]           remainder;
      logic [STEPS-1:0]         root;

      if (step == 1) begin : g_first
        assign high_in = HIGH_BITS'(in_sums[SUM_BITS*lane +: SUM_BITS]) + 1'b1;
        assign remainder_in = '0;
        assign root_in = '0;
      end else begin : g_next
        assign high_in = g_step[step - 1].high;
        assign remainder_in = g_step[step - 1].remainder;
        assign root_in = g_step[step - 1].root;
      end

      // Remainder with the next pair against four times the root plus one
      logic [RADICAND_BITS-1:0] radicand;
      logic [step+1:0]          widened;
      logic [step:0]            trial;
      logic [step+2:0]          difference;
      logic                     take;
      logic [step:0]            next_remainder;
      logic [STEPS-1:0]         next_root;

      assign radicand = {1'b0, high_in, 1'b1, 11'b0};
      assign widened = (step + 2)'({remainder_in, radicand[POSITION +: 2]});
      assign trial = (step + 1)'({root_in, 2'b01});
      assign difference = {1'b0, widened} - {2'b0, trial};
      assign take = !difference[step + 2];
      assign next_remainder = take ? difference[step:0] : widened[step:0];
      assign next_root = {root_in[STEPS-2:0], take};

      if (CUT[step]) begin : g_register
        always_ff @(posedge clk) begin
          high <= high_in;
          remainder <= (STEPS + 1)'(next_remainder);
          root <= next_root;
        end
      end else begin : g_pass
        assign high = high_in;
        assign remainder = (STEPS + 1)'(next_remainder);
        assign root = next_root;
      end
    end

    // Rounding: floor((s + 1) / 2) is the root before the last step plus the half bit
    logic [ROOT_BITS-1:0] truncated;
    logic [ROOT_BITS-1:0] rounded_up;
    logic [ROOT_BITS-1:0] result;

    assign truncated = g_step[STEPS - 1].root[ROOT_BITS-1:0];
    assign rounded_up = truncated + 1'b1;

    always_ff @(posedge clk) begin
      result <= g_step[STEPS].root[0] ? rounded_up : truncated;
    end

    assign out_roots[ROOT_BITS*lane +: ROOT_BITS] = result;
  end

endmodule
