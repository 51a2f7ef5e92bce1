// Motion estimator unit testbench
`timescale 1ns / 1ps

module tb_hsr_motion;

  localparam TEXTURE  = 0;
  localparam FLAT     = 1;
  localparam PERIODIC = 2;
  localparam NOISE    = 3;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         scan_start = 1'b0;
  reg         arr_valid = 1'b0;
  reg  [9:0]  arr_index = 10'd0;
  reg  [95:0] arr_data = 96'd0;
  reg         arr_last = 1'b0;
  reg         arr_bad = 1'b0;
  wire        est_valid;
  wire        est_good;
  wire        est_first;
  wire [13:0] est_offset;
  wire [9:0]  est_shift;
  wire        busy;

  hsr_motion dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_start (scan_start),
    .arr_valid  (arr_valid),
    .arr_index  (arr_index),
    .arr_data   (arr_data),
    .arr_last   (arr_last),
    .arr_bad    (arr_bad),
    .est_valid  (est_valid),
    .est_good   (est_good),
    .est_first  (est_first),
    .est_offset (est_offset),
    .est_shift  (est_shift),
    .busy       (busy)
  );

  always #3.90625 clk = ~clk;

  // Reference state, from the Motion section of the specification
  int          model_last_valid;
  int          model_last [512];
  int          model_offset;
  int          model_shift_previous;
  int          expect_good [$];
  int          expect_first [$];
  int          expect_offset [$];
  int          expect_shift [$];
  string       expect_name [$];

  int          errors = 0;
  int          estimates = 0;
  int          cycle = 0;
  int          last_cycle = 0;
  int          worst_latency = 0;
  int          value_ties = 0;
  int          distance_ties = 0;
  int          fractions = 0;
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int hash12(int position, int row, int seed);
    int unsigned value;
    value = position * 32'h9E37_79B1 + row * 32'h85EB_CA6B + seed * 32'hC2B2_AE35;
    value ^= value >> 15;
    value *= 32'h2C1B_3C6D;
    value ^= value >> 12;
    return int'(value & 32'hFFF);
  endfunction

  // Scene value at half-column position u, odd positions interpolated
  function automatic int pixel(int mode, int shift, int row, int column, int seed);
    int u;
    u = 2 * column + shift;
    case (mode)
      TEXTURE:  pixel = u[0] ? (hash12(u >> 1, row, seed) + hash12((u >> 1) + 1, row, seed)) / 2
                             : hash12(u >> 1, row, seed);
      FLAT:     pixel = 1000 + 37 * row;
      PERIODIC: pixel = hash12((u >> 1) & 7, row, seed);
      default:  pixel = hash12(u + 7919, row, seed + 1);
    endcase
  endfunction

  // Work out the expected estimate of one frame
  task automatic model_frame(string name, int mode, int shift, int seed, int bad);
    int profile [512];
    longint sad [33];
    longint minimum;
    longint a;
    longint b;
    longint m;
    longint den;
    longint magnitude;
    int best;
    int best_distance;
    int count_minimum;
    int count_distance;
    int fraction;
    int increment;
    for (int c = 0; c < 512; c++) begin
      profile[c] = 0;
      for (int r = 0; r < 16; r++)
        profile[c] += pixel(mode, shift, r, c, seed);
    end
    expect_name.push_back(name);
    if (bad) begin
      expect_good.push_back(0);
      expect_first.push_back(0);
      expect_offset.push_back(model_offset);
      expect_shift.push_back(0);
      return;
    end
    if (!model_last_valid) begin
      expect_good.push_back(1);
      expect_first.push_back(1);
      expect_offset.push_back(0);
      expect_shift.push_back(0);
      model_offset = 0;
      model_last_valid = 1;
      model_last = profile;
      return;
    end

    // SAD over the 33 shifts
    for (int s = -16; s <= 16; s++) begin
      sad[s + 16] = 0;
      for (int c = 16; c <= 495; c++)
        sad[s + 16] += (profile[c] > model_last[c + s]) ? profile[c] - model_last[c + s]
                                                        : model_last[c + s] - profile[c];
    end

    // Minimum, then nearest to the previous shift, then the smaller shift
    minimum = sad[0];
    for (int s = 0; s < 33; s++)
      if (sad[s] < minimum)
        minimum = sad[s];
    best = 99;
    best_distance = 99;
    count_minimum = 0;
    for (int s = -16; s <= 16; s++)
      if (sad[s + 16] == minimum) begin
        count_minimum++;
        if ((s > model_shift_previous ? s - model_shift_previous : model_shift_previous - s) < best_distance) begin
          best = s;
          best_distance = s > model_shift_previous ? s - model_shift_previous : model_shift_previous - s;
        end
      end
    count_distance = 0;
    for (int s = -16; s <= 16; s++)
      if (sad[s + 16] == minimum && (s > model_shift_previous ? s - model_shift_previous : model_shift_previous - s) == best_distance)
        count_distance++;
    if (count_minimum > 1)
      value_ties++;
    if (count_distance > 1)
      distance_ties++;

    // Parabola through the minimum and its neighbours
    fraction = 0;
    if (best > -16 && best < 16) begin
      a = sad[best + 15];
      m = sad[best + 16];
      b = sad[best + 17];
      den = a + b - 2 * m;
      if (den != 0) begin
        magnitude = ((16 * (a > b ? a - b : b - a)) + den) / (2 * den);
        fraction = (a > b) ? int'(magnitude) : (a < b ? -int'(magnitude) : 0);
      end
    end
    if (fraction != 0)
      fractions++;
    increment = 16 * best + fraction;
    model_offset = (model_offset + increment) & 16'h3FFF;
    model_shift_previous = best;
    model_last = profile;
    expect_good.push_back(1);
    expect_first.push_back(0);
    expect_offset.push_back(model_offset);
    expect_shift.push_back(increment & 10'h3FF);
    $display("  model %s: s* %0d, d16 %0d, D %0d, O %0d, SAD minimum %0d", name, best, fraction, increment, model_offset, minimum);
  endtask

  task automatic model_scan_start();
    model_last_valid = 0;
    model_offset = 0;
    model_shift_previous = 0;
  endtask

  // Send arrivals, with a bubble before each one at the given percentage
  task automatic send(int mode, int shift, int seed, int bad, int bubble_percent, int count);
    for (int n = 0; n < count; n++) begin
      while ((next_random() % 100) < bubble_percent) begin
        @(posedge clk);
        arr_valid <= 1'b0;
        arr_last <= 1'b0;
        arr_bad <= 1'b0;
      end
      @(posedge clk);
      arr_valid <= 1'b1;
      arr_index <= n[9:0];
      for (int k = 0; k < 8; k++)
        arr_data[12 * k +: 12] <= pixel(mode, shift, 2 * k + n / 512, n % 512, seed);
      arr_last <= (n == 1023);
      arr_bad <= (n == 1023) && bad;
    end
    @(posedge clk);
    arr_valid <= 1'b0;
    arr_last <= 1'b0;
    arr_bad <= 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic frame(string name, int mode, int shift, int seed, int bad, int bubble_percent);
    $display("frame %s: mode %0d, shift %0d half columns, bad %0d, bubbles %0d%%", name, mode, shift, bad, bubble_percent);
    model_frame(name, mode, shift, seed, bad);
    send(mode, shift, seed, bad, bubble_percent, 1024);
    idle(84);
  endtask

  task automatic pulse_scan_start();
    @(posedge clk);
    scan_start <= 1'b1;
    @(posedge clk);
    scan_start <= 1'b0;
    model_scan_start();
  endtask

  // Check every estimate against the model, in order
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && ($isunknown(est_valid) || $isunknown(busy) || (est_valid && $isunknown({est_good, est_first, est_offset, est_shift})))) begin
      $display("ERROR: unknown output at cycle %0d", cycle);
      errors <= errors + 1;
    end
    if (arr_valid && arr_last)
      last_cycle <= cycle;
    if (est_valid) begin
      estimates <= estimates + 1;
      if (expect_good.size() == 0) begin
        $display("ERROR: unexpected estimate at cycle %0d", cycle);
        errors <= errors + 1;
      end else begin
        if (est_good !== expect_good[0][0] || est_first !== expect_first[0][0] ||
            est_offset !== expect_offset[0][13:0] || est_shift !== expect_shift[0][9:0]) begin
          $display("ERROR: %s: got good %b first %b offset %0d shift %0d, expected good %0d first %0d offset %0d shift %0d",
                   expect_name[0], est_good, est_first, est_offset, est_shift,
                   expect_good[0], expect_first[0], expect_offset[0], expect_shift[0]);
          errors <= errors + 1;
        end else begin
          $display("  estimate %s: good %b first %b offset %0d shift %0d after %0d cycles", expect_name[0],
                   est_good, est_first, est_offset, $signed(est_shift), cycle - last_cycle);
        end
        if (cycle - last_cycle > 64) begin
          $display("ERROR: %s: estimate %0d cycles after arr_last", expect_name[0], cycle - last_cycle);
          errors <= errors + 1;
        end
        if (!busy) begin
          $display("ERROR: %s: busy low with est_valid", expect_name[0]);
          errors <= errors + 1;
        end
        if (cycle - last_cycle > worst_latency)
          worst_latency <= cycle - last_cycle;
        void'(expect_good.pop_front());
        void'(expect_first.pop_front());
        void'(expect_offset.pop_front());
        void'(expect_shift.pop_front());
        void'(expect_name.pop_front());
      end
    end
  end

  initial begin
    model_scan_start();
    idle(5);
    rst_n <= 1'b1;
    idle(5);

    $display("scan 1");
    pulse_scan_start();
    idle(10);
    frame("first", TEXTURE, 0, 1, 0, 0);
    frame("plus16", TEXTURE, 32, 1, 0, 0);
    frame("minus16", TEXTURE, 0, 1, 0, 25);
    frame("still", TEXTURE, 0, 1, 0, 10);
    frame("plus3.5", TEXTURE, 7, 1, 0, 0);
    frame("bad", NOISE, 0, 5, 1, 0);
    frame("plus2", TEXTURE, 11, 1, 0, 30);
    frame("flat1", FLAT, 0, 1, 0, 5);
    frame("flat2", FLAT, 0, 1, 0, 0);

    $display("abandoned frame, then scan 2");
    send(TEXTURE, 3, 2, 0, 10, 700);
    idle(20);
    pulse_scan_start();
    idle(30);
    frame("bad_first", TEXTURE, 0, 3, 1, 0);
    frame("periodic1", PERIODIC, 0, 4, 0, 0);
    frame("periodic2", PERIODIC, 8, 4, 0, 0);
    frame("texture", TEXTURE, 0, 6, 0, 0);
    frame("plus2.5", TEXTURE, 5, 6, 0, 15);
    frame("minus1.5", TEXTURE, 2, 6, 0, 0);

    $display("scan start during a scan of the minimum, then scan 3");
    send(TEXTURE, 9, 6, 0, 0, 1024);
    idle(12);
    pulse_scan_start();
    idle(80);
    frame("restart", TEXTURE, 0, 7, 0, 20);
    frame("plus5", TEXTURE, 10, 7, 0, 20);
    idle(20);

    // Check the end state
    if (expect_good.size() != 0) begin
      $display("ERROR: %0d estimates missing", expect_good.size());
      errors++;
    end
    if (busy) begin
      $display("ERROR: busy still high when idle");
      errors++;
    end
    if (value_ties == 0 || distance_ties == 0 || fractions == 0) begin
      $display("ERROR: cases not reached: value ties %0d, distance ties %0d, fractions %0d", value_ties, distance_ties, fractions);
      errors++;
    end
    $display("estimates %0d, worst latency %0d cycles, value ties %0d, distance ties %0d, fractions %0d",
             estimates, worst_latency, value_ties, distance_ties, fractions);
    if (errors == 0)
      $display("PASS");
    else
      $fatal(1, "FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #3000000;
    $fatal(1, "FAIL: watchdog");
  end

endmodule
