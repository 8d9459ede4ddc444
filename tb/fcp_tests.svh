  // Frame contents
  function automatic counts_t blank_frame();
    counts_t counts;
    counts = new[PIXELS];
    foreach (counts[i]) begin
      counts[i] = '0;
    end
    return counts;
  endfunction

  function automatic counts_t random_frame(int maximum);
    counts_t counts;
    counts = new[PIXELS];
    foreach (counts[i]) begin
      counts[i] = 16'($urandom_range(maximum));
    end
    return counts;
  endfunction

  // A beam spot on a noisy background
  function automatic counts_t spot_frame(int spot_x, int spot_y, int peak, int radius, int background, int noise);
    counts_t counts;
    longint  radius_squared;
    counts = new[PIXELS];
    radius_squared = radius * radius;
    for (int row = 0; row < SIDE; row++) begin
      for (int column = 0; column < SIDE; column++) begin
        longint distance;
        longint value;
        distance = (column - spot_x) * (column - spot_x) + (row - spot_y) * (row - spot_y);
        value = background + $urandom_range(noise) + (peak * radius_squared) / (radius_squared + 4 * distance);
        counts[SIDE * row + column] = value > 65535 ? 16'hFFFF : 16'(value);
      end
    end
    return counts;
  endfunction

  // Model results of a complete frame before it is sent
  function automatic fcp_frame model_frame(counts_t counts);
    fcp_frame frame;
    frame = new(-1);
    for (int position = 0; position < FRAME_BEATS; position++) begin
      frame.add_beat(beat_data(counts, position));
    end
    frame.condition(maps, reach);
    return frame;
  endfunction

  function automatic int frame_center(fcp_frame frame, bit vertical);
    decision_t decision;
    decision = decide(frame.total, frame.total_x, frame.total_y, 0);
    return vertical ? decision.center_y : decision.center_x;
  endfunction

  // Maps
  function automatic void gap_mask(ref map_t mask, input int dead_per_thousand);
    for (int row = 0; row < SIDE; row++) begin
      mask[row] = '0;
      for (int tile = 1; tile < 4; tile++) begin
        for (int column = 64 * tile - 2; column < 64 * tile + 2; column++) begin
          mask[row][column] = 1'b1;
        end
      end
      for (int column = 0; column < SIDE; column++) begin
        if ($urandom_range(999) < dead_per_thousand) begin
          mask[row][column] = 1'b1;
        end
      end
    end
    // Clusters wider than the reach
    for (int i = 0; i < 24; i++) begin
      int row;
      int column;
      int length;
      row = $urandom_range(SIDE - 1);
      column = $urandom_range(SIDE - 1);
      length = $urandom_range(2 * reach + 2, 2);
      for (int k = 0; k < length && column + k < SIDE; k++) begin
        mask[row][column + k] = 1'b1;
      end
    end
  endfunction

  function automatic void random_codes(ref map_t codes);
    for (int row = 0; row < SIDE; row++) begin
      for (int i = 0; i < 8; i++) begin
        codes[row][32 * i +: 32] = $urandom;
      end
    end
  endfunction

  task automatic load_map(int select, map_t rows);
    for (int row = 0; row < SIDE; row++) begin
      ring_request request;
      int          order [16];
      for (int i = 0; i < 16; i++) begin
        order[i] = i;
      end
      order.shuffle();
      while (active_requests.size() > 40) begin
        @(negedge ring_clk);
      end
      request = ring_issue(1'b1, MAP_SELECT, 16'(select));
      request = ring_issue(1'b1, MAP_ROW, 16'(row));
      foreach (order[i]) begin
        request = ring_issue(1'b1, MAP_DATA + 8'(order[i]), rows[row][16 * order[i] +: 16]);
      end
      request = ring_issue(1'b1, MAP_CMD, 16'd1);
      request.barrier = 1'b1;
      request.expect_error = 0;
    end
    ring_quiet();
  endtask

  // Map row read back through the staging row
  task automatic check_map_row(int select, int row);
    bit [15:0] value;
    ring_write(MAP_SELECT, 16'(select));
    ring_write(MAP_ROW, 16'(row));
    ring_write_barrier(MAP_CMD, 16'd2);
    for (int i = 0; i < 16; i++) begin
      ring_read(MAP_DATA + 8'(i), value);
    end
  endtask

  task automatic set_tables(bit [11:0] factors [4][16]);
    ring_request request;
    for (int tile = 0; tile < 4; tile++) begin
      for (int entry = 0; entry < 16; entry++) begin
        request = ring_issue(1'b1, GAIN + 8'(16 * tile + entry), 16'(factors[tile][entry]));
      end
    end
    ring_quiet();
  endtask

  task automatic set_uniform_tables(bit [11:0] tile_factor [4]);
    bit [11:0] factors [4][16];
    for (int tile = 0; tile < 4; tile++) begin
      for (int entry = 0; entry < 16; entry++) begin
        factors[tile][entry] = tile_factor[tile];
      end
    end
    set_tables(factors);
  endtask

  task automatic write_floor(bit [31:0] value);
    ring_write(FLOOR_HI, value[31:16]);
    ring_write_barrier(FLOOR_LO, value[15:0]);
  endtask

  task automatic read_status_registers();
    ring_check(STATUS);
    ring_check(TRACKED);
    ring_check(APPLIED);
    ring_check(CENTER_X);
    ring_check(CENTER_Y);
    ring_check(FRAMES_LO);
    ring_check(FRAMES_HI);
    ring_check(FRAME_ERRORS);
    ring_check(STRAY_BEATS);
  endtask

  // Pin cycle in which a word pushed now will be driven
  function automatic longint stream_cycle_after(int words);
    return cycle + stream_queue.size() + words;
  endfunction

  task automatic wait_drained();
    bit [15:0] value;
    wait_settled();
    wait_cycles(DRAIN_CYCLES);
    ring_read(STATUS, value);
    if (!value[0]) begin
      fail("STATUS.drained still 0 after the pipeline had drained");
    end
  endtask

  // Reset release and the first register reads
  task automatic start_run(realtime compute_length = 41.3, realtime ring_length = 43.7);
    bit [15:0] info;
    ring_request request;
    fork
      begin
        #(compute_length);
        rst_n = 1'b1;
      end
      begin
        #(ring_length);
        ring_rst_n = 1'b1;
      end
    join
    wait_recovered();
    request = ring_issue(1'b0, INFO, 16'h0000);
    request.check_value = 1'b0;
    request.expect_error = 0;
    ring_wait(request);
    info = request.value;
    if (info[8:4] != NODE_ID || info[3:0] < 4 || info[3:0] > 8 || info[15:9] != 0) begin
      fail($sformatf("INFO reads %04h: node %0d, reach %0d", info, info[8:4], info[3:0]));
    end else begin
      reach = info[3:0];
    end
    ring_check(INFO);
    $display("[%0t] %s: REACH %0d, clk %.3f ns, ring_clk %.1f ns", $realtime, test_name, reach, clk_period,
             ring_period);
  endtask

  function automatic bit [15:0] register_default(bit [7:0] address);
    case (address)
      STATUS: return 16'h0001;
      CROP: return 16'h000F;
      INFO: return {7'd0, NODE_ID, 4'(reach)};
      default: return address >= GAIN ? 16'h0800 : 16'h0000;
    endcase
  endfunction

  task automatic every_register_default();
    bit [15:0] value;
    for (int address = 0; address < 8'h80; address++) begin
      if (address == 8'h0F || (address > MAP_ROW && address < GAIN)) begin
        continue;
      end
      ring_read(8'(address), value);
      if (value != register_default(8'(address))) begin
        fail($sformatf("register 0x%02h reads %04h after a reset, default %04h", address, value,
                       register_default(8'(address))));
      end
    end
  endtask

  // Sustained back-to-back frames with tracking; throughput, latency and power activity
  task automatic test_workload();
    map_t      mask;
    map_t      codes;
    bit [11:0] factors [4][16];
    counts_t   frames [7];
    int        spots [7][2];
    int        first;
    longint    start;
    longint    longest_interval;

    start_run();
    gap_mask(mask, 5);
    load_map(0, mask);
    for (int tile = 0; tile < 4; tile++) begin
      random_codes(codes);
      load_map(tile + 1, codes);
    end
    for (int tile = 0; tile < 4; tile++) begin
      for (int entry = 0; entry < 16; entry++) begin
        factors[tile][entry] = 12'(12'h700 + $urandom_range(12'h200));
      end
    end
    set_tables(factors);

    // Spots whose origins at W = 112 are not multiples of 8, with rows falling from frame to frame
    spots = '{'{181, 200}, '{181, 200}, '{75, 150}, '{130, 100}, '{128, 128}, '{96, 160}, '{140, 60}};
    for (int k = 0; k < 7; k++) begin
      for (int attempt = 0; attempt < 8; attempt++) begin
        fcp_frame frame;
        int       origin_x;
        int       origin_y;
        frames[k] = spot_frame(spots[k][0], spots[k][1], 3000, 6, 1, 3);
        if (k > 3) begin
          break;
        end
        frame = model_frame(frames[k]);
        origin_x = track_origin(frame_center(frame, 0), 6);
        origin_y = track_origin(frame_center(frame, 1), 6);
        if (origin_x % 8 != 0 && origin_y % 8 != 0) begin
          $display("[%0t] workload frame %0d spot (%0d, %0d), next origin (%0d, %0d)", $realtime, k, spots[k][0],
                   spots[k][1], origin_x, origin_y);
          break;
        end
        spots[k][0]++;
        spots[k][1]++;
      end
    end

    ring_write(CTRL, 16'h0003);
    first = framer.frames_started;
    start = stream_cycle_after(0);
    for (int k = 0; k < 7; k++) begin
      push_frame(frames[k]);
      push_idle(32);
    end

    // W = 112 from frame 1, W = 256 from frame 5
    wait_until_cycle(start + 3000);
    ring_write(CROP, 16'h0006);
    ring_check(STATUS);
    wait_until_cycle(start + 8224 + 3000);
    ring_check(TRACKED);
    ring_check(APPLIED);
    wait_until_cycle(start + 4 * 8224 + 3000);
    ring_write(CROP, 16'h000F);
    wait_until_cycle(start + 5 * 8224 + 3000);
    ring_check(CENTER_X);
    ring_check(CENTER_Y);
    ring_check(GAIN + 8'h17);
    wait_settled();
    read_status_registers();

    longest_interval = 0;
    for (int k = first + 1; k < first + 6; k++) begin
      if (!output_starts.exists(k) || !output_starts.exists(k + 1)) begin
        fail($sformatf("workload frame %0d or %0d produced no output", k, k + 1));
      end else if (output_starts[k + 1] - output_starts[k] > longest_interval) begin
        longest_interval = output_starts[k + 1] - output_starts[k];
      end
    end
    $display("FIGURE frame_cycles %0d", longest_interval);
    $display("FIGURE latency_cycles %0d", longest_latency);
    finish_test();
  endtask

  // Gain rounding and saturation, interpolation edge cases, square-root extremes
  function automatic void edge_mask(ref map_t mask);
    int starts [12];
    starts = '{0, 3, 7, 8, 15, 31, 44, 60, 100, 127, 200, 255};
    for (int row = 0; row < SIDE; row++) begin
      int length;
      mask[row] = '0;
      length = 1 + row % (2 * reach + 2);
      foreach (starts[i]) begin
        int start;
        start = starts[i];
        if (start == 255) begin
          start = SIDE - length;
        end
        if (i > 0 && start < starts[i - 1] + length + 1) begin
          continue;
        end
        for (int k = 0; k < length && start + k < SIDE; k++) begin
          mask[row][start + k] = 1'b1;
        end
      end
      if (row % 37 == 5) begin
        mask[row] = '1;
      end
      if (row % 41 == 7) begin
        mask[row] = '1;
        mask[row][row % SIDE] = 1'b0;
      end
      if (row % 16 == 9) begin
        for (int column = 150; column < 170; column += 2) begin
          mask[row][column] = 1'b1;
        end
      end
    end
  endfunction

  task automatic test_arithmetic();
    map_t      mask;
    map_t      codes;
    bit [11:0] factors [4][16];
    bit [11:0] special [16];
    counts_t   faint;
    counts_t   bright;
    counts_t   extremes;
    counts_t   shifted;

    start_run();
    edge_mask(mask);
    load_map(0, mask);

    // Rows 0-63 use code 6 (0x200, one quarter count per count), rows 64-95 code 8 (0xFFF), the rest random
    for (int tile = 0; tile < 4; tile++) begin
      random_codes(codes);
      for (int row = 0; row < 96; row++) begin
        for (int j = 0; j < 64; j++) begin
          codes[row][4 * j +: 4] = row < 64 ? 4'd6 : 4'd8;
        end
      end
      load_map(tile + 1, codes);
    end
    special = '{12'h000, 12'h001, 12'h080, 12'h100, 12'h180, 12'h7FF, 12'h200, 12'h800, 12'hFFF, 12'h801, 12'hC01,
                12'h555, 12'h3FF, 12'h0, 12'h0, 12'h2AB};
    for (int tile = 0; tile < 4; tile++) begin
      for (int entry = 0; entry < 16; entry++) begin
        factors[tile][entry] = special[entry];
      end
      factors[tile][13] = 12'($urandom);
      factors[tile][14] = 12'($urandom);
      if (tile > 0) begin
        factors[tile][0] = 12'($urandom_range(12'h0FF));
        factors[tile][11] = 12'(12'h500 + 12'(tile));
      end
    end
    set_tables(factors);
    ring_check(GAIN + 8'h28);

    // Small counts keep every quarter count visible in the output
    faint = random_frame(15);

    // Large counts, saturation with the biggest factors
    bright = random_frame(65535);

    // Zero bins, one-quarter-count bins, the largest sums and the saturation threshold
    extremes = blank_frame();
    for (int row = 0; row < SIDE; row++) begin
      for (int column = 0; column < SIDE; column++) begin
        int value;
        value = 0;
        if (row >= 32 && row < 64 && row % 2 == 0 && column % 2 == 0) begin
          value = 1;
        end else if (row >= 64 && row < 80) begin
          value = 65535;
        end else if (row >= 80 && row < 96) begin
          value = 32760 + (column % 32);
        end else if (row >= 96) begin
          value = (row * 7 + column * 13) % 9 + ((column % 5 == 0) ? 32768 : 0);
        end
        extremes[SIDE * row + column] = 16'(value);
      end
    end

    shifted = random_frame(40);

    ring_write(CTRL, 16'h0001);
    push_frame(faint);
    push_idle(40);
    push_frame(bright);
    push_idle(40);
    push_frame(extremes);
    push_idle(40);
    wait_settled();

    // Another bin pairing: W = 240 at origin (1, 1)
    ring_write(CROP, 16'h000E);
    ring_write(ORIGIN, 16'h0101);
    push_frame(shifted);
    push_idle(40);
    wait_settled();
    read_status_registers();
    finish_test();
  endtask

  // Crop alignment 0 to 7, frame edges, window at the bottom right, full width
  task automatic test_crop();
    map_t      mask;
    bit [11:0] tile_factor [4];
    counts_t   counts;
    int        windows [12][3];

    start_run();
    gap_mask(mask, 8);
    load_map(0, mask);
    tile_factor = '{12'h800, 12'h7C3, 12'h839, 12'h6FF};
    set_uniform_tables(tile_factor);
    ring_write(CTRL, 16'h0001);

    // W = 256 with distinct values in columns 0-7 and 248-255 of every row
    counts = random_frame(200);
    for (int row = 0; row < SIDE; row++) begin
      for (int k = 0; k < 8; k++) begin
        counts[SIDE * row + k] = 16'(1 + 3 * k + (row % 5));
        counts[SIDE * row + 248 + k] = 16'(40 + 5 * k + (row % 3));
      end
    end
    push_frame(counts);
    push_idle(40);
    wait_settled();

    // code, origin x, origin y; a window that ends early in the frame is followed by a gap
    windows = '{'{0, 255, 255}, '{3, 192, 192}, '{14, 16, 16}, '{12, 30, 3}, '{1, 0, 1}, '{2, 9, 4}, '{4, 18, 7},
                '{5, 35, 2}, '{7, 60, 5}, '{9, 13, 0}, '{3, 191, 12}, '{1, 224, 9}};
    foreach (windows[i]) begin
      int code;
      int bottom;
      int beats;
      code = windows[i][0];
      ring_write(CROP, 16'(code));
      ring_write(ORIGIN, {8'(windows[i][2]), 8'(windows[i][1])});
      counts = random_frame(60 + 30 * i);
      bottom = clamp_origin(windows[i][2], code) + crop_width(code);
      beats = i > 3 ? ROW_BEATS * bottom : FRAME_BEATS;
      push_frame(counts, beats);
      push_idle(40);
      wait_settled();
      if (i % 4 == 0) begin
        ring_check(APPLIED);
        ring_check(FRAME_ERRORS);
      end
    end
    read_status_registers();
    finish_test();
  endtask

  // CENTER_X read shortly before a frame-end decision and CENTER_Y after it
  task automatic read_center_across(longint last_beat, longint offset);
    ring_request request;
    wait_until_cycle(last_beat + offset);
    request = ring_issue(1'b0, CENTER_X, 16'h0000);
    request = ring_issue(1'b0, CENTER_Y, 16'h0000);
    ring_wait(request);
  endtask

  // Floor, zero sum, beam near the edge with W written around the decision, floor halves and center halves
  task automatic test_centroid();
    map_t      mask;
    bit [11:0] tile_factor [4];
    counts_t   counts;
    fcp_frame  frame;
    longint    round_trip;
    longint    effect;
    longint    last_beat;
    bit [31:0] floor_old;
    bit [31:0] floor_new;
    longint    level;
    int        codes [4];
    ring_request request;

    start_run();
    gap_mask(mask, 4);
    load_map(0, mask);
    tile_factor = '{12'h800, 12'h800, 12'h800, 12'h800};
    set_uniform_tables(tile_factor);
    ring_write(CTRL, 16'h0003);

    // Write latency, to place later requests around the frame-end decision
    request = ring_issue(1'b1, ORIGIN, 16'h0000);
    ring_wait(request);
    round_trip = request.response_clk - request.send_clk;
    effect = round_trip * 2 / 5;
    $display("[%0t] ring write round trip %0d cycles, effect taken as %0d cycles after the header", $realtime,
             round_trip, effect);

    // Floor equal to the sum passes
    counts = spot_frame(100, 90, 2000, 8, 2, 2);
    frame = model_frame(counts);
    write_floor(32'(frame.total >> 2));
    last_beat = stream_cycle_after(FRAME_BEATS - 1);
    push_frame(counts);
    push_idle(40);
    read_center_across(last_beat, 12 - effect);
    wait_settled();
    read_status_registers();

    // Floor one above the sum fails
    counts = spot_frame(160, 170, 2000, 8, 2, 2);
    frame = model_frame(counts);
    write_floor(32'((frame.total >> 2) + 1));
    push_frame(counts);
    push_idle(40);
    wait_settled();
    read_status_registers();

    // Zero sum with a zero floor fails
    write_floor(32'd0);
    push_frame(blank_frame());
    push_idle(40);
    wait_settled();
    read_status_registers();

    // Passing again clears under_floor
    last_beat = stream_cycle_after(FRAME_BEATS - 1);
    push_frame(spot_frame(60, 200, 2000, 8, 2, 2));
    push_idle(40);
    read_center_across(last_beat, 16 - effect);
    wait_settled();
    read_status_registers();

    // Beam near the edge, W switched between small and large, written 20 to 34 cycles after each last beat
    codes = '{15, 0, 7, 3};
    ring_write(CROP, 16'd0);
    for (int k = 0; k < 8; k++) begin
      counts = spot_frame(k % 2 ? 245 : 250, k % 2 ? 252 : 247, 3000, 5, 1, 2);
      last_beat = stream_cycle_after(FRAME_BEATS - 1);
      push_frame(counts);
      push_idle(32);
      if (k == 3) begin
        wait_until_cycle(last_beat - 4000);
        write_floor(32'hFFFF_0000);
      end
      if (k == 4) begin
        wait_until_cycle(last_beat - 4000);
        write_floor(32'h0000_0000);
      end
      wait_until_cycle(last_beat + 20 + 2 * k - effect);
      request = ring_issue(1'b1, CROP, 16'(codes[k % 4]));
      request.expect_error = 0;
    end
    wait_settled();
    read_status_registers();

    // Floor halves around a start of frame: either floor fails, a mixed one would pass
    counts = spot_frame(110, 140, 2500, 7, 4, 4);
    frame = model_frame(counts);
    level = frame.total >> 2;
    if (level[31:16] < 2 || level[15:0] > 16'hFF00) begin
      fail($sformatf("bench: frame sum %0d does not suit the floor test", frame.total));
    end
    floor_old = 32'((level >> 16) + 1) << 16;
    write_floor(floor_old);
    ring_write(FLOOR_HI, level[31:16]);
    last_beat = stream_cycle_after(FRAME_BEATS - 1);
    push_frame(spot_frame(30, 30, 2500, 7, 12, 4));
    push_idle(32);
    push_frame(counts);
    push_idle(32);
    push_frame(counts);
    push_idle(40);
    read_center_across(last_beat, 20 - effect);
    for (int k = 0; k < 2; k++) begin
      floor_new = 32'(level) + 32'(16 * (k + 1));
      if (k == 1) begin
        wait_until_cycle(last_beat - 3000);
        write_floor(floor_old);
        ring_write(FLOOR_HI, floor_new[31:16]);
      end
      wait_until_cycle(last_beat + 31 + 3 * k - effect);
      request = ring_issue(1'b1, FLOOR_LO, floor_new[15:0]);
      request.barrier = 1'b1;
      ring_wait(request);
      last_beat += FRAME_BEATS + 32;
    end
    wait_settled();
    ring_check(FLOOR_HI);
    ring_check(FLOOR_LO);
    read_status_registers();
    finish_test();
  endtask

  // Ring protocol, error responses, map access rules
  task automatic test_ring();
    map_t        mask;
    bit [11:0]   tile_factor [4];
    bit [15:0]   value;
    bit [255:0]  row_value;
    ring_request request;
    ring_request burst [$];
    int          order [16];
    bit [7:0]    unlisted [6];
    bit [7:0]    read_only [10];

    start_run();

    // Words that are not requests for this node pass unchanged
    raw_packet({3'b000, 5'd0, 8'h00}, 16'h1234);
    raw_packet({3'b001, 5'd2, 8'h03}, 16'h5678);
    raw_packet({3'b000, 5'd31, 8'h0E}, 16'h9ABC);
    raw_packet({3'b010, 5'd1, 8'h00}, 16'h0001);
    raw_packet({3'b110, 5'd5, 8'h06}, 16'h0000);
    raw_packet({3'b100, 5'd1, 8'h02}, 16'h0003);
    raw_packet({3'b101, 5'd1, 8'h03}, 16'hFFFF);
    raw_word(1'b1, 1'b1, {3'b001, 5'd1, 8'h03});
    raw_word(1'b0, 1'b0, 16'h0000, SLOT_IDLE);
    raw_word(1'b1, 1'b0, 16'hBEEF);
    raw_word(1'b1, 1'b0, 16'hCAFE);
    raw_word(1'b1, 1'b1, {3'b000, 5'd1, 8'h00});
    request = raw_request(1'b0, CROP, 16'h0000);
    request.expect_error = 0;
    raw_packet({3'b001, 5'd9, 8'h40}, 16'h0F0F);
    ring_quiet();

    // Every read/write register, in one burst
    ring_write(CTRL, 16'hFFFC);
    ring_write(CROP, 16'h0A53);
    ring_write(ORIGIN, 16'hA5C3);
    ring_write(FLOOR_HI, 16'h1234);
    ring_write(FLOOR_HI, 16'h4321);
    ring_write_barrier(FLOOR_LO, 16'h8765);
    for (int address = 0; address <= INFO; address++) begin
      request = ring_issue(1'b0, 8'(address), 16'h0000);
    end
    for (int entry = 0; entry < 64; entry++) begin
      request = ring_issue(1'b1, GAIN + 8'(entry), 16'($urandom));
    end
    for (int entry = 0; entry < 64; entry++) begin
      request = ring_issue(1'b0, GAIN + 8'(entry), 16'h0000);
    end
    ring_quiet();

    // Error responses
    unlisted = '{8'h0F, 8'h23, 8'h30, 8'h3F, 8'h80, 8'hFF};
    foreach (unlisted[i]) begin
      request = ring_issue(1'b0, unlisted[i], 16'h0000);
      request.expect_error = 1;
      request = ring_issue(1'b1, unlisted[i], 16'h5555);
      request.expect_error = 1;
    end
    read_only = '{STATUS, TRACKED, APPLIED, CENTER_X, CENTER_Y, FRAMES_LO, FRAMES_HI, FRAME_ERRORS, STRAY_BEATS, INFO};
    foreach (read_only[i]) begin
      request = ring_issue(1'b1, read_only[i], 16'h00FF);
      request.expect_error = 1;
    end
    request = ring_issue(1'b0, MAP_CMD, 16'h0000);
    request.expect_error = 1;
    for (int select = 5; select < 8; select++) begin
      request = ring_issue(1'b1, MAP_SELECT, 16'(select));
      request.expect_error = 1;
    end
    ring_quiet();
    ring_write(MAP_SELECT, 16'd2);
    ring_write(MAP_ROW, 16'd9);
    foreach (order[i]) begin
      request = ring_issue(1'b1, MAP_CMD, i < 4 ? 16'(i * 3) : 16'hFFFF - 16'(i));
      request.barrier = 1'b1;
      request.expect_error = 1;
      if (i == 5) begin
        break;
      end
    end
    ring_write_barrier(FLOOR_LO, 16'h0001, 1);
    ring_check(FLOOR_LO);
    ring_check(FLOOR_HI);

    // MAP_CMD with missing earlier writes
    ring_write_barrier(MAP_CMD, 16'd1, 1);
    ring_write(MAP_SELECT, 16'd0);
    ring_write(MAP_ROW, 16'd3);
    ring_write_barrier(MAP_CMD, 16'd1, 1);
    for (int i = 0; i < 15; i++) begin
      ring_write(MAP_DATA + 8'(i), 16'(i));
    end
    ring_write_barrier(MAP_CMD, 16'd1, 1);
    ring_write(MAP_DATA + 8'd15, 16'hF00F);
    ring_write(MAP_SELECT, 16'd0);
    ring_write(MAP_ROW, 16'd3);
    ring_write_barrier(MAP_CMD, 16'd1, 0);
    ring_write_barrier(MAP_CMD, 16'd1, 1);
    ring_write_barrier(MAP_CMD, 16'd2, 1);
    ring_write(MAP_ROW, 16'd3);
    ring_write_barrier(MAP_CMD, 16'd2, 1);
    ring_write(MAP_SELECT, 16'd0);
    ring_write_barrier(MAP_CMD, 16'd2, 0);
    for (int i = 0; i < 16; i++) begin
      ring_check(MAP_DATA + 8'(i));
    end

    // Mask map and a uniform gain, then streaming
    gap_mask(mask, 6);
    load_map(0, mask);
    tile_factor = '{12'h800, 12'h811, 12'h7EE, 12'h800};
    set_uniform_tables(tile_factor);
    ring_write(CROP, 16'h0007);
    ring_write(ORIGIN, 16'h3321);
    ring_write(CTRL, 16'h0001);
    push_frame(random_frame(500));
    push_idle(40);
    push_frame(random_frame(500));
    push_idle(40);

    // Map access and table writes while streaming are refused, table reads are served
    wait_cycles(500);
    request = ring_issue(1'b1, MAP_DATA + 8'd3, 16'h1111);
    request.expect_error = 1;
    request = ring_issue(1'b0, MAP_DATA + 8'd3, 16'h0000);
    request.expect_error = 1;
    request = ring_issue(1'b1, MAP_SELECT, 16'd1);
    request.expect_error = 1;
    request = ring_issue(1'b0, MAP_ROW, 16'd0);
    request.expect_error = 1;
    request = ring_issue(1'b1, MAP_CMD, 16'd2);
    request.barrier = 1'b1;
    request.expect_error = 1;
    request = ring_issue(1'b1, GAIN + 8'd5, 16'h0123);
    request.expect_error = 1;
    request = ring_issue(1'b0, GAIN + 8'd17, 16'h0000);
    request.expect_error = 0;
    ring_quiet();

    // Back-to-back reads, then only passing traffic
    for (int i = 0; i < 7; i++) begin
      request = raw_request(1'b0, i % 2 ? CTRL : ORIGIN, 16'h0000);
      request.expect_error = 0;
    end
    for (int i = 0; i < 16; i++) begin
      raw_packet({3'b000, 5'd3, 8'(i)}, 16'(i));
    end
    ring_quiet();

    // Refusal at four outstanding: with clk stopped no response can be formed
    wait_cycles(10);
    clk_hold = 1'b1;
    wait_ring_cycles(2);
    for (int i = 0; i < 7; i++) begin
      request = raw_request(1'b0, GAIN + 8'(i), 16'h0000);
      request.expect_error = 0;
      request.must_refuse = i >= 4;
    end
    for (int i = 0; i < 8; i++) begin
      raw_packet({3'b000, 5'd4, 8'(i)}, 16'(i));
    end
    wait_ring_cycles(40);
    clk_hold = 1'b0;
    ring_quiet();
    if (refusals_at_limit < 3) begin
      fail($sformatf("only %0d requests refused at four outstanding", refusals_at_limit));
    end

    // Disable in mid-frame: the frame completes and drains, then maps can be loaded
    wait_settled();
    push_frame(random_frame(500));
    push_idle(40);
    wait_cycles(3000);
    ring_write(CTRL, 16'h0000);
    request = ring_issue(1'b1, MAP_DATA + 8'd5, 16'hABCD);
    request.expect_error = 1;
    ring_wait(request);
    wait_drained();

    // Map window words out of order, one refused with an error first, more than four in flight
    ring_write(MAP_SELECT, 16'd0);
    ring_write(MAP_ROW, 16'd17);
    row_value = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    for (int i = 0; i < 16; i++) begin
      order[i] = i;
    end
    order.shuffle();
    master_limit = 8;
    foreach (order[i]) begin
      request = ring_issue(1'b1, MAP_DATA + 8'(order[i]), row_value[16 * order[i] +: 16]);
      request.expect_error = 0;
      burst.push_back(request);
    end
    ring_quiet();
    master_limit = RING_LIMIT;
    ring_write_barrier(MAP_CMD, 16'd1);
    check_map_row(0, 17);
    mask[17] = row_value;
    for (int row = 30; row < 34; row++) begin
      mask[row] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      mask[row][0] = 1'b0;
    end
    for (int row = 30; row < 34; row++) begin
      ring_write(MAP_SELECT, 16'd0);
      ring_write(MAP_ROW, 16'(row));
      for (int i = 15; i >= 0; i--) begin
        ring_write(MAP_DATA + 8'(i), mask[row][16 * i +: 16]);
      end
      ring_write_barrier(MAP_CMD, 16'd1);
      check_map_row(0, row);
    end
    ring_write(GAIN + 8'd5, 16'h0800);

    // The new rows are used by the next frame
    ring_write(CROP, 16'h000F);
    ring_write(CTRL, 16'h0001);
    request = ring_issue(1'b1, MAP_ROW, 16'd0);
    request.expect_error = 1;
    ring_wait(request);
    push_frame(random_frame(300));
    push_idle(40);
    wait_settled();
    read_status_registers();
    finish_test();
  endtask

  // Malformed input streams
  task automatic test_framing();
    map_t      mask;
    bit [11:0] tile_factor [4];
    counts_t   counts;

    start_run();
    gap_mask(mask, 5);
    for (int row = 40; row < 52; row++) begin
      for (int column = 5; column < 10; column++) begin
        mask[row][column] = 1'b1;
      end
      mask[row][10] = 1'b0;
    end
    load_map(0, mask);
    tile_factor = '{12'h800, 12'h800, 12'h901, 12'h800};
    set_uniform_tables(tile_factor);
    ring_write(CROP, 16'h0003);
    ring_write(ORIGIN, 16'h2800);
    ring_write(CTRL, 16'h0001);

    // Stray beats while idle
    for (int i = 0; i < 5; i++) begin
      push_beat(1'b1, 1'b0, i == 3, {$urandom, $urandom, $urandom, $urandom});
    end
    push_idle(40);

    // A complete frame
    push_frame(spot_frame(120, 90, 900, 9, 3, 5));
    push_idle(40);

    // Gap at q = 100, in mid-row
    push_frame(random_frame(300), 100);
    push_idle(40);

    // Missing tlast at the end of row 3: the beat is dropped and the rest are stray beats
    counts = random_frame(300);
    for (int position = 0; position < 200; position++) begin
      push_beat(1'b1, position == 0, position % 32 == 31 && position != 127, beat_data(counts, position));
    end
    push_idle(40);

    // Early tlast at beat 10 of row 5
    for (int position = 0; position < 180; position++) begin
      push_beat(1'b1, position == 0, position % 32 == 31 || position == 170, beat_data(counts, position));
    end
    push_idle(40);

    // tuser at q = 2000 starts a new frame, which completes
    push_frame(random_frame(300), 2000);
    push_frame(spot_frame(40, 200, 900, 9, 3, 5));
    push_idle(40);
    wait_settled();
    read_status_registers();

    // Gaps at a row boundary and inside row 41, cutting the search right of the last beat
    push_frame(random_frame(300), 32 * 45);
    push_idle(40);
    push_frame(random_frame(300), 32 * 41 + 1);
    push_idle(40);
    push_frame(random_frame(300), 32 * 43 + 2);
    push_idle(1);

    // tlast on a start of frame, then the rest of that frame as stray beats
    counts = random_frame(300);
    for (int position = 0; position < 64; position++) begin
      push_beat(1'b1, position == 0, position == 0 || position % 32 == 31, beat_data(counts, position));
    end
    push_idle(40);
    wait_settled();
    read_status_registers();

    // Frames 5 idle cycles apart and back to back, then stray beats right after the last beat
    ring_write(CTRL, 16'h0003);
    push_frame(spot_frame(200, 60, 900, 9, 3, 5));
    push_idle(5);
    push_frame(spot_frame(60, 60, 900, 9, 3, 5));
    push_frame(spot_frame(100, 160, 900, 9, 3, 5));
    for (int i = 0; i < 3; i++) begin
      push_beat(1'b1, 1'b0, 1'b0, {$urandom, $urandom, $urandom, $urandom});
    end
    push_idle(40);
    wait_settled();
    read_status_registers();

    // While disabled every beat is ignored
    ring_write(CTRL, 16'h0002);
    wait_cycles(200);
    push_frame(random_frame(100), 300);
    push_idle(10);
    for (int i = 0; i < 7; i++) begin
      push_beat(1'b1, 1'b0, 1'b0, {$urandom, $urandom, $urandom, $urandom});
    end
    push_idle(40);
    wait_settled();
    read_status_registers();

    // Disabled in mid-frame, then a start of frame inside it
    ring_write(CTRL, 16'h0003);
    push_frame(random_frame(100), 3000);
    push_frame(random_frame(100), 500);
    push_idle(40);
    wait_cycles(1500);
    ring_write(CTRL, 16'h0002);
    wait_settled();
    read_status_registers();

    finish_test();
  endtask

  // Wait until the raw request's header is on ring_in, then return the time its header is sampled
  task automatic header_sample_time(ring_request request, output realtime at);
    while (request.attempts == 0) begin
      @(negedge ring_clk);
    end
    at = request.send_time + ring_period / 2.0;
  endtask

  task automatic delay_until(realtime at);
    if (at > $realtime) begin
      #(at - $realtime);
    end
  endtask

  // Compute reset alone: in mid-frame, around reads, around map commands and after them
  task automatic test_reset_compute();
    map_t        mask;
    bit [11:0]   tile_factor [4];
    bit [255:0]  pattern;
    longint      start;
    longint      span;
    int          steps;
    realtime     sampled;
    ring_request request;
    ring_request check;

    start_run();
    gap_mask(mask, 5);
    load_map(0, mask);
    tile_factor = '{12'h7F0, 12'h801, 12'h812, 12'h7E5};
    set_uniform_tables(tile_factor);

    // Every register away from its default
    ring_write(CROP, 16'h0005);
    ring_write(ORIGIN, 16'h2211);
    write_floor(32'h0000_0010);
    ring_write(MAP_SELECT, 16'd3);
    ring_write(MAP_ROW, 16'd7);
    for (int i = 0; i < 16; i++) begin
      ring_write(MAP_DATA + 8'(i), 16'(16'h1111 * i + 1));
    end
    ring_write(CTRL, 16'h0003);
    push_frame(spot_frame(90, 140, 1500, 8, 2, 3));
    push_idle(32);
    push_frame(spot_frame(150, 60, 1500, 8, 2, 3));
    push_idle(40);
    for (int i = 0; i < 3; i++) begin
      push_beat(1'b1, 1'b0, 1'b0, {$urandom, $urandom, $urandom, $urandom});
    end
    push_frame(random_frame(200), 700);
    push_idle(40);
    wait_settled();
    read_status_registers();
    ring_check(FLOOR_LO);

    // Reset at the minimum length in mid-frame
    start = stream_cycle_after(0);
    push_frame(spot_frame(60, 80, 1500, 8, 2, 3));
    push_idle(40);
    wait_until_cycle(start + 3000);
    hold_compute_reset(40.0);
    wait_recovered();
    every_register_default();
    wait_settled();
    read_status_registers();

    // The pipeline works again from clean state
    ring_write(CROP, 16'h0004);
    ring_write(CTRL, 16'h0003);
    push_frame(spot_frame(170, 120, 1500, 8, 2, 3));
    push_idle(40);
    wait_settled();
    read_status_registers();
    ring_write(CTRL, 16'h0000);
    wait_drained();

    // rst_n asserted in each ring cycle between a read's acceptance and its response
    request = raw_request(1'b0, CTRL, 16'h0000);
    ring_wait(request);
    span = request.response_clk - request.send_clk;
    steps = int'(real'(span) * clk_period / ring_period) + 3;
    $display("[%0t] read answered %0d cycles after its header, %0d ring cycles swept", $realtime, span, steps);
    for (int k = 0; k < steps; k++) begin
      for (int phase = 0; phase < 2; phase++) begin
        request = raw_request(1'b0, k % 2 ? CROP : CTRL, 16'h0000);
        header_sample_time(request, sampled);
        delay_until(sampled + k * ring_period + (phase ? 3.1 : 0.4));
        hold_compute_reset(40.0);
        wait_recovered();
        ring_wait(request);
        ring_check(INFO);
      end
    end

    // A map command accepted just before rst_n falls is answered
    for (int k = 0; k < 6; k++) begin
      ring_write(MAP_SELECT, 16'd4);
      ring_write(MAP_ROW, 16'(100 + k));
      for (int i = 0; i < 16; i++) begin
        ring_write(MAP_DATA + 8'(i), 16'($urandom));
      end
      request = raw_request(1'b1, MAP_CMD, 16'd1);
      header_sample_time(request, sampled);
      delay_until(sampled + k * 0.7 * ring_period + 1.3);
      hold_compute_reset(40.0);
      wait_recovered();
      ring_wait(request);
      maps.gain_known[3][100 + k] = 1'b0;
      $display("[%0t] map command with reset after %0.1f ns: %s", $realtime, k * 0.7 * ring_period + 1.3,
               request.refused ? "refused" : request.error ? "error" : "carried out");
    end

    // Map load streamed across the end of a reset: the command fails unless every earlier word landed
    pattern = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    ring_write(MAP_SELECT, 16'd4);
    ring_write(MAP_ROW, 16'd50);
    for (int i = 0; i < 16; i++) begin
      ring_write(MAP_DATA + 8'(i), pattern[16 * i +: 16]);
    end
    ring_write_barrier(MAP_CMD, 16'd1);
    for (int k = 0; k < 10; k++) begin
      realtime released;
      rst_n = 1'b0;
      compute_reset_asserted();
      #(40.0);
      wait_ring_cycles(1);
      released = $realtime + (4 * k) * ring_period + 0.3 * k;
      request = raw_request(1'b1, MAP_SELECT, 16'd4);
      request = raw_request(1'b1, MAP_ROW, 16'd50);
      for (int i = 0; i < 16; i++) begin
        request = raw_request(1'b1, MAP_DATA + 8'(i), 16'(16'hA000 + 16'(16 * k + i)));
      end
      request = raw_request(1'b1, MAP_CMD, 16'd1);
      delay_until(released);
      rst_n = 1'b1;
      wait_recovered();
      ring_quiet();
      $display("[%0t] map command after a reset released %0d ring cycles into the stream: %s", $realtime, 4 * k,
               request.refused ? "refused" : request.error ? "error" : "carried out");
      check_map_row(4, 50);
    end

    // Floor halves across the end of a reset
    for (int k = 0; k < 6; k++) begin
      rst_n = 1'b0;
      compute_reset_asserted();
      #(40.0);
      wait_ring_cycles(1);
      request = raw_request(1'b1, FLOOR_HI, 16'(16'h0100 + k));
      check = raw_request(1'b1, FLOOR_LO, 16'(16'h0200 + k));
      delay_until($realtime + k * 1.3 + 2.0);
      rst_n = 1'b1;
      wait_recovered();
      ring_quiet();
      ring_check(FLOOR_HI);
      ring_check(FLOOR_LO);
      $display("[%0t] floor halves across a reset: high %s, low %s", $realtime,
               request.refused ? "refused" : request.error ? "error" : "taken",
               check.refused ? "refused" : check.error ? "error" : "taken");
    end
    finish_test();
  endtask

  bit traffic_stop = 1'b0;

  // Random ring traffic until the stream is done
  task automatic ring_traffic(int gap_percent, bit retry);
    bit [7:0] reads [8];
    reads = '{CTRL, CROP, ORIGIN, INFO, GAIN + 8'd3, GAIN + 8'd44, FLOOR_LO, FLOOR_HI};
    ring_gap_percent = gap_percent;
    traffic_stop = 1'b0;
    while (stream_queue.size() > 0 && !traffic_stop) begin
      ring_request request;
      if (active_requests.size() < 12) begin
        case ($urandom_range(3))
          0: request = ring_issue(1'b1, ORIGIN, 16'($urandom));
          1: request = ring_issue(1'b0, reads[$urandom_range(7)], 16'h0000);
          2: request = ring_issue(1'b1, GAIN + 8'($urandom_range(63)), 16'($urandom));
          default: request = ring_issue(1'b0, GAIN + 8'($urandom_range(63)), 16'h0000);
        endcase
        request.retry = retry;
      end
      wait_ring_cycles(1 + $urandom_range(3));
    end
    ring_gap_percent = 0;
  endtask

  // Ring reset release: a word sampled at R0 + 1 is lost, one at R0 + 2 is passed
  task automatic ring_release_probe(realtime length);
    ring_request request;
    ring_rst_n = 1'b0;
    ring_reset_asserted();
    #(length);
    ring_rst_n = 1'b1;
    wait (ring_high == 1);
    raw_packet({3'b001, 5'd6, 8'h11}, 16'h7117);
    raw_packet({3'b000, 5'd7, 8'h22}, 16'h2772);
    request = raw_request(1'b0, CROP, 16'h0000);
    raw_packet({3'b000, 5'd8, 8'h33}, 16'h3883);
    wait_ring_cycles(40);
    ring_quiet();
  endtask

  // Ring reset alone: frames carry on, lost requests are repeated
  task automatic test_reset_ring();
    map_t      mask;
    bit [11:0] tile_factor [4];

    start_run();
    gap_mask(mask, 5);
    load_map(0, mask);
    tile_factor = '{12'h800, 12'h7F7, 12'h808, 12'h800};
    set_uniform_tables(tile_factor);
    ring_write(CROP, 16'h0006);
    ring_write(CTRL, 16'h0003);
    for (int k = 0; k < 3; k++) begin
      push_frame(spot_frame(60 + 40 * k, 190 - 35 * k, 1800, 7, 2, 3));
      push_idle(32);
    end
    fork
      ring_traffic(20, 1'b1);
      for (int k = 0; k < 8; k++) begin
        wait_cycles(1500 + $urandom_range(1500));
        hold_ring_reset(40.0 + $urandom_range(40));
      end
    join
    wait_settled();
    ring_quiet();
    ring_check(CTRL);
    ring_check(CROP);
    ring_check(ORIGIN);
    ring_check(FLOOR_LO);
    read_status_registers();

    // Release at several phases of both clocks
    for (int k = 0; k < 8; k++) begin
      ring_release_probe(40.0 + 0.61 * k);
    end

    // Frames during a long ring reset
    ring_write(CROP, 16'h000F);
    push_frame(spot_frame(128, 128, 1800, 7, 2, 3));
    push_idle(40);
    wait_cycles(2000);
    hold_ring_reset(2000.0);
    wait_recovered();
    wait_settled();
    read_status_registers();
    finish_test();
  endtask

  // Both resets together: at the minimum length, from arbitrary states, across ring transfers
  task automatic test_reset_both();
    map_t        mask;
    bit [11:0]   tile_factor [4];
    realtime     sampled;
    ring_request request;

    start_run(40.0, 40.0);
    gap_mask(mask, 5);
    load_map(0, mask);
    tile_factor = '{12'h800, 12'h800, 12'h800, 12'h800};

    for (int k = 0; k < 3; k++) begin
      ring_write(CROP, 16'(4 + 3 * k));
      ring_write(ORIGIN, 16'($urandom));
      ring_write(CTRL, 16'(1 + 2 * (k % 2)));
      push_frame(spot_frame(50 + 50 * k, 200 - 40 * k, 1500, 8, 2, 3));
      push_idle(40);
      fork
        ring_traffic(10, 1'b0);
        begin
          wait_cycles(500 + $urandom_range(7000));
          traffic_stop = 1'b1;
          cancel_pending();
          hold_both_resets(40.0, real'($urandom_range(6000)) / 1000.0 - 3.0);
        end
      join
      wait_recovered();
      every_register_default();
      wait_settled();
      read_status_registers();
    end

    // Both resets in each ring cycle of a write's transfer
    for (int k = 0; k < 12; k++) begin
      request = ring_issue(1'b1, ORIGIN, 16'($urandom));
      header_sample_time(request, sampled);
      delay_until(sampled + k * ring_period + 0.9);
      hold_both_resets(40.0, 0.0);
      wait_recovered();
      ring_wait(request);
      ring_check(ORIGIN);
      ring_check(STATUS);
    end

    // The pipeline after all of it
    ring_write(CROP, 16'h000B);
    ring_write(CTRL, 16'h0003);
    push_frame(spot_frame(140, 110, 1500, 8, 2, 3));
    push_idle(40);
    wait_settled();
    read_status_registers();
    finish_test();
  endtask

  // Reset release at several phases, and rst_n falling just before the ring edge that decides a header
  task automatic test_reset_release();
    map_t        mask;
    realtime     sampled;
    ring_request request;
    realtime     lead_times [6];

    start_run(40.0 + 0.173 * (seed % 7), 40.0 + 0.419 * (seed % 5));
    gap_mask(mask, 5);
    load_map(0, mask);

    // Compute release: beats at E0 + 1 and E0 + 2, and a read retried across the release
    for (int k = 0; k < 8; k++) begin
      rst_n = 1'b0;
      compute_reset_asserted();
      request = ring_issue(1'b0, k % 2 ? CROP : STATUS, 16'h0000);
      #(40.0 + 0.137 * k);
      rst_n = 1'b1;
      wait (compute_high == 1);
      push_beat(1'b1, 1'b1, 1'b0, {$urandom, $urandom, $urandom, $urandom});
      push_beat(1'b1, 1'b1, 1'b0, {$urandom, $urandom, $urandom, $urandom});
      push_beat(1'b1, 1'b0, 1'b0, {$urandom, $urandom, $urandom, $urandom});
      push_idle(4);
      wait_recovered();
      ring_wait(request);
      ring_check(STRAY_BEATS);
      ring_check(FRAME_ERRORS);
    end

    // Ring release at several phases
    for (int k = 0; k < 8; k++) begin
      ring_release_probe(40.0 + 0.53 * k);
    end

    // rst_n falling shortly before the edges that sample a header and its data word
    lead_times = '{3.0, 1.2, 0.5, 0.2, 0.06, 0.02};
    for (int edge_index = 0; edge_index < 3; edge_index++) begin
      foreach (lead_times[i]) begin
        request = raw_request(1'b0, edge_index == 1 ? CTRL : INFO, 16'h0000);
        header_sample_time(request, sampled);
        delay_until(sampled + edge_index * ring_period - lead_times[i]);
        hold_compute_reset(40.0);
        wait_recovered();
        ring_wait(request);
        ring_check(INFO);
      end
    end

    // Frames still work
    ring_write(CTRL, 16'h0001);
    push_frame(random_frame(400));
    push_idle(40);
    wait_settled();
    read_status_registers();
    finish_test();
  endtask

  // Run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    ring_phase = 0.9 + 0.311 * (seed % 11);
    clear_shadows();
    center_y_shadow.push_back(0);
    frames_high_shadow.push_back(0);
    run_clocks();
    case (test_name)
      "workload": test_workload();
      "arithmetic": test_arithmetic();
      "crop": test_crop();
      "centroid": test_centroid();
      "ring": test_ring();
      "framing": test_framing();
      "reset_compute": test_reset_compute();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "reset_release": test_reset_release();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  // Watchdog
  initial begin
    #(4000000.0);
    fail("watchdog: the run did not finish");
    finish_run();
  end
