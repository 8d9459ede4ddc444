// Control side of fcp: the ring node on ring_clk, the register file on clk, and two asynchronous FIFOs
// between them (requests to the register file, responses back). The ring side holds its FIFO ends in reset
// while the ring domain or the synchronized compute reset is active. The compute side holds its ends in reset
// while its own reset is active or while it still sees the ring side in reset, so it leaves last.

module fcp_control #(
  parameter int         REACH   = 6,
  parameter logic [4:0] NODE_ID = 5'd1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         scan_en,
  input  logic         ring_in_valid,
  input  logic         ring_in_first,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_first,
  output logic [15:0]  ring_out_data,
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

  logic        compute_rst_seen;
  logic        ring_fifo_rst;
  logic        ring_fifo_rst_seen;
  logic        compute_fifo_rst;

  logic        request_push;
  logic [24:0] request_push_word;
  logic        request_full;
  logic        request_valid;
  logic [24:0] request_word;
  logic        request_pop;

  logic        response_push;
  logic [16:0] response_push_word;
  logic        response_full;
  logic        response_valid;
  logic [16:0] response_word;
  logic        response_pop;

  // Reset handshake
  fcp_sync u_compute_reset_sync (
    .clk(ring_clk),
    .d  (rst),
    .q  (compute_rst_seen)
  );

  // Registered, so the reset status leaves the ring side one ring_clk period ahead of the pointer clear.
  always_ff @(posedge ring_clk) begin
    ring_fifo_rst <= ring_rst || compute_rst_seen;
  end

  fcp_sync u_ring_reset_sync (
    .clk(clk),
    .d  (ring_fifo_rst),
    .q  (ring_fifo_rst_seen)
  );

  // Registered, so the compute pointers clear two clk edges after rst and never reach the ring side
  // ahead of the synchronized rst that stops it reading.
  always_ff @(posedge clk) begin
    compute_fifo_rst <= rst || ring_fifo_rst_seen;
  end

  // Ring node
  fcp_ring #(
    .NODE_ID(NODE_ID)
  ) u_ring (
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .compute_rst   (compute_rst_seen),
    .fifo_rst      (ring_fifo_rst),
    .ring_in_valid (ring_in_valid),
    .ring_in_first (ring_in_first),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data (ring_out_data),
    .request_push  (request_push),
    .request_word  (request_push_word),
    .request_full  (request_full),
    .response_valid(response_valid),
    .response_word (response_word),
    .response_pop  (response_pop)
  );

  // Crossings
  fcp_cdc_fifo #(
    .WIDTH(25)
  ) u_request_fifo (
    .write_clk (ring_clk),
    .write_rst (ring_fifo_rst),
    .write_push(request_push),
    .write_data(request_push_word),
    .write_full(request_full),
    .read_clk  (clk),
    .read_rst  (compute_fifo_rst),
    .read_pop  (request_pop),
    .read_valid(request_valid),
    .read_data (request_word)
  );

  fcp_cdc_fifo #(
    .WIDTH(17)
  ) u_response_fifo (
    .write_clk (clk),
    .write_rst (compute_fifo_rst),
    .write_push(response_push),
    .write_data(response_push_word),
    .write_full(response_full),
    .read_clk  (ring_clk),
    .read_rst  (ring_fifo_rst),
    .read_pop  (response_pop),
    .read_valid(response_valid),
    .read_data (response_word)
  );

  // Register file
  fcp_regs #(
    .REACH  (REACH),
    .NODE_ID(NODE_ID)
  ) u_regs (
    .clk            (clk),
    .rst            (rst),
    .link_rst       (compute_fifo_rst),
    .scan_en        (scan_en),
    .request_valid  (request_valid),
    .request_word   (request_word),
    .request_pop    (request_pop),
    .response_full  (response_full),
    .response_push  (response_push),
    .response_word  (response_push_word),
    .cfg_enable     (cfg_enable),
    .cfg_track      (cfg_track),
    .cfg_crop       (cfg_crop),
    .cfg_origin_x   (cfg_origin_x),
    .cfg_origin_y   (cfg_origin_y),
    .cfg_floor      (cfg_floor),
    .st_drained     (st_drained),
    .st_in_frame    (st_in_frame),
    .st_under_floor (st_under_floor),
    .st_tracked_x   (st_tracked_x),
    .st_tracked_y   (st_tracked_y),
    .st_applied_x   (st_applied_x),
    .st_applied_y   (st_applied_y),
    .st_center_x    (st_center_x),
    .st_center_y    (st_center_y),
    .ev_frame_done  (ev_frame_done),
    .ev_under_floor (ev_under_floor),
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
