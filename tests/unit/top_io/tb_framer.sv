// Capture, FIFO and framer unit bench
`timescale 1ns/1ps

module tb_framer;

  localparam int GOOD  = 0;
  localparam int BAD   = 1;
  localparam int ABORT = 2;
  localparam int NOT_GOOD = 3;

  logic pix_clk = 1'b0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 pix_clk = ~pix_clk;
  always #3.90625 clk = ~clk;

  // Sensor side
  logic [95:0] lane_data = '0;
  logic [7:0]  lane_line_valid = '0;
  logic [7:0]  lane_frame_valid = '0;

  // Core side
  logic ctrl_enable = 1'b0;
  logic ctrl_train = 1'b0;
  logic core_busy_flush = 1'b0;
  logic arr_ready = 1'b0;
  logic stall = 1'b0;

  wire         capture_write;
  wire [101:0] capture_entry;
  wire         capture_full;
  wire         entry_valid;
  wire [101:0] entry;
  wire         entry_pop;
  wire         train_valid;
  wire         arr_valid;
  wire [9:0]   arr_index;
  wire [95:0]  arr_data;
  wire         arr_last;
  wire         arr_bad;
  wire         arr_abort;
  wire         ev_bad_frame;
  wire         ev_scan_end;

  hsr_capture u_capture (
    .pix_clk          (pix_clk),
    .pix_rst_n        (rst_n),
    .lane_data        (lane_data),
    .lane_line_valid  (lane_line_valid),
    .lane_frame_valid (lane_frame_valid),
    .entry_write      (capture_write),
    .entry            (capture_entry),
    .entry_full       (capture_full)
  );

  hsr_async_fifo #(
    .WIDTH (102)
  ) u_fifo (
    .write_clk    (pix_clk),
    .write_rst_n  (rst_n),
    .write_enable (capture_write),
    .write_data   (capture_entry),
    .write_full   (capture_full),
    .read_clk     (clk),
    .read_rst_n   (rst_n),
    .read_enable  (entry_pop),
    .read_data    (entry),
    .read_valid   (entry_valid)
  );

  hsr_framer u_framer (
    .clk             (clk),
    .rst_n           (rst_n),
    .ctrl_enable     (ctrl_enable),
    .ctrl_train      (ctrl_train),
    .core_busy_flush (core_busy_flush),
    .entry_valid     (entry_valid),
    .entry           (entry),
    .entry_pop       (entry_pop),
    .train_valid     (train_valid),
    .arr_valid       (arr_valid),
    .arr_index       (arr_index),
    .arr_data        (arr_data),
    .arr_last        (arr_last),
    .arr_bad         (arr_bad),
    .arr_abort       (arr_abort),
    .arr_ready       (arr_ready),
    .ev_bad_frame    (ev_bad_frame),
    .ev_scan_end     (ev_scan_end)
  );

  // Core model: light random back-pressure, and a flush after each scan end
  int flush_left = 0;

  always @(negedge clk) begin
    arr_ready = !core_busy_flush && !stall && ($urandom_range(99) < 95);
  end

  always @(posedge clk) begin
    if (arr_abort)
      flush_left <= 40;
    else if (flush_left > 0)
      flush_left <= flush_left - 1;
    core_busy_flush <= arr_abort || flush_left > 1;
  end

  // Record arrivals
  typedef struct {
    int          index;
    logic [95:0] data;
    logic        last;
    logic        bad;
  } arrival_t;

  arrival_t arrivals [$];
  int aborts = 0;
  int bad_events = 0;
  int train_words = 0;
  int errors = 0;

  always @(posedge clk) begin
    if (arr_valid && arr_ready)
      arrivals.push_back('{int'(arr_index), arr_data, arr_last, arr_bad});
    if (arr_abort)
      aborts++;
    if (ev_bad_frame)
      bad_events++;
    if (train_valid && entry_pop)
      train_words++;
  end

  // Pixel of lane k on a line and column of a frame
  function automatic logic [11:0] pixel(int frame, int line, int column, int lane);
    return 12'((frame * 37 + line * 512 + column + lane * 101) & 12'hFFF);
  endfunction

  function automatic logic [95:0] word(int frame, int line, int column);
    logic [95:0] data;
    for (int lane = 0; lane < 8; lane++)
      data[12 * lane +: 12] = pixel(frame, line, column, lane);
    return data;
  endfunction

  // Drive one pixel clock, optionally inverting the valids of some lanes
  int          cycle;
  int          disagree_at;
  logic [7:0]  disagree_lanes;
  logic        disagree_frame;

  task automatic drive(logic [95:0] data, logic line_on, logic frame_on);
    logic [7:0] line_valid;
    logic [7:0] frame_valid;
    line_valid = {8{line_on}};
    frame_valid = {8{frame_on}};
    if (cycle >= disagree_at && cycle < disagree_at + 3) begin
      if (disagree_frame)
        frame_valid ^= disagree_lanes;
      else
        line_valid ^= disagree_lanes;
    end
    @(posedge pix_clk);
    #2;
    lane_data = line_on ? data : {$urandom(), $urandom(), $urandom()};
    lane_line_valid = line_valid;
    lane_frame_valid = frame_valid;
    cycle++;
  endtask

  task automatic send_line(int frame, int line, int length);
    for (int column = 0; column < length; column++)
      drive(word(frame, line, column), 1'b1, 1'b1);
  endtask

  // Frame with two lines of the given lengths and extra 512-pixel lines
  task automatic send_frame(int frame, int first, int second, int extra);
    cycle = 0;
    repeat (2) drive('0, 1'b0, 1'b1);
    send_line(frame, 0, first);
    if (second > 0) begin
      repeat (2) drive('0, 1'b0, 1'b1);
      send_line(frame, 1, second);
    end
    for (int line = 2; line < 2 + extra; line++) begin
      repeat (2) drive('0, 1'b0, 1'b1);
      send_line(frame, line, 512);
    end
    repeat (2) drive('0, 1'b0, 1'b1);
    repeat (60) drive('0, 1'b0, 1'b0);
    disagree_at = -100;
  endtask

  // Compare what the framer gave for one frame
  task automatic check_frame(string name, int frame, int expect_kind, int pad_from, int aborts_before);
    int  count;
    bool_check: begin
      if (expect_kind == ABORT || (expect_kind == NOT_GOOD && aborts > aborts_before)) begin
        if (aborts != aborts_before + 1) begin
          $display("FAIL: %s: %0d scan ends, expected 1", name, aborts - aborts_before);
          errors++;
        end
        foreach (arrivals[i])
          if (arrivals[i].last) begin
            $display("FAIL: %s: last pixel given for an abandoned frame", name);
            errors++;
          end
        arrivals.delete();
        disable bool_check;
      end
      if (aborts != aborts_before) begin
        $display("FAIL: %s: unexpected scan end", name);
        errors++;
      end
      count = arrivals.size();
      if (count != 1024) begin
        $display("FAIL: %s: %0d arrivals, expected 1024", name, count);
        errors++;
      end
      foreach (arrivals[i]) begin
        logic [95:0] expected;
        expected = (i >= pad_from) ? 96'd0 : word(frame, i / 512, i % 512);
        if (arrivals[i].index != i || arrivals[i].data !== expected || arrivals[i].last != (i == 1023)) begin
          $display("FAIL: %s: arrival %0d has index %0d last %0b data %h, expected %h",
                   name, i, arrivals[i].index, arrivals[i].last, arrivals[i].data, expected);
          errors++;
          break;
        end
      end
      if (count > 0 && arrivals[count - 1].bad != (expect_kind != GOOD)) begin
        $display("FAIL: %s: bad flag %0b with the last pixel", name, arrivals[count - 1].bad);
        errors++;
      end
      arrivals.delete();
    end
    $display("  %-40s done", name);
  endtask

  int frame = 0;

  // Stall the core 100 pixel clocks after the main sequence arms it
  logic stall_armed = 1'b0;

  initial begin
    wait (stall_armed);
    repeat (100) @(posedge pix_clk);
    stall = 1'b1;
    repeat (50) @(posedge clk);
    stall = 1'b0;
  end

  task automatic run_case(string name, int first, int second, int extra, int expect_kind, int pad_from);
    int aborts_before;
    aborts_before = aborts;
    send_frame(frame, first, second, extra);
    repeat (200) @(posedge clk);
    check_frame(name, frame, expect_kind, pad_from, aborts_before);
    frame++;
  endtask

  initial begin
    disagree_at = -100;
    disagree_lanes = '0;
    disagree_frame = 1'b0;
    repeat (5) @(posedge pix_clk);
    rst_n = 1'b1;
    repeat (5) @(posedge pix_clk);
    ctrl_enable = 1'b1;

    $display("Frames while enabled");
    run_case("good frame", 512, 512, 0, GOOD, 1024);
    run_case("first line 520 pixels", 520, 512, 0, BAD, 1024);
    run_case("second line 530 pixels", 512, 530, 0, BAD, 1024);
    run_case("third line", 512, 512, 1, BAD, 1024);
    run_case("second line short by 10", 512, 502, 0, BAD, 1014);
    run_case("second line short by 64", 512, 448, 0, BAD, 960);
    run_case("second line short by 65", 512, 447, 0, ABORT, 1024);
    run_case("good frame after a scan end", 512, 512, 0, GOOD, 1024);
    run_case("first line short by 12", 500, 512, 0, ABORT, 1024);
    run_case("no second line", 512, 0, 0, ABORT, 1024);
    run_case("second line short by 12 with a third line", 512, 500, 1, BAD, 1012);
    run_case("good frame", 512, 512, 0, GOOD, 1024);

    disagree_at = 300;
    disagree_lanes = 8'h20;
    disagree_frame = 1'b0;
    run_case("lane 5 line valid off for 3 clocks", 512, 512, 0, BAD, 1024);

    disagree_at = 1028;
    disagree_lanes = 8'h81;
    disagree_frame = 1'b1;
    run_case("lanes 0 and 7 frame valid skewed", 512, 512, 0, BAD, 1024);
    run_case("good frame", 512, 512, 0, GOOD, 1024);

    // Hold the core off for 50 cycles in the first line, so the FIFO overflows
    stall_armed = 1'b1;
    run_case("FIFO overflow in the first line", 512, 512, 0, NOT_GOOD, 1024);
    run_case("good frame after the overflow", 512, 512, 0, GOOD, 1024);

    if (bad_events != 8) begin
      $display("FAIL: %0d bad-frame events, expected 8", bad_events);
      errors++;
    end

    $display("Training");
    ctrl_train = 1'b1;
    send_frame(frame, 512, 512, 0);
    repeat (100) @(posedge clk);
    if (arrivals.size() != 0 || train_words != 1024) begin
      $display("FAIL: training gave %0d arrivals and %0d checker words", arrivals.size(), train_words);
      errors++;
    end
    ctrl_train = 1'b0;
    frame++;

    $display("Disabled");
    ctrl_enable = 1'b0;
    send_frame(frame, 512, 512, 0);
    repeat (100) @(posedge clk);
    if (arrivals.size() != 0) begin
      $display("FAIL: %0d arrivals while disabled", arrivals.size());
      errors++;
    end
    frame++;
    ctrl_enable = 1'b1;
    run_case("good frame after enable", 512, 512, 0, GOOD, 1024);

    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
