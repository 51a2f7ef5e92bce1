// Accumulator bank update
module hsr_slice_bank (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [11:0] pixel,
  input  wire [5:0]  product_share,
  input  wire [31:0] read_data,
  input  wire        update,
  input  wire        first,
  input  wire        init,
  input  wire        finish,
  input  wire        drain,
  input  wire [5:0]  share,
  input  wire        match_newer,
  input  wire        match_older,
  output wire        write_enable,
  output wire [31:0] write_data,
  output wire        finished,
  output wire [31:0] old_word,
  output wire        skipped
);

  // Take the pixel and its share into the lane band, then weight the pixel.
  // The multiply runs a cycle later than the read issue, between local flops,
  // because the pixel comes from the front end over a millimetre away.
  reg [11:0] pixel_2;
  reg [5:0]  product_share_2;
  reg [16:0] product_3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_2         <= 12'd0;
      product_share_2 <= 6'd0;
      product_3       <= 17'd0;
    end else begin
      pixel_2         <= pixel;
      product_share_2 <= product_share;
      product_3       <= pixel_2 * product_share_2;
    end
  end

  // Register the read data straight from the macro pins
  reg [31:0] read_word;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_word <= 32'd0;
    else
      read_word <= read_data;
  end

  // Keep the last two writes for forwarding
  reg        newer_enable;
  reg [31:0] newer_data;
  reg        older_enable;
  reg [31:0] older_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newer_enable <= 1'b0;
      newer_data   <= 32'd0;
      older_enable <= 1'b0;
      older_data   <= 32'd0;
    end else begin
      newer_enable <= write_enable;
      newer_data   <= write_data;
      older_enable <= newer_enable;
      older_data   <= newer_data;
    end
  end

  // Pick the newest copy of the word
  wire use_newer = match_newer & newer_enable;
  wire use_older = match_older & older_enable;

  assign old_word = use_newer ? newer_data : (use_older ? older_data : read_word);

  wire [21:0] old_sum    = old_word[31:10];
  wire [9:0]  old_weight = old_word[9:0];

  // Add, replace or skip
  wire [21:0] sum_added    = old_sum + {5'd0, product_3};
  wire [10:0] weight_added = {1'b0, old_weight} + {5'd0, share};
  wire        replace      = first & (init | finish);

  assign skipped      = update & ~replace & weight_added[10];
  assign write_enable = update & ~skipped;
  assign write_data   = replace ? {5'd0, product_3, 4'd0, share} : {sum_added, weight_added[9:0]};

  // Finish the old word unless it is empty
  assign finished = (drain | (update & first & ~init & finish)) & (old_weight != 10'd0);

endmodule
