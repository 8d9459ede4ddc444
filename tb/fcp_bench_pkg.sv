// Bookkeeping classes of the fcp testbench

package fcp_bench_pkg;

  import fcp_model_pkg::*;

  localparam longint UNKNOWN = -1;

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
          break;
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

    // Forget entries that were overwritten before the cycle given
    function void prune(longint horizon);
      int settled;
      settled = 0;
      for (int i = 0; i < entries.size(); i++) begin
        if (entries[i].to <= horizon) begin
          settled = i;
        end
      end
      repeat (settled) begin
        void'(entries.pop_front());
      end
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

endpackage
