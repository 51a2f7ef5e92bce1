// Lane checkers behind one clock gate
module hsr_lane_checks #(
  parameter TAIL_CYCLES = 4'd8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         train,
  input  wire         word_valid,
  input  wire [95:0]  words,
  input  wire [7:0]   clear_errors,
  output wire [7:0]   lock,
  output wire [127:0] errors
);

  // The checkers run while training is on and for TAIL_CYCLES after, until the last
  // word has reached the counts. A clear is taken whatever the training state, so a
  // clear from the registers opens the gate for the cycle in which it is written.
  reg [3:0] tail_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tail_count <= 4'd0;
    else if (train)
      tail_count <= TAIL_CYCLES;
    else if (tail_count != 4'd0)
      tail_count <= tail_count - 4'd1;
  end

  wire check_enable = train | (tail_count != 4'd0) | (|clear_errors);
  wire check_clk;

  hsr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (check_enable),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  genvar k;

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_lane
      hsr_lane_check u_lane_check (
        .clk          (check_clk),
        .rst_n        (rst_n),
        .train        (train),
        .word_valid   (word_valid),
        .word         (words[12 * k +: 12]),
        .clear_errors (clear_errors[k]),
        .lock         (lock[k]),
        .errors       (errors[16 * k +: 16])
      );
    end
  endgenerate

endmodule
