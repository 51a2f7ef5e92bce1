// Core unit bench
`timescale 1ns / 1ps

module tb_top_core;

  localparam int MODE_SKIP = 0;
  localparam int MODE_INIT = 1;
  localparam int MODE_NORMAL = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.90625 clk = ~clk;

  // Bench-side drivers
  logic         ctrl_enable = 1'b0;
  logic         cmd_flush = 1'b0;
  logic         tbl_req = 1'b0;
  logic         tbl_write = 1'b0;
  logic [7:0]   tbl_addr = 8'd0;
  logic [31:0]  tbl_wdata = 32'd0;
  logic         arr_valid = 1'b0;
  logic [95:0]  arr_data = 96'd0;
  logic         arr_last = 1'b0;
  logic         arr_abort = 1'b0;
  logic         est_valid = 1'b0;
  logic         est_good = 1'b0;
  logic         est_first = 1'b0;
  logic [13:0]  est_offset = 14'd0;
  logic [9:0]   est_shift = 10'd0;
  logic [7:0]   res_valid = 8'd0;
  logic         res_row = 1'b0;
  logic [127:0] res_value = 128'd0;
  logic [127:0] res_tag = 128'd0;
  logic         m_axis_tready = 1'b1;

  // Unit outputs
  wire          tbl_ack;
  wire [31:0]   tbl_rdata;
  wire          arr_ready;
  wire          core_busy_flush;
  wire          stat_frame_stored;
  wire          stat_banks_valid;
  wire [13:0]   stat_offset;
  wire [9:0]    stat_shift;
  wire          ev_frame_done;
  wire          ev_flush_done;
  wire          ev_drop;
  wire          ev_saturated;
  wire          ev_merge_error;
  wire          motion_scan_start;
  wire          merge_busy;
  wire          slice_active;
  wire          motion_gate_enable;
  wire          broadcast_gate_enable;
  wire          merge_gate_enable;
  wire [127:0]  m_axis_tdata;
  wire [15:0]   m_axis_tuser;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;

  wire          prefetch_enable;
  wire          prefetch_start;
  wire          prefetch_drain;
  wire [9:0]    pass_integer;
  wire [3:0]    pass_fraction;
  wire [9:0]    pass_last_integer;
  wire          desc_valid;
  wire          desc_pop;
  wire [9:0]    desc_x;
  wire [5:0]    desc_share_left;
  wire [5:0]    desc_share_right;
  wire          desc_right_en;
  wire          desc_left_first;
  wire          desc_left_finish;
  wire          desc_right_finish;
  wire [15:0]   desc_left_tag;
  wire [15:0]   desc_right_tag;

  wire          bus_lane_valid;
  wire          bus_lane_store;
  wire          bus_lane_phase;
  wire          bus_lane_read;
  wire [8:0]    bus_lane_addr;
  wire [1:0]    bus_lane_slot;
  wire [95:0]   bus_lane_data;
  wire          bus_frame_start;
  wire          bus_frame_init;
  wire          bus_frame_clear;
  wire          table_busy;
  wire          bus_col_valid;
  wire [2:0]    bus_col_index;
  wire [9:0]    bus_col_x;
  wire [5:0]    bus_col_share_left;
  wire [5:0]    bus_col_share_right;
  wire          bus_col_left_en;
  wire          bus_col_right_en;
  wire          bus_col_left_first;
  wire          bus_col_left_finish;
  wire          bus_col_right_finish;
  wire [15:0]   bus_col_left_tag;
  wire [15:0]   bus_col_right_tag;
  wire          bus_col_drain;

  // The units run on the free-running clock here, so the gate enables are only observed
  hsr_sequencer u_sequencer (
    .clk(clk), .rst_n(rst_n), .ctrl_enable(ctrl_enable), .cmd_flush(cmd_flush),
    .arr_valid(arr_valid), .arr_data(arr_data), .arr_last(arr_last), .arr_abort(arr_abort),
    .arr_ready(arr_ready), .core_busy_flush(core_busy_flush), .stat_frame_stored(stat_frame_stored),
    .stat_banks_valid(stat_banks_valid), .stat_offset(stat_offset), .stat_shift(stat_shift),
    .ev_frame_done(ev_frame_done), .ev_flush_done(ev_flush_done),
    .motion_scan_start(motion_scan_start), .est_valid(est_valid), .est_good(est_good),
    .est_first(est_first), .est_offset(est_offset), .est_shift(est_shift), .motion_busy(1'b0),
    .prefetch_enable(prefetch_enable), .prefetch_start(prefetch_start),
    .prefetch_drain(prefetch_drain), .pass_integer(pass_integer), .pass_fraction(pass_fraction),
    .pass_last_integer(pass_last_integer), .desc_valid(desc_valid), .desc_pop(desc_pop),
    .desc_x(desc_x), .desc_share_left(desc_share_left), .desc_share_right(desc_share_right),
    .desc_right_en(desc_right_en), .desc_left_first(desc_left_first),
    .desc_left_finish(desc_left_finish), .desc_right_finish(desc_right_finish),
    .desc_left_tag(desc_left_tag), .desc_right_tag(desc_right_tag),
    .table_busy(table_busy), .merge_busy(merge_busy), .result_seen(|res_valid),
    .slice_active(slice_active), .motion_gate_enable(motion_gate_enable),
    .broadcast_gate_enable(broadcast_gate_enable), .merge_gate_enable(merge_gate_enable),
    .bus_lane_valid(bus_lane_valid), .bus_lane_store(bus_lane_store),
    .bus_lane_phase(bus_lane_phase), .bus_lane_read(bus_lane_read),
    .bus_lane_addr(bus_lane_addr), .bus_lane_slot(bus_lane_slot), .bus_lane_data(bus_lane_data),
    .bus_frame_start(bus_frame_start), .bus_frame_init(bus_frame_init),
    .bus_frame_clear(bus_frame_clear),
    .bus_col_valid(bus_col_valid), .bus_col_index(bus_col_index), .bus_col_x(bus_col_x),
    .bus_col_share_left(bus_col_share_left), .bus_col_share_right(bus_col_share_right),
    .bus_col_left_en(bus_col_left_en), .bus_col_right_en(bus_col_right_en),
    .bus_col_left_first(bus_col_left_first), .bus_col_left_finish(bus_col_left_finish),
    .bus_col_right_finish(bus_col_right_finish), .bus_col_left_tag(bus_col_left_tag),
    .bus_col_right_tag(bus_col_right_tag), .bus_col_drain(bus_col_drain)
  );

  hsr_broadcast u_broadcast (
    .clk(clk), .rst_n(rst_n), .tbl_req(tbl_req), .tbl_write(tbl_write), .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata), .tbl_ack(tbl_ack), .tbl_rdata(tbl_rdata), .table_busy(table_busy),
    .prefetch_enable(prefetch_enable), .pass_start(prefetch_start), .pass_drain(prefetch_drain),
    .pass_integer(pass_integer), .pass_fraction(pass_fraction),
    .pass_last_integer(pass_last_integer), .desc_valid(desc_valid), .desc_pop(desc_pop),
    .desc_x(desc_x), .desc_share_left(desc_share_left), .desc_share_right(desc_share_right),
    .desc_right_en(desc_right_en), .desc_left_first(desc_left_first),
    .desc_left_finish(desc_left_finish), .desc_right_finish(desc_right_finish),
    .desc_left_tag(desc_left_tag), .desc_right_tag(desc_right_tag)
  );

  hsr_merge u_merge (
    .clk(clk), .rst_n(rst_n), .ctrl_enable(ctrl_enable), .res_valid(res_valid),
    .res_row(res_row), .res_value(res_value), .res_tag(res_tag), .res_saturated(4'd0),
    .ev_merge_error(ev_merge_error), .ev_saturated(ev_saturated), .ev_drop(ev_drop),
    .busy(merge_busy), .m_axis_tdata(m_axis_tdata), .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid), .m_axis_tlast(m_axis_tlast), .m_axis_tready(m_axis_tready)
  );

  // Column table
  int weight [512];
  int band [512];

  // Expected steps in order
  typedef struct {
    int kind;
    int n;
    int store;
    int phase;
    int read;
    int addr;
    int slot;
    int frame_start;
    int frame_init;
    int col_valid;
    int col_index;
    int col_x;
    int share_left;
    int share_right;
    int left_en;
    int right_en;
    int left_first;
    int left_finish;
    int right_finish;
    int left_tag;
    int right_tag;
    int drain;
    logic [95:0] data;
  } step_t;

  step_t expected [$];
  int errors = 0;
  int steps_seen = 0;
  int frame_done_count = 0;
  int flush_done_count = 0;
  int scan_start_count = 0;
  int drop_count = 0;
  int merge_error_count = 0;
  int inject = 0;

  function automatic int rotr9(int value, int amount);
    value = value & 511;
    return ((value >> amount) | (value << (9 - amount))) & 511;
  endfunction

  function automatic int wrap(int value, int size);
    return ((value % size) + size) % size;
  endfunction

  function automatic logic [95:0] pixel_word(int frame, int n);
    logic [95:0] word;
    for (int lane = 0; lane < 8; lane++)
      word[12*lane +: 12] = 12'((frame * 977 + n * 13 + lane * 101) & 4095);
    return word;
  endfunction

  // Build one pass or store step from the specification's rules
  function automatic step_t pass_step(int n, int rotation, int store, int frame, int pass_active,
                                      int mode, int offset, int last_integer);
    step_t s;
    int integer_offset = offset >> 4;
    int fraction = offset & 15;
    s = '{default: 0};
    s.kind = 0;
    s.n = n;
    s.store = store;
    s.phase = n & 1;
    s.read = (pass_active != 0 && n < 1024 && (n & 1) == 0) ? 1 : 0;
    s.addr = rotr9(n >> 1, rotation);
    s.slot = (n >> 1) & 3;
    s.data = store ? pixel_word(frame, n) : 96'd0;
    if (pass_active != 0 && n >= 4) begin
      int q = n - 4;
      int c = q >> 1;
      int wc = (weight[c] > 32) ? 32 : weight[c];
      int raw = (wc * fraction + 8) / 16;
      s.col_valid = 1;
      s.col_index = q & 7;
      s.frame_start = (q == 0);
      s.frame_init = (mode == MODE_INIT);
      s.col_x = wrap(c + integer_offset, 1024);
      s.share_left = wc - raw;
      s.left_en = (mode != MODE_SKIP);
      s.right_en = (mode != MODE_SKIP && c <= 510);
      s.left_first = (c == 0);
      if (c <= 510) begin
        int cp = c + 1;
        int c_old = wrap(cp + integer_offset - last_integer, 512);
        int x_old = wrap(c_old + last_integer, 1024);
        int x_new = wrap(cp + integer_offset, 1024);
        s.share_right = (band[c + 1] != band[c]) ? 0 : raw;
        s.right_finish = (x_old != x_new) || (band[c_old] != band[cp]);
        s.right_tag = (band[c_old] << 10) | x_old;
      end
      if (c == 0) begin
        int c_old = wrap(integer_offset - last_integer, 512);
        int x_old = wrap(c_old + last_integer, 1024);
        s.left_finish = (x_old != integer_offset) || (band[c_old] != band[0]);
        s.left_tag = (band[c_old] << 10) | x_old;
      end
    end
    return s;
  endfunction

  function automatic step_t drain_step(int d, int last_integer);
    step_t s;
    int c = d >> 1;
    s = '{default: 0};
    s.kind = 1;
    s.n = d;
    s.drain = 1;
    s.col_x = wrap(last_integer + c, 1024);
    s.left_tag = (band[c] << 10) | s.col_x;
    s.col_index = ((s.col_x & 1) << 1) | (d & 1);
    return s;
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= 20)
      $display("FAIL %0t: %s", $time, what);
  endtask

  // Compare every step on the bus with the next expected one
  int active_run = 0;
  int last_step_time = 0;
  int cycle = 0;
  int gaps_in_flush = 0;
  logic in_flush_steps = 1'b0;
  logic last_store = 1'b1;
  logic last_drain = 1'b0;

  always @(negedge clk) begin
    cycle++;
    if (motion_scan_start)
      scan_start_count++;
    if (ev_frame_done)
      frame_done_count++;
    if (ev_flush_done)
      flush_done_count++;
    if (ev_drop)
      drop_count++;
    if (ev_merge_error)
      merge_error_count++;
    if (bus_lane_valid) begin
      step_t e;
      steps_seen++;
      if (active_run < 3)
        fail($sformatf("step with slice_active high for only %0d cycles", active_run));
      if (in_flush_steps && !bus_lane_store && !last_store && bus_col_drain == last_drain &&
          cycle != last_step_time + 1)
        gaps_in_flush++;
      last_step_time = cycle;
      last_store = bus_lane_store;
      last_drain = bus_col_drain;
      if (expected.size() == 0) begin
        fail("unexpected step");
      end else begin
        e = expected.pop_front();
        if (bus_lane_store != e.store || bus_lane_phase != e.phase ||
            bus_lane_read != e.read || (e.kind == 0 && e.n < 1024 && bus_lane_addr != e.addr) ||
            (e.kind == 0 && bus_lane_slot != e.slot) || (e.store && bus_lane_data != e.data))
          fail($sformatf("lane fields of step %0d kind %0d: store %0d phase %0d read %0d addr %0d slot %0d, expected %0d %0d %0d %0d %0d",
                         e.n, e.kind, bus_lane_store, bus_lane_phase, bus_lane_read, bus_lane_addr,
                         bus_lane_slot, e.store, e.phase, e.read, e.addr, e.slot));
        if (bus_frame_start != e.frame_start || bus_frame_init != e.frame_init ||
            bus_col_valid != e.col_valid || bus_col_index != e.col_index ||
            bus_col_x != e.col_x || bus_col_drain != e.drain || bus_col_left_tag != e.left_tag)
          fail($sformatf("column fields of step %0d kind %0d: start %0d init %0d valid %0d index %0d x %0d drain %0d ltag %h, expected %0d %0d %0d %0d %0d %0d %h",
                         e.n, e.kind, bus_frame_start, bus_frame_init, bus_col_valid, bus_col_index,
                         bus_col_x, bus_col_drain, bus_col_left_tag, e.frame_start, e.frame_init,
                         e.col_valid, e.col_index, e.col_x, e.drain, e.left_tag));
        if (bus_col_share_left != e.share_left || bus_col_left_en != e.left_en ||
            bus_col_right_en != e.right_en || bus_col_left_first != e.left_first ||
            bus_col_left_finish != e.left_finish)
          fail($sformatf("left fields of step %0d: sl %0d en %0d/%0d first %0d fin %0d, expected %0d %0d/%0d %0d %0d",
                         e.n, bus_col_share_left, bus_col_left_en, bus_col_right_en,
                         bus_col_left_first, bus_col_left_finish, e.share_left, e.left_en,
                         e.right_en, e.left_first, e.left_finish));
        if (e.col_valid && ((e.n - 4) >> 1) <= 510 &&
            (bus_col_share_right != e.share_right || bus_col_right_finish != e.right_finish ||
             bus_col_right_tag != e.right_tag))
          fail($sformatf("right fields of step %0d: sr %0d fin %0d tag %h, expected %0d %0d %h",
                         e.n, bus_col_share_right, bus_col_right_finish, bus_col_right_tag,
                         e.share_right, e.right_finish, e.right_tag));
      end
    end
    active_run = slice_active ? active_run + 1 : 0;
  end

  // Arrivals that the core takes while a flush is watched, and what the flush start meets.
  // A flush starts at the clock edge that first sees cmd_flush high.
  logic watch_arrivals = 1'b0;
  int   taken_watched = 0;
  logic cmd_flush_q = 1'b0;
  logic start_took_last = 1'b0;

  always @(posedge clk) begin
    if (watch_arrivals && arr_valid && arr_ready)
      taken_watched++;
    if (cmd_flush && !cmd_flush_q)
      start_took_last = arr_valid & arr_ready & arr_last;
    cmd_flush_q <= cmd_flush;
  end

  // Framer role: present a frame's arrivals with random bubbles
  task automatic send_frame(int frame, int stop_at);
    for (int n = 0; n < 1024; n++) begin
      if (n == stop_at)
        break;
      while (($urandom % 5) == 0) begin
        arr_valid = 1'b0;
        @(negedge clk);
      end
      arr_valid = 1'b1;
      arr_data = pixel_word(frame, n);
      arr_last = (n == 1023);
      while (!arr_ready)
        @(negedge clk);
      @(negedge clk);
    end
    arr_valid = 1'b0;
    arr_last = 1'b0;
  endtask

  // Motion role: one estimate pulse
  task automatic send_estimate(int good, int first, int offset);
    repeat (20) @(negedge clk);
    est_valid = 1'b1;
    est_good = good[0];
    est_first = first[0];
    est_offset = 14'(offset);
    @(negedge clk);
    est_valid = 1'b0;
  endtask

  // Register role: one table access
  task automatic table_access(int write, int address, logic [31:0] data, output logic [31:0] read);
    tbl_req = 1'b1;
    tbl_write = write[0];
    tbl_addr = 8'(address);
    tbl_wdata = data;
    while (!tbl_ack)
      @(negedge clk);
    read = tbl_rdata;
    tbl_req = 1'b0;
    while (tbl_ack)
      @(negedge clk);
  endtask

  task automatic expect_frame(int frame, int stop_at, int rotation, int pass_active, int mode,
                              int offset, int last_integer);
    for (int n = 0; n < stop_at; n++)
      expected.push_back(pass_step(n, rotation + ((frame == 1 && inject != 0) ? 1 : 0), 1, frame,
                                   pass_active, mode, offset, last_integer));
    if (pass_active != 0)
      for (int n = stop_at; n < 1028; n++)
        expected.push_back(pass_step(n, rotation, 0, frame, pass_active, mode, offset,
                                     last_integer));
  endtask

  task automatic wait_expected_empty(int limit);
    int count = 0;
    while (expected.size() != 0 && count < limit) begin
      @(negedge clk);
      count++;
    end
    if (expected.size() != 0)
      fail($sformatf("%0d expected steps never came", expected.size()));
  endtask

  // Merge role: one packet of 16 rows over two cycles
  task automatic send_packet(int tag, int bad_lane);
    res_valid = 8'hff;
    res_row = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      res_value[16*lane +: 16] = 16'(tag * 16 + 2 * lane);
      res_tag[16*lane +: 16] = 16'(tag);
    end
    @(negedge clk);
    res_row = 1'b1;
    for (int lane = 0; lane < 8; lane++) begin
      res_value[16*lane +: 16] = 16'(tag * 16 + 2 * lane + 1);
      res_tag[16*lane +: 16] = 16'((lane == bad_lane) ? tag ^ 1 : tag);
    end
    @(negedge clk);
    res_valid = 8'h00;
    res_row = 1'b0;
  endtask

  // Framer role that goes on through a flush: pixels from..1023, one per cycle with random
  // bubbles, moving on whether or not the core takes them (the first one without a bubble)
  task automatic present_rest(int frame, int from);
    for (int n = from; n < 1024; n++) begin
      if (n != from)
        while (($urandom % 5) == 0) begin
          arr_valid = 1'b0;
          @(negedge clk);
        end
      arr_valid = 1'b1;
      arr_data = pixel_word(frame, n);
      arr_last = (n == 1023);
      @(negedge clk);
    end
    arr_valid = 1'b0;
    arr_last = 1'b0;
  endtask

  // Framer and register roles: a whole frame whose last pixel the core takes at the same clock
  // edge that first sees the FLUSH pulse
  task automatic send_frame_flush_at_last(int frame);
    send_frame(frame, 1023);
    arr_valid = 1'b1;
    arr_data = pixel_word(frame, 1023);
    arr_last = 1'b1;
    while (!arr_ready)
      @(negedge clk);
    cmd_flush = 1'b1;
    @(negedge clk);
    cmd_flush = 1'b0;
    arr_valid = 1'b0;
    arr_last = 1'b0;
  endtask

  task automatic wait_flush_done(int done_before, int limit);
    int count = 0;
    while (flush_done_count == done_before && count < limit) begin
      @(negedge clk);
      count++;
    end
  endtask

  // State after enable, as a flush leaves it
  task automatic check_after_enable(string where, int scans_before);
    if (scan_start_count != scans_before + 1 || stat_banks_valid || stat_frame_stored ||
        core_busy_flush)
      fail($sformatf("%s: state is not the state after enable (scan starts %0d, banks %0d, stored %0d, busy %0d)",
                     where, scan_start_count - scans_before, stat_banks_valid, stat_frame_stored,
                     core_busy_flush));
    if (stat_offset != 14'd0 || stat_shift != 10'd0)
      fail($sformatf("%s: OFFSET %0d and SHIFT %0d kept after the flush", where, stat_offset,
                     stat_shift));
  endtask

  logic [31:0] readback;
  int offsets [5];
  int modes [5];
  int goods [5];
  int firsts [5];
  int received [$];

  initial begin
    if ($value$plusargs("inject=%d", inject))
      $display("Fault injection %0d: the bench expects a wrong rotation and must fail", inject);

    // Fill the column table
    for (int c = 0; c < 512; c++) begin
      weight[c] = $urandom % 41;
      band[c] = ((c / 8) * 7 + ($urandom % 2)) & 63;
      if (c % 8 != 0)
        band[c] = band[c - 1];
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    $display("Writing the column table");
    for (int i = 0; i < 256; i++)
      table_access(1, i, {weight[2*i+1][9:0], band[2*i+1][5:0], weight[2*i][9:0], band[2*i][5:0]},
                   readback);
    for (int i = 0; i < 256; i += 37) begin
      table_access(0, i, 32'd0, readback);
      if (readback != {weight[2*i+1][9:0], band[2*i+1][5:0], weight[2*i][9:0], band[2*i][5:0]})
        fail($sformatf("table word %0d reads %h", i, readback));
    end

    // Offsets: a first frame, moves of -3 and +9 columns, then a bad frame
    offsets = '{(1000 << 4) | 5, (997 << 4) | 11, (1006 << 4) | 0, (1006 << 4) | 0, 0};
    goods = '{1, 1, 1, 0, 1};
    firsts = '{1, 0, 0, 0, 0};
    modes = '{MODE_INIT, MODE_NORMAL, MODE_NORMAL, MODE_SKIP, MODE_SKIP};

    $display("Enabling the core");
    ctrl_enable = 1'b1;
    repeat (10) @(negedge clk);
    if (scan_start_count != 1)
      fail("no scan start after enable");

    // Frame 0 is stored only, frames 1 to 3 carry the passes of the frames before them
    for (int frame = 0; frame < 4; frame++) begin
      int last_integer;
      $display("Frame %0d: rotation %0d", frame, (frame + 1) % 9);
      last_integer = (frame >= 2) ? (offsets[frame - 2] >> 4) : 0;
      if (frame == 3)
        last_integer = offsets[1] >> 4;
      expect_frame(frame, 1024, (frame + 1) % 9, frame > 0, frame > 0 ? modes[frame - 1] : 0,
                   frame > 0 ? offsets[frame - 1] : 0, last_integer);
      send_frame(frame, 1024);
      send_estimate(goods[frame], firsts[frame], offsets[frame]);
      wait_expected_empty(200);
      if (frame == 1) begin
        $display("Idling past the hold time so the gates close");
        repeat (1500) @(negedge clk);
        if (slice_active || motion_gate_enable || broadcast_gate_enable || merge_gate_enable)
          fail("gate enables still high after an idle frame period");
      end
    end
    if (frame_done_count != 3)
      fail($sformatf("%0d frame done events after three passes", frame_done_count));
    if (!stat_banks_valid || !stat_frame_stored)
      fail("banks or stored frame not flagged");

    if (stat_offset != 14'(offsets[2]))
      fail($sformatf("OFFSET %0d before the flush, expected the last good frame's %0d", stat_offset, offsets[2]));

    // Frame 4 stops at pixel 600 and a flush completes frame 3's skip pass, then drains
    $display("Frame 4 stops at pixel 600, flush");
    expect_frame(4, 600, 5, 1, MODE_SKIP, offsets[3], offsets[2] >> 4);
    for (int d = 0; d < 1024; d++)
      expected.push_back(drain_step(d, offsets[2] >> 4));
    send_frame(4, 600);
    repeat (3) @(negedge clk);
    in_flush_steps = 1'b1;
    cmd_flush = 1'b1;
    repeat (2) @(negedge clk);
    cmd_flush = 1'b0;
    repeat (300) @(negedge clk);
    cmd_flush = 1'b1;
    repeat (2) @(negedge clk);
    cmd_flush = 1'b0;
    wait_expected_empty(3000);
    in_flush_steps = 1'b0;
    repeat (400) @(negedge clk);
    if (flush_done_count != 1)
      fail($sformatf("%0d flush done events", flush_done_count));
    if (frame_done_count != 4)
      fail($sformatf("%0d frame done events after the flushed pass", frame_done_count));
    if (gaps_in_flush != 0)
      fail($sformatf("%0d idle cycles between flush steps", gaps_in_flush));
    if (scan_start_count != 2 || stat_banks_valid || stat_frame_stored || core_busy_flush)
      fail("state after the flush is not the state after enable");
    if (stat_offset != 14'd0 || stat_shift != 10'd0)
      fail($sformatf("OFFSET %0d and SHIFT %0d kept after the flush", stat_offset, stat_shift));

    // The next frame starts a new scan at rotation 1 with nothing to process
    $display("Frame 5 after the flush");
    expect_frame(5, 1024, 1, 0, 0, 0, 0);
    send_frame(5, 1024);
    send_estimate(1, 1, 0);
    wait_expected_empty(200);

    // Merge: good packets, a tag mismatch, then a stall that overflows the FIFO
    // Packet 100 is still held when the stall begins, so three of the six find no room
    $display("Merge packets and drop rule");
    send_packet(100, -1);
    send_packet(101, 5);
    m_axis_tready = 1'b0;
    for (int p = 0; p < 6; p++)
      send_packet(200 + p, -1);
    repeat (10) @(negedge clk);
    m_axis_tready = 1'b1;
    repeat (40) @(negedge clk);
    if (merge_error_count != 1)
      fail($sformatf("%0d merge errors, expected 1", merge_error_count));
    if (drop_count != 3)
      fail($sformatf("%0d drops, expected 3", drop_count));
    if (received.size() != 4 || received[0] != 100 || received[1] != 200 ||
        received[2] != 201 || received[3] != 202)
      fail($sformatf("delivered packets %p", received));

    // FLUSH while a frame arrives, and the framer role goes on presenting the rest of the frame
    // during the flush: those pixels are discarded, and only the flush's own steps follow
    begin
      int offset6;
      int stop;
      int frames_before;
      int flushes_before;
      int scans_before;
      offset6 = (5 << 4) | 9;
      stop = 437;
      $display("Frame 6 makes frame 5's init pass");
      expect_frame(6, 1024, 2, 1, MODE_INIT, 0, 0);
      send_frame(6, 1024);
      send_estimate(1, 0, offset6);
      wait_expected_empty(200);
      repeat (5) @(negedge clk);
      if (!stat_banks_valid || !stat_frame_stored)
        fail("banks or stored frame not flagged after frame 5's init pass");
      frames_before = frame_done_count;
      flushes_before = flush_done_count;
      scans_before = scan_start_count;

      $display("Frame 7: flush at pixel %0d, the rest of the frame arrives during the flush", stop);
      expect_frame(7, stop, 3, 1, MODE_NORMAL, offset6, 0);
      for (int d = 0; d < 1024; d++)
        expected.push_back(drain_step(d, offset6 >> 4));
      send_frame(7, stop);
      // The flush starts in a cycle without an arrival, and the arrivals resume in the next one
      in_flush_steps = 1'b1;
      cmd_flush = 1'b1;
      @(negedge clk);
      cmd_flush = 1'b0;
      watch_arrivals = 1'b1;
      present_rest(7, stop);
      if (flush_done_count != flushes_before)
        fail("the flush ended before the rest of frame 7 had arrived");
      wait_expected_empty(3000);
      in_flush_steps = 1'b0;
      wait_flush_done(flushes_before, 400);
      repeat (20) @(negedge clk);
      watch_arrivals = 1'b0;
      if (taken_watched != 0)
        fail($sformatf("%0d arrivals taken during the flush", taken_watched));
      if (flush_done_count != flushes_before + 1)
        fail($sformatf("%0d flush done events for frame 7's flush", flush_done_count - flushes_before));
      if (frame_done_count != frames_before + 1)
        fail($sformatf("%0d frame done events for frame 7's flush, expected frame 6's pass alone",
                       frame_done_count - frames_before));
      if (gaps_in_flush != 0)
        fail($sformatf("%0d idle cycles between flush steps", gaps_in_flush));
      check_after_enable("frame 7's flush", scans_before);

      // Nothing of frame 7 is left: the next frame starts a new scan at rotation 1
      $display("Frame 8 after the flush");
      frames_before = frame_done_count;
      expect_frame(8, 1024, 1, 0, 0, 0, 0);
      send_frame(8, 1024);
      wait_expected_empty(200);
      repeat (5) @(negedge clk);
      if (frame_done_count != frames_before)
        fail("a frame done event for the first frame of a scan");
    end

    // The last pixel of a frame and the flush start meet: the frame is complete, the running
    // pass ends with its tail, and the new frame's whole pass is made before the drain
    begin
      int offset8;
      int offset9;
      int frames_before;
      int flushes_before;
      int scans_before;
      offset8 = (20 << 4) | 3;
      offset9 = (13 << 4) | 12;
      send_estimate(1, 1, offset8);
      frames_before = frame_done_count;
      flushes_before = flush_done_count;
      scans_before = scan_start_count;
      $display("Frame 9: its last pixel is taken in the cycle in which the flush starts");
      expect_frame(9, 1024, 2, 1, MODE_INIT, offset8, 0);
      expect_frame(9, 0, 3, 1, MODE_NORMAL, offset9, offset8 >> 4);
      for (int d = 0; d < 1024; d++)
        expected.push_back(drain_step(d, offset9 >> 4));
      send_frame_flush_at_last(9);
      if (!start_took_last)
        fail("frame 9's last pixel was not taken in the cycle in which the flush started");
      send_estimate(1, 0, offset9);
      wait_expected_empty(3000);
      wait_flush_done(flushes_before, 400);
      repeat (5) @(negedge clk);
      if (flush_done_count != flushes_before + 1)
        fail($sformatf("%0d flush done events for frame 9's flush", flush_done_count - flushes_before));
      if (frame_done_count != frames_before + 2)
        fail($sformatf("%0d frame done events for frame 9's flush, expected 2 (frame 8's and frame 9's passes)",
                       frame_done_count - frames_before));
      check_after_enable("frame 9's flush", scans_before);
    end

    // rst_n between the two beats of a packet: tvalid falls at once, the FIFO is emptied, beat 1
    // of the cut packet never comes, and the packets after the reset are whole
    begin
      int received_before;
      $display("Reset between the beats of packet 300");
      m_axis_tready = 1'b0;
      send_packet(300, -1);
      send_packet(301, -1);
      send_packet(302, -1);
      repeat (10) @(negedge clk);
      if (!m_axis_tvalid || m_axis_tlast || m_axis_tuser != 16'd300)
        fail("packet 300's beat 0 is not waiting");
      m_axis_tready = 1'b1;
      @(negedge clk);
      m_axis_tready = 1'b0;
      repeat (3) @(negedge clk);
      if (!have_beat0 || beat0_tag != 16'd300 || !m_axis_tvalid || !m_axis_tlast ||
          m_axis_tuser != 16'd300)
        fail("packet 300's beat 1 is not waiting after its beat 0 was taken");
      received_before = received.size();
      #1;
      rst_n = 1'b0;
      #0.5;
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid not low at once when rst_n falls");
      watch_cut = 1'b1;
      repeat (5) @(negedge clk);
      rst_n = 1'b1;
      m_axis_tready = 1'b1;
      repeat (30) @(negedge clk);
      if (beats_after_cut != 0)
        fail($sformatf("%0d beats left the FIFO after the reset emptied it", beats_after_cut));
      send_packet(310, -1);
      send_packet(311, -1);
      send_packet(312, -1);
      repeat (30) @(negedge clk);
      watch_cut = 1'b0;
      if (received.size() != received_before + 3 || received[received_before] != 310 ||
          received[received_before + 1] != 311 || received[received_before + 2] != 312)
        fail($sformatf("packets delivered after the reset: %p", received[received_before:$]));
      if (drop_count != 3 || merge_error_count != 1)
        fail($sformatf("%0d drops and %0d merge errors after the reset, expected 3 and 1",
                       drop_count, merge_error_count));
    end

    $display("%0d steps checked, %0d frame done, %0d flush done, %0d drops, %0d merge errors",
             steps_seen, frame_done_count, flush_done_count, drop_count, merge_error_count);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  // Check the stream beats and collect whole packets
  logic [15:0] beat0_tag;
  logic        have_beat0 = 1'b0;

  logic        watch_cut = 1'b0;
  int          beats_after_cut = 0;

  always @(posedge clk) begin
    // The sink drops a packet that it has half received when rst_n is asserted
    if (!rst_n) begin
      have_beat0 = 1'b0;
      if (m_axis_tvalid)
        fail("m_axis_tvalid high during rst_n");
    end
    if (watch_cut && m_axis_tvalid && m_axis_tready) begin
      beats_after_cut++;
      if (m_axis_tuser >= 16'd300 && m_axis_tuser <= 16'd302)
        fail($sformatf("beat %0d of packet %0d, which the reset cut or emptied, came after the reset",
                       m_axis_tlast, m_axis_tuser));
    end
    if (m_axis_tvalid && m_axis_tready) begin
      int tag;
      tag = int'(m_axis_tuser);
      for (int i = 0; i < 8; i++) begin
        int row;
        int lane;
        int value;
        row = m_axis_tlast ? i + 8 : i;
        lane = row / 2;
        value = tag * 16 + 2 * lane + (row % 2);
        if (m_axis_tdata[16*i +: 16] != 16'(value))
          fail($sformatf("packet %0d row %0d value %0d", tag, row, m_axis_tdata[16*i +: 16]));
      end
      if (!m_axis_tlast) begin
        if (have_beat0)
          fail("two first beats in a row");
        have_beat0 = 1'b1;
        beat0_tag = m_axis_tuser;
      end else begin
        if (!have_beat0 || beat0_tag != m_axis_tuser)
          fail("second beat without its first beat");
        have_beat0 = 1'b0;
        received.push_back(tag);
      end
    end
  end

  // Hold the stream stable while it is not taken
  logic [145:0] held;
  logic         stalled = 1'b0;

  always @(posedge clk) begin
    // rst_n may pull tvalid low under a stall
    if (stalled && rst_n && {m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata} != held)
      fail($sformatf("stream changed while stalled: %h now %h", held[145:128], {m_axis_tvalid, m_axis_tlast, m_axis_tuser}));
    stalled <= m_axis_tvalid & ~m_axis_tready & rst_n;
    held <= {m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata};
  end

  initial begin
    #20ms;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
