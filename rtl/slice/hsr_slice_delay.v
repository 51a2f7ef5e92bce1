// Slice delay memory and reorder
module hsr_slice_delay (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        step_valid,
  input  wire        store,
  input  wire        phase,
  input  wire        read,
  input  wire [8:0]  addr,
  input  wire [1:0]  slot,
  input  wire [23:0] data,
  input  wire        col_valid,
  input  wire [2:0]  col_index,
  output reg  [11:0] pixel_a,
  output reg  [11:0] pixel_b
);

  // Hold the first pixel of each lane
  reg [11:0] first_a;
  reg [11:0] first_b;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_a <= 12'd0;
      first_b <= 12'd0;
    end else if (step_valid & store & ~phase) begin
      first_a <= data[11:0];
      first_b <= data[23:12];
    end
  end

  // Read on the first pixel, write the pair on the second
  wire        mem_read  = step_valid & read & ~phase;
  wire        mem_write = step_valid & store & phase;
  wire [63:0] mem_wdata = {16'd0, data[23:12], first_b, data[11:0], first_a};
  wire [63:0] mem_rdata;

  hsr_sram_1p_512x64 u_delay_mem (
    .clk    (clk),
    .enable (mem_read | mem_write),
    .write  (mem_write),
    .addr   (addr),
    .wdata  (mem_wdata),
    .rdata  (mem_rdata)
  );

  // Capture the read word with no logic ahead of the flops
  reg        read_taken;
  reg [1:0]  read_slot;
  reg        word_valid;
  reg [1:0]  word_slot;
  reg [47:0] word;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
      read_slot  <= 2'd0;
      word_valid <= 1'b0;
      word_slot  <= 2'd0;
      word       <= 48'd0;
    end else begin
      read_taken <= mem_read;
      read_slot  <= slot;
      word_valid <= read_taken;
      word_slot  <= read_slot;
      word       <= mem_rdata[47:0];
    end
  end

  // Slot buffers, indexed {pair parity, row}
  reg [47:0] buffer_0;
  reg [47:0] buffer_1;
  reg [47:0] buffer_2;
  reg [47:0] buffer_3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_0 <= 48'd0;
      buffer_1 <= 48'd0;
      buffer_2 <= 48'd0;
      buffer_3 <= 48'd0;
    end else if (word_valid) begin
      case (word_slot)
        2'd0:    buffer_0 <= word;
        2'd1:    buffer_1 <= word;
        2'd2:    buffer_2 <= word;
        default: buffer_3 <= word;
      endcase
    end
  end

  // Select the pixel of the processing step
  reg [47:0] selected;

  always @(*) begin
    case ({col_index[2], col_index[0]})
      2'd0:    selected = buffer_0;
      2'd1:    selected = buffer_1;
      2'd2:    selected = buffer_2;
      default: selected = buffer_3;
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_a <= 12'd0;
      pixel_b <= 12'd0;
    end else if (step_valid & col_valid) begin
      pixel_a <= col_index[1] ? selected[23:12] : selected[11:0];
      pixel_b <= col_index[1] ? selected[47:36] : selected[35:24];
    end
  end

endmodule
