// Lane checks against the tail-count mutant
module lane_checks_miter #(
  parameter MUTANT_TAIL = 4'd8
) (
  input wire         clk,
  input wire         rst_n,
  input wire         scan_en,
  input wire         train,
  input wire         valid_in,
  input wire [95:0]  words,
  input wire [7:0]   clear_errors
);

  // The framer gives a training word only while training is on
  wire word_valid = train & valid_in;

  wire [7:0]   design_lock;
  wire [127:0] design_errors;
  wire [7:0]   mutant_lock;
  wire [127:0] mutant_errors;

  hsr_lane_checks u_design (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .train        (train),
    .word_valid   (word_valid),
    .words        (words),
    .clear_errors (clear_errors),
    .lock         (design_lock),
    .errors       (design_errors)
  );

  hsr_lane_checks_mutant #(
    .TAIL_CYCLES (MUTANT_TAIL)
  ) u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .train        (train),
    .word_valid   (word_valid),
    .words        (words),
    .clear_errors (clear_errors),
    .lock         (mutant_lock),
    .errors       (mutant_errors)
  );

  // Start in reset
  wire first;

  formal_first u_first (
    .first (first)
  );

  always @(*)
    if (first)
      assume (!rst_n);

  // Compare every output
  always @(*) begin
    lock_equal: assert (mutant_lock == design_lock);
    errors_equal: assert (mutant_errors == design_errors);
  end

`ifdef TAIL_LEMMAS
  // These assertions give the induction its invariant. They hold for survivor 31 alone,
  // so the bad run leaves them out and is judged on the outputs.
  `define DESIGN(name) u_design.g_lane[k].u_lane_check.name
  `define SAME(name) (u_mutant.g_lane[k].u_lane_check.name == u_design.g_lane[k].u_lane_check.name)

  // Pair the tail counts
  // The mutant counts 8, 5, 4, 1 where the design counts 8 to 1, so both gates are open
  // for the first four cycles of the tail, and every lane is empty after the third.
  wire [3:0] design_tail = u_design.tail_count;
  wire [3:0] mutant_tail = u_mutant.tail_count;

  function automatic [3:0] mutant_step(input [3:0] tail);
    case (tail)
      4'd8:    mutant_step = 4'd8;
      4'd7:    mutant_step = 4'd5;
      4'd6:    mutant_step = 4'd4;
      4'd5:    mutant_step = 4'd1;
      default: mutant_step = 4'd0;
    endcase
  endfunction

  always @(*) begin
    tail_range: assert (design_tail <= 4'd8);
    tail_pair: assert (mutant_tail == mutant_step(design_tail));
  end

  // Pair the lane state, and the data only where it is valid
  genvar k;

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_lane
      always @(*) begin
        train_last: assert `SAME(train_last);
        history: assert `SAME(history);
        fill: assert `SAME(fill);
        clean_words: assert `SAME(clean_words);
        in_valid: assert `SAME(in_valid);
        check_valid: assert `SAME(check_valid);
        count_valid: assert `SAME(count_valid);

        if (`DESIGN(train_last))
          train_tail: assert (design_tail == 4'd8);
        if (`DESIGN(in_valid)) begin
          in_tail: assert (design_tail == 4'd8);
          in_word: assert `SAME(in_word);
        end
        if (`DESIGN(check_valid)) begin
          check_tail: assert (design_tail >= 4'd7);
          check_error: assert `SAME(check_error);
          check_full: assert `SAME(check_full);
        end
        if (`DESIGN(count_valid)) begin
          count_tail: assert (design_tail >= 4'd6);
          count_errors: assert `SAME(count_errors);
          count_full: assert `SAME(count_full);
        end
      end
    end
  endgenerate

  `undef DESIGN
  `undef SAME
`endif

endmodule
