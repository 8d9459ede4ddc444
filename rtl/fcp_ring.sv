// Register ring node. Every word passes through stage1, stage2 and the output register, so a word sampled at
// edge k leaves after edge k+2. A request for this node is taken off as two idle words when its header sits in
// stage1 with its data word at the input, and a queue of outstanding headers pairs each answer from the compute
// side with its request. Answers leave in acceptance order in the first two consecutive free slots, as errors
// for everything queued once the compute reset has been seen.

module fcp_ring #(
  parameter logic [4:0] NODE_ID = 5'd1
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        compute_rst,
  input  logic        fifo_rst,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [15:0] ring_out_data,
  output logic        request_push,
  output logic [24:0] request_word,
  input  logic        request_full,
  input  logic        response_valid,
  input  logic [16:0] response_word,
  output logic        response_pop
);

  logic        stage1_valid;
  logic        stage1_first;
  logic        stage1_taken;
  logic [15:0] stage1_data;
  logic        stage2_valid;
  logic        stage2_first;
  logic        stage2_taken;
  logic [15:0] stage2_data;

  logic       queue_write [4];
  logic [7:0] queue_address [4];
  logic       queue_error [4];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] outstanding;

  logic        link_ready;
  logic        for_this_node;
  logic        data_follows;
  logic        accept;
  logic        slot_free;
  logic        next_slot_free;
  logic        head_error;
  logic        head_ready;
  logic        response_start;
  logic        response_error;
  logic        sending_data;
  logic [15:0] response_data;

  // Acceptance
  assign link_ready = !fifo_rst && !compute_rst;
  assign for_this_node = stage1_valid && stage1_first && !stage1_data[15] && !stage1_data[14] && stage1_data[12:8] == NODE_ID;
  assign data_follows = ring_in_valid && !ring_in_first;
  assign accept = for_this_node && data_follows && link_ready && outstanding != 3'd4 && !request_full;

  // Pass pipeline
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      stage1_valid <= 1'b0;
      stage1_taken <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_taken <= 1'b0;
    end else begin
      stage1_valid <= ring_in_valid;
      stage1_taken <= accept;
      stage2_valid <= stage1_valid;
      stage2_taken <= stage1_taken || accept;
    end
  end

  always_ff @(posedge ring_clk) begin
    stage1_first <= ring_in_first;
    stage1_data <= ring_in_data;
    stage2_first <= stage1_first;
    stage2_data <= stage1_data;
  end

  // Request FIFO push, header in stage2 and data word in stage1
  assign request_push = stage2_valid && stage2_first && stage2_taken;
  assign request_word = {stage2_data[13], stage2_data[7:0], stage1_data};

  // Outstanding queue
  assign queue_tail = queue_head + outstanding[1:0];

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      queue_head <= 2'd0;
      outstanding <= 3'd0;
    end else begin
      if (response_start) begin
        queue_head <= queue_head + 2'd1;
      end
      outstanding <= outstanding + {2'd0, accept} - {2'd0, response_start};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      queue_write[queue_tail] <= stage1_data[13];
      queue_address[queue_tail] <= stage1_data[7:0];
    end
  end

  // Everything queued when the compute reset is seen gets an error response, whatever the FIFO holds.
  always_ff @(posedge ring_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (ring_rst) begin
        queue_error[i] <= 1'b0;
      end else if (compute_rst) begin
        queue_error[i] <= 1'b1;
      end else if (accept && queue_tail == 2'(i)) begin
        queue_error[i] <= 1'b0;
      end
    end
  end

  // Response slot choice
  assign slot_free = !stage2_valid || stage2_taken;
  assign next_slot_free = !stage1_valid || stage1_taken || accept;
  assign head_error = queue_error[queue_head] || compute_rst;
  assign head_ready = outstanding != 3'd0 && (head_error || response_valid);
  assign response_start = head_ready && !sending_data && slot_free && next_slot_free;
  assign response_pop = response_start && !head_error;
  assign response_error = head_error || response_word[16];

  // Output register
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
      ring_out_data <= 16'd0;
      sending_data <= 1'b0;
    end else if (sending_data) begin
      ring_out_valid <= 1'b1;
      ring_out_first <= 1'b0;
      ring_out_data <= response_data;
      sending_data <= 1'b0;
    end else if (response_start) begin
      ring_out_valid <= 1'b1;
      ring_out_first <= 1'b1;
      ring_out_data <= {response_error, 1'b1, queue_write[queue_head], NODE_ID, queue_address[queue_head]};
      sending_data <= 1'b1;
    end else if (stage2_valid && !stage2_taken) begin
      ring_out_valid <= 1'b1;
      ring_out_first <= stage2_first;
      ring_out_data <= stage2_data;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
      ring_out_data <= 16'd0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (response_start) begin
      response_data <= response_error ? 16'd0 : response_word[15:0];
    end
  end

endmodule
