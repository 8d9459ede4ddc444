// Bookkeeping classes of the fcp testbench

package fcp_bench_pkg;

  import fcp_model_pkg::*;

  localparam longint   UNKNOWN = -1;
  localparam bit [4:0] NODE_ID = 5'd1;
  localparam int       RING_LIMIT = 4;
  localparam longint   PASS_DELAY = 3;
  localparam longint   COPY_CYCLES = 3;
  localparam longint   DECISION_CYCLES = 30;
  localparam longint   DECISION_READABLE = 23;
  localparam longint   INTERP_EXIT = 12;
  localparam longint   BIN_EXIT = 16;
  localparam longint   DRAIN_QUIET = 15;
  localparam longint   INTAKE_CYCLES = 3;
  localparam longint   REQUEST_WRITE_EDGES = 2;
  localparam longint   RESPONSE_PUSH_EDGES = 6;
  localparam longint   RESPONSE_OUT_EDGES = 2;
  localparam longint   DRAIN_CYCLES = 64;
  localparam longint   LATENCY_LIMIT = 33;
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



  class history_entry;
    longint from;
    longint to;
    longint values [$];
  endclass

  // Values of one register over time, in clk cycles. Each entry takes effect at some cycle in
  // [from, to], and entries are added in the order in which they take effect.
  class value_history;
    string        name;
    history_entry entries [$];

    function new(string name, longint value);
      this.name = name;
      set(0, 0, value);
    endfunction

    function void set(longint from, longint to, longint value);
      history_entry entry;
      entry = new();
      entry.from = from;
      entry.to = to;
      entry.values.push_back(value);
      entries.push_back(entry);
    endfunction

    function void set_any(longint from, longint to, longint values [$]);
      history_entry entry;
      entry = new();
      entry.from = from;
      entry.to = to;
      foreach (values[i]) begin
        add_unique(entry.values, values[i]);
      end
      entries.push_back(entry);
    endfunction

    static function void add_unique(ref longint values [$], input longint value);
      foreach (values[i]) begin
        if (values[i] == value) begin
          return;
        end
      end
      values.push_back(value);
    endfunction

    // Every value that may be held in some cycle of [first, last]
    function void possible(longint first, longint last, ref longint values [$]);
      int settled;
      settled = 0;
      values.delete();
      for (int i = 0; i < entries.size(); i++) begin
        if (entries[i].to <= first) begin
          settled = i;
        end
      end
      for (int i = settled; i < entries.size(); i++) begin
        if (i > settled && entries[i].from > last) begin
          continue;
        end
        foreach (entries[i].values[k]) begin
          add_unique(values, entries[i].values[k]);
        end
      end
    endfunction

    function bit allows(longint first, longint last, longint value);
      longint values [$];
      possible(first, last, values);
      foreach (values[i]) begin
        if (values[i] == UNKNOWN || values[i] == value) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function string describe(longint first, longint last);
      longint values [$];
      string text;
      possible(first, last, values);
      text = "";
      foreach (values[i]) begin
        text = {text, $sformatf(" 0x%0h", values[i])};
      end
      return text;
    endfunction
  endclass

  // A set or clear of STATUS.under_floor_seen in some cycle of [first, last]. One that is not certain may
  // not have happened at all. An ordered clear is a checked read, which comes before every later one.
  class flag_event;
    longint first;
    longint last;
    bit     certain;
    bit     ordered;

    function new(longint first, longint last, bit certain, bit ordered);
      this.first = first;
      this.last = last;
      this.certain = certain;
      this.ordered = ordered;
    endfunction
  endclass

  // One request of the ring master and its outcome
  class ring_request;
    int        number;
    bit        write;
    bit [4:0]  node;
    bit [7:0]  address;
    bit [15:0] data;
    bit        retry;
    bit        barrier;
    int        expect_error;
    bit        check_value;
    bit        must_refuse;

    bit        pending;
    bit        in_flight;
    bit        accepted;
    bit        done;
    bit        refused;
    bit        lost;
    int        attempts;
    int        refusals;
    int        losses;
    longint    send_clk;
    realtime   send_time;
    longint    accept_clk;
    longint    window_clk;
    longint    response_clk;
    longint    header_ring;
    longint    response_ring;
    bit        error;
    bit [15:0] value;

    function new(bit write, bit [7:0] address, bit [15:0] data);
      this.write = write;
      this.address = address;
      this.data = data;
      node = 5'd1;
      retry = 1'b1;
      barrier = 1'b0;
      expect_error = -1;
      check_value = 1'b1;
      must_refuse = 1'b0;
      pending = 1'b0;
      in_flight = 1'b0;
      accepted = 1'b0;
      done = 1'b0;
      refused = 1'b0;
      lost = 1'b0;
      attempts = 0;
      refusals = 0;
      losses = 0;
      window_clk = -1;
      accept_clk = -1;
      header_ring = -1;
      response_ring = -1;
      send_time = 0;
      error = 1'b0;
      value = '0;
    endfunction

    function bit [15:0] header();
      return {2'b00, write, node, address};
    endfunction

    function string describe();
      return $sformatf("%s 0x%02h data 0x%04h (request %0d)", write ? "write" : "read", address, data, number);
    endfunction
  endclass

  // What the ring master put on ring_in in one ring cycle
  typedef enum int {
    SLOT_IDLE,
    SLOT_PASS,
    SLOT_HEADER,
    SLOT_DATA,
    SLOT_LOST
  } slot_kind_t;

  class ring_slot;
    bit          valid;
    bit          first;
    bit [15:0]   data;
    slot_kind_t  kind;
    ring_request request;
    bit          header_refused;

    function new(bit valid, bit first, bit [15:0] data, slot_kind_t kind, ring_request request);
      this.valid = valid;
      this.first = first;
      this.data = data;
      this.kind = kind;
      this.request = request;
      header_refused = 1'b0;
    endfunction
  endclass

  class frame_candidate;
    int        code;
    int        origin_x;
    int        origin_y;
    out_beat_t beats [$];
  endclass

  // A frame seen by the framer, with the cycles of its beats and its expected output
  class frame_record;
    fcp_frame       frame;
    longint         start_cycle;
    longint         end_cycle;
    longint         cycles [$];
    bit             ended;
    bit             prefix_ok;
    bit             expected_ready;
    bit             decided;
    bit             cancelled;
    longint         floors [$];
    frame_candidate candidates [$];

    function new(fcp_frame frame, longint start_cycle);
      this.frame = frame;
      this.start_cycle = start_cycle;
      ended = 1'b0;
      prefix_ok = 1'b0;
      expected_ready = 1'b0;
      decided = 1'b0;
      cancelled = 1'b0;
    endfunction
  endclass

  typedef struct {
    bit [63:0] data;
    bit [12:0] user;
    bit        last;
    longint    cycle;
  } seen_beat_t;

  // Bench state, model feed, scoreboard and ring master, driven by the testbench at every clock edge
  class fcp_bench;

    int    reach = 6;
    bit    verbose = 1'b0;

    // Coverage of the arithmetic cases
    int    cases_seen [CASE_COUNT];
    int    values_seen [int];

    // Map load in progress
    map_t  loader_rows;
    int    loader_select = 0;
    int    loader_row = SIDE;

    // Words sent right after a reset release
    bit       release_probe = 1'b0;
    in_word_t release_words [$];

    // Reporting
    int    error_count = 0;
    string error_messages [$];
    bit    finish_requested = 1'b0;

    // Cycle counters, the time of the edge that began the current cycle, and reset views
    longint      cycle = 0;
    longint      ring_cycle = 0;
    realtime     clk_time = 0;
    realtime     ring_time = 0;
    int          compute_high = 0;
    int          compute_low = 0;
    int          ring_high = 0;
    reset_span_t compute_resets [$];
    longint      ring_release_edge = -1;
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
    longint       ended_beat = -1000000;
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
    flag_event    seen_sets [$];
    flag_event    seen_clears [$];
    longint       center_y_shadow [$];
    longint       frames_high_shadow [$];
    ring_request  deferred_reads [$];

    // Output figures
    longint       pipeline_latency = -1;
    longint       longest_latency = 0;
    longint       output_starts [int];
    int           frames_matched = 0;
    int           beats_matched = 0;

    // Input stream
    in_word_t stream_queue [$];

    // Output monitor
    seen_beat_t seen_queue [$];
    bit [63:0]  previous_data = '0;
    bit [12:0]  previous_user = '0;
    bit         previous_last = 1'b0;

    // Scoreboard
    int  match_position = 0;
    bit  match_started = 1'b0;
    bit  candidate_alive [];
    bit  resynchronizing = 1'b0;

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

    // Ring edges from a request's header at ring_in to its response header at ring_out
    longint      response_earliest = 0;
    longint      response_fastest = NEVER;
    longint      response_slowest = 0;

    // Outstanding counts of the last few ring cycles, since the node decides two cycles before the master sees it
    int outstanding_recent [8];

    function new();
      foreach (cases_seen[i]) begin
        cases_seen[i] = 0;
      end
      foreach (outstanding_recent[i]) begin
        outstanding_recent[i] = 0;
      end
      clear_shadows();
      center_y_shadow.push_back(0);
      frames_high_shadow.push_back(0);
    endfunction

    function void fail(string message);
      error_count++;
      $display("[%0t] ERROR %s", $realtime, message);
      if (error_messages.size() < 50) begin
        error_messages.push_back(message);
      end
    endfunction

    // drained can rise no earlier than the last output beat of the last frame
    function longint drain_start(longint first);
      longint earliest;
      earliest = last_frame_end + (pipeline_latency > 0 ? pipeline_latency : 1);
      return first > earliest ? first : earliest;
    endfunction

    function bit compute_reset_overlaps(longint first, longint last);
      foreach (compute_resets[i]) begin
        if (compute_resets[i].assert_clk <= last && compute_resets[i].release_clk + 2 >= first) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit near_compute_reset(longint at, longint lead, longint after);
      foreach (compute_resets[i]) begin
        if (at >= compute_resets[i].assert_clk - lead && at <= compute_resets[i].release_clk + after) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Settings writes still open
    function bit setting_open(bit [7:0] address, longint horizon);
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

    function bit settings_open(longint horizon);
      return setting_open(CTRL, horizon) || setting_open(CROP, horizon) || setting_open(ORIGIN, horizon)
        || setting_open(FLOOR_LO, horizon);
    endfunction

    function bit enable_at(longint at);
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

    function void feed_framer(longint at, bit valid, bit user, bit last, bit [127:0] data);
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
        drained_history.set(drain_start(drain_from), at + DRAIN_CYCLES, 1);
        drain_waiting = 1'b0;
      end
    endfunction

    function void end_record(frame_record record, longint at);
      record.ended = 1'b1;
      record.end_cycle = record.cycles.size() > 0 ? record.cycles[$] : at;
      last_frame_end = at;
      ended_beat = record.end_cycle;
      record.frame.condition(maps, reach);
      foreach (record.frame.cases[i]) begin
        cases_seen[i] += record.frame.cases[i];
      end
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
    function void compute_reset_seen();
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
        // A decision not yet judged may have come before the reset
        if (record.ended && record.frame.complete && !record.frame.dropped && !record.decided && !record.cancelled
            && record.end_cycle + 1 < at) begin
          longint last;
          last = record.end_cycle + DECISION_CYCLES < at - 1 ? record.end_cycle + DECISION_CYCLES : at - 1;
          seen_set(record.end_cycle + 1, last, 1'b0);
        end
        if (!record.decided) begin
          record.cancelled = 1'b1;
        end
      end
      seen_clear(at, at + COPY_CYCLES, 1'b1, 1'b0);
      maps.reset_tables();
      reset_shadows(at);
      deferred_reads.push_back(null);
      drain_waiting = 1'b0;
    endfunction

    function void reset_shadows(longint at);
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

    function void clear_shadows();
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
    function void resolve_frames();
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
          if (cycle <= record.end_cycle + DECISION_CYCLES + 2
              || settings_open(record.end_cycle + DECISION_CYCLES + 1)) begin
            break;
          end
          decide_record(record);
        end
        void'(ended_queue.pop_front());
      end
    endfunction

    function void build_expected(frame_record record);
      longint first;
      longint last;
      longint controls [$];
      longint codes [$];
      longint manual [$];
      longint tracked [$];
      longint applied [$];

      first = record.start_cycle;
      last = first + COPY_CYCLES;
      ctrl_history.possible(first, last, controls);
      crop_history.possible(first, last, codes);
      floor_history.possible(first, last, record.floors);
      origin_history.possible(first, last, manual);
      tracked_history.possible(first, last, tracked);

      foreach (controls[t]) begin
        foreach (codes[c]) begin
          foreach (manual[m]) begin
            foreach (tracked[k]) begin
              bit [15:0]      origin;
              bit             known;
              frame_candidate candidate;
              origin = frame_origin(controls[t][1], manual[m], tracked[k], int'(codes[c]));
              known = 1'b0;
              foreach (record.candidates[i]) begin
                if (record.candidates[i].code == codes[c] && record.candidates[i].origin_x == origin[7:0]
                    && record.candidates[i].origin_y == origin[15:8]) begin
                  known = 1'b1;
                end
              end
              if (known) begin
                continue;
              end
              candidate = new();
              candidate.code = int'(codes[c]);
              candidate.origin_x = int'(origin[7:0]);
              candidate.origin_y = int'(origin[15:8]);
              record.frame.output_beats(candidate.code, candidate.origin_x, candidate.origin_y, candidate.beats);
              record.candidates.push_back(candidate);
              value_history::add_unique(applied, origin);
            end
          end
        end
      end
      // A start of frame with tlast high aborts on its first beat and copies no settings
      if (!record.frame.dropped && !record.cancelled && record.frame.beats > 0) begin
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

    function void decide_record(frame_record record);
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
        foreach (codes[c]) begin
          foreach (previous_tracked[t]) begin
            foreach (previous_center[k]) begin
              foreach (previous_count[n]) begin
                track_state_t state;
                state.tracked = previous_tracked[t];
                state.center = previous_center[k];
                state.under = 1'b0;
                state.frames = previous_count[n];
                state = end_frame(state, record.frame, record.floors[f], int'(codes[c]));
                value_history::add_unique(tracked, state.tracked);
                value_history::add_unique(centers, state.center);
                value_history::add_unique(unders, state.under);
                value_history::add_unique(counts, state.frames);
              end
            end
          end
        end
      end
      tracked_history.set_any(first, last, tracked);
      center_history.set_any(first, last, centers);
      under_history.set_any(first, last, unders);
      foreach (unders[i]) begin
        if (unders[i] == 1) begin
          seen_set(first, last, unders.size() == 1);
        end
      end
      frames_history.set_any(first, last, counts);
      record.decided = 1'b1;
    endfunction

    function bit [127:0] beat_data(const ref counts_t counts, input int position);
      bit [127:0] data;
      for (int lane = 0; lane < 8; lane++) begin
        data[16 * lane +: 16] = counts[8 * position + lane];
      end
      return data;
    endfunction

    function void push_beat(bit valid, bit user, bit last, bit [127:0] data);
      in_word_t word;
      word.valid = valid;
      word.user = user;
      word.last = last;
      word.data = data;
      stream_queue.push_back(word);
    endfunction

    // Map loads, fed to the ring master a few rows at a time
    function void start_map_load(int select, map_t rows);
      loader_rows = rows;
      loader_select = select;
      loader_row = 0;
      feed_loader();
    endfunction

    function void feed_loader();
      while (loader_row < SIDE && active_requests.size() < 40) begin
        ring_request request;
        int          order [16];
        for (int i = 0; i < 16; i++) begin
          order[i] = i;
        end
        order.shuffle();
        request = ring_issue(1'b1, MAP_SELECT, 16'(loader_select));
        request = ring_issue(1'b1, MAP_ROW, 16'(loader_row));
        foreach (order[i]) begin
          request = ring_issue(1'b1, MAP_DATA + 8'(order[i]), loader_rows[loader_row][16 * order[i] +: 16]);
        end
        request = ring_issue(1'b1, MAP_CMD, 16'd1);
        request.barrier = 1'b1;
        request.expect_error = 0;
        loader_row++;
      end
    endfunction

    function void issue_tables(bit [11:0] factors [4][16]);
      ring_request request;
      for (int tile = 0; tile < 4; tile++) begin
        for (int entry = 0; entry < 16; entry++) begin
          request = ring_issue(1'b1, GAIN + 8'(16 * tile + entry), 16'(factors[tile][entry]));
        end
      end
    endfunction

    function void issue_uniform_tables(bit [11:0] tile_factor [4]);
      bit [11:0] factors [4][16];
      for (int tile = 0; tile < 4; tile++) begin
        for (int entry = 0; entry < 16; entry++) begin
          factors[tile][entry] = tile_factor[tile];
        end
      end
      issue_tables(factors);
    endfunction

    // Words driven from the cycle of the next compute reset release, E0
    function void release_beat(bit valid, bit user, bit last, bit [127:0] data);
      in_word_t word;
      word.valid = valid;
      word.user = user;
      word.last = last;
      word.data = data;
      release_words.push_back(word);
    endfunction

    function void push_idle(int cycles);
      repeat (cycles) begin
        push_beat(1'b0, 1'($urandom), 1'($urandom), {$urandom, $urandom, $urandom, $urandom});
      end
    endfunction

    // Beats 0 to beats-1 of a well-formed frame
    function void push_frame(counts_t counts, int beats = FRAME_BEATS);
      for (int position = 0; position < beats; position++) begin
        push_beat(1'b1, position == 0, position % ROW_BEATS == ROW_BEATS - 1, beat_data(counts, position));
      end
    endfunction

    function string beat_text(bit [63:0] data, bit [12:0] user, bit last);
      return $sformatf("data %04h %04h %04h %04h user %04h last %0d", data[15:0], data[31:16], data[47:32],
                       data[63:48], user, last);
    endfunction

    function void match_output();
      forever begin
        seen_beat_t  beat;
        frame_record record;
        bit          any_alive;
        bit          any_match;

        if (expected_queue.size() > 0 && !match_started) begin
          record = expected_queue[0];
          candidate_alive = new[record.candidates.size()];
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
              fail($sformatf("frame %0d output beat (row %0d, beat %0d) left %0d cycles after its last beat, not %0d",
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
        for (int q = 0; q < 4; q++) begin
          bit [15:0] value;
          value = beat.data[16 * q +: 16];
          if (value == 16'd39 || value == 16'd51 || value == 16'h8000) begin
            values_seen[value] = 1;
          end
        end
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

    function void report_mismatch(frame_record record, seen_beat_t beat);
      frame_candidate candidate;
      candidate = record.candidates[0];
      if (match_position < candidate.beats.size()) begin
        out_beat_t expected;
        expected = candidate.beats[match_position];
        // The message is built in two parts, since a concatenated format is read as a number by Verilator.
        fail({$sformatf("frame %0d (W %0d at %0d,%0d) output beat %0d (row %0d, beat %0d) in cycle %0d: ",
                        record.frame.number, crop_width(candidate.code), candidate.origin_x, candidate.origin_y,
                        match_position, expected.binned_row, expected.index, beat.cycle),
              $sformatf("expected %s, got %s", beat_text(expected.data, expected.user, expected.last),
                        beat_text(beat.data, beat.user, beat.last))});
      end else begin
        fail($sformatf("frame %0d: extra output beat %0d in cycle %0d: %s", record.frame.number, match_position,
                       beat.cycle, beat_text(beat.data, beat.user, beat.last)));
      end
      if (record.candidates.size() > 1) begin
        $display("  %0d candidate windows were possible for this frame", record.candidates.size());
      end
    endfunction

    // History settled up to this cycle
    function longint settled_until();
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

    function void check_deferred_reads();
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

    function void check_history(value_history history, ring_request request, longint value);
      if (!history.allows(request.window_clk, request.response_clk, value)) begin
        fail($sformatf("%s read 0x%0h, expected one of%s (cycles %0d to %0d)", history.name, value,
                       history.describe(request.window_clk, request.response_clk), request.window_clk,
                       request.response_clk));
      end
    endfunction

    // Sets and clears of STATUS.under_floor_seen
    function void seen_set(longint first, longint last, bit certain);
      flag_event event_entry;
      event_entry = new(first, last, certain, 1'b0);
      seen_sets.push_back(event_entry);
    endfunction

    function void seen_clear(longint first, longint last, bit certain, bit ordered);
      flag_event event_entry;
      event_entry = new(first, last, certain, ordered);
      seen_clears.push_back(event_entry);
    endfunction

    // STATUS.under_floor_seen as read in decode cycle d, somewhere in [a, b]. It is 1 exactly when a set came
    // before d and no earlier than the last clear, since a set wins at the clear's own edge. The clears that
    // surely came before d are the reads checked so far and the compute resets before a.
    function void check_seen(ring_request request, bit value);
      longint a;
      longint b;
      longint boundary;
      bit     may_be_set;
      bit     must_be_set;
      a = request.window_clk;
      b = request.response_clk;
      boundary = -NEVER;
      foreach (seen_clears[i]) begin
        if (seen_clears[i].certain && (seen_clears[i].ordered || seen_clears[i].first < a)
            && seen_clears[i].first > boundary) begin
          boundary = seen_clears[i].first;
        end
      end
      may_be_set = 1'b0;
      must_be_set = 1'b0;
      foreach (seen_sets[i]) begin
        flag_event set;
        bit        kept;
        set = seen_sets[i];
        if (set.last < boundary || set.first >= b) begin
          continue;
        end
        may_be_set = 1'b1;
        if (!set.certain || set.last >= a) begin
          continue;
        end
        kept = 1'b1;
        foreach (seen_clears[k]) begin
          if (seen_clears[k].last > set.first && seen_clears[k].first < b) begin
            kept = 1'b0;
          end
        end
        must_be_set |= kept;
      end
      if (must_be_set && !value) begin
        fail($sformatf("STATUS.under_floor_seen read 0 after a frame under the floor (cycles %0d to %0d)", a, b));
      end
      if (!may_be_set && value) begin
        fail($sformatf("STATUS.under_floor_seen read 1 after no frame under the floor (cycles %0d to %0d)", a, b));
      end
      seen_clear(a, b, 1'b1, 1'b1);
    endfunction

    function void check_status_read(ring_request request);
      longint    first;
      longint    last;
      bit [15:0] value;
      first = request.window_clk;
      last = request.response_clk;
      value = request.value;
      case (request.address)
        STATUS: begin
          if (value[15:4] != 0) begin
            fail($sformatf("STATUS read 0x%04h has bits set above bit 3", value));
          end
          check_history(drained_history, request, value[0]);
          check_history(in_frame_history, request, value[1]);
          check_history(under_history, request, value[2]);
          check_seen(request, value[3]);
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

    function ring_request ring_issue(bit write, bit [7:0] address, bit [15:0] data);
      ring_request request;
      request = new(write, address, data);
      request.number = request_sequence++;
      request.pending = 1'b1;
      active_requests.push_back(request);
      return request;
    endfunction

    // Drop requests not yet sent
    function void cancel_pending();
      foreach (active_requests[i]) begin
        if (active_requests[i].pending) begin
          active_requests[i].pending = 1'b0;
          active_requests[i].refused = 1'b1;
          active_requests[i].done = 1'b1;
        end
      end
    endfunction

    function int open_requests();
      int count;
      count = outstanding.size();
      foreach (active_requests[i]) begin
        if (active_requests[i].in_flight) begin
          count++;
        end
      end
      return count;
    endfunction

    // A barrier request waits for every earlier response, and later requests wait until it is accepted.
    function ring_request pick_request();
      bit earlier_open;
      earlier_open = 1'b0;
      foreach (active_requests[i]) begin
        ring_request request;
        request = active_requests[i];
        if (request.done) begin
          continue;
        end
        if (!request.pending) begin
          if (request.barrier && !request.accepted) begin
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

    function ring_slot ring_drive(bit reset_pin);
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
          slot.request.header_ring = ring_cycle + 1;
          slot.request.in_flight = 1'b1;
          slot.request.pending = 1'b0;
          slot.request.attempts++;
        end
      end else if (reset_pin && ring_high >= 2 && open_requests() < master_limit
                   && ($urandom_range(99) >= ring_gap_percent)) begin
        ring_request request;
        request = pick_request();
        if (request != null) begin
          slot = new(1'b1, 1'b1, request.header(), SLOT_HEADER, request);
          request.pending = 1'b0;
          request.in_flight = 1'b1;
          request.send_clk = cycle;
          request.send_time = $realtime;
          request.header_ring = ring_cycle + 1;
          request.attempts++;
          data_owed = request;
        end
      end
      if (slot == null) begin
        slot = new(1'b0, 1'b0, 16'h0000, SLOT_IDLE, null);
      end
      if ((!reset_pin || ring_high < 2) && slot.valid) begin
        if (slot.request != null && slot.kind == SLOT_HEADER) begin
          request_lost(slot.request);
        end
        slot.kind = SLOT_LOST;
      end
      sent[ring_cycle] = slot;
      return slot;
    endfunction

    function void request_lost(ring_request request);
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

    function int recent_most();
      int most;
      most = outstanding.size();
      foreach (outstanding_recent[i]) begin
        if (outstanding_recent[i] > most) begin
          most = outstanding_recent[i];
        end
      end
      return most;
    endfunction

    function int recent_least();
      int least;
      least = outstanding.size();
      foreach (outstanding_recent[i]) begin
        if (outstanding_recent[i] < least) begin
          least = outstanding_recent[i];
        end
      end
      return least;
    endfunction

    function bit link_settling();
      return near_compute_reset(cycle, 40, 100) || ring_high < 12;
    endfunction

    function void request_refused(ring_request request);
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

    function void request_accepted(ring_request request);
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

    function bit response_header(bit valid, bit first, bit [15:0] data);
      return valid && first && data[14] && data[12:8] == NODE_ID;
    endfunction

    function void ring_observe(bit out_valid, bit out_first, bit [15:0] out_data);
      longint   at;
      ring_slot slot;
      bit       free;
      bit       same;

      at = ring_cycle;
      if (at >= ring_suppress_from && at <= ring_suppress_to) begin
        if (at >= ring_suppress_from + 4 && out_valid) begin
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
      same = out_valid == slot.valid && out_first == slot.first && out_data == slot.data;
      free = 1'b1;

      case (slot.kind)
        SLOT_PASS: begin
          free = 1'b0;
          if (!same) begin
            fail($sformatf("ring word %0d/%0d/%04h sent in ring cycle %0d was not passed unchanged (got %0d/%0d/%04h)",
                           slot.valid, slot.first, slot.data, at - PASS_DELAY, out_valid, out_first,
                           out_data));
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
        if (!out_valid || out_first) begin
          fail($sformatf("response header in ring cycle %0d not followed by its data word", at - 1));
          return;
        end
        response_data_seen(out_data);
      end else if (out_valid) begin
        if (response_header(out_valid, out_first, out_data)) begin
          response_header_seen(out_data);
        end else begin
          fail($sformatf("unexpected ring word %0d/%04h in ring cycle %0d", out_first, out_data, at));
        end
      end else if (out_first || out_data != 0) begin
        fail($sformatf("idle ring word in ring cycle %0d carries first %0d data %04h", at, out_first, out_data));
      end
    endfunction

    function void response_header_seen(bit [15:0] header);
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
      request.response_ring = ring_cycle;
      if (header[13] != request.write || header[7:0] != request.address) begin
        fail($sformatf("response %04h does not match the oldest outstanding %s", header, request.describe()));
      end
      response_request = request;
      response_error = header[15];
      response_open = 1'b1;
    endfunction

    function void response_data_seen(bit [15:0] data);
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
    function void ring_reset_asserted();
      ring_suppress_from = ring_cycle;
      ring_suppress_to = NEVER;
      foreach (active_requests[i]) begin
        if (!active_requests[i].done && (active_requests[i].in_flight || active_requests[i].accepted)) begin
          if (status_read(active_requests[i])) begin
            seen_clear(active_requests[i].send_clk, cycle + 40, 1'b0, 1'b0);
          end
          request_lost(active_requests[i]);
        end
      end
      outstanding.delete();
      data_owed = null;
      response_open = 1'b0;
      response_request = null;
    endfunction

    function bit status_read(ring_request request);
      return !request.write && request.node == NODE_ID && request.address == STATUS;
    endfunction

    function void compute_reset_asserted();
      reset_span_t span;
      span.assert_clk = cycle;
      span.release_clk = NEVER;
      compute_resets.push_back(span);
    endfunction

    // Expected error bit: 0, 1 or -1 when either is allowed
    function int expected_error(ring_request request);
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

    function void complete_request(ring_request request);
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
      if (!affected) begin
        response_span(request);
      end
      if (!request.error && request.write && request.value != request.data) begin
        fail($sformatf("response to %s carries %04h, not the written data", request.describe(), request.value));
      end
      if (affected) begin
        if (request.address == CENTER_X || request.address == FRAMES_LO) begin
          deferred_reads.push_back(null);
        end
        if (status_read(request)) begin
          seen_clear(request.window_clk, request.response_clk, 1'b0, 1'b0);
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

    // No response passes through the register file faster than the interface allows
    function void response_span(ring_request request);
      longint span;
      span = request.response_ring - request.header_ring;
      if (span < response_earliest) begin
        fail($sformatf("response to %s left %0d ring_clk edges after its header, earliest %0d", request.describe(),
                       span, response_earliest));
      end
      if (span < response_fastest) begin
        response_fastest = span;
      end
      if (span > response_slowest) begin
        response_slowest = span;
      end
    endfunction

    function void apply_write(ring_request request);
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
              drained_history.set(drain_start(first), settled, 1);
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

    function void check_read(ring_request request);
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

    // A read checked against the shadows when it completes
    function void ring_check(bit [7:0] address);
      ring_request request;
      request = ring_issue(1'b0, address, 16'h0000);
      request.expect_error = 0;
    endfunction

    function bit ring_open();
      foreach (active_requests[i]) begin
        if (!active_requests[i].done) begin
          return 1'b1;
        end
      end
      return raw_queue.size() > 0 || data_owed != null || loader_row < SIDE;
    endfunction

    // Raw words, queued as given
    function void raw_word(bit valid, bit first, bit [15:0] data, slot_kind_t kind = SLOT_PASS,
                                     ring_request request = null);
      ring_slot slot;
      slot = new(valid, first, data, kind, request);
      raw_queue.push_back(slot);
    endfunction

    function void raw_packet(bit [15:0] header, bit [15:0] data);
      raw_word(1'b1, 1'b1, header);
      raw_word(1'b1, 1'b0, data);
    endfunction

    // A request for this node sent once, exactly where the raw queue puts it
    function ring_request raw_request(bit write, bit [7:0] address, bit [15:0] data);
      ring_request request;
      request = new(write, address, data);
      request.number = request_sequence++;
      request.retry = 1'b0;
      active_requests.push_back(request);
      raw_word(1'b1, 1'b1, request.header(), SLOT_HEADER, request);
      raw_word(1'b1, 1'b0, data, SLOT_DATA, request);
      return request;
    endfunction

    // With the pipeline empty, a frame that may end early or produce nothing is done
    function void flush_expected();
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

    // Frame contents
    function counts_t blank_frame();
      counts_t counts;
      counts = new[PIXELS];
      foreach (counts[i]) begin
        counts[i] = '0;
      end
      return counts;
    endfunction

    function counts_t random_frame(int maximum);
      counts_t counts;
      counts = new[PIXELS];
      foreach (counts[i]) begin
        counts[i] = 16'($urandom_range(maximum));
      end
      return counts;
    endfunction

    // A beam spot on a noisy background
    function counts_t spot_frame(int spot_x, int spot_y, int peak, int radius, int background, int noise);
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

    // Lit pixels of one count on a dark frame. No masked pixel lies within the reach of one, so none
    // is interpolated from it and the frame sums hold the lit pixels alone.
    function counts_t lit_frame(int pixels, int value);
      counts_t counts;
      int      placed;
      counts = blank_frame();
      placed = 0;
      while (placed < pixels) begin
        int row;
        int column;
        bit clear;
        row = $urandom_range(SIDE - 1);
        column = $urandom_range(SIDE - 1);
        clear = counts[SIDE * row + column] == 0;
        for (int x = column - reach; x <= column + reach; x++) begin
          if (x >= 0 && x < SIDE && maps.masked(row, x)) begin
            clear = 1'b0;
          end
        end
        if (clear) begin
          counts[SIDE * row + column] = 16'(value);
          placed++;
        end
      end
      return counts;
    endfunction

    // Model results of a complete frame before it is sent
    function fcp_frame model_frame(counts_t counts);
      fcp_frame frame;
      frame = new(-1);
      for (int position = 0; position < FRAME_BEATS; position++) begin
        frame.add_beat(beat_data(counts, position));
      end
      frame.condition(maps, reach);
      return frame;
    endfunction

    function int frame_center(fcp_frame frame, bit vertical);
      decision_t decision;
      decision = decide(frame.total, frame.total_x, frame.total_y, 0);
      return vertical ? decision.center_y : decision.center_x;
    endfunction

    // Maps
    function void gap_mask(ref map_t mask, input int dead_per_thousand);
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

    function void random_codes(ref map_t codes);
      for (int row = 0; row < SIDE; row++) begin
        for (int i = 0; i < 8; i++) begin
          codes[row][32 * i +: 32] = $urandom;
        end
      end
    endfunction

    function void read_status_registers();
      ring_check(STATUS);
      ring_check(TRACKED);
      ring_check(APPLIED);
      ring_check(CENTER_X);
      ring_check(CENTER_Y);
      ring_check(FRAMES_LO);
      ring_check(FRAMES_HI);
      ring_check(FRAME_ERRORS);
      ring_check(STRAY_BEATS);
    endfunction

    // Pin cycle in which a word pushed now will be driven
    function longint stream_cycle_after(int words);
      return cycle + stream_queue.size() + words;
    endfunction

    function bit [15:0] register_default(bit [7:0] address);
      case (address)
        STATUS: return 16'h0001;
        CROP: return 16'h000F;
        INFO: return {7'd0, NODE_ID, 4'(reach)};
        default: return address >= GAIN ? 16'h0800 : 16'h0000;
      endcase
    endfunction

    // Gain rounding and saturation, interpolation edge cases, square-root extremes
    function void edge_mask(ref map_t mask);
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

    // Rising clk edge: reset view and model feed
    function void compute_edge(bit reset_pin, bit valid, bit user, bit last, bit [127:0] data);
      longint pin_cycle;
      pin_cycle = cycle;
      cycle = cycle + 1;
      clk_time = $realtime;
      if (!reset_pin) begin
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
          if (compute_resets.size() > 0) begin
            compute_resets[$].release_clk = cycle;
          end
          while (release_words.size() > 0) begin
            stream_queue.push_front(release_words.pop_back());
          end
        end
        if (compute_high >= 3) begin
          feed_framer(pin_cycle, valid, user, last, data);
          if (compute_high == 3) begin
            output_checks = 1'b1;
          end
        end
      end
    endfunction

    // Rising ring_clk edge: reset view, and the words of a release probe
    function void ring_edge(bit reset_pin);
      ring_cycle = ring_cycle + 1;
      ring_time = $realtime;
      if (!reset_pin) begin
        ring_high = 0;
      end else begin
        if (ring_high < 1000) begin
          ring_high++;
        end
        if (ring_high == 1) begin
          ring_release_edge = ring_cycle;
          ring_suppress_to = ring_cycle + PASS_DELAY;
          if (release_probe) begin
            ring_request request;
            release_probe = 1'b0;
            raw_word(1'b1, 1'b1, {3'b001, 5'd6, 8'h11}, SLOT_LOST);
            raw_word(1'b1, 1'b0, 16'h7117);
            raw_packet({3'b000, 5'd7, 8'h22}, 16'h2772);
            request = raw_request(1'b0, CROP, 16'h0000);
            raw_packet({3'b000, 5'd8, 8'h33}, 16'h3883);
          end
        end
      end
    endfunction

    // Falling clk edge: next input word
    function in_word_t next_word();
      in_word_t word;
      if (stream_queue.size() > 0) begin
        return stream_queue.pop_front();
      end
      word.valid = 1'b0;
      word.user = 1'($urandom);
      word.last = 1'($urandom);
      word.data = {$urandom, $urandom, $urandom, $urandom};
      return word;
    endfunction

    // Falling clk edge: output monitor and scoreboard
    function void output_edge(bit valid, bit [63:0] data, bit [12:0] user, bit last);
      if (output_checks) begin
        bit quiet;
        quiet = near_compute_reset(cycle, 0, 6);
        if (valid) begin
          seen_beat_t beat;
          beat.data = data;
          beat.user = user;
          beat.last = last;
          beat.cycle = cycle;
          if (compute_low > 3) begin
            fail($sformatf("m_axis_tvalid high in cycle %0d while the compute domain is in reset", cycle));
          end
          seen_queue.push_back(beat);
        end else if (!quiet && (data != previous_data || user != previous_user || last != previous_last)) begin
          fail($sformatf("m_axis outputs changed in cycle %0d while m_axis_tvalid was low", cycle));
        end
      end
      previous_data = data;
      previous_user = user;
      previous_last = last;
      resolve_frames();
      match_output();
      check_deferred_reads();
    endfunction

    // Falling ring_clk edge: check ring_out, then choose the next ring_in word
    function ring_slot ring_negedge(bit out_valid, bit out_first, bit [15:0] out_data, bit reset_pin);
      ring_slot slot;
      ring_observe(out_valid, out_first, out_data);
      for (int i = 7; i > 0; i--) begin
        outstanding_recent[i] = outstanding_recent[i - 1];
      end
      outstanding_recent[0] = outstanding.size();
      feed_loader();
      slot = ring_drive(reset_pin);
      while (active_requests.size() > 0 && active_requests[0].done) begin
        void'(active_requests.pop_front());
      end
      if (outstanding.size() > 0 && outstanding[0].send_clk < cycle - 200000 && !finish_requested) begin
        fail($sformatf("%s never answered", outstanding[0].describe()));
        finish_requested = 1'b1;
      end
      return slot;
    endfunction

  endclass

endpackage
