// PRBS15 lane checker
module hsr_lane_check (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        train,
  input  wire        word_valid,
  input  wire [11:0] word,
  input  wire        clear_errors,
  output reg         lock,
  output reg  [15:0] errors
);

  // Restart the checker when training starts
  reg train_last;

  wire start = train & ~train_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      train_last <= 1'b0;
    else
      train_last <= train;
  end

  // Input register
  reg        in_valid;
  reg [11:0] in_word;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_word  <= 12'd0;
    end else begin
      in_valid <= word_valid & ~start;
      in_word  <= word;
    end
  end

  // History of the last 15 bits, newest at bit 0
  reg [14:0] history;
  reg [1:0]  fill;

  wire [26:0] stream = {history, in_word};

  // Check each bit against the two taps
  reg  [11:0] bit_error;
  wire [11:0] bit_checked;

  genvar j;

  generate
    for (j = 0; j < 12; j = j + 1) begin : g_bit
      // Bit j follows 11 - j bits of its own word, so the second word checks bits 8 to 0
      if (j >= 9) begin : g_late
        assign bit_checked[j] = (fill == 2'd2);
      end else begin : g_early
        assign bit_checked[j] = (fill != 2'd0);
      end
    end
  endgenerate

  integer k;

  always @(*) begin
    for (k = 0; k < 12; k = k + 1)
      bit_error[k] = bit_checked[k] &
                     ((stream[k] != (stream[k + 14] ^ stream[k + 15])) | (stream[k + 1 +: 15] == 15'd0));
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= 15'd0;
      fill    <= 2'd0;
    end else if (start) begin
      fill <= 2'd0;
    end else if (in_valid) begin
      history <= stream[14:0];
      if (fill != 2'd2)
        fill <= fill + 2'd1;
    end
  end

  // Register the errors of the word
  reg        check_valid;
  reg        check_full;
  reg [11:0] check_error;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_full  <= 1'b0;
      check_error <= 12'd0;
    end else begin
      check_valid <= in_valid & ~start;
      check_full  <= (fill == 2'd2);
      check_error <= bit_error;
    end
  end

  // Count the error bits of the word
  reg [3:0] word_errors;

  always @(*) begin
    word_errors = 4'd0;
    for (k = 0; k < 12; k = k + 1)
      word_errors = word_errors + {3'd0, check_error[k]};
  end

  reg       count_valid;
  reg       count_full;
  reg [3:0] count_errors;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid  <= 1'b0;
      count_full   <= 1'b0;
      count_errors <= 4'd0;
    end else begin
      count_valid  <= check_valid & ~start;
      count_full   <= check_full;
      count_errors <= word_errors;
    end
  end

  // Saturating error counter
  wire [16:0] errors_sum = {1'b0, errors} + {13'd0, count_errors};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      errors <= 16'd0;
    else if (clear_errors)
      errors <= 16'd0;
    else if (count_valid)
      errors <= errors_sum[16] ? 16'hFFFF : errors_sum[15:0];
  end

  // Lock after 64 clean words that were fully checked
  reg [6:0] clean_words;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clean_words <= 7'd0;
      lock        <= 1'b0;
    end else if (start) begin
      clean_words <= 7'd0;
      lock        <= 1'b0;
    end else if (count_valid) begin
      if (count_errors != 4'd0) begin
        clean_words <= 7'd0;
        lock        <= 1'b0;
      end else if (count_full) begin
        if (clean_words != 7'd64)
          clean_words <= clean_words + 7'd1;
        if (clean_words == 7'd63)
          lock <= 1'b1;
      end
    end
  end

endmodule
