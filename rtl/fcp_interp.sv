// Masked-pixel interpolation for the eight lanes of a beat.
//
// A beat waits one cycle for the next beat, so that every lane sees three beats
// of its row and picks the nearest measured pixel within REACH columns on each
// side. The weighted sum of the two is divided by the distance sum with a
// truncated reciprocal product, and a remainder check corrects the estimate and
// rounds half to even. A measured pixel takes the same path as the mean of two
// equal neighbours, so every lane has the same latency.

module fcp_interp #(
  parameter int REACH = 6
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [15:0]  in_tag,
  input  logic [143:0] in_pixels,
  input  logic [7:0]   in_mask,
  output logic [15:0]  out_tag,
  output logic [143:0] out_pixels,
  output logic [7:0]   out_mask
);

  localparam int LATENCY = 6;

  localparam int LANES = 8;
  localparam int WIDTH = 18;
  localparam int WINDOW = 3 * LANES;
  localparam int DISTANCE_BITS = $clog2(REACH + 1);
  localparam int DIVISOR_BITS = $clog2(2 * REACH + 1);
  localparam int NUMERATOR_BITS = WIDTH + DIVISOR_BITS;
  localparam int NUMERATOR_ROWS = 2 * DISTANCE_BITS;

  // The estimate is floor(numerator * reciprocal / 2^(19 + e)) with e = floor(log2(divisor))
  // and reciprocal = floor((2^(19 + e) - 1) / divisor), which lies in [2^18, 2^19).
  // Partial-product columns below DROP are never formed. The estimate is then 0 to 3
  // below the true quotient for every numerator up to 262143 * divisor and every
  // divisor from 2 to 16, so the remainder is below 4 * divisor and fits six bits.
  localparam int RECIPROCAL_BITS = 18;
  localparam int QUOTIENT_SHIFT = RECIPROCAL_BITS + 1;
  localparam int EXPONENT_MAX = DIVISOR_BITS - 1;
  localparam int PRODUCT_BITS = QUOTIENT_SHIFT + EXPONENT_MAX + WIDTH;
  localparam int PRODUCT_ROWS = RECIPROCAL_BITS + 1;
  localparam int DROP = 17;
  localparam int REMAINDER_BITS = 6;
  localparam int THRESHOLD_BITS = REMAINDER_BITS + 1;

  // Divider tables
  function automatic int exponent_of(input int divisor);
    int exponent;
    exponent = 0;
    while ((2 << exponent) <= divisor) begin
      exponent++;
    end
    return exponent;
  endfunction

  function automatic logic [RECIPROCAL_BITS-1:0] reciprocal_of(input int divisor);
    longint scale;
    scale = longint'(1) << (QUOTIENT_SHIFT + exponent_of(divisor));
    return RECIPROCAL_BITS'((scale - 1) / divisor);
  endfunction

  localparam int TABLE_BITS = (2 * REACH + 1) * RECIPROCAL_BITS;

  function automatic logic [TABLE_BITS-1:0] reciprocal_table();
    logic [TABLE_BITS-1:0] entries;
    entries = '0;
    for (int d = 2; d <= 2 * REACH; d++) begin
      entries[RECIPROCAL_BITS*d +: RECIPROCAL_BITS] = reciprocal_of(d);
    end
    return entries;
  endfunction

  localparam logic [TABLE_BITS-1:0] RECIPROCALS = reciprocal_table();
  localparam logic [PRODUCT_BITS-1:0] KEEP = ~((PRODUCT_BITS'(1) << DROP) - 1);

  // Adder words, wide enough for the reciprocal product
  typedef logic [PRODUCT_BITS-1:0] word_t;
  typedef logic [PRODUCT_ROWS-1:0][PRODUCT_BITS-1:0] rows_t;

  // Kogge-Stone sum, so that the wide adds keep a logarithmic depth whatever adder synthesis would map
  function automatic word_t prefix_add(input word_t a, input word_t b);
    word_t carry_generate;
    word_t carry_propagate;
    word_t next_generate;
    word_t next_propagate;
    carry_generate = a & b;
    carry_propagate = a ^ b;
    for (int span = 1; span < PRODUCT_BITS; span = span * 2) begin
      next_generate = carry_generate;
      next_propagate = carry_propagate;
      for (int i = span; i < PRODUCT_BITS; i++) begin
        next_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i - span]);
        next_propagate[i] = carry_propagate[i] & carry_propagate[i - span];
      end
      carry_generate = next_generate;
      carry_propagate = next_propagate;
    end
    return a ^ b ^ {carry_generate[PRODUCT_BITS-2:0], 1'b0};
  endfunction

  // 3:2 compression of count rows to two
  function automatic logic [1:0][PRODUCT_BITS-1:0] compress(input rows_t rows, input int count);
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

  // Beat later directly follows beat earlier in the same row of the same frame
  function automatic logic follows(input logic [15:0] earlier, input logic [15:0] later);
    logic same_row;
    logic adjacent;
    same_row = earlier[12:5] == later[12:5];
    adjacent = {1'b0, later[4:0]} == {1'b0, earlier[4:0]} + 6'd1;
    return earlier[15] && later[15] && !later[14] && same_row && adjacent;
  endfunction

  // Tag and mask delay
  logic [15:0] tag_delay [LATENCY];
  logic [7:0]  mask_delay [LATENCY];

  always_ff @(posedge clk) begin
    tag_delay[0] <= in_tag;
    mask_delay[0] <= in_mask;
    for (int stage = 1; stage < LATENCY; stage++) begin
      tag_delay[stage] <= tag_delay[stage - 1];
      mask_delay[stage] <= mask_delay[stage - 1];
    end
    if (rst) begin
      for (int stage = 0; stage < LATENCY; stage++) begin
        tag_delay[stage][15] <= 1'b0;
      end
    end
  end

  assign out_tag = tag_delay[LATENCY - 1];
  assign out_mask = mask_delay[LATENCY - 1];

  // Current and previous beat
  logic [143:0] beat_pixels;
  logic [143:0] prev_pixels;
  logic         beat_joined;

  always_ff @(posedge clk) begin
    beat_pixels <= in_pixels;
    prev_pixels <= beat_pixels;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_joined <= 1'b0;
    end else begin
      beat_joined <= follows(tag_delay[0], in_tag);
    end
  end

  // Three-beat window: previous, current and next beat, the next one still at the input
  logic              next_joined;
  logic [WINDOW-1:0] measured;
  logic [WIDTH-1:0]  window [WINDOW];

  assign next_joined = follows(tag_delay[0], in_tag);
  assign measured[LANES-1:0] = ~mask_delay[1] & {LANES{beat_joined}};
  assign measured[2*LANES-1:LANES] = ~mask_delay[0];
  assign measured[3*LANES-1:2*LANES] = ~in_mask & {LANES{next_joined}};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_window
    assign window[lane] = prev_pixels[WIDTH*lane +: WIDTH];
    assign window[LANES + lane] = beat_pixels[WIDTH*lane +: WIDTH];
    assign window[2*LANES + lane] = in_pixels[WIDTH*lane +: WIDTH];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int CENTER = LANES + lane;

    // Nearest measured pixel each side
    logic [REACH-1:0]         left_pick;
    logic [REACH-1:0]         right_pick;
    logic                     left_found;
    logic                     right_found;
    logic [WIDTH-1:0]         left_value;
    logic [WIDTH-1:0]         right_value;
    logic [DISTANCE_BITS-1:0] left_distance;
    logic [DISTANCE_BITS-1:0] right_distance;

    always_comb begin
      left_found = 1'b0;
      right_found = 1'b0;
      for (int k = 1; k <= REACH; k++) begin
        left_pick[k - 1] = measured[CENTER - k] && !left_found;
        right_pick[k - 1] = measured[CENTER + k] && !right_found;
        left_found = left_found || measured[CENTER - k];
        right_found = right_found || measured[CENTER + k];
      end
    end

    always_comb begin
      left_value = '0;
      right_value = '0;
      left_distance = '0;
      right_distance = '0;
      for (int k = 1; k <= REACH; k++) begin
        left_value = left_value | ({WIDTH{left_pick[k - 1]}} & window[CENTER - k]);
        right_value = right_value | ({WIDTH{right_pick[k - 1]}} & window[CENTER + k]);
        left_distance = left_distance | ({DISTANCE_BITS{left_pick[k - 1]}} & DISTANCE_BITS'(k));
        right_distance = right_distance | ({DISTANCE_BITS{right_pick[k - 1]}} & DISTANCE_BITS'(k));
      end
    end

    // Operands of the weighted mean
    logic                     self_measured;
    logic                     both_found;
    logic [WIDTH-1:0]         pick_a;
    logic [WIDTH-1:0]         pick_b;
    logic [DISTANCE_BITS-1:0] pick_weight_a;
    logic [DISTANCE_BITS-1:0] pick_weight_b;
    logic [DIVISOR_BITS-1:0]  pick_divisor;

    assign self_measured = !mask_delay[0][lane];
    assign both_found = left_found && right_found && !self_measured;

    always_ff @(posedge clk) begin
      if (self_measured) begin
        pick_a <= window[CENTER];
        pick_b <= window[CENTER];
      end else begin
        pick_a <= left_found ? left_value : right_value;
        pick_b <= right_found ? right_value : left_value;
      end
      pick_weight_a <= both_found ? right_distance : DISTANCE_BITS'(1);
      pick_weight_b <= both_found ? left_distance : DISTANCE_BITS'(1);
      pick_divisor <= both_found ? DIVISOR_BITS'(left_distance) + DIVISOR_BITS'(right_distance) : DIVISOR_BITS'(2);
    end

    // Weighted sum from partial products
    rows_t                        numerator_rows;
    logic [1:0][PRODUCT_BITS-1:0] numerator_pair;
    logic [NUMERATOR_BITS-1:0]    numerator;

    always_comb begin
      for (int row = 0; row < PRODUCT_ROWS; row++) begin
        numerator_rows[row] = '0;
      end
      for (int bit_index = 0; bit_index < DISTANCE_BITS; bit_index++) begin
        numerator_rows[bit_index] = pick_weight_a[bit_index] ? word_t'(pick_a) << bit_index : '0;
        numerator_rows[DISTANCE_BITS + bit_index] = pick_weight_b[bit_index] ? word_t'(pick_b) << bit_index : '0;
      end
    end

    assign numerator_pair = compress(numerator_rows, NUMERATOR_ROWS);
    assign numerator = NUMERATOR_BITS'(prefix_add(numerator_pair[0], numerator_pair[1]));

    // Reciprocal of the divisor
    logic [RECIPROCAL_BITS-1:0] reciprocal;

    always_comb begin
      reciprocal = '0;
      for (int d = 2; d <= 2 * REACH; d++) begin
        if (pick_divisor == DIVISOR_BITS'(d)) begin
          reciprocal = RECIPROCALS[RECIPROCAL_BITS*d +: RECIPROCAL_BITS];
        end
      end
    end

    logic [NUMERATOR_BITS-1:0]  sum_numerator;
    logic [DIVISOR_BITS-1:0]    sum_divisor;
    logic [RECIPROCAL_BITS-1:0] sum_reciprocal;

    always_ff @(posedge clk) begin
      sum_numerator <= numerator;
      sum_divisor <= pick_divisor;
      sum_reciprocal <= reciprocal;
    end

    // Reciprocal product, the top row being the reciprocal's leading one
    rows_t                        product_rows;
    logic [1:0][PRODUCT_BITS-1:0] product_pair;

    always_comb begin
      for (int row = 0; row < RECIPROCAL_BITS; row++) begin
        product_rows[row] = sum_reciprocal[row] ? (word_t'(sum_numerator) << row) & KEEP : '0;
      end
      product_rows[RECIPROCAL_BITS] = (word_t'(sum_numerator) << RECIPROCAL_BITS) & KEEP;
    end

    assign product_pair = compress(product_rows, PRODUCT_ROWS);

    logic [PRODUCT_BITS-1:DROP]  product_sum;
    logic [PRODUCT_BITS-1:DROP]  product_carry;
    logic [REMAINDER_BITS-1:0]   product_low;
    logic [DIVISOR_BITS-1:0]     product_divisor;

    always_ff @(posedge clk) begin
      product_sum <= product_pair[0][PRODUCT_BITS-1:DROP];
      product_carry <= product_pair[1][PRODUCT_BITS-1:DROP];
      product_low <= sum_numerator[REMAINDER_BITS-1:0];
      product_divisor <= sum_divisor;
    end

    // Quotient estimate and the low bits of its multiple of the divisor
    word_t                      product_word;
    logic [PRODUCT_BITS-1:DROP] product;
    logic [WIDTH-1:0]           shifted;
    logic [WIDTH-1:0]           estimate;
    logic [REMAINDER_BITS-1:0]  estimate_low;
    logic [REMAINDER_BITS-1:0]  estimate_back;
    logic [DIVISOR_BITS-1:0]    estimate_divisor;

    assign product_word = prefix_add({product_sum, DROP'(0)}, {product_carry, DROP'(0)});
    assign product = product_word[PRODUCT_BITS-1:DROP];

    // The shift is floor(log2(divisor)), the divisor's leading one
    always_comb begin
      shifted = product[QUOTIENT_SHIFT + 1 +: WIDTH];
      for (int e = 2; e <= EXPONENT_MAX; e++) begin
        if (product_divisor[e]) begin
          shifted = product[QUOTIENT_SHIFT + e +: WIDTH];
        end
      end
    end

    always_ff @(posedge clk) begin
      estimate <= shifted;
      estimate_low <= product_low;
      estimate_back <= REMAINDER_BITS'(shifted[REMAINDER_BITS-1:0] * product_divisor);
      estimate_divisor <= product_divisor;
    end

    // Remainder correction and rounding
    logic [REMAINDER_BITS-1:0] remainder;
    logic [THRESHOLD_BITS-1:0] twice;
    logic [THRESHOLD_BITS-1:0] odd_multiple [4];
    logic [3:0]                reached;
    logic [3:0]                equal;
    logic [2:0]                step;
    logic                      tie;
    logic [3:0]                low_sum;
    logic [WIDTH-1:3]          high_next;
    logic [WIDTH-1:0]          quotient;
    logic [WIDTH-1:0]          result;

    assign remainder = estimate_low - estimate_back;
    assign twice = {remainder, 1'b0};

    // Each odd multiple of the divisor that twice the remainder reaches adds one, so a
    // remainder of exactly half rounds up. That is a tie, and the quotient is then odd
    // exactly when it must come down, which clearing bit 0 does.
    for (genvar m = 0; m < 4; m++) begin : g_threshold
      assign odd_multiple[m] = THRESHOLD_BITS'(estimate_divisor) * THRESHOLD_BITS'(2 * m + 1);
      assign reached[m] = twice >= odd_multiple[m];
      assign equal[m] = twice == odd_multiple[m];
    end

    assign step[2] = reached[3];
    assign step[1] = reached[1] && !reached[3];
    assign step[0] = (reached[0] && !reached[1]) || (reached[2] && !reached[3]);
    assign tie = |equal;

    // Carry select on the three low bits
    assign low_sum = {1'b0, estimate[2:0]} + {1'b0, step};
    assign high_next = estimate[WIDTH-1:3] + 1'b1;
    assign quotient = {low_sum[3] ? high_next : estimate[WIDTH-1:3], low_sum[2:0]};

    always_ff @(posedge clk) begin
      result <= {quotient[WIDTH-1:1], quotient[0] && !tie};
    end

    assign out_pixels[WIDTH*lane +: WIDTH] = result;
  end

endmodule
