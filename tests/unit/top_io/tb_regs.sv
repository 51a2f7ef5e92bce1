// Register block unit bench
`timescale 1ns/1ps

module tb_regs;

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

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // Related clocks with aligned rising edges
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  initial begin
    forever begin
      #3.90625;
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #3.90625;
      clk = 1'b0;
    end
  end

  wire core_rst_n;
  wire reg_rst_n;
  wire reg_sync_rst_n;

  hsr_reset_sync #(.STAGES (2)) u_core_reset_sync (
    .clk (clk), .rst_in_n (rst_n), .test_mode (1'b0), .rst_out_n (core_rst_n));

  hsr_reset_sync #(.STAGES (2)) u_cfg_reset_sync (
    .clk (cfg_clk), .rst_in_n (cfg_rst_n), .test_mode (1'b0), .rst_out_n (reg_rst_n));

  hsr_sync #(.STAGES (2)) u_cfg_reset_sample (
    .clk (cfg_clk), .rst_n (1'b1), .d (cfg_rst_n), .q (reg_sync_rst_n));

  logic [11:0]  awaddr = '0;
  logic         awvalid = 1'b0;
  wire          awready;
  logic [31:0]  wdata = '0;
  logic         wvalid = 1'b0;
  wire          wready;
  wire  [1:0]   bresp;
  wire          bvalid;
  logic         bready = 1'b0;
  logic [11:0]  araddr = '0;
  logic         arvalid = 1'b0;
  wire          arready;
  wire  [31:0]  rdata;
  wire  [1:0]   rresp;
  wire          rvalid;
  logic         rready = 1'b0;
  wire          irq;
  wire          ctrl_enable;
  wire          ctrl_train;
  wire  [23:0]  deskew;
  wire          cmd_flush;
  wire  [7:0]   lane_clear;
  wire          tbl_req;
  wire          tbl_write;
  wire  [7:0]   tbl_addr;
  wire  [31:0]  tbl_wdata;
  logic         tbl_ack = 1'b0;
  logic [31:0]  tbl_rdata = '0;
  logic [6:0]   events = '0;
  logic [127:0] lane_errors = '0;
  logic [7:0]   lane_lock = '0;

  hsr_regs dut (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (reg_rst_n),
    .cfg_sync_rst_n    (reg_sync_rst_n),
    .test_mode         (1'b0),
    .s_axil_awaddr     (awaddr),
    .s_axil_awvalid    (awvalid),
    .s_axil_awready    (awready),
    .s_axil_wdata      (wdata),
    .s_axil_wvalid     (wvalid),
    .s_axil_wready     (wready),
    .s_axil_bresp      (bresp),
    .s_axil_bvalid     (bvalid),
    .s_axil_bready     (bready),
    .s_axil_araddr     (araddr),
    .s_axil_arvalid    (arvalid),
    .s_axil_arready    (arready),
    .s_axil_rdata      (rdata),
    .s_axil_rresp      (rresp),
    .s_axil_rvalid     (rvalid),
    .s_axil_rready     (rready),
    .irq               (irq),
    .ctrl_enable       (ctrl_enable),
    .ctrl_train        (ctrl_train),
    .deskew            (deskew),
    .cmd_flush         (cmd_flush),
    .lane_clear        (lane_clear),
    .tbl_req           (tbl_req),
    .tbl_write         (tbl_write),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata),
    .tbl_ack           (tbl_ack),
    .tbl_rdata         (tbl_rdata),
    .core_busy_flush   (1'b0),
    .stat_frame_stored (1'b1),
    .stat_banks_valid  (1'b0),
    .stat_offset       (14'h1ABC),
    .stat_shift        (10'h3F1),
    .ev_frame_done     (events[0]),
    .ev_flush_done     (events[1]),
    .ev_scan_end       (events[2]),
    .ev_drop           (events[3]),
    .ev_saturated      (events[4]),
    .ev_merge_error    (events[5]),
    .ev_bad_frame      (events[6]),
    .lane_lock         (lane_lock),
    .lane_errors       (lane_errors)
  );

  // Column table on the core side, answering after three clk cycles
  logic [31:0] table_memory [256];
  int          table_accesses = 0;
  logic        table_answer = 1'b1;
  logic        write_answered = 1'b0;
  logic [8:0]  table_log [$];

  initial begin
    forever begin
      @(posedge clk);
      if (!core_rst_n) begin
        tbl_ack <= 1'b0;
      end else if (tbl_req && !tbl_ack && table_answer) begin
        repeat (3) @(posedge clk);
        if (core_rst_n) begin
          if (tbl_write)
            table_memory[tbl_addr] = tbl_wdata;
          tbl_rdata <= table_memory[tbl_addr];
          tbl_ack <= 1'b1;
          table_accesses++;
          table_log.push_back({tbl_write, tbl_addr});
        end
      end else if (!tbl_req) begin
        tbl_ack <= 1'b0;
      end
    end
  end

  // Count command and lane-clear pulses
  int flush_pulses = 0;
  int flush_cycles = 0;
  logic [7:0] lanes_cleared = '0;

  always @(posedge cfg_clk) begin
    if (cmd_flush)
      flush_cycles++;
    lanes_cleared |= lane_clear;
  end

  always @(posedge cmd_flush)
    flush_pulses++;

  // Note when an event reaches the edge that takes a clearing write
  logic race_seen = 1'b0;

  always @(posedge cfg_clk)
    if (dut.irq_status_write && dut.event_seen[1] && dut.w_data[1])
      race_seen <= 1'b1;

  // Core-facing outputs may change only at a cfg_clk edge
  int   failures = 0;
  realtime last_cfg_edge = 0;

  always @(posedge cfg_clk)
    last_cfg_edge = $realtime;

  int cfg_cycle = 0;

  always @(posedge cfg_clk)
    cfg_cycle++;

  always @(ctrl_enable or ctrl_train or deskew or tbl_req)
    if ($realtime > 0 && $realtime - last_cfg_edge > 1.0) begin
      $display("FAIL: core-facing register changed %0.3f ns after a cfg_clk edge", $realtime - last_cfg_edge);
      failures++;
    end

  task automatic check(string name, logic [31:0] value, logic [31:0] expected);
    if (value !== expected) begin
      $display("FAIL: %s: %h, expected %h", name, value, expected);
      failures++;
    end
  endtask

  // AXI4-Lite master; order 0 sends address and data together, 1 address first, 2 data first.
  // Handshakes are judged at the falling edge before the rising edge that takes them.
  task automatic axi_write(logic [11:0] address, logic [31:0] data, output logic [1:0] response, input int order = 0);
    logic aw_taken;
    logic w_taken;
    @(negedge cfg_clk);
    awaddr = address;
    wdata = data;
    awvalid = (order != 2);
    wvalid = (order != 1);
    forever begin
      aw_taken = awvalid && awready;
      w_taken = wvalid && wready;
      @(negedge cfg_clk);
      if (aw_taken)
        awvalid = 1'b0;
      if (w_taken)
        wvalid = 1'b0;
      if (order == 1 && aw_taken)
        wvalid = 1'b1;
      if (order == 2 && w_taken)
        awvalid = 1'b1;
      if (!awvalid && !wvalid)
        break;
    end
    bready = 1'b1;
    while (!bvalid)
      @(negedge cfg_clk);
    response = bresp;
    @(negedge cfg_clk);
    bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge cfg_clk);
    araddr = address;
    arvalid = 1'b1;
    while (!arready)
      @(negedge cfg_clk);
    @(negedge cfg_clk);
    arvalid = 1'b0;
    rready = 1'b1;
    while (!rvalid)
      @(negedge cfg_clk);
    data = rdata;
    response = rresp;
    @(negedge cfg_clk);
    rready = 1'b0;
  endtask

  task automatic write_ok(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    check($sformatf("write %h response", address), 32'(response), 32'(OKAY));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, logic [1:0] expected_response = OKAY);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    check($sformatf("read %h", address), data, expected);
    check($sformatf("read %h response", address), 32'(response), 32'(expected_response));
  endtask

  // Offer the chosen channels for one cycle from a falling edge and check that each is taken
  task automatic offer(string name, logic address_write, logic data_write, logic address_read);
    awvalid = address_write;
    wvalid = data_write;
    arvalid = address_read;
    #1;
    check({name, " taken"}, 32'({awvalid & awready, wvalid & wready, arvalid & arready}),
          32'({address_write, data_write, address_read}));
    @(negedge cfg_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
  endtask

  // Take one write and one read response and note the cfg_clk edge that raised each
  task automatic take_both(string name, output logic [1:0] write_response, output int write_cycle,
                           output logic [31:0] read_data, output logic [1:0] read_response,
                           output int read_cycle);
    logic write_seen = 1'b0;
    logic read_seen = 1'b0;
    write_response = 2'bxx;
    read_data = 'x;
    read_response = 2'bxx;
    write_cycle = -1;
    read_cycle = -1;
    bready = 1'b1;
    rready = 1'b1;
    repeat (100) begin
      if (bvalid && !write_seen) begin
        write_seen = 1'b1;
        write_response = bresp;
        write_cycle = cfg_cycle;
      end
      if (rvalid && !read_seen) begin
        read_seen = 1'b1;
        read_data = rdata;
        read_response = rresp;
        read_cycle = cfg_cycle;
      end
      @(negedge cfg_clk);
      if (write_seen && read_seen)
        break;
    end
    bready = 1'b0;
    rready = 1'b0;
    check({name, ": write answered"}, 32'(write_seen), 1);
    check({name, ": read answered"}, 32'(read_seen), 1);
  endtask

  // Compare the table's accesses since the log was emptied, oldest first
  task automatic check_table_log(string name, logic [8:0] expected [$]);
    check({name, ": table accesses"}, 32'(table_log.size()), 32'(expected.size()));
    foreach (expected[index])
      if (index < table_log.size())
        check($sformatf("%s: table access %0d {write, entry}", name, index),
              32'(table_log[index]), 32'(expected[index]));
  endtask

  task automatic pulse_event(int index, int count);
    repeat (count) begin
      @(negedge clk);
      events[index] = 1'b1;
      @(negedge clk);
      events[index] = 1'b0;
      repeat ($urandom_range(2)) @(negedge clk);
    end
  endtask

  logic [31:0] value;
  logic [1:0]  response;
  logic [1:0]  write_response;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  int          write_cycle;
  int          read_cycle;

  initial begin
    $display("Reset");
    repeat (4) @(posedge cfg_clk);
    #1;
    check("awready in reset", 32'(awready), 0);
    check("wready in reset", 32'(wready), 0);
    check("arready in reset", 32'(arready), 0);
    check("bvalid in reset", 32'(bvalid), 0);
    check("rvalid in reset", 32'(rvalid), 0);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // Access in the first cycle after the reset ends
    $display("Plain registers");
    write_ok(CTRL, 32'h1);
    read_expect(CTRL, 32'h1);
    check("ctrl_enable", 32'(ctrl_enable), 1);
    write_ok(CTRL, 32'hFFFF_FFFE);
    read_expect(CTRL, 32'h2);
    write_ok(CTRL, 32'h0);
    write_ok(DESKEW, 32'hFFAB_CDEF);
    read_expect(DESKEW, 32'h00AB_CDEF);
    check("deskew port", 32'(deskew), 32'h00AB_CDEF);
    write_ok(IRQ_ENABLE, 32'hFFFF_FFFF);
    read_expect(IRQ_ENABLE, 32'h7F);
    read_expect(OFFSET, 32'h1ABC);
    read_expect(SHIFT, 32'h3F1);
    read_expect(COMMAND, 32'h0);
    read_expect(12'h03C, 32'h0);
    read_expect(12'hC00, 32'h0);
    write_ok(12'h03C, 32'h1234);
    write_ok(FRAME_COUNT, 32'h1234);
    read_expect(FRAME_COUNT, 32'h0);
    lane_lock = 8'hA5;
    read_expect(LANE_LOCK, 32'hA5);
    read_expect(STATUS, 32'h0000_A504);

    $display("Write channel orders");
    begin : orders
      logic [1:0] order_response;
      axi_write(DESKEW, 32'h111111, order_response, 1);
      read_expect(DESKEW, 32'h111111);
      axi_write(DESKEW, 32'h222222, order_response, 2);
      read_expect(DESKEW, 32'h222222);
    end

    $display("Write and read accepted together");
    @(negedge cfg_clk);
    awaddr = DESKEW;
    wdata = 32'h333333;
    awvalid = 1'b1;
    wvalid = 1'b1;
    araddr = DESKEW;
    arvalid = 1'b1;
    #1;
    check("all three ready together", 32'({awready, wready, arready}), 32'h7);
    @(negedge cfg_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b1;
    rready = 1'b1;
    while (!rvalid)
      @(negedge cfg_clk);
    check("read returns the new value", rdata, 32'h333333);
    @(negedge cfg_clk);
    bready = 1'b0;
    rready = 1'b0;

    $display("Lane error counters");
    for (int lane = 0; lane < 8; lane++)
      lane_errors[16 * lane +: 16] = 16'(lane * 1000 + 7);
    for (int lane = 0; lane < 8; lane++)
      read_expect(LANE_ERRORS + 12'(4 * lane), 32'(lane * 1000 + 7));
    write_ok(LANE_ERRORS + 12'd20, 32'h0);
    check("lane 5 cleared alone", 32'(lanes_cleared), 32'h20);

    $display("Column table");
    write_ok(COLUMN_TABLE + 12'd8, 32'hDEAD_BEEF);
    write_ok(COLUMN_TABLE + 12'h3FC, 32'h0123_4567);
    read_expect(COLUMN_TABLE + 12'd8, 32'hDEAD_BEEF);
    read_expect(COLUMN_TABLE + 12'h3FC, 32'h0123_4567);
    check("table accesses", 32'(table_accesses), 4);
    write_ok(CTRL, 32'h1);
    axi_write(COLUMN_TABLE + 12'd8, 32'h5555_5555, response);
    check("table write while enabled", 32'(response), 32'(SLVERR));
    read_expect(COLUMN_TABLE + 12'd8, 32'h0, SLVERR);
    check("no table access while enabled", 32'(table_accesses), 4);
    write_ok(CTRL, 32'h0);
    read_expect(COLUMN_TABLE + 12'd8, 32'hDEAD_BEEF);

    $display("Table write and read accepted together");
    write_ok(COLUMN_TABLE + 12'h040, 32'h0A0A_1111);
    table_log.delete();
    awaddr = COLUMN_TABLE + 12'h040;
    wdata = 32'h0B0B_2222;
    araddr = COLUMN_TABLE + 12'h040;
    offer("table write and read", 1'b1, 1'b1, 1'b1);
    take_both("table write and read", write_response, write_cycle, read_data, read_response, read_cycle);
    check("table write with a read: response", 32'(write_response), 32'(OKAY));
    check("table read with a write: new value", read_data, 32'h0B0B_2222);
    check("table read with a write: response", 32'(read_response), 32'(OKAY));
    check_table_log("table write and read", '{9'h110, 9'h010});

    $display("Table read taken while the write lacks its data");
    // Offer the data in the cycle right after the read is taken
    table_log.delete();
    awaddr = COLUMN_TABLE + 12'h040;
    wdata = 32'h0C0C_3333;
    araddr = COLUMN_TABLE + 12'h040;
    offer("table write address", 1'b1, 1'b0, 1'b0);
    offer("table read address", 1'b0, 1'b0, 1'b1);
    offer("table write data", 1'b0, 1'b1, 1'b0);
    take_both("table read ahead", write_response, write_cycle, read_data, read_response, read_cycle);
    check("table read ahead of a write: old value", read_data, 32'h0B0B_2222);
    check("table read ahead of a write: response", 32'(read_response), 32'(OKAY));
    check("table write behind a read: response", 32'(write_response), 32'(OKAY));
    check_table_log("table read ahead", '{9'h010, 9'h110});
    read_expect(COLUMN_TABLE + 12'h040, 32'h0C0C_3333);

    $display("Plain accesses wait for a table access");
    // Hold back the table's answer so the access stays in service
    table_answer = 1'b0;
    awaddr = COLUMN_TABLE + 12'h044;
    wdata = 32'h0D0D_4444;
    offer("held table write", 1'b1, 1'b1, 1'b0);
    repeat (8) if (!tbl_req) @(negedge cfg_clk);
    check("held table write reaches the table", 32'(tbl_req), 1);
    araddr = DESKEW;
    offer("DESKEW read behind a table write", 1'b0, 1'b0, 1'b1);
    repeat (8) @(negedge cfg_clk);
    table_answer = 1'b1;
    take_both("DESKEW read behind a table write", write_response, write_cycle, read_data, read_response, read_cycle);
    check("held table write: response", 32'(write_response), 32'(OKAY));
    check("DESKEW read behind a table write", read_data, 32'h333333);
    check($sformatf("DESKEW read answered at edge %0d, not before the table write at %0d", read_cycle, write_cycle),
          32'(read_cycle >= write_cycle), 1);

    // Enable the core while a table read is in service
    table_answer = 1'b0;
    araddr = COLUMN_TABLE + 12'h044;
    offer("held table read", 1'b0, 1'b0, 1'b1);
    repeat (8) if (!tbl_req) @(negedge cfg_clk);
    check("held table read reaches the table", 32'(tbl_req), 1);
    awaddr = CTRL;
    wdata = 32'h1;
    offer("CTRL write behind a table read", 1'b1, 1'b1, 1'b0);
    repeat (8) @(negedge cfg_clk);
    check("ctrl_enable held while a table read is served", 32'(ctrl_enable), 0);
    table_answer = 1'b1;
    take_both("CTRL write behind a table read", write_response, write_cycle, read_data, read_response, read_cycle);
    check("held table read", read_data, 32'h0D0D_4444);
    check("held table read: response", 32'(read_response), 32'(OKAY));
    check("CTRL write behind a table read: response", 32'(write_response), 32'(OKAY));
    check($sformatf("CTRL write answered at edge %0d, not before the table read at %0d", write_cycle, read_cycle),
          32'(write_cycle >= read_cycle), 1);
    check("ctrl_enable after the table read", 32'(ctrl_enable), 1);
    write_ok(CTRL, 32'h0);

    $display("Commands");
    write_ok(COMMAND, 32'h1);
    write_ok(COMMAND, 32'h0);
    check("one flush pulse", 32'(flush_pulses), 1);
    check("flush lasts one cfg_clk cycle", 32'(flush_cycles), 1);

    $display("Events, counters and interrupt");
    write_ok(IRQ_ENABLE, 32'h0);
    pulse_event(0, 5);
    pulse_event(6, 3);
    pulse_event(3, 2);
    pulse_event(4, 1);
    pulse_event(5, 4);
    read_expect(FRAME_COUNT, 32'd5);
    read_expect(BAD_FRAME_COUNT, 32'd3);
    read_expect(DROP_COUNT, 32'd2);
    read_expect(SATURATE_COUNT, 32'd1);
    read_expect(MERGE_ERROR_COUNT, 32'd4);
    read_expect(IRQ_STATUS, 32'h79);
    check("irq off while disabled", 32'(irq), 0);
    write_ok(IRQ_ENABLE, 32'h40);
    repeat (2) @(posedge cfg_clk);
    #0.1;
    check("irq on when enabled", 32'(irq), 1);
    write_ok(IRQ_STATUS, 32'h40);
    repeat (2) @(posedge cfg_clk);
    #0.1;
    check("irq off after clear", 32'(irq), 0);
    read_expect(IRQ_STATUS, 32'h39);

    // An event in the same cycle as the clearing write wins
    write_ok(IRQ_STATUS, 32'h7F);
    read_expect(IRQ_STATUS, 32'h0);
    begin : clear_race
      // Align the event so that its stretched pulse is sampled at the edge that takes the write
      @(negedge cfg_clk);
      awaddr = IRQ_STATUS;
      wdata = 32'h02;
      awvalid = 1'b1;
      wvalid = 1'b1;
      @(posedge cfg_clk);
      @(negedge clk);
      awvalid = 1'b0;
      wvalid = 1'b0;
      events[1] = 1'b1;
      @(negedge clk);
      events[1] = 1'b0;
      bready = 1'b1;
      while (!bvalid)
        @(negedge cfg_clk);
      @(negedge cfg_clk);
      bready = 1'b0;
    end
    check("event met the clearing write", 32'(race_seen), 1);
    read_expect(IRQ_STATUS, 32'h02);

    $display("Counter saturation");
    @(negedge clk);
    events[3] = 1'b1;
    repeat (65600) @(negedge clk);
    events[3] = 1'b0;
    read_expect(DROP_COUNT, 32'hFFFF);

    $display("Core reset alone");
    rst_n = 1'b0;
    repeat (16) @(posedge cfg_clk);
    read_expect(STATUS, 32'h0000_A514);
    read_expect(DROP_COUNT, 32'h0);
    read_expect(DESKEW, 32'h333333);
    axi_write(COMMAND, 32'h1, response);
    check("command in core reset", 32'(response), 32'(SLVERR));
    axi_write(COLUMN_TABLE, 32'h1, response);
    check("table write in core reset", 32'(response), 32'(SLVERR));
    read_expect(COLUMN_TABLE, 32'h0, SLVERR);
    check("no flush pulse in core reset", 32'(flush_pulses), 1);
    rst_n = 1'b1;
    repeat (3) @(posedge cfg_clk);
    read_expect(COLUMN_TABLE + 12'h3FC, 32'h0123_4567);

    $display("Core reset during a table access");
    table_answer = 1'b0;
    fork
      begin
        axi_write(COLUMN_TABLE + 12'd4, 32'h77, response);
        check("cut table write answered", 32'(response), 32'(OKAY));
        check("cut table write answered during the reset", 32'(rst_n), 0);
      end
      begin
        repeat (6) @(posedge cfg_clk);
        rst_n = 1'b0;
        repeat (16) @(posedge cfg_clk);
        table_answer = 1'b1;
        rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge cfg_clk);
    read_expect(COLUMN_TABLE + 12'd4, 32'h77);
    table_answer = 1'b0;
    fork
      read_expect(COLUMN_TABLE + 12'd4, 32'h0, SLVERR);
      begin
        repeat (6) @(posedge cfg_clk);
        rst_n = 1'b0;
        repeat (16) @(posedge cfg_clk);
        table_answer = 1'b1;
        rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge cfg_clk);
    write_ok(COLUMN_TABLE + 12'd4, 32'h78);
    read_expect(COLUMN_TABLE + 12'd4, 32'h78);

    $display("Register reset drops a cut write that waits to be replayed");
    table_answer = 1'b0;
    write_answered = 1'b0;
    fork
      begin
        axi_write(COLUMN_TABLE + 12'd4, 32'h99, response);
        check("cut table write answered", 32'(response), 32'(OKAY));
        write_answered = 1'b1;
      end
      begin
        repeat (6) @(posedge cfg_clk);
        rst_n = 1'b0;
        wait (write_answered);
        repeat (2) @(posedge cfg_clk);
        cfg_rst_n = 1'b0;
        repeat (16) @(posedge cfg_clk);
        cfg_rst_n = 1'b1;
        repeat (4) @(posedge cfg_clk);
        table_answer = 1'b1;
        rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge cfg_clk);
    read_expect(COLUMN_TABLE + 12'd4, 32'h78);

    $display("Register reset alone");
    pulse_event(0, 2);
    write_ok(CTRL, 32'h3);
    #3.3;
    cfg_rst_n = 1'b0;
    #0.5;
    check("ctrl holds until a cfg_clk edge", 32'(ctrl_enable), 1);
    check("awready falls at once", 32'(awready), 0);
    repeat (16) @(posedge cfg_clk);
    #0.1;
    check("ctrl cleared", 32'({ctrl_train, ctrl_enable}), 0);
    check("deskew cleared", 32'(deskew), 0);
    cfg_rst_n = 1'b1;
    read_expect(CTRL, 32'h0);
    read_expect(IRQ_ENABLE, 32'h0);
    read_expect(IRQ_STATUS, 32'h0);
    read_expect(FRAME_COUNT, 32'd2);

    if (failures == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", failures);
    $finish;
  end

  // Stop a hung bench
  initial begin
    #3ms;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
