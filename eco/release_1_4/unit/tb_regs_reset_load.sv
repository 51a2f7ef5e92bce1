// Register reset against a FRAME_COUNT load
`timescale 1ns/1ps

module tb_regs_reset_load;

  localparam logic [11:0] FRAME_COUNT = 12'h014;
  localparam logic [1:0]  OKAY = 2'd0;
  localparam real HALF_PERIOD = 3.90625;
  localparam real NEAR = 0.1;

  // Reset points, each near a clk edge of the cycle after the write
  localparam int  POINTS = 4;
  localparam int  RESET_EDGE [POINTS] = '{6, 7, 7, 8};
  localparam bit  RESET_BEFORE [POINTS] = '{1'b0, 1'b1, 1'b0, 1'b1};

  // Related clocks with aligned rising edges
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  int   clk_edge = 0;
  realtime last_rise = 0;

  initial begin
    forever begin
      #HALF_PERIOD;
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #HALF_PERIOD;
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    clk_edge++;
    last_rise = $realtime;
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
    .ev_frame_done     (1'b0),
    .ev_flush_done     (1'b0),
    .ev_scan_end       (1'b0),
    .ev_drop           (1'b0),
    .ev_saturated      (1'b0),
    .ev_merge_error    (1'b0),
    .ev_bad_frame      (1'b0),
    .lane_lock         (8'h00),
    .lane_errors       (128'h0)
  );

  int failures = 0;

  task automatic check(string name, logic [31:0] value, logic [31:0] expected);
    if (value !== expected) begin
      $display("FAIL: %s: %h, expected %h", name, value, expected);
      failures++;
    end
  endtask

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

  task automatic write_expect(logic [31:0] data);
    logic [1:0] response;
    axi_write(FRAME_COUNT, data, response);
    check("FRAME_COUNT write response", 32'(response), 32'(OKAY));
  endtask

  task automatic read_expect(string name, logic [31:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(FRAME_COUNT, data, response);
    check(name, data, expected);
    check({name, ", response"}, 32'(response), 32'(OKAY));
  endtask

  // Hold the register reset for 16 cfg_clk cycles and wait until the port accepts again
  task automatic end_register_reset();
    repeat (16) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);
  endtask

  // Note any response that shows after a reset has cut one
  bit watch_response = 1'b0;
  bit late_response = 1'b0;

  always @(posedge cfg_clk)
    if (watch_response && bvalid !== 1'b0)
      late_response = 1'b1;

  // Write FRAME_COUNT and assert cfg_rst_n near a clk edge of the next cfg_clk cycle.
  // Edges are counted from a cfg_clk edge: the write is offered at edge 3, taken at 4
  // and executed at 6, so the load acts at edges 7 and 8.
  task automatic reset_after_write(int point, logic [31:0] value);
    int      start;
    int      edge_number;
    realtime reset_time;
    realtime distance;
    string   where;
    edge_number = RESET_EDGE[point];
    late_response = 1'b0;
    @(posedge cfg_clk);
    #0.5;
    start = clk_edge;
    fork
      begin
        wait (clk_edge == start + 3);
        #0.5;
        awaddr = FRAME_COUNT;
        wdata = value;
        awvalid = 1'b1;
        wvalid = 1'b1;
        wait (clk_edge == start + 4);
        #0.5;
        awvalid = 1'b0;
        wvalid = 1'b0;
        check($sformatf("point %0d, write taken at edge 4", point), 32'(awready | wready), 0);
        wait (clk_edge == start + 6);
        #0.05;
        check($sformatf("point %0d, bvalid high at edge 6", point), 32'(bvalid), 1);
      end
      begin
        if (RESET_BEFORE[point]) begin
          wait (clk_edge == start + edge_number - 1);
          @(negedge clk);
          #(HALF_PERIOD - NEAR);
        end else begin
          wait (clk_edge == start + edge_number);
          #NEAR;
        end
        cfg_rst_n = 1'b0;
        reset_time = $realtime;
      end
    join

    // Measure the point against its edge
    if (RESET_BEFORE[point]) begin
      @(posedge clk);
      #0.01;
      distance = last_rise - reset_time;
      where = "before";
    end else begin
      distance = reset_time - last_rise;
      where = "after";
    end
    check($sformatf("point %0d, reset lands near edge %0d", point, edge_number),
          32'(clk_edge - start), 32'(edge_number));
    #0.01;
    check($sformatf("point %0d, bvalid cleared by the reset", point), 32'(bvalid), 0);

    // The response is lost, and the counter holds the written value
    watch_response = 1'b1;
    end_register_reset();
    watch_response = 1'b0;
    check($sformatf("point %0d, no response after the reset", point), 32'(late_response), 0);
    $display("  cfg_rst_n %0.3f ns %s edge %0d", distance, where, edge_number);
    read_expect($sformatf("FRAME_COUNT after cfg_rst_n %0.3f ns %s edge %0d", distance, where, edge_number),
                value);
  endtask

  logic [31:0] value;

  initial begin
    $display("Reset");
    repeat (4) @(posedge cfg_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);
    read_expect("FRAME_COUNT after reset", 32'h0);

    $display("cfg_rst_n in the cycle after an executed FRAME_COUNT write");
    for (int point = 0; point < POINTS; point++) begin
      write_expect(32'h0BAD_0000 + 32'(point));
      read_expect("FRAME_COUNT before the case", 32'h0BAD_0000 + 32'(point));
      value = 32'hA5C3_5A00 + 32'(point);
      reset_after_write(point, value);
    end

    $display("FRAME_COUNT written after the resets");
    write_expect(32'h1234_5678);
    read_expect("FRAME_COUNT written after the resets", 32'h1234_5678);

    if (failures == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", failures);
    $finish;
  end

  // Stop a hung bench
  initial begin
    #1ms;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
