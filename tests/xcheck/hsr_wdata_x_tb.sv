// Write data unknown until the first write, routed top
`timescale 1ns/1ps

module hsr_wdata_x_tb;

  localparam real CLK_HALF_NS      = 3.90625;
  localparam int  RESET_CFG_CYCLES = 16;
  localparam int  IDLE_CYCLES      = 300;
  localparam int  HOLD_CYCLES      = 100;
  localparam real WATCHDOG_US      = 50.0;

  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [31:0] WRITTEN    = 32'hA5C3_5A55;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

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
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (1'b1),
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

  // Raise both clocks in one statement so no domain sees the other's edge a delta late
  initial begin
    forever begin
      #(CLK_HALF_NS);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(CLK_HALF_NS);
      clk = 1'b0;
    end
  end

  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  // Outputs of the 32 write-data flops. A netlist without one of these names fails to build.
  wire [31:0] w_data = {
    dut.\u_regs.w_data[31] , dut.\u_regs.w_data[30] , dut.\u_regs.w_data[29] , dut.\u_regs.w_data[28] ,
    dut.\u_regs.w_data[27] , dut.\u_regs.w_data[26] , dut.\u_regs.w_data[25] , dut.\u_regs.w_data[24] ,
    dut.\u_regs.w_data[23] , dut.\u_regs.w_data[22] , dut.\u_regs.w_data[21] , dut.\u_regs.w_data[20] ,
    dut.\u_regs.w_data[19] , dut.\u_regs.w_data[18] , dut.\u_regs.w_data[17] , dut.\u_regs.w_data[16] ,
    dut.\u_regs.w_data[15] , dut.\u_regs.w_data[14] , dut.\u_regs.w_data[13] , dut.\u_regs.w_data[12] ,
    dut.\u_regs.w_data[11] , dut.\u_regs.w_data[10] , dut.\u_regs.w_data[9] , dut.\u_regs.w_data[8] ,
    dut.\u_regs.w_data[7] , dut.\u_regs.w_data[6] , dut.\u_regs.w_data[5] , dut.\u_regs.w_data[4] ,
    dut.\u_regs.w_data[3] , dut.\u_regs.w_data[2] , dut.\u_regs.w_data[1] , dut.\u_regs.w_data[0] };

  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(s_axil_awready)) names = {names, " s_axil_awready"};
    if ($isunknown(s_axil_wready))  names = {names, " s_axil_wready"};
    if ($isunknown(s_axil_bvalid))  names = {names, " s_axil_bvalid"};
    if ($isunknown(s_axil_bresp))   names = {names, " s_axil_bresp"};
    if ($isunknown(s_axil_arready)) names = {names, " s_axil_arready"};
    if ($isunknown(s_axil_rvalid))  names = {names, " s_axil_rvalid"};
    if ($isunknown(s_axil_rresp))   names = {names, " s_axil_rresp"};
    if ($isunknown(irq))            names = {names, " irq"};
    if (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rdata))
      names = {names, $sformatf(" s_axil_rdata=%h", s_axil_rdata)};
    return names;
  endfunction

  task automatic fail_run(input string message);
    $error("[%0.3f us] %s", now_us(), message);
    $display("XCHECK FAIL");
    $finish;
  endtask

  // Check points at every falling clk edge once the resets are released
  typedef enum {NONE, UNKNOWN, WRITTEN_VALUE} expectation_t;

  expectation_t expectation = NONE;
  bit     checking = 1'b0;
  longint cycles_checked = 0;
  longint cycles_unknown = 0;
  longint cycles_written = 0;

  always @(negedge clk) begin
    if (checking) begin
      string names;
      names = unknown_outputs();
      if (names != "")
        fail_run($sformatf("unknown output after %0d checked cycles:%s", cycles_checked, names));
      if (expectation == UNKNOWN) begin
        if (w_data !== 32'bx)
          fail_run($sformatf("w_data known after reset, %0d cycles after the release and before any write: %h",
                             cycles_checked, w_data));
        cycles_unknown++;
      end
      if (expectation == WRITTEN_VALUE) begin
        if (w_data !== WRITTEN)
          fail_run($sformatf("w_data %h after the write of %h", w_data, WRITTEN));
        cycles_written++;
      end
      cycles_checked++;
    end
  end

  // Register port, driven 1 ns after the cfg_clk edge
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    @(posedge cfg_clk);
    #1;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge cfg_clk);
      if (s_axil_awready === 1'b1) address_done = 1'b1;
      if (s_axil_wready === 1'b1) data_done = 1'b1;
      #1;
      if (address_done) s_axil_awvalid = 1'b0;
      if (data_done) begin
        s_axil_wvalid = 1'b0;
        s_axil_wdata = '0;
      end
    end
    do @(posedge cfg_clk); while (s_axil_bvalid !== 1'b1);
    response = s_axil_bresp;
    #1;
    s_axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge cfg_clk);
    #1;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    do @(posedge cfg_clk); while (s_axil_arready !== 1'b1);
    #1;
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1) @(posedge cfg_clk);
    data = s_axil_rdata;
    #1;
    s_axil_rready = 1'b0;
  endtask

  // Sequence
  initial begin
    logic [31:0] value;
    logic [1:0]  response;

    // Hold both resets for the minimum of 16 whole cfg_clk cycles
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (RESET_CFG_CYCLES + 1) @(posedge cfg_clk);
    #1;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    expectation = UNKNOWN;
    checking = 1'b1;
    $display("[%8.3f us] resets released, checking w_data and the register port every clk cycle", now_us());

    // Idle, then plain register reads, with no write
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("[%8.3f us] %0d idle cycles, w_data all X", now_us(), cycles_unknown);
    for (int address = 'h000; address <= 'h05C; address += 4)
      axi_read(12'(address), value);
    $display("[%8.3f us] registers 0x000 to 0x05C read, %0d cycles with w_data all X", now_us(), cycles_unknown);

    // First write
    expectation = NONE;
    axi_write(IRQ_ENABLE, WRITTEN, response);
    if (response !== 2'b00)
      fail_run($sformatf("IRQ_ENABLE write answered %b", response));
    #1;
    if (w_data !== WRITTEN)
      fail_run($sformatf("w_data %h after the write of %h", w_data, WRITTEN));
    $display("[%8.3f us] IRQ_ENABLE written, w_data %h", now_us(), w_data);
    expectation = WRITTEN_VALUE;
    repeat (HOLD_CYCLES) @(posedge clk);
    axi_read(IRQ_ENABLE, value);
    if (value !== {25'd0, WRITTEN[6:0]})
      fail_run($sformatf("IRQ_ENABLE read %h after the write of %h", value, WRITTEN));

    $display("[%8.3f us] %0d cycles checked, %0d with w_data all X and %0d with w_data %h", now_us(),
             cycles_checked, cycles_unknown, cycles_written, WRITTEN);
    $display("XCHECK PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_US * 1000.0);
    fail_run($sformatf("watchdog: the run did not end within %0.0f us", WATCHDOG_US));
  end

endmodule
