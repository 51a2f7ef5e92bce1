// Pixel buffer backlog bench
`timescale 1ns/1ps

module tb_chip_backlog;

  import hsr_tb_pkg::*;

  localparam logic [11:0] CTRL              = 12'h000;
  localparam logic [11:0] COMMAND           = 12'h004;
  localparam logic [11:0] IRQ_STATUS        = 12'h00C;
  localparam logic [11:0] FRAME_COUNT       = 12'h014;
  localparam logic [11:0] BAD_FRAME_COUNT   = 12'h018;
  localparam logic [11:0] DROP_COUNT        = 12'h01C;
  localparam logic [11:0] MERGE_ERROR_COUNT = 12'h024;
  localparam logic [11:0] COLUMN_TABLE      = 12'h800;

  localparam int FRAMES         = 5;
  localparam int FIRST_POSITION = 1600;
  localparam int MOTION         = 21;
  localparam real WATCHDOG_US   = 400.0;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  real  clk_period = 7.8125;
  real  drive_delay;
  real  sample_delay;

  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;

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
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (4'hF),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  user;
    logic         last;
  } beat_t;

  // Results of each run, kept in bench variables that start from stated values
  int          errors = 0;
  int          run = 0;
  bit          collecting = 1'b0;
  beat_t       beats [2][$];
  logic [31:0] counts [2][4] = '{default: '{default: '0}};
  logic [31:0] irq_flags [2] = '{default: '0};
  realtime     last_beat_time = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("[%9.3f us] ERROR %s", $realtime / 1000.0, message);
  endfunction

  function automatic void note(string message);
    $display("[%9.3f us] %s", $realtime / 1000.0, message);
  endfunction

  // Clocks
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      clk_period = period_ns;
    drive_delay = clk_period * 0.125;
    sample_delay = clk_period * 0.7;
    forever begin
      #(clk_period / 2.0);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    #(WATCHDOG_US * 1000.0);
    $display("BENCH FAIL watchdog at %0.0f us in run %0d", WATCHDOG_US, run);
    $finish;
  end

  // Collect the stream beats of the current run, from the first reset on
  always @(posedge clk) begin
    #(sample_delay);
    if (collecting && rst_n && m_axis_tvalid) begin
      beats[run].push_back('{data: m_axis_tdata, user: m_axis_tuser, last: m_axis_tlast});
      last_beat_time = $realtime;
    end
  end

  // Register port
  task automatic cfg_drive_point();
    @(posedge cfg_clk);
    #(drive_delay);
  endtask

  // Sample 0.6 clk periods before the next cfg_clk edge
  task automatic cfg_sample_point();
    #(1.4 * clk_period - drive_delay);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    bit address_taken;
    bit data_taken;
    bit done;
    cfg_drive_point();
    s_axil_awaddr = address;
    s_axil_wdata = value;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    done = 1'b0;
    for (int cycle = 0; !done; cycle++) begin
      cfg_sample_point();
      address_taken |= s_axil_awvalid && s_axil_awready;
      data_taken |= s_axil_wvalid && s_axil_wready;
      done = s_axil_bvalid;
      if (done && s_axil_bresp != 2'b00)
        fail($sformatf("write 0x%03h got response %0d", address, s_axil_bresp));
      cfg_drive_point();
      s_axil_awvalid = !address_taken;
      s_axil_wvalid = !data_taken;
      if (cycle > 200) begin
        fail($sformatf("write 0x%03h got no response", address));
        break;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit address_taken;
    bit done;
    value = '0;
    cfg_drive_point();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    address_taken = 1'b0;
    done = 1'b0;
    for (int cycle = 0; !done; cycle++) begin
      cfg_sample_point();
      address_taken |= s_axil_arvalid && s_axil_arready;
      done = s_axil_rvalid;
      value = s_axil_rdata;
      if (done && s_axil_rresp != 2'b00)
        fail($sformatf("read 0x%03h got response %0d", address, s_axil_rresp));
      cfg_drive_point();
      s_axil_arvalid = !address_taken;
      if (cycle > 200) begin
        fail($sformatf("read 0x%03h got no response", address));
        break;
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  // Scene and column table
  task automatic make_scene();
    int unsigned state;
    int          raw [SCENE_WIDTH];
    int          base;
    int          level;
    state = 32'h2545_F491;
    foreach (raw[x]) begin
      state = state * 1664525 + 1013904223;
      raw[x] = int'(state >> 20);
    end
    for (int x = 0; x < SCENE_WIDTH; x++) begin
      base = 0;
      for (int k = -3; k <= 3; k++)
        base += (4 - (k < 0 ? -k : k)) * raw[(x + k + SCENE_WIDTH) % SCENE_WIDTH];
      base /= 16;
      for (int row = 0; row < SCENE_ROWS; row++) begin
        level = base * (12 + row % 5) / 14 + 40 * row;
        scene[row * SCENE_WIDTH + x] = 12'(level > 4095 ? 4095 : level);
      end
    end
  endtask

  // Give every column full weight and the band of its 8-column stripe
  task automatic load_table();
    logic [15:0] low;
    logic [15:0] high;
    for (int word = 0; word < 256; word++) begin
      low = {10'd32, 6'((2 * word) / 8)};
      high = {10'd32, 6'((2 * word + 1) / 8)};
      reg_write(COLUMN_TABLE + 12'(4 * word), {high, low});
    end
  endtask

  // Frames
  task automatic wait_phy_idle();
    while (phy_jobs.size() != 0 || phy_busy)
      #100;
  endtask

  // Move all 64 clocks of blanking in front of the frame end, so that the
  // next frame's first pixel follows the end marker in the next pixel clock
  task automatic send_frames(input bit backlog);
    phy_job_t job;
    for (int frame = 0; frame < FRAMES; frame++) begin
      job = default_job();
      job.position = FIRST_POSITION + MOTION * frame;
      if (backlog) begin
        job.lead = 0;
        job.gap = (frame % 2 == 0) ? 47 : 2;
        job.tail = 63 - job.gap;
        job.blank = 1;
      end
      while (phy_jobs.size() != 0)
        #100;
      phy_jobs.push_back(job);
    end
    wait_phy_idle();
  endtask

  // Flush, wait for the stream to go quiet and read the figures
  task automatic finish_run();
    logic [31:0] status;
    logic [11:0] counters [4] = '{FRAME_COUNT, BAD_FRAME_COUNT, MERGE_ERROR_COUNT, DROP_COUNT};
    #2000;
    reg_write(COMMAND, 32'h1);
    status = '0;
    for (int poll = 0; poll < 400 && !status[1]; poll++) begin
      #500;
      reg_read(IRQ_STATUS, status);
    end
    if (!status[1])
      fail($sformatf("run %0d: no FLUSH_DONE, IRQ_STATUS 0x%02h", run, status[6:0]));
    while ($realtime - last_beat_time < 2000.0)
      #500;
    irq_flags[run] = status;
    foreach (counters[i])
      reg_read(counters[i], counts[run][i]);
    note($sformatf("run %0d: %0d beats, FRAME_COUNT %0d BAD_FRAME_COUNT %0d MERGE_ERROR_COUNT %0d DROP_COUNT %0d IRQ_STATUS 0x%02h",
                   run, beats[run].size(), counts[run][0], counts[run][1], counts[run][2], counts[run][3], status[6:0]));
    if (status[2])
      fail($sformatf("run %0d: IRQ_STATUS.SCAN_END set", run));
  endtask

  // Compare the backlog run with the run at the usual timing
  task automatic compare_runs();
    string names [4] = '{"FRAME_COUNT", "BAD_FRAME_COUNT", "MERGE_ERROR_COUNT", "DROP_COUNT"};
    int    shown;
    int    total;
    foreach (names[i])
      if (counts[1][i] !== counts[0][i])
        fail($sformatf("%s %0d with a backlog, %0d without", names[i], counts[1][i], counts[0][i]));
    if (counts[0][0] != FRAMES || counts[0][1] != 0 || counts[0][2] != 0 || counts[0][3] != 0)
      fail($sformatf("usual timing: FRAME_COUNT %0d BAD_FRAME_COUNT %0d MERGE_ERROR_COUNT %0d DROP_COUNT %0d, expected %0d 0 0 0",
                     counts[0][0], counts[0][1], counts[0][2], counts[0][3], FRAMES));
    if (beats[0].size() == 0)
      fail("no packet without a backlog");
    if (beats[1].size() != beats[0].size())
      fail($sformatf("%0d beats with a backlog, %0d without", beats[1].size(), beats[0].size()));
    shown = 0;
    total = 0;
    for (int i = 0; i < beats[0].size() && i < beats[1].size(); i++) begin
      if (beats[1][i] === beats[0][i])
        continue;
      total++;
      if (shown++ < 5)
        fail($sformatf("beat %0d differs: user 0x%04h last %0d data 0x%032h with a backlog, user 0x%04h last %0d data 0x%032h without",
                       i, beats[1][i].user, beats[1][i].last, beats[1][i].data,
                       beats[0][i].user, beats[0][i].last, beats[0][i].data));
    end
    note($sformatf("%0d of %0d beats differ", total, beats[0].size()));
    if (total > 5)
      errors += total - 5;
  endtask

  // Main
  initial begin
    make_scene();
    repeat (10)
      cfg_drive_point();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #250;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    collecting = 1'b1;
    repeat (4)
      cfg_drive_point();

    // Usual timing
    note($sformatf("run 0: %0d frames, blanking after the frame end", FRAMES));
    load_table();
    reg_write(IRQ_STATUS, 32'h7F);
    reg_write(CTRL, 32'h1);
    #1000;
    send_frames(1'b0);
    finish_run();

    // Core reset, then the same frames with the blanking inside them
    rst_n = 1'b0;
    #250;
    rst_n = 1'b1;
    repeat (4)
      cfg_drive_point();
    run = 1;
    note($sformatf("run 1: %0d frames, blanking in the line gap or before the frame end", FRAMES));
    reg_write(IRQ_STATUS, 32'h7F);
    reg_write(CTRL, 32'h1);
    #1000;
    send_frames(1'b1);
    finish_run();

    compare_runs();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
