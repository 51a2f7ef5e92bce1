// Motion column profile
module hsr_motion_profile (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        arr_valid,
  input  wire [9:0]  arr_index,
  input  wire [95:0] arr_data,
  input  wire        arr_last,
  input  wire        arr_bad,
  output wire        frame_begin,
  output wire        partial_enable,
  output wire        partial_write,
  output wire [7:0]  partial_addr,
  output wire [31:0] partial_wdata,
  input  wire [31:0] partial_rdata,
  output wire        complete_write,
  output wire [7:0]  complete_addr,
  output wire [31:0] complete_wdata,
  output reg         profile_valid,
  output reg  [8:0]  profile_column,
  output reg  [15:0] profile_value,
  output reg         profile_last,
  output reg         profile_bad,
  output wire        pipe_busy
);

  reg        input_valid;
  reg [9:0]  input_index;
  reg [95:0] input_data;
  reg        input_last;
  reg        input_bad;

  reg        half_valid;
  reg [9:0]  half_index;
  reg [13:0] half_low;
  reg [13:0] half_high;
  reg        half_last;
  reg        half_bad;

  reg        sum_valid;
  reg [9:0]  sum_index;
  reg [14:0] sum_value;
  reg        sum_last;
  reg        sum_bad;
  reg [14:0] even_sum;

  reg        wait_valid;
  reg [8:0]  wait_column;
  reg [14:0] wait_sum;
  reg        wait_last;
  reg        wait_bad;

  reg        add_valid;
  reg [8:0]  add_column;
  reg [14:0] add_sum;
  reg        add_last;
  reg        add_bad;
  reg [31:0] partial_word;

  reg [15:0] even_profile;

  // Register the arrival
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_index <= 10'd0;
      input_data <= 96'd0;
      input_last <= 1'b0;
      input_bad <= 1'b0;
    end else begin
      input_valid <= arr_valid;
      if (arr_valid) begin
        input_index <= arr_index;
        input_data <= arr_data;
        input_last <= arr_last;
        input_bad <= arr_bad;
      end
    end
  end

  assign frame_begin = input_valid & (input_index == 10'd0);

  // Add lanes in pairs, then pairs of pairs
  wire [12:0] pair0 = {1'b0, input_data[11:0]} + {1'b0, input_data[23:12]};
  wire [12:0] pair1 = {1'b0, input_data[35:24]} + {1'b0, input_data[47:36]};
  wire [12:0] pair2 = {1'b0, input_data[59:48]} + {1'b0, input_data[71:60]};
  wire [12:0] pair3 = {1'b0, input_data[83:72]} + {1'b0, input_data[95:84]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      half_index <= 10'd0;
      half_low <= 14'd0;
      half_high <= 14'd0;
      half_last <= 1'b0;
      half_bad <= 1'b0;
    end else begin
      half_valid <= input_valid;
      if (input_valid) begin
        half_index <= input_index;
        half_low <= {1'b0, pair0} + {1'b0, pair1};
        half_high <= {1'b0, pair2} + {1'b0, pair3};
        half_last <= input_last;
        half_bad <= input_bad;
      end
    end
  end

  // Finish the eight-lane sum
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_index <= 10'd0;
      sum_value <= 15'd0;
      sum_last <= 1'b0;
      sum_bad <= 1'b0;
    end else begin
      sum_valid <= half_valid;
      if (half_valid) begin
        sum_index <= half_index;
        sum_value <= {1'b0, half_low} + {1'b0, half_high};
        sum_last <= half_last;
        sum_bad <= half_bad;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      even_sum <= 15'd0;
    else if (sum_valid & ~sum_index[0])
      even_sum <= sum_value;
  end

  // Write line 0 pairs, read them back in line 1
  assign partial_enable = sum_valid & (sum_index[9] ^ sum_index[0]);
  assign partial_write = ~sum_index[9];
  assign partial_addr = sum_index[8:1];
  assign partial_wdata = {1'b0, sum_value, 1'b0, even_sum};

  // Wait for the read data of line 1
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      wait_column <= 9'd0;
      wait_sum <= 15'd0;
      wait_last <= 1'b0;
      wait_bad <= 1'b0;
    end else begin
      wait_valid <= sum_valid & sum_index[9];
      if (sum_valid & sum_index[9]) begin
        wait_column <= sum_index[8:0];
        wait_sum <= sum_value;
        wait_last <= sum_last;
        wait_bad <= sum_bad;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_column <= 9'd0;
      add_sum <= 15'd0;
      add_last <= 1'b0;
      add_bad <= 1'b0;
    end else begin
      add_valid <= wait_valid;
      if (wait_valid) begin
        add_column <= wait_column;
        add_sum <= wait_sum;
        add_last <= wait_last;
        add_bad <= wait_bad;
      end
    end
  end

  // Capture the read data every cycle. The macro holds its output until the
  // next read, and a plain flop leaves the most margin after the access time.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      partial_word <= 32'd0;
    else
      partial_word <= partial_rdata;
  end

  // Complete the profile
  wire [15:0] partial_sum = add_column[0] ? partial_word[31:16] : partial_word[15:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      profile_valid <= 1'b0;
      profile_column <= 9'd0;
      profile_value <= 16'd0;
      profile_last <= 1'b0;
      profile_bad <= 1'b0;
    end else begin
      profile_valid <= add_valid;
      if (add_valid) begin
        profile_column <= add_column;
        profile_value <= {1'b0, add_sum} + partial_sum;
        profile_last <= add_last;
        profile_bad <= add_bad;
      end
    end
  end

  // Write complete pairs
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      even_profile <= 16'd0;
    else if (profile_valid & ~profile_column[0])
      even_profile <= profile_value;
  end

  assign complete_write = profile_valid & profile_column[0];
  assign complete_addr = profile_column[8:1];
  assign complete_wdata = {profile_value, even_profile};

  assign pipe_busy = input_valid | half_valid | sum_valid | wait_valid | add_valid | profile_valid;

endmodule
