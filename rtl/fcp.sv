// Frame conditioning pipeline
//
// Beats run west to east through framing, map reads, gain correction, interpolation, crop, binning,
// square root and the output register, one stage a cycle without stalls. The centroid taps the
// conditioned pixels and sets the next frame's crop origin, and the register ring reaches the
// settings, gain tables and maps through fcp_control. The front of the pipeline sits behind one
// clock gate that closes once the block is disabled and drained, the bin, square-root and output
// stages behind a second one that follows their valid bits.

module fcp #(
  parameter int         REACH = 4,
  parameter logic [4:0] NODE_ID = 5'd1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         s_axis_tvalid,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,

  output logic         m_axis_tvalid,
  output logic [63:0]  m_axis_tdata,
  output logic [12:0]  m_axis_tuser,
  output logic         m_axis_tlast,

  input  logic         ring_in_valid,
  input  logic         ring_in_first,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_first,
  output logic [15:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Drain timers must outlast the longest run of stages without a visible valid bit (inside
  // fcp_interp and fcp_sqrt), so they are set well above those units' latencies.
  localparam logic [3:0] QUIET_CYCLES = 4'd15;

  logic rst;
  logic ring_rst;

  // Register file
  logic         cfg_enable;
  logic         cfg_track;
  logic [3:0]   cfg_crop;
  logic [7:0]   cfg_origin_x;
  logic [7:0]   cfg_origin_y;
  logic [31:0]  cfg_floor;
  logic         st_drained;
  logic         st_in_frame;
  logic         ev_frame_abort;
  logic         ev_stray_beat;
  logic         gain_we;
  logic [5:0]   gain_addr;
  logic [11:0]  gain_wdata;
  logic [11:0]  gain_rdata;
  logic [2:0]   map_select;
  logic [7:0]   map_row;
  logic [255:0] map_wdata;
  logic         map_write;
  logic         map_read;
  logic [255:0] map_rdata;
  logic         map_rdata_valid;

  // Pipeline
  logic         pipeline_enable;
  logic         pipeline_clk;
  logic         back_enable;
  logic         back_clk;

  logic [15:0]  frame_tag;
  logic [127:0] frame_data;
  logic [3:0]   frame_crop;
  logic [7:0]   frame_origin_x;
  logic [7:0]   frame_origin_y;
  logic [31:0]  frame_floor;

  logic [15:0]  map_tag;
  logic [127:0] map_data;
  logic [7:0]   map_mask;
  logic [31:0]  map_codes;

  logic [15:0]  gain_tag;
  logic [143:0] gain_pixels;
  logic [7:0]   gain_mask;

  logic [15:0]  interp_tag;
  logic [143:0] interp_pixels;
  logic [7:0]   interp_mask;

  logic [11:0]  center_x;
  logic [11:0]  center_y;
  logic [7:0]   tracked_x;
  logic [7:0]   tracked_y;
  logic         under_floor;
  logic         under_decided;
  logic         frame_done;

  logic         crop_valid;
  logic         crop_odd;
  logic [4:0]   crop_beat;
  logic         crop_first;
  logic         crop_last;
  logic [75:0]  crop_sums;
  logic [7:0]   crop_counts;

  logic         bin_s14_valid;
  logic         bin_valid;
  logic [1:0]   bin_side;
  logic [79:0]  bin_sums;
  logic [11:0]  bin_counts;

  logic         sqrt_valid;
  logic [1:0]   sqrt_side;
  logic [63:0]  sqrt_roots;
  logic [11:0]  sqrt_counts;

  // Drain and decision tracking
  logic         front_activity;
  logic [3:0]   front_quiet;
  logic         back_activity;
  logic [3:0]   back_quiet;
  logic         decision_pending;
  logic [5:0]   decision_age;

  // Resets
  fcp_reset_sync u_rst_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .rst  (rst)
  );

  fcp_reset_sync u_ring_rst_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .rst  (ring_rst)
  );

  // Scan is stitched by the flow
  assign scan_out = '0;

  // Pipeline clock gates
  fcp_clock_gate u_pipeline_gate (
    .clk        (clk),
    .enable     (pipeline_enable),
    .test_enable(scan_en),
    .gated_clk  (pipeline_clk)
  );

  fcp_clock_gate u_back_gate (
    .clk        (clk),
    .enable     (back_enable),
    .test_enable(scan_en),
    .gated_clk  (back_clk)
  );

  // Front activity
  // The timer restarts on every valid beat seen at S0, S5 and S11, so the front stages stay clocked
  // until the last beat has passed through fcp_interp and fcp_crop.
  assign front_activity = frame_tag[15] | gain_tag[15] | interp_tag[15];

  always_ff @(posedge clk) begin
    if (rst) begin
      front_quiet <= 4'd0;
    end else if (front_activity) begin
      front_quiet <= QUIET_CYCLES;
    end else if (front_quiet != 4'd0) begin
      front_quiet <= front_quiet - 4'd1;
    end
  end

  assign pipeline_enable = rst | cfg_enable | st_in_frame | (front_quiet != 4'd0) | decision_pending;

  // Back activity
  assign back_activity = crop_valid | bin_s14_valid | bin_valid | sqrt_valid | m_axis_tvalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      back_quiet <= 4'd0;
    end else if (bin_valid) begin
      back_quiet <= QUIET_CYCLES;
    end else if (back_quiet != 4'd0) begin
      back_quiet <= back_quiet - 4'd1;
    end
  end

  assign back_enable = rst | back_activity | (back_quiet != 4'd0);

  assign st_drained = !cfg_enable & !st_in_frame & (front_quiet == 4'd0) & !decision_pending & !back_activity & (back_quiet == 4'd0);

  // Frame-end decision
  // The age counts cycles since the frame's last beat was at the pins, starting at 2 in the cycle
  // after that beat leaves S0.
  always_ff @(posedge clk) begin
    if (rst) begin
      decision_pending <= 1'b0;
      decision_age <= 6'd0;
    end else if (frame_tag[15] & frame_tag[13]) begin
      decision_pending <= 1'b1;
      decision_age <= 6'd2;
    end else if (frame_done) begin
      decision_pending <= 1'b0;
    end else if (decision_pending) begin
      decision_age <= decision_age + 6'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      assert (!decision_pending || frame_done || (decision_age < 6'd30))
        else $error("tracked origin not decided within 30 cycles of the frame's last beat");
      assert (!frame_done || (decision_pending && (decision_age == 6'd23)))
        else $error("frame-end decision without a complete frame, or not 23 cycles after its last beat");
    end
  end

  // Units
  fcp_frame u_frame (
    .clk           (clk),
    .stage_clk     (pipeline_clk),
    .stage_enable  (pipeline_enable),
    .rst           (rst),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .cfg_enable    (cfg_enable),
    .cfg_track     (cfg_track),
    .cfg_crop      (cfg_crop),
    .cfg_origin_x  (cfg_origin_x),
    .cfg_origin_y  (cfg_origin_y),
    .cfg_floor     (cfg_floor),
    .tracked_x     (tracked_x),
    .tracked_y     (tracked_y),
    .out_tag       (frame_tag),
    .out_data      (frame_data),
    .frame_crop    (frame_crop),
    .frame_origin_x(frame_origin_x),
    .frame_origin_y(frame_origin_y),
    .frame_floor   (frame_floor),
    .st_in_frame   (st_in_frame),
    .ev_frame_abort(ev_frame_abort),
    .ev_stray_beat (ev_stray_beat)
  );

  fcp_map u_map (
    .clk            (clk),
    .stage_clk      (pipeline_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_tag         (frame_tag),
    .in_data        (frame_data),
    .out_tag        (map_tag),
    .out_data       (map_data),
    .out_mask       (map_mask),
    .out_codes      (map_codes),
    .map_select     (map_select),
    .map_row        (map_row),
    .map_wdata      (map_wdata),
    .map_write      (map_write),
    .map_read       (map_read),
    .map_rdata      (map_rdata),
    .map_rdata_valid(map_rdata_valid)
  );

  fcp_gain u_gain (
    .clk       (clk),
    .stage_clk (pipeline_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_tag    (map_tag),
    .in_data   (map_data),
    .in_mask   (map_mask),
    .in_codes  (map_codes),
    .out_tag   (gain_tag),
    .out_pixels(gain_pixels),
    .out_mask  (gain_mask),
    .gain_we   (gain_we),
    .gain_addr (gain_addr),
    .gain_wdata(gain_wdata),
    .gain_rdata(gain_rdata)
  );

  fcp_interp #(
    .REACH(REACH)
  ) u_interp (
    .clk       (pipeline_clk),
    .rst       (rst),
    .in_tag    (gain_tag),
    .in_pixels (gain_pixels),
    .in_mask   (gain_mask),
    .out_tag   (interp_tag),
    .out_pixels(interp_pixels),
    .out_mask  (interp_mask)
  );

  fcp_centroid u_centroid (
    .clk        (pipeline_clk),
    .rst        (rst),
    .in_tag     (interp_tag),
    .in_pixels  (interp_pixels),
    .frame_floor(frame_floor),
    .cfg_crop   (cfg_crop),
    .center_x   (center_x),
    .center_y   (center_y),
    .tracked_x  (tracked_x),
    .tracked_y  (tracked_y),
    .under_floor(under_floor),
    .under_decided(under_decided),
    .frame_done (frame_done)
  );

  fcp_crop u_crop (
    .clk           (pipeline_clk),
    .rst           (rst),
    .in_tag        (interp_tag),
    .in_pixels     (interp_pixels),
    .in_mask       (interp_mask),
    .frame_crop    (frame_crop),
    .frame_origin_x(frame_origin_x),
    .frame_origin_y(frame_origin_y),
    .out_valid     (crop_valid),
    .out_odd       (crop_odd),
    .out_beat      (crop_beat),
    .out_first     (crop_first),
    .out_last      (crop_last),
    .out_sums      (crop_sums),
    .out_counts    (crop_counts)
  );

  fcp_bin u_bin (
    .clk       (clk),
    .stage_clk (back_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (crop_valid),
    .in_odd    (crop_odd),
    .in_beat   (crop_beat),
    .in_first  (crop_first),
    .in_last   (crop_last),
    .in_sums   (crop_sums),
    .in_counts (crop_counts),
    .s14_valid (bin_s14_valid),
    .out_valid (bin_valid),
    .out_side  (bin_side),
    .out_sums  (bin_sums),
    .out_counts(bin_counts)
  );

  fcp_sqrt u_sqrt (
    .clk       (back_clk),
    .rst       (rst),
    .in_valid  (bin_valid),
    .in_side   (bin_side),
    .in_sums   (bin_sums),
    .in_counts (bin_counts),
    .out_valid (sqrt_valid),
    .out_side  (sqrt_side),
    .out_roots (sqrt_roots),
    .out_counts(sqrt_counts)
  );

  fcp_out u_out (
    .clk          (back_clk),
    .rst          (rst),
    .in_valid     (sqrt_valid),
    .in_side      (sqrt_side),
    .in_roots     (sqrt_roots),
    .in_counts    (sqrt_counts),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast)
  );

  fcp_control #(
    .REACH  (REACH),
    .NODE_ID(NODE_ID)
  ) u_control (
    .clk            (clk),
    .rst            (rst),
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .cfg_enable     (cfg_enable),
    .cfg_track      (cfg_track),
    .cfg_crop       (cfg_crop),
    .cfg_origin_x   (cfg_origin_x),
    .cfg_origin_y   (cfg_origin_y),
    .cfg_floor      (cfg_floor),
    .st_drained     (st_drained),
    .st_in_frame    (st_in_frame),
    .st_under_floor (under_floor),
    .st_tracked_x   (tracked_x),
    .st_tracked_y   (tracked_y),
    .st_applied_x   (frame_origin_x),
    .st_applied_y   (frame_origin_y),
    .st_center_x    (center_x),
    .st_center_y    (center_y),
    .ev_frame_done  (frame_done),
    .ev_under_floor (under_decided),
    .ev_frame_abort (ev_frame_abort),
    .ev_stray_beat  (ev_stray_beat),
    .gain_we        (gain_we),
    .gain_addr      (gain_addr),
    .gain_wdata     (gain_wdata),
    .gain_rdata     (gain_rdata),
    .map_select     (map_select),
    .map_row        (map_row),
    .map_wdata      (map_wdata),
    .map_write      (map_write),
    .map_read       (map_read),
    .map_rdata      (map_rdata),
    .map_rdata_valid(map_rdata_valid)
  );

endmodule
