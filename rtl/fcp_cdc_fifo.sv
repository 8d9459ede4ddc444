// Four-entry asynchronous FIFO between two unrelated clocks.
// The write side owns the storage and a Gray-coded write pointer, the read side a Gray-coded read pointer,
// and each pointer reaches the other side through fcp_sync. Full and empty are judged on synchronized copies
// that can only lag, so an entry is read only after the synchronized write pointer shows it written.
// Each side has its own synchronous reset, which clears its pointer and blocks its port.

module fcp_cdc_fifo #(
  parameter int WIDTH = 16
) (
  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             write_push,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  input  logic             read_clk,
  input  logic             read_rst,
  input  logic             read_pop,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] storage [4];

  logic [2:0] write_binary;
  logic [2:0] write_binary_next;
  logic [2:0] write_gray;
  logic [2:0] read_gray_synced;
  logic       full;
  logic       write_enable;

  logic [2:0] read_binary;
  logic [2:0] read_binary_next;
  logic [2:0] read_gray;
  logic [2:0] write_gray_synced;
  logic       empty;
  logic       read_enable;

  // Write side
  assign full = write_gray == {~read_gray_synced[2:1], read_gray_synced[0]};
  assign write_full = full || write_rst;
  assign write_enable = write_push && !write_full;
  assign write_binary_next = write_binary + 3'd1;

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_binary <= 3'd0;
      write_gray <= 3'd0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      storage[write_binary[1:0]] <= write_data;
    end
  end

  fcp_sync #(
    .WIDTH(3)
  ) u_read_pointer_sync (
    .clk(write_clk),
    .d  (read_gray),
    .q  (read_gray_synced)
  );

  // Read side
  assign empty = read_gray == write_gray_synced;
  assign read_valid = !empty && !read_rst;
  assign read_enable = read_pop && read_valid;
  assign read_binary_next = read_binary + 3'd1;
  assign read_data = storage[read_binary[1:0]];

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_binary <= 3'd0;
      read_gray <= 3'd0;
    end else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  fcp_sync #(
    .WIDTH(3)
  ) u_write_pointer_sync (
    .clk(read_clk),
    .d  (write_gray),
    .q  (write_gray_synced)
  );

endmodule
