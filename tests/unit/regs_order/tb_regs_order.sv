// Register block ordering and reset bench
`timescale 1ns/1ps

module tb_regs_order;

  localparam logic [11:0] CTRL         = 12'h000;
  localparam logic [11:0] STATUS       = 12'h008;
  localparam logic [11:0] IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] UNLISTED     = 12'h03C;
  localparam logic [11:0] COLUMN_TABLE = 12'h800;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam int      RESPONSE_LIMIT = 200;
  localparam realtime CLK_PERIOD     = 7.8125;
  localparam realtime CFG_PERIOD     = 15.625;

  // Drive clk and cfg_clk with aligned rising edges
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    forever begin
      #3.90625;
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #3.90625;
      clk = 1'b0;
    end
  end

  int cfg_cycle = 0;

  always @(posedge cfg_clk)
    cfg_cycle++;

  // Wire the resets as the top does in function mode
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  wire core_rst_n;
  wire regs_rst_n;
  wire table_rst_n;
  wire reg_rst_n;
  wire reg_sync_rst_n;

  hsr_reset_sync #(.STAGES (2)) u_core_reset_sync (
    .clk (clk), .rst_in_n (rst_n), .test_mode (1'b0), .rst_out_n (core_rst_n));

  hsr_reset_stage u_regs_reset (
    .clk (clk), .rst_in_n (core_rst_n), .test_mode (1'b0), .rst_out_n (regs_rst_n));

  hsr_reset_stage u_table_reset (
    .clk (clk), .rst_in_n (core_rst_n), .test_mode (1'b0), .rst_out_n (table_rst_n));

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
  logic         tbl_ack;
  logic [31:0]  tbl_rdata = '0;

  hsr_regs dut (
    .clk               (clk),
    .core_rst_n        (regs_rst_n),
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
    .stat_frame_stored (1'b0),
    .stat_banks_valid  (1'b0),
    .stat_offset       (14'h0),
    .stat_shift        (10'h0),
    .ev_frame_done     (1'b0),
    .ev_flush_done     (1'b0),
    .ev_scan_end       (1'b0),
    .ev_drop           (1'b0),
    .ev_saturated      (1'b0),
    .ev_merge_error    (1'b0),
    .ev_bad_frame      (1'b0),
    .lane_lock         (8'h0),
    .lane_errors       (128'h0)
  );

  int failures = 0;

  task automatic fail(string message);
    $display("FAIL: %s", message);
    failures++;
  endtask

  task automatic check(string name, logic [31:0] value, logic [31:0] expected);
    if (value !== expected)
      fail($sformatf("%s: %h, expected %h", name, value, expected));
  endtask

  // Model the column table on the core side, with its acknowledge cleared by the core reset
  logic [31:0] table_memory [256];
  bit          issued [bit [39:0]];
  bit          taken [bit [40:0]];
  logic [1:0]  table_wait;
  bit          monitor_on = 1'b1;

  initial
    for (int entry = 0; entry < 256; entry++)
      table_memory[entry] = 32'h5A00_0000 | 32'(entry);

  always @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      tbl_ack    <= 1'b0;
      table_wait <= 2'd0;
    end else if (tbl_req && !tbl_ack) begin
      if (table_wait == 2'd3) begin
        if (tbl_write) begin
          if (!issued.exists({tbl_addr, tbl_wdata}))
            fail($sformatf("table write of %h reached entry %0d, and no write to that entry carried it",
                           tbl_wdata, tbl_addr));
          table_memory[tbl_addr] = tbl_wdata;
        end
        tbl_rdata  <= table_memory[tbl_addr];
        tbl_ack    <= 1'b1;
        table_wait <= 2'd0;
      end else begin
        table_wait <= table_wait + 2'd1;
      end
    end else if (!tbl_req) begin
      tbl_ack    <= 1'b0;
      table_wait <= 2'd0;
    end
  end

  // Check the four-phase handshake while the core is out of reset
  bit          request_open = 1'b0;
  logic [40:0] request_value;

  always @(posedge clk) begin
    if (tbl_req && !tbl_ack && table_rst_n) begin
      if (!request_open) begin
        request_open  <= 1'b1;
        request_value <= {tbl_write, tbl_addr, tbl_wdata};
        taken[{tbl_write, tbl_addr, tbl_wdata}] = 1'b1;
      end else if ({tbl_write, tbl_addr, tbl_wdata} !== request_value && monitor_on) begin
        fail($sformatf("table request changed from %h to %h before its acknowledge",
                       request_value, {tbl_write, tbl_addr, tbl_wdata}));
      end
    end else begin
      request_open <= 1'b0;
    end
  end

  always @(negedge tbl_req)
    if (!tbl_ack && table_rst_n && monitor_on)
      fail("table request withdrawn before its acknowledge with the core out of reset");

  // Note the data that each table write carries
  task automatic note_write(logic [11:0] address, logic [31:0] data);
    if (address[11])
      issued[{address[9:2], data}] = 1'b1;
  endtask

  // AXI4-Lite master. Handshakes are judged at the falling edge before the rising edge
  // that takes them. With stop_on_reset the master gives up when cfg_rst_n falls.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                           output bit answered, input bit stop_on_reset = 1'b0);
    bit aw_taken;
    bit w_taken;
    int cycles;
    answered = 1'b0;
    response = 2'bxx;
    @(negedge cfg_clk);
    note_write(address, data);
    awaddr = address;
    wdata = data;
    awvalid = 1'b1;
    wvalid = 1'b1;
    bready = 1'b1;
    cycles = 0;
    while ((awvalid || wvalid) && cycles < RESPONSE_LIMIT && !(stop_on_reset && !cfg_rst_n)) begin
      aw_taken = awvalid && awready;
      w_taken = wvalid && wready;
      @(negedge cfg_clk);
      if (aw_taken)
        awvalid = 1'b0;
      if (w_taken)
        wvalid = 1'b0;
      cycles++;
    end
    if (!awvalid && !wvalid) begin
      cycles = 0;
      while (!bvalid && cycles < RESPONSE_LIMIT && !(stop_on_reset && !cfg_rst_n)) begin
        @(negedge cfg_clk);
        cycles++;
      end
      if (bvalid && !(stop_on_reset && !cfg_rst_n)) begin
        answered = 1'b1;
        response = bresp;
        @(negedge cfg_clk);
      end
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit answered, input bit stop_on_reset = 1'b0);
    bit ar_taken;
    int cycles;
    answered = 1'b0;
    data = 'x;
    response = 2'bxx;
    @(negedge cfg_clk);
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;
    cycles = 0;
    while (arvalid && cycles < RESPONSE_LIMIT && !(stop_on_reset && !cfg_rst_n)) begin
      ar_taken = arvalid && arready;
      @(negedge cfg_clk);
      if (ar_taken)
        arvalid = 1'b0;
      cycles++;
    end
    if (!arvalid) begin
      cycles = 0;
      while (!rvalid && cycles < RESPONSE_LIMIT && !(stop_on_reset && !cfg_rst_n)) begin
        @(negedge cfg_clk);
        cycles++;
      end
      if (rvalid && !(stop_on_reset && !cfg_rst_n)) begin
        answered = 1'b1;
        data = rdata;
        response = rresp;
        @(negedge cfg_clk);
      end
    end
    arvalid = 1'b0;
    rready = 1'b0;
  endtask

  task automatic write_expect(string name, logic [11:0] address, logic [31:0] data,
                              logic [1:0] expected = OKAY);
    logic [1:0] response;
    bit answered;
    axi_write(address, data, response, answered);
    if (!answered)
      fail($sformatf("%s: write of %h to %h not answered in %0d cfg_clk cycles", name, data, address,
                     RESPONSE_LIMIT));
    else
      check($sformatf("%s: write %h response", name, address), 32'(response), 32'(expected));
  endtask

  task automatic read_expect(string name, logic [11:0] address, logic [31:0] expected,
                             logic [1:0] expected_response = OKAY);
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    axi_read(address, data, response, answered);
    if (!answered) begin
      fail($sformatf("%s: read of %h not answered in %0d cfg_clk cycles", name, address, RESPONSE_LIMIT));
    end else begin
      check($sformatf("%s: read %h", name, address), data, expected);
      check($sformatf("%s: read %h response", name, address), 32'(response), 32'(expected_response));
    end
  endtask

  // Poll STATUS until the core is out of reset
  task automatic wait_core_ready(string name);
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    for (int poll = 0; poll < 20; poll++) begin
      axi_read(STATUS, data, response, answered);
      if (!answered) begin
        fail($sformatf("%s: STATUS read not answered in %0d cfg_clk cycles", name, RESPONSE_LIMIT));
        return;
      end
      if (!data[4])
        return;
    end
    fail($sformatf("%s: STATUS.CORE_RESET still set", name));
  endtask

  // Pulse both resets, which start the block as after power-up
  task automatic reset_all();
    @(negedge cfg_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (6) @(negedge cfg_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (6) @(negedge cfg_clk);
  endtask

  int reads_ahead = 0;
  int reads_behind = 0;

  // Read accepted while the previous read's response waits, then a write to the same register.
  // The second read is offered in the cycle after the first read's data appears, the write
  // write_delay cycles after that and rready ready_delay cycles after the write.
  task automatic order_run(bit table_variant, int write_delay, int ready_delay);
    logic [7:0] entry = 8'd5;
    string name;
    string kind = table_variant ? "table" : "IRQ_ENABLE";
    logic [11:0] second_address;
    logic [11:0] write_address;
    logic [31:0] write_data;
    logic [31:0] old_data;
    logic [31:0] read_data [2];
    logic [1:0]  read_response [2];
    logic [1:0]  write_response;
    int reads;
    bit written;
    int first_edge;
    int data_edge;
    int second_edge;
    int aw_edge;
    int w_edge;
    int next_edge;
    bit ar_taken;
    bit aw_taken;
    bit w_taken;
    bit r_taken;
    bit b_taken;

    name = $sformatf("%s read, write after %0d, rready after %0d more", kind, write_delay, ready_delay);
    second_address = table_variant ? COLUMN_TABLE + 12'(4 * entry) : IRQ_ENABLE;
    write_address = table_variant ? CTRL : IRQ_ENABLE;
    write_data = table_variant ? 32'h1 : 32'h6B;
    old_data = table_variant ? 32'h7A5A_0000 | 32'(write_delay * 16 + ready_delay + 2) : 32'h3E;

    // Set the old value
    if (table_variant) begin
      write_expect(name, CTRL, 32'h0);
      write_expect(name, COLUMN_TABLE + 12'(4 * entry), old_data);
    end else begin
      write_expect(name, IRQ_ENABLE, 32'h3E);
    end
    note_write(write_address, write_data);

    // Run the sequence cycle by cycle
    reads = 0;
    written = 1'b0;
    first_edge = -1;
    data_edge = -1;
    second_edge = -1;
    aw_edge = -1;
    w_edge = -1;
    @(negedge cfg_clk);
    araddr = UNLISTED;
    arvalid = 1'b1;
    bready = 1'b1;
    rready = 1'b0;
    for (int cycle = 0; cycle < 4 * RESPONSE_LIMIT && (reads < 2 || !written); cycle++) begin
      next_edge = cfg_cycle + 1;
      ar_taken = arvalid && arready;
      aw_taken = awvalid && awready;
      w_taken = wvalid && wready;
      r_taken = rvalid && rready;
      b_taken = bvalid && bready;
      if (r_taken && reads < 2) begin
        read_data[reads] = rdata;
        read_response[reads] = rresp;
        reads++;
      end
      if (b_taken && !written) begin
        write_response = bresp;
        written = 1'b1;
      end
      if (rvalid && data_edge < 0)
        data_edge = cfg_cycle;
      @(negedge cfg_clk);
      if (ar_taken) begin
        arvalid = 1'b0;
        if (first_edge < 0)
          first_edge = next_edge;
        else
          second_edge = next_edge;
      end
      if (aw_taken) begin
        awvalid = 1'b0;
        aw_edge = next_edge;
      end
      if (w_taken) begin
        wvalid = 1'b0;
        w_edge = next_edge;
      end
      if (data_edge >= 0 && cfg_cycle + 1 == data_edge + 2) begin
        araddr = second_address;
        arvalid = 1'b1;
      end
      if (data_edge >= 0 && cfg_cycle + 1 == data_edge + 2 + write_delay) begin
        awaddr = write_address;
        wdata = write_data;
        awvalid = 1'b1;
        wvalid = 1'b1;
      end
      if (data_edge >= 0 && cfg_cycle + 1 == data_edge + 2 + write_delay + ready_delay)
        rready = 1'b1;
    end
    arvalid = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;

    // Judge by the order of acceptance
    if (reads < 2 || !written || second_edge < 0) begin
      fail($sformatf("%s: %0d of 2 reads and %0d of 1 write answered", name, reads, written));
    end else begin
      check({name, ": first read"}, read_data[0], 32'h0);
      check({name, ": first read response"}, 32'(read_response[0]), 32'(OKAY));
      check({name, ": write response"}, 32'(write_response), 32'(OKAY));
      if (second_edge < (aw_edge > w_edge ? aw_edge : w_edge)) begin
        reads_ahead++;
        check($sformatf("%s: read accepted at edge %0d, ahead of the write complete at %0d", name,
                        second_edge - first_edge, (aw_edge > w_edge ? aw_edge : w_edge) - first_edge),
              read_data[1], old_data);
        check({name, ": response of the read ahead of the write"}, 32'(read_response[1]), 32'(OKAY));
      end else begin
        reads_behind++;
        check($sformatf("%s: read accepted at edge %0d, behind the write complete at %0d", name,
                        second_edge - first_edge, (aw_edge > w_edge ? aw_edge : w_edge) - first_edge),
              read_data[1], table_variant ? 32'h0 : write_data);
        check({name, ": response of the read behind the write"}, 32'(read_response[1]),
              32'(table_variant ? SLVERR : OKAY));
      end
    end

    // Leave the core disabled
    if (table_variant)
      write_expect(name, CTRL, 32'h0);
  endtask

  // Offer one column-table access with a reset pulse at offset ns from the edge that accepts it
  task automatic reset_run(bit register_reset, bit read_access, realtime offset, int index);
    string reset_kind = register_reset ? "register" : "core";
    string access_kind = read_access ? "read" : "write";
    string name;
    logic [7:0]  entry;
    logic [7:0]  other;
    logic [31:0] data;
    logic [31:0] old_data;
    logic [31:0] read_data;
    logic [1:0]  response;
    bit answered;
    bit pulse_done;

    name = $sformatf("%s reset %0.4f ns from the edge that accepts a table %s", reset_kind, offset, access_kind);
    entry = 8'(16 + index % 96);
    other = 8'(128 + index % 96);
    data = {4'hB, 3'(register_reset), read_access, 8'(index), 16'h5EED};
    old_data = table_memory[entry];
    pulse_done = 1'b0;

    // Run the access and the reset pulse together
    fork
      begin
        @(negedge cfg_clk);
        #(CLK_PERIOD + offset);
        if (register_reset)
          cfg_rst_n = 1'b0;
        else
          rst_n = 1'b0;
        repeat (8) @(posedge cfg_clk);
        #1.7;
        cfg_rst_n = 1'b1;
        rst_n = 1'b1;
        pulse_done = 1'b1;
      end
      begin
        if (read_access)
          axi_read(COLUMN_TABLE + 12'(4 * entry), read_data, response, answered, register_reset);
        else
          axi_write(COLUMN_TABLE + 12'(4 * entry), data, response, answered, register_reset);
        if (!answered && !register_reset)
          fail($sformatf("%s: access not answered in %0d cfg_clk cycles", name, RESPONSE_LIMIT));
      end
    join
    wait (pulse_done);
    repeat (2) @(negedge cfg_clk);
    wait_core_ready(name);

    // Check that every later access is answered
    write_expect({name, ", later write"}, COLUMN_TABLE + 12'(4 * other), {data[31:16], 16'hF00D});
    read_expect({name, ", later read"}, COLUMN_TABLE + 12'(4 * other), {data[31:16], 16'hF00D});
    read_expect({name, ", later STATUS read"}, STATUS, 32'h0);

    // Judge the first access once a cut write has been issued again
    if (answered && read_access) begin
      if (response == OKAY)
        check({name, ": read with OKAY"}, read_data, old_data);
      else
        check({name, ": read with SLVERR"}, read_data, 32'h0);
    end
    if (!read_access) begin
      if (answered && response == OKAY)
        check({name, ": entry after a write answered OKAY"}, table_memory[entry], data);
      else if (answered)
        check({name, ": entry after a write answered SLVERR"}, table_memory[entry], old_data);
      else if (taken.exists({1'b1, entry, data}))
        check({name, ": entry after a write that the core took"}, table_memory[entry], data);
      else
        check({name, ": entry after a write that the core never took"}, table_memory[entry], old_data);
    end
  endtask

  task automatic reset_sweep(bit register_reset);
    int index = 0;
    realtime offset;
    for (int access = 0; access < 2; access++) begin
      for (int step = 0; step < 64; step++) begin
        offset = -CLK_PERIOD + 0.5 + step * CFG_PERIOD / 16.0;
        reset_run(register_reset, access[0], offset, index++);
      end
      for (int edge_index = 0; edge_index < 8; edge_index++)
        for (int near = -1; near <= 1; near++) begin
          offset = edge_index * CLK_PERIOD + near * 0.001;
          reset_run(register_reset, access[0], offset, index++);
        end
    end
    $display("%0d reset runs", index);
  endtask

  // Start a table write and return 0.2 ns after the edge that starts it
  task automatic start_table_write(logic [7:0] entry, logic [31:0] data, output bit started);
    started = 1'b0;
    @(negedge cfg_clk);
    note_write(COLUMN_TABLE + 12'(4 * entry), data);
    awaddr = COLUMN_TABLE + 12'(4 * entry);
    wdata = data;
    awvalid = 1'b1;
    wvalid = 1'b1;
    bready = 1'b1;
    fork
      begin
        @(negedge cfg_clk);
        awvalid = 1'b0;
        wvalid = 1'b0;
      end
      begin
        for (int cycles = 0; cycles < 20 && !started; cycles++) begin
          @(posedge cfg_clk or posedge tbl_req);
          #0.2;
          started = tbl_req;
        end
      end
    join
  endtask

  task automatic forced_core_reset();
    bit started;
    bit answered;
    logic [1:0] response;
    logic [31:0] old_data;

    // write_wait set while the handshake stays idle
    $display("Core reset meets a table write's start: write_wait set, handshake idle");
    write_expect("forced core reset", CTRL, 32'h0);
    start_table_write(8'd6, 32'h0606_0606, started);
    if (!started)
      fail("forced core reset: the table write did not start");
`ifdef FORCE_NAMES
    rst_n = 1'b0;
    monitor_on = 1'b0;
    force dut.tbl_req = 1'b0;
    force dut.table_state = 2'd0;
    #0.1;
    release dut.tbl_req;
    release dut.table_state;
    check("forced core reset: write_wait", 32'(dut.write_wait), 1);
`endif
    repeat (8) @(negedge cfg_clk);
    rst_n = 1'b1;
    monitor_on = 1'b1;
    begin
      int cycles = 0;
      while (!bvalid && cycles < RESPONSE_LIMIT) begin
        @(negedge cfg_clk);
        cycles++;
      end
      if (!bvalid)
        fail($sformatf("forced core reset: the table write got no response in %0d cfg_clk cycles", RESPONSE_LIMIT));
      @(negedge cfg_clk);
      bready = 1'b0;
    end
    read_expect("forced core reset: later access", STATUS, 32'h0);
    reset_all();

    // SLVERR in the channel while the handshake starts the write
    $display("Core reset meets a table write's start: SLVERR answered, handshake started");
    old_data = table_memory[7];
    start_table_write(8'd7, 32'h0707_0707, started);
    if (!started)
      fail("forced refusal: the table write did not start");
`ifdef FORCE_NAMES
    rst_n = 1'b0;
    force dut.write_wait = 1'b0;
    force dut.aw_held = 1'b0;
    force dut.w_held = 1'b0;
    force dut.s_axil_bvalid = 1'b1;
    force dut.s_axil_bresp = SLVERR;
    #0.1;
    release dut.write_wait;
    release dut.aw_held;
    release dut.w_held;
    release dut.s_axil_bvalid;
    release dut.s_axil_bresp;
`endif
    @(negedge cfg_clk);
    response = bresp;
    answered = bvalid;
    @(negedge cfg_clk);
    bready = 1'b0;
    repeat (8) @(negedge cfg_clk);
    rst_n = 1'b1;
    wait_core_ready("forced refusal");
    repeat (8) @(negedge cfg_clk);
    if (answered && response == SLVERR)
      read_expect("forced refusal: entry after a write answered SLVERR", COLUMN_TABLE + 12'(4 * 7), old_data);
    else
      fail("forced refusal: the write was not answered SLVERR");
    reset_all();
  endtask

  task automatic forced_register_reset();
    bit started;

    // tbl_addr takes the cleared address while the start is taken
    $display("Register reset meets a table write's start: tbl_addr cleared");
    write_expect("forced register reset", CTRL, 32'h0);
    start_table_write(8'd6, 32'h6666_0006, started);
    if (!started)
      fail("forced address: the table write did not start");
`ifdef FORCE_NAMES
    cfg_rst_n = 1'b0;
    force dut.tbl_addr = 8'd0;
    #0.1;
    release dut.tbl_addr;
`endif
    repeat (8) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    bready = 1'b0;
    repeat (4) @(negedge cfg_clk);
    read_expect("forced address: entry 6 after the write that the core took", COLUMN_TABLE + 12'(4 * 6),
                32'h6666_0006);
    reset_all();

    // TABLE_REQUEST without a request
    $display("Register reset meets a table write's start: TABLE_REQUEST with tbl_req low");
    start_table_write(8'd6, 32'h6666_1006, started);
    if (!started)
      fail("forced request: the table write did not start");
`ifdef FORCE_NAMES
    cfg_rst_n = 1'b0;
    monitor_on = 1'b0;
    force dut.tbl_req = 1'b0;
    #0.1;
    release dut.tbl_req;
`endif
    repeat (8) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    monitor_on = 1'b1;
    bready = 1'b0;
    repeat (4) @(negedge cfg_clk);
    write_expect("forced request: later table write", COLUMN_TABLE + 12'(4 * 9), 32'h6666_2009);
    read_expect("forced request: later access", STATUS, 32'h0);
    reset_all();
  endtask

  // Keep the result of each case
  string case_names [$];
  bit    case_passed [$];
  int    case_start;

  task automatic begin_case(string name);
    $display("Case %s", name);
    case_start = failures;
    case_names.push_back(name);
  endtask

  task automatic end_case();
    case_passed.push_back(failures == case_start);
    $display("%s: %s", case_names[$], failures == case_start ? "PASS" : "FAIL");
  endtask

  task automatic forced_step(string name, bit applicable, bit core_reset);
    bit names_present = 1'b0;
`ifdef FORCE_NAMES
    names_present = 1'b1;
`endif
    if (!applicable) begin
      $display("%s: not applicable, the reset race check finds no such path", name);
    end else if (!names_present) begin
      fail($sformatf("%s: not applicable, the forced registers are not in the register block", name));
    end else if (core_reset) begin
      forced_core_reset();
    end else begin
      forced_register_reset();
    end
  endtask

  initial begin
    bit race_core;
    bit race_register;
    race_core = $test$plusargs("race_core_reset");
    race_register = $test$plusargs("race_register_reset");

    $display("Reset");
    repeat (4) @(negedge cfg_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(negedge cfg_clk);

    for (int table_variant = 0; table_variant < 2; table_variant++) begin
      begin_case(table_variant[0] ? "read_order_column_table" : "read_order_irq_enable");
      reads_ahead = 0;
      reads_behind = 0;
      for (int write_delay = 2; write_delay <= 6; write_delay++)
        for (int ready_delay = -1; ready_delay <= 5; ready_delay++)
          order_run(table_variant[0], write_delay, ready_delay);
      $display("%0d runs, the second read accepted ahead of the write in %0d and behind it in %0d",
               reads_ahead + reads_behind, reads_ahead, reads_behind);
      end_case();
    end

    begin_case("core_reset_meets_table_access");
    forced_step("forced split state", race_core, 1'b1);
    reset_sweep(1'b0);
    end_case();

    begin_case("register_reset_meets_table_access");
    forced_step("forced split state", race_register, 1'b0);
    reset_sweep(1'b1);
    end_case();

    foreach (case_names[index])
      $display("%-36s %s", case_names[index], case_passed[index] ? "PASS" : "FAIL");
    if (failures == 0)
      $display("tb_regs_order: PASS");
    else
      $display("tb_regs_order: FAIL, %0d errors", failures);
    $finish;
  end

  // Stop a hung bench
  initial begin
    #20ms;
    $display("tb_regs_order: FAIL, timeout");
    $finish;
  end

endmodule
