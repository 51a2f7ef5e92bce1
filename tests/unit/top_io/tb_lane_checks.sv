// Gated lane checkers unit bench
`timescale 1ns/1ps

module tb_lane_checks;

  localparam int LANES = 8;
  localparam int TAIL_CYCLES = 8;

  logic          clk = 1'b0;
  logic          cfg_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          train = 1'b0;
  logic          word_valid = 1'b0;
  logic [95:0]   words = '0;
  logic [7:0]    clear_request = '0;
  logic [7:0]    lane_clear = '0;
  wire  [7:0]    lock;
  wire  [127:0]  errors;

  // cfg_clk runs at half the rate, its rising edges on rising edges of clk
  always begin
    #3.90625;
    clk = 1'b1;
    cfg_clk = ~cfg_clk;
    #3.90625;
    clk = 1'b0;
  end

  // Clear bits come from a register of the cfg_clk domain
  always @(posedge cfg_clk)
    lane_clear <= clear_request;

  hsr_lane_checks dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .train        (train),
    .word_valid   (word_valid),
    .words        (words),
    .clear_errors (lane_clear),
    .lock         (lock),
    .errors       (errors)
  );

  int gated_edges = 0;

  always @(posedge dut.check_clk)
    gated_edges++;

  int failures = 0;
  logic [14:0] prbs[LANES];
  int expected_errors[LANES];

  // Next 12 bits of x^15 + x^14 + 1 on one lane, most significant bit first
  function automatic logic [11:0] prbs_word(int lane);
    logic [11:0] value;
    logic        bit_value;
    for (int position = 11; position >= 0; position--) begin
      bit_value = prbs[lane][13] ^ prbs[lane][14];
      prbs[lane] = {prbs[lane][13:0], bit_value};
      value[position] = bit_value;
    end
    return value;
  endfunction

  // Send one word on every lane, flipping bit 6 on the lanes in flip
  task automatic send(logic [7:0] flip = '0);
    @(negedge clk);
    word_valid = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      words[12 * lane +: 12] = prbs_word(lane) ^ (flip[lane] ? 12'h040 : 12'h000);
    @(negedge clk);
    word_valid = 1'b0;
  endtask

  task automatic check(string name, bit condition, string detail);
    if (condition) begin
      $display("  %-56s ok   %s", name, detail);
    end else begin
      $display("FAIL: %s: %s", name, detail);
      failures++;
    end
  endtask

  function automatic int lane_errors(int lane);
    return int'(errors[16 * lane +: 16]);
  endfunction

  function automatic string counts();
    string text = "";
    for (int lane = 0; lane < LANES; lane++)
      text = {text, $sformatf(" %0d", lane_errors(lane))};
    return {"errors", text, $sformatf(", lock %b", lock)};
  endfunction

  task automatic check_counts(string name, logic [7:0] lock_expected);
    bit match = (lock === lock_expected);
    for (int lane = 0; lane < LANES; lane++)
      if (lane_errors(lane) != expected_errors[lane])
        match = 0;
    check(name, match, counts());
  endtask

  // Count the gated clock's edges over some cycles
  task automatic count_edges(int cycles, output int edges);
    int start = gated_edges;
    repeat (cycles) @(negedge clk);
    edges = gated_edges - start;
  endtask

  // Raise the clear bits for exactly one cfg_clk cycle
  task automatic pulse_clear(logic [7:0] lanes);
    @(negedge cfg_clk);
    clear_request = lanes;
    @(posedge cfg_clk);
    #1;
    clear_request = '0;
  endtask

  int edges;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      prbs[lane] = 15'h1234 + 15'(lane * 977);
      expected_errors[lane] = 0;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    $display("Idle after reset");
    count_edges(50, edges);
    check("gated clock still with training off", edges == 0, $sformatf("%0d edges in 50 cycles", edges));

    $display("Training with errors on lanes 1 to 7");
    @(negedge clk);
    train = 1'b1;
    count_edges(4, edges);
    check("gated clock runs while training", edges == 4, $sformatf("%0d edges in 4 cycles", edges));
    repeat (10) send();
    for (int round = 1; round < LANES; round++) begin
      logic [7:0] flip;
      flip = '0;
      for (int lane = round; lane < LANES; lane++) begin
        flip[lane] = 1'b1;
        expected_errors[lane] += 3;
      end
      send(flip);
      repeat (3) send();
    end
    repeat (80) send();
    repeat (6) @(negedge clk);
    check_counts("three errors a flipped bit, every lane locked", 8'hFF);

    $display("Training off right after an error on lane 6");
    send(8'h40);
    send();
    expected_errors[6] += 3;
    train = 1'b0;
    count_edges(TAIL_CYCLES + 4, edges);
    check("gated clock runs through the tail and stops", edges == TAIL_CYCLES,
          $sformatf("%0d edges in %0d cycles after training", edges, TAIL_CYCLES + 4));
    count_edges(2000, edges);
    check("gated clock still for 2000 cycles", edges == 0, $sformatf("%0d edges", edges));
    check_counts("last words counted, counts and lock held", 8'hBF);

    $display("Clear lane 3 with training long off");
    edges = gated_edges;
    pulse_clear(8'h08);
    expected_errors[3] = 0;
    repeat (6) @(negedge clk);
    edges = gated_edges - edges;
    check("gated clock ran for the clear", edges >= 1 && edges <= 4, $sformatf("%0d edges", edges));
    check_counts("lane 3 cleared, the rest and lock kept", 8'hBF);
    count_edges(200, edges);
    check("gated clock still after the clear", edges == 0, $sformatf("%0d edges in 200 cycles", edges));
    check_counts("and still so 200 cycles later", 8'hBF);

    $display("Clear lane 5 with training on");
    @(negedge clk);
    train = 1'b1;
    repeat (4) send();
    send(8'h20);
    expected_errors[5] += 3;
    repeat (6) send();
    repeat (6) @(negedge clk);
    check_counts("lane 5 counts a new error, lock cleared by the start", 8'h00);
    pulse_clear(8'h20);
    expected_errors[5] = 0;
    repeat (6) send();
    repeat (6) @(negedge clk);
    check_counts("lane 5 cleared, the rest kept", 8'h00);
    repeat (70) send();
    repeat (6) @(negedge clk);
    check_counts("every lane locks again", 8'hFF);

    $display("Clear every lane with training off");
    @(negedge clk);
    train = 1'b0;
    repeat (TAIL_CYCLES + 100) @(negedge clk);
    pulse_clear(8'hFF);
    for (int lane = 0; lane < LANES; lane++)
      expected_errors[lane] = 0;
    repeat (6) @(negedge clk);
    check_counts("every count cleared, lock kept", 8'hFF);

    if (failures == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", failures);
    $finish;
  end

endmodule
