// Self-checking top-level testbench of fcp

module fcp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fcp_model_pkg::*;
  import fcp_bench_pkg::*;

  localparam bit [4:0] NODE_ID = 5'd1;
  localparam int       RING_LIMIT = 4;
  localparam int       PASS_DELAY = 3;
  localparam int       COPY_CYCLES = 3;
  localparam int       DECISION_CYCLES = 30;
  localparam int       DRAIN_CYCLES = 120;
  localparam int       LATENCY_LIMIT = 33;
  localparam int       ERROR_LIMIT = 8;
  localparam longint   NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // Register addresses
  localparam bit [7:0] CTRL = 8'h00;
  localparam bit [7:0] STATUS = 8'h01;
  localparam bit [7:0] CROP = 8'h02;
  localparam bit [7:0] ORIGIN = 8'h03;
  localparam bit [7:0] FLOOR_HI = 8'h04;
  localparam bit [7:0] FLOOR_LO = 8'h05;
  localparam bit [7:0] TRACKED = 8'h06;
  localparam bit [7:0] APPLIED = 8'h07;
  localparam bit [7:0] CENTER_X = 8'h08;
  localparam bit [7:0] CENTER_Y = 8'h09;
  localparam bit [7:0] FRAMES_LO = 8'h0A;
  localparam bit [7:0] FRAMES_HI = 8'h0B;
  localparam bit [7:0] FRAME_ERRORS = 8'h0C;
  localparam bit [7:0] STRAY_BEATS = 8'h0D;
  localparam bit [7:0] INFO = 8'h0E;
  localparam bit [7:0] MAP_DATA = 8'h10;
  localparam bit [7:0] MAP_SELECT = 8'h20;
  localparam bit [7:0] MAP_ROW = 8'h21;
  localparam bit [7:0] MAP_CMD = 8'h22;
  localparam bit [7:0] GAIN = 8'h40;

  typedef bit [15:0] counts_t [];
  typedef bit [255:0] map_t [SIDE];

  typedef struct {
    bit         valid;
    bit         user;
    bit         last;
    bit [127:0] data;
  } in_word_t;

  typedef struct {
    longint assert_clk;
    longint release_clk;
  } reset_span_t;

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
  int    reach = 6;
  bit    clk_hold = 1'b0;
  bit    verbose = 1'b0;

  // Reporting
  int    error_count = 0;
  string error_messages [$];
  bit    run_over = 1'b0;

  function automatic void fail(string message);
    error_count++;
    $display("[%0t] ERROR %s", $realtime, message);
    if (error_messages.size() < 50) begin
      error_messages.push_back(message);
    end
  endfunction

  // Cycle counters and reset views
  longint      cycle = 0;
  longint      ring_cycle = 0;
  int          compute_high = 0;
  int          compute_low = 0;
  int          ring_high = 0;
  longint      compute_release_edge = -1;
  longint      ring_release_edge = -1;
  realtime     ring_rise_time = 0;
  reset_span_t compute_resets [$];
  longint      ring_suppress_from = 0;
  longint      ring_suppress_to = NEVER;
  bit          output_checks = 1'b0;

  // Model state
  fcp_maps      maps = new();
  fcp_framer    framer = new();
  frame_record  records [int];
  frame_record  ended_queue [$];
  frame_record  expected_queue [$];
  frame_record  active_record = null;
  longint       last_frame_end = -1000000;
  bit           drain_waiting = 1'b0;
  longint       drain_from = 0;

  // Register shadows written only through the ring
  bit [15:0]    shadow [256];
  bit [15:0]    shadow_alternative [256];
  bit           shadow_uncertain [256];
  bit [31:0]    floor_in_force = '0;
  bit [15:0]    floor_held = '0;
  bit           floor_high_written = 1'b0;
  bit           select_written = 1'b0;
  bit           row_written = 1'b0;
  bit [15:0]    data_written = '0;
  bit [15:0]    staging [16];
  bit           staging_known [16];

  // Register histories in clk cycles
  value_history ctrl_history = new("CTRL", 0);
  value_history crop_history = new("CROP", 15);
  value_history origin_history = new("ORIGIN", 0);
  value_history floor_history = new("floor", 0);
  value_history tracked_history = new("TRACKED", 0);
  value_history applied_history = new("APPLIED", 0);
  value_history center_history = new("center", 0);
  value_history frames_history = new("frame count", 0);
  value_history errors_history = new("FRAME_ERRORS", 0);
  value_history stray_history = new("STRAY_BEATS", 0);
  value_history under_history = new("under_floor", 0);
  value_history in_frame_history = new("in_frame", 0);
  value_history drained_history = new("drained", 1);
  longint       center_y_shadow [$];
  longint       frames_high_shadow [$];
  ring_request  deferred_reads [$];

  // Output figures
  longint       pipeline_latency = -1;
  longint       longest_latency = 0;
  longint       output_starts [int];
  int           frames_matched = 0;
  int           beats_matched = 0;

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

  // Compute edge: reset view and model feed
  always @(posedge clk) begin
    longint pin_cycle;
    pin_cycle = cycle;
    cycle = cycle + 1;
    if (!rst_n) begin
      if (compute_high > 0) begin
        compute_reset_seen();
      end
      compute_high = 0;
      if (compute_low < 1000) begin
        compute_low++;
      end
    end else begin
      compute_low = 0;
      if (compute_high < 1000) begin
        compute_high++;
      end
      if (compute_high == 1) begin
        compute_release_edge = cycle;
        if (compute_resets.size() > 0) begin
          compute_resets[$].release_clk = cycle;
        end
      end
      if (compute_high >= 3) begin
        feed_framer(pin_cycle, s_axis_tvalid, s_axis_tuser, s_axis_tlast, s_axis_tdata);
        if (compute_high == 3) begin
          output_checks = 1'b1;
        end
      end
    end
  end

  // Ring edge: reset view
  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    ring_rise_time = $realtime;
    if (!ring_rst_n) begin
      ring_high = 0;
    end else begin
      if (ring_high < 1000) begin
        ring_high++;
      end
      if (ring_high == 1) begin
        ring_release_edge = ring_cycle;
        ring_suppress_to = ring_cycle + PASS_DELAY;
      end
    end
  end

  function automatic bit compute_reset_overlaps(longint first, longint last);
    foreach (compute_resets[i]) begin
      if (compute_resets[i].assert_clk <= last && compute_resets[i].release_clk + 2 >= first) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit near_compute_reset(longint at, longint lead, longint after);
    foreach (compute_resets[i]) begin
      if (at >= compute_resets[i].assert_clk - lead && at <= compute_resets[i].release_clk + after) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Settings writes still open
  function automatic bit setting_open(bit [7:0] address, longint horizon);
    foreach (active_requests[i]) begin
      ring_request request;
      request = active_requests[i];
      if (request.done || !request.write || request.node != NODE_ID || request.address != address) begin
        continue;
      end
      if ((request.in_flight || request.accepted) && request.send_clk <= horizon) begin
        return 1'b1;
      end
      if (request.window_clk >= 0 && request.window_clk <= horizon) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit settings_open(longint horizon);
    return setting_open(CTRL, horizon) || setting_open(CROP, horizon) || setting_open(ORIGIN, horizon)
      || setting_open(FLOOR_LO, horizon);
  endfunction

  function automatic bit enable_at(longint at);
    longint values [$];
    bit     enable;
    ctrl_history.possible(at, at + 2, values);
    foreach (active_requests[i]) begin
      ring_request request;
      request = active_requests[i];
      if (!request.done && request.write && request.node == NODE_ID && request.address == CTRL
          && (request.in_flight || request.accepted || request.window_clk >= 0) && request.send_clk <= at + 2) begin
        values.push_back(request.data & 3);
      end
    end
    enable = values[0][0];
    foreach (values[i]) begin
      if (values[i][0] != enable) begin
        fail($sformatf("bench: CTRL.enable is not settled at the start of frame in cycle %0d", at));
        return values[$][0];
      end
    end
    return enable;
  endfunction

  function automatic void feed_framer(longint at, bit valid, bit user, bit last, bit [127:0] data);
    fcp_frame previous;
    int       previous_beats;
    int       strays;
    int       aborts;
    bit       was_in_frame;
    bit       enable;

    previous = framer.current;
    previous_beats = previous != null ? previous.beats : 0;
    strays = framer.stray_beats;
    aborts = framer.frame_errors;
    was_in_frame = framer.in_frame;
    enable = 1'b0;
    if (valid && (user || !framer.in_frame)) begin
      enable = enable_at(at);
    end
    framer.sample(valid, user, last, data, enable);

    if (previous != null && previous.beats > previous_beats) begin
      records[previous.number].cycles.push_back(at);
    end
    while (framer.started.size() > 0) begin
      fcp_frame    frame;
      frame_record record;
      frame = framer.started.pop_front();
      record = new(frame, at);
      records[frame.number] = record;
      if (frame.beats > 0) begin
        record.cycles.push_back(at);
      end
      active_record = record;
    end
    while (framer.finished.size() > 0) begin
      fcp_frame frame;
      frame = framer.finished.pop_front();
      end_record(records[frame.number], at);
    end
    if (framer.in_frame != was_in_frame) begin
      in_frame_history.set(at, at + COPY_CYCLES, framer.in_frame);
    end
    if (strays != framer.stray_beats) begin
      stray_history.set(at, at + COPY_CYCLES, framer.stray_beats);
    end
    if (aborts != framer.frame_errors) begin
      errors_history.set(at, at + COPY_CYCLES, framer.frame_errors);
    end
    if (drain_waiting && !framer.in_frame) begin
      drained_history.set(drain_from, at + DRAIN_CYCLES, 1);
      drain_waiting = 1'b0;
    end
  endfunction

  function automatic void end_record(frame_record record, longint at);
    record.ended = 1'b1;
    record.end_cycle = record.cycles.size() > 0 ? record.cycles[$] : at;
    last_frame_end = at;
    record.frame.condition(maps, reach);
    if (record.frame.unknown_factor) begin
      fail($sformatf("bench: frame %0d uses gain codes that were never loaded", record.frame.number));
    end
    if (record.frame.dropped) begin
      record.prefix_ok = 1'b1;
    end
    ended_queue.push_back(record);
    if (active_record == record) begin
      active_record = null;
    end
  endfunction

  // Compute reset as seen at the first clk edge that samples rst_n low
  function automatic void compute_reset_seen();
    longint at;
    at = cycle;
    if (framer.in_frame) begin
      fcp_frame frame;
      frame = framer.current;
      framer.drop();
      void'(framer.finished.pop_front());
      end_record(records[frame.number], at);
    end else begin
      framer.drop();
    end
    foreach (records[number]) begin
      frame_record record;
      record = records[number];
      if (!record.ended || record.end_cycle >= at - 80) begin
        record.prefix_ok = 1'b1;
      end
      if (!record.decided) begin
        record.cancelled = 1'b1;
      end
    end
    maps.reset_tables();
    reset_shadows(at);
    deferred_reads.push_back(null);
    drain_waiting = 1'b0;
  endfunction

  function automatic void reset_shadows(longint at);
    clear_shadows();
    ctrl_history.set(at, at + COPY_CYCLES, 0);
    crop_history.set(at, at + COPY_CYCLES, 15);
    origin_history.set(at, at + COPY_CYCLES, 0);
    floor_history.set(at, at + COPY_CYCLES, 0);
    tracked_history.set(at, at + COPY_CYCLES, 0);
    applied_history.set(at, at + COPY_CYCLES, 0);
    center_history.set(at, at + COPY_CYCLES, 0);
    frames_history.set(at, at + COPY_CYCLES, 0);
    errors_history.set(at, at + COPY_CYCLES, 0);
    stray_history.set(at, at + COPY_CYCLES, 0);
    under_history.set(at, at + COPY_CYCLES, 0);
    in_frame_history.set(at, at + COPY_CYCLES, 0);
    drained_history.set(at, at + COPY_CYCLES, 1);
  endfunction

  function automatic void clear_shadows();
    for (int i = 0; i < 256; i++) begin
      shadow[i] = '0;
      shadow_uncertain[i] = 1'b0;
    end
    shadow[CROP] = 16'h000F;
    for (int i = 0; i < 64; i++) begin
      shadow[GAIN + i] = 16'h0800;
    end
    for (int i = 0; i < 16; i++) begin
      staging[i] = '0;
      staging_known[i] = 1'b1;
    end
    floor_in_force = '0;
    floor_held = '0;
    floor_high_written = 1'b0;
    select_written = 1'b0;
    row_written = 1'b0;
    data_written = '0;
  endfunction

  // Frame resolution: expected output, then the frame-end decision
  function automatic void resolve_frames();
    while (ended_queue.size() > 0) begin
      frame_record record;
      record = ended_queue[0];
      if (!record.expected_ready) begin
        if (settings_open(record.start_cycle + COPY_CYCLES)) begin
          break;
        end
        build_expected(record);
      end
      if (record.frame.complete && !record.frame.dropped && !record.decided && !record.cancelled) begin
        if (cycle <= record.end_cycle + DECISION_CYCLES + 2 || settings_open(record.end_cycle + DECISION_CYCLES + 1)) begin
          break;
        end
        decide_record(record);
      end
      void'(ended_queue.pop_front());
    end
  endfunction

  function automatic void build_expected(frame_record record);
    longint first;
    longint last;
    longint controls [$];
    longint codes [$];
    longint origins [$];
    longint applied [$];
    bit     tracking [2];

    first = record.start_cycle;
    last = first + COPY_CYCLES;
    ctrl_history.possible(first, last, controls);
    crop_history.possible(first, last, codes);
    floor_history.possible(first, last, record.floors);
    tracking[0] = 1'b0;
    tracking[1] = 1'b0;
    foreach (controls[i]) begin
      tracking[controls[i][1]] = 1'b1;
    end
    if (tracking[1]) begin
      longint values [$];
      tracked_history.possible(first, last, values);
      foreach (values[i]) begin
        value_history::add_unique(origins, values[i]);
      end
    end
    if (tracking[0]) begin
      longint values [$];
      origin_history.possible(first, last, values);
      foreach (values[i]) begin
        value_history::add_unique(origins, values[i]);
      end
    end

    foreach (codes[c]) begin
      foreach (origins[o]) begin
        int             code;
        int             origin_x;
        int             origin_y;
        bit             known;
        frame_candidate candidate;
        code = int'(codes[c]);
        origin_x = clamp_origin(int'(origins[o][7:0]), code);
        origin_y = clamp_origin(int'(origins[o][15:8]), code);
        known = 1'b0;
        foreach (record.candidates[k]) begin
          if (record.candidates[k].code == code && record.candidates[k].origin_x == origin_x
              && record.candidates[k].origin_y == origin_y) begin
            known = 1'b1;
          end
        end
        if (known) begin
          continue;
        end
        candidate = new();
        candidate.code = code;
        candidate.origin_x = origin_x;
        candidate.origin_y = origin_y;
        record.frame.output_beats(code, origin_x, origin_y, candidate.beats);
        record.candidates.push_back(candidate);
        value_history::add_unique(applied, longint'({origin_y[7:0], origin_x[7:0]}));
      end
    end
    if (!record.frame.dropped && !record.cancelled) begin
      applied_history.set_any(first, last, applied);
    end
    record.expected_ready = 1'b1;
    expected_queue.push_back(record);
    if (verbose) begin
      foreach (record.candidates[k]) begin
        $display("[%0t] frame %0d: %0d beats, %s, W %0d at (%0d, %0d), %0d output beats", $realtime,
                 record.frame.number, record.frame.beats, record.frame.complete ? "complete" : "cut",
                 crop_width(record.candidates[k].code), record.candidates[k].origin_x, record.candidates[k].origin_y,
                 record.candidates[k].beats.size());
      end
    end
  endfunction

  function automatic void decide_record(frame_record record);
    longint    first;
    longint    last;
    longint    codes [$];
    longint    previous_tracked [$];
    longint    previous_center [$];
    longint    previous_count [$];
    longint    tracked [$];
    longint    centers [$];
    longint    unders [$];
    longint    counts [$];

    first = record.end_cycle + 1;
    last = record.end_cycle + DECISION_CYCLES;
    crop_history.possible(record.end_cycle, last + 1, codes);
    tracked_history.possible(record.end_cycle, record.end_cycle, previous_tracked);
    center_history.possible(record.end_cycle, record.end_cycle, previous_center);
    frames_history.possible(record.end_cycle, record.end_cycle, previous_count);
    foreach (record.floors[f]) begin
      decision_t decision;
      decision = decide(record.frame.total, record.frame.total_x, record.frame.total_y, record.floors[f]);
      value_history::add_unique(unders, decision.under);
      if (decision.under) begin
        foreach (previous_tracked[i]) begin
          value_history::add_unique(tracked, previous_tracked[i]);
        end
        foreach (previous_center[i]) begin
          value_history::add_unique(centers, previous_center[i]);
        end
      end else begin
        value_history::add_unique(centers, (longint'(decision.center_y) << 12) | decision.center_x);
        foreach (codes[c]) begin
          int origin_x;
          int origin_y;
          origin_x = track_origin(decision.center_x, int'(codes[c]));
          origin_y = track_origin(decision.center_y, int'(codes[c]));
          value_history::add_unique(tracked, (longint'(origin_y) << 8) | origin_x);
        end
      end
    end
    foreach (previous_count[i]) begin
      value_history::add_unique(counts, previous_count[i] + 1);
    end
    tracked_history.set_any(first, last, tracked);
    center_history.set_any(first, last, centers);
    under_history.set_any(first, last, unders);
    frames_history.set_any(first, last, counts);
    record.decided = 1'b1;
  endfunction

  // Input stream
  in_word_t stream_queue [$];

  always @(negedge clk) begin
    if (stream_queue.size() > 0) begin
      in_word_t word;
      word = stream_queue.pop_front();
      s_axis_tvalid <= word.valid;
      s_axis_tuser <= word.user;
      s_axis_tlast <= word.last;
      s_axis_tdata <= word.data;
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tuser <= 1'($urandom);
      s_axis_tlast <= 1'($urandom);
      s_axis_tdata <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  function automatic bit [127:0] beat_data(const ref counts_t counts, input int position);
    bit [127:0] data;
    for (int lane = 0; lane < 8; lane++) begin
      data[16 * lane +: 16] = counts[8 * position + lane];
    end
    return data;
  endfunction

  function automatic void push_beat(bit valid, bit user, bit last, bit [127:0] data);
    in_word_t word;
    word.valid = valid;
    word.user = user;
    word.last = last;
    word.data = data;
    stream_queue.push_back(word);
  endfunction

  function automatic void push_idle(int cycles);
    repeat (cycles) begin
      push_beat(1'b0, 1'($urandom), 1'($urandom), {$urandom, $urandom, $urandom, $urandom});
    end
  endfunction

  // Beats 0 to beats-1 of a well-formed frame
  function automatic void push_frame(counts_t counts, int beats = FRAME_BEATS);
    for (int position = 0; position < beats; position++) begin
      push_beat(1'b1, position == 0, position % ROW_BEATS == ROW_BEATS - 1, beat_data(counts, position));
    end
  endfunction

  // Output monitor
  seen_beat_t seen_queue [$];
  bit [63:0]  previous_data = '0;
  bit [12:0]  previous_user = '0;
  bit         previous_last = 1'b0;
  bit         previous_valid = 1'b0;

  always @(negedge clk) begin
    if (output_checks) begin
      bit quiet;
      quiet = near_compute_reset(cycle, 0, 6);
      if (m_axis_tvalid) begin
        seen_beat_t beat;
        beat.data = m_axis_tdata;
        beat.user = m_axis_tuser;
        beat.last = m_axis_tlast;
        beat.cycle = cycle;
        if (compute_low > 3) begin
          fail($sformatf("m_axis_tvalid high in cycle %0d while the compute domain is in reset", cycle));
        end
        seen_queue.push_back(beat);
      end else if (!quiet && (m_axis_tdata != previous_data || m_axis_tuser != previous_user
                              || m_axis_tlast != previous_last)) begin
        fail($sformatf("m_axis outputs changed in cycle %0d while m_axis_tvalid was low", cycle));
      end
    end
    previous_data = m_axis_tdata;
    previous_user = m_axis_tuser;
    previous_last = m_axis_tlast;
    previous_valid = m_axis_tvalid;
    resolve_frames();
    match_output();
    check_deferred_reads();
  end

  // Scoreboard
  int  match_position = 0;
  bit  match_started = 1'b0;
  bit  candidate_alive [8];
  bit  resynchronizing = 1'b0;

  function automatic string beat_text(bit [63:0] data, bit [12:0] user, bit last);
    return $sformatf("data %04h %04h %04h %04h user %04h last %0d", data[15:0], data[31:16], data[47:32],
                     data[63:48], user, last);
  endfunction

  function automatic void match_output();
    forever begin
      seen_beat_t  beat;
      frame_record record;
      bit          any_alive;
      bit          any_match;

      if (expected_queue.size() > 0 && !match_started) begin
        record = expected_queue[0];
        any_alive = 1'b0;
        foreach (record.candidates[k]) begin
          candidate_alive[k] = record.candidates[k].beats.size() > 0;
          any_alive |= candidate_alive[k];
        end
        if (!any_alive) begin
          void'(expected_queue.pop_front());
          continue;
        end
      end
      if (seen_queue.size() == 0) begin
        return;
      end
      beat = seen_queue[0];
      if (resynchronizing) begin
        if (!beat.user[12]) begin
          void'(seen_queue.pop_front());
          continue;
        end
        resynchronizing = 1'b0;
      end
      if (expected_queue.size() == 0) begin
        if (ended_queue.size() > 0 || active_record != null) begin
          return;
        end
        fail($sformatf("output beat in cycle %0d belongs to no frame: %s", beat.cycle,
                       beat_text(beat.data, beat.user, beat.last)));
        void'(seen_queue.pop_front());
        resynchronizing = 1'b1;
        continue;
      end
      record = expected_queue[0];
      if (!match_started) begin
        match_started = 1'b1;
        match_position = 0;
      end

      any_match = 1'b0;
      foreach (record.candidates[k]) begin
        if (candidate_alive[k]) begin
          out_beat_t expected;
          if (match_position >= record.candidates[k].beats.size()) begin
            candidate_alive[k] = 1'b0;
            continue;
          end
          expected = record.candidates[k].beats[match_position];
          if (expected.data == beat.data && expected.user == beat.user && expected.last == beat.last) begin
            any_match = 1'b1;
          end else begin
            candidate_alive[k] = 1'b0;
          end
        end
      end

      if (!any_match) begin
        bit empty_allowed;
        empty_allowed = 1'b0;
        foreach (record.candidates[k]) begin
          empty_allowed |= record.candidates[k].beats.size() == 0;
        end
        if (record.prefix_ok || (empty_allowed && match_position == 0)) begin
          void'(expected_queue.pop_front());
          match_started = 1'b0;
          continue;
        end
        report_mismatch(record, beat);
        void'(expected_queue.pop_front());
        match_started = 1'b0;
        resynchronizing = !beat.user[12];
        if (beat.user[12] && match_position == 0) begin
          void'(seen_queue.pop_front());
          resynchronizing = 1'b1;
        end
        continue;
      end

      // Latency of the beat
      foreach (record.candidates[k]) begin
        if (candidate_alive[k]) begin
          out_beat_t expected;
          longint    latency;
          longint    longest;
          expected = record.candidates[k].beats[match_position];
          latency = beat.cycle - record.cycles[expected.last_source];
          longest = beat.cycle - record.cycles[expected.first_source];
          if (pipeline_latency < 0) begin
            pipeline_latency = latency;
            $display("[%0t] pipeline latency %0d cycles from the last input beat of an output beat", $realtime,
                     latency);
          end else if (latency != pipeline_latency) begin
            fail($sformatf("frame %0d output beat (row %0d, beat %0d) left %0d cycles after its last input beat, not %0d",
                           record.frame.number, expected.binned_row, expected.index, latency, pipeline_latency));
          end
          if (longest > longest_latency) begin
            longest_latency = longest;
          end
          if (longest > LATENCY_LIMIT) begin
            fail($sformatf("bin latency %0d cycles over the limit of %0d", longest, LATENCY_LIMIT));
          end
          if (match_position == 0) begin
            output_starts[record.frame.number] = beat.cycle;
          end
          break;
        end
      end

      void'(seen_queue.pop_front());
      beats_matched++;
      match_position++;
      foreach (record.candidates[k]) begin
        if (candidate_alive[k] && match_position == record.candidates[k].beats.size()) begin
          void'(expected_queue.pop_front());
          match_started = 1'b0;
          frames_matched++;
          break;
        end
      end
    end
  endfunction

  function automatic void report_mismatch(frame_record record, seen_beat_t beat);
    frame_candidate candidate;
    candidate = record.candidates[0];
    if (match_position < candidate.beats.size()) begin
      out_beat_t expected;
      expected = candidate.beats[match_position];
      fail($sformatf("frame %0d (W %0d, origin %0d,%0d) output beat %0d (row %0d, beat %0d) in cycle %0d: expected %s, got %s",
                     record.frame.number, crop_width(candidate.code), candidate.origin_x, candidate.origin_y,
                     match_position, expected.binned_row, expected.index, beat.cycle,
                     beat_text(expected.data, expected.user, expected.last), beat_text(beat.data, beat.user, beat.last)));
    end else begin
      fail($sformatf("frame %0d: extra output beat %0d in cycle %0d: %s", record.frame.number, match_position,
                     beat.cycle, beat_text(beat.data, beat.user, beat.last)));
    end
    if (record.candidates.size() > 1) begin
      $display("  %0d candidate windows were possible for this frame", record.candidates.size());
    end
  endfunction

  // History settled up to this cycle
  function automatic longint settled_until();
    longint settled;
    settled = cycle - 4;
    if (active_record != null && active_record.start_cycle < settled) begin
      settled = active_record.start_cycle;
    end
    foreach (ended_queue[i]) begin
      if (ended_queue[i].start_cycle < settled) begin
        settled = ended_queue[i].start_cycle;
      end
    end
    if (drain_waiting && drain_from < settled) begin
      settled = drain_from;
    end
    return settled;
  endfunction

  function automatic void check_deferred_reads();
    longint settled;
    settled = settled_until();
    while (deferred_reads.size() > 0) begin
      ring_request request;
      request = deferred_reads[0];
      if (request == null) begin
        center_y_shadow.delete();
        center_y_shadow.push_back(0);
        frames_high_shadow.delete();
        frames_high_shadow.push_back(0);
        void'(deferred_reads.pop_front());
        continue;
      end
      if (request.response_clk + 2 >= settled) begin
        return;
      end
      check_status_read(request);
      void'(deferred_reads.pop_front());
    end
  endfunction

  function automatic void check_history(value_history history, ring_request request, longint value);
    if (!history.allows(request.window_clk, request.response_clk, value)) begin
      fail($sformatf("%s read 0x%0h, expected one of%s (cycles %0d to %0d)", history.name, value,
                     history.describe(request.window_clk, request.response_clk), request.window_clk,
                     request.response_clk));
    end
  endfunction

  function automatic void check_status_read(ring_request request);
    longint    first;
    longint    last;
    bit [15:0] value;
    first = request.window_clk;
    last = request.response_clk;
    value = request.value;
    case (request.address)
      STATUS: begin
        if (value[15:3] != 0) begin
          fail($sformatf("STATUS read 0x%04h has bits set above bit 2", value));
        end
        check_history(drained_history, request, value[0]);
        check_history(in_frame_history, request, value[1]);
        check_history(under_history, request, value[2]);
      end
      TRACKED: check_history(tracked_history, request, value);
      APPLIED: check_history(applied_history, request, value);
      FRAME_ERRORS: check_history(errors_history, request, value);
      STRAY_BEATS: check_history(stray_history, request, value);
      CENTER_X: begin
        longint values [$];
        center_history.possible(first, last, values);
        center_y_shadow.delete();
        foreach (values[i]) begin
          if (values[i] == UNKNOWN || values[i][11:0] == value) begin
            value_history::add_unique(center_y_shadow, values[i] == UNKNOWN ? UNKNOWN : values[i][23:12]);
          end
        end
        if (center_y_shadow.size() == 0) begin
          fail($sformatf("CENTER_X read 0x%04h, expected one of%s", value, center_history.describe(first, last)));
          center_y_shadow.push_back(UNKNOWN);
        end
      end
      CENTER_Y: begin
        bit found;
        found = 1'b0;
        foreach (center_y_shadow[i]) begin
          found |= center_y_shadow[i] == UNKNOWN || center_y_shadow[i] == value;
        end
        if (!found) begin
          fail($sformatf("CENTER_Y read 0x%04h does not belong with the last CENTER_X read (0x%0h)", value,
                         center_y_shadow[0]));
        end
      end
      FRAMES_LO: begin
        longint values [$];
        frames_history.possible(first, last, values);
        frames_high_shadow.delete();
        foreach (values[i]) begin
          if (values[i] == UNKNOWN || values[i][15:0] == value) begin
            value_history::add_unique(frames_high_shadow, values[i] == UNKNOWN ? UNKNOWN : values[i][31:16]);
          end
        end
        if (frames_high_shadow.size() == 0) begin
          fail($sformatf("FRAMES_LO read 0x%04h, expected one of%s", value, frames_history.describe(first, last)));
          frames_high_shadow.push_back(UNKNOWN);
        end
      end
      FRAMES_HI: begin
        bit found;
        found = 1'b0;
        foreach (frames_high_shadow[i]) begin
          found |= frames_high_shadow[i] == UNKNOWN || frames_high_shadow[i] == value;
        end
        if (!found) begin
          fail($sformatf("FRAMES_HI read 0x%04h does not belong with the last FRAMES_LO read", value));
        end
      end
      default: ;
    endcase
  endfunction

  // Ring master
  ring_request active_requests [$];
  ring_request outstanding [$];
  ring_slot    raw_queue [$];
  ring_slot    sent [longint];
  ring_request data_owed = null;
  ring_request response_request = null;
  bit          response_open = 1'b0;
  bit          response_error = 1'b0;
  int          request_sequence = 0;
  int          master_limit = RING_LIMIT;
  int          ring_gap_percent = 0;
  int          refusals_at_limit = 0;
  int          refusals_seen = 0;
  int          responses_seen = 0;

  function automatic ring_request ring_issue(bit write, bit [7:0] address, bit [15:0] data);
    ring_request request;
    request = new(write, address, data);
    request.number = request_sequence++;
    request.pending = 1'b1;
    active_requests.push_back(request);
    return request;
  endfunction

  // Drop requests not yet sent
  function automatic void cancel_pending();
    foreach (active_requests[i]) begin
      if (active_requests[i].pending) begin
        active_requests[i].pending = 1'b0;
        active_requests[i].refused = 1'b1;
        active_requests[i].done = 1'b1;
      end
    end
  endfunction

  function automatic int open_requests();
    int count;
    count = outstanding.size();
    foreach (active_requests[i]) begin
      if (active_requests[i].in_flight) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic ring_request pick_request();
    bit earlier_open;
    earlier_open = 1'b0;
    foreach (active_requests[i]) begin
      ring_request request;
      request = active_requests[i];
      if (request.done) begin
        continue;
      end
      if (!request.pending) begin
        if (request.barrier) begin
          return null;
        end
        earlier_open = 1'b1;
        continue;
      end
      if (request.barrier && earlier_open) begin
        return null;
      end
      return request;
    end
    return null;
  endfunction

  always @(negedge ring_clk) begin
    ring_observe();
    for (int i = 7; i > 0; i--) begin
      outstanding_recent[i] = outstanding_recent[i - 1];
    end
    outstanding_recent[0] = outstanding.size();
    ring_drive();
    while (active_requests.size() > 0 && active_requests[0].done) begin
      void'(active_requests.pop_front());
    end
  end

  function automatic void ring_drive();
    ring_slot slot;
    slot = null;
    if (data_owed != null) begin
      slot = new(1'b1, 1'b0, data_owed.data, SLOT_DATA, data_owed);
      data_owed = null;
    end else if (raw_queue.size() > 0) begin
      slot = raw_queue.pop_front();
      if (slot.kind == SLOT_HEADER) begin
        slot.request.send_clk = cycle;
        slot.request.send_time = $realtime;
        slot.request.in_flight = 1'b1;
        slot.request.pending = 1'b0;
        slot.request.attempts++;
      end
    end else if (ring_rst_n && ring_high >= 2 && open_requests() < master_limit
                 && ($urandom_range(99) >= ring_gap_percent)) begin
      ring_request request;
      request = pick_request();
      if (request != null) begin
        slot = new(1'b1, 1'b1, request.header(), SLOT_HEADER, request);
        request.pending = 1'b0;
        request.in_flight = 1'b1;
        request.send_clk = cycle;
        request.send_time = $realtime;
        request.attempts++;
        data_owed = request;
      end
    end
    if (slot == null) begin
      slot = new(1'b0, 1'b0, 16'h0000, SLOT_IDLE, null);
    end
    if ((!ring_rst_n || ring_high < 2) && slot.valid) begin
      if (slot.request != null && slot.kind == SLOT_HEADER) begin
        request_lost(slot.request);
      end
      slot.kind = SLOT_LOST;
    end
    sent[ring_cycle] = slot;
    ring_in_valid <= slot.valid;
    ring_in_first <= slot.first;
    ring_in_data <= slot.data;
  endfunction

  function automatic void request_lost(ring_request request);
    request.in_flight = 1'b0;
    request.accepted = 1'b0;
    request.losses++;
    if (request.window_clk < 0) begin
      request.window_clk = request.send_clk;
    end
    if (request.write && request.node == NODE_ID) begin
      shadow_uncertain[request.address] = 1'b1;
      shadow_alternative[request.address] = request.data;
    end
    if (request.retry) begin
      request.pending = 1'b1;
    end else begin
      request.lost = 1'b1;
      request.done = 1'b1;
    end
  endfunction

  // Outstanding counts of the last few ring cycles, since the node decides two cycles before the master sees it
  int outstanding_recent [8];

  function automatic int recent_most();
    int most;
    most = outstanding.size();
    foreach (outstanding_recent[i]) begin
      if (outstanding_recent[i] > most) begin
        most = outstanding_recent[i];
      end
    end
    return most;
  endfunction

  function automatic int recent_least();
    int least;
    least = outstanding.size();
    foreach (outstanding_recent[i]) begin
      if (outstanding_recent[i] < least) begin
        least = outstanding_recent[i];
      end
    end
    return least;
  endfunction

  function automatic bit link_settling();
    return near_compute_reset(cycle, 40, 160) || ring_high < 20;
  endfunction

  function automatic void request_refused(ring_request request);
    request.in_flight = 1'b0;
    request.refusals++;
    refusals_seen++;
    if (recent_most() >= RING_LIMIT) begin
      refusals_at_limit++;
    end else if (!link_settling()) begin
      fail($sformatf("%s refused with at most %0d requests outstanding and both domains out of reset",
                     request.describe(), recent_most()));
    end
    if (request.must_refuse || !request.retry) begin
      request.refused = 1'b1;
      request.done = 1'b1;
    end else begin
      request.pending = 1'b1;
    end
  endfunction

  function automatic void request_accepted(ring_request request);
    if (verbose) begin
      $display("[%0t] ring %0d: accepted %s, %0d outstanding", $realtime, ring_cycle, request.describe(),
               outstanding.size());
    end
    request.in_flight = 1'b0;
    request.accepted = 1'b1;
    request.accept_clk = request.send_clk;
    if (request.window_clk < 0) begin
      request.window_clk = request.send_clk;
    end
    if (request.must_refuse) begin
      fail($sformatf("%s was accepted although it had to be refused", request.describe()));
    end
    if (recent_least() >= RING_LIMIT) begin
      fail($sformatf("%s accepted with %0d requests outstanding", request.describe(), recent_least()));
    end
    outstanding.push_back(request);
  endfunction

  function automatic bit response_header(bit valid, bit first, bit [15:0] data);
    return valid && first && data[14] && data[12:8] == NODE_ID;
  endfunction

  function automatic void ring_observe();
    longint   at;
    ring_slot slot;
    bit       free;
    bit       same;

    at = ring_cycle;
    if (at >= ring_suppress_from && at <= ring_suppress_to) begin
      if (at >= ring_suppress_from + 4 && ring_out_valid) begin
        fail($sformatf("ring_out valid in ring cycle %0d while the ring domain is in reset", at));
      end
      response_open = 1'b0;
      sent.delete(at - PASS_DELAY);
      return;
    end
    if (sent.exists(at - PASS_DELAY)) begin
      slot = sent[at - PASS_DELAY];
      sent.delete(at - PASS_DELAY);
    end else begin
      slot = new(1'b0, 1'b0, 16'h0000, SLOT_IDLE, null);
    end
    same = ring_out_valid == slot.valid && ring_out_first == slot.first && ring_out_data == slot.data;
    free = 1'b1;

    case (slot.kind)
      SLOT_PASS: begin
        free = 1'b0;
        if (!same) begin
          fail($sformatf("ring word %0d/%0d/%04h sent in ring cycle %0d was not passed unchanged (got %0d/%0d/%04h)",
                         slot.valid, slot.first, slot.data, at - PASS_DELAY, ring_out_valid, ring_out_first,
                         ring_out_data));
        end
      end
      SLOT_HEADER: begin
        if (same) begin
          free = 1'b0;
          if (sent.exists(at - PASS_DELAY + 1)) begin
            sent[at - PASS_DELAY + 1].header_refused = 1'b1;
          end
          request_refused(slot.request);
        end else begin
          request_accepted(slot.request);
        end
      end
      SLOT_DATA: begin
        if (slot.header_refused) begin
          free = 1'b0;
          if (!same) begin
            fail($sformatf("data word of refused %s was not passed unchanged", slot.request.describe()));
          end
        end else if (same && !response_open) begin
          fail($sformatf("data word of accepted %s was passed on", slot.request.describe()));
        end
      end
      default: ;
    endcase

    if (!free) begin
      if (response_open) begin
        fail($sformatf("response header in ring cycle %0d not followed by its data word", at - 1));
        response_open = 1'b0;
      end
      return;
    end

    if (response_open) begin
      response_open = 1'b0;
      if (!ring_out_valid || ring_out_first) begin
        fail($sformatf("response header in ring cycle %0d not followed by its data word", at - 1));
        return;
      end
      response_data_seen(ring_out_data);
    end else if (ring_out_valid) begin
      if (response_header(ring_out_valid, ring_out_first, ring_out_data)) begin
        response_header_seen(ring_out_data);
      end else begin
        fail($sformatf("unexpected ring word %0d/%04h in ring cycle %0d", ring_out_first, ring_out_data, at));
      end
    end else if (ring_out_first || ring_out_data != 0) begin
      fail($sformatf("idle ring word in ring cycle %0d carries first %0d data %04h", at, ring_out_first, ring_out_data));
    end
  endfunction

  function automatic void response_header_seen(bit [15:0] header);
    ring_request request;
    if (verbose) begin
      $display("[%0t] ring %0d: response %04h", $realtime, ring_cycle, header);
    end
    if (outstanding.size() == 0) begin
      fail($sformatf("response %04h in ring cycle %0d with no request outstanding", header, ring_cycle));
      response_request = null;
      response_open = 1'b1;
      return;
    end
    request = outstanding.pop_front();
    if (header[13] != request.write || header[7:0] != request.address) begin
      fail($sformatf("response %04h does not match the oldest outstanding %s", header, request.describe()));
    end
    response_request = request;
    response_error = header[15];
    response_open = 1'b1;
  endfunction

  function automatic void response_data_seen(bit [15:0] data);
    ring_request request;
    request = response_request;
    response_request = null;
    if (request == null) begin
      return;
    end
    responses_seen++;
    request.accepted = 1'b0;
    request.error = response_error;
    request.value = data;
    request.response_clk = cycle;
    request.done = 1'b1;
    complete_request(request);
  endfunction

  // Ring reset asserted by the bench: every request without a response is lost.
  function automatic void ring_reset_asserted();
    ring_suppress_from = ring_cycle;
    ring_suppress_to = NEVER;
    foreach (active_requests[i]) begin
      if (!active_requests[i].done && (active_requests[i].in_flight || active_requests[i].accepted)) begin
        request_lost(active_requests[i]);
      end
    end
    outstanding.delete();
    data_owed = null;
    response_open = 1'b0;
    response_request = null;
  endfunction

  function automatic void compute_reset_asserted();
    reset_span_t span;
    span.assert_clk = cycle;
    span.release_clk = NEVER;
    compute_resets.push_back(span);
  endfunction

  // Expected error bit: 0, 1 or -1 when either is allowed
  function automatic int expected_error(ring_request request);
    bit [7:0]  address;
    bit [15:0] data;
    bit        listed;
    bit        read_only;
    int        drained;
    longint    values [$];

    address = request.address;
    data = request.data;
    listed = address <= INFO || (address >= MAP_DATA && address <= MAP_CMD) || (address >= GAIN && address <= 8'h7F);
    if (!listed) begin
      return 1;
    end
    read_only = address == STATUS || (address >= TRACKED && address <= INFO);
    if (request.write && read_only) begin
      return 1;
    end
    if (!request.write && address == MAP_CMD) begin
      return 1;
    end
    if (request.write && address == MAP_SELECT && data[2:0] > 4) begin
      return 1;
    end
    if (request.write && address == MAP_CMD) begin
      if (data != 1 && data != 2) begin
        return 1;
      end
      if (data == 1 && !(select_written && row_written && &data_written)) begin
        return 1;
      end
      if (data == 2 && !(select_written && row_written)) begin
        return 1;
      end
    end
    if (request.write && address == FLOOR_LO && !floor_high_written) begin
      return 1;
    end
    if ((address >= MAP_DATA && address <= MAP_CMD) || (request.write && address >= GAIN)) begin
      drained_history.possible(request.window_clk, request.response_clk, values);
      drained = int'(values[0]);
      foreach (values[i]) begin
        if (values[i] != drained) begin
          return -1;
        end
      end
      return drained ? 0 : 1;
    end
    return 0;
  endfunction

  function automatic void complete_request(ring_request request);
    bit affected;
    int expected;

    affected = compute_reset_overlaps(request.accept_clk, request.response_clk);
    expected = request.expect_error;
    if (expected < 0 && !affected && request.losses == 0) begin
      expected = expected_error(request);
    end else if (expected >= 0 && affected && expected == 0) begin
      expected = -1;
    end
    if (expected >= 0 && request.error != expected) begin
      fail($sformatf("%s answered with error %0d, expected %0d", request.describe(), request.error, expected));
    end
    if (request.error && request.value != 0) begin
      fail($sformatf("error response to %s carries data %04h", request.describe(), request.value));
    end
    if (!request.error && request.write && request.value != request.data) begin
      fail($sformatf("response to %s carries %04h, not the written data", request.describe(), request.value));
    end
    if (affected) begin
      if (request.address == CENTER_X || request.address == FRAMES_LO) begin
        deferred_reads.push_back(null);
      end
      return;
    end
    if (request.error) begin
      if (request.losses > 0 && request.write && request.address == MAP_CMD) begin
        apply_write(request);
      end
      return;
    end
    if (request.write) begin
      apply_write(request);
    end else if (request.check_value) begin
      check_read(request);
    end
  endfunction

  function automatic void apply_write(ring_request request);
    bit [15:0] data;
    longint    first;
    longint    last;
    data = request.data;
    first = request.window_clk;
    last = request.response_clk;
    shadow_uncertain[request.address] = 1'b0;
    case (request.address)
      CTRL: begin
        bit was_enabled;
        was_enabled = shadow[CTRL][0];
        shadow[CTRL] = data & 16'h0003;
        ctrl_history.set(first, last, data & 3);
        if (data[0]) begin
          drained_history.set(first, last, 0);
          drain_waiting = 1'b0;
        end else if (was_enabled) begin
          if (framer.in_frame) begin
            drain_waiting = 1'b1;
            drain_from = first;
          end else begin
            longint settled;
            settled = last_frame_end + DRAIN_CYCLES;
            if (settled < last) begin
              settled = last;
            end
            drained_history.set(first, settled, 1);
          end
        end
      end
      CROP: begin
        shadow[CROP] = data & 16'h000F;
        crop_history.set(first, last, data & 16'h000F);
      end
      ORIGIN: begin
        shadow[ORIGIN] = data;
        origin_history.set(first, last, data);
      end
      FLOOR_HI: begin
        floor_held = data;
        floor_high_written = 1'b1;
      end
      FLOOR_LO: begin
        floor_in_force = {floor_held, data};
        floor_high_written = 1'b0;
        floor_history.set(first, last, floor_in_force);
      end
      MAP_SELECT: begin
        shadow[MAP_SELECT] = data & 16'h0007;
        select_written = 1'b1;
      end
      MAP_ROW: begin
        shadow[MAP_ROW] = data & 16'h00FF;
        row_written = 1'b1;
      end
      MAP_CMD: begin
        int select;
        int row;
        select = shadow[MAP_SELECT];
        row = shadow[MAP_ROW];
        if (data == 1) begin
          bit [255:0] value;
          bit         known;
          known = 1'b1;
          for (int i = 0; i < 16; i++) begin
            value[16 * i +: 16] = staging[i];
            known &= staging_known[i];
          end
          maps.write_row(select, row, value);
          if (!known) begin
            if (select == 0) begin
              maps.mask_known[row] = 1'b0;
            end else begin
              maps.gain_known[select - 1][row] = 1'b0;
            end
          end
        end else begin
          bit [255:0] value;
          value = maps.read_row(select, row);
          for (int i = 0; i < 16; i++) begin
            staging[i] = value[16 * i +: 16];
            staging_known[i] = maps.row_known(select, row);
          end
        end
        select_written = 1'b0;
        row_written = 1'b0;
        data_written = '0;
      end
      default: begin
        if (request.address >= MAP_DATA && request.address < MAP_SELECT) begin
          staging[request.address - MAP_DATA] = data;
          staging_known[request.address - MAP_DATA] = 1'b1;
          data_written[request.address - MAP_DATA] = 1'b1;
        end else if (request.address >= GAIN && request.address <= 8'h7F) begin
          shadow[request.address] = data & 16'h0FFF;
          maps.factor[(request.address - GAIN) / 16][(request.address - GAIN) % 16] = data[11:0];
        end
      end
    endcase
  endfunction

  function automatic void check_read(ring_request request);
    bit [15:0] expected;
    bit        known;
    known = 1'b1;
    case (request.address)
      CTRL, CROP, ORIGIN, MAP_SELECT, MAP_ROW: expected = shadow[request.address];
      FLOOR_HI: expected = floor_in_force[31:16];
      FLOOR_LO: expected = floor_in_force[15:0];
      INFO: expected = {7'd0, NODE_ID, 4'(reach)};
      STATUS, TRACKED, APPLIED, CENTER_X, CENTER_Y, FRAMES_LO, FRAMES_HI, FRAME_ERRORS, STRAY_BEATS: begin
        deferred_reads.push_back(request);
        return;
      end
      default: begin
        if (request.address >= MAP_DATA && request.address < MAP_SELECT) begin
          expected = staging[request.address - MAP_DATA];
          known = staging_known[request.address - MAP_DATA];
        end else begin
          expected = shadow[request.address];
        end
      end
    endcase
    if (known && request.value != expected
        && !(shadow_uncertain[request.address] && request.value == shadow_alternative[request.address])) begin
      fail($sformatf("%s returned %04h, expected %04h", request.describe(), request.value, expected));
    end
  endfunction

  // Ring tasks for the tests
  task automatic ring_wait(ring_request request);
    longint start;
    start = ring_cycle;
    while (!request.done) begin
      @(negedge ring_clk);
      if (ring_cycle - start > 40000) begin
        fail($sformatf("%s still open after 40000 ring cycles", request.describe()));
        finish_run();
      end
    end
  endtask

  task automatic ring_write(bit [7:0] address, bit [15:0] data, int expect_error = 0);
    ring_request request;
    request = ring_issue(1'b1, address, data);
    request.expect_error = expect_error;
    ring_wait(request);
  endtask

  task automatic ring_write_barrier(bit [7:0] address, bit [15:0] data, int expect_error = 0);
    ring_request request;
    request = ring_issue(1'b1, address, data);
    request.expect_error = expect_error;
    request.barrier = 1'b1;
    ring_wait(request);
  endtask

  task automatic ring_read(bit [7:0] address, output bit [15:0] value, input int expect_error = 0);
    ring_request request;
    request = ring_issue(1'b0, address, 16'h0000);
    request.expect_error = expect_error;
    ring_wait(request);
    value = request.value;
  endtask

  task automatic ring_check(bit [7:0] address);
    bit [15:0] value;
    ring_read(address, value);
  endtask

  task automatic ring_quiet();
    longint start;
    start = ring_cycle;
    forever begin
      bit open;
      open = 1'b0;
      foreach (active_requests[i]) begin
        open |= !active_requests[i].done;
      end
      if (!open && raw_queue.size() == 0 && data_owed == null) begin
        break;
      end
      @(negedge ring_clk);
      if (ring_cycle - start > 400000) begin
        fail("ring requests still open after 400000 ring cycles");
        finish_run();
      end
    end
  endtask

  // Raw words, queued as given
  function automatic void raw_word(bit valid, bit first, bit [15:0] data, slot_kind_t kind = SLOT_PASS,
                                   ring_request request = null);
    ring_slot slot;
    slot = new(valid, first, data, kind, request);
    raw_queue.push_back(slot);
  endfunction

  function automatic void raw_packet(bit [15:0] header, bit [15:0] data);
    raw_word(1'b1, 1'b1, header);
    raw_word(1'b1, 1'b0, data);
  endfunction

  // A request for this node sent once, exactly where the raw queue puts it
  function automatic ring_request raw_request(bit write, bit [7:0] address, bit [15:0] data);
    ring_request request;
    request = new(write, address, data);
    request.number = request_sequence++;
    request.retry = 1'b0;
    active_requests.push_back(request);
    raw_word(1'b1, 1'b1, request.header(), SLOT_HEADER, request);
    raw_word(1'b1, 1'b0, data, SLOT_DATA, request);
    return request;
  endfunction

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_stream();
    while (stream_queue.size() > 0) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  // With the pipeline empty, a frame that may end early or produce nothing is done
  function automatic void flush_expected();
    while (expected_queue.size() > 0) begin
      frame_record record;
      bit          may_be_empty;
      record = expected_queue[0];
      may_be_empty = 1'b0;
      foreach (record.candidates[k]) begin
        may_be_empty |= record.candidates[k].beats.size() == 0;
      end
      if (!(record.prefix_ok || (may_be_empty && !match_started))) begin
        return;
      end
      void'(expected_queue.pop_front());
      match_started = 1'b0;
    end
  endfunction

  // Stream and pipeline empty, every frame resolved and checked
  task automatic wait_settled();
    longint start;
    wait_stream();
    wait_cycles(DECISION_CYCLES + LATENCY_LIMIT + 20);
    start = cycle;
    while (ended_queue.size() > 0 || active_record != null || expected_queue.size() > 0 || seen_queue.size() > 0) begin
      @(negedge clk);
      if (ended_queue.size() == 0 && active_record == null && seen_queue.size() == 0) begin
        flush_expected();
      end
      if (cycle - start > 20000) begin
        fail($sformatf("frames still unresolved after the stream ended (%0d expected frames left, %0d beats seen)",
                       expected_queue.size(), seen_queue.size()));
        break;
      end
    end
  endtask

  // Resets
  task automatic hold_compute_reset(realtime length);
    rst_n = 1'b0;
    compute_reset_asserted();
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic hold_ring_reset(realtime length);
    ring_rst_n = 1'b0;
    ring_reset_asserted();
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
    while (!(rst_n && ring_rst_n && compute_high > 4 && ring_high > 4)) begin
      @(negedge clk);
    end
    wait_ring_cycles(12);
  endtask

  // End of a run
  task automatic finish_run();
    run_over = 1'b1;
    $finish;
    foreach (error_messages[i]) begin
      $error("%s", error_messages[i]);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
  endtask

  task automatic finish_test();
    wait_settled();
    ring_quiet();
    wait_cycles(40);
    check_deferred_reads();
    if (deferred_reads.size() > 0) begin
      foreach (deferred_reads[i]) begin
        if (deferred_reads[i] != null) begin
          fail($sformatf("bench: %s could not be checked", deferred_reads[i].describe()));
          break;
        end
      end
    end
    if (outstanding.size() > 0) begin
      fail($sformatf("%0d ring requests never answered", outstanding.size()));
    end
    $display("[%0t] %0d frames and %0d output beats matched, %0d ring responses, %0d refusals (%0d at the limit)",
             $realtime, frames_matched, beats_matched, responses_seen, refusals_seen, refusals_at_limit);
    finish_run();
  endtask

  // Stop a run that has gone wrong
  always @(negedge clk) begin
    if (error_count >= ERROR_LIMIT && !run_over) begin
      $display("[%0t] stopping after %0d errors", $realtime, error_count);
      finish_run();
    end
  end

`include "fcp_tests.svh"

endmodule
