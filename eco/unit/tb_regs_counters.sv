// Register block counter bench
`timescale 1ns/1ps

module tb_regs_counters;

  localparam logic [11:0] STATUS            = 12'h008;
  localparam logic [11:0] IRQ_STATUS        = 12'h00C;
  localparam logic [11:0] FRAME_COUNT       = 12'h014;
  localparam logic [11:0] BAD_FRAME_COUNT   = 12'h018;
  localparam logic [11:0] DROP_COUNT        = 12'h01C;
  localparam logic [11:0] SATURATE_COUNT    = 12'h020;
  localparam logic [11:0] MERGE_ERROR_COUNT = 12'h024;
  localparam logic [11:0] OFFSET            = 12'h028;
  localparam logic [11:0] LANE_LOCK         = 12'h034;
  localparam logic [11:0] LANE_ERRORS       = 12'h040;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam int EV_FRAME_DONE  = 0;
  localparam int EV_DROP        = 3;
  localparam int EV_SATURATED   = 4;
  localparam int EV_MERGE_ERROR = 5;
  localparam int EV_BAD_FRAME   = 6;

  // Four 16-bit counters, each with its event
  localparam logic [11:0] CLEARED [4] = '{BAD_FRAME_COUNT, DROP_COUNT, SATURATE_COUNT, MERGE_ERROR_COUNT};
  localparam int CLEARED_EVENT [4] = '{EV_BAD_FRAME, EV_DROP, EV_SATURATED, EV_MERGE_ERROR};

  // Related clocks with aligned rising edges
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  int   clk_edge = 0;
  int   cfg_cycle = 0;

  initial begin
    forever begin
      #3.90625;
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #3.90625;
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    clk_edge++;

  always @(posedge cfg_clk)
    cfg_cycle++;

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
  logic [6:0]   events = '0;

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
    .tbl_ack           (1'b0),
    .tbl_rdata         (32'h0),
    .core_busy_flush   (1'b0),
    .stat_frame_stored (1'b0),
    .stat_banks_valid  (1'b0),
    .stat_offset       (14'h0123),
    .stat_shift        (10'h045),
    .ev_frame_done     (events[0]),
    .ev_flush_done     (events[1]),
    .ev_scan_end       (events[2]),
    .ev_drop           (events[3]),
    .ev_saturated      (events[4]),
    .ev_merge_error    (events[5]),
    .ev_bad_frame      (events[6]),
    .lane_lock         (8'h3C),
    .lane_errors       (128'h0)
  );

  // Collect lane-clear pulses, and note in each cfg_clk cycle, late in its second
  // half, whether STATUS.CORE_RESET is set and whether the core is out of reset
  logic [7:0] lanes_cleared = '0;
  bit         in_reset [int];
  bit         core_up [int];

  always @(posedge cfg_clk)
    lanes_cleared |= lane_clear;

  always @(negedge clk)
    if (!cfg_clk) begin
      in_reset[cfg_cycle] = dut.core_in_reset;
      core_up[cfg_cycle] = core_rst_n;
    end

  int failures = 0;

  task automatic check(string name, logic [31:0] value, logic [31:0] expected);
    if (value !== expected) begin
      $display("FAIL: %s: %h, expected %h", name, value, expected);
      failures++;
    end
  endtask

  function automatic string name_of(logic [11:0] address);
    case (address)
      FRAME_COUNT:       return "FRAME_COUNT";
      BAD_FRAME_COUNT:   return "BAD_FRAME_COUNT";
      DROP_COUNT:        return "DROP_COUNT";
      SATURATE_COUNT:    return "SATURATE_COUNT";
      MERGE_ERROR_COUNT: return "MERGE_ERROR_COUNT";
      default:           return $sformatf("LANE_ERRORS[%0d]", (address - LANE_ERRORS) / 4);
    endcase
  endfunction

  // AXI4-Lite master, address and data together. Handshakes are judged at the falling edge.
  task automatic axi_write(logic [11:0] address, logic [31:0] data, output logic [1:0] response);
    @(negedge cfg_clk);
    awaddr = address;
    wdata = data;
    awvalid = 1'b1;
    wvalid = 1'b1;
    while (!(awready && wready))
      @(negedge cfg_clk);
    @(negedge cfg_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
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

  task automatic write_expect(logic [11:0] address, logic [31:0] data, logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, response);
    check($sformatf("%s write response", name_of(address)), 32'(response), 32'(expected));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    check($sformatf("%s read", name_of(address)), data, expected);
    check($sformatf("%s read response", name_of(address)), 32'(response), 32'(OKAY));
  endtask

  // Hold events high for a number of clk cycles, one count per cycle
  task automatic hold_events(logic [6:0] mask, int cycles);
    @(negedge clk);
    events = mask;
    repeat (cycles) @(negedge clk);
    events = '0;
    repeat (4) @(negedge clk);
  endtask

  // Write a counter with one event that reaches it at a chosen clk edge. Edges
  // are counted from a cfg_clk edge: the write is offered at edge 3 (a falling
  // cfg_clk edge), taken at 4, and bvalid rises at 6, so the strobe is seen at
  // edges 7 and 8. The event reaches the counter at edge REACH.
  task automatic write_against_event(logic [11:0] address, logic [31:0] value, int event_index, int reach,
                                     logic [31:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    int          start;
    @(posedge cfg_clk);
    #0.5;
    start = clk_edge;
    fork
      begin
        wait (clk_edge == start + 3);
        #0.5;
        awaddr = address;
        wdata = value;
        awvalid = 1'b1;
        wvalid = 1'b1;
        #0.5;
        check($sformatf("%s write ready before edge 4", name_of(address)), 32'(awready & wready), 1);
        wait (clk_edge == start + 4);
        #0.5;
        awvalid = 1'b0;
        wvalid = 1'b0;
        wait (clk_edge == start + 5);
        #0.5;
        check($sformatf("%s bvalid low at edge 5", name_of(address)), 32'(bvalid), 0);
        wait (clk_edge == start + 6);
        #0.5;
        check($sformatf("%s bvalid high at edge 6", name_of(address)), 32'(bvalid), 1);
        response = bresp;
        bready = 1'b1;
        wait (clk_edge == start + 8);
        #0.5;
        bready = 1'b0;
        check($sformatf("%s response taken at edge 8", name_of(address)), 32'(bvalid), 0);
      end
      begin
        // Raise the event before edge REACH-1 so that the edge REACH counts it
        wait (clk_edge == start + reach - 2);
        @(negedge clk);
        events[event_index] = 1'b1;
        @(negedge clk);
        events[event_index] = 1'b0;
      end
    join
    check($sformatf("%s write response", name_of(address)), 32'(response), 32'(OKAY));
    repeat (3) @(negedge cfg_clk);
    axi_read(address, data, response);
    check($sformatf("%s written with its event reaching it at edge %0d", name_of(address), reach), data, expected);
  endtask

  // Hold rst_n for 16 cfg_clk cycles with the write refused, release it, count two
  // events as soon as the core leaves reset, and write DELAY cycles after the
  // release. Returns the cycle of the write's decision against the release.
  task automatic write_after_core_reset(logic [11:0] address, logic [31:0] value, int delay,
                                        output logic [1:0] response, output bit refused_in_reset,
                                        output bit first_after, output int decided);
    logic [31:0] data;
    logic [1:0]  read_response;
    int          released;
    int          answered;
    @(negedge cfg_clk);
    rst_n = 1'b0;
    lanes_cleared = '0;
    write_expect(address, value, SLVERR);
    write_expect(STATUS, 32'hFFFF_FFFF, OKAY);
    write_expect(OFFSET, 32'hFFFF_FFFF, OKAY);
    read_expect(address, 32'h0);
    read_expect(STATUS, 32'h0000_3C10);
    repeat (10) @(negedge cfg_clk);
    check($sformatf("%s: no lane cleared by a write in rst_n", name_of(address)), 32'(lanes_cleared), 0);

    rst_n = 1'b1;
    released = cfg_cycle;
    fork
      begin
        @(posedge core_rst_n);
        hold_events(7'h79, 2);
      end
      begin
        repeat (delay) @(negedge cfg_clk);
        awaddr = address;
        wdata = value;
        awvalid = 1'b1;
        wvalid = 1'b1;
        @(negedge cfg_clk);
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b1;
        while (!bvalid)
          @(negedge cfg_clk);
        answered = cfg_cycle;
        response = bresp;
        @(negedge cfg_clk);
        bready = 1'b0;
      end
    join
    decided = answered - 1 - released;
    refused_in_reset = in_reset[answered - 1] && core_up[answered - 1];
    first_after = !in_reset[answered - 1] && in_reset[answered - 2];
    check($sformatf("%s write decided in cycle %0d after the release, response", name_of(address), decided),
          32'(response), 32'(in_reset[answered - 1] ? SLVERR : OKAY));

    // A refused write leaves the two counted events, and one answered OKAY takes effect
    repeat (4) @(negedge cfg_clk);
    if (address >= LANE_ERRORS) begin
      check($sformatf("%s cleared after a write in cycle %0d", name_of(address), decided),
            32'(lanes_cleared), response == OKAY ? 32'h1 << ((address - LANE_ERRORS) / 4) : 32'h0);
    end else begin
      axi_read(address, data, read_response);
      check($sformatf("%s after a write in cycle %0d of the release", name_of(address), decided), data,
            response != OKAY ? 32'd2 : (address == FRAME_COUNT ? value : 32'h0));
    end
  endtask

  logic [1:0]  response;
  bit          refused_in_reset;
  bit          first_after;
  int          decided;
  bit          window_seen;
  bit          first_seen;
  string       outcomes;
  logic [11:0] address;
  logic [11:0] reset_writes [6] = '{FRAME_COUNT, BAD_FRAME_COUNT, DROP_COUNT, SATURATE_COUNT, MERGE_ERROR_COUNT,
                                    LANE_ERRORS + 12'd12};

  initial begin
    $display("Reset");
    repeat (4) @(posedge cfg_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);
    for (int index = 0; index < 5; index++)
      read_expect(FRAME_COUNT + 12'(4 * index), 32'h0);

    $display("FRAME_COUNT over 70,000 FRAME_DONE events");
    hold_events(7'h01, 65535);
    read_expect(FRAME_COUNT, 32'd65535);
    hold_events(7'h01, 1);
    read_expect(FRAME_COUNT, 32'd65536);
    hold_events(7'h01, 70000 - 65536);
    read_expect(FRAME_COUNT, 32'd70000);

    $display("FRAME_COUNT written and wrapping");
    write_expect(FRAME_COUNT, 32'hFFFF_FFFE, OKAY);
    read_expect(FRAME_COUNT, 32'hFFFF_FFFE);
    hold_events(7'h01, 3);
    read_expect(FRAME_COUNT, 32'h0000_0001);
    write_expect(FRAME_COUNT, 32'h0000_FFFF, OKAY);
    hold_events(7'h01, 1);
    read_expect(FRAME_COUNT, 32'h0001_0000);
    for (int index = 0; index < 4; index++)
      read_expect(CLEARED[index], 32'h0);

    $display("16-bit counters saturate and clear alone");
    hold_events(7'h78, 65540);
    for (int index = 0; index < 4; index++)
      read_expect(CLEARED[index], 32'hFFFF);
    hold_events(7'h78, 3);
    for (int index = 0; index < 4; index++) begin
      write_expect(CLEARED[index], index == 0 ? 32'h0 : 32'hFFFF_FFFF, OKAY);
      for (int other = 0; other < 4; other++)
        read_expect(CLEARED[other], other <= index ? 32'h0 : 32'hFFFF);
      read_expect(FRAME_COUNT, 32'h0001_0000);
    end
    hold_events(7'h78, 2);
    for (int index = 0; index < 4; index++)
      read_expect(CLEARED[index], 32'd2);

    $display("Clear against an event, edge by edge");
    // Edges 7 and 8 see the strobe and lose the event; earlier ones count it before the clear
    for (int index = 0; index < 4; index++) begin
      for (int reach = 3; reach <= 11; reach++) begin
        hold_events(7'(1 << CLEARED_EVENT[index]), 5);
        write_against_event(CLEARED[index], 32'h0000_0001, CLEARED_EVENT[index], reach, reach >= 9 ? 32'd1 : 32'd0);
      end
      $display("  %s done", name_of(CLEARED[index]));
    end

    $display("FRAME_COUNT preset against an event, edge by edge");
    for (int reach = 3; reach <= 11; reach++)
      write_against_event(FRAME_COUNT, 32'hFFFF_FFFF, EV_FRAME_DONE, reach, reach >= 9 ? 32'h0 : 32'hFFFF_FFFF);
    for (int reach = 3; reach <= 11; reach++)
      write_against_event(FRAME_COUNT, 32'h1234_5678, EV_FRAME_DONE, reach, reach >= 9 ? 32'h1234_5679 : 32'h1234_5678);

    $display("Writes in a core reset alone and in the first cycle after it");
    foreach (reset_writes[index]) begin
      address = reset_writes[index];
      window_seen = 1'b0;
      first_seen = 1'b0;
      outcomes = "";
      for (int delay = 0; delay < 8; delay++) begin
        write_after_core_reset(address, 32'hA5A5_0000 + 32'(delay), delay, response, refused_in_reset, first_after,
                               decided);
        window_seen |= refused_in_reset;
        first_seen |= first_after;
        outcomes = {outcomes, $sformatf(" %0d ", decided), response == OKAY ? "OKAY" : "SLVERR"};
        if (refused_in_reset)
          outcomes = {outcomes, " (core out of reset)"};
        if (first_after)
          outcomes = {outcomes, " (first cycle after)"};
        outcomes = {outcomes, ","};
      end
      check($sformatf("%s refused after the core left reset, with CORE_RESET still set", name_of(address)),
            32'(window_seen), 1);
      check($sformatf("%s written in the first cycle after CORE_RESET", name_of(address)), 32'(first_seen), 1);
      $display("  %s, cycle after the release and response:%s", name_of(address), outcomes);
    end

    $display("Other read-only registers ignore writes");
    write_expect(STATUS, 32'hFFFF_FFFF, OKAY);
    write_expect(OFFSET, 32'hFFFF_FFFF, OKAY);
    write_expect(LANE_LOCK, 32'hFFFF_FFFF, OKAY);
    read_expect(OFFSET, 32'h0123);
    read_expect(LANE_LOCK, 32'h3C);

    if (failures == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", failures);
    $finish;
  end

  // Stop a hung bench
  initial begin
    #20ms;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
