// Four-state reset check
`timescale 1ns/1fs

// Receive PHY stand-in, compiled in place of the RTL stub
module sensor_rx_phy (
  output logic        pix_clk,
  output logic [95:0] lane_data,
  output logic [7:0]  lane_line_valid,
  output logic [7:0]  lane_frame_valid,
  input  logic [23:0] deskew
);

  // Run the pixel clock unrelated to clk
  initial begin
    pix_clk = 1'b0;
    #2.3;
    forever #5 pix_clk = ~pix_clk;
  end

  initial begin
    lane_data = '0;
    lane_line_valid = '0;
    lane_frame_valid = '0;
  end

  // Scatter the scene so that every shift has its own SAD
  function automatic logic [11:0] scene(int row, int column);
    int unsigned mix;
    mix = (column * 32'd2654435761) ^ (row * 32'd40503);
    return 12'(mix >> 20);
  endfunction

  // Launch one pixel clock of outputs 1.5 ns after the edge
  task automatic drive(input logic line_on, input logic frame_on, input int line, input int column, input int shift);
    @(posedge pix_clk);
    #1.5;
    for (int lane = 0; lane < 8; lane++)
      lane_data[12*lane +: 12] = line_on ? scene(2*lane + line, column + shift) : 12'd0;
    lane_line_valid = {8{line_on}};
    lane_frame_valid = {8{frame_on}};
  endtask

  // Send one frame of two 512-pixel lines with the usual blanking
  task automatic send_frame(input int shift);
    repeat (2)
      drive(1'b0, 1'b1, 0, 0, shift);
    for (int column = 0; column < 512; column++)
      drive(1'b1, 1'b1, 0, column, shift);
    repeat (2)
      drive(1'b0, 1'b1, 0, 0, shift);
    for (int column = 0; column < 512; column++)
      drive(1'b1, 1'b1, 1, column, shift);
    repeat (2)
      drive(1'b0, 1'b1, 0, 0, shift);
    repeat (58)
      drive(1'b0, 1'b0, 0, 0, shift);
  endtask

endmodule

module hsr_xcheck_tb;

  localparam real CLK_HALF_NS      = 3.90625;
  localparam int  RESET_CFG_CYCLES = 16;
  localparam int  IDLE_CYCLES      = 400;
  localparam int  REPORT_CYCLES    = 2000;
  localparam real WATCHDOG_US      = 200.0;

  localparam logic [11:0] CTRL         = 12'h000;
  localparam logic [11:0] COMMAND      = 12'h004;
  localparam logic [11:0] IRQ_STATUS   = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] FRAME_COUNT  = 12'h014;
  localparam logic [11:0] COLUMN_TABLE = 12'h800;

  localparam logic [31:0] IRQ_FLUSH_DONE = 32'h2;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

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

  // Column-table request to the core
  // An RTL run takes the else branch of an unknown if, so an unknown handshake state
  // becomes a known request before it reaches a port. The request is checked inside.
`ifdef XCHECK_NETLIST
  wire       table_request = dut.\u_regs.tbl_req ;
  wire       table_write = dut.\u_regs.tbl_write ;
  wire [7:0] table_address = {dut.\u_regs.tbl_addr[7] , dut.\u_regs.tbl_addr[6] , dut.\u_regs.tbl_addr[5] ,
                              dut.\u_regs.tbl_addr[4] , dut.\u_regs.tbl_addr[3] , dut.\u_regs.tbl_addr[2] ,
                              dut.\u_regs.tbl_addr[1] , dut.\u_regs.tbl_addr[0] };
