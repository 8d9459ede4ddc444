// Input register, framing checks and frame settings copy (stage S0)
//
// The beat at the pins is registered, then checked in the next cycle against the expected position
// (row and beat counters) of the frame in progress. An accepted beat leaves with its tag, which also
// addresses the map reads, and a start of frame copies the crop code, floor and clamped origin that
// the rest of the pipeline uses for that frame. Malformed frames are cut at the first broken rule.

module fcp_frame (
  input  logic         clk,
  input  logic         stage_clk,
  input  logic         stage_enable,
  input  logic         rst,

  input  logic         s_axis_tvalid,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,

  input  logic         cfg_enable,
  input  logic         cfg_track,
  input  logic [3:0]   cfg_crop,
  input  logic [7:0]   cfg_origin_x,
  input  logic [7:0]   cfg_origin_y,
  input  logic [31:0]  cfg_floor,
  input  logic [7:0]   tracked_x,
  input  logic [7:0]   tracked_y,

  output logic [15:0]  out_tag,
  output logic [127:0] out_data,

  output logic [3:0]   frame_crop,
  output logic [7:0]   frame_origin_x,
  output logic [7:0]   frame_origin_y,
  output logic [31:0]  frame_floor,

  output logic         st_in_frame,
  output logic         ev_frame_abort,
  output logic         ev_stray_beat
);

  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_user;
  logic         beat_last;

  logic         in_frame;
  logic [7:0]   row;
  logic [4:0]   index;
  logic         abort_owed;

  logic         row_end;
  logic         frame_end;
  logic         last_wrong;
  logic         start_ok;
  logic         start_bad;
  logic         continue_ok;
  logic         continue_bad;
  logic         accept;
  logic [1:0]   aborts;

  logic [7:0]   origin_x;
  logic [7:0]   origin_y;
  logic [7:0]   origin_limit;
  logic [7:0]   clamped_x;
  logic [7:0]   clamped_y;

  // Input register
  // The valid bit runs on the free clock and records whether the gated data flops took this beat,
  // so a beat left in them when the pipeline gate closed is never checked after it reopens.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= s_axis_tvalid & stage_enable;
    end
  end

  always_ff @(posedge stage_clk) begin
    beat_data <= s_axis_tdata;
    beat_user <= s_axis_tuser;
    beat_last <= s_axis_tlast;
  end

  // Framing checks
  assign row_end = (index == 5'd31);
  assign frame_end = row_end & (row == 8'd255);
  assign last_wrong = (beat_last != row_end);

  assign start_ok = beat_valid & beat_user & cfg_enable & !beat_last;
  assign start_bad = beat_valid & beat_user & cfg_enable & beat_last;
  assign continue_ok = in_frame & beat_valid & !beat_user & !last_wrong;
  assign continue_bad = in_frame & !continue_ok;
  assign accept = start_ok | continue_ok;

  // Two aborts can fall in one cycle (a start of frame with tlast high cuts the frame in progress
  // and is itself a frame cut at position 0), so the second pulse is owed for the next cycle.
  assign aborts = 2'(continue_bad) + 2'(start_bad);
  assign ev_frame_abort = abort_owed | (aborts != 2'd0);
  assign ev_stray_beat = !in_frame & beat_valid & !beat_user & cfg_enable;
  assign st_in_frame = in_frame;

  // Position counters
  always_ff @(posedge stage_clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      row <= 8'd0;
      index <= 5'd0;
      abort_owed <= 1'b0;
    end else begin
      abort_owed <= (aborts == 2'd2) | (abort_owed & (aborts == 2'd1));
      if (start_ok) begin
        in_frame <= 1'b1;
        row <= 8'd0;
        index <= 5'd1;
      end else if (continue_ok & !frame_end) begin
        index <= index + 5'd1;
        row <= row + 8'(row_end);
      end else begin
        in_frame <= 1'b0;
        row <= 8'd0;
        index <= 5'd0;
      end
    end
  end

  // Beat tag
  // A start of frame always takes position 0, even when it cuts a frame in progress.
  assign out_tag[15] = accept;
  assign out_tag[14] = start_ok;
  assign out_tag[13] = continue_ok & frame_end;
  assign out_tag[12:5] = row & {8{!beat_user}};
  assign out_tag[4:0] = index & {5{!beat_user}};
  assign out_data = beat_data;

  // Origin clamp
  // 256 - W is 16 * (15 - k), and 15 - k is the complement of the 4-bit crop code.
  assign origin_x = cfg_track ? tracked_x : cfg_origin_x;
  assign origin_y = cfg_track ? tracked_y : cfg_origin_y;
  assign origin_limit = {~cfg_crop, 4'd0};
  assign clamped_x = (origin_x > origin_limit) ? origin_limit : origin_x;
  assign clamped_y = (origin_y > origin_limit) ? origin_limit : origin_y;

  // Frame settings copy
  always_ff @(posedge stage_clk) begin
    if (rst) begin
      frame_crop <= 4'd15;
      frame_origin_x <= 8'd0;
      frame_origin_y <= 8'd0;
      frame_floor <= 32'd0;
    end else if (start_ok) begin
      frame_crop <= cfg_crop;
      frame_origin_x <= clamped_x;
      frame_origin_y <= clamped_y;
      frame_floor <= cfg_floor;
    end
  end

endmodule
