// Slice testbench at the ports
`timescale 1ns / 1ps

module tb_slice_ports;

  localparam int FRAMES = 12;

  // Cycles from a pair's release in the reference to its result, past which it counts as lost
  localparam int RESULT_DUE_CYCLES = 64;

  // Cycles after a clear step in which result_row may still carry the row bit of a
  // dropped word, because the row bits of divider A move on without the valid bits
  localparam int CLEAR_ROW_CYCLES = 24;

  // Offset of each frame in 1/16 column
  int frame_column [FRAMES] = '{0, 2, 0, 9, 18, 27, 25, 23, 23, 23, 24, 20};
  int frame_fraction [FRAMES] = '{0, 5, 11, 0, 3, 15, 8, 8, 1, 0, 12, 6};

  // Bubbles between steps, in percent of the steps, for each frame
  int frame_bubbles [FRAMES] = '{0, 0, 30, 0, 0, 50, 0, 10, 0, 0, 25, 0};

  // Stored frames whose pass flips frame_init after its first step. The slice
  // must keep the mode that frame_start latched, although the core never sends this.
  bit frame_init_flipped [FRAMES] = '{0, 1, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0};

  real         period_ns = 8.0;
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        active = 1'b0;
  logic        lane_valid = 1'b0;
  logic        lane_store = 1'b0;
  logic        lane_phase = 1'b0;
  logic        lane_read = 1'b0;
  logic [8:0]  lane_addr = '0;
  logic [1:0]  lane_slot = '0;
  logic [23:0] lane_data = '0;
  logic        frame_start = 1'b0;
  logic        frame_init = 1'b0;
  logic        frame_clear = 1'b0;
  logic        col_valid = 1'b0;
  logic [2:0]  col_index = '0;
  logic [9:0]  col_x = '0;
  logic [5:0]  col_share_left = '0;
  logic [5:0]  col_share_right = '0;
  logic        col_left_en = 1'b0;
  logic        col_right_en = 1'b0;
  logic        col_left_first = 1'b0;
  logic        col_left_finish = 1'b0;
  logic        col_right_finish = 1'b0;
  logic [15:0] col_left_tag = '0;
  logic [15:0] col_right_tag = '0;
  logic        col_drain = 1'b0;
  logic [1:0]  result_valid;
  logic        result_row;
  logic [31:0] result_value;
  logic [31:0] result_tag;
  logic        result_saturated;
  logic [1:0]  scan_out;

  // Take the sign-off's clock period where it is given
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  hsr_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .active           (active),
    .lane_valid       (lane_valid),
    .lane_store       (lane_store),
    .lane_phase       (lane_phase),
    .lane_read        (lane_read),
    .lane_addr        (lane_addr),
    .lane_slot        (lane_slot),
    .lane_data        (lane_data),
    .frame_start      (frame_start),
    .frame_init       (frame_init),
    .frame_clear      (frame_clear),
    .col_valid        (col_valid),
    .col_index        (col_index),
    .col_x            (col_x),
    .col_share_left   (col_share_left),
    .col_share_right  (col_share_right),
    .col_left_en      (col_left_en),
    .col_right_en     (col_right_en),
    .col_left_first   (col_left_first),
    .col_left_finish  (col_left_finish),
    .col_right_finish (col_right_finish),
    .col_left_tag     (col_left_tag),
    .col_right_tag    (col_right_tag),
    .col_drain        (col_drain),
    .result_valid     (result_valid),
    .result_row       (result_row),
    .result_value     (result_value),
    .result_tag       (result_tag),
    .result_saturated (result_saturated),
    .scan_en          (1'b0),
    .scan_in          (2'b00),
    .scan_out         (scan_out)
  );

  // Column table
  int weight [512];
  int band [512];

  // Reference state of the delay path
  logic [47:0] model_memory [512];
  logic [11:0] model_first [2];
  logic [47:0] model_buffer [4];

  // Reference banks, indexed [lane][row][x mod 512]
  int model_sum [2][2][512];
  int model_weight [2][2][512];
  bit model_init;

  typedef struct {
    bit        row;
    bit [1:0]  valid;
    int        sum [2];
    int        weight [2];
    bit [15:0] tag;
    realtime   step_time;
    realtime   release_time;
  } entry_t;

  entry_t model_queue [2][$];
  entry_t expected [$];

  // Part of the run that an error is reported against
  string section = "reset";

  // Raise frame_clear at random in the bubbles between steps
  bit clear_in_bubbles = 1'b0;

  // Counters
  int errors = 0;
  int checks = 0;
  int results_seen = 0;
  int saturated_expected = 0;
  int saturated_seen = 0;
  int double_finish_steps = 0;
  int drain_finishes = 0;
  int cleared_entries = 0;
  int clear_cycles = 0;
  int steps_driven = 0;
  int row_checks = 0;
  int reset_dropped = 0;
  longint clear_cycle = -1000;
  int latency_min = 1000000;
  int latency_max = 0;
  int release_latency_max = 0;
  longint cycle = 0;

  function automatic int pixel_of(int frame, int lane, int line, int column);
    int value;
    value = (frame * 733 + lane * 1709 + line * 2897 + column * 131 + (column * column) % 97) % 4096;
    if ((column % 37) == 5)
      value = 4095;
    return value;
  endfunction

  function automatic int rotate_right(int value, int amount);
    int result;
    result = value;
    for (int i = 0; i < amount; i++)
      result = ((result & 1) << 8) | (result >> 1);
    return result;
  endfunction

  function automatic int divide(int sum, int weight_sum);
    longint quotient;
    quotient = (longint'(sum) * 16) / weight_sum;
    if (quotient > 65535)
      quotient = 65535;
    return int'(quotient);
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at cycle %0d (%s): %s", cycle, section, message);
  endtask

  // Apply one step to the reference
  task automatic model_step(
    bit store, bit phase, bit read, int addr, int slot, logic [23:0] data,
    bit start, bit init, bit col, int index, int x, int share_left, int share_right,
    bit left_en, bit right_en, bit left_first, bit left_finish, bit right_finish,
    logic [15:0] left_tag, logic [15:0] right_tag, bit drain, output int pixel [2]);
    logic [47:0] word;
    entry_t finished [$];
    bit saturated;

    if (start)
      model_init = init;

    word = model_buffer[{index[2], index[0]}];
    pixel[0] = index[1] ? int'(word[23:12]) : int'(word[11:0]);
    pixel[1] = index[1] ? int'(word[47:36]) : int'(word[35:24]);

    saturated = 1'b0;
    if (drain) begin
      entry_t entry;
      entry.row = index[0];
      entry.tag = left_tag;
      entry.valid = '0;
      for (int lane = 0; lane < 2; lane++) begin
        int xi = x % 512;
        entry.sum[lane] = model_sum[lane][index[0]][xi];
        entry.weight[lane] = model_weight[lane][index[0]][xi];
        entry.valid[lane] = model_weight[lane][index[0]][xi] != 0;
      end
      if (entry.valid != 0) begin
        finished.push_back(entry);
        drain_finishes++;
      end
    end else if (col) begin
      for (int side = 0; side < 2; side++) begin
        bit enable = side == 0 ? left_en : right_en;
        bit first = side == 0 ? left_first : 1'b1;
        bit finish = side == 0 ? left_finish : right_finish;
        int share = side == 0 ? share_left : share_right;
        int xi = (x + side) % 512;
        entry_t entry;
        if (!enable)
          continue;
        entry.row = index[0];
        entry.tag = side == 0 ? left_tag : right_tag;
        entry.valid = '0;
        for (int lane = 0; lane < 2; lane++) begin
          int old_sum = model_sum[lane][index[0]][xi];
          int old_weight = model_weight[lane][index[0]][xi];
          int product = pixel[lane] * share;
          entry.sum[lane] = old_sum;
          entry.weight[lane] = old_weight;
          if (first && (model_init || finish)) begin
            if (!model_init && finish && old_weight != 0)
              entry.valid[lane] = 1'b1;
            model_sum[lane][index[0]][xi] = product;
            model_weight[lane][index[0]][xi] = share;
          end else if (old_weight + share > 1023) begin
            saturated = 1'b1;
          end else begin
            model_sum[lane][index[0]][xi] = old_sum + product;
            model_weight[lane][index[0]][xi] = old_weight + share;
          end
        end
        if (entry.valid != 0)
          finished.push_back(entry);
      end
      if (finished.size() == 2)
        double_finish_steps++;
    end

    foreach (finished[i]) begin
      finished[i].step_time = $realtime;
      model_queue[finished[i].row].push_back(finished[i]);
    end
    while (model_queue[0].size() > 0 && model_queue[1].size() > 0) begin
      entry_t first_row = model_queue[0].pop_front();
      entry_t second_row = model_queue[1].pop_front();
      first_row.release_time = $realtime;
      second_row.release_time = $realtime;
      expected.push_back(first_row);
      expected.push_back(second_row);
    end
    if (saturated)
      saturated_expected++;

    if (store && !phase) begin
      model_first[0] = data[11:0];
      model_first[1] = data[23:12];
    end
    if (store && phase)
      model_memory[addr] = {data[23:12], model_first[1], data[11:0], model_first[0]};
    if (read && !phase)
      model_buffer[slot] = model_memory[addr];
  endtask

  // Drive one cycle with lane_valid low and the other inputs at random. The slice
  // must read none of them, frame_clear included.
  task automatic no_step(bit clear);
    @(negedge clk);
    lane_valid  = 1'b0;
    lane_store  = 1'($urandom);
    lane_phase  = 1'($urandom);
    lane_read   = 1'($urandom);
    lane_addr   = 9'($urandom);
    frame_start = 1'($urandom);
    frame_init  = 1'($urandom);
    frame_clear = clear;
    col_x       = 10'($urandom);
    col_drain   = 1'($urandom);
    col_valid   = 1'($urandom);
    if (clear)
      clear_cycles++;
  endtask

  // Drive one step and apply it to the reference
  task automatic step(
    bit store, bit phase, bit read, int addr, int slot, logic [23:0] data,
    bit start, bit init, bit col, int index, int x, int share_left, int share_right,
    bit left_en, bit right_en, bit left_first, bit left_finish, bit right_finish,
    logic [15:0] left_tag, logic [15:0] right_tag, bit drain, int bubbles,
    output int pixel [2]);
    while (bubbles > 0 && $urandom_range(99) < bubbles) begin
      if (clear_in_bubbles) begin
        no_step(1'($urandom));
      end else begin
        @(negedge clk);
        lane_valid = 1'b0;
        lane_addr = 9'($urandom);
        col_x = 10'($urandom);
        col_drain = 1'($urandom);
        col_valid = 1'($urandom);
      end
    end
    @(negedge clk);
    lane_valid       = 1'b1;
    lane_store       = store;
    lane_phase       = phase;
    lane_read        = read;
    lane_addr        = 9'(addr);
    lane_slot        = 2'(slot);
    lane_data        = data;
    frame_start      = start;
    frame_init       = init;
    frame_clear      = 1'b0;
    col_valid        = col;
    col_index        = 3'(index);
    col_x            = 10'(x);
    col_share_left   = 6'(share_left);
    col_share_right  = 6'(share_right);
    col_left_en      = left_en;
    col_right_en     = right_en;
    col_left_first   = left_first;
    col_left_finish  = left_finish;
    col_right_finish = right_finish;
    col_left_tag     = left_tag;
    col_right_tag    = right_tag;
    col_drain        = drain;
    model_step(store, phase, read, addr, slot, data, start, init, col, index, x,
               share_left, share_right, left_en, right_en, left_first, left_finish,
               right_finish, left_tag, right_tag, drain, pixel);
    steps_driven++;
  endtask

  task automatic idle(int cycles);
    @(negedge clk);
    lane_valid = 1'b0;
    frame_clear = 1'b0;
    col_valid  = 1'b0;
    col_drain  = 1'b0;
    repeat (cycles) @(posedge clk);
  endtask

  // Run one frame period: store frame `frame` (if any) and process the stored one
  task automatic frame_period(int frame, int stored, int rotation, bit process_skip,
                              bit process_init, bit init_flipped, int column_offset,
                              int fraction, int last_column, int bubbles);
    int pixel [2];
    for (int n = 0; n < 1028; n++) begin
      bit store = frame >= 0 && n < 1024;
      bit read = stored >= 0 && n < 1024 && n[0] == 1'b0;
      int t = (n >> 1) & 511;
      int line = n / 512;
      int column = n % 512;
      logic [23:0] data = 24'd0;
      bit col = 1'b0;
      int q = n - 4;
      int c = 0;
      int row = 0;
      int x = 0;
      int share_left = 0;
      int share_right = 0;
      bit left_en = 1'b0;
      bit right_en = 1'b0;
      bit left_finish = 1'b0;
      bit right_finish = 1'b0;
      logic [15:0] left_tag = '0;
      logic [15:0] right_tag = '0;
      int shift = column_offset - last_column;

      if (store)
        data = {12'(pixel_of(frame, 1, line, column)), 12'(pixel_of(frame, 0, line, column))};

      if (stored >= 0 && q >= 0) begin
        int wc;
        int raw;
        col = 1'b1;
        c = q >> 1;
        row = q & 1;
        x = (c + column_offset) % 1024;
        wc = weight[c] > 32 ? 32 : weight[c];
        raw = (wc * fraction + 8) / 16;
        share_left = wc - raw;
        share_right = (c == 511 || band[(c + 1) % 512] != band[c]) ? 0 : raw;
        left_en = !process_skip;
        right_en = !process_skip && c <= 510;
        for (int side = 0; side < 2; side++) begin
          int moved = side == 0 ? 0 : c + 1;
          int old_column = ((moved + shift) % 512 + 512) % 512;
          int old_x = (old_column + last_column) % 1024;
          int new_x = (moved + column_offset) % 1024;
          bit finish = old_x != new_x || band[old_column] != band[moved % 512];
          logic [15:0] tag = {6'(band[old_column]), 10'(old_x)};
          if (side == 0) begin
            left_finish = finish;
            left_tag = tag;
          end else begin
            right_finish = finish;
            right_tag = tag;
          end
        end
      end

      step(store, n[0], read, rotate_right(t, rotation), t & 3, data,
           col && q == 0, process_init ^ (init_flipped && q != 0), col, q & 7, x,
           share_left, share_right,
           left_en, right_en, c == 0, left_finish, right_finish, left_tag, right_tag,
           1'b0, bubbles, pixel);

      // Check the reorder against the stored frame itself
      if (col) begin
        for (int lane = 0; lane < 2; lane++) begin
          int want = pixel_of(stored, lane, row, c);
          checks++;
          if (pixel[lane] != want)
            fail($sformatf("reorder: frame %0d step %0d lane %0d pixel %0d, want %0d",
                           stored, q, lane, pixel[lane], want));
        end
      end
    end
  endtask

  // Compare every result with the reference, in order
  always @(posedge clk) begin : monitor
    cycle <= cycle + 1;
    if (rst_n && $isunknown({result_valid, result_saturated, result_row}))
      fail("unknown result_valid, result_saturated or result_row");

    // Release 1.4's row is 0 without a result, except for a dropped word's bit after a clear step
    if (rst_n && result_valid == 2'b00 && cycle > clear_cycle + CLEAR_ROW_CYCLES) begin
      row_checks++;
      if (result_row !== 1'b0)
        fail("result_row set without a result");
    end
    if (result_saturated)
      saturated_seen++;
    if (rst_n && result_valid != 2'b00) begin
      entry_t want;
      int latency;
      results_seen++;
      if (expected.size() == 0) begin
        fail("result with none expected");
      end else begin
        want = expected.pop_front();
        latency = int'(($realtime - 1.5 * period_ns - want.step_time) / period_ns);
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        latency = int'(($realtime - 1.5 * period_ns - want.release_time) / period_ns);
        if (latency > release_latency_max)
          release_latency_max = latency;
        checks++;
        if (result_valid != want.valid || result_row != want.row)
          fail($sformatf("result %0d: valid %b row %0d, want valid %b row %0d",
                         results_seen, result_valid, result_row, want.valid, want.row));
        for (int lane = 0; lane < 2; lane++) begin
          if (want.valid[lane]) begin
            int value;
            int tag;
            int want_value;
            value = int'(result_value[16 * lane +: 16]);
            tag = int'(result_tag[16 * lane +: 16]);
            want_value = divide(want.sum[lane], want.weight[lane]);
            if (value != want_value || tag != int'(want.tag))
              fail($sformatf("result %0d lane %0d: value %0d tag %h, want %0d tag %h (S %0d W %0d)",
                             results_seen, lane, value, tag, want_value, want.tag,
                             want.sum[lane], want.weight[lane]));
          end
        end
      end
    end

    // Drop an overdue entry, so a lost result shows in the section that lost it
    if (rst_n && expected.size() > 0 &&
        $realtime - expected[0].release_time > (RESULT_DUE_CYCLES + 1.5) * period_ns) begin
      fail($sformatf("no result for row %0d tag %h within %0d cycles of its release",
                     expected[0].row, expected[0].tag, RESULT_DUE_CYCLES));
      void'(expected.pop_front());
    end
  end

  task automatic drain_pass(int last_column);
    int pixel [2];
    for (int c = 0; c < 512; c++) begin
      for (int row = 0; row < 2; row++) begin
        int x = (last_column + c) % 1024;
        step(1'b0, 1'b0, 1'b0, 0, 0, 24'd0, 1'b0, 1'b0, 1'b0, {1'b0, x[0], row[0]}, x,
             0, 0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, {6'(band[c]), 10'(x)}, 16'd0, 1'b1,
             c < 256 ? 0 : 20, pixel);
      end
    end
  endtask

  // Drain one row of some columns, so their words wait in the queue for the other row
  task automatic drain_row(int last_column, int columns, int row);
    int pixel [2];
    for (int c = 0; c < columns; c++) begin
      int x = (last_column + c) % 1024;
      step(1'b0, 1'b0, 1'b0, 0, 0, 24'd0, 1'b0, 1'b0, 1'b0, {1'b0, x[0], row[0]}, x,
           0, 0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, {6'(band[c]), 10'(x)}, 16'd0, 1'b1, 0, pixel);
    end
  endtask

  // Drain both rows of the first columns back to back
  task automatic drain_columns(int last_column, int columns);
    int pixel [2];
    for (int c = 0; c < columns; c++) begin
      for (int row = 0; row < 2; row++) begin
        int x = (last_column + c) % 1024;
        step(1'b0, 1'b0, 1'b0, 0, 0, 24'd0, 1'b0, 1'b0, 1'b0, {1'b0, x[0], row[0]}, x,
             0, 0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, {6'(band[c]), 10'(x)}, 16'd0, 1'b1, 0, pixel);
      end
    end
  endtask

  // Send a clear step with nothing else. Results already in the output
  // register still leave, every later one is dropped.
  task automatic clear_step();
    @(negedge clk);
    lane_valid       = 1'b1;
    frame_clear      = 1'b1;
    lane_store       = 1'b0;
    lane_read        = 1'b0;
    frame_start      = 1'b0;
    col_valid        = 1'b0;
    col_left_en      = 1'b0;
    col_right_en     = 1'b0;
    col_drain        = 1'b0;
    steps_driven++;
    clear_cycle = cycle;
    @(negedge clk);
    lane_valid  = 1'b0;
    frame_clear = 1'b0;
    @(negedge clk);
    cleared_entries += expected.size() + model_queue[0].size() + model_queue[1].size();
    expected.delete();
    model_queue[0].delete();
    model_queue[1].delete();
  endtask

  // Hold frame_clear high without a step
  task automatic clear_without_step(int cycles);
    repeat (cycles)
      no_step(1'b1);
    idle(1);
  endtask

  // Pile updates onto one word until its weight sum saturates
  task automatic saturate_word(int x, int bubbles, bit same_row);
    int pixel [2];
    for (int i = 0; i < 48; i++) begin
      for (int turn = 0; turn < 2; turn++) begin
        int row;
        row = same_row ? 0 : turn;
        step(1'b0, 1'b0, 1'b0, 0, 0, 24'd0, 1'b0, 1'b0, 1'b1, {2'b00, row[0]}, x,
             32, 32, 1'b1, i % 3 == 0, 1'b0, 1'b0, 1'b0, 16'd0, 16'd0, 1'b0, bubbles, pixel);
      end
    end
  endtask

  // Assert rst_n while drained words are in flight and wake as after power-up.
  // The banks keep their words, but the core reads none until an init pass.
  task automatic reset_in_flight(int last_column, int delay);
    int dropped;
    drain_columns(last_column, 16);
    idle(0);
    repeat (delay) @(negedge clk);
    rst_n  = 1'b0;
    active = 1'b0;
    dropped = expected.size() + model_queue[0].size() + model_queue[1].size();
    if (dropped == 0)
      fail("no word was in flight at the reset");
    reset_dropped += dropped;
    expected.delete();
    model_queue[0].delete();
    model_queue[1].delete();
    model_init = 1'b0;
    foreach (model_first[i])
      model_first[i] = '0;
    foreach (model_buffer[i])
      model_buffer[i] = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    active = 1'b1;
    @(negedge clk);
  endtask

  // Drain every bank word and check that each written word came back
  task automatic read_back_banks(int last_column);
    int words_written;
    int results_before;
    words_written = 0;
    for (int row = 0; row < 2; row++)
      for (int xi = 0; xi < 512; xi++)
        if (model_weight[0][row][xi] != 0 || model_weight[1][row][xi] != 0)
          words_written++;
    results_before = results_seen;
    drain_pass(last_column);
    wait_results();
    if (results_seen - results_before != words_written)
      fail($sformatf("the drain returned %0d words, want %0d", results_seen - results_before,
                     words_written));
    $display("  read back %0d of %0d words", results_seen - results_before, words_written);
  endtask

  // Give up after a bound, because an unknown result_valid never reads as quiet
  task automatic wait_results();
    int quiet = 0;
    int waited = 0;
    idle(1);
    while (quiet < 60) begin
      @(posedge clk);
      quiet = result_valid === 2'b00 ? quiet + 1 : 0;
      waited++;
      if (waited > 5000) begin
        fail("result_valid still not quiet after 5000 cycles");
        break;
      end
    end
  endtask

  // Every result of the section has come and no saturated step was lost
  task automatic check_section();
    if (expected.size() != 0)
      fail($sformatf("%0d results expected but not seen", expected.size()));
    if (saturated_seen != saturated_expected)
      fail($sformatf("saturated steps %0d, want %0d", saturated_seen, saturated_expected));
  endtask

  initial begin
    int last_column;
    int pixel [2];
    int dropped;

    for (int c = 0; c < 512; c++) begin
      weight[c] = (c * 7 + 3) % 45;
      band[c] = c / 8;
    end
    model_init = 1'b0;
    foreach (model_first[i])
      model_first[i] = '0;
    foreach (model_buffer[i])
      model_buffer[i] = '0;

    $display("slice ports: reset and wake, clock period %0.4f ns", period_ns);
    #1 rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    active = 1'b1;
    @(negedge clk);

    // Frame 0 is bad (skip pass), frame 1 is the first good one (init pass)
    last_column = 0;
    for (int frame = 0; frame <= FRAMES; frame++) begin
      int stored;
      bit skip;
      bit init;
      bit init_flipped;
      int rotation;
      int column_offset;
      int fraction;
      int bubbles;
      stored = frame - 1;
      skip = stored == 0;
      init = stored == 1;
      rotation = (frame + 1) % 9;
      column_offset = stored >= 0 ? frame_column[stored] : 0;
      fraction = stored >= 0 ? frame_fraction[stored] : 0;
      bubbles = frame < FRAMES ? frame_bubbles[frame] : 0;
      init_flipped = stored >= 0 && frame_init_flipped[stored];
      if (frame < FRAMES)
        section = $sformatf("frame %0d, pass ", frame);
      else
        section = $sformatf("flush after frame %0d, pass ", stored);
      if (stored < 0)
        section = {section, "none"};
      else if (skip)
        section = {section, "skip"};
      else if (init)
        section = {section, "init"};
      else
        section = {section, "normal"};
      if (init_flipped)
        section = {section, ", frame_init flipped"};
      $display("slice ports: %s, offset %0d.%0d, bubbles %0d%%", section, column_offset, fraction, bubbles);
      frame_period(frame < FRAMES ? frame : -1, stored, rotation, skip, init, init_flipped,
                   column_offset, fraction, last_column, bubbles);
      if (stored >= 1)
        last_column = column_offset;
      if (frame < FRAMES && frame_bubbles[frame] != 0)
        idle(5);
    end

    section = "first drain";
    $display("slice ports: drain from column %0d", last_column);
    drain_pass(last_column);
    wait_results();

    section = "saturation";
    $display("slice ports: saturate words, back-to-back and with bubbles");
    saturate_word(100, 0, 1'b0);
    saturate_word(205, 40, 1'b0);
    saturate_word(1023, 0, 1'b0);

    $display("slice ports: update one word in consecutive steps");
    saturate_word(400, 0, 1'b1);
    saturate_word(611, 30, 1'b1);
    wait_results();

    section = "second drain";
    $display("slice ports: drain again");
    drain_pass(last_column);
    wait_results();

    section = "clear step, first rows waiting";
    $display("slice ports: clear with first rows waiting in the queue");
    drain_row(last_column, 3, 0);
    wait_results();
    if (model_queue[0].size() == 0)
      fail("no first row was left waiting before the clear");
    clear_step();
    drain_pass(last_column);
    wait_results();

    section = "clear step, results in flight";
    $display("slice ports: clear with results in flight");
    dropped = cleared_entries;
    drain_columns(last_column, 24);
    clear_step();
    wait_results();
    if (cleared_entries == dropped)
      fail("the clear dropped nothing");
    drain_pass(last_column);
    wait_results();

    // Nothing may be dropped here, so the reference keeps every word
    section = "frame_clear without a step";
    $display("slice ports: frame_clear with lane_valid low, words in flight");
    check_section();
    clear_in_bubbles = 1'b1;
    drain_row(last_column, 3, 0);
    clear_without_step(12);
    if (model_queue[0].size() != 3)
      fail($sformatf("%0d first rows waiting, want 3", model_queue[0].size()));
    drain_row(last_column, 3, 1);
    drain_columns(last_column, 24);
    clear_without_step(40);
    saturate_word(300, 40, 1'b0);
    saturate_word(706, 40, 1'b1);
    clear_without_step(40);
    drain_pass(last_column);
    clear_in_bubbles = 1'b0;
    wait_results();
    check_section();
    if (clear_cycles < 150)
      fail($sformatf("frame_clear was high in only %0d cycles without a step", clear_cycles));

    // The banks can't be read at the ports, so the last drain reads every
    // word back through the dividers. A word is compared by its quotient,
    // valid bits and tag there, not by its sum and weight.
    section = "last drain, bank contents";
    $display("slice ports: read every bank word back with a drain");
    read_back_banks(last_column);

    // Hit both phases of the row bits in divider A, which alternate in a drain
    section = "reset with words in flight";
    for (int delay = 0; delay < 2; delay++) begin
      $display("slice ports: reset %0d cycles after a drain, words in flight", delay + 1);
      reset_in_flight(last_column, delay);
      wait_results();
      check_section();
    end

    // Start a new scan with one stored frame, flush it in an init pass and drain it
    section = "new scan after the reset";
    $display("slice ports: store a frame, init pass in a flush, drain");
    frame_period(FRAMES, -1, 1, 1'b0, 1'b0, 1'b0, 0, 0, last_column, 0);
    frame_period(-1, FRAMES, 2, 1'b0, 1'b1, 1'b0, 0, 0, last_column, 0);
    last_column = 0;
    wait_results();
    check_section();
    read_back_banks(last_column);

    section = "end";
    if (expected.size() != 0)
      fail($sformatf("%0d results expected but not seen", expected.size()));
    if (model_queue[0].size() != 0 || model_queue[1].size() != 0)
      fail("reference queues left unbalanced");
    if (saturated_seen != saturated_expected)
      fail($sformatf("saturated steps %0d, want %0d", saturated_seen, saturated_expected));
    if (saturated_expected == 0)
      fail("no saturated step was exercised");
    if (double_finish_steps == 0)
      fail("no step finished two words");
    if (drain_finishes == 0)
      fail("no drain step finished a word");
    if (reset_dropped == 0)
      fail("no reset dropped a word in flight");

    $display("slice ports: %0d steps, %0d results, %0d checks", steps_driven, results_seen, checks);
    $display("slice ports: %0d saturated steps, %0d steps with two finishes, %0d drain finishes",
             saturated_expected, double_finish_steps, drain_finishes);
    $display("slice ports: %0d finished words dropped by clear steps, %0d cycles of frame_clear without a step",
             cleared_entries, clear_cycles);
    $display("slice ports: %0d words dropped by resets, result_row checked in %0d cycles without a result",
             reset_dropped, row_checks);
    $display("slice ports: step to result_valid %0d to %0d cycles, release to result_valid at most %0d",
             latency_min, latency_max, release_latency_max);
    $display("slice ports: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "slice ports: failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog expired at cycle %0d (%s)", cycle, section);
    $fatal(1, "slice ports: watchdog expired");
  end

endmodule
