// Slice row queues
module hsr_slice_queue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        clear,
  input  wire        push_row,
  input  wire        left_valid_a,
  input  wire        left_valid_b,
  input  wire [31:0] left_word_a,
  input  wire [31:0] left_word_b,
  input  wire [15:0] left_tag,
  input  wire        right_valid_a,
  input  wire        right_valid_b,
  input  wire [31:0] right_word_a,
  input  wire [31:0] right_word_b,
  input  wire [15:0] right_tag,
  output wire        pop_valid,
  output wire        pop_row,
  output wire        pop_valid_a,
  output wire        pop_valid_b,
  output wire [31:0] pop_word_a,
  output wire [31:0] pop_word_b,
  output wire [15:0] pop_tag
);

  // Entry is {valid B, valid A, word B, word A, tag}
  wire        left_push  = left_valid_a | left_valid_b;
  wire        right_push = right_valid_a | right_valid_b;
  wire [81:0] left_entry  = {left_valid_b, left_valid_a, left_word_b, left_word_a, left_tag};
  wire [81:0] right_entry = {right_valid_b, right_valid_a, right_word_b, right_word_a, right_tag};

  // Release the first row's head, then the second row's
  wire        first_ready;
  wire        second_ready;
  reg         second_turn;
  wire        pop_first  = ~second_turn & first_ready & second_ready;
  wire        pop_second = second_turn;
  wire [81:0] first_head;
  wire [81:0] second_head;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      second_turn <= 1'b0;
    else if (clear)
      second_turn <= 1'b0;
    else if (pop_first)
      second_turn <= 1'b1;
    else if (pop_second)
      second_turn <= 1'b0;
  end

  hsr_slice_row_queue u_first_row (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .left_push   (left_push & ~push_row),
    .left_entry  (left_entry),
    .right_push  (right_push & ~push_row),
    .right_entry (right_entry),
    .pop         (pop_first),
    .ready       (first_ready),
    .head        (first_head)
  );

  hsr_slice_row_queue u_second_row (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .left_push   (left_push & push_row),
    .left_entry  (left_entry),
    .right_push  (right_push & push_row),
    .right_entry (right_entry),
    .pop         (pop_second),
    .ready       (second_ready),
    .head        (second_head)
  );

  wire [81:0] pop_entry = second_turn ? second_head : first_head;

  assign pop_valid   = pop_first | pop_second;
  assign pop_row     = second_turn;
  assign pop_valid_b = pop_entry[81];
  assign pop_valid_a = pop_entry[80];
  assign pop_word_b  = pop_entry[79:48];
  assign pop_word_a  = pop_entry[47:16];
  assign pop_tag     = pop_entry[15:0];

endmodule
