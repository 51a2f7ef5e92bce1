// Motion SAD and minimum
module hsr_motion_sad (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        abort,
  input  wire        setup,
  input  wire        enable,
  input  wire        profile_valid,
  input  wire [8:0]  profile_column,
  input  wire [15:0] profile_value,
  output wire        last_read_enable,
  output wire [7:0]  last_read_addr,
  input  wire [31:0] last_rdata,
  input  wire [5:0]  shift_previous,
  output reg         scan_done,
  output reg  [5:0]  best_shift,
  output reg  [24:0] sad_low,
  output reg  [24:0] sad_best,
  output reg  [24:0] sad_high
);

  localparam SHIFTS = 33;

  reg                   enabled;
  reg  [4:0]            preload_count;
  reg  [8:0]            read_word;
  reg  [SHIFTS*16-1:0]  window;
  reg  [15:0]           spare;

  reg  [SHIFTS*17-1:0]  difference;
  reg  [SHIFTS-1:0]     difference_first;
  reg                   difference_final;
  reg  [SHIFTS*25-1:0]  sad;

  reg                   scan_active;
  reg  [5:0]            scan_count;
  reg  [5:0]            best_distance;
  reg  [24:0]           previous_sad;
  reg                   high_pending;

  // Step the window once per column. It holds L(c - 16) to L(c + 16), and
  // the high half of each word waits in spare for the next column. During the
  // first line 17 preload steps run as if for columns -17 to -1.
  wire preload_step = (preload_count != 5'd0) & (preload_count != 5'd18);
  wire line_step = profile_valid & enabled;
  wire step = preload_step | line_step;
  wire step_odd = preload_step ? preload_count[0] : profile_column[0];

  // Read word m + 10 at column 2m + 1, which gives it two cycles before
  // column 2m + 3 needs it
  assign last_read_enable = (setup & enable) | (step & step_odd & ~read_word[8]);
  assign last_read_addr = setup ? 8'd0 : read_word[7:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      preload_count <= 5'd0;
      read_word <= 9'd256;
    end else if (abort) begin
      enabled <= 1'b0;
      preload_count <= 5'd0;
      read_word <= 9'd256;
    end else if (setup) begin
      enabled <= enable;
      preload_count <= enable ? 5'd18 : 5'd0;
      read_word <= enable ? 9'd1 : 9'd256;
    end else begin
      if (preload_count != 5'd0)
        preload_count <= preload_count - 5'd1;
      if (last_read_enable)
        read_word <= read_word + 9'd1;
    end
  end

  // Shift in the next column of the last profile
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= {SHIFTS*16{1'b0}};
      spare <= 16'd0;
    end else if (step) begin
      window <= {(step_odd ? last_rdata[15:0] : spare), window[SHIFTS*16-1:16]};
      if (step_odd)
        spare <= last_rdata[31:16];
    end
  end

  // Register P(c) - L(c + s) for every shift, zero outside columns 16 to 495
  wire                  in_range = line_step & (profile_column >= 9'd16) & (profile_column <= 9'd495);
  wire [SHIFTS*17-1:0]  difference_next;

  genvar k;
  generate
    for (k = 0; k < SHIFTS; k = k + 1) begin : g_difference
      wire [16:0] forward = {1'b0, profile_value} - {1'b0, window[16*k +: 16]};
      assign difference_next[17*k +: 17] = in_range ? forward : 17'd0;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= {SHIFTS*17{1'b0}};
      difference_first <= {SHIFTS{1'b0}};
      difference_final <= 1'b0;
    end else begin
      difference <= difference_next;
      difference_first <= {SHIFTS{line_step & (profile_column == 9'd16)}};
      difference_final <= line_step & (profile_column == 9'd495);
    end
  end

  // Add the magnitude as (d xor sign) + sign, with the sign as carry in.
  // Column 16 loads the sums instead of adding, so no clear is needed. Each
  // shift has its own copy of the load select, which keeps its fanout at 25
  // ahead of the add.
  wire [SHIFTS*25-1:0]  sad_sum;

  generate
    for (k = 0; k < SHIFTS; k = k + 1) begin : g_sum
      wire        negative = difference[17*k + 16];
      wire [15:0] folded = difference[17*k +: 16] ^ {16{negative}};
      wire [24:0] base = difference_first[k] ? 25'd0 : sad[25*k +: 25];
      assign sad_sum[25*k +: 25] = base + {9'd0, folded} + {24'd0, negative};
    end
  endgenerate

  // Accumulate, then shift the sums out for the minimum. The sums also load
  // the adder output in idle cycles, where the zeroed difference adds nothing.
  // This saves a hold mux on each of the 825 bits.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sad <= {SHIFTS*25{1'b0}};
    else if (scan_active)
      sad <= {25'd0, sad[SHIFTS*25-1:25]};
    else
      sad <= sad_sum;
  end

  // Compare the head against the best so far
  wire [24:0] head = sad[24:0];
  wire [5:0]  scan_shift = scan_count - 6'd16;
  wire [6:0]  offset_from_previous = {scan_shift[5], scan_shift} - {shift_previous[5], shift_previous};
  wire [5:0]  distance = offset_from_previous[6] ? (6'd0 - offset_from_previous[5:0]) : offset_from_previous[5:0];
  wire        better = (scan_count == 6'd0) | (head < sad_best) | ((head == sad_best) & (distance < best_distance));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_count <= 6'd0;
      scan_done <= 1'b0;
      best_shift <= 6'd0;
      best_distance <= 6'd0;
      sad_low <= 25'd0;
      sad_best <= 25'd0;
      sad_high <= 25'd0;
      previous_sad <= 25'd0;
      high_pending <= 1'b0;
    end else if (abort | setup) begin
      scan_active <= 1'b0;
      scan_count <= 6'd0;
      scan_done <= 1'b0;
    end else begin
      scan_done <= scan_active & (scan_count == 6'd32);
      if (difference_final) begin
        scan_active <= 1'b1;
        scan_count <= 6'd0;
      end else if (scan_active) begin
        previous_sad <= head;
        scan_count <= scan_count + 6'd1;
        if (scan_count == 6'd32)
          scan_active <= 1'b0;
        if (better) begin
          best_shift <= scan_shift;
          best_distance <= distance;
          sad_best <= head;
          sad_low <= previous_sad;
          high_pending <= 1'b1;
        end else if (high_pending) begin
          sad_high <= head;
          high_pending <= 1'b0;
        end
      end
    end
  end

endmodule
