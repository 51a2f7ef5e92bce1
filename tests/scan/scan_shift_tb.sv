// Scan shift bench
`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD = 40.0;
  localparam int MARGIN = 64;
  localparam int SNAPSHOTS = 32;
  localparam int CYCLES = MAX_LENGTH + MARGIN;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

`ifdef SCAN_TOP
  // Scan mode muxes clk onto pix_clk and cfg_clk and bypasses the reset synchronizers
  hsr_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .cfg_clk        (1'b0),
    .cfg_rst_n      (1'b1),
    .m_axis_tdata   (),
    .m_axis_tuser   (),
    .m_axis_tvalid  (),
    .m_axis_tlast   (),
    .m_axis_tready  (1'b0),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .irq            (),
    .scan_en        (scan_en),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  hsr_slice dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .active           (1'b0),
    .lane_valid       (1'b0),
    .lane_store       (1'b0),
    .lane_phase       (1'b0),
    .lane_read        (1'b0),
    .lane_addr        (9'd0),
    .lane_slot        (2'd0),
    .lane_data        (24'd0),
    .frame_start      (1'b0),
    .frame_init       (1'b0),
    .frame_clear      (1'b0),
    .col_valid        (1'b0),
    .col_index        (3'd0),
    .col_x            (10'd0),
    .col_share_left   (6'd0),
    .col_share_right  (6'd0),
    .col_left_en      (1'b0),
    .col_right_en     (1'b0),
    .col_left_first   (1'b0),
    .col_left_finish  (1'b0),
    .col_right_finish (1'b0),
    .col_left_tag     (16'd0),
    .col_right_tag    (16'd0),
    .col_drain        (1'b0),
    .result_valid     (),
    .result_row       (),
    .result_value     (),
    .result_tag       (),
    .result_saturated (),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`endif

  // Patterns, one xorshift stream a chain
  bit pattern [CHAINS][CYCLES];
  int unsigned seed = 1;

  function automatic int unsigned next_state(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int errors = 0;
  int first_known [CHAINS];
  bit misplaced [CHAINS][MAX_LENGTH];

  task automatic report(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("scan: ERROR %s", message);
  endtask

  // Check that each flop holds the bit of its traced position. Two swapped flops shift out the same
  // stream, so only this finds them, and one snapshot misses a swap whenever their two bits agree.
  task automatic check_state(int edges);
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < LENGTH[chain]; position++) begin
        logic expected;
        expected = pattern[chain][edges - 1 - position] ^ state_inverted(chain, position);
        if (chain_state(chain, position) !== expected) begin
          if (!misplaced[chain][position])
            report($sformatf("chain %0d position %0d holds %b after %0d edges, expected %b",
                             chain, position, chain_state(chain, position), edges, expected));
          misplaced[chain][position] = 1'b1;
        end
      end
  endtask

  initial begin
    int unsigned state;
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = next_state(seed * 32'h9e3779b9 + chain + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = next_state(state);
        pattern[chain][cycle] = state[31];
      end
      first_known[chain] = -1;
      $display("scan: chain %0d is %0d flops long, %0d cycles shifted", chain, LENGTH[chain], CYCLES);
    end

    // Shift, checking scan_out after every rising edge
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];
    for (int edges = 1; edges <= CYCLES; edges++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = edges;
        if (edges >= LENGTH[chain]) begin
          expected = pattern[chain][edges - LENGTH[chain]] ^ OUT_INVERTED[chain];
          if (scan_out[chain] !== expected)
            report($sformatf("chain %0d after %0d edges: scan_out %b, bit %0d in was %b",
                             chain, edges, scan_out[chain], edges - LENGTH[chain], expected));
        end
      end
      if (edges > CYCLES - SNAPSHOTS)
        check_state(edges);
      if (edges < CYCLES)
        for (int chain = 0; chain < CHAINS; chain++)
          scan_in[chain] = pattern[chain][edges];
      if (edges % 500 == 0)
        $display("scan: %0d of %0d cycles, %0d errors", edges, CYCLES, errors);
    end

    // Check that the first known bit leaves after exactly the chain length
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d first known bit out after %0d edges", chain, first_known[chain]);
      if (first_known[chain] != LENGTH[chain])
        report($sformatf("chain %0d put out a known bit after %0d edges, not %0d",
                         chain, first_known[chain], LENGTH[chain]));
    end

    // Report the misplaced flops
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      wrong = 0;
      for (int position = 0; position < LENGTH[chain]; position++)
        wrong += misplaced[chain][position];
      $display("scan: chain %0d held the loaded bits in %0d of %0d flops over the last %0d cycles",
               chain, LENGTH[chain] - wrong, LENGTH[chain], SNAPSHOTS);
    end

    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d cycles", CHAINS, CYCLES);
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
