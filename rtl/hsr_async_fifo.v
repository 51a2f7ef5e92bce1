// Asynchronous FIFO
module hsr_async_fifo #(
  parameter WIDTH = 102
) (
  input  wire             write_clk,
  input  wire             write_rst_n,
  input  wire             write_enable,
  input  wire [WIDTH-1:0] write_data,
  output wire             write_full,
  input  wire             read_clk,
  input  wire             read_rst_n,
  input  wire             read_enable,
  output wire [WIDTH-1:0] read_data,
  output wire             read_valid
);

  localparam DEPTH = 8;

  // Binary and Gray pointers, one wrap bit above the address
  reg  [3:0] write_binary;
  reg  [3:0] write_gray;
  reg  [3:0] read_binary;
  reg  [3:0] read_gray;
  wire [3:0] write_gray_synced;
  wire [3:0] read_gray_synced;

  wire [3:0] write_binary_next = write_binary + 4'd1;
  wire [3:0] read_binary_next = read_binary + 4'd1;

  // Full when the synchronized read pointer is one lap behind
  assign write_full = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});
  assign read_valid = (read_gray != write_gray_synced);

  wire write_push = write_enable & ~write_full;
  wire read_pop = read_enable & read_valid;

  // Storage on the write clock
  reg [WIDTH-1:0] storage [0:DEPTH-1];

  integer i;

  always @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      for (i = 0; i < DEPTH; i = i + 1)
        storage[i] <= {WIDTH{1'b0}};
    end else if (write_push) begin
      storage[write_binary[2:0]] <= write_data;
    end
  end

  assign read_data = storage[read_binary[2:0]];

  // Write pointer
  always @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= 4'd0;
      write_gray   <= 4'd0;
    end else if (write_push) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ {1'b0, write_binary_next[3:1]};
    end
  end

  // Read pointer
  always @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
    end else if (read_pop) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ {1'b0, read_binary_next[3:1]};
    end
  end

  // Pointer synchronizers
  genvar b;

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_pointer_sync
      hsr_sync #(
        .STAGES (2)
      ) u_write_pointer_sync (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (write_gray[b]),
        .q     (write_gray_synced[b])
      );

      hsr_sync #(
        .STAGES (2)
      ) u_read_pointer_sync (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (read_gray[b]),
        .q     (read_gray_synced[b])
      );
    end
  endgenerate

endmodule
