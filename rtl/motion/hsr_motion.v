// Motion estimator
module hsr_motion (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_start,
  input  wire        arr_valid,
  input  wire [9:0]  arr_index,
  input  wire [95:0] arr_data,
  input  wire        arr_last,
  input  wire        arr_bad,
  output reg         est_valid,
  output reg         est_good,
  output reg         est_first,
  output reg  [13:0] est_offset,
  output reg  [9:0]  est_shift,
  output reg         busy
);

  wire        frame_begin;
  wire        partial_enable;
  wire        partial_write;
  wire [7:0]  partial_addr;
  wire [31:0] partial_wdata;
  wire [31:0] partial_rdata;
  wire        complete_write;
  wire [7:0]  complete_addr;
  wire [31:0] complete_wdata;
  wire        profile_valid;
  wire [8:0]  profile_column;
  wire [15:0] profile_value;
  wire        profile_last;
  wire        profile_bad;
  wire        pipe_busy;

  wire        last_read_enable;
  wire [7:0]  last_read_addr;
  wire [31:0] profile0_rdata;
  wire [31:0] profile1_rdata;
  reg  [31:0] profile0_word;
  reg  [31:0] profile1_word;

  wire        scan_done;
  wire [5:0]  best_shift;
  wire [24:0] sad_low;
  wire [24:0] sad_best;
  wire [24:0] sad_high;
  wire        fit_done;
  wire [9:0]  increment;

  reg         frame_pending;
  reg         frame_open;
  reg         frame_complete;
  reg         frame_bad;
  reg         sad_active;
  reg         fit_ready;
  reg         last_valid;
  reg         last_select;
  reg  [13:0] offset_previous;
  reg  [5:0]  shift_previous;

  // Column profile
  hsr_motion_profile u_profile (
    .clk            (clk),
    .rst_n          (rst_n),
    .arr_valid      (arr_valid),
    .arr_index      (arr_index),
    .arr_data       (arr_data),
    .arr_last       (arr_last),
    .arr_bad        (arr_bad),
    .frame_begin    (frame_begin),
    .partial_enable (partial_enable),
    .partial_write  (partial_write),
    .partial_addr   (partial_addr),
    .partial_wdata  (partial_wdata),
    .partial_rdata  (partial_rdata),
    .complete_write (complete_write),
    .complete_addr  (complete_addr),
    .complete_wdata (complete_wdata),
    .profile_valid  (profile_valid),
    .profile_column (profile_column),
    .profile_value  (profile_value),
    .profile_last   (profile_last),
    .profile_bad    (profile_bad),
    .pipe_busy      (pipe_busy)
  );

  // Profile memories
  hsr_sram_1p_256x32 u_profile_partial (
    .clk    (clk),
    .enable (partial_enable),
    .write  (partial_write),
    .addr   (partial_addr),
    .wdata  (partial_wdata),
    .rdata  (partial_rdata)
  );

  // Select the last profile: 0 reads u_profile0 and writes u_profile1
  hsr_sram_1p_256x32 u_profile0 (
    .clk    (clk),
    .enable (last_select ? complete_write : last_read_enable),
    .write  (last_select),
    .addr   (last_select ? complete_addr : last_read_addr),
    .wdata  (complete_wdata),
    .rdata  (profile0_rdata)
  );

  hsr_sram_1p_256x32 u_profile1 (
    .clk    (clk),
    .enable (last_select ? last_read_enable : complete_write),
    .write  (~last_select),
    .addr   (last_select ? last_read_addr : complete_addr),
    .wdata  (complete_wdata),
    .rdata  (profile1_rdata)
  );

  // Capture both outputs and select after the flops, to keep the mux out of the access path
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      profile0_word <= 32'd0;
      profile1_word <= 32'd0;
    end else begin
      profile0_word <= profile0_rdata;
      profile1_word <= profile1_rdata;
    end
  end

  wire [31:0] last_rdata = last_select ? profile1_word : profile0_word;

  // Frame control. A frame is set up once the previous estimate has left, and a
  // new first pixel also restarts a frame that never reached its last pixel.
  wire frame_setup = ~scan_start & frame_pending & ~(frame_open & frame_complete);
  wire emit = ~scan_start & frame_open & frame_complete & (~sad_active | fit_ready);
  wire restart = scan_start | frame_setup;

  // SAD and minimum
  hsr_motion_sad u_sad (
    .clk              (clk),
    .rst_n            (rst_n),
    .abort            (scan_start),
    .setup            (frame_setup),
    .enable           (last_valid),
    .profile_valid    (profile_valid),
    .profile_column   (profile_column),
    .profile_value    (profile_value),
    .last_read_enable (last_read_enable),
    .last_read_addr   (last_read_addr),
    .last_rdata       (last_rdata),
    .shift_previous   (shift_previous),
    .scan_done        (scan_done),
    .best_shift       (best_shift),
    .sad_low          (sad_low),
    .sad_best         (sad_best),
    .sad_high         (sad_high)
  );

  // Parabola fit
  hsr_motion_fit u_fit (
    .clk        (clk),
    .rst_n      (rst_n),
    .abort      (restart),
    .start      (scan_done),
    .best_shift (best_shift),
    .sad_low    (sad_low),
    .sad_best   (sad_best),
    .sad_high   (sad_high),
    .done       (fit_done),
    .increment  (increment)
  );

  // Track the frame from its first pixel to its estimate
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pending <= 1'b0;
      frame_open <= 1'b0;
      frame_complete <= 1'b0;
      frame_bad <= 1'b0;
      sad_active <= 1'b0;
      fit_ready <= 1'b0;
    end else if (scan_start) begin
      frame_pending <= 1'b0;
      frame_open <= 1'b0;
      frame_complete <= 1'b0;
      fit_ready <= 1'b0;
    end else begin
      if (frame_begin)
        frame_pending <= 1'b1;
      else if (frame_setup)
        frame_pending <= 1'b0;

      if (frame_setup) begin
        frame_open <= 1'b1;
        frame_complete <= 1'b0;
        sad_active <= last_valid;
        fit_ready <= 1'b0;
      end else if (emit) begin
        frame_open <= 1'b0;
        frame_complete <= 1'b0;
        fit_ready <= 1'b0;
      end else begin
        if (frame_open & profile_valid & profile_last) begin
          frame_complete <= 1'b1;
          frame_bad <= profile_bad;
        end
        if (fit_done)
          fit_ready <= 1'b1;
      end
    end
  end

  // Issue the estimate
  //
  // Cycle budget from arr_last in cycle T with back-to-back arrivals: column
  // 495 arrives at T-16 and its differences are added at T-9 (input, two
  // adder, wait, add, profile and difference stages), so the scan runs from
  // T-8 to T+24. The fit runs from T+25 to T+32, fit_ready is set at T+34 and
  // est_valid is high at T+35, against 64 allowed. Bad and first frames only
  // wait for the last pixel to leave the profile pipeline (T+8).
  wire [13:0] offset_next = offset_previous + {{4{increment[9]}}, increment};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
      est_good <= 1'b0;
      est_first <= 1'b0;
      est_offset <= 14'd0;
      est_shift <= 10'd0;
      last_valid <= 1'b0;
      last_select <= 1'b0;
      offset_previous <= 14'd0;
      shift_previous <= 6'd0;
    end else if (scan_start) begin
      est_valid <= 1'b0;
      last_valid <= 1'b0;
      offset_previous <= 14'd0;
      shift_previous <= 6'd0;
    end else begin
      est_valid <= emit;
      if (emit) begin
        est_good <= ~frame_bad;
        est_first <= ~frame_bad & ~sad_active;
        if (frame_bad) begin
          est_offset <= offset_previous;
          est_shift <= 10'd0;
        end else if (!sad_active) begin
          est_offset <= 14'd0;
          est_shift <= 10'd0;
          offset_previous <= 14'd0;
          last_valid <= 1'b1;
          last_select <= ~last_select;
        end else begin
          est_offset <= offset_next;
          est_shift <= increment;
          offset_previous <= offset_next;
          shift_previous <= best_shift;
          last_select <= ~last_select;
        end
      end
    end
  end

  // Keep the clock on until est_valid has fallen again
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      busy <= 1'b0;
    else
      busy <= arr_valid | pipe_busy | frame_pending | frame_open | est_valid | scan_start;
  end

endmodule