`else
  wire       table_request = dut.u_regs.tbl_req;
  wire       table_write = dut.u_regs.tbl_write;
  wire [7:0] table_address = dut.u_regs.tbl_addr;
`endif

  bit check_table_port = 1'b0;

  // Unknown outputs
  bit     checking = 1'b0;
  longint cycles_checked = 0;
  longint beats_seen = 0;
  longint packets_seen = 0;
  longint reads_seen = 0;

  // scan_out is left out because the chains are stitched only in the layout, and in
  // function mode it shows whichever flop ends a chain, data flops included
  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(m_axis_tvalid))  names = {names, " m_axis_tvalid"};
    if ($isunknown(m_axis_tlast))   names = {names, " m_axis_tlast"};
    if ($isunknown(s_axil_awready)) names = {names, " s_axil_awready"};
    if ($isunknown(s_axil_wready))  names = {names, " s_axil_wready"};
    if ($isunknown(s_axil_bvalid))  names = {names, " s_axil_bvalid"};
    if ($isunknown(s_axil_bresp))   names = {names, " s_axil_bresp"};
    if ($isunknown(s_axil_arready)) names = {names, " s_axil_arready"};
    if ($isunknown(s_axil_rvalid))  names = {names, " s_axil_rvalid"};
    if ($isunknown(s_axil_rresp))   names = {names, " s_axil_rresp"};
    if ($isunknown(irq))            names = {names, " irq"};
    if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))
      names = {names, $sformatf(" m_axis_tdata=%h", m_axis_tdata)};
    if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tuser))
      names = {names, $sformatf(" m_axis_tuser=%h", m_axis_tuser)};
    if (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rdata))
      names = {names, $sformatf(" s_axil_rdata=%h", s_axil_rdata)};
    if (check_table_port && $isunknown(table_request))
      names = {names, " tbl_req"};
    if (check_table_port && table_request === 1'b1 && $isunknown({table_write, table_address}))
      names = {names, $sformatf(" tbl_write=%b tbl_addr=%h", table_write, table_address)};
    return names;
  endfunction

  // Sample mid-cycle, where both domains have settled
  always @(negedge clk) begin
    if (checking) begin
      string names;
      names = unknown_outputs();
      if (names != "") begin
        $error("[%0.3f us] unknown output after %0d checked cycles:%s", now_us(), cycles_checked, names);
        $display("XCHECK FAIL");
        $finish;
      end
      cycles_checked++;
      if (cycles_checked % REPORT_CYCLES == 0)
        $display("[%8.3f us] %0d cycles checked, %0d packets out", now_us(), cycles_checked, packets_seen);
    end
  end

  // Stream sink with one stall cycle in four
  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      beats_seen++;
      if (m_axis_tlast === 1'b1)
        packets_seen++;
    end
  end

  always @(posedge clk) begin
    #1;
    m_axis_tready = ($urandom_range(3) != 0);
  end

  always @(posedge cfg_clk)
    if (s_axil_rvalid === 1'b1 && s_axil_rready)
      reads_seen++;

  // Register port, driven 1 ns after the cfg_clk edge
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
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
      if (data_done) s_axil_wvalid = 1'b0;
    end
    do @(posedge cfg_clk); while (s_axil_bvalid !== 1'b1);
    #1;
    s_axil_bready = 1'b0;
    if (s_axil_bresp !== 2'b00)
      $display("[%8.3f us] note: write 0x%03h answered %b", now_us(), address, s_axil_bresp);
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

  // Bands of eight columns, full weight
  task automatic load_table();
    logic [15:0] even;
    logic [15:0] odd;
    for (int word = 0; word < 256; word++) begin
      even = {10'd32, 6'((2 * word) / 8)};
      odd = {10'd32, 6'((2 * word + 1) / 8)};
      axi_write(COLUMN_TABLE + 12'(4 * word), {odd, even});
    end
  endtask

  // Read every register but the table, so rdata is checked on each
  task automatic read_registers(input string when);
    logic [31:0] value;
    for (int address = 'h000; address <= 'h05C; address += 4)
      axi_read(12'(address), value);
    $display("[%8.3f us] registers read %s", now_us(), when);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Sequence
  initial begin
    int frames;
    int break_reset;
    logic [31:0] value;
    real start_us;

    if (!$value$plusargs("frames=%d", frames))
      frames = 3;
    break_reset = $test$plusargs("break");
    check_table_port = $test$plusargs("table_port");
    if (check_table_port)
      $display("[%8.3f us] checking the column-table request to the core as well", now_us());

    // Hold both resets for the minimum of 16 whole cfg_clk cycles
    if (break_reset) begin
      $display("[%8.3f us] self-test: resets never asserted, the check must fail", now_us());
      repeat (RESET_CFG_CYCLES + 1) @(posedge cfg_clk);
      #1;
    end else begin
      rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      repeat (RESET_CFG_CYCLES + 1) @(posedge cfg_clk);
      #1;
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
    end
    checking = 1'b1;
    $display("[%8.3f us] resets released after %0.1f ns, checking every clk cycle", now_us(), $realtime);

    // Idle after reset
    wait_cycles(IDLE_CYCLES);
    read_registers("after reset");
    $display("[%8.3f us] %0d idle cycles clean", now_us(), cycles_checked);

    // Configure and enable
    load_table();
    $display("[%8.3f us] column table written", now_us());
    axi_write(IRQ_ENABLE, 32'h7F);
    axi_write(CTRL, 32'h1);
    $display("[%8.3f us] core enabled", now_us());

    // Frames moving one column each
    for (int frame = 0; frame < frames; frame++) begin
      dut.u_phy.send_frame(frame);
      $display("[%8.3f us] frame %0d sent, %0d packets out", now_us(), frame, packets_seen);
    end
    wait_cycles(IDLE_CYCLES);
    read_registers("after the frames");

    // Flush drains the banks to the stream
    axi_write(IRQ_STATUS, 32'h7F);
    axi_write(COMMAND, 32'h1);
    $display("[%8.3f us] flush started", now_us());
    start_us = now_us();
    do begin
      axi_read(IRQ_STATUS, value);
      if (now_us() - start_us > 60.0) begin
        $error("[%0.3f us] FLUSH_DONE not seen within 60 us", now_us());
        $display("XCHECK FAIL");
        $finish;
      end
    end while ((value & IRQ_FLUSH_DONE) == 0);
    wait_cycles(IDLE_CYCLES);
    axi_read(FRAME_COUNT, value);
    $display("[%8.3f us] flush done, FRAME_COUNT %0d, %0d packets out", now_us(), value, packets_seen);

    // Disable and idle
    axi_write(CTRL, 32'h0);
    axi_write(IRQ_STATUS, 32'h7F);
    wait_cycles(IDLE_CYCLES);

    $display("[%8.3f us] %0d cycles checked, %0d beats and %0d packets out, %0d register reads", now_us(),
             cycles_checked, beats_seen, packets_seen, reads_seen);
    // Fail a run whose stream data was never checked
    if (packets_seen == 0) begin
      $error("[%0.3f us] no packet left the core, so tdata and tuser went unchecked", now_us());
      $display("XCHECK FAIL");
      $finish;
    end
    $display("XCHECK PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_US * 1000.0);
    $error("[%0.3f us] watchdog: the run did not end within %0.0f us", now_us(), WATCHDOG_US);
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
