// Core reset inside a frame bench
`timescale 1ns/1ps

module tb_chip_reset;

  import hsr_tb_pkg::*;

  localparam logic [11:0] CTRL              = 12'h000;
  localparam logic [11:0] COMMAND           = 12'h004;
  localparam logic [11:0] IRQ_STATUS        = 12'h00C;
  localparam logic [11:0] FRAME_COUNT       = 12'h014;
  localparam logic [11:0] BAD_FRAME_COUNT   = 12'h018;
  localparam logic [11:0] DROP_COUNT        = 12'h01C;
  localparam logic [11:0] MERGE_ERROR_COUNT = 12'h024;
  localparam logic [11:0] COLUMN_TABLE      = 12'h800;

  localparam int FRAMES         = 4;
  localparam int FIRST_POSITION = 1600;
  localparam int MOTION         = 21;
  localparam int PERIOD         = 1088;
  localparam int CASES          = 9;
  localparam real WATCHDOG_US   = 1500.0;

  localparam int CASE_BLANKING  = 0;
  localparam int CASE_UNREAD    = 1;
  localparam int CASE_TAKEN     = 2;
  localparam int CASE_LEAD      = 3;
  localparam int CASE_SECOND    = 4;
  localparam int CASE_HELD      = 5;
  localparam int CASE_AT_END    = 6;
  localparam int CASE_KEPT      = 7;
  localparam int CASE_AFTER_END = 8;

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

  // Results of each case. The beats of all cases share one queue, because in
  // release 5.046 of Verilator a push_back into an array of three or more
  // queues can land in the wrong queue.
  int          errors = 0;
  int          current = 0;
  beat_t       beats [$];
  int          first_beat [CASES] = '{default: 0};
  int          beat_count [CASES] = '{default: 0};
  logic [31:0] counts [CASES][4] = '{default: '{default: '0}};
  logic [31:0] irq_flags [CASES] = '{default: '0};
  realtime     last_beat_time = 0;
  string       case_names [CASES] = '{"pulse in the blanking",
                                      "frame start unread in the FIFO",
                                      "frame taken, first line",
                                      "frame valid high, before the first line",
                                      "second line",
                                      "held lane disagreement",
                                      "first pixel on the lanes as the reset ends",
                                      "pulse in the blanking, frame kept",
                                      "first pixel after the capture's first sample"};

  // Count every miss, and print the first hundred messages
  int messages = 0;

  function automatic void fail(string message);
    errors++;
    messages++;
    if (messages <= 100)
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
    $display("BENCH FAIL watchdog at %0.0f us in case %0d", WATCHDOG_US, current);
    $finish;
  end

  // Collect the stream beats
  always @(posedge clk) begin
    #(sample_delay);
    if (rst_n && m_axis_tvalid) begin
      beats.push_back('{data: m_axis_tdata, user: m_axis_tuser, last: m_axis_tlast});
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
    state = 32'h5D3A_0C17;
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

  // Blank cycles with frame valid low throughout
  function automatic phy_job_t blank_job(input int length);
    phy_job_t job;
    job = default_job();
    job.lead = 0;
    job.line0 = 0;
    job.line1 = 0;
    job.blank = length;
    return job;
  endfunction

  // Plan the first period of a case, in PHY cycles from its start. rst_n
  // falls just after the PHY launches cycle fall_at. It rises 5 ns after the
  // edge that launches cycle release_at, or at least 250 ns after the fall
  // when release_at is negative.
  task automatic plan_case(input int index, output phy_job_t front, output int front_length, output phy_job_t job,
                           output int fall_at, output int release_at);
    front = blank_job(1);
    front_length = 0;
    job = default_job();
    job.position = FIRST_POSITION - MOTION;
    release_at = -1;
    case (index)
      // Frame start entry written at the edge before the fall
      CASE_UNREAD: fall_at = job.lead + 2;
      CASE_TAKEN: fall_at = job.lead + 8;
      CASE_LEAD: begin
        job.lead = 40;
        job.blank = 20;
        fall_at = 4;
      end
      CASE_SECOND: fall_at = job.lead + 512 + job.gap + 100;
      CASE_HELD: begin
        // Raise line valid on lanes 1 to 7 alone, so that no entry takes the flag
        job = blank_job(PERIOD);
        job.disagree_mask = 8'hFE;
        job.disagree_at = 300;
        job.disagree_length = 3;
        fall_at = 400;
      end
      // The pixel domain leaves reset at the edge that launches cycle 39. A
      // first pixel at cycle 38 is then on the lanes, and one at cycle 40
      // follows the capture's first sample of the blank lanes.
      CASE_AT_END, CASE_KEPT, CASE_AFTER_END: begin
        front_length = (index == CASE_AT_END) ? 38 : 40;
        front = blank_job(front_length);
        job.lead = 0;
        job.blank = PERIOD - front_length - 1028;
        fall_at = 4;
        release_at = (index == CASE_KEPT) ? -1 : 36;
      end
      default: begin
        job = blank_job(PERIOD);
        fall_at = 400;
      end
    endcase
  endtask

  // Count the cycles of the first period that the PHY has launched
  function automatic int period_launched(input int jobs_before, input int front_length);
    int started;
    started = phy_jobs_started - jobs_before;
    if (started <= 0)
      return 0;
    if (front_length == 0)
      return (started == 1) ? phy_job_cycle : PERIOD;
    if (started == 1)
      return phy_job_cycle;
    return (started == 2) ? front_length + phy_job_cycle : PERIOD;
  endfunction

  task automatic wait_launched(input int jobs_before, input int front_length, input int cycles);
    while (period_launched(jobs_before, front_length) < cycles)
      #1;
  endtask

  task automatic wait_pixel_edge();
    longint seen;
    seen = phy_cycles;
    while (phy_cycles == seen)
      #0.1;
  endtask

  // Flush, wait for the stream to go quiet and read the figures
  task automatic finish_case(input int index);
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
      fail($sformatf("case %0d: no FLUSH_DONE, IRQ_STATUS 0x%02h", index, status[6:0]));
    while ($realtime - last_beat_time < 2000.0)
      #500;
    reg_read(IRQ_STATUS, status);
    irq_flags[index] = status;
    beat_count[index] = beats.size() - first_beat[index];
    foreach (counters[i])
      reg_read(counters[i], counts[index][i]);
    note($sformatf("case %0d: %0d beats, FRAME_COUNT %0d BAD_FRAME_COUNT %0d MERGE_ERROR_COUNT %0d DROP_COUNT %0d IRQ_STATUS 0x%02h",
                   index, beat_count[index], counts[index][0], counts[index][1], counts[index][2], counts[index][3],
                   status[6:0]));
  endtask

  // Send the first period and the frames after it, with a core reset in the first period
  task automatic run_case(input int index);
    phy_job_t    front;
    phy_job_t    job;
    int          front_length;
    int          fall_at;
    int          release_at;
    int          jobs_before;
    int          fell;
    logic [31:0] control;
    realtime     fall;

    current = index;
    first_beat[index] = beats.size();
    plan_case(index, front, front_length, job, fall_at, release_at);

    // Queue every period at once so that they follow back to back
    jobs_before = phy_jobs_started;
    if (front_length > 0)
      phy_jobs.push_back(front);
    phy_jobs.push_back(job);
    for (int frame = 0; frame < FRAMES; frame++) begin
      job = default_job();
      job.position = FIRST_POSITION + MOTION * frame;
      phy_jobs.push_back(job);
    end

    // Pulse rst_n
    wait_launched(jobs_before, front_length, fall_at + 1);
    fell = period_launched(jobs_before, front_length) - 1;
    rst_n = 1'b0;
    fall = $realtime;
    if (release_at < 0) begin
      #(32.0 * clk_period);
      cfg_drive_point();
    end else begin
      wait_launched(jobs_before, front_length, release_at);
      wait_pixel_edge();
      #5;
    end
    rst_n = 1'b1;
    note($sformatf("case %0d: %s, rst_n low for %0.1f ns from cycle %0d of the first period",
                   index, case_names[index], $realtime - fall, fell));
    if (fell != fall_at)
      fail($sformatf("case %0d: rst_n fell after cycle %0d, planned after cycle %0d", index, fell, fall_at));
    if ($realtime - fall < 250.0)
      fail($sformatf("case %0d: rst_n low for only %0.1f ns", index, $realtime - fall));

    // Check that CTRL.ENABLE survived, and clear the flags of the case before
    repeat (4)
      cfg_drive_point();
    reg_read(CTRL, control);
    if (control[1:0] !== 2'b01)
      fail($sformatf("case %0d: CTRL reads 0x%08h after rst_n, expected ENABLE kept", index, control));
    reg_write(IRQ_STATUS, 32'h7F);

    wait_phy_idle();
    finish_case(index);
  endtask

  // Compare a case with its reference case
  task automatic compare_case(input int index, input int reference_case);
    string names [4] = '{"FRAME_COUNT", "BAD_FRAME_COUNT", "MERGE_ERROR_COUNT", "DROP_COUNT"};
    beat_t mine;
    beat_t reference;
    int    shown;
    int    total;
    foreach (names[i])
      if (counts[index][i] !== counts[reference_case][i])
        fail($sformatf("case %0d: %s %0d, %0d in case %0d",
                       index, names[i], counts[index][i], counts[reference_case][i], reference_case));
    if (irq_flags[index][6:0] !== irq_flags[reference_case][6:0])
      fail($sformatf("case %0d: IRQ_STATUS 0x%02h, 0x%02h in case %0d",
                     index, irq_flags[index][6:0], irq_flags[reference_case][6:0], reference_case));
    if (beat_count[index] != beat_count[reference_case])
      fail($sformatf("case %0d: %0d beats, %0d in case %0d", index, beat_count[index], beat_count[reference_case],
                     reference_case));
    shown = 0;
    total = 0;
    for (int i = 0; i < beat_count[index] && i < beat_count[reference_case]; i++) begin
      mine = beats[first_beat[index] + i];
      reference = beats[first_beat[reference_case] + i];
      if (mine === reference)
        continue;
      total++;
      if (shown++ < 3)
        fail($sformatf("case %0d: beat %0d differs: user 0x%04h last %0d data 0x%032h, user 0x%04h last %0d data 0x%032h in case %0d",
                       index, i, mine.user, mine.last, mine.data, reference.user, reference.last, reference.data,
                       reference_case));
    end
    note($sformatf("case %0d: %0d of %0d beats differ from case %0d", index, total, beat_count[reference_case],
                   reference_case));
    if (total > 3)
      errors += total - 3;
  endtask

  // Check a reference case on its own
  task automatic check_reference(input int index, input int frames);
    if (counts[index][0] != frames || counts[index][1] != 0 || counts[index][2] != 0 || counts[index][3] != 0)
      fail($sformatf("case %0d: FRAME_COUNT %0d BAD_FRAME_COUNT %0d MERGE_ERROR_COUNT %0d DROP_COUNT %0d, expected %0d 0 0 0",
                     index, counts[index][0], counts[index][1], counts[index][2], counts[index][3], frames));
    if (irq_flags[index][2] || !irq_flags[index][1])
      fail($sformatf("case %0d: IRQ_STATUS 0x%02h, expected SCAN_END clear and FLUSH_DONE set", index,
                     irq_flags[index][6:0]));
    if (beat_count[index] == 0)
      fail($sformatf("case %0d: no packet", index));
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
    repeat (4)
      cfg_drive_point();

    note($sformatf("%0d cases of %0d frames after a core reset", CASES, FRAMES));
    load_table();
    reg_write(IRQ_STATUS, 32'h7F);
    reg_write(CTRL, 32'h1);
    #1000;

    for (int index = 0; index < CASES; index++)
      run_case(index);

    // Compare each case with the reference that has the same frames
    check_reference(CASE_BLANKING, FRAMES);
    check_reference(CASE_KEPT, FRAMES + 1);
    for (int index = 0; index < CASES; index++)
      if (index == CASE_AFTER_END)
        compare_case(index, CASE_KEPT);
      else if (index != CASE_BLANKING && index != CASE_KEPT)
        compare_case(index, CASE_BLANKING);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
