// Beam center and tracked crop origin from the conditioned frame.
//
// Every valid beat adds its pixel sum S and column moment Sx to accumulators, and every row
// end but the last adds the running S to a third, which gives the row moment as 255*S minus
// that sum. The accumulators pass the carry out of each 12-bit segment on a cycle later, so
// no carry crosses more than a segment in a cycle. At the end of a complete frame the sums are
// shifted by the leading zeros of S, and a carry-save SRT divider finds floor(16*Sx/S) and
// floor(16*Sy/S) side by side, two digits a cycle, before the floor test, the clamp and frame_done.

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
  output logic         under_decided,
  output logic         frame_done
);

  localparam int LANES = 8;
  localparam int WIDTH = 18;
  localparam int TOTAL_BITS = 21;
  localparam int LANE_MOMENT_BITS = 23;
  localparam int X_MOMENT_BITS = 30;
  localparam int SUM_BITS = 34;
  localparam int MOMENT_BITS = 42;
  localparam int QUOTIENT_BITS = 12;
  localparam int LANE_ROWS = 3;
  localparam int X_ROWS = 2;

  // Adder words are wider than any sum here. Unused high bits are constant and vanish in synthesis.
  localparam int WORD_BITS = 48;
  localparam int MAX_ROWS = 13;
  localparam int SEGMENT = 12;
  localparam int SEGMENTS = WORD_BITS / SEGMENT;

  // |R| stays below 2^46, and a guard bit keeps the estimate of 2*R, which can fall below -2^47, from wrapping
  localparam int REMAINDER_BITS = 49;

  typedef logic [WORD_BITS-1:0] word_t;
  typedef logic [MAX_ROWS-1:0][WORD_BITS-1:0] rows_t;
  typedef logic [REMAINDER_BITS-1:0] remainder_t;
  typedef logic [1:0][REMAINDER_BITS-1:0] pair_t;
  typedef logic [1:0][QUOTIENT_BITS-1:0] quotient_t;

  // Segment sums and the carry each segment still owes the next
  typedef struct packed {
    logic [SEGMENTS-1:1] carries;
    word_t               sum;
  } deferred_t;

  typedef struct packed {
    logic  plus;
    logic  minus;
    pair_t rows;
  } step_t;

  // 3:2 compression of count rows to target rows
  function automatic rows_t compress(input rows_t rows, input int count, input int target);
    rows_t work;
    rows_t next;
    int groups;
    work = rows;
    while (count > target) begin
      groups = count / 3;
      if (count - groups < target) begin
        groups = count - target;
      end
      next = work;
      for (int group = 0; group < groups; group++) begin
        next[2*group] = work[3*group] ^ work[3*group + 1] ^ work[3*group + 2];
        next[2*group + 1] = ((work[3*group] & work[3*group + 1]) | (work[3*group] & work[3*group + 2]) | (work[3*group + 1] & work[3*group + 2])) << 1;
      end
      for (int row = 3 * groups; row < count; row++) begin
        next[row - groups] = work[row];
      end
      for (int row = count - groups; row < MAX_ROWS; row++) begin
        next[row] = '0;
      end
      work = next;
      count = count - groups;
    end
    return work;
  endfunction

  // Adds count rows to an accumulator, each segment taking the carry owed to it.
  // Two 12-bit rows and one owed carry stay below 2^13, so a segment never owes more than one.
  function automatic deferred_t accumulate(input deferred_t base, input rows_t rows, input int count);
    rows_t               work;
    word_t               first_row;
    word_t               second_row;
    word_t               sum;
    logic [SEGMENTS-1:1] owed;
    logic [SEGMENTS-1:1] carries;
    logic [SEGMENT:0]    partial;
    work = rows;
    work[count] = base.sum;
    work = compress(work, count + 1, 2);
    first_row = work[0];
    second_row = work[1];
    owed = base.carries;
    sum = '0;
    carries = '0;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      partial = (SEGMENT+1)'(first_row[SEGMENT*segment +: SEGMENT]) + (SEGMENT+1)'(second_row[SEGMENT*segment +: SEGMENT]);
      if (segment > 0) begin
        partial = partial + (SEGMENT+1)'(owed[segment]);
      end
      sum[SEGMENT*segment +: SEGMENT] = partial[SEGMENT-1:0];
      if (segment < SEGMENTS - 1) begin
        carries[segment + 1] = partial[SEGMENT];
      end
    end
    return {carries, sum};
  endfunction

  // Owed carries as a row
  function automatic word_t carry_word(input logic [SEGMENTS-1:1] carries);
    word_t result;
    result = '0;
    for (int segment = 1; segment < SEGMENTS; segment++) begin
      result[SEGMENT*segment] = carries[segment];
    end
    return result;
  endfunction

  // Carry out of a + b over the low width bits
  function automatic logic carry_out(input word_t a, input word_t b, input int width);
    word_t mask;
    word_t total;
    mask = (word_t'(1) << width) - word_t'(1);
    total = (a & mask) + (b & mask);
    return total[width];
  endfunction

  // Leading zeros by a tree of halves. The caller pads with ones, so the word is never zero.
  function automatic logic [5:0] leading_zeros(input logic [63:0] value);
    logic [63:0]      zero;
    logic [63:0][5:0] count;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      zero[bit_index] = !value[bit_index];
      count[bit_index] = '0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int node = 0; node < (32 >> level); node++) begin
        count[node] = zero[2*node + 1] ? (count[2*node] | (6'd1 << level)) : count[2*node + 1];
        zero[node] = zero[2*node + 1] && zero[2*node];
      end
    end
    return count[0];
  endfunction

  function automatic pair_t carry_save(input remainder_t a, input remainder_t b, input remainder_t c, input logic carry_in);
    pair_t                     result;
    logic [REMAINDER_BITS-2:0] majority;
    majority = (REMAINDER_BITS-1)'((a & b) | (a & c) | (b & c));
    result[0] = a ^ b ^ c;
    result[1] = {majority, carry_in};
    return result;
  endfunction

  // Estimate of 2*R from the top five bits of both rows
  function automatic logic [4:0] estimate_of(input pair_t rows);
    return rows[0][REMAINDER_BITS-2 -: 5] + rows[1][REMAINDER_BITS-2 -: 5];
  endfunction

  function automatic logic [4:0] estimate_after(input pair_t rows, input remainder_t addend, input logic carry_in);
    return estimate_of(carry_save(rows[0] << 1, rows[1] << 1, addend, carry_in));
  endfunction

  // One radix-2 SRT step. The estimate is low by less than 2^45 and D is at least 2^44,
  // so digit 0, chosen only for an estimate of -2^44, keeps R in [-D, D).
  function automatic step_t srt_step(input pair_t rows, input remainder_t divisor, input logic [4:0] estimate);
    step_t      result;
    remainder_t doubled_sum;
    remainder_t doubled_carry;
    remainder_t addend;
    doubled_sum = rows[0] << 1;
    doubled_carry = rows[1] << 1;
    result.plus = !estimate[4];
    result.minus = estimate[4] && !(&estimate[3:0]);
    addend = result.plus ? ~divisor : (result.minus ? divisor : '0);
    result.rows = carry_save(doubled_sum, doubled_carry, addend, result.plus);
    return result;
  endfunction

  // Origin floor(center / 16) - W/2, clamped to 0 .. 256 - W
  function automatic logic [7:0] clamped_origin(input logic [QUOTIENT_BITS-1:0] center, input logic [3:0] crop);
    logic [4:0] half;
    logic [7:0] limit;
    logic [8:0] offset;
    half = 5'(crop) + 5'd1;
    limit = {~crop, 4'b0};
    offset = {1'b0, center[QUOTIENT_BITS-1:4]} - {1'b0, half, 3'b0};
    if (offset[8]) begin
      return '0;
    end else if (offset[7:0] > limit) begin
      return limit;
    end
    return offset[7:0];
  endfunction

  // Quotient Q in [1] and Q - 1 in [0], converted on the fly
  function automatic quotient_t convert(input quotient_t value, input logic plus, input logic minus);
    quotient_t                result;
    logic [QUOTIENT_BITS-2:0] high;
    logic [QUOTIENT_BITS-2:0] high_minus;
    high = value[1][QUOTIENT_BITS-2:0];
    high_minus = value[0][QUOTIENT_BITS-2:0];
    if (plus) begin
      result[1] = {high, 1'b1};
      result[0] = {high, 1'b0};
    end else if (minus) begin
      result[1] = {high_minus, 1'b1};
      result[0] = {high_minus, 1'b0};
    end else begin
      result[1] = {high, 1'b0};
      result[0] = {high_minus, 1'b1};
    end
    return result;
  endfunction

  // Beat sum and lane moment as carry-save rows
  logic  in_valid;
  rows_t total_rows;
  rows_t lane_rows;
  rows_t total_set;
  rows_t lane_set;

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

  assign total_set = compress(total_rows, LANES, 2);
  assign lane_set = compress(lane_rows, 12, LANE_ROWS);

  logic                        beat_valid;
  logic                        beat_start;
  logic                        beat_end;
  logic                        beat_row_end;
  logic [4:0]                  beat_index;
  logic [TOTAL_BITS-1:0]       beat_total [2];
  logic [LANE_MOMENT_BITS-1:0] beat_lane [LANE_ROWS];

  // Row ends of rows 0 to 254
  always_ff @(posedge clk) begin
    beat_start <= in_tag[14];
    beat_end <= in_tag[13];
    beat_row_end <= in_tag[4:0] == 5'd31 && in_tag[12:5] != 8'd255;
    beat_index <= in_tag[4:0];
    for (int row = 0; row < 2; row++) begin
      beat_total[row] <= TOTAL_BITS'(total_set[row]);
    end
    for (int row = 0; row < LANE_ROWS; row++) begin
      beat_lane[row] <= LANE_MOMENT_BITS'(lane_set[row]);
    end
  end

  // Column moment of the beat, column = 8 * index + lane
  rows_t x_rows;
  rows_t x_set;
  rows_t beat_rows;

  always_comb begin
    for (int row = 0; row < MAX_ROWS; row++) begin
      x_rows[row] = '0;
      beat_rows[row] = '0;
    end
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      for (int row = 0; row < 2; row++) begin
        x_rows[2*bit_index + row] = beat_index[bit_index] ? word_t'(beat_total[row]) << (bit_index + 3) : '0;
      end
    end
    for (int row = 0; row < LANE_ROWS; row++) begin
      x_rows[10 + row] = word_t'(beat_lane[row]);
    end
    for (int row = 0; row < 2; row++) begin
      beat_rows[row] = word_t'(beat_total[row]);
    end
  end

  assign x_set = compress(x_rows, 10 + LANE_ROWS, X_ROWS);

  // Frame sum S, cleared by a start of frame
  logic                     product_valid;
  logic                     product_start;
  logic                     product_end;
  logic                     product_row_end;
  logic [X_MOMENT_BITS-1:0] product_x [X_ROWS];
  logic [SUM_BITS-1:0]      sum_bits;
  logic [2:1]               sum_owed;
  deferred_t                sum;
  deferred_t                sum_next;

  assign sum = {1'b0, sum_owed, word_t'(sum_bits)};
  assign sum_next = accumulate(beat_start ? '0 : sum, beat_rows, 2);

  always_ff @(posedge clk) begin
    product_start <= beat_start;
    product_end <= beat_end;
    product_row_end <= beat_row_end;
    for (int row = 0; row < X_ROWS; row++) begin
      product_x[row] <= X_MOMENT_BITS'(x_set[row]);
    end
    if (beat_valid) begin
      sum_bits <= SUM_BITS'(sum_next.sum);
      sum_owed <= sum_next.carries[2:1];
    end
  end

  // Column moment Sx, and the sum of S over the ends of rows 0 to 254
  rows_t                  product_rows;
  rows_t                  row_end_rows;
  logic [MOMENT_BITS-1:0] sum_x_bits;
  logic [3:1]             sum_x_owed;
  logic [MOMENT_BITS-1:0] sum_rows_bits;
  logic [3:1]             sum_rows_owed;
  deferred_t              sum_x;
  deferred_t              sum_rows;
  deferred_t              sum_x_next;
  deferred_t              sum_rows_next;

  always_comb begin
    for (int row = 0; row < MAX_ROWS; row++) begin
      product_rows[row] = '0;
      row_end_rows[row] = '0;
    end
    for (int row = 0; row < X_ROWS; row++) begin
      product_rows[row] = word_t'(product_x[row]);
    end
    if (product_valid && product_row_end) begin
      row_end_rows[0] = sum.sum;
      row_end_rows[1] = carry_word(sum.carries);
    end
  end

  assign sum_x = {sum_x_owed, word_t'(sum_x_bits)};
  assign sum_rows = {sum_rows_owed, word_t'(sum_rows_bits)};
  assign sum_x_next = accumulate(product_start ? '0 : sum_x, product_rows, X_ROWS);
  assign sum_rows_next = accumulate(sum_rows, row_end_rows, 2);

  // The row sum updates every cycle, so its owed carries are settled long before the frame ends
  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_x_bits <= MOMENT_BITS'(sum_x_next.sum);
      sum_x_owed <= sum_x_next.carries;
    end
    if (product_valid && product_start) begin
      sum_rows_bits <= '0;
      sum_rows_owed <= '0;
    end else begin
      sum_rows_bits <= MOMENT_BITS'(sum_rows_next.sum);
      sum_rows_owed <= sum_rows_next.carries;
    end
  end

  // S in full, and the shift that puts it in [2^32, 2^34) taken from its rows
  logic [SUM_BITS-1:0] total;
  logic [5:0]          shift;
  logic [SUM_BITS-1:0] total_bits;
  logic [32:0]         total_top;

  assign total_bits = SUM_BITS'(sum.sum | carry_word(sum.carries));
  assign total_top = {total_bits[33] | total_bits[32], total_bits[31:0]};

  always_ff @(posedge clk) begin
    if (product_valid && product_end) begin
      total <= SUM_BITS'(sum.sum + carry_word(sum.carries));
      shift <= leading_zeros({total_top, {31{1'b1}}});
    end
  end

  logic frame_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      product_valid <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      beat_valid <= in_valid;
      product_valid <= beat_valid;
      frame_end <= product_valid && product_end;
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

  // Divider sequence: setup, five double steps, a last step, then the decision
  localparam int PHASES = 7;

  logic [PHASES-1:0] phase;
  logic              stepping;
  logic              last_step;
  logic              deciding;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      frame_done <= 1'b0;
    end else begin
      phase <= {phase[PHASES-2:0], frame_end};
      frame_done <= deciding;
    end
  end

  assign stepping = |phase[PHASES-3:0];
  assign last_step = phase[PHASES - 2];
  assign deciding = phase[PHASES - 1];

  // Floor test in 8-bit groups over two cycles
  word_t      floor_shifted;
  word_t      floor_inverted;
  logic [3:0] floor_generate;
  logic [3:0] floor_propagate;
  logic       total_zero;
  logic       reached;
  logic       under;

  assign floor_shifted = word_t'(total[SUM_BITS-1:2]);
  assign floor_inverted = {16'b0, ~floor_end};

  always_ff @(posedge clk) begin
    if (frame_end) begin
      total_zero <= total == '0;
      for (int group = 0; group < 4; group++) begin
        floor_generate[group] <= carry_out(floor_shifted >> (8 * group), floor_inverted >> (8 * group), 8);
        floor_propagate[group] <= &(floor_shifted[8*group +: 8] ^ floor_inverted[8*group +: 8]);
      end
    end
  end

  always_comb begin
    reached = 1'b1;
    for (int group = 0; group < 4; group++) begin
      reached = floor_generate[group] || (floor_propagate[group] && reached);
    end
  end

  always_ff @(posedge clk) begin
    if (phase[0]) begin
      under <= total_zero || !reached;
    end
  end

  // Normalized operands. With d = S << shift and D = d << 12 the first digit is always 1,
  // so the divider starts from R1 = 2*R0 - D. For y, 16*Sy = 4080*S - 16*rows gives
  // R1 = D - 32*d - 32*(rows << shift), and its two borrows fit in bit 1 of D.
  logic [SUM_BITS-1:0] divisor_next;
  remainder_t          divisor_word;
  pair_t               start [2];

  assign divisor_next = total << shift;
  assign divisor_word = remainder_t'({divisor_next, 12'b0});

  assign start[0] = carry_save(remainder_t'({word_t'(sum_x.sum) << shift, 5'b0}),
                               remainder_t'({carry_word(sum_x.carries) << shift, 5'b0}),
                               ~divisor_word, 1'b1);
  assign start[1] = carry_save(divisor_word | remainder_t'(2),
                               ~remainder_t'({divisor_next, 5'b0}),
                               ~remainder_t'({word_t'(sum_rows.sum) << shift, 5'b0}), 1'b0);

  // SRT steps, x and y side by side
  logic [SUM_BITS-1:0] divisor;
  remainder_t          divisor_steps;
  pair_t               remainder [2];
  quotient_t           quotient [2];
  logic [5:0]          sign_generate [2];
  logic [5:1]          sign_propagate [2];
  logic                sign_top [2];

  always_ff @(posedge clk) begin
    if (frame_end) begin
      divisor <= divisor_next;
    end
  end

  assign divisor_steps = remainder_t'({divisor, 12'b0});

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    step_t     first;
    step_t     second;
    quotient_t first_quotient;
    quotient_t second_quotient;

    // The second estimate is formed for each first digit while that digit is chosen
    logic [4:0] estimate_plus;
    logic [4:0] estimate_zero;
    logic [4:0] estimate_minus;
    logic [4:0] second_estimate;

    assign estimate_plus = estimate_after(remainder[axis], ~divisor_steps, 1'b1);
    assign estimate_zero = estimate_after(remainder[axis], '0, 1'b0);
    assign estimate_minus = estimate_after(remainder[axis], divisor_steps, 1'b0);
    assign first = srt_step(remainder[axis], divisor_steps, estimate_of(remainder[axis]));
    assign second_estimate = first.plus ? estimate_plus : (first.minus ? estimate_minus : estimate_zero);
    assign second = srt_step(first.rows, divisor_steps, second_estimate);
    assign first_quotient = convert(quotient[axis], first.plus, first.minus);
    assign second_quotient = convert(first_quotient, second.plus, second.minus);

    always_ff @(posedge clk) begin
      if (frame_end) begin
        remainder[axis] <= start[axis];
        quotient[axis] <= {QUOTIENT_BITS'(1), QUOTIENT_BITS'(0)};
      end else if (last_step) begin
        remainder[axis] <= first.rows;
        quotient[axis] <= first_quotient;
      end else if (stepping) begin
        remainder[axis] <= second.rows;
        quotient[axis] <= second_quotient;
      end
    end

    // Sign of the last remainder in 8-bit groups over two cycles
    remainder_t last_sum;
    remainder_t last_carry;

    assign last_sum = first.rows[0];
    assign last_carry = first.rows[1];

    always_ff @(posedge clk) begin
      if (last_step) begin
        for (int group = 0; group < 6; group++) begin
          sign_generate[axis][group] <= carry_out(word_t'(last_sum >> (8 * group)), word_t'(last_carry >> (8 * group)), 8);
        end
        for (int group = 1; group < 6; group++) begin
          sign_propagate[axis][group] <= &(last_sum[8*group +: 8] ^ last_carry[8*group +: 8]);
        end
        sign_top[axis] <= last_sum[REMAINDER_BITS-1] ^ last_carry[REMAINDER_BITS-1];
      end
    end
  end

  // A negative remainder means the quotient is one too large. Both quotients are clamped to
  // an origin while the remainder's sign is found, so the sign only selects one of them.
  logic [QUOTIENT_BITS-1:0] result [2];
  logic [7:0]               origin [2];

  for (genvar axis = 0; axis < 2; axis++) begin : g_decide
    logic       carry_top;
    logic       negative;
    logic [7:0] origin_low;
    logic [7:0] origin_high;

    always_comb begin
      carry_top = sign_generate[axis][0];
      for (int group = 1; group < 6; group++) begin
        carry_top = sign_generate[axis][group] || (sign_propagate[axis][group] && carry_top);
      end
    end

    assign negative = sign_top[axis] ^ carry_top;
    assign result[axis] = negative ? quotient[axis][0] : quotient[axis][1];
    assign origin_low = clamped_origin(quotient[axis][0], cfg_crop);
    assign origin_high = clamped_origin(quotient[axis][1], cfg_crop);
    assign origin[axis] = negative ? origin_low : origin_high;
  end

  // Decision
  // under_decided marks the decision that keeps the origin, for the register file's STATUS.under_floor_seen.
  assign under_decided = deciding && under;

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
        center_x <= result[0];
        center_y <= result[1];
        tracked_x <= origin[0];
        tracked_y <= origin[1];
      end
    end
  end

endmodule
