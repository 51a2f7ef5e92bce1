// Lane checker unit bench
`timescale 1ns/1ps

module tb_lane_check;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        train = 1'b0;
  logic        word_valid = 1'b0;
  logic [11:0] word = '0;
  logic        clear_errors = 1'b0;
  wire         lock;
  wire  [15:0] errors;

  always #3.90625 clk = ~clk;

  hsr_lane_check dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .train        (train),
    .word_valid   (word_valid),
    .word         (word),
    .clear_errors (clear_errors),
    .lock         (lock),
    .errors       (errors)
  );

  int failures = 0;
  logic [14:0] prbs = 15'h1234;

  // Next 12 bits of x^15 + x^14 + 1, most significant bit first
  function automatic logic [11:0] prbs_word();
    logic [11:0] value;
    logic        bit_value;
    for (int position = 11; position >= 0; position--) begin
      bit_value = prbs[13] ^ prbs[14];
      prbs = {prbs[13:0], bit_value};
      value[position] = bit_value;
    end
    return value;
  endfunction

  // Send one word with a gap of random length behind it
  task automatic send(logic [11:0] value);
    @(negedge clk);
    word_valid = 1'b1;
    word = value;
    @(negedge clk);
    word_valid = 1'b0;
    repeat ($urandom_range(2)) @(negedge clk);
  endtask

  task automatic settle();
    repeat (6) @(negedge clk);
  endtask

  task automatic expect_state(string name, logic lock_expected, int errors_expected);
    settle();
    if (lock !== lock_expected || errors !== 16'(errors_expected)) begin
      $display("FAIL: %s: lock %0b errors %0d, expected lock %0b errors %0d",
               name, lock, errors, lock_expected, errors_expected);
      failures++;
    end else begin
      $display("  %-48s lock %0b errors %0d", name, lock, errors);
    end
  endtask

  task automatic start_training();
    @(negedge clk);
    train = 1'b0;
    @(negedge clk);
    train = 1'b1;
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    start_training();

    $display("Good PRBS15");
    repeat (65) send(prbs_word());
    expect_state("after 65 words (63 fully checked)", 1'b0, 0);
    send(prbs_word());
    expect_state("after 66 words", 1'b1, 0);
    repeat (100) send(prbs_word());
    expect_state("after 166 words", 1'b1, 0);

    $display("One flipped bit");
    send(prbs_word() ^ 12'h040);
    expect_state("flipped bit fails its own check", 1'b0, 1);
    send(prbs_word());
    expect_state("and both taps in the next word", 1'b0, 3);
    repeat (63) send(prbs_word());
    expect_state("63 clean words later", 1'b0, 3);
    send(prbs_word());
    expect_state("64 clean words later", 1'b1, 3);

    $display("Training ends and restarts");
    @(negedge clk);
    train = 1'b0;
    expect_state("held after training ends", 1'b1, 3);
    start_training();
    expect_state("lock cleared when training starts", 1'b0, 3);
    send(prbs_word());
    send(prbs_word());
    expect_state("first words only fill the history", 1'b0, 3);

    $display("Clear by a register write");
    @(negedge clk);
    clear_errors = 1'b1;
    @(negedge clk);
    @(negedge clk);
    clear_errors = 1'b0;
    expect_state("cleared", 1'b0, 0);

    $display("Lane stuck at zero");
    start_training();
    send(12'h000);
    expect_state("first word not checked", 1'b0, 0);
    send(12'h000);
    expect_state("second word checks nine bits", 1'b0, 9);
    repeat (200) send(12'h000);
    expect_state("never locks", 1'b0, 9 + 200 * 12);
    repeat (5500) send(12'h000);
    expect_state("counter saturates", 1'b0, 65535);

    $display("Reset");
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    expect_state("cleared by reset", 1'b0, 0);

    if (failures == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", failures);
    $finish;
  end

endmodule
