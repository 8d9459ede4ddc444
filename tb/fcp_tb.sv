// Self-checking top-level testbench of fcp

module fcp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fcp_model_pkg::*;
  import fcp_bench_pkg::*;

  // Pins
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tlast = 1'b0;
  wire          m_axis_tvalid;
  wire  [63:0]  m_axis_tdata;
  wire  [12:0]  m_axis_tuser;
  wire          m_axis_tlast;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_first = 1'b0;
  logic [15:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire          ring_out_first;
  wire  [15:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  fcp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .ring_in_valid (ring_in_valid),
    .ring_in_first (ring_in_first),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  string test_name = "workload";
  int    seed = 1;
  real   clk_period = 0.889;
  real   ring_period = 5.0;
  real   ring_phase = 1.3;
  bit    clk_hold = 1'b0;
  bit    run_over = 1'b0;
  bit    traffic_stop = 1'b0;
  longint response_latest = 0;

  fcp_bench bench = new();

  // Clock edges
  always @(posedge clk) begin
    bench.compute_edge(rst_n, s_axis_tvalid, s_axis_tuser, s_axis_tlast, s_axis_tdata);
  end

  always @(posedge ring_clk) begin
    bench.ring_edge(ring_rst_n);
  end

  always @(negedge clk) begin
    in_word_t word;
    word = bench.next_word();
    s_axis_tvalid <= word.valid;
    s_axis_tuser <= word.user;
    s_axis_tlast <= word.last;
    s_axis_tdata <= word.data;
  end

  always @(negedge clk) begin
    bench.output_edge(m_axis_tvalid, m_axis_tdata, m_axis_tuser, m_axis_tlast);
  end

  always @(negedge ring_clk) begin
    ring_slot slot;
    slot = bench.ring_negedge(ring_out_valid, ring_out_first, ring_out_data, ring_rst_n);
    ring_in_valid <= slot.valid;
    ring_in_first <= slot.first;
    ring_in_data <= slot.data;
  end

  // End of a run, from one place
  always @(negedge clk) begin
    if (!run_over && (bench.finish_requested || bench.error_count >= ERROR_LIMIT)) begin
      if (!bench.finish_requested) begin
        $display("[%0t] stopping after %0d errors", $realtime, bench.error_count);
      end
      finish_run();
    end
  end

  // Clocks
  task automatic run_clocks();
    realtime high;
    realtime low;
    high = real'(longint'(clk_period * 500.0 + 0.5)) / 1000.0;
    low = clk_period - high;
    fork
      forever begin
        #(high) clk = !clk_hold;
        #(low) clk = 1'b0;
      end
      begin
        #(ring_phase);
        forever begin
          ring_clk = 1'b1;
          #(ring_period / 2.0) ring_clk = 1'b0;
          #(ring_period / 2.0);
        end
      end
    join_none
  endtask

  // Ring tasks for the tests
  task automatic ring_wait(ring_request request);
    while (!request.done) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic ring_write(bit [7:0] address, bit [15:0] data, int expect_error = 0);
    ring_request request;
    request = bench.ring_issue(1'b1, address, data);
    request.expect_error = expect_error;
    ring_wait(request);
  endtask

  task automatic ring_write_barrier(bit [7:0] address, bit [15:0] data, int expect_error = 0);
    ring_request request;
    request = bench.ring_issue(1'b1, address, data);
    request.expect_error = expect_error;
    request.barrier = 1'b1;
    ring_wait(request);
  endtask

  task automatic ring_read(bit [7:0] address, output bit [15:0] value, input int expect_error = 0);
    ring_request request;
    request = bench.ring_issue(1'b0, address, 16'h0000);
    request.expect_error = expect_error;
    ring_wait(request);
    value = request.value;
  endtask

  task automatic ring_quiet();
    while (bench.ring_open()) begin
      @(negedge ring_clk);
    end
  endtask

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_stream();
    while (bench.stream_queue.size() > 0) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_until_cycle(longint target);
    while (bench.cycle < target) begin
      @(negedge clk);
    end
  endtask

  // Stream and pipeline empty, every frame resolved and checked
  task automatic wait_settled();
    longint start;
    wait_stream();
    wait_cycles(DECISION_CYCLES + LATENCY_LIMIT + 20);
    start = bench.cycle;
    while (bench.ended_queue.size() > 0 || bench.active_record != null || bench.expected_queue.size() > 0
           || bench.seen_queue.size() > 0) begin
      @(negedge clk);
      if (bench.ended_queue.size() == 0 && bench.active_record == null && bench.seen_queue.size() == 0) begin
        bench.flush_expected();
      end
      if (bench.cycle - start > 20000) begin
        bench.fail($sformatf("frames unresolved after the stream ended (%0d expected frames left, %0d beats seen)",
                             bench.expected_queue.size(), bench.seen_queue.size()));
        break;
      end
    end
  endtask

  // Resets
  task automatic hold_compute_reset(realtime length);
    rst_n = 1'b0;
    bench.compute_reset_asserted();
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic hold_ring_reset(realtime length);
    ring_rst_n = 1'b0;
    bench.ring_reset_asserted();
    #(length);
    ring_rst_n = 1'b1;
  endtask

  // ring_offset may be negative, when the ring reset comes first
  task automatic hold_both_resets(realtime length, realtime ring_offset = 0);
    fork
      begin
        if (ring_offset < 0) begin
          #(-ring_offset);
        end
        hold_compute_reset(length);
      end
      begin
        if (ring_offset > 0) begin
          #(ring_offset);
        end
        hold_ring_reset(length);
      end
    join
  endtask

  // Both domains usable again: ring words enter and requests are accepted
  task automatic wait_recovered();
    while (!(rst_n && ring_rst_n && bench.compute_high > 4 && bench.ring_high > 4)) begin
      @(negedge clk);
    end
    wait_ring_cycles(12);
  endtask

  task automatic finish_run();
    run_over = 1'b1;
    $finish;
    foreach (bench.error_messages[i]) begin
      $error("%s", bench.error_messages[i]);
    end
    if (bench.error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", bench.error_count);
      $display("BENCH FAIL");
    end
  endtask

  task automatic finish_test();
    wait_settled();
    ring_quiet();
    wait_cycles(40);
    bench.check_deferred_reads();
    if (bench.deferred_reads.size() > 0) begin
      foreach (bench.deferred_reads[i]) begin
        if (bench.deferred_reads[i] != null) begin
          bench.fail($sformatf("bench: %s could not be checked", bench.deferred_reads[i].describe()));
          break;
        end
      end
    end
    if (bench.outstanding.size() > 0) begin
      bench.fail($sformatf("%0d ring requests never answered", bench.outstanding.size()));
    end
    $display("[%0t] %0d frames and %0d output beats matched, %0d ring responses, %0d refusals (%0d at the limit)",
             $realtime, bench.frames_matched, bench.beats_matched, bench.responses_seen, bench.refusals_seen,
             bench.refusals_at_limit);
    $display("[%0t] response headers %0d to %0d ring_clk edges after their request headers, earliest allowed %0d",
             $realtime, bench.response_fastest, bench.response_slowest, bench.response_earliest);
    bench.finish_requested = 1'b1;
  endtask

  // Decision results read well after each frame end, while the next frame streams
  task automatic read_decisions(longint last_beats [$]);
    foreach (last_beats[k]) begin
      wait_until_cycle(last_beats[k] + 100);
      bench.ring_check(CENTER_X);
      bench.ring_check(CENTER_Y);
      bench.ring_check(TRACKED);
      bench.ring_check(FRAMES_LO);
    end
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
    bench.issue_tables(factors);
    ring_quiet();
  endtask

  task automatic set_uniform_tables(bit [11:0] tile_factor [4]);
    bench.issue_uniform_tables(tile_factor);
    ring_quiet();
  endtask

  task automatic write_floor(bit [31:0] value);
    ring_write(FLOOR_HI, value[31:16]);
    ring_write_barrier(FLOOR_LO, value[15:0]);
  endtask

  // STATUS polled from the end of the stream until drained is set
  task automatic wait_drained();
    ring_request request;
    longint      start;
    wait_stream();
    start = bench.cycle;
    do begin
      request = bench.ring_issue(1'b0, STATUS, 16'h0000);
      request.expect_error = 0;
      ring_wait(request);
      if (bench.cycle - start > 4000) begin
        bench.fail("STATUS.drained still 0 long after the stream ended");
        break;
      end
    end while (!request.value[0]);
    $display("[%0t] drained seen %0d cycles after the last beat", $realtime,
             request.response_clk - bench.last_frame_end);
    wait_settled();
  endtask

  // A request decoded in a chosen cycle. clk stops while the request enters the request FIFO, so the
  // register file decodes it exactly INTAKE_CYCLES clk edges after clk runs again.
  task automatic request_at(longint decode_cycle, bit write, bit [7:0] address, bit [15:0] data, int expect_error,
                            output ring_request request);
    ring_quiet();
    if (bench.cycle > decode_cycle - INTAKE_CYCLES) begin
      bench.fail($sformatf("bench: cycle %0d passed before a request for cycle %0d was placed", bench.cycle,
                           decode_cycle));
    end
    wait_until_cycle(decode_cycle - INTAKE_CYCLES);
    clk_hold = 1'b1;
    request = bench.raw_request(write, address, data);
    request.expect_error = expect_error;
    while (!request.accepted && !request.done) begin
      @(negedge ring_clk);
    end
    wait_ring_cycles(3);
    clk_hold = 1'b0;
    ring_wait(request);
    if (request.refused) begin
      bench.fail($sformatf("%s for cycle %0d was refused", request.describe(), decode_cycle));
    end
  endtask

  // Edge times and edges at the pins. While clk is stopped its edges stay on the same grid, so a clk edge
  // index then names a slot of that grid.
  function automatic realtime clk_edge_time(longint index);
    return bench.clk_time + real'(index - bench.cycle) * clk_period;
  endfunction

  function automatic realtime ring_edge_time(longint index);
    return bench.ring_time + real'(index - bench.ring_cycle) * ring_period;
  endfunction

  // First edge after a time, or -1 where an edge lies within 2 ps of it and the simulator's order of the
  // two clocks would decide
  function automatic longint clk_edge_after(realtime at);
    longint index;
    index = bench.cycle + longint'($floor((at - bench.clk_time) / clk_period)) + 1;
    if (clk_edge_time(index) - at < 0.002 || at - clk_edge_time(index - 1) < 0.002) begin
      return -1;
    end
    return index;
  endfunction

  function automatic longint ring_edge_after(realtime at);
    longint index;
    index = bench.ring_cycle + longint'($floor((at - bench.ring_time) / ring_period)) + 1;
    if (ring_edge_time(index) - at < 0.002 || at - ring_edge_time(index - 1) < 0.002) begin
      return -1;
    end
    return index;
  endfunction

  function automatic longint ring_edges_over(real span);
    return longint'($floor(span / ring_period)) + 1;
  endfunction

  // Ring edge after which the response header of a request whose header is sampled at ring edge `header`
  // is on ring_out, with both clocks running and free slots, or -1 where two edges meet
  function automatic longint response_edge(longint header);
    longint first;
    longint pushed;
    first = clk_edge_after(ring_edge_time(header + REQUEST_WRITE_EDGES));
    if (first < 0) begin
      return -1;
    end
    pushed = ring_edge_after(clk_edge_time(first + RESPONSE_PUSH_EDGES));
    if (pushed < 0) begin
      return -1;
    end
    return pushed + RESPONSE_OUT_EDGES;
  endfunction

  // A request sent once on an idle ring, its header sampled at ring edge `header`
  task automatic request_at_edge(longint header, bit write, bit [7:0] address, bit [15:0] data, int expect_error,
                                 output ring_request request);
    realtime send;
    send = ring_edge_time(header - 1) + ring_period / 4.0;
    if (send <= $realtime || bench.ring_open()) begin
      bench.fail($sformatf("bench: no idle ring for a header at ring edge %0d", header));
    end
    delay_until(send);
    request = bench.raw_request(write, address, data);
    request.expect_error = expect_error;
    ring_wait(request);
    if (request.refused || request.header_ring != header) begin
      bench.fail($sformatf("bench: %s placed at ring edge %0d was sampled at %0d%s", request.describe(), header,
                           request.header_ring, request.refused ? " and refused" : ""));
    end
  endtask

  // Pin cycle of the last beat of the frame that ends at the estimated cycle, as the framer model saw it
  task automatic frame_end_after(longint estimate, output longint last_beat);
    wait_until_cycle(estimate + 4);
    last_beat = bench.ended_beat;
    if (last_beat < estimate - 1 || last_beat > estimate + 1) begin
      bench.fail($sformatf("bench: the frame expected to end in cycle %0d ended in cycle %0d", estimate, last_beat));
    end
  endtask

  task automatic check_counters(bit [15:0] errors, bit [15:0] strays, string section);
    bit [15:0] value;
    ring_read(FRAME_ERRORS, value);
    if (value != errors) begin
      bench.fail($sformatf("%s: FRAME_ERRORS reads %0d, expected %0d", section, value, errors));
    end
    ring_read(STRAY_BEATS, value);
    if (value != strays) begin
      bench.fail($sformatf("%s: STRAY_BEATS reads %0d, expected %0d", section, value, strays));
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
    request = bench.ring_issue(1'b0, INFO, 16'h0000);
    request.check_value = 1'b0;
    request.expect_error = 0;
    ring_wait(request);
    info = request.value;
    if (info[8:4] != NODE_ID || info[3:0] < 4 || info[3:0] > 8 || info[15:9] != 0) begin
      bench.fail($sformatf("INFO reads %04h: node %0d, reach %0d", info, info[8:4], info[3:0]));
    end else begin
      bench.reach = info[3:0];
    end
    bench.ring_check(INFO);
    $display("[%0t] %s: REACH %0d, clk %.3f ns, ring_clk %.1f ns", $realtime, test_name, bench.reach, clk_period,
             ring_period);
  endtask

  task automatic every_register_default();
    bit [15:0] value;
    for (int address = 0; address < 8'h80; address++) begin
      if (address == 8'h0F || (address > MAP_ROW && address < GAIN)) begin
        continue;
      end
      ring_read(8'(address), value);
      if (value != bench.register_default(8'(address))) begin
        bench.fail($sformatf("register 0x%02h reads %04h after a reset, default %04h", address, value,
                       bench.register_default(8'(address))));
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
    longint    last_beats [$];

    start_run();
    bench.gap_mask(mask, 5);
    bench.start_map_load(0, mask);
    ring_quiet();
    for (int tile = 0; tile < 4; tile++) begin
      bench.random_codes(codes);
      bench.start_map_load(tile + 1, codes);
      ring_quiet();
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
        frames[k] = bench.spot_frame(spots[k][0], spots[k][1], 3000, 6, 1, 3);
        if (k > 3) begin
          break;
        end
        frame = bench.model_frame(frames[k]);
        origin_x = track_origin(bench.frame_center(frame, 0), 6);
        origin_y = track_origin(bench.frame_center(frame, 1), 6);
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
    first = bench.framer.frames_started;
    start = bench.stream_cycle_after(0);
    for (int k = 0; k < 7; k++) begin
      last_beats.push_back(bench.stream_cycle_after(FRAME_BEATS - 1));
      bench.push_frame(frames[k]);
      bench.push_idle(32);
    end

    // W = 112 from frame 1, W = 256 from frame 5
    wait_until_cycle(start + 3000);
    ring_write(CROP, 16'h0006);
    bench.ring_check(STATUS);
    wait_until_cycle(start + 8224 + 3000);
    bench.ring_check(APPLIED);
    wait_until_cycle(start + 4 * 8224 + 3000);
    ring_write(CROP, 16'h000F);
    bench.ring_check(GAIN + 8'h17);
    read_decisions(last_beats);
    wait_settled();
    bench.read_status_registers();

    longest_interval = 0;
    for (int k = first + 1; k < first + 6; k++) begin
      if (!bench.output_starts.exists(k) || !bench.output_starts.exists(k + 1)) begin
        bench.fail($sformatf("workload frame %0d or %0d produced no output", k, k + 1));
      end else if (bench.output_starts[k + 1] - bench.output_starts[k] > longest_interval) begin
        longest_interval = bench.output_starts[k + 1] - bench.output_starts[k];
      end
    end
    $display("FIGURE frame_cycles %0d", longest_interval);
    $display("FIGURE latency_cycles %0d", bench.longest_latency);
    finish_test();
  endtask

  task automatic test_arithmetic();
    map_t      mask;
    map_t      codes;
    bit [11:0] factors [4][16];
    bit [11:0] special [16];
    counts_t   faint;
    counts_t   bright;
    counts_t   extremes;
    counts_t   shifted;
    counts_t   full;
    longint    last_beats [$];

    start_run();
    bench.edge_mask(mask);
    bench.start_map_load(0, mask);
    ring_quiet();

    // Rows 0-63 use code 6 (0x200, one quarter count per count), rows 64-95 code 8 (0xFFF), the rest random
    for (int tile = 0; tile < 4; tile++) begin
      bench.random_codes(codes);
      for (int row = 0; row < 96; row++) begin
        for (int j = 0; j < 64; j++) begin
          codes[row][4 * j +: 4] = row < 64 ? 4'd6 : 4'd8;
        end
      end
      bench.start_map_load(tile + 1, codes);
      ring_quiet();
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
    bench.ring_check(GAIN + 8'h28);

    // Small counts keep every quarter count visible in the output
    faint = bench.random_frame(15);

    // Large counts, saturation with the biggest factors
    bright = bench.random_frame(65535);

    // Zero bins, one-quarter-count bins, the largest sums and the saturation threshold
    extremes = bench.blank_frame();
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

    shifted = bench.random_frame(40);

    // Every count at its largest, for the top bits of the frame sums
    full = bench.random_frame(0);
    foreach (full[i]) begin
      full[i] = 16'hFFFF;
    end

    ring_write(CTRL, 16'h0001);
    last_beats.push_back(bench.stream_cycle_after(FRAME_BEATS - 1));
    bench.push_frame(faint);
    bench.push_idle(40);
    last_beats.push_back(bench.stream_cycle_after(FRAME_BEATS - 1));
    bench.push_frame(bright);
    bench.push_idle(40);
    last_beats.push_back(bench.stream_cycle_after(FRAME_BEATS - 1));
    bench.push_frame(extremes);
    bench.push_idle(40);
    last_beats.push_back(bench.stream_cycle_after(FRAME_BEATS - 1));
    bench.push_frame(full);
    bench.push_idle(40);
    read_decisions(last_beats);
    wait_settled();

    // Another bin pairing: W = 240 at origin (1, 1)
    ring_write(CROP, 16'h000E);
    ring_write(ORIGIN, 16'h0101);
    bench.push_frame(shifted);
    bench.push_idle(40);
    wait_settled();
    bench.read_status_registers();

    // Every arithmetic case was reached
    for (int i = 0; i < CASE_COUNT; i++) begin
      if (bench.cases_seen[i] == 0) begin
        pixel_case_t name;
        name = pixel_case_t'(i);
        bench.fail($sformatf("bench: %s never reached", name.name()));
      end
    end
    if (!bench.values_seen.exists(39) || !bench.values_seen.exists(51) || !bench.values_seen.exists(32768)) begin
      bench.fail("bench: square roots of n = 0, 1 and the largest sum not all seen");
    end
    finish_test();
  endtask

  // Crop alignment 0 to 7, frame edges, window at the bottom right, full width
  task automatic test_crop();
    map_t      mask;
    bit [11:0] tile_factor [4];
    counts_t   counts;
    int        windows [12][3];

    start_run();
    bench.gap_mask(mask, 8);
    bench.start_map_load(0, mask);
    ring_quiet();
    tile_factor = '{12'h800, 12'h7C3, 12'h839, 12'h6FF};
    set_uniform_tables(tile_factor);
    ring_write(CTRL, 16'h0001);

    // W = 256 with distinct values in columns 0-7 and 248-255 of every row
    counts = bench.random_frame(200);
    for (int row = 0; row < SIDE; row++) begin
      for (int k = 0; k < 8; k++) begin
        counts[SIDE * row + k] = 16'(1 + 3 * k + (row % 5));
        counts[SIDE * row + 248 + k] = 16'(40 + 5 * k + (row % 3));
      end
    end
    bench.push_frame(counts);
    bench.push_idle(40);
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
      counts = bench.random_frame(60 + 30 * i);
      bottom = clamp_origin(windows[i][2], code) + crop_width(code);
      beats = i > 3 ? ROW_BEATS * bottom : FRAME_BEATS;
      bench.push_frame(counts, beats);
      bench.push_idle(40);
      wait_settled();
      if (i % 4 == 0) begin
        bench.ring_check(APPLIED);
        bench.ring_check(FRAME_ERRORS);
      end
    end
    bench.read_status_registers();
    finish_test();
  endtask

  // CENTER_X read shortly before a frame-end decision and CENTER_Y after it
  task automatic read_center_across(longint last_beat, longint offset);
    ring_request request;
    wait_until_cycle(last_beat + offset);
    request = bench.ring_issue(1'b0, CENTER_X, 16'h0000);
    request = bench.ring_issue(1'b0, CENTER_Y, 16'h0000);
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
    int        lit_values [6];
    int        carry_pixels [2][3];
    longint    last_beats [$];
    ring_request request;

    // Row, column and count of two pixels whose y division leaves remainder rows with a carry out of bits
    // 32 to 39 that ripples through bits 40 to 47 to the sign
    carry_pixels = '{'{4, 165, 53008}, '{83, 236, 33113}};

    start_run();
    bench.gap_mask(mask, 4);
    for (int k = 0; k < 2; k++) begin
      for (int x = carry_pixels[k][1] - 2 * bench.reach; x <= carry_pixels[k][1] + 2 * bench.reach; x++) begin
        mask[carry_pixels[k][0]][x] = 1'b0;
      end
    end
    bench.start_map_load(0, mask);
    ring_quiet();
    tile_factor = '{12'h800, 12'h800, 12'h800, 12'h800};
    set_uniform_tables(tile_factor);
    ring_write(CTRL, 16'h0003);

    // Write latency, to place later requests around the frame-end decision
    request = bench.ring_issue(1'b1, ORIGIN, 16'h0000);
    ring_wait(request);
    round_trip = request.response_clk - request.send_clk;
    effect = round_trip * 2 / 5;
    $display("[%0t] ring write round trip %0d cycles, effect taken as %0d cycles after the header", $realtime,
             round_trip, effect);

    // Floor equal to the sum passes
    counts = bench.spot_frame(100, 90, 2000, 8, 2, 2);
    frame = bench.model_frame(counts);
    write_floor(32'(frame.total >> 2));
    last_beat = bench.stream_cycle_after(FRAME_BEATS - 1);
    bench.push_frame(counts);
    bench.push_idle(40);
    read_center_across(last_beat, 12 - effect);
    wait_settled();
    bench.read_status_registers();

    // Floor one above the sum fails
    counts = bench.spot_frame(160, 170, 2000, 8, 2, 2);
    frame = bench.model_frame(counts);
    write_floor(32'((frame.total >> 2) + 1));
    bench.push_frame(counts);
    bench.push_idle(40);
    wait_settled();
    bench.read_status_registers();

    // Zero sum with a zero floor fails
    write_floor(32'd0);
    bench.push_frame(bench.blank_frame());
    bench.push_idle(40);
    wait_settled();
    bench.read_status_registers();

    // Passing again clears under_floor
    last_beat = bench.stream_cycle_after(FRAME_BEATS - 1);
    bench.push_frame(bench.spot_frame(60, 200, 2000, 8, 2, 2));
    bench.push_idle(40);
    read_center_across(last_beat, 16 - effect);
    wait_settled();
    bench.read_status_registers();

    // Beam near the edge, W switched between small and large, written 20 to 34 cycles after each last beat
    codes = '{15, 0, 7, 3};
    ring_write(CROP, 16'd0);
    for (int k = 0; k < 8; k++) begin
      counts = bench.spot_frame(k % 2 ? 245 : 250, k % 2 ? 252 : 247, 3000, 5, 1, 2);
      last_beat = bench.stream_cycle_after(FRAME_BEATS - 1);
      bench.push_frame(counts);
      bench.push_idle(32);
      if (k == 3) begin
        wait_until_cycle(last_beat - 4000);
        write_floor(32'hFFFF_0000);
      end
      if (k == 4) begin
        wait_until_cycle(last_beat - 4000);
        write_floor(32'h0000_0000);
      end
      wait_until_cycle(last_beat + 20 + 2 * k - effect);
      request = bench.ring_issue(1'b1, CROP, 16'(codes[k % 4]));
      request.expect_error = 0;
    end
    wait_settled();
    bench.read_status_registers();

    // Centers on exact multiples of 1/16 pixel, so the division ends with a zero remainder
    write_floor(32'd0);
    lit_values = '{1, 65535, 37, 4095, 300, 12345};
    for (int k = 0; k < 6; k++) begin
      counts = bench.lit_frame(1 << (k % 5), lit_values[k]);
      frame = bench.model_frame(counts);
      if ((16 * frame.total_x) % frame.total != 0 || (16 * frame.total_y) % frame.total != 0) begin
        bench.fail($sformatf("bench: lit frame %0d has no exact center", k));
      end
      last_beats.push_back(bench.stream_cycle_after(FRAME_BEATS - 1));
      bench.push_frame(counts);
      bench.push_idle(32);
    end
    counts = bench.blank_frame();
    for (int k = 0; k < 2; k++) begin
      counts[SIDE * carry_pixels[k][0] + carry_pixels[k][1]] = 16'(carry_pixels[k][2]);
    end
    last_beats.push_back(bench.stream_cycle_after(FRAME_BEATS - 1));
    bench.push_frame(counts);
    bench.push_idle(32);
    read_decisions(last_beats);
    wait_settled();
    bench.read_status_registers();

    // Floor halves around a start of frame: either floor fails, a mixed one would pass
    counts = bench.spot_frame(110, 140, 2500, 7, 4, 4);
    frame = bench.model_frame(counts);
    level = frame.total >> 2;
    if (level[31:16] < 2 || level[15:0] > 16'hFF00) begin
      bench.fail($sformatf("bench: frame sum %0d does not suit the floor test", frame.total));
    end
    floor_old = 32'((level >> 16) + 1) << 16;
    write_floor(floor_old);
    ring_write(FLOOR_HI, level[31:16]);
    last_beat = bench.stream_cycle_after(FRAME_BEATS - 1);
    bench.push_frame(bench.spot_frame(30, 30, 2500, 7, 12, 4));
    bench.push_idle(32);
    bench.push_frame(counts);
    bench.push_idle(32);
    bench.push_frame(counts);
    bench.push_idle(40);
    read_center_across(last_beat, 20 - effect);
    for (int k = 0; k < 2; k++) begin
      floor_new = 32'(level) + 32'(16 * (k + 1));
      if (k == 1) begin
        wait_until_cycle(last_beat - 3000);
        write_floor(floor_old);
        ring_write(FLOOR_HI, floor_new[31:16]);
      end
      wait_until_cycle(last_beat + 31 + 3 * k - effect);
      request = bench.ring_issue(1'b1, FLOOR_LO, floor_new[15:0]);
      request.barrier = 1'b1;
      ring_wait(request);
      last_beat += FRAME_BEATS + 32;
    end
    wait_settled();
    bench.ring_check(FLOOR_HI);
    bench.ring_check(FLOOR_LO);
    bench.read_status_registers();
    finish_test();
  endtask

  // Responses with free slots and both clocks running, one request at a time at varied clk phases: reads,
  // writes, errors and a map read command, each checked against its edge at the pins and the bounds
  task automatic response_timing();
    bit [24:0]   requests [19];
    int          errors [19];
    longint      header;
    longint      expected;
    longint      span;
    longint      span_low;
    longint      span_high;
    realtime     phase;
    realtime     phase_low;
    realtime     phase_high;
    ring_request request;

    requests = '{{1'b0, CTRL, 16'h0000}, {1'b1, ORIGIN, 16'h5A5A}, {1'b0, STATUS, 16'h0000},
                 {1'b0, ORIGIN, 16'h0000}, {1'b1, GAIN + 8'h05, 16'h0ABC}, {1'b0, GAIN + 8'h05, 16'h0000},
                 {1'b0, GAIN + 8'h3E, 16'h0000}, {1'b1, FLOOR_HI, 16'h1234}, {1'b1, FLOOR_LO, 16'h8765},
                 {1'b0, FLOOR_LO, 16'h0000}, {1'b0, INFO, 16'h0000}, {1'b0, FRAMES_LO, 16'h0000},
                 {1'b0, 8'h30, 16'h0000}, {1'b1, STATUS, 16'h00FF}, {1'b0, MAP_CMD, 16'h0000},
                 {1'b1, MAP_SELECT, 16'h0000}, {1'b1, MAP_ROW, 16'h0003}, {1'b1, MAP_CMD, 16'h0002},
                 {1'b0, MAP_DATA + 8'h04, 16'h0000}};
    errors = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 0, 0, 0, 0};
    phase_low = clk_period;
    phase_high = 0;
    span_low = NEVER;
    span_high = 0;
    ring_quiet();
    for (int pass = 0; pass < 2; pass++) begin
      foreach (requests[i]) begin
        header = bench.ring_cycle + 3 + $urandom_range(5);
        while (response_edge(header) < 0) begin
          header++;
        end
        expected = response_edge(header);
        phase = clk_edge_time(clk_edge_after(ring_edge_time(header + REQUEST_WRITE_EDGES)))
                - ring_edge_time(header + REQUEST_WRITE_EDGES);
        phase_low = phase < phase_low ? phase : phase_low;
        phase_high = phase > phase_high ? phase : phase_high;
        request_at_edge(header, requests[i][24], requests[i][23:16], requests[i][15:0], errors[i], request);
        span = request.response_ring - header;
        span_low = span < span_low ? span : span_low;
        span_high = span > span_high ? span : span_high;
        if (request.response_ring != expected || span < bench.response_earliest || span > response_latest) begin
          bench.fail($sformatf("response to %s left %0d ring_clk edges after its header, expected %0d (%0d to %0d)",
                               request.describe(), span, expected - header, bench.response_earliest,
                               response_latest));
        end
      end
    end
    $display("[%0t] %0d responses: first clk edge %0.0f to %0.0f ps after ring edge k+2, headers after k+%0d to k+%0d",
             $realtime, 2 * $size(requests), 1000.0 * phase_low, 1000.0 * phase_high, span_low, span_high);
  endtask

  // Response FIFO write placed against ring edge R. clk stops while a read enters the request FIFO, and starts
  // again so that the sixth edge after its first edge is the last clk edge before R (late = 0) or the first
  // after it (late = 1). The response header must then be on ring_out after R + 2 or R + 3.
  task automatic response_push_probe(bit late);
    ring_request request;
    longint      ring_edge;
    longint      pushed;
    longint      restart;
    string       side;

    ring_quiet();
    wait_cycles(2);
    clk_hold = 1'b1;
    request = bench.raw_request(1'b0, CROP, 16'h0000);
    request.expect_error = 0;
    while (!request.accepted && !request.done) begin
      @(negedge ring_clk);
    end
    wait_ring_cycles(3);
    ring_edge = bench.ring_cycle;
    do begin
      ring_edge++;
      pushed = clk_edge_after(ring_edge_time(ring_edge));
      restart = pushed - (late ? 0 : 1) - RESPONSE_PUSH_EDGES;
    end while (pushed < 0 || clk_edge_time(restart) - clk_period / 4.0 <= $realtime);
    delay_until(clk_edge_time(restart) - clk_period / 4.0);
    clk_hold = 1'b0;
    ring_wait(request);
    side = late ? "after" : "before";
    if (request.refused || request.response_ring != ring_edge + RESPONSE_OUT_EDGES + late) begin
      bench.fail($sformatf("response pushed %s ring edge %0d left after edge %0d, not %0d", side, ring_edge,
                           request.response_ring, ring_edge + RESPONSE_OUT_EDGES + late));
    end
  endtask

  // CENTER_X read decoded `offset` cycles after a frame's last beat L, with both clocks running. The frame is
  // placed so that some ring edge k has the first clk edge after k + 2 begin cycle L + offset - 2.
  task automatic center_read_at_edge(int offset, counts_t counts);
    bit [15:0]   center;
    bit [15:0]   center_new;
    longint      base;
    longint      last_beat;
    longint      header;
    longint      first;
    int          pad;
    ring_request request;

    ring_read(CENTER_X, center);
    center_new = 16'(bench.frame_center(bench.model_frame(counts), 0));
    if (center_new == center) begin
      bench.fail("bench: the frame for the read edge keeps the old center");
    end
    wait_stream();
    ring_quiet();
    @(negedge clk);
    #(clk_period / 4.0);
    base = bench.cycle + 1 + bench.stream_queue.size();
    header = -1;
    for (pad = 0; pad < 24; pad++) begin
      last_beat = base + pad + FRAME_BEATS - 1;
      header = ring_edge_after(clk_edge_time(last_beat + offset - 3)) - REQUEST_WRITE_EDGES;
      first = clk_edge_after(ring_edge_time(header + REQUEST_WRITE_EDGES));
      if (header > 0 && first == last_beat + offset - 2) begin
        break;
      end
    end
    if (pad == 24) begin
      bench.fail("bench: no frame placement puts a ring edge before the decode cycle");
    end
    bench.push_idle(pad);
    bench.push_frame(counts);
    bench.push_idle(40);
    request_at_edge(header, 1'b0, CENTER_X, 16'h0000, 0, request);
    $display("[%0t] CENTER_X with its header at ring edge %0d, decoded %0d cycles after the last beat: 0x%03h",
             $realtime, header, offset, request.value);
    if (bench.ended_beat != last_beat) begin
      bench.fail($sformatf("bench: the frame placed to end in cycle %0d ended in cycle %0d", last_beat,
                           bench.ended_beat));
    end
    if (offset < DECISION_READABLE && request.value != center) begin
      bench.fail($sformatf("CENTER_X decoded %0d cycles after the last beat reads 0x%03h, not the old 0x%03h", offset,
                           request.value, center));
    end
    if (offset >= DECISION_READABLE && request.value != center_new) begin
      bench.fail($sformatf("CENTER_X decoded %0d cycles after the last beat reads 0x%03h, not the new 0x%03h", offset,
                           request.value, center_new));
    end
    wait_settled();
  endtask

  // Ring protocol, error responses, map access rules
  task automatic test_ring();
    map_t        mask;
    bit [11:0]   tile_factor [4];
    bit [15:0]   value;
    bit [255:0]  row_value;
    ring_request request;
    int          refusals;
    int          order [16];
    bit [7:0]    unlisted [6];
    bit [7:0]    read_only [10];
    bit [11:0]   factors [64];

    start_run();

    // Words that are not requests for this node pass unchanged
    bench.raw_packet({3'b000, 5'd0, 8'h00}, 16'h1234);
    bench.raw_packet({3'b001, 5'd2, 8'h03}, 16'h5678);
    bench.raw_packet({3'b000, 5'd31, 8'h0E}, 16'h9ABC);
    bench.raw_packet({3'b010, 5'd1, 8'h00}, 16'h0001);
    bench.raw_packet({3'b110, 5'd5, 8'h06}, 16'h0000);
    bench.raw_packet({3'b100, 5'd1, 8'h02}, 16'h0003);
    bench.raw_packet({3'b101, 5'd1, 8'h03}, 16'hFFFF);
    bench.raw_word(1'b1, 1'b1, {3'b001, 5'd1, 8'h03});
    bench.raw_word(1'b0, 1'b0, 16'h0000, SLOT_IDLE);
    bench.raw_word(1'b1, 1'b0, 16'hBEEF);
    bench.raw_word(1'b1, 1'b0, 16'hCAFE);
    bench.raw_word(1'b1, 1'b1, {3'b000, 5'd1, 8'h00});
    request = bench.raw_request(1'b0, CROP, 16'h0000);
    request.expect_error = 0;
    bench.raw_packet({3'b001, 5'd9, 8'h40}, 16'h0F0F);
    ring_quiet();

    // Writes to one register in flight together land in order
    for (int i = 0; i < 6; i++) begin
      request = bench.ring_issue(1'b1, ORIGIN, 16'(16'h1111 * (i + 1)));
      request = bench.ring_issue(1'b0, ORIGIN, 16'h0000);
    end
    ring_quiet();

    // Every read/write register, in one burst
    ring_write(CTRL, 16'hFFFC);
    ring_write(CROP, 16'h0A53);
    ring_write(ORIGIN, 16'hA5C3);
    ring_write(FLOOR_HI, 16'h1234);
    ring_write(FLOOR_HI, 16'h4321);
    ring_write_barrier(FLOOR_LO, 16'h8765);
    for (int address = 0; address <= INFO; address++) begin
      request = bench.ring_issue(1'b0, 8'(address), 16'h0000);
    end
    for (int entry = 0; entry < 64; entry++) begin
      factors[entry] = 12'($urandom);
      request = bench.ring_issue(1'b1, GAIN + 8'(entry), {4'($urandom), factors[entry]});
    end
    for (int entry = 0; entry < 64; entry++) begin
      request = bench.ring_issue(1'b0, GAIN + 8'(entry), 16'h0000);
    end

    // Each factor bit read back as 1 and as 0
    for (int entry = 0; entry < 64; entry++) begin
      request = bench.ring_issue(1'b1, GAIN + 8'(entry), {4'h0, ~factors[entry]});
    end
    for (int entry = 0; entry < 64; entry++) begin
      request = bench.ring_issue(1'b0, GAIN + 8'(entry), 16'h0000);
    end
    ring_quiet();

    response_timing();
    for (int k = 0; k < 4; k++) begin
      response_push_probe(k % 2);
    end

    // Error responses
    unlisted = '{8'h0F, 8'h23, 8'h30, 8'h3F, 8'h80, 8'hFF};
    foreach (unlisted[i]) begin
      request = bench.ring_issue(1'b0, unlisted[i], 16'h0000);
      request.expect_error = 1;
      request = bench.ring_issue(1'b1, unlisted[i], 16'h5555);
      request.expect_error = 1;
    end
    read_only = '{STATUS, TRACKED, APPLIED, CENTER_X, CENTER_Y, FRAMES_LO, FRAMES_HI, FRAME_ERRORS, STRAY_BEATS, INFO};
    foreach (read_only[i]) begin
      request = bench.ring_issue(1'b1, read_only[i], 16'h00FF);
      request.expect_error = 1;
    end
    request = bench.ring_issue(1'b0, MAP_CMD, 16'h0000);
    request.expect_error = 1;
    for (int select = 5; select < 8; select++) begin
      request = bench.ring_issue(1'b1, MAP_SELECT, 16'(select));
      request.expect_error = 1;
    end
    ring_quiet();
    ring_write(MAP_SELECT, 16'd2);
    ring_write(MAP_ROW, 16'd9);
    foreach (order[i]) begin
      request = bench.ring_issue(1'b1, MAP_CMD, i < 4 ? 16'(i * 3) : 16'hFFFF - 16'(i));
      request.barrier = 1'b1;
      request.expect_error = 1;
      if (i == 5) begin
        break;
      end
    end
    ring_write_barrier(FLOOR_LO, 16'h0001, 1);
    bench.ring_check(FLOOR_LO);
    bench.ring_check(FLOOR_HI);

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
      bench.ring_check(MAP_DATA + 8'(i));
    end

    // Mask map and a uniform gain, then streaming
    bench.gap_mask(mask, 6);
    bench.start_map_load(0, mask);
    ring_quiet();
    tile_factor = '{12'h800, 12'h811, 12'h7EE, 12'h800};
    set_uniform_tables(tile_factor);
    ring_write(CROP, 16'h0007);
    ring_write(ORIGIN, 16'h3321);
    ring_write(CTRL, 16'h0001);
    bench.push_frame(bench.random_frame(500));
    bench.push_idle(40);
    bench.push_frame(bench.random_frame(500));
    bench.push_idle(40);

    // Map access and table writes while streaming are refused, table reads are served
    wait_cycles(500);
    request = bench.ring_issue(1'b1, MAP_DATA + 8'd3, 16'h1111);
    request.expect_error = 1;
    request = bench.ring_issue(1'b0, MAP_DATA + 8'd3, 16'h0000);
    request.expect_error = 1;
    request = bench.ring_issue(1'b1, MAP_SELECT, 16'd1);
    request.expect_error = 1;
    request = bench.ring_issue(1'b0, MAP_ROW, 16'd0);
    request.expect_error = 1;
    request = bench.ring_issue(1'b1, MAP_CMD, 16'd2);
    request.barrier = 1'b1;
    request.expect_error = 1;
    request = bench.ring_issue(1'b1, GAIN + 8'd5, 16'h0123);
    request.expect_error = 1;
    request = bench.ring_issue(1'b0, GAIN + 8'd17, 16'h0000);
    request.expect_error = 0;
    ring_quiet();

    // Back-to-back reads, then only passing traffic
    for (int i = 0; i < 7; i++) begin
      request = bench.raw_request(1'b0, i % 2 ? CTRL : ORIGIN, 16'h0000);
      request.expect_error = 0;
    end
    for (int i = 0; i < 16; i++) begin
      bench.raw_packet({3'b000, 5'd3, 8'(i)}, 16'(i));
    end
    ring_quiet();

    // Refusal at four outstanding. With clk stopped the first four stay in the request FIFO. Once clk runs
    // again they are carried out, but passing traffic leaves no free slot for their responses, so a later
    // request still finds four outstanding with the FIFO empty.
    wait_cycles(10);
    clk_hold = 1'b1;
    wait_ring_cycles(2);
    for (int i = 0; i < 7; i++) begin
      request = bench.raw_request(1'b0, GAIN + 8'(i), 16'h0000);
      request.expect_error = 0;
      request.must_refuse = i >= 4;
    end
    for (int i = 0; i < 20; i++) begin
      bench.raw_packet({3'b000, 5'd4, 8'(i)}, 16'(i));
    end
    request = bench.raw_request(1'b0, CTRL, 16'h0000);
    request.must_refuse = 1'b1;
    for (int i = 0; i < 4; i++) begin
      bench.raw_packet({3'b000, 5'd5, 8'(i)}, 16'(i));
    end
    wait_ring_cycles(20);
    clk_hold = 1'b0;
    ring_quiet();
    if (bench.refusals_at_limit < 4) begin
      bench.fail($sformatf("only %0d requests refused at four outstanding", bench.refusals_at_limit));
    end

    // Disable in mid-frame: the frame completes and drains, then maps can be loaded
    wait_settled();
    bench.push_frame(bench.random_frame(500));
    bench.push_idle(40);
    wait_cycles(3000);
    ring_write(CTRL, 16'h0000);
    request = bench.ring_issue(1'b1, MAP_DATA + 8'd5, 16'hABCD);
    request.expect_error = 1;
    ring_wait(request);
    wait_drained();

    // Map window words out of order, word 5 refused with an error first; with clk stopped the words after
    // the fourth are refused and repeated after later ones were taken
    ring_write(MAP_SELECT, 16'd0);
    ring_write(MAP_ROW, 16'd17);
    row_value = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    for (int i = 0; i < 16; i++) begin
      order[i] = i;
    end
    order.shuffle();
    // Refused words come back at once, so the master leaves idle slots for the responses.
    refusals = bench.refusals_seen;
    clk_hold = 1'b1;
    bench.master_limit = 6;
    bench.ring_gap_percent = 30;
    foreach (order[i]) begin
      request = bench.ring_issue(1'b1, MAP_DATA + 8'(order[i]), row_value[16 * order[i] +: 16]);
      request.expect_error = 0;
    end
    wait_ring_cycles(24);
    clk_hold = 1'b0;
    ring_quiet();
    bench.master_limit = RING_LIMIT;
    bench.ring_gap_percent = 0;
    if (bench.refusals_seen == refusals) begin
      bench.fail("no map window write was refused");
    end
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
    request = bench.ring_issue(1'b1, MAP_ROW, 16'd0);
    request.expect_error = 1;
    ring_wait(request);
    bench.push_frame(bench.random_frame(300));
    bench.push_idle(40);
    wait_settled();
    bench.read_status_registers();

    // The read value's edge against the ring edge of the header: the new center is readable from cycle 23
    write_floor(32'd0);
    center_read_at_edge(DECISION_READABLE - 1, bench.spot_frame(70, 180, 1500, 8, 2, 3));
    center_read_at_edge(DECISION_READABLE, bench.spot_frame(190, 60, 1500, 8, 2, 3));
    bench.read_status_registers();
    finish_test();
  endtask

  // Malformed input streams
  task automatic test_framing();
    map_t        mask;
    bit [11:0]   tile_factor [4];
    counts_t     counts;
    longint      start;
    longint      last_beat;
    bit [15:0]   errors;
    bit [15:0]   strays;
    bit [15:0]   applied;
    bit [15:0]   center;
    longint      estimate;
    ring_request request;
    ring_request status;

    start_run();
    bench.gap_mask(mask, 5);
    for (int row = 40; row < 52; row++) begin
      for (int column = 5; column < 10; column++) begin
        mask[row][column] = 1'b1;
      end
      mask[row][10] = 1'b0;
    end
    bench.start_map_load(0, mask);
    ring_quiet();
    tile_factor = '{12'h800, 12'h800, 12'h901, 12'h800};
    set_uniform_tables(tile_factor);
    ring_write(CROP, 16'h0003);
    ring_write(ORIGIN, 16'h2800);
    ring_write(CTRL, 16'h0001);

    // Stray beats while idle
    for (int i = 0; i < 5; i++) begin
      bench.push_beat(1'b1, 1'b0, i == 3, {$urandom, $urandom, $urandom, $urandom});
    end
    bench.push_idle(40);
    wait_stream();
    check_counters(16'd0, 16'd5, "stray beats while enabled and idle");

    // A complete frame. A CENTER_X read decoded 22 cycles after its last beat still finds the old center.
    ring_read(CENTER_X, center);
    counts = bench.spot_frame(120, 90, 900, 9, 3, 5);
    estimate = bench.stream_cycle_after(FRAME_BEATS - 1);
    bench.push_frame(counts);
    bench.push_idle(40);
    frame_end_after(estimate, last_beat);
    request_at(last_beat + DECISION_READABLE - 1, 1'b0, CENTER_X, 16'h0000, 0, request);
    if (request.value != center || center == bench.frame_center(bench.model_frame(counts), 0)) begin
      bench.fail($sformatf("CENTER_X decoded %0d cycles after the last beat reads 0x%03h, not the old 0x%03h",
                           DECISION_READABLE - 1, request.value, center));
    end

    // Gap at q = 100, in mid-row
    bench.push_frame(bench.random_frame(300), 100);
    bench.push_idle(40);

    // Missing tlast at the end of row 3: the beat is dropped and the rest are stray beats
    counts = bench.random_frame(300);
    for (int position = 0; position < 200; position++) begin
      bench.push_beat(1'b1, position == 0, position % 32 == 31 && position != 127, bench.beat_data(counts, position));
    end
    bench.push_idle(40);

    // Early tlast at beat 10 of row 5
    for (int position = 0; position < 180; position++) begin
      bench.push_beat(1'b1, position == 0, position % 32 == 31 || position == 170, bench.beat_data(counts, position));
    end
    bench.push_idle(40);

    // tuser at q = 2000 starts a new frame, which completes. Its center is readable 23 cycles after its last beat.
    counts = bench.spot_frame(40, 200, 900, 9, 3, 5);
    center = 12'(bench.frame_center(bench.model_frame(counts), 0));
    estimate = bench.stream_cycle_after(2000 + FRAME_BEATS - 1);
    bench.push_frame(bench.random_frame(300), 2000);
    bench.push_frame(counts);
    bench.push_idle(40);
    frame_end_after(estimate, last_beat);
    request_at(last_beat + DECISION_READABLE, 1'b0, CENTER_X, 16'h0000, 0, request);
    if (request.value != center) begin
      bench.fail($sformatf("CENTER_X decoded %0d cycles after the last beat reads 0x%03h, not the new 0x%03h",
                           DECISION_READABLE, request.value, center));
    end
    wait_settled();
    bench.read_status_registers();

    // Gaps at a row boundary and inside row 41, cutting the search right of the last beat
    bench.push_frame(bench.random_frame(300), 32 * 45);
    bench.push_idle(40);
    bench.push_frame(bench.random_frame(300), 32 * 41 + 1);
    bench.push_idle(40);
    bench.push_frame(bench.random_frame(300), 32 * 43 + 2);
    bench.push_idle(1);

    // tlast on a start of frame, then the rest of that frame as stray beats
    counts = bench.random_frame(300);
    for (int position = 0; position < 64; position++) begin
      bench.push_beat(1'b1, position == 0, position == 0 || position % 32 == 31, bench.beat_data(counts, position));
    end
    bench.push_idle(40);
    wait_settled();
    bench.read_status_registers();

    // tuser at q = 37 in row 1 starts a new frame whose beat 0 lies in a window at the origin
    ring_write(ORIGIN, 16'h0000);
    bench.push_frame(bench.random_frame(300), 37);
    bench.push_frame(bench.random_frame(300));
    bench.push_idle(40);
    wait_settled();
    bench.read_status_registers();

    // Frames 5 idle cycles apart and back to back, then stray beats right after the last beat
    ring_write(CTRL, 16'h0003);
    bench.push_frame(bench.spot_frame(200, 60, 900, 9, 3, 5));
    bench.push_idle(5);
    bench.push_frame(bench.spot_frame(60, 60, 900, 9, 3, 5));
    bench.push_frame(bench.spot_frame(100, 160, 900, 9, 3, 5));
    for (int i = 0; i < 3; i++) begin
      bench.push_beat(1'b1, 1'b0, 1'b0, {$urandom, $urandom, $urandom, $urandom});
    end
    bench.push_idle(40);
    wait_settled();
    bench.read_status_registers();

    // While disabled every beat is ignored: a start of frame and its beats, stray beats, and a start with tlast
    ring_write(CTRL, 16'h0002);
    wait_cycles(200);
    ring_read(FRAME_ERRORS, errors);
    ring_read(STRAY_BEATS, strays);
    bench.push_frame(bench.random_frame(100), 300);
    bench.push_idle(10);
    for (int i = 0; i < 7; i++) begin
      bench.push_beat(1'b1, 1'b0, 1'b0, {$urandom, $urandom, $urandom, $urandom});
    end
    bench.push_beat(1'b1, 1'b1, 1'b1, {$urandom, $urandom, $urandom, $urandom});
    bench.push_idle(40);
    wait_settled();
    check_counters(errors, strays, "beats while disabled");
    bench.read_status_registers();

    // Disabled in mid-frame, then a start of frame inside it. The start aborts the frame, and neither it nor
    // the beats after it are counted.
    ring_write(CTRL, 16'h0003);
    ring_read(FRAME_ERRORS, errors);
    ring_read(STRAY_BEATS, strays);
    bench.push_frame(bench.random_frame(100), 3000);
    bench.push_frame(bench.random_frame(100), 500);
    bench.push_idle(40);
    wait_cycles(1500);
    ring_write(CTRL, 16'h0002);
    wait_settled();
    check_counters(errors + 16'd1, strays, "start of frame while disabled in mid-frame");
    bench.read_status_registers();

    // tuser and tlast together at q = 600. Enabled, the frame in progress aborts and the beat starts a frame
    // that aborts on its first beat, so the beats after it are stray beats. Disabled, only the frame in
    // progress aborts.
    ring_write(ORIGIN, 16'h0C04);
    for (int k = 0; k < 2; k++) begin
      ring_write(CTRL, 16'h0001);
      ring_read(FRAME_ERRORS, errors);
      ring_read(STRAY_BEATS, strays);
      start = bench.stream_cycle_after(0);
      counts = bench.random_frame(300);
      for (int position = 0; position < 620; position++) begin
        bench.push_beat(1'b1, position == 0 || position == 600, position % 32 == 31 || position == 600,
                        bench.beat_data(counts, position));
      end
      bench.push_idle(40);
      wait_until_cycle(start + 20);
      if (k == 0) begin
        ring_write(ORIGIN, 16'h1008);
      end else begin
        ring_write(CTRL, 16'h0000);
      end
      wait_settled();
      check_counters(errors + 16'(2 - k), strays + 16'(k == 0 ? 19 : 0), "tuser and tlast in mid-frame");
      if (k == 0) begin
        ring_read(APPLIED, applied);
        if (applied != 16'h0C04) begin
          bench.fail($sformatf("APPLIED reads %04h after a start of frame with tlast, not 0C04 of the frame before",
                               applied));
        end
      end
      bench.read_status_registers();
    end

    // Disabled while idle: the request right behind the CTRL write finds the pipeline drained
    ring_write(CTRL, 16'h0001);
    wait_cycles(100);
    clk_hold = 1'b1;
    request = bench.raw_request(1'b1, CTRL, 16'h0000);
    request = bench.raw_request(1'b1, MAP_SELECT, 16'd0);
    request.expect_error = 0;
    status = bench.raw_request(1'b0, STATUS, 16'h0000);
    while (!status.accepted && !status.done) begin
      @(negedge ring_clk);
    end
    wait_ring_cycles(3);
    clk_hold = 1'b0;
    ring_wait(status);
    if (status.value[0] != 1'b1) begin
      bench.fail("STATUS read right behind the disabling CTRL write finds the pipeline not drained");
    end

    // Drained rises with the drain timers. A map write decoded one cycle earlier is refused, and one decoded
    // in that cycle is carried out. The frames are cut, and for the first two the window (rows 128 to 191)
    // holds none of their beats. For the last two it holds them all, and its last binned row ends at the cut.
    ring_write(CROP, 16'h0003);
    ring_write(ORIGIN, 16'h8000);
    for (int k = 0; k < 4; k++) begin
      longint drain;
      int     beats;
      if (k == 2) begin
        ring_write(CROP, 16'h000F);
        ring_write(ORIGIN, 16'h0000);
      end
      beats = k < 2 ? 600 : 640;
      ring_write(CTRL, 16'h0001);
      start = bench.stream_cycle_after(0);
      bench.push_frame(bench.random_frame(300), beats);
      bench.push_idle(60);
      wait_until_cycle(start + 20);
      ring_write(CTRL, 16'h0000);
      frame_end_after(start + beats - 1, last_beat);
      drain = last_beat + (k < 2 ? INTERP_EXIT : BIN_EXIT) + 1 + DRAIN_QUIET;
      request_at(drain - 1 + k % 2, 1'b1, MAP_SELECT, 16'd0, k % 2 ? 0 : 1, request);
      wait_settled();
    end
    bench.read_status_registers();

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
    bench.gap_mask(mask, 5);
    bench.start_map_load(0, mask);
    ring_quiet();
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
    bench.push_frame(bench.spot_frame(90, 140, 1500, 8, 2, 3));
    bench.push_idle(32);
    bench.push_frame(bench.spot_frame(150, 60, 1500, 8, 2, 3));
    bench.push_idle(40);
    for (int i = 0; i < 3; i++) begin
      bench.push_beat(1'b1, 1'b0, 1'b0, {$urandom, $urandom, $urandom, $urandom});
    end
    bench.push_frame(bench.random_frame(200), 700);
    bench.push_idle(40);
    wait_settled();
    bench.read_status_registers();
    bench.ring_check(FLOOR_LO);

    // Reset at the minimum length in mid-frame
    start = bench.stream_cycle_after(0);
    bench.push_frame(bench.spot_frame(60, 80, 1500, 8, 2, 3));
    bench.push_idle(40);
    wait_until_cycle(start + 3000);
    hold_compute_reset(40.0);
    wait_recovered();
    every_register_default();
    wait_settled();
    bench.read_status_registers();

    // The pipeline works again from clean state
    ring_write(CROP, 16'h0004);
    ring_write(CTRL, 16'h0003);
    bench.push_frame(bench.spot_frame(170, 120, 1500, 8, 2, 3));
    bench.push_idle(40);
    wait_settled();
    bench.read_status_registers();
    ring_write(CTRL, 16'h0000);
    wait_drained();

    // rst_n asserted in each ring cycle between a read's acceptance and its response
    request = bench.raw_request(1'b0, CTRL, 16'h0000);
    ring_wait(request);
    span = request.response_clk - request.send_clk;
    steps = int'(real'(span) * clk_period / ring_period) + 3;
    $display("[%0t] read answered %0d cycles after its header, %0d ring cycles swept", $realtime, span, steps);
    for (int k = 0; k < steps; k++) begin
      for (int phase = 0; phase < 2; phase++) begin
        request = bench.raw_request(1'b0, k % 2 ? CROP : CTRL, 16'h0000);
        header_sample_time(request, sampled);
        delay_until(sampled + k * ring_period + (phase ? 3.1 : 0.4));
        hold_compute_reset(40.0);
        wait_recovered();
        ring_wait(request);
        bench.ring_check(INFO);
        ring_quiet();
      end
    end

    // A map command accepted just before rst_n falls is answered
    for (int k = 0; k < 6; k++) begin
      ring_write(MAP_SELECT, 16'd4);
      ring_write(MAP_ROW, 16'(100 + k));
      for (int i = 0; i < 16; i++) begin
        ring_write(MAP_DATA + 8'(i), 16'($urandom));
      end
      request = bench.raw_request(1'b1, MAP_CMD, 16'd1);
      header_sample_time(request, sampled);
      delay_until(sampled + k * 0.7 * ring_period + 1.3);
      hold_compute_reset(40.0);
      wait_recovered();
      ring_wait(request);
      bench.maps.gain_known[3][100 + k] = 1'b0;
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
    for (int k = -4; k < 9; k++) begin
      rst_n = 1'b0;
      bench.compute_reset_asserted();
      #(40.0);
      wait_ring_cycles(1);
      if (k < 0) begin
        rst_n = 1'b1;
        delay_until($realtime - 4 * k * ring_period + 0.3 * k);
      end
      request = bench.raw_request(1'b1, MAP_SELECT, 16'd4);
      request = bench.raw_request(1'b1, MAP_ROW, 16'd50);
      for (int i = 0; i < 16; i++) begin
        request = bench.raw_request(1'b1, MAP_DATA + 8'(i), 16'(16'hA000 + 16'(16 * k + i)));
      end
      request = bench.raw_request(1'b1, MAP_CMD, 16'd1);
      if (k >= 0) begin
        delay_until($realtime + 4 * k * ring_period + 0.3 * k);
        rst_n = 1'b1;
      end
      wait_recovered();
      ring_quiet();
      $display("[%0t] map command after a reset released %0d ring cycles into the stream: %s", $realtime, 4 * k,
               request.refused ? "refused" : request.error ? "error" : "carried out");
      check_map_row(4, 50);
    end

    // Floor halves across the end of a reset
    for (int k = 0; k < 12; k++) begin
      rst_n = 1'b0;
      bench.compute_reset_asserted();
      #(40.0);
      wait_ring_cycles(1);
      rst_n = 1'b1;
      delay_until($realtime + k * 0.45 * ring_period + 0.3);
      request = bench.raw_request(1'b1, FLOOR_HI, 16'(16'h0100 + k));
      check = bench.raw_request(1'b1, FLOOR_LO, 16'(16'h0200 + k));
      wait_recovered();
      ring_quiet();
      bench.ring_check(FLOOR_HI);
      bench.ring_check(FLOOR_LO);
      ring_quiet();
      $display("[%0t] floor halves across a reset: high %s, low %s", $realtime,
               request.refused ? "refused" : request.error ? "error" : "taken",
               check.refused ? "refused" : check.error ? "error" : "taken");
    end
    finish_test();
  endtask

  // Random ring traffic until the stream is done
  task automatic ring_traffic(int gap_percent, bit retry);
    bit [7:0] reads [8];
    reads = '{CTRL, CROP, ORIGIN, INFO, GAIN + 8'd3, GAIN + 8'd44, FLOOR_LO, FLOOR_HI};
    bench.ring_gap_percent = gap_percent;
    traffic_stop = 1'b0;
    while (bench.stream_queue.size() > 0 && !traffic_stop) begin
      ring_request request;
      if (bench.active_requests.size() < 12) begin
        case ($urandom_range(3))
          0: request = bench.ring_issue(1'b1, ORIGIN, 16'($urandom));
          1: request = bench.ring_issue(1'b0, reads[$urandom_range(7)], 16'h0000);
          2: request = bench.ring_issue(1'b1, GAIN + 8'($urandom_range(63)), 16'($urandom));
          default: request = bench.ring_issue(1'b0, GAIN + 8'($urandom_range(63)), 16'h0000);
        endcase
        request.retry = retry;
      end
      wait_ring_cycles(1 + $urandom_range(3));
    end
    bench.ring_gap_percent = 0;
  endtask

  // Ring reset release: a word sampled at R0 + 1 is lost, one at R0 + 2 is passed
  task automatic ring_release_probe(realtime length);
    ring_rst_n = 1'b0;
    bench.ring_reset_asserted();
    bench.release_probe = 1'b1;
    #(length);
    ring_rst_n = 1'b1;
    wait_ring_cycles(40);
    ring_quiet();
  endtask

  // Ring reset alone: frames carry on, lost requests are repeated
  task automatic test_reset_ring();
    map_t      mask;
    bit [11:0] tile_factor [4];

    start_run();
    bench.gap_mask(mask, 5);
    bench.start_map_load(0, mask);
    ring_quiet();
    tile_factor = '{12'h800, 12'h7F7, 12'h808, 12'h800};
    set_uniform_tables(tile_factor);
    ring_write(CROP, 16'h0006);
    ring_write(CTRL, 16'h0003);
    for (int k = 0; k < 3; k++) begin
      bench.push_frame(bench.spot_frame(60 + 40 * k, 190 - 35 * k, 1800, 7, 2, 3));
      bench.push_idle(32);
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
    bench.ring_check(CTRL);
    bench.ring_check(CROP);
    bench.ring_check(ORIGIN);
    bench.ring_check(FLOOR_LO);
    bench.read_status_registers();

    // Release at several phases of both clocks
    for (int k = 0; k < 8; k++) begin
      ring_release_probe(40.0 + 0.61 * k);
    end

    // Frames during a long ring reset
    ring_write(CROP, 16'h000F);
    bench.push_frame(bench.spot_frame(128, 128, 1800, 7, 2, 3));
    bench.push_idle(40);
    wait_cycles(2000);
    hold_ring_reset(2000.0);
    wait_recovered();
    wait_settled();
    bench.read_status_registers();
    finish_test();
  endtask

  // Both resets together: at the minimum length, from arbitrary states, across ring transfers
  task automatic test_reset_both();
    map_t        mask;
    bit [11:0]   tile_factor [4];
    realtime     sampled;
    ring_request request;

    start_run(40.0, 40.0);
    bench.gap_mask(mask, 5);
    bench.start_map_load(0, mask);
    ring_quiet();
    tile_factor = '{12'h800, 12'h800, 12'h800, 12'h800};

    for (int k = 0; k < 3; k++) begin
      ring_write(CROP, 16'(4 + 3 * k));
      ring_write(ORIGIN, 16'($urandom));
      ring_write(CTRL, 16'(1 + 2 * (k % 2)));
      bench.push_frame(bench.spot_frame(50 + 50 * k, 200 - 40 * k, 1500, 8, 2, 3));
      bench.push_idle(40);
      fork
        ring_traffic(10, 1'b0);
        begin
          wait_cycles(500 + $urandom_range(7000));
          traffic_stop = 1'b1;
          bench.cancel_pending();
          hold_both_resets(40.0, real'($urandom_range(6000)) / 1000.0 - 3.0);
        end
      join
      wait_recovered();
      every_register_default();
      wait_settled();
      bench.read_status_registers();
    end

    // Both resets in each ring cycle of a write's transfer
    for (int k = 0; k < 12; k++) begin
      request = bench.ring_issue(1'b1, ORIGIN, 16'($urandom));
      header_sample_time(request, sampled);
      delay_until(sampled + k * ring_period + 0.9);
      hold_both_resets(40.0, 0.0);
      wait_recovered();
      ring_wait(request);
      bench.ring_check(ORIGIN);
      bench.ring_check(STATUS);
      ring_quiet();
    end

    // The pipeline after all of it
    ring_write(CROP, 16'h000B);
    ring_write(CTRL, 16'h0003);
    bench.push_frame(bench.spot_frame(140, 110, 1500, 8, 2, 3));
    bench.push_idle(40);
    wait_settled();
    bench.read_status_registers();
    finish_test();
  endtask

  // Reset release at several phases, and rst_n falling just before the ring edge that decides a header
  task automatic test_reset_release();
    map_t        mask;
    realtime     sampled;
    ring_request request;
    realtime     lead_times [6];

    start_run(40.0 + 0.173 * (seed % 7), 40.0 + 0.419 * (seed % 5));
    bench.gap_mask(mask, 5);
    bench.start_map_load(0, mask);
    ring_quiet();

    // Compute release: beats at E0 + 1 and E0 + 2, and a read retried across the release
    for (int k = 0; k < 8; k++) begin
      rst_n = 1'b0;
      bench.compute_reset_asserted();
      request = bench.ring_issue(1'b0, k % 2 ? CROP : STATUS, 16'h0000);
      bench.release_beat(1'b1, 1'b1, 1'b0, {$urandom, $urandom, $urandom, $urandom});
      bench.release_beat(1'b1, 1'b1, 1'b0, {$urandom, $urandom, $urandom, $urandom});
      bench.release_beat(1'b1, 1'b0, 1'b0, {$urandom, $urandom, $urandom, $urandom});
      #(40.0 + 0.137 * k);
      rst_n = 1'b1;
      wait_recovered();
      ring_wait(request);
      bench.ring_check(STRAY_BEATS);
      bench.ring_check(FRAME_ERRORS);
      ring_quiet();
    end

    // Ring release at several phases
    for (int k = 0; k < 8; k++) begin
      ring_release_probe(40.0 + 0.53 * k);
    end

    // rst_n falling shortly before the edges that sample a header and its data word
    lead_times = '{3.0, 1.2, 0.5, 0.2, 0.06, 0.02};
    for (int edge_index = 0; edge_index < 3; edge_index++) begin
      foreach (lead_times[i]) begin
        request = bench.raw_request(1'b0, edge_index == 1 ? CTRL : INFO, 16'h0000);
        header_sample_time(request, sampled);
        delay_until(sampled + edge_index * ring_period - lead_times[i]);
        hold_compute_reset(40.0);
        wait_recovered();
        ring_wait(request);
        bench.ring_check(INFO);
        ring_quiet();
      end
    end

    // Headers sampled at the third and fifth ring_clk edges after rst_n falls are refused. The header
    // goes out behind idle words, so rst_n can fall before the first of those edges.
    lead_times = '{3.9, 2.5, 1.5, 0.9, 0.4, 0.05};
    for (int edge_index = 3; edge_index <= 5; edge_index += 2) begin
      foreach (lead_times[i]) begin
        @(posedge ring_clk);
        #(1.0);
        for (int k = 0; k < edge_index - 1; k++) begin
          bench.raw_word(1'b0, 1'b0, 16'h0000, SLOT_IDLE);
        end
        request = bench.raw_request(1'b0, INFO, 16'h0000);
        request.must_refuse = 1'b1;
        #(ring_period - 1.0 - lead_times[i]);
        hold_compute_reset(40.0);
        wait_recovered();
        ring_wait(request);
        bench.ring_check(INFO);
        ring_quiet();
      end
    end

    // Frames still work
    ring_write(CTRL, 16'h0001);
    bench.push_frame(bench.random_frame(400));
    bench.push_idle(40);
    wait_settled();
    bench.read_status_registers();
    finish_test();
  endtask

  // STATUS read with under_floor_seen (bit 3) and, where given, under_floor (bit 2) held to the values named
  task automatic expect_status(ring_request request, bit seen, int under, string when);
    string expected;
    expected = $sformatf("under_floor_seen %0d", seen);
    if (under >= 0) begin
      expected = $sformatf("%s and under_floor %0d", expected, under);
    end
    if (request.value[3] != seen || (under >= 0 && request.value[2] != under[0])) begin
      bench.fail($sformatf("STATUS %s reads %04h, expected %s", when, request.value, expected));
    end
  endtask

  task automatic read_status(bit seen, int under, string when);
    ring_request request;
    request = bench.ring_issue(1'b0, STATUS, 16'h0000);
    request.expect_error = 0;
    ring_wait(request);
    expect_status(request, seen, under, when);
  endtask

  // STATUS.under_floor_seen: set by a frame under the floor, held, cleared by a STATUS read, a decision at the
  // read's decode edge, an aborted frame and each reset alone. A blank frame is under any floor, since its sum is 0.
  task automatic test_status();
    map_t        mask;
    bit [11:0]   tile_factor [4];
    longint      start;
    longint      estimate;
    longint      last_beat;
    bit          under_before;
    bit          under_after;
    ring_request request;

    start_run();
    read_status(1'b0, 0, "after the power-up reset");
    bench.gap_mask(mask, 5);
    bench.start_map_load(0, mask);
    ring_quiet();
    tile_factor = '{12'h800, 12'h7F9, 12'h80A, 12'h800};
    set_uniform_tables(tile_factor);
    ring_write(CROP, 16'h0000);
    ring_write(CTRL, 16'h0001);

    // Frames under, above, under and above the floor, back to back
    start = bench.stream_cycle_after(0);
    estimate = bench.stream_cycle_after(3 * FRAME_BEATS + 2 * 32 - 1);
    bench.push_frame(bench.blank_frame());
    bench.push_idle(32);
    bench.push_frame(bench.spot_frame(90, 150, 1500, 8, 2, 3));
    bench.push_idle(32);
    bench.push_frame(bench.blank_frame());
    bench.push_idle(32);
    bench.push_frame(bench.spot_frame(170, 60, 1500, 8, 2, 3));
    bench.push_idle(40);

    // Other reads and a refused STATUS write leave the flag set
    wait_until_cycle(start + FRAME_BEATS + 200);
    bench.ring_check(CTRL);
    bench.ring_check(TRACKED);
    bench.ring_check(CENTER_X);
    bench.ring_check(FRAMES_LO);
    request = bench.ring_issue(1'b1, STATUS, 16'h0008);
    request.expect_error = 1;
    ring_quiet();

    // So does a ring reset in the third frame. The first STATUS read goes out during the reset, so its header
    // is the first word taken after it. It returns the flag through the decision above the floor, and the
    // next read returns 0.
    wait_until_cycle(start + 2 * (FRAME_BEATS + 32) + 3000);
    ring_rst_n = 1'b0;
    bench.ring_reset_asserted();
    request = bench.ring_issue(1'b0, STATUS, 16'h0000);
    request.expect_error = 0;
    #(40.0);
    ring_rst_n = 1'b1;
    ring_wait(request);
    if (request.attempts != 1 || request.header_ring != bench.ring_release_edge + 2) begin
      bench.fail($sformatf("first STATUS read after the ring reset sent %0d times, last header at R0 + %0d",
                           request.attempts, request.header_ring - bench.ring_release_edge));
    end
    expect_status(request, 1'b1, 0, "first read after a ring reset, after frames under and above the floor");
    read_status(1'b0, 0, "after the read that returned the flag");

    // Decision and read at one edge. The decision of a frame whose last beat is in cycle L comes at the edge
    // that ends cycle L + 22, where a read decoded in that cycle is sampled. under_floor changes at that edge
    // too, so it shows that the two met: old in this read, and new in the read decoded at L + 23 after the
    // next frame, which is above the floor.
    frame_end_after(estimate, last_beat);
    request_at(last_beat + DECISION_READABLE - 1, 1'b0, STATUS, 16'h0000, 0, request);
    under_before = request.value[2];
    expect_status(request, 1'b0, -1, "decoded at the edge of a decision under the floor");
    read_status(1'b1, 1, "after the read at the decision edge");

    estimate = last_beat + 32 + FRAME_BEATS;
    frame_end_after(estimate, last_beat);
    request_at(last_beat + DECISION_READABLE, 1'b0, STATUS, 16'h0000, 0, request);
    under_after = request.value[2];
    expect_status(request, 1'b0, -1, "decoded one cycle after the decision of a frame above the floor");
    if (under_before != 1'b0 || under_after != 1'b0) begin
      bench.fail($sformatf("bench: the STATUS read meant for the decision edge missed it (under_floor %0d, then %0d)",
                           under_before, under_after));
    end
    wait_settled();

    // A blank frame aborted by a gap makes no decision
    bench.push_frame(bench.blank_frame(), 2000);
    bench.push_idle(40);
    wait_settled();
    read_status(1'b0, 0, "after an aborted blank frame");
    bench.ring_check(FRAME_ERRORS);

    // A compute reset in the next frame clears it. The first STATUS read is sent once the ring node has
    // learned of the reset, three ring cycles after rst_n falls, and is refused until the compute domain
    // can take it.
    start = bench.stream_cycle_after(FRAME_BEATS + 32);
    bench.push_frame(bench.blank_frame());
    bench.push_idle(32);
    bench.push_frame(bench.spot_frame(40, 40, 1500, 8, 2, 3));
    bench.push_idle(40);
    wait_until_cycle(start + 500);
    ring_quiet();
    rst_n = 1'b0;
    bench.compute_reset_asserted();
    #(3.5 * ring_period);
    request = bench.ring_issue(1'b0, STATUS, 16'h0000);
    request.expect_error = 0;
    #(40.0 - 3.5 * ring_period);
    rst_n = 1'b1;
    ring_wait(request);
    if (request.error) begin
      bench.fail("first STATUS read after a compute reset answered with an error");
    end else if (request.value != bench.register_default(STATUS)) begin
      bench.fail($sformatf("first STATUS read after a compute reset reads %04h, not %04h", request.value,
                           bench.register_default(STATUS)));
    end
    wait_recovered();
    wait_settled();
    bench.read_status_registers();
    finish_test();
  endtask

  // Run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    bench.verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    ring_phase = 0.9 + 0.311 * (seed % 11);

    // Response bounds of the interface: six clk edges to the response FIFO within one clk period of phase,
    // plus one clk cycle and one ring_clk cycle for late synchronizers
    bench.response_earliest = REQUEST_WRITE_EDGES + RESPONSE_OUT_EDGES
                              + ring_edges_over(RESPONSE_PUSH_EDGES * clk_period);
    response_latest = REQUEST_WRITE_EDGES + RESPONSE_OUT_EDGES + 1
                      + ring_edges_over((RESPONSE_PUSH_EDGES + 2) * clk_period);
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
      "status": test_status();
      default: begin
        bench.fail($sformatf("unknown test %s", test_name));
        bench.finish_requested = 1'b1;
      end
    endcase
  end

  // Watchdog
  initial begin
    #(4000000.0);
    bench.fail("watchdog: the run did not finish");
    bench.finish_requested = 1'b1;
  end

endmodule
