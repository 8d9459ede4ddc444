// Beam center and tracked crop origin from the conditioned frame.
//
// Every valid beat adds its pixel sum and its column and row moments to three
// accumulators, which a start of frame clears. At the end of a complete frame the
// sums are frozen into a radix-8 divider that finds floor(16*Sx/S) and
// floor(16*Sy/S) side by side, three bits a cycle, and the last cycle applies the
// floor test and the clamp and pulses frame_done.

module fcp_centroid (
  input  logic         clk,
  input  logic         rst,
  input  logic [15:0]  in_tag,
  input  logic [143:0] in_pixels,
  input  logic [31:0]  frame_floor,
  input  logic [3:0]   cfg_crop,
  output logic [11:0]  center_x,
  output logic [11:0]  center_y,
  output logic [7:0]   tracked_x,
  output logic [7:0]   tracked_y,
  output logic         under_floor,
  output logic         frame_done
);

  localparam int LANES = 8;
  localparam int WIDTH = 18;
  localparam int TOTAL_BITS = 21;
  localparam int LANE_MOMENT_BITS = 23;
  localparam int X_MOMENT_BITS = 30;
  localparam int Y_MOMENT_BITS = 29;
  localparam int SUM_BITS = 34;
  localparam int MOMENT_BITS = 42;
  localparam int QUOTIENT_BITS = 12;
  localparam int PARTIAL_BITS = SUM_BITS + 3;
  localparam int STEPS = QUOTIENT_BITS / 3;

  // Adder words are wider than any sum here. Unused high bits are constant and vanish in synthesis.
  localparam int WORD_BITS = 48;
  localparam int MAX_ROWS = 12;

  typedef logic [WORD_BITS-1:0] word_t;
  typedef logic [MAX_ROWS-1:0][WORD_BITS-1:0] rows_t;

  // Kogge-Stone sum, so that the wide adds keep a logarithmic depth whatever adder synthesis would map
  function automatic word_t prefix_add(input word_t a, input word_t b, input logic carry_in);
    word_t carry_generate;
    word_t carry_propagate;
    word_t next_generate;
    word_t next_propagate;
    carry_generate = a & b;
    carry_propagate = a ^ b;
    carry_generate[0] = carry_generate[0] | (carry_propagate[0] & carry_in);
    for (int span = 1; span < WORD_BITS; span = span * 2) begin
      next_generate = carry_generate;
      next_propagate = carry_propagate;
      for (int i = span; i < WORD_BITS; i++) begin
        next_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i - span]);
        next_propagate[i] = carry_propagate[i] & carry_propagate[i - span];
      end
      carry_generate = next_generate;
      carry_propagate = next_propagate;
    end
    return a ^ b ^ {carry_generate[WORD_BITS-2:0], carry_in};
  endfunction

  // Brent-Kung sum for the divider, where area counts for more than the last gate levels
  function automatic word_t brent_kung_add(input word_t a, input word_t b, input logic carry_in);
    word_t carry_generate;
    word_t carry_propagate;
    int span;
    carry_generate = a & b;
    carry_propagate = a ^ b;
    carry_generate[0] = carry_generate[0] | (carry_propagate[0] & carry_in);
    for (int level = 1; (1 << level) <= WORD_BITS; level++) begin
      span = 1 << (level - 1);
      for (int i = (1 << level) - 1; i < WORD_BITS; i = i + (1 << level)) begin
        carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i - span]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i - span];
      end
    end
    for (int level = $clog2(WORD_BITS); level > 0; level--) begin
      span = 1 << (level - 1);
      for (int i = (1 << level) + span - 1; i < WORD_BITS; i = i + (1 << level)) begin
        carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i - span]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i - span];
      end
    end
    return a ^ b ^ {carry_generate[WORD_BITS-2:0], carry_in};
  endfunction

  // 3:2 compression of count rows to two
  function automatic logic [1:0][WORD_BITS-1:0] compress(input rows_t rows, input int count);
    rows_t work;
    rows_t next;
    int groups;
    work = rows;
    next = rows;
    while (count > 2) begin
      groups = count / 3;
      for (int group = 0; group < groups; group++) begin
        next[2*group] = work[3*group] ^ work[3*group + 1] ^ work[3*group + 2];
        next[2*group + 1] = ((work[3*group] & work[3*group + 1]) | (work[3*group] & work[3*group + 2]) | (work[3*group + 1] & work[3*group + 2])) << 1;
      end
      for (int row = 3 * groups; row < count; row++) begin
        next[row - groups] = work[row];
      end
      work = next;
      count = count - groups;
    end
    return {work[1], work[0]};
  endfunction

  function automatic word_t tree_sum(input rows_t rows, input int count);
    logic [1:0][WORD_BITS-1:0] pair;
    pair = compress(rows, count);
    return prefix_add(pair[0], pair[1], 1'b0);
  endfunction

  // Beat sum and lane moment
  logic                        in_valid;
  rows_t                       total_rows;
  rows_t                       lane_rows;
  logic [TOTAL_BITS-1:0]       total;
  logic [LANE_MOMENT_BITS-1:0] lane_moment;

  assign in_valid = in_tag[15];

  always_comb begin
    int count;
    for (int row = 0; row < MAX_ROWS; row++) begin
      total_rows[row] = '0;
      lane_rows[row] = '0;
    end
    count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      total_rows[lane] = word_t'(in_pixels[WIDTH*lane +: WIDTH]);
      for (int weight_bit = 0; weight_bit < 3; weight_bit++) begin
        if (lane[weight_bit]) begin
          lane_rows[count] = word_t'(in_pixels[WIDTH*lane +: WIDTH]) << weight_bit;
          count++;
        end
      end
    end
  end

  assign total = TOTAL_BITS'(tree_sum(total_rows, LANES));
  assign lane_moment = LANE_MOMENT_BITS'(tree_sum(lane_rows, MAX_ROWS));

  logic                        beat_valid;
  logic                        beat_start;
  logic                        beat_end;
  logic [7:0]                  beat_row;
  logic [4:0]                  beat_index;
  logic [TOTAL_BITS-1:0]       beat_total;
  logic [LANE_MOMENT_BITS-1:0] beat_lane_moment;

  always_ff @(posedge clk) begin
    beat_start <= in_tag[14];
    beat_end <= in_tag[13];
    beat_row <= in_tag[12:5];
    beat_index <= in_tag[4:0];
    beat_total <= total;
    beat_lane_moment <= lane_moment;
  end

  // Column and row moments of the beat, column = 8 * index + lane, kept as two rows each
  rows_t x_rows;
  rows_t y_rows;

  always_comb begin
    for (int row = 0; row < MAX_ROWS; row++) begin
      x_rows[row] = '0;
      y_rows[row] = '0;
    end
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      x_rows[bit_index] = beat_index[bit_index] ? word_t'(beat_total) << (bit_index + 3) : '0;
    end
    x_rows[5] = word_t'(beat_lane_moment);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      y_rows[bit_index] = beat_row[bit_index] ? word_t'(beat_total) << bit_index : '0;
    end
  end

  logic [1:0][WORD_BITS-1:0] x_pair;
  logic [1:0][WORD_BITS-1:0] y_pair;

  assign x_pair = compress(x_rows, 6);
  assign y_pair = compress(y_rows, 8);

  logic                     product_valid;
  logic                     product_start;
  logic                     product_end;
  logic [TOTAL_BITS-1:0]    product_total;
  logic [X_MOMENT_BITS-1:0] product_x [2];
  logic [Y_MOMENT_BITS-1:0] product_y [2];

  always_ff @(posedge clk) begin
    product_start <= beat_start;
    product_end <= beat_end;
    product_total <= beat_total;
    for (int row = 0; row < 2; row++) begin
      product_x[row] <= X_MOMENT_BITS'(x_pair[row]);
      product_y[row] <= Y_MOMENT_BITS'(y_pair[row]);
    end
  end

  logic                     moment_valid;
  logic                     moment_start;
  logic                     moment_end;
  logic [TOTAL_BITS-1:0]    moment_total;
  logic [X_MOMENT_BITS-1:0] moment_x;
  logic [Y_MOMENT_BITS-1:0] moment_y;

  always_ff @(posedge clk) begin
    moment_start <= product_start;
    moment_end <= product_end;
    moment_total <= product_total;
    moment_x <= X_MOMENT_BITS'(prefix_add(word_t'(product_x[0]), word_t'(product_x[1]), 1'b0));
    moment_y <= Y_MOMENT_BITS'(prefix_add(word_t'(product_y[0]), word_t'(product_y[1]), 1'b0));
  end

  // Frame sums, cleared by a start of frame
  logic                   frame_end;
  logic [SUM_BITS-1:0]    sum;
  logic [MOMENT_BITS-1:0] sum_x;
  logic [MOMENT_BITS-1:0] sum_y;

  always_ff @(posedge clk) begin
    if (moment_valid) begin
      sum <= SUM_BITS'(prefix_add(moment_start ? '0 : word_t'(sum), word_t'(moment_total), 1'b0));
      sum_x <= MOMENT_BITS'(prefix_add(moment_start ? '0 : word_t'(sum_x), word_t'(moment_x), 1'b0));
      sum_y <= MOMENT_BITS'(prefix_add(moment_start ? '0 : word_t'(sum_y), word_t'(moment_y), 1'b0));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      product_valid <= 1'b0;
      moment_valid <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      beat_valid <= in_valid;
      product_valid <= beat_valid;
      moment_valid <= product_valid;
      frame_end <= moment_valid && moment_end;
    end
  end

  // The frame's floor, held from its last beat on because the next frame may start at once
  logic [31:0] floor_frame;
  logic [31:0] floor_end;

  always_ff @(posedge clk) begin
    if (in_valid && in_tag[14]) begin
      floor_frame <= frame_floor;
    end
    if (in_valid && in_tag[13]) begin
      floor_end <= floor_frame;
    end
  end

  // Divider sequence: setup, then four quotient steps, the last one deciding
  logic [STEPS-1:0] phase;
  logic             deciding;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      frame_done <= 1'b0;
    end else begin
      phase <= {phase[STEPS-2:0], frame_end};
      frame_done <= deciding;
    end
  end

  assign deciding = phase[STEPS - 1];

  // Multiples of S and the floor test
  word_t                   floor_difference;
  logic [PARTIAL_BITS-1:0] divisor;
  logic [PARTIAL_BITS-1:0] divisor_3;
  logic [PARTIAL_BITS-1:0] divisor_5;
  logic [PARTIAL_BITS-1:0] divisor_7;
  logic [PARTIAL_BITS-1:0] multiple [8];
  logic                    under;

  assign floor_difference = brent_kung_add(word_t'(sum[SUM_BITS-1:2]), ~word_t'(floor_end), 1'b1);

  always_ff @(posedge clk) begin
    if (frame_end) begin
      divisor <= PARTIAL_BITS'(sum);
      divisor_3 <= PARTIAL_BITS'(brent_kung_add(word_t'(sum), word_t'(sum) << 1, 1'b0));
      divisor_5 <= PARTIAL_BITS'(brent_kung_add(word_t'(sum), word_t'(sum) << 2, 1'b0));
      divisor_7 <= PARTIAL_BITS'(brent_kung_add(word_t'(sum) << 3, ~word_t'(sum), 1'b1));
      under <= sum == '0 || floor_difference[WORD_BITS-1];
    end
  end

  assign multiple[0] = '0;
  assign multiple[1] = divisor;
  assign multiple[2] = divisor << 1;
  assign multiple[3] = divisor_3;
  assign multiple[4] = divisor << 2;
  assign multiple[5] = divisor_5;
  assign multiple[6] = divisor_3 << 1;
  assign multiple[7] = divisor_7;

  // Radix-8 steps, x and y side by side
  logic [SUM_BITS-1:0]      remainder [2];
  logic [QUOTIENT_BITS-1:0] dividend [2];
  logic [QUOTIENT_BITS-4:0] quotient [2];
  logic [SUM_BITS-1:0]      next_remainder [2];
  logic [2:0]               digit [2];
  logic [7:0]               origin [2];

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    logic [PARTIAL_BITS-1:0] partial;
    word_t                   difference [8];
    logic [7:1]              reached;

    assign partial = {remainder[axis], dividend[axis][QUOTIENT_BITS-1 -: 3]};
    assign difference[0] = word_t'(partial);

    for (genvar k = 1; k < 8; k++) begin : g_multiple
      assign difference[k] = brent_kung_add(word_t'(partial), ~word_t'(multiple[k]), 1'b1);
      assign reached[k] = !difference[k][WORD_BITS-1];
    end

    // The differences are non-negative up to the digit, so the digit is where they turn negative
    logic [7:0] chosen;

    assign chosen[0] = !reached[1];
    for (genvar k = 1; k < 7; k++) begin : g_chosen
      assign chosen[k] = reached[k] && !reached[k + 1];
    end
    assign chosen[7] = reached[7];

    assign digit[axis][2] = reached[4];
    assign digit[axis][1] = (reached[2] && !reached[4]) || reached[6];
    assign digit[axis][0] = chosen[1] || chosen[3] || chosen[5] || chosen[7];

    always_comb begin
      next_remainder[axis] = '0;
      for (int k = 0; k < 8; k++) begin
        next_remainder[axis] = next_remainder[axis] | ({SUM_BITS{chosen[k]}} & difference[k][SUM_BITS-1:0]);
      end
    end

    // Origin from floor(center / 16), which the first three steps have found
    logic [4:0] half;
    logic [7:0] limit;
    logic [8:0] offset;

    assign half = 5'(cfg_crop) + 5'd1;
    assign limit = {~cfg_crop, 4'b0};
    assign offset = {1'b0, quotient[axis][QUOTIENT_BITS-4:1]} - {1'b0, half, 3'b0};

    always_comb begin
      if (offset[8]) begin
        origin[axis] = '0;
      end else if (offset[7:0] > limit) begin
        origin[axis] = limit;
      end else begin
        origin[axis] = offset[7:0];
      end
    end
  end

  // The dividend is 16 * S_axis: its top 34 bits seed the remainder and the 12 below feed the steps

  always_ff @(posedge clk) begin
    if (frame_end) begin
      remainder[0] <= sum_x[MOMENT_BITS-1 -: SUM_BITS];
      remainder[1] <= sum_y[MOMENT_BITS-1 -: SUM_BITS];
      dividend[0] <= {sum_x[7:0], 4'b0};
      dividend[1] <= {sum_y[7:0], 4'b0};
      quotient[0] <= '0;
      quotient[1] <= '0;
    end else if (|phase) begin
      for (int axis = 0; axis < 2; axis++) begin
        remainder[axis] <= next_remainder[axis];
        dividend[axis] <= dividend[axis] << 3;
        quotient[axis] <= {quotient[axis][QUOTIENT_BITS-7:0], digit[axis]};
      end
    end
  end

  // Decision
  always_ff @(posedge clk) begin
    if (rst) begin
      center_x <= '0;
      center_y <= '0;
      tracked_x <= '0;
      tracked_y <= '0;
      under_floor <= 1'b0;
    end else if (deciding) begin
      under_floor <= under;
      if (!under) begin
        center_x <= {quotient[0], digit[0]};
        center_y <= {quotient[1], digit[1]};
        tracked_x <= origin[0];
        tracked_y <= origin[1];
      end
    end
  end

endmodule
