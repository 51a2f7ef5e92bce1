// Slice split and accumulate
module hsr_slice_accumulate (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        step_valid,
  input  wire        clear,
  input  wire        frame_start,
  input  wire        frame_init,
  input  wire        col_valid,
  input  wire        col_row,
  input  wire [9:0]  col_x,
  input  wire [5:0]  share_left,
  input  wire [5:0]  share_right,
  input  wire        left_en,
  input  wire        right_en,
  input  wire        left_first,
  input  wire        left_finish,
  input  wire        right_finish,
  input  wire [15:0] left_tag,
  input  wire [15:0] right_tag,
  input  wire        drain,
  input  wire [11:0] pixel_a,
  input  wire [11:0] pixel_b,
  output reg         finish_row,
  output reg         left_valid_a,
  output reg         left_valid_b,
  output reg  [31:0] left_word_a,
  output reg  [31:0] left_word_b,
  output reg  [15:0] left_tag_out,
  output reg         right_valid_a,
  output reg         right_valid_b,
  output reg  [31:0] right_word_a,
  output reg  [31:0] right_word_b,
  output reg  [15:0] right_tag_out,
  output reg         saturated
);

  // Latch the pass mode
  reg  pass_init;
  wire step_init = frame_start ? frame_init : pass_init;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pass_init <= 1'b0;
    else if (step_valid & frame_start)
      pass_init <= frame_init;
  end

  // Route the left and right words to the banks of their parity
  wire       left_odd   = col_x[0];
  wire       update_step = step_valid & col_valid & ~drain;
  wire       drain_step  = step_valid & drain;
  wire [7:0] word_column = col_x[8:1];
  wire [7:0] next_column = col_x[8:1] + 8'd1;

  wire        even_update = update_step & (left_odd ? right_en : left_en);
  wire        odd_update  = update_step & (left_odd ? left_en : right_en);
  wire        even_drain  = drain_step & ~left_odd;
  wire        odd_drain   = drain_step & left_odd;
  wire        even_first  = left_odd ? 1'b1 : left_first;
  wire        odd_first   = left_odd ? left_first : 1'b1;
  wire        even_finish = left_odd ? right_finish : left_finish;
  wire        odd_finish  = left_odd ? left_finish : right_finish;
  wire [5:0]  even_share  = left_odd ? share_right : share_left;
  wire [5:0]  odd_share   = left_odd ? share_left : share_right;
  wire [15:0] even_tag    = left_odd ? right_tag : left_tag;
  wire [15:0] odd_tag     = left_odd ? left_tag : right_tag;
  wire [8:0]  even_addr   = {col_row, left_odd ? next_column : word_column};
  wire [8:0]  odd_addr    = {col_row, word_column};

  // Stage 1: issue the reads
  reg        row_1;
  reg        left_odd_1;
  reg        init_1;
  reg [1:0]  update_1;
  reg [1:0]  drain_1;
  reg [1:0]  first_1;
  reg [1:0]  finish_1;
  reg [5:0]  even_share_1;
  reg [5:0]  odd_share_1;
  reg [15:0] even_tag_1;
  reg [15:0] odd_tag_1;
  reg [8:0]  even_addr_1;
  reg [8:0]  odd_addr_1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_1        <= 1'b0;
      left_odd_1   <= 1'b0;
      init_1       <= 1'b0;
      update_1     <= 2'b00;
      drain_1      <= 2'b00;
      first_1      <= 2'b00;
      finish_1     <= 2'b00;
      even_share_1 <= 6'd0;
      odd_share_1  <= 6'd0;
      even_tag_1   <= 16'd0;
      odd_tag_1    <= 16'd0;
      even_addr_1  <= 9'd0;
      odd_addr_1   <= 9'd0;
    end else begin
      row_1        <= col_row;
      left_odd_1   <= left_odd;
      init_1       <= step_init;
      update_1     <= {odd_update, even_update};
      drain_1      <= {odd_drain, even_drain};
      first_1      <= {odd_first, even_first};
      finish_1     <= {odd_finish, even_finish};
      even_share_1 <= even_share;
      odd_share_1  <= odd_share;
      even_tag_1   <= even_tag;
      odd_tag_1    <= odd_tag;
      even_addr_1  <= even_addr;
      odd_addr_1   <= odd_addr;
    end
  end

  wire even_read = update_1[0] | drain_1[0];
  wire odd_read  = update_1[1] | drain_1[1];

  // Stage 2: read data at the macro pins
  reg        row_2;
  reg        left_odd_2;
  reg        init_2;
  reg [1:0]  update_2;
  reg [1:0]  drain_2;
  reg [1:0]  first_2;
  reg [1:0]  finish_2;
  reg [5:0]  even_share_2;
  reg [5:0]  odd_share_2;
  reg [15:0] even_tag_2;
  reg [15:0] odd_tag_2;
  reg [8:0]  even_addr_2;
  reg [8:0]  odd_addr_2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_2        <= 1'b0;
      left_odd_2   <= 1'b0;
      init_2       <= 1'b0;
      update_2     <= 2'b00;
      drain_2      <= 2'b00;
      first_2      <= 2'b00;
      finish_2     <= 2'b00;
      even_share_2 <= 6'd0;
      odd_share_2  <= 6'd0;
      even_tag_2   <= 16'd0;
      odd_tag_2    <= 16'd0;
      even_addr_2  <= 9'd0;
      odd_addr_2   <= 9'd0;
    end else begin
      row_2        <= row_1;
      left_odd_2   <= left_odd_1;
      init_2       <= init_1;
      update_2     <= update_1 & {2{~clear}};
      drain_2      <= drain_1 & {2{~clear}};
      first_2      <= first_1;
      finish_2     <= finish_1;
      even_share_2 <= even_share_1;
      odd_share_2  <= odd_share_1;
      even_tag_2   <= even_tag_1;
      odd_tag_2    <= odd_tag_1;
      even_addr_2  <= even_addr_1;
      odd_addr_2   <= odd_addr_1;
    end
  end

  // Stage 3: forward, add and write
  reg        row_3;
  reg        left_odd_3;
  reg        init_3;
  reg [1:0]  update_3;
  reg [1:0]  drain_3;
  reg [1:0]  first_3;
  reg [1:0]  finish_3;
  reg [5:0]  even_share_3;
  reg [5:0]  odd_share_3;
  reg [15:0] even_tag_3;
  reg [15:0] odd_tag_3;
  reg [8:0]  even_addr_3;
  reg [8:0]  odd_addr_3;
  reg [8:0]  even_addr_4;
  reg [8:0]  odd_addr_4;
  reg [1:0]  match_newer_3;
  reg [1:0]  match_older_3;

  // Compare ahead of time with the write at the read edge and the one after it
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_3         <= 1'b0;
      left_odd_3    <= 1'b0;
      init_3        <= 1'b0;
      update_3      <= 2'b00;
      drain_3       <= 2'b00;
      first_3       <= 2'b00;
      finish_3      <= 2'b00;
      even_share_3  <= 6'd0;
      odd_share_3   <= 6'd0;
      even_tag_3    <= 16'd0;
      odd_tag_3     <= 16'd0;
      even_addr_3   <= 9'd0;
      odd_addr_3    <= 9'd0;
      even_addr_4   <= 9'd0;
      odd_addr_4    <= 9'd0;
      match_newer_3 <= 2'b00;
      match_older_3 <= 2'b00;
    end else begin
      row_3         <= row_2;
      left_odd_3    <= left_odd_2;
      init_3        <= init_2;
      update_3      <= update_2 & {2{~clear}};
      drain_3       <= drain_2 & {2{~clear}};
      first_3       <= first_2;
      finish_3      <= finish_2;
      even_share_3  <= even_share_2;
      odd_share_3   <= odd_share_2;
      even_tag_3    <= even_tag_2;
      odd_tag_3     <= odd_tag_2;
      even_addr_3   <= even_addr_2;
      odd_addr_3    <= odd_addr_2;
      even_addr_4   <= even_addr_3;
      odd_addr_4    <= odd_addr_3;
      match_newer_3 <= {odd_addr_2 == odd_addr_3, even_addr_2 == even_addr_3};
      match_older_3 <= {odd_addr_2 == odd_addr_4, even_addr_2 == even_addr_4};
    end
  end

  // Banks: lane A even, lane A odd, lane B even, lane B odd
  wire [31:0] read_a_even;
  wire [31:0] read_a_odd;
  wire [31:0] read_b_even;
  wire [31:0] read_b_odd;
  wire        write_a_even;
  wire        write_a_odd;
  wire        write_b_even;
  wire        write_b_odd;
  wire [31:0] data_a_even;
  wire [31:0] data_a_odd;
  wire [31:0] data_b_even;
  wire [31:0] data_b_odd;
  wire        finished_a_even;
  wire        finished_a_odd;
  wire        finished_b_even;
  wire        finished_b_odd;
  wire [31:0] old_a_even;
  wire [31:0] old_a_odd;
  wire [31:0] old_b_even;
  wire [31:0] old_b_odd;
  wire        skipped_a_even;
  wire        skipped_a_odd;
  wire        skipped_b_even;
  wire        skipped_b_odd;

  hsr_sram_2p_512x32 u_bank_a_even (
    .clk          (clk),
    .read_enable  (even_read),
    .read_addr    (even_addr_1),
    .read_data    (read_a_even),
    .write_enable (write_a_even),
    .write_addr   (even_addr_3),
    .write_data   (data_a_even)
  );

  hsr_sram_2p_512x32 u_bank_a_odd (
    .clk          (clk),
    .read_enable  (odd_read),
    .read_addr    (odd_addr_1),
    .read_data    (read_a_odd),
    .write_enable (write_a_odd),
    .write_addr   (odd_addr_3),
    .write_data   (data_a_odd)
  );

  hsr_sram_2p_512x32 u_bank_b_even (
    .clk          (clk),
    .read_enable  (even_read),
    .read_addr    (even_addr_1),
    .read_data    (read_b_even),
    .write_enable (write_b_even),
    .write_addr   (even_addr_3),
    .write_data   (data_b_even)
  );

  hsr_sram_2p_512x32 u_bank_b_odd (
    .clk          (clk),
    .read_enable  (odd_read),
    .read_addr    (odd_addr_1),
    .read_data    (read_b_odd),
    .write_enable (write_b_odd),
    .write_addr   (odd_addr_3),
    .write_data   (data_b_odd)
  );

  hsr_slice_bank u_update_a_even (
    .clk           (clk),
    .rst_n         (rst_n),
    .pixel         (pixel_a),
    .product_share (even_share_1),
    .read_data     (read_a_even),
    .update        (update_3[0]),
    .first         (first_3[0]),
    .init          (init_3),
    .finish        (finish_3[0]),
    .drain         (drain_3[0]),
    .share         (even_share_3),
    .match_newer   (match_newer_3[0]),
    .match_older   (match_older_3[0]),
    .write_enable  (write_a_even),
    .write_data    (data_a_even),
    .finished      (finished_a_even),
    .old_word      (old_a_even),
    .skipped       (skipped_a_even)
  );

  hsr_slice_bank u_update_a_odd (
    .clk           (clk),
    .rst_n         (rst_n),
    .pixel         (pixel_a),
    .product_share (odd_share_1),
    .read_data     (read_a_odd),
    .update        (update_3[1]),
    .first         (first_3[1]),
    .init          (init_3),
    .finish        (finish_3[1]),
    .drain         (drain_3[1]),
    .share         (odd_share_3),
    .match_newer   (match_newer_3[1]),
    .match_older   (match_older_3[1]),
    .write_enable  (write_a_odd),
    .write_data    (data_a_odd),
    .finished      (finished_a_odd),
    .old_word      (old_a_odd),
    .skipped       (skipped_a_odd)
  );

  hsr_slice_bank u_update_b_even (
    .clk           (clk),
    .rst_n         (rst_n),
    .pixel         (pixel_b),
    .product_share (even_share_1),
    .read_data     (read_b_even),
    .update        (update_3[0]),
    .first         (first_3[0]),
    .init          (init_3),
    .finish        (finish_3[0]),
    .drain         (drain_3[0]),
    .share         (even_share_3),
    .match_newer   (match_newer_3[0]),
    .match_older   (match_older_3[0]),
    .write_enable  (write_b_even),
    .write_data    (data_b_even),
    .finished      (finished_b_even),
    .old_word      (old_b_even),
    .skipped       (skipped_b_even)
  );

  hsr_slice_bank u_update_b_odd (
    .clk           (clk),
    .rst_n         (rst_n),
    .pixel         (pixel_b),
    .product_share (odd_share_1),
    .read_data     (read_b_odd),
    .update        (update_3[1]),
    .first         (first_3[1]),
    .init          (init_3),
    .finish        (finish_3[1]),
    .drain         (drain_3[1]),
    .share         (odd_share_3),
    .match_newer   (match_newer_3[1]),
    .match_older   (match_older_3[1]),
    .write_enable  (write_b_odd),
    .write_data    (data_b_odd),
    .finished      (finished_b_odd),
    .old_word      (old_b_odd),
    .skipped       (skipped_b_odd)
  );

  // Stage 4: finished words, left before right
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_row    <= 1'b0;
      left_valid_a  <= 1'b0;
      left_valid_b  <= 1'b0;
      left_word_a   <= 32'd0;
      left_word_b   <= 32'd0;
      left_tag_out  <= 16'd0;
      right_valid_a <= 1'b0;
      right_valid_b <= 1'b0;
      right_word_a  <= 32'd0;
      right_word_b  <= 32'd0;
      right_tag_out <= 16'd0;
      saturated     <= 1'b0;
    end else begin
      finish_row    <= row_3;
      left_valid_a  <= ~clear & (left_odd_3 ? finished_a_odd : finished_a_even);
      left_valid_b  <= ~clear & (left_odd_3 ? finished_b_odd : finished_b_even);
      left_word_a   <= left_odd_3 ? old_a_odd : old_a_even;
      left_word_b   <= left_odd_3 ? old_b_odd : old_b_even;
      left_tag_out  <= left_odd_3 ? odd_tag_3 : even_tag_3;
      right_valid_a <= ~clear & (left_odd_3 ? finished_a_even : finished_a_odd);
      right_valid_b <= ~clear & (left_odd_3 ? finished_b_even : finished_b_odd);
      right_word_a  <= left_odd_3 ? old_a_even : old_a_odd;
      right_word_b  <= left_odd_3 ? old_b_even : old_b_odd;
      right_tag_out <= left_odd_3 ? even_tag_3 : odd_tag_3;
      saturated     <= ~clear & (skipped_a_even | skipped_a_odd | skipped_b_even | skipped_b_odd);
    end
  end

endmodule
