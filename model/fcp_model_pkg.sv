// Frame-level reference model of the frame conditioning pipeline

package fcp_model_pkg;

  localparam int SIDE = 256;
  localparam int PIXELS = SIDE * SIDE;
  localparam int ROW_BEATS = 32;
  localparam int FRAME_BEATS = 8192;
  localparam longint PIXEL_MAX = 262143;
  localparam int COUNTER_MAX = 65535;

  // One output beat, with the input beats that decide its latency. first_source is the beat that
  // completes the earliest bin of the output beat, last_source the beat that completes the latest.
  typedef struct {
    bit [63:0] data;
    bit [12:0] user;
    bit        last;
    int        binned_row;
    int        index;
    int        first_source;
    int        last_source;
  } out_beat_t;

  // Cases counted while conditioning a frame, to show that a test reached them
  typedef enum int {
    CASE_SATURATED,
    CASE_GAIN_TIE,
    CASE_BOTH,
    CASE_LEFT,
    CASE_RIGHT,
    CASE_NEITHER,
    CASE_DIVISION_TIE,
    CASE_COUNT
  } pixel_case_t;

  typedef struct {
    bit        under;
    longint    total;
    int        center_x;
    int        center_y;
  } decision_t;

  // Arithmetic
  function automatic longint unsigned divide_rne(longint unsigned numerator, longint unsigned denominator);
    longint unsigned quotient;
    longint unsigned remainder;
    quotient = numerator / denominator;
    remainder = numerator % denominator;
    if (2 * remainder > denominator || (2 * remainder == denominator && quotient[0])) begin
      quotient++;
    end
    return quotient;
  endfunction

  function automatic int correct_gain(int count, int factor);
    longint unsigned value;
    value = divide_rne(longint'(count) * longint'(factor), 512);
    return value > PIXEL_MAX ? PIXEL_MAX : int'(value);
  endfunction

  function automatic longint unsigned floor_sqrt(longint unsigned value);
    longint unsigned root = 0;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      longint unsigned trial = root | (64'd1 << bit_index);
      if (trial * trial <= value) begin
        root = trial;
      end
    end
    return root;
  endfunction

  // round(sqrt(512*(2n+3))), which never ties
  function automatic int stabilize(int total);
    longint unsigned value;
    longint unsigned root;
    value = 512 * (2 * longint'(total) + 3);
    root = floor_sqrt(value);
    if (value - root * root > root) begin
      root++;
    end
    return int'(root);
  endfunction

  function automatic int crop_width(int code);
    return 16 * (code + 1);
  endfunction

  // Origin from a center at frame end
  function automatic int track_origin(int center, int code);
    int origin;
    int width;
    width = crop_width(code);
    origin = center / 16 - width / 2;
    if (origin < 0) begin
      origin = 0;
    end
    if (origin > SIDE - width) begin
      origin = SIDE - width;
    end
    return origin;
  endfunction

  // Origin clamp at a start of frame
  function automatic int clamp_origin(int origin, int code);
    int limit;
    limit = SIDE - crop_width(code);
    return origin > limit ? limit : origin;
  endfunction

  // Origin that a frame copies at its start, clamped with its own crop size
  function automatic bit [15:0] frame_origin(bit track, bit [15:0] manual, bit [15:0] tracked, int code);
    bit [15:0] origin;
    origin = track ? tracked : manual;
    return {8'(clamp_origin(int'(origin[15:8]), code)), 8'(clamp_origin(int'(origin[7:0]), code))};
  endfunction

  function automatic decision_t decide(longint total, longint total_x, longint total_y, longint floor_count);
    decision_t result;
    result.total = total;
    result.under = (total == 0) || ((total >> 2) < floor_count);
    result.center_x = 0;
    result.center_y = 0;
    if (!result.under) begin
      result.center_x = int'((16 * total_x) / total);
      result.center_y = int'((16 * total_y) / total);
    end
    return result;
  endfunction

  // Maps and gain tables
  class fcp_maps;
    bit [255:0] mask [SIDE];
    bit [255:0] gain [4][SIDE];
    bit         gain_known [4][SIDE];
    bit         mask_known [SIDE];
    bit [11:0]  factor [4][16];

    function new();
      for (int r = 0; r < SIDE; r++) begin
        mask[r] = '0;
        mask_known[r] = 1'b0;
        for (int t = 0; t < 4; t++) begin
          gain[t][r] = '0;
          gain_known[t][r] = 1'b0;
        end
      end
      reset_tables();
    endfunction

    function void reset_tables();
      for (int t = 0; t < 4; t++) begin
        for (int e = 0; e < 16; e++) begin
          factor[t][e] = 12'h800;
        end
      end
    endfunction

    // select 0 is the mask, 1 to 4 the gain maps of tiles 0 to 3
    function void write_row(int select, int row, bit [255:0] value);
      if (select == 0) begin
        mask[row] = value;
        mask_known[row] = 1'b1;
      end else begin
        gain[select - 1][row] = value;
        gain_known[select - 1][row] = 1'b1;
      end
    endfunction

    function bit row_known(int select, int row);
      return select == 0 ? mask_known[row] : gain_known[select - 1][row];
    endfunction

    function bit [255:0] read_row(int select, int row);
      return select == 0 ? mask[row] : gain[select - 1][row];
    endfunction

    function bit uniform(int tile);
      for (int e = 1; e < 16; e++) begin
        if (factor[tile][e] != factor[tile][0]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function bit masked(int row, int column);
      return mask[row][column];
    endfunction

    function int code(int row, int column);
      int tile;
      int offset;
      tile = column / 64;
      offset = column % 64;
      return int'(gain[tile][row][4 * offset +: 4]);
    endfunction

    // A gain map row that was never loaded only matters when its tile's table is not uniform.
    function bit factor_known(int row, int column);
      int tile;
      tile = column / 64;
      return gain_known[tile][row] || uniform(tile);
    endfunction

    function int pixel_factor(int row, int column);
      return int'(factor[column / 64][code(row, column)]);
    endfunction
  endclass

  // One frame as accepted by the framer: beats 0 to beats-1, and the results derived from them
  class fcp_frame;
    int         number;
    bit [15:0]  count [];
    int         beats;
    bit         complete;
    bit         dropped;
    bit [17:0]  pixel [];
    bit         measured [];
    bit         unknown_factor;
    int         cases [CASE_COUNT];
    longint     total;
    longint     total_x;
    longint     total_y;

    function new(int number);
      this.number = number;
      count = new[PIXELS];
      beats = 0;
      complete = 1'b0;
      dropped = 1'b0;
      unknown_factor = 1'b0;
    endfunction

    function void add_beat(bit [127:0] data);
      for (int lane = 0; lane < 8; lane++) begin
        count[8 * beats + lane] = data[16 * lane +: 16];
      end
      beats++;
      if (beats == FRAME_BEATS) begin
        complete = 1'b1;
      end
    endfunction

    // Gain correction and interpolation of every accepted pixel
    function void condition(fcp_maps maps, int reach);
      int         corrected [SIDE];
      bit         row_masked [SIDE];
      int         available;
      int         rows;

      pixel = new[PIXELS];
      measured = new[PIXELS];
      unknown_factor = 1'b0;
      foreach (cases[i]) begin
        cases[i] = 0;
      end
      total = 0;
      total_x = 0;
      total_y = 0;
      rows = (beats + ROW_BEATS - 1) / ROW_BEATS;

      for (int row = 0; row < rows; row++) begin
        available = 8 * (beats - ROW_BEATS * row);
        if (available > SIDE) begin
          available = SIDE;
        end

        // Gain
        for (int column = 0; column < available; column++) begin
          if (!maps.factor_known(row, column)) begin
            unknown_factor = 1'b1;
          end
          corrected[column] = correct_gain(count[SIDE * row + column], maps.pixel_factor(row, column));
          row_masked[column] = maps.masked(row, column);
          if (corrected[column] == PIXEL_MAX) begin
            cases[CASE_SATURATED]++;
          end
          if ((int'(count[SIDE * row + column]) * maps.pixel_factor(row, column)) % 512 == 256) begin
            cases[CASE_GAIN_TIE]++;
          end
        end

        // Interpolation
        for (int column = 0; column < available; column++) begin
          int value;
          value = corrected[column];
          if (row_masked[column]) begin
            int left;
            int right;
            left = -1;
            right = -1;
            for (int distance = 1; distance <= reach && left < 0; distance++) begin
              if (column - distance >= 0 && !row_masked[column - distance]) begin
                left = column - distance;
              end
            end
            for (int distance = 1; distance <= reach && right < 0; distance++) begin
              if (column + distance < available && !row_masked[column + distance]) begin
                right = column + distance;
              end
            end
            if (left >= 0 && right >= 0) begin
              longint unsigned numerator;
              numerator = longint'(corrected[left]) * (right - column) + longint'(corrected[right]) * (column - left);
              value = int'(divide_rne(numerator, right - left));
              cases[CASE_BOTH]++;
              if (2 * (numerator % (right - left)) == right - left) begin
                cases[CASE_DIVISION_TIE]++;
              end
            end else if (left >= 0) begin
              value = corrected[left];
              cases[CASE_LEFT]++;
            end else if (right >= 0) begin
              value = corrected[right];
              cases[CASE_RIGHT]++;
            end else begin
              value = 0;
              cases[CASE_NEITHER]++;
            end
          end
          pixel[SIDE * row + column] = value[17:0];
          measured[SIDE * row + column] = !row_masked[column];
          total += value;
          total_x += longint'(value) * column;
          total_y += longint'(value) * row;
        end
      end
    endfunction

    // Crop, 2 x 2 bins and the output beats that lie wholly in the accepted beats
    function void output_beats(int code, int origin_x, int origin_y, ref out_beat_t beats_out[$]);
      int width;
      width = crop_width(code);
      beats_out.delete();
      for (int u = 0; u < width / 2; u++) begin
        int lower_row;
        lower_row = origin_y + 2 * u + 1;
        for (int j = 0; j < width / 8; j++) begin
          out_beat_t beat;
          int last_column;
          last_column = origin_x + 8 * j + 7;
          beat.last_source = ROW_BEATS * lower_row + last_column / 8;
          if (beat.last_source >= beats) begin
            return;
          end
          beat.binned_row = u;
          beat.index = j;
          beat.first_source = ROW_BEATS * lower_row + (origin_x + 8 * j + 1) / 8;
          beat.data = '0;
          beat.user = '0;
          for (int q = 0; q < 4; q++) begin
            int column;
            int total;
            int measured_count;
            column = origin_x + 8 * j + 2 * q;
            total = 0;
            measured_count = 0;
            for (int dy = 0; dy < 2; dy++) begin
              for (int dx = 0; dx < 2; dx++) begin
                int at;
                at = SIDE * (origin_y + 2 * u + dy) + column + dx;
                total += pixel[at];
                measured_count += measured[at];
              end
            end
            beat.data[16 * q +: 16] = 16'(stabilize(total));
            beat.user[3 * q +: 3] = 3'(measured_count);
          end
          beat.user[12] = (u == 0 && j == 0);
          beat.last = (j == width / 8 - 1);
          beats_out.push_back(beat);
        end
      end
    endfunction
  endclass

  // State carried by the frame-end decision from one frame to the next
  typedef struct {
    bit [15:0] tracked;
    bit [23:0] center;
    bit        under;
    longint    frames;
  } track_state_t;

  // Decision at the end of a complete frame, with the crop code in the registers at that cycle
  function automatic track_state_t end_frame(track_state_t state, fcp_frame frame, longint floor_count, int code);
    decision_t decision;
    decision = decide(frame.total, frame.total_x, frame.total_y, floor_count);
    state.frames++;
    state.under = decision.under;
    if (!decision.under) begin
      state.center = {12'(decision.center_y), 12'(decision.center_x)};
      state.tracked = {8'(track_origin(decision.center_y, code)), 8'(track_origin(decision.center_x, code))};
    end
    return state;
  endfunction

  // Framing rules of the input stream, one call per clk cycle of an active compute domain
  class fcp_framer;
    bit        in_frame;
    fcp_frame  current;
    int        frames_started;
    int        frame_errors;
    int        stray_beats;
    fcp_frame  started [$];
    fcp_frame  finished [$];

    function new();
      reset();
    endfunction

    function void reset();
      in_frame = 1'b0;
      current = null;
      frame_errors = 0;
      stray_beats = 0;
      started.delete();
      finished.delete();
    endfunction

    function void count_abort();
      if (frame_errors < COUNTER_MAX) begin
        frame_errors++;
      end
    endfunction

    function void finish(bit aborted);
      if (aborted) begin
        count_abort();
      end
      finished.push_back(current);
      current = null;
      in_frame = 1'b0;
    endfunction

    function void sample(bit valid, bit user, bit last, bit [127:0] data, bit enable);
      if (in_frame) begin
        int position;
        position = current.beats;
        if (!valid) begin
          finish(1'b1);
          return;
        end
        if (user) begin
          finish(1'b1);
        end else if (last != (position % ROW_BEATS == ROW_BEATS - 1)) begin
          finish(1'b1);
          return;
        end else begin
          current.add_beat(data);
          if (current.complete) begin
            finish(1'b0);
          end
          return;
        end
      end

      // Idle
      if (!valid || !enable) begin
        return;
      end
      if (!user) begin
        if (stray_beats < COUNTER_MAX) begin
          stray_beats++;
        end
        return;
      end
      current = new(frames_started);
      frames_started++;
      in_frame = 1'b1;
      started.push_back(current);
      if (last) begin
        finish(1'b1);
      end else begin
        current.add_beat(data);
      end
    endfunction

    // A compute reset drops the frame in flight without counting it.
    function void drop();
      if (in_frame) begin
        current.dropped = 1'b1;
        finished.push_back(current);
      end
      in_frame = 1'b0;
      current = null;
      frame_errors = 0;
      stray_beats = 0;
    endfunction
  endclass

endpackage
