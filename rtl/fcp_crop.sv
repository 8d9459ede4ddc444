// Crop window, alignment and horizontal pair sums (stages S12 and S13)
//
// A frame's window (rows oy..oy+W-1, columns ox..ox+W-1) is latched when its first beat arrives here.
// Each output beat holds eight window columns starting at ox+8j. When ox is not a multiple of 8 it
// takes the upper lanes of the previous beat and the lower lanes of the current one, so it leaves
// with the beat that holds its last column (S12). Neighbouring columns are then summed in pairs with
// their count of measured pixels (S13), ready for the vertical half of the 2 x 2 bin.

module fcp_crop (
  input  logic         clk,
  input  logic         rst,

  input  logic [15:0]  in_tag,
  input  logic [143:0] in_pixels,
  input  logic [7:0]   in_mask,

  input  logic [3:0]   frame_crop,
  input  logic [7:0]   frame_origin_x,
  input  logic [7:0]   frame_origin_y,

  output logic         out_valid,
  output logic         out_odd,
  output logic [4:0]   out_beat,
  output logic         out_first,
  output logic         out_last,
  output logic [75:0]  out_sums,
  output logic [7:0]   out_counts
);

  // Window of the frame at the input
  logic [4:0]  next_first_beat;
  logic [4:0]  next_last_beat;
  logic [7:0]  next_last_row;

  logic [4:0]  first_beat_q;
  logic [4:0]  last_beat_q;
  logic [7:0]  first_row_q;
  logic [7:0]  second_row_q;
  logic [7:0]  last_row_q;
  logic [2:0]  shift_q;

  logic [4:0]  first_beat;
  logic [4:0]  last_beat;
  logic [7:0]  first_row;
  logic [7:0]  second_row;
  logic [7:0]  last_row;
  logic [2:0]  shift;

  logic        sof;
  logic [7:0]  row;
  logic [4:0]  index;
  logic        row_inside;
  logic        beat_inside;

  logic [143:0] previous_pixels;
  logic [7:0]   previous_mask;
  logic [17:0]  window_pixels [16];
  logic         window_mask [16];

  logic         valid_s12;
  logic         odd_s12;
  logic [4:0]   beat_s12;
  logic         first_s12;
  logic         last_s12;
  logic [17:0]  pixels_s12 [8];
  logic [7:0]   mask_s12;

  // Window limits
  // The first output beat leaves with input beat ceil(ox/8), and a row has W/8 = 2(k+1) of them.
  assign next_first_beat = 5'((9'(frame_origin_x) + 9'd7) >> 3);
  assign next_last_beat = next_first_beat + {frame_crop, 1'b1};
  assign next_last_row = frame_origin_y + {frame_crop, 4'hf};

  assign sof = in_tag[15] & in_tag[14];
  assign row = in_tag[12:5];
  assign index = in_tag[4:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      first_beat_q <= 5'd0;
      last_beat_q <= 5'd31;
      first_row_q <= 8'd0;
      second_row_q <= 8'd1;
      last_row_q <= 8'd255;
      shift_q <= 3'd0;
    end else if (sof) begin
      first_beat_q <= next_first_beat;
      last_beat_q <= next_last_beat;
      first_row_q <= frame_origin_y;
      second_row_q <= frame_origin_y + 8'd1;
      last_row_q <= next_last_row;
      shift_q <= frame_origin_x[2:0];
    end
  end

  // The first beat of a frame is cropped with the settings it is latching.
  assign first_beat = sof ? next_first_beat : first_beat_q;
  assign last_beat = sof ? next_last_beat : last_beat_q;
  assign first_row = sof ? frame_origin_y : first_row_q;
  assign second_row = sof ? (frame_origin_y + 8'd1) : second_row_q;
  assign last_row = sof ? next_last_row : last_row_q;
  assign shift = sof ? frame_origin_x[2:0] : shift_q;

  assign row_inside = (row >= first_row) & (row <= last_row);
  assign beat_inside = (index >= first_beat) & (index <= last_beat);

  // Alignment
  // Beats of a frame arrive on consecutive cycles, so the previous cycle's beat is always the left
  // neighbour whenever an output beat needs one.
  always_ff @(posedge clk) begin
    previous_pixels <= in_pixels;
    previous_mask <= in_mask;
  end

  for (genvar l = 0; l < 8; l++) begin : g_window
    assign window_pixels[l] = previous_pixels[18*l +: 18];
    assign window_pixels[l+8] = in_pixels[18*l +: 18];
    assign window_mask[l] = previous_mask[l];
    assign window_mask[l+8] = in_mask[l];
  end

  // S12 aligned beat
  // A shift of 0 takes the current beat alone, any other shift s takes lanes s..7 of the previous
  // beat followed by lanes 0..s-1 of the current one.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s12 <= 1'b0;
    end else begin
      valid_s12 <= in_tag[15] & row_inside & beat_inside;
    end
  end

  always_ff @(posedge clk) begin
    odd_s12 <= row[0] ^ first_row[0];
    beat_s12 <= index - first_beat;
    first_s12 <= (row == second_row) & (index == first_beat);
    last_s12 <= (index == last_beat);
    for (int l = 0; l < 8; l++) begin
      if (shift == 3'd0) begin
        pixels_s12[l] <= window_pixels[l+8];
        mask_s12[l] <= window_mask[l+8];
      end else begin
        pixels_s12[l] <= window_pixels[4'(l) + 4'(shift)];
        mask_s12[l] <= window_mask[4'(l) + 4'(shift)];
      end
    end
  end

  // S13 pair sums
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_s12;
    end
  end

  always_ff @(posedge clk) begin
    out_odd <= odd_s12;
    out_beat <= beat_s12;
    out_first <= first_s12;
    out_last <= last_s12;
    for (int q = 0; q < 4; q++) begin
      out_sums[19*q +: 19] <= 19'(pixels_s12[2*q]) + 19'(pixels_s12[2*q+1]);
      out_counts[2*q +: 2] <= 2'(!mask_s12[2*q]) + 2'(!mask_s12[2*q+1]);
    end
  end

endmodule
