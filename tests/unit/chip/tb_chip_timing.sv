// Chip timing bench
`timescale 1ns/1ps

module tb_chip_timing;

  import hsr_tb_pkg::*;

  localparam logic [11:0] CTRL              = 12'h000;
  localparam logic [11:0] COMMAND           = 12'h004;
  localparam logic [11:0] STATUS            = 12'h008;
  localparam logic [11:0] IRQ_STATUS        = 12'h00C;
  localparam logic [11:0] FRAME_COUNT       = 12'h014;
  localparam logic [11:0] BAD_FRAME_COUNT   = 12'h018;
  localparam logic [11:0] DROP_COUNT        = 12'h01C;
  localparam logic [11:0] MERGE_ERROR_COUNT = 12'h024;
  localparam logic [11:0] OFFSET            = 12'h028;
  localparam logic [11:0] SHIFT             = 12'h02C;
  localparam logic [11:0] COLUMN_TABLE      = 12'h800;

  localparam int FLUSH_DONE = 1;
  localparam int SCAN_END   = 2;

  // A flush completes at most 1,028 pass steps, 35 cycles of estimate, 1,024
  // drain steps and 128 quiet cycles, with under 100 cycles of pipeline
  // latency between them, so 2,315 cycles. The bound rounds that up.
  localparam int FLUSH_BOUND = 3000;

  // Every packet in the merge FIFO at a disable (eight beats) leaves at one
  // beat a cycle. Four more cycles cover the disable reaching the merge.
  localparam int FIFO_BOUND = 12;

  // OFFSET and SHIFT are read again this long after a disable, well past the
  // 64-cycle deadline of the estimate that the disable abandoned
  localparam int HOLD_WAIT = 400;

  localparam int PACKETS_MAX = 65536;

  // Clocks, resets and ports
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  real  clk_period = 7.8125;
  real  pixel_period = 10.0;
  real  drive_delay = 1.0;
  real  clk_sample_delay = 5.5;
  real  cfg_sample_delay = 11.0;

  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b1;

  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        irq;
  logic [7:0]  scan_out;

  hsr_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (4'hF),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  string case_name;
  string data_dir;
  string section_name = "start";
  int    errors = 0;
  int    section_errors = 0;
  int    sections_failed = 0;
  real   watchdog_us = 4000.0;

  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  function automatic void note(string message);
    $display("[%9.3f us] %s", now_us(), message);
  endfunction

  function automatic void fail(string message);
    errors++;
    section_errors++;
    if (section_errors <= 12)
      $display("[%9.3f us] FAIL %s: %s", now_us(), section_name, message);
  endfunction

  // Keep the rising edges of clk and cfg_clk in one time step
  initial begin
    forever begin
      #(clk_period / 2.0);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  task automatic cfg_drive_point();
    @(posedge cfg_clk);
    #(drive_delay);
  endtask

  initial begin
    forever begin
      #1000;
      if (now_us() > watchdog_us) begin
        $display("[%9.3f us] FAIL watchdog: case %s did not finish", now_us(), case_name);
        $display("FAIL");
        $finish;
      end
    end
  end

  // ---------------------------------------------------------------------
  // AXI4-Lite master, one process at a time

  bit axi_busy = 1'b0;

  task automatic axi_acquire();
    while (axi_busy)
      cfg_drive_point();
    axi_busy = 1'b1;
  endtask

  // Present a write and take its response at once. Returns the edges at
  // which the write was presented and its response rose.
  task automatic write_raw(input logic [11:0] address, input logic [31:0] data, input bit at_drive_point,
                           output int response, output realtime presented, output realtime answered);
    bit aw_pending = 1'b1;
    bit w_pending = 1'b1;
    int cycles = 0;
    response = -1;
    answered = 0;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    if (!at_drive_point)
      cfg_drive_point();
    presented = $realtime - drive_delay;
    forever begin
      s_axil_awvalid = aw_pending;
      s_axil_wvalid = w_pending;
      s_axil_bready = 1'b1;
      #(cfg_sample_delay - drive_delay);
      if (s_axil_bvalid && answered == 0)
        answered = $realtime - cfg_sample_delay;
      if (s_axil_bvalid && !aw_pending && !w_pending) begin
        response = int'(s_axil_bresp);
        break;
      end
      if (s_axil_awready)
        aw_pending = 1'b0;
      if (s_axil_wready)
        w_pending = 1'b0;
      cfg_drive_point();
      if (++cycles > 2000) begin
        fail($sformatf("write of 0x%03h got no response", address));
        break;
      end
    end
    cfg_drive_point();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
  endtask

  task automatic read_raw(input logic [11:0] address, input bit at_drive_point, output logic [31:0] data,
                          output int response);
    bit ar_pending = 1'b1;
    int cycles = 0;
    response = -1;
    data = '0;
    s_axil_araddr = address;
    if (!at_drive_point)
      cfg_drive_point();
    forever begin
      s_axil_arvalid = ar_pending;
      s_axil_rready = !ar_pending;
      #(cfg_sample_delay - drive_delay);
      if (s_axil_rready && s_axil_rvalid) begin
        response = int'(s_axil_rresp);
        data = s_axil_rdata;
        break;
      end
      if (s_axil_arready)
        ar_pending = 1'b0;
      cfg_drive_point();
      s_axil_arvalid = 1'b0;
      if (++cycles > 2000) begin
        fail($sformatf("read of 0x%03h got no response", address));
        break;
      end
    end
    cfg_drive_point();
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int      response;
    realtime presented;
    realtime answered;
    axi_acquire();
    write_raw(address, data, 1'b0, response, presented, answered);
    axi_busy = 1'b0;
    if (response != 0)
      fail($sformatf("write 0x%03h = 0x%08h got response %0d", address, data, response));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int response;
    axi_acquire();
    read_raw(address, 1'b0, data, response);
    axi_busy = 1'b0;
    if (response != 0)
      fail($sformatf("read 0x%03h got response %0d", address, response));
  endtask

  // ---------------------------------------------------------------------
  // PHY pins: frame valid and line valid of lane 0, sampled after launch

  longint  pixel_clock = 0;
  realtime pixel_edge = 0;
  longint  fall_clock = -1;
  longint  last_pixel_clock = -1;
  realtime first_pixel_time = 0;
  int      line_count = 0;
  longint  gap_clocks = 0;
  longint  tail_clocks = 0;
  longint  lead_after_fall = 0;
  bit      frame_open = 1'b0;
  bit      line_high = 1'b0;
  int      falls_seen = 0;
  realtime fall_edge = 0;
  int      rises_seen = 0;
  realtime rise_edge = 0;
  longint  frame_lead [$];
  longint  frame_gap [$];
  longint  frame_tail [$];

  always @(posedge dut.u_phy.pix_clk) begin
    pixel_clock <= pixel_clock + 1;
    pixel_edge <= $realtime;
    #4;
    if (dut.u_phy.lane_frame_valid[0] && !frame_open) begin
      frame_open = 1'b1;
      line_count = 0;
      rise_edge = $realtime - 4.0;
      rises_seen++;
    end
    if (dut.u_phy.lane_line_valid[0] && !line_high) begin
      if (line_count == 0) begin
        first_pixel_time = $realtime - 4.0;
        lead_after_fall = fall_clock < 0 ? -1 : pixel_clock - fall_clock;
      end else begin
        gap_clocks = pixel_clock - last_pixel_clock - 1;
      end
      line_count++;
    end
    line_high = dut.u_phy.lane_line_valid[0];
    if (line_high)
      last_pixel_clock = pixel_clock;
    if (!dut.u_phy.lane_frame_valid[0] && frame_open) begin
      frame_open = 1'b0;
      fall_clock = pixel_clock;
      tail_clocks = pixel_clock - last_pixel_clock - 1;
      fall_edge = $realtime - 4.0;
      falls_seen++;
      frame_lead.push_back(lead_after_fall);
      frame_gap.push_back(gap_clocks);
      frame_tail.push_back(tail_clocks);
    end
  end

  // The clock generator rounds to 1 ps, so take the cfg_clk period as it runs
  realtime cfg_edge_last = 0;
  realtime cfg_period = 15.625;

  always @(posedge cfg_clk) begin
    if (cfg_edge_last > 0)
      cfg_period = $realtime - cfg_edge_last;
    cfg_edge_last = $realtime;
  end

  // ---------------------------------------------------------------------
  // Stream monitor: every packet with the clk edge that took its last beat

  logic [271:0] received [$];
  realtime      received_time [$];
  bit           beat_one = 1'b0;
  logic [15:0]  first_user;
  logic [127:0] first_data;

  initial begin
    forever begin
      @(posedge clk);
      #(clk_sample_delay);
      if (!rst_n) begin
        beat_one = 1'b0;
        continue;
      end
      if (m_axis_tvalid && m_axis_tready) begin
        if (!beat_one) begin
          if (m_axis_tlast)
            fail("tlast on the first beat of a packet");
          first_user = m_axis_tuser;
          first_data = m_axis_tdata;
          beat_one = 1'b1;
        end else begin
          if (!m_axis_tlast)
            fail("no tlast on the second beat of a packet");
          if (m_axis_tuser !== first_user)
            fail("tuser changed between the beats of a packet");
          received.push_back({first_user, m_axis_tdata, first_data});
          received_time.push_back($realtime - clk_sample_delay);
          beat_one = 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // OFFSET poller: the distinct values that OFFSET takes in a section

  bit          poll_on = 1'b0;
  logic [13:0] offsets_seen [$];
  int          offsets_due [$];
  bit          offsets_maybe [$];

  initial begin
    logic [31:0] data;
    forever begin
      #300;
      if (!poll_on || !rst_n)
        continue;
      axi_read(OFFSET, data);
      if (poll_on && (offsets_seen.size() == 0 || offsets_seen[$] != data[13:0]))
        offsets_seen.push_back(data[13:0]);
    end
  end

  // ---------------------------------------------------------------------
  // Stimulus helpers

  logic [271:0] expected [PACKETS_MAX];
  logic [31:0]  table_words [256];
  int           expected_base = 0;
  int           received_base = 0;
  string        segment_kind [$];
  int           segment_size [$];
  string        segment_label [$];
  int           flush_base = 0;
  realtime      disable_edges [$];
  realtime      enable_edge = 0;
  bit           cadence_due = 1'b0;
  int           jobs_pushed = 0;
  int           section_jobs = 0;

  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  task automatic wait_phy_idle();
    while (phy_jobs.size() != 0 || phy_busy || phy_jobs_started < jobs_pushed)
      wait_ns(100.0);
  endtask

  task automatic wait_job_cycle(input int cycle);
    while (!(phy_jobs_started == jobs_pushed && phy_job_cycle >= cycle))
      wait_ns(10.0);
  endtask

  task automatic push_job(phy_job_t job);
    while (phy_jobs.size() != 0)
      wait_ns(100.0);
    phy_jobs.push_back(job);
    jobs_pushed++;
  endtask

  function automatic phy_job_t frame_job(int fields [16]);
    phy_job_t job;
    job = default_job();
    job.position = fields[0];
    job.lead = fields[1];
    job.line0 = fields[2];
    job.gap = fields[3];
    job.line1 = fields[4];
    job.tail = fields[5];
    job.blank = fields[6];
    return job;
  endfunction

  task automatic report_frame(int number);
    fork
      begin
        while (falls_seen < number)
          wait_ns(10.0);
        note($sformatf("frame %0d on the lanes: first pixel %0d pixel clocks after the last fall, line gap %0d, frame valid high %0d after the last line",
                       number - section_jobs, frame_lead[number - 1], frame_gap[number - 1], frame_tail[number - 1]));
      end
    join_none
  endtask

  // Clear CTRL.ENABLE and set it again as soon as the response is taken
  task automatic toggle_enable();
    int      response;
    realtime presented;
    realtime answered;
    realtime unused;
    axi_acquire();
    write_raw(CTRL, 32'h0, 1'b0, response, presented, answered);
    disable_edges.push_back(answered);
    write_raw(CTRL, 32'h1, 1'b1, response, unused, enable_edge);
    axi_busy = 1'b0;
    if (response != 0)
      fail($sformatf("CTRL write got response %0d", response));
    note($sformatf("CTRL 0 answered at %0.3f us, CTRL 1 answered %0.0f cfg_clk cycles later",
                   answered / 1000.0, (enable_edge - answered) / (2.0 * clk_period)));
  endtask

  task automatic write_raw_checked(input logic [11:0] address, input logic [31:0] data, output realtime presented,
                                   output realtime answered);
    int response;
    write_raw(address, data, 1'b1, response, presented, answered);
    if (response != 0)
      fail($sformatf("write 0x%03h = 0x%08h got response %0d", address, data, response));
  endtask

  task automatic read_pair(output logic [31:0] offset, output logic [31:0] shift);
    int response;
    read_raw(OFFSET, 1'b1, offset, response);
    if (response != 0)
      fail($sformatf("OFFSET read got response %0d", response));
    read_raw(SHIFT, 1'b1, shift, response);
    if (response != 0)
      fail($sformatf("SHIFT read got response %0d", response));
  endtask

  // Place a CTRL write at a whole number of clk cycles after the fall of
  // frame valid that ends the fourth frame of a scan. The write can go only at
  // a cfg_clk edge, so the bench sets frame valid low for 62 or 63 clocks in
  // the second and third frames, which moves the fall in 10 ns steps against
  // cfg_clk, and writes from the fall it has worked out.
  int      aim_delay = -1;
  int      aim_frames = 0;
  int      aim_blank = 0;
  int      aim_first_clocks = 0;
  realtime aim_fall = 0;

  function automatic int job_clocks(phy_job_t job);
    return job.lead + job.line0 + job.gap + job.line1 + job.tail + job.blank;
  endfunction

  function automatic realtime write_edge(realtime fall, int delay);
    return cfg_edge_last + $ceil((fall + delay * clk_period - 0.01 - cfg_edge_last) / cfg_period) * cfg_period;
  endfunction

  // Choose the blanks of the second and third frames once the first has begun
  task automatic aim_frame(ref phy_job_t job);
    int  chosen_sum = 126;
    real chosen_delay = -1.0;
    aim_frames++;
    if (aim_frames == 1) begin
      aim_first_clocks = job_clocks(job);
    end else if (aim_frames == 2) begin
      while (rises_seen < jobs_pushed)
        wait_ns(1.0);
      for (int sum = 126; sum >= 124; sum--) begin
        realtime fall = rise_edge + pixel_period * (aim_first_clocks + 3 * (job_clocks(job) - job.blank) + sum);
        real     delay = (write_edge(fall, aim_delay) - fall) / clk_period;
        if (chosen_delay < 0 || (delay - aim_delay - 0.5) ** 2 < (chosen_delay - aim_delay - 0.5) ** 2) begin
          chosen_sum = sum;
          chosen_delay = delay;
          aim_fall = fall;
        end
      end
      job.blank = chosen_sum > 125 ? 63 : 62;
      aim_blank = chosen_sum - job.blank;
    end else if (aim_frames == 3) begin
      job.blank = aim_blank;
    end
  endtask

  // Take the master late in the fourth frame, so the poller still sees the
  // estimate of the frame before it, and write at the aimed edge
  task automatic ctrl_after_fall(input int delay, input logic [31:0] value, output int number,
                                 output realtime presented, output realtime answered);
    number = jobs_pushed;
    if (aim_delay != delay || aim_frames != 4)
      fail($sformatf("stimulus: a write %0d clk cycles after the fall without its aim over four frames", delay));
    while (!(phy_jobs_ended >= number || (phy_jobs_started == number && phy_job_cycle >= 900)))
      wait_ns(10.0);
    axi_acquire();
    cfg_drive_point();
    while ($realtime - drive_delay < aim_fall + delay * clk_period - 0.01)
      cfg_drive_point();
    write_raw_checked(CTRL, value, presented, answered);
  endtask

  // Check the write against the fall as the pins showed it
  task automatic check_aim(input int number, input realtime presented);
    real delay = (presented - fall_edge) / clk_period;
    if (falls_seen != number || fall_edge < aim_fall - 0.01 || fall_edge > aim_fall + 0.01)
      fail($sformatf("stimulus: fall %0d of frame valid at %0.3f ns, fall %0d due at %0.3f ns", falls_seen, fall_edge,
                     number, aim_fall));
    else if (delay < aim_delay || delay >= aim_delay + 1)
      fail($sformatf("stimulus: CTRL 0 presented %0.2f clk cycles after the fall, %0d to %0d aimed", delay, aim_delay,
                     aim_delay + 1));
    aim_delay = -1;
  endtask

  // Clear CTRL.ENABLE a given number of clk cycles after a frame's fall and
  // set it again as soon as the response is taken
  task automatic toggle_after_fall(input int delay);
    int      number;
    realtime presented;
    realtime answered;
    realtime unused;
    ctrl_after_fall(delay, 32'h0, number, presented, answered);
    disable_edges.push_back(answered);
    write_raw_checked(CTRL, 32'h1, unused, enable_edge);
    check_aim(number, presented);
    axi_busy = 1'b0;
    cadence_due = 1'b1;
    note($sformatf("CTRL 0 presented %0.1f clk cycles after the fall, answered at %0.1f, CTRL 1 answered %0.0f clk cycles after CTRL 0",
                   (presented - fall_edge) / clk_period, (answered - fall_edge) / clk_period,
                   (enable_edge - answered) / clk_period));
  endtask

  // Clear CTRL.ENABLE a given number of clk cycles after a frame's fall.
  // OFFSET and SHIFT must then show the estimate of the frame before or of
  // this frame, and still show it HOLD_WAIT cycles later. The enable that
  // follows must clear both.
  task automatic hold_after_fall(input int delay, input int before_offset, input int before_shift,
                                 input int own_offset, input int own_shift);
    int          number;
    realtime     presented;
    realtime     answered;
    realtime     unused;
    logic [31:0] offset;
    logic [31:0] shift;
    logic [31:0] offset_later;
    logic [31:0] shift_later;
    string       values;
    ctrl_after_fall(delay, 32'h0, number, presented, answered);
    disable_edges.push_back(answered);
    read_pair(offset, shift);
    axi_busy = 1'b0;
    check_aim(number, presented);
    values = $sformatf("OFFSET 0x%0h SHIFT 0x%0h", offset[13:0], shift[9:0]);
    note($sformatf("CTRL 0 presented %0.1f clk cycles after the fall, answered at %0.1f, then %s", (presented - fall_edge) / clk_period,
                   (answered - fall_edge) / clk_period, values));
    if (!(offset[13:0] == 14'(before_offset) && shift[9:0] == 10'(before_shift)) &&
        !(offset[13:0] == 14'(own_offset) && shift[9:0] == 10'(own_shift)))
      fail($sformatf("after the disable %s, due 0x%0h 0x%0h or 0x%0h 0x%0h", values, before_offset, before_shift,
                     own_offset, own_shift));

    // Read both again after the abandoned estimate's deadline
    wait_ns(HOLD_WAIT * clk_period);
    axi_acquire();
    cfg_drive_point();
    read_pair(offset_later, shift_later);
    if (offset_later[13:0] != offset[13:0] || shift_later[9:0] != shift[9:0])
      fail($sformatf("while disabled OFFSET 0x%0h SHIFT 0x%0h changed to 0x%0h 0x%0h within %0d clk cycles",
                     offset[13:0], shift[9:0], offset_later[13:0], shift_later[9:0], HOLD_WAIT));

    // Enable, then read both
    write_raw_checked(CTRL, 32'h1, unused, enable_edge);
    read_pair(offset, shift);
    axi_busy = 1'b0;
    if (offset[13:0] != 0 || shift[9:0] != 0)
      fail($sformatf("after the enable OFFSET 0x%0h SHIFT 0x%0h, 0 due", offset[13:0], shift[9:0]));
    else
      note("after the enable OFFSET and SHIFT 0");
  endtask

  // Clear CTRL.ENABLE, set it 11 cfg_clk cycles later, and start the next
  // frame's first line a given number of pixel clocks after the edge that
  // takes the disable's response. The disable is presented at a cfg_clk edge
  // that lies a given number of 0.625 ns steps after a pixel clock edge, so
  // the runs cover the fractions of a pixel clock.
  int      reenable_distance = 0;
  realtime reenable_taken = 0;

  task automatic reenable(input int distance, input int step);
    int      response;
    realtime presented;
    realtime answered;
    realtime enabled;
    realtime unused;
    realtime since_edge;
    int      latency;
    axi_acquire();
    forever begin
      cfg_drive_point();
      since_edge = $realtime - drive_delay - pixel_edge;
      if (since_edge < 0)
        since_edge += 10.0;
      if (since_edge > step * 0.625 - 0.1 && since_edge < step * 0.625 + 0.1)
        break;
    end
    write_raw(CTRL, 32'h0, 1'b1, response, presented, answered);
    latency = $rtoi((answered - presented) / (2.0 * clk_period) + 0.5);
    while ($realtime < answered + (11 - latency) * 2.0 * clk_period)
      cfg_drive_point();
    write_raw(CTRL, 32'h1, 1'b1, response, unused, enabled);
    axi_busy = 1'b0;
    if (response != 0)
      fail($sformatf("CTRL write got response %0d", response));
    if ($rtoi((enabled - answered) / (2.0 * clk_period) + 0.5) != 11)
      fail($sformatf("stimulus: the enable took effect %0.1f cfg_clk cycles after the disable, 11 intended",
                     (enabled - answered) / (2.0 * clk_period)));
    reenable_distance = distance;
    reenable_taken = answered + 2.0 * clk_period;
  endtask

  // Hold rst_n for its minimum, then clear the interrupt bits
  task automatic core_reset();
    wait_phy_idle();
    poll_on = 1'b0;
    while (axi_busy)
      cfg_drive_point();
    cfg_drive_point();
    rst_n = 1'b0;
    wait_ns(250.0);
    cfg_drive_point();
    rst_n = 1'b1;
    wait_ns(1000.0);
    axi_write(IRQ_STATUS, 32'h7F);
  endtask

  // Poll IRQ_STATUS until all bits are set or the bound has passed
  task automatic wait_irq(input logic [31:0] bits, input realtime start, input string what);
    logic [31:0] status;
    forever begin
      axi_read(IRQ_STATUS, status);
      if ((status & bits) == bits) begin
        note($sformatf("%s: IRQ_STATUS 0x%02h after %0.0f clk cycles, %0d allowed", what, status[6:0],
                       ($realtime - start) / clk_period, FLUSH_BOUND));
        break;
      end
      if ($realtime - start > FLUSH_BOUND * clk_period) begin
        fail($sformatf("%s: IRQ_STATUS 0x%02h without 0x%02h after %0d clk cycles", what, status[6:0], bits[6:0],
                       FLUSH_BOUND));
        break;
      end
      wait_ns(250.0);
    end
    axi_read(STATUS, status);
    if (status[3:1] != 3'b000)
      fail($sformatf("%s: STATUS 0x%02h after the flush, FLUSH_BUSY, FRAME_STORED and BANKS_VALID due clear",
                     what, status[7:0]));
    else
      note($sformatf("%s: STATUS 0x%02h, idle", what, status[7:0]));
  endtask

  // ---------------------------------------------------------------------
  // Section checks

  function automatic string packet_text(logic [271:0] packet);
    return $sformatf("band %0d column %0d rows %04h %04h %04h ...", packet[271:266], packet[265:256],
                     packet[15:0], packet[31:16], packet[47:32]);
  endfunction

  task automatic check_packets();
    int rx = received_base;
    int ex = expected_base;
    int total = 0;
    int matched = 0;
    int shown = 0;
    int abandoned = 0;
    for (int segment = 0; segment < segment_size.size(); segment++) begin
      int      size = segment_size[segment];
      string   label = segment_label[segment];
      int      differing = 0;
      realtime disable_edge;
      total += size;
      if (segment_kind[segment] == "exact") begin
        for (int index = 0; index < size; index++) begin
          if (rx >= received.size()) begin
            fail($sformatf("%0d of %0d model packets of %s missing", size - index, size, label));
            break;
          end
          if (received[rx] === expected[ex + index]) begin
            matched++;
          end else begin
            differing++;
            if (shown++ < 3) begin
              fail($sformatf("packet %0d (%0d of %s) differs from the model\n      got      %s\n      expected %s",
                             rx - received_base, index, label, packet_text(received[rx]),
                             packet_text(expected[ex + index])));
            end else begin
              errors++;
              section_errors++;
            end
          end
          rx++;
        end
        if (differing > 0)
          note($sformatf("%s: %0d of its %0d packets differ from the model", label, differing, size));
      end else begin
        int prefix = 0;
        int equal = 0;
        realtime last = 0;
        if (abandoned < disable_edges.size()) begin
          disable_edge = disable_edges[abandoned];
        end else begin
          fail($sformatf("no disable for the abandoned pass of %s", label));
          disable_edge = 0;
        end
        abandoned++;

        // Take every packet that left up to the bound, and any later one
        // that continues the list. A packet beyond the list that left by the
        // bound is an extra one, so the next scan's packets still line up.
        while (rx < received.size() &&
               (received_time[rx] <= disable_edge + FIFO_BOUND * clk_period ||
                (prefix < size && received[rx] === expected[ex + prefix]))) begin
          if (prefix >= size) begin
            differing++;
            fail($sformatf("packet %0d left before the disable of %s, beyond the model's, %s", rx - received_base, label,
                           packet_text(received[rx])));
            rx++;
            continue;
          end
          if (received[rx] !== expected[ex + prefix]) begin
            differing++;
            if (shown++ < 3)
              fail($sformatf("packet %0d (%0d of %s) differs from the model\n      got      %s\n      expected %s",
                             rx - received_base, prefix, label, packet_text(received[rx]),
                             packet_text(expected[ex + prefix])));
            else
              fail($sformatf("packet %0d (%0d of %s) differs from the model", rx - received_base, prefix, label));
          end else begin
            equal++;
            if (received_time[rx] > disable_edge + FIFO_BOUND * clk_period)
              fail($sformatf("packet %0d of the abandoned pass left %0.0f clk cycles after the disable, %0d allowed",
                             prefix, (received_time[rx] - disable_edge) / clk_period, FIFO_BOUND));
          end
          last = received_time[rx];
          prefix++;
          rx++;
        end
        note($sformatf("abandoned pass of %s: the first %0d of its %0d packets left, the last %0.0f clk cycles after the disable",
                       label, prefix, size, prefix > 0 ? (last - disable_edge) / clk_period : 0.0));
        if (differing > 0)
          note($sformatf("%s: %0d packets before the disable differ from the model or go beyond it", label, differing));
        for (int later = rx; later < received.size(); later++)
          for (int index = prefix; index < size; index++)
            if (received[later] === expected[ex + index])
              fail($sformatf("packet %0d of the abandoned pass left %0.0f clk cycles after the disable, after packet %0d was missing",
                             index, (received_time[later] - disable_edge) / clk_period, prefix));
        matched += equal;
        total -= size - prefix;
      end
      ex += size;
    end
    if (rx < received.size())
      fail($sformatf("%0d packets beyond the model's, first %s", received.size() - rx, packet_text(received[rx])));
    note($sformatf("packets: %0d of %0d as the model", matched, total));
    expected_base = ex;
  endtask

  // A value marked maybe (shown with ?) may be missing from the sequence
  task automatic check_offsets();
    string seen = "";
    string due = "";
    bit    same = 1'b1;
    int    index = 0;
    foreach (offsets_seen[i])
      seen = {seen, $sformatf(" 0x%0h", offsets_seen[i])};
    foreach (offsets_due[i]) begin
      due = {due, $sformatf(" 0x%0h", offsets_due[i])};
      if (offsets_maybe[i])
        due = {due, "?"};
    end
    foreach (offsets_due[i]) begin
      if (index < offsets_seen.size() && offsets_seen[index] == 14'(offsets_due[i]))
        index++;
      else if (!offsets_maybe[i])
        same = 1'b0;
    end
    if (same && index == offsets_seen.size())
      note($sformatf("OFFSET took%s, as due%s", seen, due));
    else
      fail($sformatf("OFFSET took%s, due%s", seen, due));
  endtask

  // Pixel buffer fill: the most words held in a section
  int buffer_peak = 0;
`ifdef PIXEL_BUFFER
  always @(posedge clk)
    if (int'(dut.u_pixel_buffer.count) > buffer_peak)
      buffer_peak = int'(dut.u_pixel_buffer.count);
`endif

  task automatic check_section(input int frames, input int bad, input int merge, input int scan_end, input int slack);
    logic [31:0] data;
    wait_phy_idle();
    wait_ns(5000.0);
`ifdef PIXEL_BUFFER
    note($sformatf("pixel buffer: at most %0d of 64 words held", buffer_peak));
`endif
    poll_on = 1'b0;
    while (axi_busy)
      cfg_drive_point();
    if (frames >= 0 && slack > 0) begin
      axi_read(FRAME_COUNT, data);
      if (int'(data) > frames || int'(data) < frames - slack)
        fail($sformatf("FRAME_COUNT %0d, %0d to %0d due", data, frames - slack, frames));
      else
        note($sformatf("FRAME_COUNT %0d, %0d to %0d due", data, frames - slack, frames));
    end else if (frames >= 0) begin
      axi_read(FRAME_COUNT, data);
      if (data != frames)
        fail($sformatf("FRAME_COUNT %0d of %0d", data, frames));
      else
        note($sformatf("FRAME_COUNT %0d of %0d", data, frames));
    end
    axi_read(BAD_FRAME_COUNT, data);
    if (data[15:0] != bad)
      fail($sformatf("BAD_FRAME_COUNT %0d, %0d due", data[15:0], bad));
    else
      note($sformatf("BAD_FRAME_COUNT %0d of %0d", data[15:0], bad));
    axi_read(MERGE_ERROR_COUNT, data);
    if (data[15:0] != merge)
      fail($sformatf("MERGE_ERROR_COUNT %0d, %0d due", data[15:0], merge));
    else
      note($sformatf("MERGE_ERROR_COUNT %0d", data[15:0]));
    axi_read(DROP_COUNT, data);
    if (data[15:0] != 0)
      fail($sformatf("DROP_COUNT %0d, 0 due", data[15:0]));
    axi_read(IRQ_STATUS, data);
    if (data[SCAN_END] != scan_end[0])
      fail($sformatf("IRQ_STATUS.SCAN_END %0d, %0d due", data[SCAN_END], scan_end));
    check_offsets();
    check_packets();
    if (section_errors == 0) begin
      note($sformatf("section %s PASS", section_name));
    end else begin
      note($sformatf("section %s FAIL (%0d errors)", section_name, section_errors));
      sections_failed++;
    end
  endtask

  task automatic start_section(input string name);
    section_name = name;
    section_errors = 0;
    note($sformatf("section %s", name));
    core_reset();
    buffer_peak = 0;
    received_base = received.size();
    section_jobs = jobs_pushed;
    segment_kind.delete();
    segment_size.delete();
    segment_label.delete();
    offsets_seen.delete();
    offsets_due.delete();
    offsets_maybe.delete();
    offsets_due.push_back(0);
    offsets_maybe.push_back(1'b0);
    disable_edges.delete();
    cadence_due = 1'b0;
    aim_delay = -1;
    poll_on = 1'b1;
  endtask

  // ---------------------------------------------------------------------
  // Case script

  task automatic run_case();
    string    line;
    string    op;
    string    word;
    string    label;
    int       fields [16];
    int       file;
    phy_job_t job;
    bit       unusual = 1'b0;

    file = $fopen({data_dir, "/", case_name, ".ops"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s/%s.ops", data_dir, case_name));
      return;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      op = "";
      void'($sscanf(line, "%s", op));
      if (op.len() == 0)
        continue;
      foreach (fields[i])
        fields[i] = 0;
      word = "";
      case (op)
        "section":
          void'($sscanf(line, "%s %s", op, word));
        "expect": begin
          label = "";
          void'($sscanf(line, "%s %s %d %s", op, word, fields[0], label));
        end
        default:
          void'($sscanf(line, "%s %d %d %d %d %d %d %d %d", op, fields[0], fields[1], fields[2], fields[3],
                        fields[4], fields[5], fields[6], fields[7]));
      endcase

      case (op)
        "section":
          start_section(word);

        "phase": begin
          wait_phy_idle();
          wait_ns(2000.0);
          while (pixel_clock % 25 != fields[0])
            @(posedge dut.u_phy.pix_clk);
          #4;
        end

        "frame": begin
          job = frame_job(fields);
          if (aim_delay >= 0)
            aim_frame(job);
          if (cadence_due && !(phy_busy && phy_jobs_started == jobs_pushed))
            fail("stimulus: the frame after the toggle was pushed too late for the usual timing");
          cadence_due = 1'b0;
          if (reenable_distance > 0) begin
            // Push the job so that the first pixel is launched at the first
            // pixel clock edge past the distance less one. The PHY raises
            // frame valid two pixel clocks after the push.
            forever begin
              @(posedge dut.u_phy.pix_clk);
              #4;
              if (pixel_edge + (job.lead + 2) * 10.0 > reenable_taken + (reenable_distance - 1) * 10.0)
                break;
            end
            push_job(job);
            reenable_distance = 0;
            fork
              begin
                automatic int number = jobs_pushed;
                while (phy_jobs_ended < number)
                  wait_ns(10.0);
                note($sformatf("first pixel %0.2f pixel clocks after the disable's response was taken",
                               (first_pixel_time - reenable_taken) / 10.0));
              end
            join_none
          end else begin
            push_job(job);
          end
          // Report the measured timing of a frame that differs from the usual one, and of the frame after it
          if (unusual || job.lead != 1 || job.gap != 1 || job.tail != 0 || job.blank < 62 || job.blank > 63 ||
              job.line0 != 512 || job.line1 != 512)
            report_frame(jobs_pushed);
          unusual = job.lead != 1 || job.tail != 0 || job.blank < 62 || job.blank > 63;
        end

        "flush": begin
          if (fields[0] < 0) begin
            wait_phy_idle();
            wait_ns(2000.0);
          end else begin
            wait_job_cycle(fields[0]);
          end
          axi_write(IRQ_STATUS, 32'h1 << FLUSH_DONE);
          axi_write(COMMAND, 32'h1);
          wait_irq(32'h1 << FLUSH_DONE, $realtime, "FLUSH");
          axi_write(IRQ_STATUS, 32'h1 << FLUSH_DONE);
        end

        "flush_start": begin
          wait_phy_idle();
          wait_ns(2000.0);
          flush_base = received.size();
          axi_write(COMMAND, 32'h1);
        end

        "scan_end": begin
          wait_phy_idle();
          wait_irq((32'h1 << FLUSH_DONE) | (32'h1 << SCAN_END), $realtime, "scan end");
        end

        "count_from_frame": begin
          while (phy_jobs_started < jobs_pushed)
            wait_ns(10.0);
          flush_base = received.size();
        end

        "toggle_packets": begin
          while (received.size() < flush_base + fields[0])
            @(posedge clk);
          toggle_enable();
        end

        "reenable": begin
          wait_phy_idle();
          reenable(fields[0], fields[1]);
        end

        "aim": begin
          aim_delay = fields[0];
          aim_frames = 0;
        end

        "toggle_after_fall":
          toggle_after_fall(fields[0]);

        "hold_after_fall":
          hold_after_fall(fields[0], fields[1], fields[2], fields[3], fields[4]);

        "expect": begin
          segment_kind.push_back(word);
          segment_size.push_back(fields[0]);
          segment_label.push_back(label.len() > 0 ? label : $sformatf("segment %0d", segment_size.size()));
        end

        "offset": begin
          offsets_due.push_back(fields[0]);
          offsets_maybe.push_back(1'b0);
        end

        "offset_maybe": begin
          offsets_due.push_back(fields[0]);
          offsets_maybe.push_back(1'b1);
        end

        "check":
          check_section(fields[0], fields[1], fields[2], fields[3], fields[4]);

        "end":
          break;

        default:
          fail($sformatf("unknown operation %s", op));
      endcase
    end
    $fclose(file);
  endtask

  initial begin
    logic [31:0] data;
    if (!$value$plusargs("case=%s", case_name) || !$value$plusargs("data=%s", data_dir)) begin
      $display("FAIL no +case=NAME +data=DIR given");
      $display("FAIL");
      $finish;
    end
    note($sformatf("case %s", case_name));
    $readmemh({data_dir, "/scene.hex"}, hsr_tb_pkg::scene);
    $readmemh({data_dir, "/table.hex"}, table_words);
    $readmemh({data_dir, "/", case_name, ".pkt"}, expected);

    repeat (4)
      cfg_drive_point();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_ns(250.0);
    cfg_drive_point();
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4)
      cfg_drive_point();

    // Load the column table and enable
    for (int index = 0; index < 256; index++)
      axi_write(COLUMN_TABLE + 12'(4 * index), table_words[index]);
    axi_read(COLUMN_TABLE + 12'(4 * 77), data);
    if (data !== table_words[77])
      fail("column table read back wrong");
    axi_write(CTRL, 32'h1);

    run_case();

    if (errors == 0) begin
      note($sformatf("case %s: every section passed", case_name));
      $display("PASS");
    end else begin
      note($sformatf("case %s: %0d sections failed, %0d errors", case_name, sections_failed, errors));
      $display("FAIL");
    end
    $finish;
  end

endmodule
