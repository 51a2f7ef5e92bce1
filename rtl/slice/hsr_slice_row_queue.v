// Four-entry queue of one row
module hsr_slice_row_queue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        clear,
  input  wire        left_push,
  input  wire [81:0] left_entry,
  input  wire        right_push,
  input  wire [81:0] right_entry,
  input  wire        pop,
  output wire        ready,
  output reg  [81:0] head
);

  reg [81:0] entry_0;
  reg [81:0] entry_1;
  reg [81:0] entry_2;
  reg [81:0] entry_3;
  reg [1:0]  write_pointer;
  reg [1:0]  read_pointer;
  reg [2:0]  count;

  // Place the left word first when both arrive
  wire        first_write  = left_push | right_push;
  wire        second_write = left_push & right_push;
  wire [81:0] first_entry  = left_push ? left_entry : right_entry;
  wire [1:0]  first_slot   = write_pointer;
  wire [1:0]  second_slot  = write_pointer + 2'd1;
  wire [1:0]  push_count   = {1'b0, first_write} + {1'b0, second_write};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_0 <= 82'd0;
      entry_1 <= 82'd0;
      entry_2 <= 82'd0;
      entry_3 <= 82'd0;
    end else begin
      if (first_write & (first_slot == 2'd0))
        entry_0 <= first_entry;
      else if (second_write & (second_slot == 2'd0))
        entry_0 <= right_entry;
      if (first_write & (first_slot == 2'd1))
        entry_1 <= first_entry;
      else if (second_write & (second_slot == 2'd1))
        entry_1 <= right_entry;
      if (first_write & (first_slot == 2'd2))
        entry_2 <= first_entry;
      else if (second_write & (second_slot == 2'd2))
        entry_2 <= right_entry;
      if (first_write & (first_slot == 2'd3))
        entry_3 <= first_entry;
      else if (second_write & (second_slot == 2'd3))
        entry_3 <= right_entry;
    end
  end

  // Advance the pointers and the count
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
    end else if (clear) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
    end else begin
      write_pointer <= write_pointer + push_count;
      read_pointer  <= read_pointer + {1'b0, pop};
      count         <= count + {1'b0, push_count} - {2'b00, pop};
    end
  end

  assign ready = count != 3'd0;

  always @(*) begin
    case (read_pointer)
      2'd0:    head = entry_0;
      2'd1:    head = entry_1;
      2'd2:    head = entry_2;
      default: head = entry_3;
    endcase
  end

endmodule
