// Orographic-HSR top-level testbench
`timescale 1ns/1ps

module hsr_tb;

  import hsr_tb_pkg::*;

  localparam int PACKETS_MAX = 65536;
  localparam int TABLES_MAX  = 8;
  localparam int JOBS_MAX    = 4096;

  localparam logic [11:0] CTRL              = 12'h000;
  localparam logic [11:0] COMMAND           = 12'h004;
  localparam logic [11:0] STATUS            = 12'h008;
  localparam logic [11:0] IRQ_STATUS        = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE        = 12'h010;
  localparam logic [11:0] FRAME_COUNT       = 12'h014;
  localparam logic [11:0] BAD_FRAME_COUNT   = 12'h018;
  localparam logic [11:0] DROP_COUNT        = 12'h01C;
  localparam logic [11:0] SATURATE_COUNT    = 12'h020;
  localparam logic [11:0] MERGE_ERROR_COUNT = 12'h024;
  localparam logic [11:0] OFFSET            = 12'h028;
  localparam logic [11:0] SHIFT             = 12'h02C;
  localparam logic [11:0] DESKEW            = 12'h030;
  localparam logic [11:0] LANE_LOCK         = 12'h034;
  localparam logic [11:0] LANE_ERRORS       = 12'h040;
  localparam logic [11:0] COLUMN_TABLE      = 12'h800;

  localparam int IRQ_FRAME_DONE  = 0;
  localparam int IRQ_FLUSH_DONE  = 1;
  localparam int IRQ_SCAN_END    = 2;
  localparam int IRQ_DROP        = 3;
  localparam int IRQ_SATURATED   = 4;
  localparam int IRQ_MERGE_ERROR = 5;
  localparam int IRQ_BAD_FRAME   = 6;

  localparam int RESP_OKAY    = 0;
  localparam int RESP_SLVERR  = 2;
  localparam int RESP_ABORTED = -1;

  localparam int RESET_CORE   = 1;
  localparam int RESET_CONFIG = 2;
  localparam int RESET_BOTH   = 3;

  // Clocks and resets
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  real  clk_period = 7.8125;
  real  drive_delay;
  real  clk_sample_delay;
  real  cfg_sample_delay;

  // Stream port
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b1;

  // Register port
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = 4'hF;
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

  logic        scan_mode = 1'b0;
  logic [7:0]  scan_out;

  hsr_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tready     (m_axis_tready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .irq               (irq),
    .scan_en           (1'b0),
    .scan_mode         (scan_mode),
    .scan_in           (8'h00),
    .scan_out          (scan_out)
  );

  // Run state. Every variable starts from a stated value, since a gate-level
  // run may fill uninitialized bench variables with random values or ones.
  string  test_name;
  int     errors = 0;
  int     errors_shown = 0;
  int     packet_errors_shown = 0;
  real    watchdog_us = 2000.0;
  bit     running = 1'b1;

  // Expected data
  logic [271:0] expected_packets [PACKETS_MAX];
  logic [31:0]  tables [256*TABLES_MAX];
  logic [31:0]  table_shadow [256];
  int           packets_total = 0;

  // Packet checking
  bit     monitor_on = 0;
  bit     allow_drops = 0;
  int     expected_index = 0;
  int     expected_limit = 0;
  int     received = 0;
  int     received_segment = 0;
  int     dropped_seen = 0;
  int     beat_phase = 0;
  logic [15:0]  beat0_user = 0;
  logic [127:0] beat0_data = 0;

  // Estimate checking
  bit     estimate_check [JOBS_MAX] = '{default: 0};
  int     estimate_offset [JOBS_MAX] = '{default: 0};
  int     estimate_shift [JOBS_MAX] = '{default: 0};
  int     jobs_pushed = 0;
  int     estimates_seen = 0;
  int     estimates_checked = 0;
  int     estimates_timed = 0;

  // Frame-done timing
  bit     measure_on = 0;
  longint frame_done_cycles[$];

  // Register port lock, and the cycles a response waits for its ready
  bit     axi_busy = 0;
  int     response_delay = 0;

  // Output ready pattern
  int     tready_mode = 0;
  int     tready_low = 0;
  int     tready_high = 0;

  // ---------------------------------------------------------------------
  // Reporting

  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  // Show the first packet mismatches and every other error up to a limit
  function automatic void fail(string message, bit packet = 1'b0);
    errors++;
    if (packet ? packet_errors_shown < 10 : errors_shown < 50) begin
      if (packet)
        packet_errors_shown++;
      else
        errors_shown++;
      $display("[%10.3f us] ERROR %s", now_us(), message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%10.3f us] %s", now_us(), message);
  endfunction

  // ---------------------------------------------------------------------
  // Clocks

  // Toggle both clocks from one process so that the rising edges of clk
  // and cfg_clk fall in the same time step
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      clk_period = period_ns;
    drive_delay = clk_period * 0.125;
    clk_sample_delay = clk_period * 0.7;
    cfg_sample_delay = clk_period * 1.4;
    forever begin
      #(clk_period / 2.0);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  task automatic clk_drive_point();
    @(posedge clk);
    #(drive_delay);
  endtask

  task automatic cfg_drive_point();
    @(posedge cfg_clk);
    #(drive_delay);
  endtask

  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  task automatic wait_us(real time_us);
    #(time_us * 1000.0);
  endtask

  // ---------------------------------------------------------------------
  // Watchdog

  initial begin
    forever begin
      #1000;
      if (now_us() > watchdog_us) begin
        $display("[%10.3f us] BENCH FAIL watchdog: test %s did not finish within %0.0f us", now_us(), test_name, watchdog_us);
        $finish;
      end
    end
  end

  // ---------------------------------------------------------------------
  // AXI4-Lite master

  task automatic axi_acquire();
    while (axi_busy)
      cfg_drive_point();
    axi_busy = 1'b1;
  endtask

  task automatic axi_release();
    axi_busy = 1'b0;
  endtask

  // One transaction of up to a write and a read, with all channels driven
  // from this one process. Valid is raised at a drive point, ready is sampled
  // just before the next edge, and each channel waits its own number of
  // cycles first, so address and data can come in either order. A reset of
  // the register domain abandons the transaction, as the master would be
  // reset too.
  task automatic axi_transfer(input bit do_write, input logic [11:0] write_address, input logic [31:0] write_data,
                              input logic [3:0] strobe, input int address_delay, input int data_delay,
                              input bit do_read, input logic [11:0] read_address,
                              output int write_response, output logic [31:0] read_data, output int read_response,
                              output realtime write_accepted, output realtime read_accepted);
    bit aw_pending;
    bit w_pending;
    bit b_pending;
    bit ar_pending;
    bit r_pending;
    int b_held;
    int r_held;
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    int cycle;

    aw_pending = do_write;
    w_pending = do_write;
    b_pending = do_write;
    ar_pending = do_read;
    r_pending = do_read;
    write_response = RESP_ABORTED;
    read_response = RESP_ABORTED;
    read_data = '0;
    b_held = 0;
    r_held = 0;
    write_accepted = 0;
    read_accepted = 0;
    s_axil_awaddr = write_address;
    s_axil_wdata = write_data;
    s_axil_wstrb = strobe;
    s_axil_araddr = read_address;
    cfg_drive_point();

    for (cycle = 0; aw_pending || w_pending || b_pending || ar_pending || r_pending; cycle++) begin
      // Raise valid and ready at the drive point
      s_axil_awvalid = aw_pending && cycle >= address_delay;
      s_axil_wvalid = w_pending && cycle >= data_delay;
      s_axil_bready = b_pending && !aw_pending && !w_pending && b_held >= response_delay;
      s_axil_arvalid = ar_pending;
      s_axil_rready = r_pending && !ar_pending && r_held >= response_delay;

      // Sample just before the edge
      #(cfg_sample_delay - drive_delay);
      if (!cfg_rst_n)
        break;
      aw_done = s_axil_awvalid && s_axil_awready;
      w_done = s_axil_wvalid && s_axil_wready;
      b_done = s_axil_bready && s_axil_bvalid;
      ar_done = s_axil_arvalid && s_axil_arready;
      r_done = s_axil_rready && s_axil_rvalid;
      if (b_done)
        write_response = int'(s_axil_bresp);
      if (r_done) begin
        read_response = int'(s_axil_rresp);
        read_data = s_axil_rdata;
      end
      if (s_axil_bvalid && !s_axil_bready)
        b_held++;
      if (s_axil_rvalid && !s_axil_rready)
        r_held++;
      if (aw_done)
        write_accepted = $realtime;
      if (ar_done)
        read_accepted = $realtime;
      cfg_drive_point();
      aw_pending &= !aw_done;
      w_pending &= !w_done;
      b_pending &= !b_done;
      ar_pending &= !ar_done;
      r_pending &= !r_done;

      if (cycle > 2000) begin
        fail($sformatf("AXI transaction (write 0x%03h %0d, read 0x%03h %0d) did not finish", write_address, do_write,
                       read_address, do_read));
        break;
      end
    end

    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    s_axil_wstrb = 4'hF;
  endtask

  task automatic axi_write_ordered(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                   input int address_delay, input int data_delay, output int response);
    logic [31:0] unused_data;
    int          unused_response;
    realtime      write_accepted;
    realtime      read_accepted;
    axi_acquire();
    axi_transfer(1'b1, address, data, strobe, address_delay, data_delay, 1'b0, 12'h0,
                 response, unused_data, unused_response, write_accepted, read_accepted);
    axi_release();
  endtask

  task automatic axi_write_response(input logic [11:0] address, input logic [31:0] data, output int response);
    axi_write_ordered(address, data, 4'hF, 0, 0, response);
  endtask

  task automatic axi_read_response(input logic [11:0] address, output logic [31:0] data, output int response);
    int     unused_response;
    realtime write_accepted;
    realtime read_accepted;
    axi_acquire();
    axi_transfer(1'b0, 12'h0, 32'h0, 4'hF, 0, 0, 1'b1, address,
                 unused_response, data, response, write_accepted, read_accepted);
    axi_release();
  endtask

  // Write and read presented in the same cycle
  task automatic axi_write_and_read(input logic [11:0] write_address, input logic [31:0] write_data,
                                    input logic [11:0] read_address, output int write_response,
                                    output logic [31:0] read_data, output int read_response,
                                    output realtime write_accepted, output realtime read_accepted);
    axi_acquire();
    axi_transfer(1'b1, write_address, write_data, 4'hF, 0, 0, 1'b1, read_address,
                 write_response, read_data, read_response, write_accepted, read_accepted);
    axi_release();
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int response;
    axi_write_response(address, data, response);
    if (response != RESP_OKAY)
      fail($sformatf("write 0x%03h = 0x%08h got response %0d, expected OKAY", address, data, response));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int response;
    axi_read_response(address, data, response);
    if (response != RESP_OKAY)
      fail($sformatf("read 0x%03h got response %0d, expected OKAY", address, response));
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected, input string name);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (0x%03h) read 0x%08h, expected 0x%08h under mask 0x%08h", name, address, data, expected, mask));
  endtask

  // ---------------------------------------------------------------------
  // Reset-time port checks

  always @(posedge cfg_clk) begin
    #(cfg_sample_delay);
    if (running && !cfg_rst_n && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
      fail("register port handshake signal high during cfg_rst_n");
  end

  // Hold every response until its ready takes it
  initial begin
    bit          b_waiting = 1'b0;
    bit          r_waiting = 1'b0;
    logic [1:0]  bresp_held = '0;
    logic [1:0]  rresp_held = '0;
    logic [31:0] rdata_held = '0;
    forever begin
      @(posedge cfg_clk);
      #(cfg_sample_delay);
      if (!running || !monitor_on || !cfg_rst_n || scan_mode) begin
        b_waiting = 1'b0;
        r_waiting = 1'b0;
        continue;
      end
      if (b_waiting && !s_axil_bvalid)
        fail("s_axil_bvalid fell before s_axil_bready took the response");
      else if (b_waiting && s_axil_bresp !== bresp_held)
        fail("s_axil_bresp changed while s_axil_bready was low");
      if (r_waiting && !s_axil_rvalid)
        fail("s_axil_rvalid fell before s_axil_rready took the response");
      else if (r_waiting && (s_axil_rresp !== rresp_held || s_axil_rdata !== rdata_held))
        fail("s_axil_rdata or s_axil_rresp changed while s_axil_rready was low");
      b_waiting = s_axil_bvalid && !s_axil_bready;
      r_waiting = s_axil_rvalid && !s_axil_rready;
      bresp_held = s_axil_bresp;
      rresp_held = s_axil_rresp;
      rdata_held = s_axil_rdata;
    end
  end

  // ---------------------------------------------------------------------
  // Stream monitor

  function automatic string packet_text(logic [271:0] packet);
    string text;
    text = $sformatf("band %0d column %0d rows", packet[271:266], packet[265:256]);
    for (int row = 0; row < 16; row++)
      text = {text, $sformatf(" %04h", packet[16*row +: 16])};
    return text;
  endfunction

  task automatic check_packet(logic [271:0] packet);
    int found;
    received++;
    received_segment++;
    if (!allow_drops) begin
      if (expected_index >= expected_limit) begin
        fail($sformatf("packet %0d not expected (model has %0d here): %s", received - 1, expected_limit, packet_text(packet)), 1'b1);
        return;
      end
      if (packet !== expected_packets[expected_index])
        fail($sformatf("packet %0d (model packet %0d) mismatch during job %0d\n      got      %s\n      expected %s",
                       received - 1, expected_index, phy_jobs_started - 1, packet_text(packet),
                       packet_text(expected_packets[expected_index])), 1'b1);
      expected_index++;
      return;
    end

    // Skip over dropped packets to the delivered one
    found = -1;
    for (int index = expected_index; index < expected_limit; index++)
      if (expected_packets[index] === packet) begin
        found = index;
        break;
      end
    if (found < 0) begin
      fail($sformatf("packet %0d is not a later model packet (next model packet %0d): %s\n      next     %s",
                     received - 1, expected_index, packet_text(packet),
                     packet_text(expected_packets[expected_index])), 1'b1);
      return;
    end
    dropped_seen += found - expected_index;
    expected_index = found + 1;
  endtask

  initial begin
    bit           stalled = 1'b0;
    logic [127:0] stalled_data = '0;
    logic [15:0]  stalled_user = '0;
    logic         stalled_last = 1'b0;
    forever begin
      @(posedge clk);
      #(clk_sample_delay);
      if (!monitor_on)
        continue;
      if (!rst_n) begin
        if (m_axis_tvalid)
          fail("m_axis_tvalid high during rst_n");
        beat_phase = 0;
        stalled = 1'b0;
        continue;
      end
      if (stalled) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid fell before the beat was taken");
        else if (m_axis_tdata !== stalled_data || m_axis_tuser !== stalled_user || m_axis_tlast !== stalled_last)
          fail("stream beat changed while m_axis_tready was low");
      end
      stalled = m_axis_tvalid && !m_axis_tready;
      stalled_data = m_axis_tdata;
      stalled_user = m_axis_tuser;
      stalled_last = m_axis_tlast;
      if (m_axis_tvalid && m_axis_tready) begin
        if (beat_phase == 0) begin
          if (m_axis_tlast)
            fail($sformatf("packet %0d has tlast on its first beat", received));
          beat0_user = m_axis_tuser;
          beat0_data = m_axis_tdata;
          beat_phase = 1;
        end else begin
          if (!m_axis_tlast)
            fail($sformatf("packet %0d has no tlast on its second beat", received));
          if (m_axis_tuser !== beat0_user)
            fail($sformatf("packet %0d tuser changed between beats: 0x%04h then 0x%04h", received, beat0_user, m_axis_tuser));
          beat_phase = 0;
          check_packet({beat0_user, m_axis_tdata, beat0_data});
        end
      end
    end
  end

  // Ready pattern: 0 always high, 1 random with tready_low percent low,
  // 2 low for tready_low cycles then high for tready_high cycles
  initial begin
    int phase = 0;
    forever begin
      clk_drive_point();
      case (tready_mode)
        1: m_axis_tready = ($urandom_range(0, 99) >= tready_low);
        2: begin
          phase = (phase + 1) % (tready_low + tready_high);
          m_axis_tready = (phase >= tready_low);
        end
        default: m_axis_tready = 1'b1;
      endcase
    end
  end

  // ---------------------------------------------------------------------
  // Estimates: OFFSET must hold each checked frame's estimate within 64
  // cycles of the frame's last pixel at the PHY pins, and SHIFT right after

  localparam int ESTIMATE_CYCLES = 64;

  initial begin
    int          job;
    logic [31:0] offset;
    logic [31:0] shift;
    int          offset_response;
    int          shift_response;
    realtime     deadline;
    realtime     answered;
    real         cycles_after;
    bit          timed;
    bit          expected_now;
    forever begin
      wait (phy_jobs_ended > estimates_seen);
      job = estimates_seen;
      estimates_seen++;
      if (job >= JOBS_MAX || !estimate_check[job])
        continue;

      // Start the OFFSET read three cfg_clk cycles ahead, so that its answer
      // leaves in the last cfg_clk cycle before the deadline
      deadline = phy_last_pixel_time[job] + ESTIMATE_CYCLES * clk_period;
      if (deadline - 6.0 * clk_period > $realtime)
        wait_ns(deadline - 6.0 * clk_period - $realtime);
      axi_read_response(OFFSET, offset, offset_response);

      // The read returns at the drive point after the edge that takes the
      // answer, and the answer left on the edge before that at the latest
      answered = $realtime - drive_delay - 2.0 * clk_period;
      axi_read_response(SHIFT, shift, shift_response);
      if (offset_response != RESP_OKAY || shift_response != RESP_OKAY)
        continue;
      estimates_checked++;
      timed = answered <= deadline;
      if (timed)
        estimates_timed++;
      if (offset[13:0] === 14'(estimate_offset[job]) && shift[9:0] === 10'(estimate_shift[job]))
        continue;

      // Read both again later to tell a late estimate from a wrong one
      cycles_after = (answered - phy_last_pixel_time[job]) / clk_period;
      wait_us(2.0);
      axi_read_response(OFFSET, offset, offset_response);
      axi_read_response(SHIFT, shift, shift_response);
      expected_now = offset[13:0] === 14'(estimate_offset[job]) && shift[9:0] === 10'(estimate_shift[job]);
      if (!expected_now)
        fail($sformatf("job %0d estimate OFFSET %0d SHIFT %0d, model O %0d D %0d", job,
                       offset[13:0], $signed(shift[9:0]), estimate_offset[job], estimate_shift[job]));
      else if (timed)
        fail($sformatf("job %0d estimate late: OFFSET and SHIFT did not show O %0d D %0d %0.1f cycles after the last pixel, %0d allowed",
                       job, estimate_offset[job], estimate_shift[job], cycles_after, ESTIMATE_CYCLES));
    end
  end

  // ---------------------------------------------------------------------
  // Frame-done events through irq, with FRAME_DONE the only enabled bit

  initial begin
    bit was_high = 1'b0;
    forever begin
      @(posedge cfg_clk);
      #(cfg_sample_delay);
      if (measure_on && irq && !was_high) begin
        frame_done_cycles.push_back(phy_cycles);
        axi_write(IRQ_STATUS, 32'h1 << IRQ_FRAME_DONE);
        was_high = 1'b0;
        continue;
      end
      was_high = irq;
    end
  end

  // ---------------------------------------------------------------------
  // Frames

  task automatic push_job(phy_job_t job);
    int timeout;
    timeout = 0;
    while (phy_jobs.size() != 0) begin
      wait_ns(100.0);
      if (++timeout > 100000) begin
        fail("PHY queue stuck");
        return;
      end
    end
    phy_jobs.push_back(job);
    jobs_pushed++;
  endtask

  task automatic push_training(input int words, input int stuck);
    phy_job_t job;
    wait_phy_idle();
    phy_stuck = stuck[7:0];
    phy_prbs_restart = 1'b1;
    job = default_job();
    job.kind = JOB_TRAIN;
    for (int frame = 0; frame < words / 1024; frame++) begin
      estimate_check[jobs_pushed] = 1'b0;
      push_job(job);
    end
  endtask

  task automatic wait_job_cycle(input int cycle);
    while (!(phy_jobs_started == jobs_pushed && phy_job_cycle >= cycle))
      wait_ns(10.0);
  endtask

  task automatic wait_phy_idle();
    while (phy_jobs.size() != 0 || phy_busy || phy_jobs_started < jobs_pushed)
      wait_ns(100.0);
  endtask

  // Let the frames on the lanes and their passes end before a register
  // access that the model places between frames
  task automatic settle();
    wait_phy_idle();
    wait_us(1.0);
  endtask

  task automatic wait_irq_bits(input logic [31:0] bits, input real timeout_us, input string what);
    logic [31:0] status;
    real         start;
    start = now_us();
    forever begin
      axi_read(IRQ_STATUS, status);
      if ((status & bits) == bits)
        break;
      if (now_us() - start > timeout_us) begin
        fail($sformatf("%s: IRQ_STATUS 0x%02h never showed 0x%02h within %0.0f us", what, status, bits, timeout_us));
        break;
      end
      wait_us(0.5);
    end
    axi_write(IRQ_STATUS, bits);
  endtask

  // ---------------------------------------------------------------------
  // Resets

  task automatic assert_reset(input int which);
    if (which & RESET_CORE)
      rst_n = 1'b0;
    if (which & RESET_CONFIG)
      cfg_rst_n = 1'b0;
  endtask

  task automatic release_reset(input int which);
    if (which & RESET_CORE)
      rst_n = 1'b1;
    if (which & RESET_CONFIG)
      cfg_rst_n = 1'b1;
  endtask

  // Hold a reset for its minimum of 16 cfg_clk cycles. Beside rst_n alone,
  // check that the registers stay reachable and refuse core accesses.
  task automatic pulse_reset(input int which);
    logic [31:0] data;
    int          response;
    realtime     start;
    start = $realtime;
    assert_reset(which);
    if (which == RESET_CORE) begin
      axi_read_response(STATUS, data, response);
      if (response != RESP_OKAY || !data[4])
        fail($sformatf("STATUS during rst_n: response %0d CORE_RESET %0d", response, data[4]));
      axi_write_response(COMMAND, 32'h0, response);
      if (response != RESP_SLVERR)
        fail($sformatf("COMMAND write during rst_n got response %0d, expected SLVERR", response));
    end
    wait_ns(250.0 - ($realtime - start));
    release_reset(which);
  endtask

  // Assert a reset a given number of clk cycles after the next AXI valid
  // rises, from a process of its own so that the access runs meanwhile
  int      reset_arm_which = 0;
  int      reset_arm_cycles = 0;
  real     reset_arm_phase = 0.0;
  realtime reset_asserted_at = 0;

  initial begin
    int which;
    forever begin
      wait (reset_arm_which != 0);
      which = reset_arm_which;
      @(posedge s_axil_awvalid or posedge s_axil_arvalid);
      wait_ns(1.0);
      repeat (reset_arm_cycles)
        clk_drive_point();
      wait_ns(reset_arm_phase);
      assert_reset(which);
      reset_asserted_at = $realtime;
      reset_arm_which = 0;
    end
  end

  task automatic hold_armed_reset(input int which);
    wait (reset_arm_which == 0);
    wait_ns(250.0 - ($realtime - reset_asserted_at));
    release_reset(which);
  endtask

  // Present a write and a read in the first cycle after the release
  task automatic first_cycle_access(input int which);
    logic [31:0] data;
    int          write_response;
    int          read_response;
    realtime      write_accepted;
    realtime      read_accepted;
    axi_write_and_read(IRQ_ENABLE, 32'h0000_0042, CTRL, write_response, data, read_response, write_accepted, read_accepted);
    if (write_response != RESP_OKAY || read_response != RESP_OKAY)
      fail($sformatf("access in the first cycle after reset %0d: write response %0d, read response %0d",
                     which, write_response, read_response));
    if (which == RESET_CORE && data[1:0] !== 2'b01)
      fail($sformatf("CTRL after rst_n alone reads 0x%08h, expected ENABLE kept", data));
    if (which != RESET_CORE && data[1:0] !== 2'b00)
      fail($sformatf("CTRL after cfg_rst_n reads 0x%08h, expected 0", data));
    check_read(IRQ_ENABLE, 32'h7F, 32'h42, "IRQ_ENABLE written in the first cycle");
    axi_write(IRQ_ENABLE, 32'h0);
  endtask

  // ---------------------------------------------------------------------
  // Column table

  task automatic load_table(input int number);
    note($sformatf("writing column table %0d", number));
    for (int word = 0; word < 256; word++) begin
      axi_write(COLUMN_TABLE + 12'(4*word), tables[256*number + word]);
      table_shadow[word] = tables[256*number + word];
    end
    for (int word = 0; word < 256; word += 17)
      check_read(COLUMN_TABLE + 12'(4*word), 32'hFFFF_FFFF, table_shadow[word], $sformatf("COLUMN_TABLE[%0d]", word));
  endtask

  // Assert a reset in each clk cycle of a column-table access, then check
  // that the response follows the refusal rule and that the handshake with
  // the core still works
  task automatic reset_sweep(input int which, input int cycles);
    logic [31:0] data;
    logic [31:0] value;
    int          response;
    int          write_response;
    int          word;
    realtime      write_accepted;
    realtime      read_accepted;
    int           cycle;
    note($sformatf("reset %0d in each half of %0d clk cycles of a column-table access", which, cycles));
    for (int step = 0; step < 2 * cycles; step++) begin
      for (int is_read = 0; is_read < 2; is_read++) begin
        cycle = step / 2;
        word = (step * 7 + is_read * 3) % 256;
        reset_arm_phase = (step % 2) * clk_period / 2.0;
        value = {$urandom()} ;
        reset_arm_cycles = cycle;
        reset_arm_which = which;
        axi_acquire();
        axi_transfer(!is_read, COLUMN_TABLE + 12'(4*word), value, 4'hF, 0, 0, is_read, COLUMN_TABLE + 12'(4*word),
                     write_response, data, response, write_accepted, read_accepted);
        axi_release();
        hold_armed_reset(which);

        // An access that reaches the registers while rst_n is low is refused
        if ((which & RESET_CORE) && reset_asserted_at < (is_read ? read_accepted : write_accepted)) begin
          if (is_read && response != RESP_SLVERR && response != RESP_ABORTED)
            fail($sformatf("table read accepted %0.1f ns into rst_n got response %0d, expected SLVERR",
                           read_accepted - reset_asserted_at, response));
          if (!is_read && write_response != RESP_SLVERR && write_response != RESP_ABORTED)
            fail($sformatf("table write accepted %0.1f ns into rst_n got response %0d, expected SLVERR",
                           write_accepted - reset_asserted_at, write_response));
        end
        repeat (8)
          cfg_drive_point();

        if (is_read) begin
          if (response == RESP_OKAY && data !== table_shadow[word])
            fail($sformatf("table read %0d cycles before reset %0d: OKAY with 0x%08h, expected 0x%08h", cycle, which, data, table_shadow[word]));
          if (response == RESP_SLVERR && data !== 32'h0)
            fail($sformatf("refused table read returned 0x%08h", data));
        end else begin
          axi_read_response(COLUMN_TABLE + 12'(4*word), data, response);
          if (response != RESP_OKAY)
            fail($sformatf("table read after reset %0d in cycle %0d got response %0d", which, cycle, response));
          if (write_response == RESP_OKAY && data !== value)
            fail($sformatf("table write answered OKAY before reset %0d in cycle %0d.%0d, word holds 0x%08h, expected 0x%08h", which, cycle, 5 * (step % 2), data, value));
          if (write_response == RESP_SLVERR && data !== table_shadow[word])
            fail($sformatf("table write refused at reset %0d in cycle %0d.%0d, word holds 0x%08h, expected 0x%08h", which, cycle, 5 * (step % 2), data, table_shadow[word]));
          if (write_response == RESP_ABORTED && data !== table_shadow[word] && data !== value)
            fail($sformatf("table word %0d holds 0x%08h after reset %0d in cycle %0d.%0d, neither old nor new", word, data, which, cycle, 5 * (step % 2)));
          table_shadow[word] = data;
        end

        // Check the handshake after the reset
        value = {$urandom()};
        axi_write(COLUMN_TABLE + 12'(4*word), value);
        table_shadow[word] = value;
        check_read(COLUMN_TABLE + 12'(4*word), 32'hFFFF_FFFF, value, "table word after reset sweep");
      end
    end
  endtask

  // Assert a reset in each clk cycle of a FLUSH command, which crosses from
  // the registers to the core, then check that a later FLUSH still completes
  task automatic command_sweep(input int which, input int cycles);
    int response;
    note($sformatf("reset %0d in each of %0d cycles of a FLUSH command", which, cycles));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      reset_arm_cycles = cycle;
      reset_arm_phase = 0.0;
      reset_arm_which = which;
      axi_write_response(COMMAND, 32'h1, response);
      hold_armed_reset(which);
      repeat (8)
        cfg_drive_point();
      if (which & RESET_CONFIG)
        axi_write(CTRL, 32'h1);
      wait_us(1.0);
      axi_write(IRQ_STATUS, 32'h7F);
      axi_write(COMMAND, 32'h1);
      wait_irq_bits(32'h1 << IRQ_FLUSH_DONE, 30.0, $sformatf("FLUSH after reset %0d in cycle %0d of a FLUSH command", which, cycle));
    end
  endtask

  // ---------------------------------------------------------------------
  // Register map

  task automatic register_checks();
    logic [31:0] data;
    logic [31:0] old_word;
    int          response;
    realtime      write_accepted;
    realtime      read_accepted;
    int          write_response;
    int          read_response;
    logic [11:0] unlisted [5] = '{12'h038, 12'h03C, 12'h060, 12'h100, 12'h7FC};

    note("register map");

    // Check reset values
    check_read(CTRL, 32'h3, 32'h0, "CTRL");
    check_read(COMMAND, 32'hFFFF_FFFF, 32'h0, "COMMAND");
    check_read(STATUS, 32'h1F, 32'h0, "STATUS");
    check_read(IRQ_STATUS, 32'h7F, 32'h0, "IRQ_STATUS");
    check_read(IRQ_ENABLE, 32'h7F, 32'h0, "IRQ_ENABLE");
    for (int address = FRAME_COUNT; address <= MERGE_ERROR_COUNT; address += 4)
      check_read(12'(address), 32'hFFFF, 32'h0, "counter");
    check_read(DESKEW, 32'hFF_FFFF, 32'h0, "DESKEW");
    check_read(LANE_LOCK, 32'hFF, 32'h0, "LANE_LOCK");
    for (int lane = 0; lane < 8; lane++)
      check_read(LANE_ERRORS + 12'(4*lane), 32'hFFFF, 32'h0, "LANE_ERRORS");

    // Read unlisted addresses as zero with OKAY
    foreach (unlisted[i]) begin
      axi_write(unlisted[i], 32'hFFFF_FFFF);
      check_read(unlisted[i], 32'hFFFF_FFFF, 32'h0, $sformatf("unlisted 0x%03h", unlisted[i]));
    end
    check_read(CTRL, 32'h3, 32'h0, "CTRL after unlisted writes");
    check_read(DESKEW, 32'hFF_FFFF, 32'h0, "DESKEW after unlisted writes");

    // Write and read back the plain registers
    axi_write(IRQ_ENABLE, 32'h7F);
    check_read(IRQ_ENABLE, 32'h7F, 32'h7F, "IRQ_ENABLE");
    axi_write(IRQ_ENABLE, 32'h0);
    check_read(IRQ_ENABLE, 32'h7F, 32'h0, "IRQ_ENABLE");
    axi_write(DESKEW, 32'h00A5_C3F1);
    check_read(DESKEW, 32'hFF_FFFF, 32'hA5_C3F1, "DESKEW");

    // Ignore the two low address bits and the strobes
    axi_write(DESKEW | 12'h3, 32'h0012_3456);
    check_read(DESKEW | 12'h1, 32'hFF_FFFF, 32'h12_3456, "DESKEW through an unaligned address");
    axi_write_ordered(DESKEW, 32'h0065_4321, 4'h1, 0, 0, response);
    if (response != RESP_OKAY)
      fail("write with one strobe refused");
    check_read(DESKEW, 32'hFF_FFFF, 32'h65_4321, "DESKEW after a write with one strobe");

    // Accept address and data in either order
    axi_write_ordered(DESKEW, 32'h0011_1111, 4'hF, 0, 3, response);
    check_read(DESKEW, 32'hFF_FFFF, 32'h11_1111, "DESKEW, address first");
    axi_write_ordered(DESKEW, 32'h0022_2222, 4'hF, 3, 0, response);
    check_read(DESKEW, 32'hFF_FFFF, 32'h22_2222, "DESKEW, data first");
    axi_write_ordered(DESKEW, 32'h0033_3333, 4'hF, 5, 1, response);
    check_read(DESKEW, 32'hFF_FFFF, 32'h33_3333, "DESKEW, data well ahead");

    // Write and read outstanding together: a read accepted in the same
    // cycle as the write, or after it, returns the new value
    axi_write(IRQ_ENABLE, 32'h0);
    axi_write_and_read(IRQ_ENABLE, 32'h55, IRQ_ENABLE, write_response, data, read_response, write_accepted, read_accepted);
    if (read_accepted >= write_accepted && data[6:0] !== 7'h55)
      fail($sformatf("read accepted with or after the write returned 0x%02h, expected 0x55", data[6:0]));
    if (read_accepted < write_accepted && data[6:0] !== 7'h00)
      fail($sformatf("read accepted before the write returned 0x%02h, expected 0x00", data[6:0]));
    axi_write(IRQ_ENABLE, 32'h0);

    // Refuse column-table accesses while enabled
    old_word = table_shadow[5];
    axi_write(CTRL, 32'h1);
    axi_write_response(COLUMN_TABLE + 12'(4*5), ~old_word, response);
    if (response != RESP_SLVERR)
      fail($sformatf("table write while enabled got response %0d, expected SLVERR", response));
    axi_read_response(COLUMN_TABLE + 12'(4*5), data, response);
    if (response != RESP_SLVERR || data !== 32'h0)
      fail($sformatf("table read while enabled got response %0d data 0x%08h, expected SLVERR and 0", response, data));
    axi_write(CTRL, 32'h0);
    check_read(COLUMN_TABLE + 12'(4*5), 32'hFFFF_FFFF, old_word, "table word after a refused write");

    // Ignore FLUSH while disabled
    axi_write(IRQ_STATUS, 32'h7F);
    axi_write(COMMAND, 32'h1);
    wait_us(20.0);
    check_read(IRQ_STATUS, 32'h1 << IRQ_FLUSH_DONE, 32'h0, "FLUSH_DONE after FLUSH while disabled");
    check_read(STATUS, 32'h2, 32'h0, "FLUSH_BUSY after FLUSH while disabled");

    // Hold bready and rready low for a few cycles after each response
    note("held responses");
    response_delay = 3;
    axi_write(DESKEW, 32'h0044_4444);
    check_read(DESKEW, 32'hFF_FFFF, 32'h44_4444, "DESKEW read with a held response");
    old_word = table_shadow[9];
    axi_write(COLUMN_TABLE + 12'(4*9), ~old_word);
    check_read(COLUMN_TABLE + 12'(4*9), 32'hFFFF_FFFF, ~old_word, "table word read with a held response");
    axi_write(COLUMN_TABLE + 12'(4*9), old_word);
    axi_write(CTRL, 32'h1);
    axi_write_response(COLUMN_TABLE + 12'(4*9), ~old_word, response);
    if (response != RESP_SLVERR)
      fail($sformatf("held table write while enabled got response %0d, expected SLVERR", response));
    axi_write(CTRL, 32'h0);
    check_read(COLUMN_TABLE + 12'(4*9), 32'hFFFF_FFFF, old_word, "table word after a held refused write");
    response_delay = 0;
  endtask

  // ---------------------------------------------------------------------
  // Case files

  int ops_file;

  task automatic open_case();
    string path;
    path = {"tests/cases/", test_name, ".ops"};
    ops_file = $fopen(path, "r");
    if (ops_file == 0) begin
      $display("BENCH FAIL cannot open %s (run from the project root)", path);
      $finish;
    end
    $readmemh("tests/cases/scene.hex", hsr_tb_pkg::scene);
    $readmemh({"tests/cases/", test_name, ".tbl"}, tables);
    $readmemh({"tests/cases/", test_name, ".pkt"}, expected_packets);
  endtask

  // ---------------------------------------------------------------------
  // Operations

  task automatic run_operations();
    string       line;
    string       op;
    int          a [16];
    logic [31:0] data;
    int          response;
    phy_job_t    job;
    int          pulse_start;
    bit          frame_ended;

    while (!$feof(ops_file)) begin
      line = "";
      void'($fgets(line, ops_file));
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      foreach (a[i])
        a[i] = 0;
      // The simulator may return -1 when the line ends before the last field,
      // so take the operation on its own and ignore the count
      op = "";
      void'($sscanf(line, "%s", op));
      if (op.len() == 0)
        continue;
      void'($sscanf(line, "%s %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d", op,
                    a[0], a[1], a[2], a[3], a[4], a[5], a[6], a[7], a[8], a[9], a[10], a[11], a[12], a[13],
                    a[14], a[15]));

      case (op)
        "packets": begin
          packets_total = a[0];
          expected_limit = a[0];
        end

        "watchdog":
          watchdog_us = real'(a[0]);

        "note":
          note(line.substr(5, line.len() - 2));

        "table":
          load_table(a[0]);

        "ctrl": begin
          settle();
          axi_write(CTRL, a[0]);
        end

        "irq_enable": begin
          settle();
          axi_write(IRQ_ENABLE, a[0]);
        end

        "irq_clear": begin
          settle();
          axi_write(IRQ_STATUS, a[0]);
        end

        "command": begin
          settle();
          axi_write(COMMAND, a[0]);
        end

        "irq_status": begin
          settle();
          check_read(IRQ_STATUS, a[0], a[1], "IRQ_STATUS");
        end

        "irq_line": begin
          settle();
          if (irq !== a[0][0])
            fail($sformatf("irq is %0d, expected %0d", irq, a[0]));
        end

        "frame": begin
          job = default_job();
          job.position = a[0];
          job.flat = a[1];
          job.line0 = a[2];
          job.line1 = a[3];
          job.extra = a[4];
          job.disagree_mask = a[5];
          job.disagree_at = a[6];
          job.disagree_length = a[7];
          job.disagree_frame = a[8];
          job.blank = a[9];
          job.period = a[13];
          job.height = a[14];
          if (jobs_pushed < JOBS_MAX) begin
            estimate_check[jobs_pushed] = a[10] != 0;
            estimate_offset[jobs_pushed] = a[11];
            estimate_shift[jobs_pushed] = a[12];
          end
          push_job(job);
        end

        "scan_frame": begin
          // scan_frame POSITION: scan_mode runs the pixel domain on clk, so the
          // lines of a frame arrive longer than 512 pixels and the frame is bad
          settle();
          axi_write(IRQ_STATUS, 32'h7F);
          note("frame with scan_mode high");
          cfg_drive_point();
          scan_mode = 1'b1;
          job = default_job();
          job.position = a[0];
          if (jobs_pushed < JOBS_MAX)
            estimate_check[jobs_pushed] = 1'b0;
          push_job(job);
          wait_phy_idle();
          wait_us(1.0);

          // Switch back while clk and cfg_clk are both high, so neither mux makes an edge
          cfg_drive_point();
          scan_mode = 1'b0;
          wait_us(1.0);
          check_read(STATUS, 32'h4, 32'h4, "STATUS.FRAME_STORED after a frame in scan mode");
          check_read(IRQ_STATUS, 32'h1 << IRQ_BAD_FRAME, 32'h1 << IRQ_BAD_FRAME,
                     "IRQ_STATUS.BAD_FRAME after a frame in scan mode");
        end

        "align": begin
          // align PHASE: let the core clocks stop, then wait for a pixel clock
          // whose number is PHASE modulo 25, as pix_clk and clk repeat every 250 ns
          wait_phy_idle();
          wait_us(12.0);
          while (phy_cycles % 25 != a[0])
            wait_ns(1.0);
        end

        "response_delay":
          response_delay = a[0];

        "inject": begin
          inject_lane.push_back(a[0]);
          inject_word.push_back(a[1]);
          inject_bit.push_back(a[2]);
        end

        "train": begin
          push_training(a[0], a[1]);
          wait_phy_idle();
          inject_lane.delete();
          inject_word.delete();
          inject_bit.delete();
        end

        "train_frames":
          push_training(a[0], a[1]);

        "ctrl_at": begin
          // ctrl_at CYCLE VALUE: write CTRL during the job last pushed
          wait_job_cycle(a[0]);
          note($sformatf("CTRL = %0d at cycle %0d of job %0d", a[1], phy_job_cycle, jobs_pushed - 1));
          axi_write(CTRL, a[1]);
        end

        "train_blank": begin
          // train_blank CYCLE: set and clear CTRL.TRAIN in the blanking after
          // the job last pushed, before the next job is queued
          wait_job_cycle(a[0]);
          pulse_start = phy_job_cycle;
          frame_ended = phy_jobs_ended == jobs_pushed;
          axi_write(CTRL, 32'h3);
          axi_write(CTRL, 32'h1);
          note($sformatf("TRAIN set at cycle %0d and cleared by cycle %0d of job %0d", pulse_start, phy_job_cycle,
                         jobs_pushed - 1));
          if (!frame_ended || !phy_busy)
            fail("TRAIN pulse not inside the blanking of the frame");
        end

        "lanes_at_least": begin
          // lanes_at_least LOCK MIN: every lane counted at least MIN error bits
          wait_phy_idle();
          wait_us(2.0);
          check_read(LANE_LOCK, 32'hFF, a[0], "LANE_LOCK");
          for (int lane = 0; lane < 8; lane++) begin
            axi_read(LANE_ERRORS + 12'(4*lane), data);
            if (int'(data[15:0]) < a[1])
              fail($sformatf("LANE_ERRORS[%0d] is %0d, expected at least %0d", lane, data[15:0], a[1]));
          end
        end

        "lanes": begin
          wait_phy_idle();
          wait_us(2.0);
          check_read(LANE_LOCK, 32'hFF, a[0], "LANE_LOCK");
          check_read(STATUS, 32'hFF00, a[0] << 8, "STATUS.LANE_LOCK");
          for (int lane = 0; lane < 8; lane++)
            check_read(LANE_ERRORS + 12'(4*lane), 32'hFFFF, a[1 + lane], $sformatf("LANE_ERRORS[%0d]", lane));
        end

        "clear_errors": begin
          for (int lane = 0; lane < 8; lane++) begin
            axi_write(LANE_ERRORS + 12'(4*lane), 32'hFFFF);
            check_read(LANE_ERRORS + 12'(4*lane), 32'hFFFF, 32'h0, "LANE_ERRORS after a write");
          end
        end

        "deskew": begin
          axi_write(DESKEW, a[0]);
          check_read(DESKEW, 32'hFF_FFFF, a[0], "DESKEW");
          wait_us(0.1);
          if (phy_deskew !== 24'(a[0]))
            fail($sformatf("PHY deskew input 0x%06h, expected 0x%06h", phy_deskew, a[0]));
        end

        "idle": begin
          wait_phy_idle();
          wait_us(real'(a[0]));
        end

        "flush": begin
          wait_phy_idle();
          wait_us(real'(a[0]));
          note("FLUSH");
          axi_write(COMMAND, 32'h1);
          if (a[1] != 0) begin
            wait_us(1.0);
            axi_write(COMMAND, 32'h1);
          end
          wait_irq_bits(32'h1 << IRQ_FLUSH_DONE, 200.0, "FLUSH");
        end

        "scan_end": begin
          wait_phy_idle();
          wait_irq_bits((32'h1 << IRQ_FLUSH_DONE) | (32'h1 << IRQ_SCAN_END), 200.0, "scan end");
        end

        "expect": begin
          wait_phy_idle();
          for (int step = 0; step < 400 && expected_index < a[0]; step++)
            wait_us(0.25);
          wait_us(2.0);
          if (!allow_drops && expected_index != a[0])
            fail($sformatf("%0d model packets out, expected %0d", expected_index, a[0]));
        end

        "counters": begin
          wait_phy_idle();
          wait_us(2.0);
          check_read(FRAME_COUNT, 32'hFFFF, a[0], "FRAME_COUNT");
          check_read(BAD_FRAME_COUNT, 32'hFFFF, a[1], "BAD_FRAME_COUNT");
          check_read(SATURATE_COUNT, 32'hFFFF, a[2], "SATURATE_COUNT");
          check_read(MERGE_ERROR_COUNT, 32'hFFFF, 32'h0, "MERGE_ERROR_COUNT");
          if (!allow_drops)
            check_read(DROP_COUNT, 32'hFFFF, 32'h0, "DROP_COUNT");
        end

        "state": begin
          wait_phy_idle();
          wait_us(2.0);
          check_read(STATUS, 32'h1C, (a[0] << 2) | (a[1] << 3), "STATUS FRAME_STORED and BANKS_VALID");
        end

        "tready": begin
          tready_mode = a[0];
          tready_low = a[1];
          tready_high = a[2];
        end

        "drops": begin
          allow_drops = a[0] != 0;
        end

        "drop_check": begin
          wait_phy_idle();
          tready_mode = 0;
          for (int step = 0; step < 200; step++)
            wait_us(0.25);
          axi_read(DROP_COUNT, data);
          note($sformatf("%0d packets delivered, DROP_COUNT %0d, model %0d", received_segment, data[15:0], expected_limit));
          if (received_segment + int'(data[15:0]) != a[0])
            fail($sformatf("delivered %0d + DROP_COUNT %0d differs from %0d model packets", received_segment, data[15:0], a[0]));
          if (data[15:0] == 0)
            fail("stall pattern dropped no packet");
          dropped_seen += a[0] - expected_index;
          expected_index = a[0];
        end

        "reset": begin
          // reset WHICH AT_CYCLE: during the job now on the lanes
          axi_write(IRQ_STATUS, (32'h1 << IRQ_SCAN_END) | (32'h1 << IRQ_FLUSH_DONE));
          while (!(phy_busy && phy_jobs_started == jobs_pushed && phy_job_cycle >= a[1]))
            wait_ns(10.0);
          wait_ns(real'($urandom_range(0, 7000)) / 1000.0);
          note($sformatf("reset %0d during job %0d", a[0], jobs_pushed - 1));
          pulse_reset(a[0]);
          first_cycle_access(a[0]);
          if (a[0] != RESET_CORE)
            axi_write(CTRL, 32'h1);

          // The frame on the lanes at the release started before it, so it must
          // neither start nor end a scan
          wait_phy_idle();
          wait_us(2.0);
          check_read(IRQ_STATUS, (32'h1 << IRQ_SCAN_END) | (32'h1 << IRQ_FLUSH_DONE), 32'h0,
                     "IRQ_STATUS SCAN_END and FLUSH_DONE after a reset in mid-frame");
        end

        "limit":
          expected_limit = a[0];

        "disable_at": begin
          // disable_at AT_CYCLE: clear CTRL.ENABLE during the job now on the lanes
          while (!(phy_busy && phy_jobs_started == jobs_pushed && phy_job_cycle >= a[0]))
            wait_ns(10.0);
          note($sformatf("disable during job %0d", jobs_pushed - 1));
          axi_write(CTRL, 32'h0);
        end

        "segment": begin
          // segment MIN END NEXT: the packets of the segment that ended at a
          // reset are a prefix of the model's, at least MIN long
          wait_us(3.0);
          if (expected_index < a[0] || expected_index > a[1])
            fail($sformatf("%0d packets before the reset, expected %0d to %0d", expected_index, a[0], a[1]));
          expected_index = a[2];
          received_segment = 0;
        end

        "reset_sweep":
          reset_sweep(a[0], a[1]);

        "command_sweep":
          command_sweep(a[0], a[1]);

        "registers":
          register_checks();

        "measure": begin
          measure_on = a[0] != 0;
          if (measure_on)
            frame_done_cycles.delete();
        end

        "figure": begin
          // figure FIRST LAST: average over frame-done events FIRST to LAST
          if (frame_done_cycles.size() <= a[1]) begin
            fail($sformatf("only %0d frame-done events seen", frame_done_cycles.size()));
          end else begin
            real average;
            average = real'(frame_done_cycles[a[1]] - frame_done_cycles[a[0]]) / real'(a[1] - a[0]);
            $display("FIGURE frame_cycles %0d", $rtoi(average + 0.5));
            note($sformatf("frame-done period %0.2f pixel clocks over %0d frames", average, a[1] - a[0]));
            if (average > 1088.5 || average < 1087.5)
              fail($sformatf("frame-done period %0.2f pixel clocks, sensor period 1088", average));
          end
        end

        "mark":
          $display("FIGURE %s_ns %0d", line.substr(5, line.len() - 2), $rtoi($realtime));

        "end":
          break;

        default:
          fail($sformatf("unknown operation '%s'", op));
      endcase
    end
  endtask

  // ---------------------------------------------------------------------
  // Main

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    note($sformatf("test %s", test_name));
    open_case();

    // Start from whatever state the design powers up in, then apply both
    // resets together at their minimum length
    repeat (10)
      cfg_drive_point();
    note("power-on reset");
    wait_ns(real'($urandom_range(0, 15625)) / 1000.0);
    pulse_reset(RESET_BOTH);
    monitor_on = 1'b1;
    first_cycle_access(RESET_BOTH);
    run_operations();

    // Let the last packets leave and compare the totals
    wait_phy_idle();
    wait_us(5.0);
    if (!allow_drops && expected_index != expected_limit)
      fail($sformatf("%0d of %0d model packets came out", expected_index, expected_limit));
    note($sformatf("%0d packets received, %0d model packets, %0d estimates checked, %0d of them read within %0d cycles of the last pixel",
                   received, expected_limit, estimates_checked, estimates_timed, ESTIMATE_CYCLES));
    if (estimates_checked > 0 && estimates_timed == 0)
      fail("no estimate was read before its deadline, so the shift timing went unchecked");

    running = 1'b0;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
