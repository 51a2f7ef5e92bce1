// Unit bench of release 1.5's slice dividers: both lanes' mean dividers with their shared stage gates
`timescale 1ns/1ps

// Drives hsr_slice_dividers from its ports and checks:
//  - every result against the specification's quotient, min(floor(16 * sum / weight), 65535),
//    17 cycles after its word, with its side field carried through, and clear dropping the
//    words in flight;
//  - the valid flops of every stage against a model of the valid pipeline;
//  - divider A's row bit (side[16]) at the output in every cycle: it moves on the ungated clock;
//  - that every stage's data flops hold across an edge at which neither lane had a valid word
//    at the stage's input (the stage's gate enable), in both dividers;
//  - that scan_en opens every stage's gate: the weight and side fields move on each edge.
// Everything is sampled and driven at the falling clock edge. Plusargs: +seed=N, +cycles=N.
module tb_dividers;

  localparam int  STAGES = 16;
  localparam int  LATENCY = 17;
  localparam real HALF_PERIOD = 3.90625;
  localparam int  DATA_BITS = 1 + 10 + 16 + 10 + 16;
  localparam int  MAX_REPORTS = 10;

  int unsigned seed = 1;
  int          cycles = 60000;
  int          rng;

  // ---------------------------------------------------------------------
  // Ports

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        clear = 1'b0;
  logic        scan_en = 1'b0;
  logic        in_valid_a = 1'b0;
  logic [21:0] in_sum_a = '0;
  logic [9:0]  in_weight_a = '0;
  logic [16:0] in_side_a = '0;
  logic        in_valid_b = 1'b0;
  logic [21:0] in_sum_b = '0;
  logic [9:0]  in_weight_b = '0;
  logic [15:0] in_side_b = '0;
  wire         out_valid_a;
  wire  [15:0] out_value_a;
  wire  [16:0] out_side_a;
  wire         out_valid_b;
  wire  [15:0] out_value_b;
  wire  [15:0] out_side_b;

  always #(HALF_PERIOD) clk = ~clk;

  hsr_slice_dividers dut (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .clear       (clear),
    .in_valid_a  (in_valid_a),
    .in_sum_a    (in_sum_a),
    .in_weight_a (in_weight_a),
    .in_side_a   (in_side_a),
    .in_valid_b  (in_valid_b),
    .in_sum_b    (in_sum_b),
    .in_weight_b (in_weight_b),
    .in_side_b   (in_side_b),
    .out_valid_a (out_valid_a),
    .out_value_a (out_value_a),
    .out_side_a  (out_side_a),
    .out_valid_b (out_valid_b),
    .out_value_b (out_value_b),
    .out_side_b  (out_side_b)
  );

  // ---------------------------------------------------------------------
  // Each stage's flops, reached by name: {overflow, remainder, bits, weight, side[15:0]} of
  // stage 0 (the operands) and of quotient stages 1 to 16. Divider A's side[16] (the row
  // bit) and the valid flops are left out, since they run on the ungated clock.

  wire [DATA_BITS-1:0] data_a [0:STAGES];
  wire [DATA_BITS-1:0] data_b [0:STAGES];
  wire [STAGES:0]      dut_valid_a;
  wire [STAGES:0]      dut_valid_b;

  assign data_a[0] = {dut.u_divider_a.prep_overflow, dut.u_divider_a.prep_remainder, dut.u_divider_a.prep_bits,
                      dut.u_divider_a.prep_weight, dut.u_divider_a.prep_side[15:0]};
  assign data_b[0] = {dut.u_divider_b.prep_overflow, dut.u_divider_b.prep_remainder, dut.u_divider_b.prep_bits,
                      dut.u_divider_b.prep_weight, dut.u_divider_b.prep_side[15:0]};
  assign dut_valid_a[0] = dut.u_divider_a.prep_valid;
  assign dut_valid_b[0] = dut.u_divider_b.prep_valid;

  genvar tap;

  generate
    for (tap = 1; tap <= STAGES; tap++) begin : g_tap
      assign data_a[tap] = {dut.u_divider_a.g_stage[tap].overflow, dut.u_divider_a.g_stage[tap].remainder,
                            dut.u_divider_a.g_stage[tap].bits, dut.u_divider_a.g_stage[tap].weight,
                            dut.u_divider_a.g_stage[tap].side[15:0]};
      assign data_b[tap] = {dut.u_divider_b.g_stage[tap].overflow, dut.u_divider_b.g_stage[tap].remainder,
                            dut.u_divider_b.g_stage[tap].bits, dut.u_divider_b.g_stage[tap].weight,
                            dut.u_divider_b.g_stage[tap].side[15:0]};
      assign dut_valid_a[tap] = dut.u_divider_a.g_stage[tap].valid;
      assign dut_valid_b[tap] = dut.u_divider_b.g_stage[tap].valid;
    end
  endgenerate

  // The weight and side fields of a stage's data, which the stage copies from its input
  function automatic logic [25:0] copied_fields(logic [DATA_BITS-1:0] data);
    return data[25:0];
  endfunction

  // ---------------------------------------------------------------------
  // Random numbers from the bench's own seed

  function automatic int unsigned draw(int unsigned range);
    int unsigned value;
    value = $unsigned($random(rng));
    return (range == 0) ? value : value % range;
  endfunction

  function automatic bit chance(int percent_tenths);
    return draw(1000) < percent_tenths;
  endfunction

  // The specification's quotient
  function automatic logic [15:0] mean_of(logic [21:0] sum, logic [9:0] weight);
    longint quotient;
    quotient = (longint'(sum) * 16) / longint'(weight);
    return (quotient > 65535) ? 16'hffff : quotient[15:0];
  endfunction

  function automatic bit clamps(logic [21:0] sum, logic [9:0] weight);
    return (longint'(sum) * 16) / longint'(weight) > 65535;
  endfunction

  // Operands: sums of a mean pixel, both sides of the clamp, the ends of the ranges, or any
  // bits. The weight sum is never 0, since the slice discards such words before the queue.
  task automatic draw_operands(output logic [21:0] sum, output logic [9:0] weight);
    longint value;
    int     kind;
    kind = draw(8);
    weight = 10'(1 + draw(1023));
    case (kind)
      0, 1, 2: value = longint'(weight) * draw(4096) + draw(weight);
      3:       value = longint'(weight) * 4096 - 1 - draw(3);
      4:       value = longint'(weight) * 4096 + draw(3);
      5: begin
        weight = (draw(2) != 0) ? 10'd1 : 10'd1023;
        value = (draw(2) != 0) ? draw(1 << 22) : longint'(weight) * draw(4096);
      end
      6:       value = (draw(2) != 0) ? 0 : (1 << 22) - 1;
      default: value = draw(1 << 22);
    endcase
    if (value > (1 << 22) - 1)
      value = (1 << 22) - 1;
    sum = value[21:0];
  endtask

  // ---------------------------------------------------------------------
  // Scoreboard, one queue a lane: each word with the observation at which it must come out

  typedef struct {
    int          due;
    logic [15:0] value;
    logic [16:0] side;
    logic [21:0] sum;
    logic [9:0]  weight;
  } word_t;

  word_t expect_a[$];
  word_t expect_b[$];

  // Model of the valid flops and of divider A's row bit chain
  bit [STAGES:0] model_valid_a = '0;
  bit [STAGES:0] model_valid_b = '0;
  bit [STAGES:0] model_row = '0;

  // What the last edge saw: the stages' enables, the data before it, the inputs
  bit [STAGES:0]       enable_last = '0;
  logic [DATA_BITS-1:0] before_a [0:STAGES];
  logic [DATA_BITS-1:0] before_b [0:STAGES];
  bit                  scan_last = 1'b0;
  bit                  reset_last = 1'b1;
  bit                  valid_a_last = 1'b0;
  bit                  valid_b_last = 1'b0;
  bit                  clear_last = 1'b0;
  bit                  row_in_last = 1'b0;
  logic [25:0]         inputs_copied_a = '0;
  logic [25:0]         inputs_copied_b = '0;

  // Counts
  int observation = 0;
  int words_in_a = 0;
  int words_in_b = 0;
  int words_out_a = 0;
  int words_out_b = 0;
  int words_dropped = 0;
  int clears = 0;
  int clamped = 0;
  int both_valid = 0;
  int one_valid = 0;
  int hold_checked [0:STAGES];
  int hold_loaded [0:STAGES];
  int scan_checked = 0;
  int row_checked = 0;

  int errors_result = 0;
  int errors_valid = 0;
  int errors_row = 0;
  int errors_hold = 0;
  int errors_scan = 0;
  int hold_stage_errors [0:STAGES];

  function automatic void report(string kind, string text);
    int count;
    case (kind)
      "result": count = ++errors_result;
      "valid":  count = ++errors_valid;
      "row":    count = ++errors_row;
      "hold":   count = ++errors_hold;
      default:  count = ++errors_scan;
    endcase
    if (count <= MAX_REPORTS)
      $display("ERROR %s at cycle %0d (%0.1f ns): %s", kind, observation, $realtime, text);
  endfunction

  // ---------------------------------------------------------------------
  // Checks of one lane's output at an observation

  task automatic check_lane(string lane, ref word_t queue[$], input logic valid, input logic [15:0] value,
                            input logic [16:0] side, input int side_bits, ref int words_out);
    word_t word;
    logic [16:0] mask;
    mask = (side_bits == 17) ? 17'h1ffff : 17'h0ffff;
    while (queue.size() > 0 && queue[0].due < observation) begin
      word = queue.pop_front();
      report("result", $sformatf("lane %s: word of sum %0d weight %0d, due at cycle %0d, never came out",
                                 lane, word.sum, word.weight, word.due));
    end
    if (queue.size() > 0 && queue[0].due == observation) begin
      word = queue.pop_front();
      if (valid !== 1'b1)
        report("result", $sformatf("lane %s: no valid output for the word of sum %0d weight %0d (out_valid %b)",
                                   lane, word.sum, word.weight, valid));
      else begin
        words_out++;
        if (value !== word.value || (side & mask) !== (word.side & mask))
          report("result", $sformatf("lane %s: sum %0d weight %0d gave value %0d side %h, expected %0d side %h",
                                     lane, word.sum, word.weight, value, side & mask, word.value, word.side & mask));
      end
    end else if (valid !== 1'b0)
      report("result", $sformatf("lane %s: out_valid %b with no word due (value %0d)", lane, valid, value));
  endtask

  // ---------------------------------------------------------------------
  // Stimulus modes, each held for a stretch of cycles

  int mode = 0;
  int mode_left = 0;
  int rate_a = 1000;
  int rate_b = 1000;
  int clear_rate = 0;
  int run_a = 0;
  int run_b = 0;
  int scan_from;
  int scan_to;
  int reset_at;

  task automatic next_mode();
    mode = draw(7);
    mode_left = 20 + draw(400);
    clear_rate = chance(500) ? 0 : (chance(700) ? 5 : 40);
    case (mode)
      0: begin rate_a = 1000; rate_b = 1000; end
      1: begin rate_a = 50 + draw(900); rate_b = 50 + draw(900); end
      2: begin rate_a = 1000; rate_b = 0; end
      3: begin rate_a = 0; rate_b = 300 + draw(700); end
      4: begin rate_a = 0; rate_b = 0; mode_left = 10 + draw(60); clear_rate = chance(500) ? 0 : 30; end
      5: begin rate_a = 500; rate_b = 500; end
      default: begin rate_a = 30; rate_b = 30; end
    endcase
  endtask

  // Valid for one lane: burst mode 5 keeps each lane on or off for runs of cycles
  function automatic bit lane_valid(int rate, ref int run);
    if (mode == 5) begin
      if (run == 0)
        run = (draw(2) != 0) ? (1 + draw(30)) : -(1 + draw(30));
      if (run > 0) begin
        run--;
        return 1'b1;
      end
      run++;
      return 1'b0;
    end
    return chance(rate);
  endfunction

  task automatic drive_inputs(int cycle);
    logic [21:0] sum;
    logic [9:0]  weight;

    if (mode_left == 0)
      next_mode();
    mode_left--;

    in_valid_a = lane_valid(rate_a, run_a);
    in_valid_b = lane_valid(rate_b, run_b);
    clear = chance(clear_rate);

    // Operands with no valid are random too, so a stage that loads them would show it
    draw_operands(sum, weight);
    in_sum_a = sum;
    in_weight_a = weight;
    in_side_a = 17'(draw(1 << 17));
    draw_operands(sum, weight);
    in_sum_b = sum;
    in_weight_b = weight;
    in_side_b = 16'(draw(1 << 16));
    if (!in_valid_a && chance(300)) begin
      in_sum_a = 22'(draw(1 << 22));
      in_weight_a = 10'(draw(1024));
    end
    if (!in_valid_b && chance(300)) begin
      in_sum_b = 22'(draw(1 << 22));
      in_weight_b = 10'(draw(1024));
    end

    scan_en = (cycle >= scan_from && cycle < scan_to);
  endtask

  // ---------------------------------------------------------------------
  // One observation at the falling edge: step the model over the rising edge, check, drive

  task automatic observe(int cycle);
    word_t word;
    int    stage;

    observation = cycle;

    // The model over the last rising edge
    if (reset_last || rst_n !== 1'b1) begin
      model_valid_a = '0;
      model_valid_b = '0;
      model_row = '0;
    end else begin
      model_valid_a = {model_valid_a[STAGES-1:0] & {STAGES{~clear_last}}, valid_a_last & ~clear_last};
      model_valid_b = {model_valid_b[STAGES-1:0] & {STAGES{~clear_last}}, valid_b_last & ~clear_last};
      model_row = {model_row[STAGES-1:0], row_in_last};
    end

    // Valid flops
    if (dut_valid_a !== model_valid_a || dut_valid_b !== model_valid_b)
      report("valid", $sformatf("valid flops A %b B %b, expected A %b B %b", dut_valid_a, dut_valid_b,
                                model_valid_a, model_valid_b));

    // Results
    check_lane("A", expect_a, out_valid_a, out_value_a, out_side_a, 17, words_out_a);
    check_lane("B", expect_b, out_valid_b, out_value_b, {1'b0, out_side_b}, 16, words_out_b);
    if (out_valid_a === 1'b1 && out_valid_b === 1'b1)
      both_valid++;
    else if (out_valid_a === 1'b1 || out_valid_b === 1'b1)
      one_valid++;

    // The row bit leaves 17 edges after it came in, whatever the valids
    if (rst_n === 1'b1 && !reset_last) begin
      row_checked++;
      if (out_side_a[16] !== model_row[STAGES])
        report("row", $sformatf("divider A's side[16] at the output %b, expected %b (in_side_a[16] 17 edges ago)",
                                out_side_a[16], model_row[STAGES]));
    end

    // Data flops across the last edge
    if (rst_n === 1'b1 && !reset_last) begin
      for (stage = 0; stage <= STAGES; stage++) begin
        if (scan_last) begin
          // scan_en opens the gate: the weight and side fields take the stage's input
          scan_checked++;
          if (copied_fields(data_a[stage]) !== ((stage == 0) ? inputs_copied_a : copied_fields(before_a[stage - 1]))
              || copied_fields(data_b[stage]) !== ((stage == 0) ? inputs_copied_b : copied_fields(before_b[stage - 1])))
            report("scan", $sformatf("stage %0d did not load its weight and side with scan_en high", stage));
        end else if (enable_last[stage]) begin
          hold_loaded[stage]++;
        end else begin
          hold_checked[stage]++;
          if (data_a[stage] !== before_a[stage] || data_b[stage] !== before_b[stage]) begin
            hold_stage_errors[stage]++;
            report("hold", $sformatf("stage %0d data flops changed at an edge where neither lane had a valid word at its input: A %h -> %h, B %h -> %h",
                                     stage, before_a[stage], data_a[stage], before_b[stage], data_b[stage]));
          end
        end
      end
    end

    // A reset in mid-run, asserted and released at falling edges
    if (cycle == reset_at) begin
      rst_n = 1'b0;
      words_dropped += expect_a.size() + expect_b.size();
      expect_a.delete();
      expect_b.delete();
      $display("divider: reset at cycle %0d", cycle);
    end else if (cycle == reset_at + 3)
      rst_n = 1'b1;

    // Inputs for the next rising edge
    drive_inputs(cycle);

    // A clear drops every word in flight and the word at the input
    if (clear && rst_n === 1'b1) begin
      clears++;
      words_dropped += expect_a.size() + expect_b.size();
      expect_a.delete();
      expect_b.delete();
    end
    if (rst_n === 1'b1 && !clear) begin
      if (in_valid_a) begin
        word = '{due: cycle + LATENCY, value: mean_of(in_sum_a, in_weight_a), side: in_side_a,
                 sum: in_sum_a, weight: in_weight_a};
        if (clamps(in_sum_a, in_weight_a))
          clamped++;
        expect_a.push_back(word);
        words_in_a++;
      end
      if (in_valid_b) begin
        word = '{due: cycle + LATENCY, value: mean_of(in_sum_b, in_weight_b), side: {1'b0, in_side_b},
                 sum: in_sum_b, weight: in_weight_b};
        if (clamps(in_sum_b, in_weight_b))
          clamped++;
        expect_b.push_back(word);
        words_in_b++;
      end
    end

    // What the next edge sees: stage 0 opens on either input valid, stage k on either
    // lane's valid flop of stage k-1
    enable_last[0] = in_valid_a | in_valid_b;
    for (stage = 1; stage <= STAGES; stage++)
      enable_last[stage] = model_valid_a[stage - 1] | model_valid_b[stage - 1];
    for (stage = 0; stage <= STAGES; stage++) begin
      before_a[stage] = data_a[stage];
      before_b[stage] = data_b[stage];
    end
    scan_last = scan_en;
    reset_last = (rst_n !== 1'b1);
    valid_a_last = in_valid_a;
    valid_b_last = in_valid_b;
    clear_last = clear;
    row_in_last = in_side_a[16];
    inputs_copied_a = {in_weight_a, in_side_a[15:0]};
    inputs_copied_b = {in_weight_b, in_side_b};
  endtask

  // ---------------------------------------------------------------------
  // Run

  initial begin
    int total;
    bit unchecked;
    string stages_unchecked;
    string stages_failed;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    rng = seed;
    for (int stage = 0; stage <= STAGES; stage++) begin
      hold_checked[stage] = 0;
      hold_loaded[stage] = 0;
      hold_stage_errors[stage] = 0;
    end
    reset_at = cycles / 2 + draw(100);
    scan_from = cycles - 400;
    scan_to = cycles - 300;
    $display("divider: seed %0d, %0d cycles, reset at cycle %0d, scan_en high in cycles %0d to %0d",
             seed, cycles, reset_at, scan_from, scan_to - 1);

    // Out of reset at a falling edge
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < cycles + 40; cycle++) begin
      @(negedge clk);
      if (cycle == cycles) begin
        // Let the last words come out
        mode = 4;
        mode_left = 1000;
        rate_a = 0;
        rate_b = 0;
        clear_rate = 0;
      end
      observe(cycle);
      if (cycle > 0 && cycle % 10000 == 0)
        $display("divider: cycle %0d, words in A %0d B %0d, out A %0d B %0d, %0d clears, %0d errors", cycle,
                 words_in_a, words_in_b, words_out_a, words_out_b, clears,
                 errors_result + errors_valid + errors_row + errors_hold + errors_scan);
    end

    // Summary
    $display("divider: words in A %0d B %0d, out A %0d B %0d, %0d dropped by %0d clears and the reset, %0d clamped",
             words_in_a, words_in_b, words_out_a, words_out_b, words_dropped, clears, clamped);
    $display("divider: output cycles with both lanes valid %0d, with one lane valid %0d", both_valid, one_valid);
    $display("divider: row bit checked in %0d cycles, scan_en loads checked %0d", row_checked, scan_checked);
    stages_unchecked = "";
    stages_failed = "";
    for (int stage = 0; stage <= STAGES; stage++) begin
      $display("divider: stage %2d held %6d edges with its enable low, loaded at %6d, %0d hold errors", stage,
               hold_checked[stage], hold_loaded[stage], hold_stage_errors[stage]);
      if (hold_checked[stage] == 0 || hold_loaded[stage] == 0)
        stages_unchecked = {stages_unchecked, $sformatf(" %0d", stage)};
      if (hold_stage_errors[stage] != 0)
        stages_failed = {stages_failed, $sformatf(" %0d", stage)};
    end
    $display("divider: hold errors at stages%s", (stages_failed == "") ? " none" : stages_failed);
    unchecked = (stages_unchecked != "" || words_out_a == 0 || words_out_b == 0 || both_valid == 0 || one_valid == 0
                 || clears == 0 || clamped == 0 || row_checked == 0 || scan_checked == 0
                 || expect_a.size() != 0 || expect_b.size() != 0);
    total = errors_result + errors_valid + errors_row + errors_hold + errors_scan;
    $display("divider: errors: result %0d, valid %0d, row %0d, hold %0d, scan %0d", errors_result, errors_valid,
             errors_row, errors_hold, errors_scan);
    // Keep the verdicts exclusive, since a simulator may finish the block after $finish
    if (total == 0 && !unchecked) begin
      $display("DIVIDER PASS");
      $display("BENCH PASS");
      $finish;
    end else begin
      if (unchecked)
        $display("DIVIDER FAIL: a check never ran or words were left over (stages never held or loaded:%s), %0d errors",
                 (stages_unchecked == "") ? " none" : stages_unchecked, total);
      else
        $display("DIVIDER FAIL: %0d errors (result %0d, valid %0d, row %0d, hold %0d, scan %0d)", total,
                 errors_result, errors_valid, errors_row, errors_hold, errors_scan);
      $fatal(1);
    end
  end

endmodule
