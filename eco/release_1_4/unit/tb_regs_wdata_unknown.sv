// Write data unknown until the first write
`timescale 1ns/1ps

module tb_regs_wdata_unknown;

  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] COLUMN_TABLE = 12'h800;
  localparam logic [1:0]  OKAY = 2'd0;
  localparam real HALF_PERIOD = 3.90625;
  localparam int  RESET_CFG_CYCLES = 16;
  localparam int  IDLE_CYCLES = 200;
  localparam int  HOLD_CYCLES = 60;
  localparam logic [31:0] WRITTEN = 32'hA5C3_5A55;
  localparam logic [31:0] TABLE_WORD = 32'h0204_0813;

  // Related clocks with aligned rising edges
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  initial begin
    forever begin
      #HALF_PERIOD;
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #HALF_PERIOD;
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
    .tbl_rdata         (TABLE_WORD),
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

  // Answer a column-table request one clk cycle later, as the core does
  always @(posedge clk)
    tbl_ack <= (tbl_req === 1'b1);

  int failures = 0;

  task automatic check(string name, logic [31:0] value, logic [31:0] expected);
    if (value !== expected) begin
      $display("FAIL: %s: %h, expected %h", name, value, expected);
      failures++;
    end
  endtask

  // Control outputs that must never be unknown
  function automatic string unknown_controls();
    string names = "";
    if ($isunknown(awready))    names = {names, " awready"};
    if ($isunknown(wready))     names = {names, " wready"};
    if ($isunknown(arready))    names = {names, " arready"};
    if ($isunknown(bvalid))     names = {names, " bvalid"};
    if ($isunknown(bresp))      names = {names, " bresp"};
    if ($isunknown(rvalid))     names = {names, " rvalid"};
    if ($isunknown(rresp))      names = {names, " rresp"};
    if ($isunknown(irq))        names = {names, " irq"};
    if ($isunknown(ctrl_enable)) names = {names, " ctrl_enable"};
    if ($isunknown(ctrl_train)) names = {names, " ctrl_train"};
    if ($isunknown(cmd_flush))  names = {names, " cmd_flush"};
    if ($isunknown(lane_clear)) names = {names, " lane_clear"};
    if ($isunknown(tbl_req))    names = {names, " tbl_req"};
    if (rvalid === 1'b1 && $isunknown(rdata))
      names = {names, " rdata"};
    if (tbl_req === 1'b1 && $isunknown({tbl_write, tbl_addr}))
      names = {names, " tbl_write/tbl_addr"};
    return names;
  endfunction

  // Check points, one at each falling clk edge while a phase runs
  typedef enum {NONE, UNKNOWN, WRITTEN_VALUE} expectation_t;

  expectation_t expectation = NONE;
  bit      watching = 1'b0;
  int      points = 0;
  int      data_misses = 0;
  int      control_misses = 0;
  realtime first_data_miss;
  realtime first_control_miss;
  logic [31:0] first_data_value;
  string   first_control_names;

  always @(negedge clk) begin
    if (watching) begin
      string names;
      points++;
      names = unknown_controls();
      if (names != "") begin
        if (control_misses == 0) begin
          first_control_miss = $realtime;
          first_control_names = names;
        end
        control_misses++;
      end
      if ((expectation == UNKNOWN && dut.w_data !== 32'bx) ||
          (expectation == WRITTEN_VALUE && dut.w_data !== WRITTEN)) begin
        if (data_misses == 0) begin
          first_data_miss = $realtime;
          first_data_value = dut.w_data;
        end
        data_misses++;
      end
    end
  end

  task automatic start_phase(expectation_t wanted);
    expectation = wanted;
    points = 0;
    data_misses = 0;
    control_misses = 0;
    watching = 1'b1;
  endtask

  // Close a phase with one line per kind of miss, however many points missed
  task automatic end_phase(string name);
    watching = 1'b0;
    if (points == 0) begin
      $display("FAIL: %s: no check point", name);
      failures++;
    end
    if (data_misses != 0) begin
      if (expectation == UNKNOWN)
        $display("FAIL: w_data known %s at %0d of %0d points, first %h at %0.3f ns",
                 name, data_misses, points, first_data_value, first_data_miss);
      else
        $display("FAIL: w_data not the written value %s at %0d of %0d points, first %h at %0.3f ns",
                 name, data_misses, points, first_data_value, first_data_miss);
      failures++;
    end
    if (control_misses != 0) begin
      $display("FAIL: control output unknown %s at %0d of %0d points, first at %0.3f ns:%s",
               name, control_misses, points, first_control_miss, first_control_names);
      failures++;
    end
    if (data_misses == 0 && control_misses == 0 && points != 0)
      $display("  %s: %0d points, w_data %s, control outputs known", name, points,
               expectation == UNKNOWN ? "all X" : $sformatf("%h", WRITTEN));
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
    wdata = '0;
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

  logic [31:0] data;
  logic [1:0]  response;
  int          reads;

  initial begin
    // Hold both resets from the start, every flop at X
    $display("Reset of both for %0d cfg_clk cycles", RESET_CFG_CYCLES);
    repeat (RESET_CFG_CYCLES / 2) @(posedge cfg_clk);
    start_phase(UNKNOWN);
    repeat (RESET_CFG_CYCLES / 2) @(posedge cfg_clk);
    end_phase("in reset");
    @(negedge cfg_clk);
    start_phase(UNKNOWN);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    $display("Idle for %0d clk cycles", IDLE_CYCLES);
    repeat (IDLE_CYCLES) @(posedge clk);
    end_phase("after reset, idle");

    // Read every plain register, then one column-table word
    $display("Reads of every register and one column-table word");
    start_phase(UNKNOWN);
    reads = 0;
    for (int address = 'h000; address <= 'h05C; address += 4) begin
      axi_read(12'(address), data, response);
      check($sformatf("read 0x%03h, response", address), 32'(response), 32'(OKAY));
      reads++;
    end
    axi_read(COLUMN_TABLE, data, response);
    check("column-table read, response", 32'(response), 32'(OKAY));
    check("column-table read, data", data, TABLE_WORD);
    reads++;
    end_phase($sformatf("after reset, %0d reads", reads));

    // A table read copies the write data into tbl_wdata but never writes the memory
    check("column-table read, tbl_write", 32'(tbl_write), 0);
    check("column-table read, tbl_wdata against w_data", tbl_wdata, dut.w_data);
    $display("  column-table read: tbl_write %b, tbl_wdata %h", tbl_write, tbl_wdata);

    // First write
    $display("Write of %h to IRQ_ENABLE", WRITTEN);
    axi_write(IRQ_ENABLE, WRITTEN, response);
    check("IRQ_ENABLE write, response", 32'(response), 32'(OKAY));
    check("w_data after the write", dut.w_data, WRITTEN);
    axi_read(IRQ_ENABLE, data, response);
    check("IRQ_ENABLE read", data, {25'd0, WRITTEN[6:0]});
    start_phase(WRITTEN_VALUE);
    repeat (HOLD_CYCLES) @(posedge clk);
    end_phase("after the write");

    // Register reset alone, the core left running
    $display("cfg_rst_n alone for %0d cfg_clk cycles", RESET_CFG_CYCLES);
    start_phase(WRITTEN_VALUE);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (RESET_CFG_CYCLES) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (HOLD_CYCLES) @(posedge clk);
    end_phase("through cfg_rst_n");
    axi_read(IRQ_ENABLE, data, response);
    check("IRQ_ENABLE read after cfg_rst_n", data, 32'h0);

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
