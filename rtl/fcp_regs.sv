// Register file of the compute domain. Requests are taken one at a time from the request FIFO and decoded in
// the next cycle, which judges the error rules, samples the read value and the shadows and registers the write
// strobes. The writes land one cycle later. The gain table answers from beside the table one cycle after that,
// so the answer is formed two cycles after decode and pushed to the response FIFO in the cycle after that,
// unless a map read command waits for its row. Settings, the staging row and the counters sit behind separate
// clock gates.

module fcp_regs #(
  parameter int         REACH   = 6,
  parameter logic [4:0] NODE_ID = 5'd1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         link_rst,
  input  logic         scan_en,
  input  logic         request_valid,
  input  logic [24:0]  request_word,
  output logic         request_pop,
  input  logic         response_full,
  output logic         response_push,
  output logic [16:0]  response_word,
  output logic         cfg_enable,
  output logic         cfg_track,
  output logic [3:0]   cfg_crop,
  output logic [7:0]   cfg_origin_x,
  output logic [7:0]   cfg_origin_y,
  output logic [31:0]  cfg_floor,
  input  logic         st_drained,
  input  logic         st_in_frame,
  input  logic         st_under_floor,
  input  logic [7:0]   st_tracked_x,
  input  logic [7:0]   st_tracked_y,
  input  logic [7:0]   st_applied_x,
  input  logic [7:0]   st_applied_y,
  input  logic [11:0]  st_center_x,
  input  logic [11:0]  st_center_y,
  input  logic         ev_frame_done,
  input  logic         ev_under_floor,
  input  logic         ev_frame_abort,
  input  logic         ev_stray_beat,
  output logic         gain_we,
  output logic [5:0]   gain_addr,
  output logic [11:0]  gain_wdata,
  input  logic [11:0]  gain_rdata,
  output logic [2:0]   map_select,
  output logic [7:0]   map_row,
  output logic [255:0] map_wdata,
  output logic         map_write,
  output logic         map_read,
  input  logic [255:0] map_rdata,
  input  logic         map_rdata_valid
);

  // Command
  logic        busy;
  logic        command_valid;
  logic        command_write;
  logic [7:0]  command_address;
  logic [15:0] command_data;
  logic        waiting_map;
  logic        read_valid;
  logic        answer_valid;
  logic        answer_gain;
  logic [15:0] read_local;
  logic        response_error;
  logic [15:0] response_data;

  // Registers
  logic         enable;
  logic         track;
  logic [3:0]   crop;
  logic [7:0]   origin_x;
  logic [7:0]   origin_y;
  logic [15:0]  floor_high_held;
  logic         floor_high_written;
  logic [31:0]  floor;
  logic [2:0]   select;
  logic [7:0]   row;
  logic         select_written;
  logic         row_written;
  logic [15:0]  data_written;
  logic [11:0]  center_y_shadow;
  logic [15:0]  frames_high_shadow;
  logic [255:0] staging;
  logic [31:0]  frames;
  logic [15:0]  frame_errors;
  logic [15:0]  stray_beats;
  logic         under_floor_seen;

  // Decode
  logic        is_ctrl;
  logic        is_crop;
  logic        is_origin;
  logic        is_floor_high;
  logic        is_floor_low;
  logic        is_read_only;
  logic        is_center_x;
  logic        is_frames_low;
  logic        is_map_data;
  logic        is_map_select;
  logic        is_map_row;
  logic        is_map_command;
  logic        is_gain;
  logic        listed;
  logic        drained;
  logic        write_command_ready;
  logic        read_command_ready;
  logic        error;
  logic        write_ok;
  logic        map_read_start;
  logic [15:0] local_value;

  // Write strobes, one cycle after decode
  logic        execute_valid;
  logic        store_ctrl;
  logic        store_crop;
  logic        store_origin;
  logic        store_floor_high;
  logic        store_floor_low;
  logic        store_select;
  logic        store_row;
  logic        store_map_data;
  logic        store_map_command;

  logic        register_clk;
  logic        staging_clk;
  logic        counter_clk;
  logic        register_enable;
  logic        staging_enable;
  logic        counter_enable;

  // Request intake
  assign request_pop = request_valid && !busy && !response_full && !rst && !link_rst;

  always_ff @(posedge clk) begin
    if (request_pop) begin
      command_write <= request_word[24];
      command_address <= request_word[23:16];
      command_data <= request_word[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || link_rst) begin
      busy <= 1'b0;
      command_valid <= 1'b0;
      read_valid <= 1'b0;
      answer_valid <= 1'b0;
      waiting_map <= 1'b0;
      response_push <= 1'b0;
    end else begin
      command_valid <= request_pop;
      read_valid <= command_valid;
      answer_valid <= read_valid;
      waiting_map <= (waiting_map && !map_rdata_valid) || map_read_start;
      response_push <= (answer_valid && !waiting_map) || (waiting_map && map_rdata_valid);
      if (request_pop) begin
        busy <= 1'b1;
      end else if (response_push) begin
        busy <= 1'b0;
      end
    end
  end

  // Address decode
  assign is_ctrl = command_address == 8'h00;
  assign is_crop = command_address == 8'h02;
  assign is_origin = command_address == 8'h03;
  assign is_floor_high = command_address == 8'h04;
  assign is_floor_low = command_address == 8'h05;
  assign is_read_only = command_address == 8'h01 || (command_address >= 8'h06 && command_address <= 8'h0E);
  assign is_center_x = command_address == 8'h08;
  assign is_frames_low = command_address == 8'h0A;
  assign is_map_data = command_address[7:4] == 4'h1;
  assign is_map_select = command_address == 8'h20;
  assign is_map_row = command_address == 8'h21;
  assign is_map_command = command_address == 8'h22;
  assign is_gain = command_address[7:6] == 2'b01;
  assign listed = command_address <= 8'h0E || is_map_data || is_map_select || is_map_row || is_map_command || is_gain;

  // The enable bit is checked as well, so a map access can never overlap the first frame after an enable.
  assign drained = st_drained && !enable;

  assign write_command_ready = select_written && row_written && &data_written;
  assign read_command_ready = select_written && row_written;

  // Error rules
  always_comb begin
    error = 1'b0;
    if (!listed) begin
      error = 1'b1;
    end else if (command_write && is_read_only) begin
      error = 1'b1;
    end else if (!command_write && is_map_command) begin
      error = 1'b1;
    end else if ((is_map_data || is_map_select || is_map_row || is_map_command) && !drained) begin
      error = 1'b1;
    end else if (command_write && is_gain && !drained) begin
      error = 1'b1;
    end else if (command_write && is_map_select && command_data[2:0] > 3'd4) begin
      error = 1'b1;
    end else if (command_write && is_map_command && command_data == 16'd1 && !write_command_ready) begin
      error = 1'b1;
    end else if (command_write && is_map_command && command_data == 16'd2 && !read_command_ready) begin
      error = 1'b1;
    end else if (command_write && is_map_command && command_data != 16'd1 && command_data != 16'd2) begin
      error = 1'b1;
    end else if (command_write && is_floor_low && !floor_high_written) begin
      error = 1'b1;
    end
  end

  assign write_ok = command_valid && command_write && !error;
  assign map_read_start = write_ok && is_map_command && command_data == 16'd2;

  // Read value
  // Every value is sampled at the decode edge. The gain table lies across the logic band from here,
  // so fcp_gain registers the address beside the table at the decode edge and the table's word one
  // cycle later, and the answer is formed from the registered words one cycle after that.
  always_comb begin
    local_value = 16'd0;
    if (is_map_data) begin
      local_value = staging[16*command_address[3:0] +: 16];
    end else begin
      case (command_address)
        8'h00: local_value = {14'd0, track, enable};
        8'h01: local_value = {12'd0, under_floor_seen, st_under_floor, st_in_frame, st_drained};
        8'h02: local_value = {12'd0, crop};
        8'h03: local_value = {origin_y, origin_x};
        8'h04: local_value = floor[31:16];
        8'h05: local_value = floor[15:0];
        8'h06: local_value = {st_tracked_y, st_tracked_x};
        8'h07: local_value = {st_applied_y, st_applied_x};
        8'h08: local_value = {4'd0, st_center_x};
        8'h09: local_value = {4'd0, center_y_shadow};
        8'h0A: local_value = frames[15:0];
        8'h0B: local_value = frames_high_shadow;
        8'h0C: local_value = frame_errors;
        8'h0D: local_value = stray_beats;
        8'h0E: local_value = {7'd0, NODE_ID, 4'(REACH)};
        8'h20: local_value = {13'd0, select};
        8'h21: local_value = {8'd0, row};
        default: local_value = 16'd0;
      endcase
    end
  end

  // Response
  always_ff @(posedge clk) begin
    if (command_valid) begin
      response_error <= error;
      answer_gain <= is_gain;
      read_local <= local_value;
    end
    if (answer_valid) begin
      response_data <= response_error ? 16'd0 : command_write ? command_data : answer_gain ? {4'd0, gain_rdata} : read_local;
    end
  end

  assign response_word = {response_error, response_data};

  // Under-floor flag
  // STATUS.under_floor_seen is set by every frame-end decision that keeps the origin and cleared by a STATUS
  // read, which samples it at the same decode edge and so returns the value before the clear. A decision in
  // the same cycle wins, so no under-floor frame is lost. A compute reset clears it; a ring reset does not.
  logic status_read;
  assign status_read = command_valid && !command_write && command_address == 8'h01;

  always_ff @(posedge clk) begin
    if (rst) begin
      under_floor_seen <= 1'b0;
    end else if (ev_under_floor) begin
      under_floor_seen <= 1'b1;
    end else if (status_read) begin
      under_floor_seen <= 1'b0;
    end
  end

  // Strobes
  always_ff @(posedge clk) begin
    if (rst) begin
      execute_valid <= 1'b0;
      store_ctrl <= 1'b0;
      store_crop <= 1'b0;
      store_origin <= 1'b0;
      store_floor_high <= 1'b0;
      store_floor_low <= 1'b0;
      store_select <= 1'b0;
      store_row <= 1'b0;
      store_map_data <= 1'b0;
      store_map_command <= 1'b0;
      gain_we <= 1'b0;
      map_write <= 1'b0;
      map_read <= 1'b0;
    end else begin
      execute_valid <= write_ok;
      store_ctrl <= write_ok && is_ctrl;
      store_crop <= write_ok && is_crop;
      store_origin <= write_ok && is_origin;
      store_floor_high <= write_ok && is_floor_high;
      store_floor_low <= write_ok && is_floor_low;
      store_select <= write_ok && is_map_select;
      store_row <= write_ok && is_map_row;
      store_map_data <= write_ok && is_map_data;
      store_map_command <= write_ok && is_map_command;
      gain_we <= write_ok && is_gain;
      map_write <= write_ok && is_map_command && command_data == 16'd1;
      map_read <= map_read_start;
    end
  end

  assign cfg_enable = enable;
  assign cfg_track = track;
  assign cfg_crop = crop;
  assign cfg_origin_x = origin_x;
  assign cfg_origin_y = origin_y;
  assign cfg_floor = floor;
  assign gain_addr = command_address[5:0];
  assign gain_wdata = command_data[11:0];
  assign map_select = select;
  assign map_row = row;
  assign map_wdata = staging;

  // Settings, shadows and write flags
  assign register_enable = command_valid || execute_valid || rst;

  fcp_clock_gate u_register_gate (
    .clk        (clk),
    .enable     (register_enable),
    .test_enable(scan_en),
    .gated_clk  (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (rst) begin
      enable <= 1'b0;
      track <= 1'b0;
      crop <= 4'hF;
      origin_x <= 8'd0;
      origin_y <= 8'd0;
      floor_high_held <= 16'd0;
      floor_high_written <= 1'b0;
      floor <= 32'd0;
      select <= 3'd0;
      row <= 8'd0;
      select_written <= 1'b0;
      row_written <= 1'b0;
      data_written <= 16'd0;
      center_y_shadow <= 12'd0;
      frames_high_shadow <= 16'd0;
    end else begin
      if (store_ctrl) begin
        enable <= command_data[0];
        track <= command_data[1];
      end
      if (store_crop) begin
        crop <= command_data[3:0];
      end
      if (store_origin) begin
        origin_x <= command_data[7:0];
        origin_y <= command_data[15:8];
      end
      if (store_floor_high) begin
        floor_high_held <= command_data;
        floor_high_written <= 1'b1;
      end
      if (store_floor_low) begin
        floor <= {floor_high_held, command_data};
        floor_high_written <= 1'b0;
      end
      if (store_select) begin
        select <= command_data[2:0];
        select_written <= 1'b1;
      end
      if (store_row) begin
        row <= command_data[7:0];
        row_written <= 1'b1;
      end
      if (store_map_data) begin
        data_written[command_address[3:0]] <= 1'b1;
      end
      if (store_map_command) begin
        select_written <= 1'b0;
        row_written <= 1'b0;
        data_written <= 16'd0;
      end

      // Shadow copies are taken at the decode edge, together with the half that is read.
      if (command_valid && !command_write && is_center_x) begin
        center_y_shadow <= st_center_y;
      end
      if (command_valid && !command_write && is_frames_low) begin
        frames_high_shadow <= frames[31:16];
      end
    end
  end

  // Map staging row
  assign staging_enable = store_map_data || map_rdata_valid || rst;

  fcp_clock_gate u_staging_gate (
    .clk        (clk),
    .enable     (staging_enable),
    .test_enable(scan_en),
    .gated_clk  (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (rst) begin
      staging <= 256'd0;
    end else if (map_rdata_valid) begin
      staging <= map_rdata;
    end else if (store_map_data) begin
      // One constant slice per word. A variable slice on the left became a shift by a negative
      // amount in the synthesis reading, which Verilator then simulates as zero.
      for (int word = 0; word < 16; word++) begin
        if (command_address[3:0] == 4'(word)) begin
          staging[16*word +: 16] <= command_data;
        end
      end
    end
  end

  // Event counters
  assign counter_enable = ev_frame_done || ev_frame_abort || ev_stray_beat || rst;

  fcp_clock_gate u_counter_gate (
    .clk        (clk),
    .enable     (counter_enable),
    .test_enable(scan_en),
    .gated_clk  (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (rst) begin
      frames <= 32'd0;
      frame_errors <= 16'd0;
      stray_beats <= 16'd0;
    end else begin
      if (ev_frame_done) begin
        frames <= frames + 32'd1;
      end
      if (ev_frame_abort && frame_errors != 16'hFFFF) begin
        frame_errors <= frame_errors + 16'd1;
      end
      if (ev_stray_beat && stray_beats != 16'hFFFF) begin
        stray_beats <= stray_beats + 16'd1;
      end
    end
  end

endmodule
