// Lockstep of release 1.4's slice against release 1.5's, beside the full-chip testbench
`timescale 1ns/1ps

// One slice: a shadow copy of release 1.4's slice (r14_hsr_slice, renamed at build time) takes
// the inputs of the chip's slice, and the result ports of both are compared at every rising
// edge of the slice clock, before the edge updates them (the values the top takes there):
//  - result_valid, result_row and result_saturated in every cycle;
//  - result_value and result_tag bits [15:0] when lane A's valid (bit 0) is set, bits [31:16]
//    when lane B's (bit 1) is set.
// That is the rule of the specification ("Release 1.5", "Result ports") and of the interface
// description ("Result ports from release 1.5"). Comparing starts at the first release of the
// slice's reset.
module lockstep_slice #(
  parameter int SLICE = 0
) (
  input wire        clk,
  input wire        rst_n,
  input wire        active,
  input wire        lane_valid,
  input wire        lane_store,
  input wire        lane_phase,
  input wire        lane_read,
  input wire [8:0]  lane_addr,
  input wire [1:0]  lane_slot,
  input wire [23:0] lane_data,
  input wire        frame_start,
  input wire        frame_init,
  input wire        frame_clear,
  input wire        col_valid,
  input wire [2:0]  col_index,
  input wire [9:0]  col_x,
  input wire [5:0]  col_share_left,
  input wire [5:0]  col_share_right,
  input wire        col_left_en,
  input wire        col_right_en,
  input wire        col_left_first,
  input wire        col_left_finish,
  input wire        col_right_finish,
  input wire [15:0] col_left_tag,
  input wire [15:0] col_right_tag,
  input wire        col_drain,
  input wire        scan_en,
  input wire [1:0]  scan_in,
  input wire [1:0]  new_valid,
  input wire        new_row,
  input wire [31:0] new_value,
  input wire [31:0] new_tag,
  input wire        new_saturated
);

  localparam int MAX_REPORTS = 5;

  wire [1:0]  old_valid;
  wire        old_row;
  wire [31:0] old_value;
  wire [31:0] old_tag;
  wire        old_saturated;
  wire [1:0]  old_scan_out;

  r14_hsr_slice u_release_1_4 (
    .clk              (clk),
    .rst_n            (rst_n),
    .active           (active),
    .lane_valid       (lane_valid),
    .lane_store       (lane_store),
    .lane_phase       (lane_phase),
    .lane_read        (lane_read),
    .lane_addr        (lane_addr),
    .lane_slot        (lane_slot),
    .lane_data        (lane_data),
    .frame_start      (frame_start),
    .frame_init       (frame_init),
    .frame_clear      (frame_clear),
    .col_valid        (col_valid),
    .col_index        (col_index),
    .col_x            (col_x),
    .col_share_left   (col_share_left),
    .col_share_right  (col_share_right),
    .col_left_en      (col_left_en),
    .col_right_en     (col_right_en),
    .col_left_first   (col_left_first),
    .col_left_finish  (col_left_finish),
    .col_right_finish (col_right_finish),
    .col_left_tag     (col_left_tag),
    .col_right_tag    (col_right_tag),
    .col_drain        (col_drain),
    .result_valid     (old_valid),
    .result_row       (old_row),
    .result_value     (old_value),
    .result_tag       (old_tag),
    .result_saturated (old_saturated),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (old_scan_out)
  );

  bit  reset_seen = 1'b0;
  int  compared = 0;
  int  valid_cycles = 0;
  int  valid_a = 0;
  int  valid_b = 0;
  int  only_a = 0;
  int  only_b = 0;
  int  errors_valid = 0;
  int  errors_row = 0;
  int  errors_lane_a = 0;
  int  errors_lane_b = 0;
  int  errors_saturated = 0;
  int  outside_rule = 0;
  int  reports = 0;
  real first_ns = -1.0;
  string first_error = "";

  always @(negedge rst_n)
    reset_seen = 1'b1;

  function automatic void mismatch(string text);
    string line;
    line = $sformatf("slice %0d at %0.3f ns: %s", SLICE, $realtime, text);
    if (first_ns < 0.0) begin
      first_ns = $realtime;
      first_error = line;
    end
    if (reports < MAX_REPORTS) begin
      reports++;
      $display("LOCKSTEP mismatch %s", line);
    end
  endfunction

  always @(posedge clk) begin
    if (reset_seen && rst_n === 1'b1) begin
      compared++;

      if (new_valid !== old_valid) begin
        errors_valid++;
        mismatch($sformatf("result_valid %b, release 1.4 %b", new_valid, old_valid));
      end
      if (new_row !== old_row) begin
        errors_row++;
        mismatch($sformatf("result_row %b, release 1.4 %b (result_valid %b)", new_row, old_row, old_valid));
      end
      if (new_saturated !== old_saturated) begin
        errors_saturated++;
        mismatch($sformatf("result_saturated %b, release 1.4 %b (result_valid %b)", new_saturated, old_saturated,
                           old_valid));
      end

      if (old_valid[0] === 1'b1) begin
        valid_a++;
        if (new_value[15:0] !== old_value[15:0] || new_tag[15:0] !== old_tag[15:0]) begin
          errors_lane_a++;
          mismatch($sformatf("lane A value %h tag %h, release 1.4 value %h tag %h (result_valid %b)",
                             new_value[15:0], new_tag[15:0], old_value[15:0], old_tag[15:0], old_valid));
        end
      end
      if (old_valid[1] === 1'b1) begin
        valid_b++;
        if (new_value[31:16] !== old_value[31:16] || new_tag[31:16] !== old_tag[31:16]) begin
          errors_lane_b++;
          mismatch($sformatf("lane B value %h tag %h, release 1.4 value %h tag %h (result_valid %b)",
                             new_value[31:16], new_tag[31:16], old_value[31:16], old_tag[31:16], old_valid));
        end
      end
      if (old_valid !== 2'b00)
        valid_cycles++;
      if (old_valid === 2'b01)
        only_a++;
      if (old_valid === 2'b10)
        only_b++;

      // Differences that the rule allows: value or tag of a lane whose valid is clear
      if ((old_valid[0] !== 1'b1 && (new_value[15:0] !== old_value[15:0] || new_tag[15:0] !== old_tag[15:0]))
          || (old_valid[1] !== 1'b1 && (new_value[31:16] !== old_value[31:16] || new_tag[31:16] !== old_tag[31:16])))
        outside_rule++;
    end
  end

endmodule

module lockstep;

  `define LOCKSTEP_SLICE(N) \
    lockstep_slice #(.SLICE(N)) u_slice``N ( \
      .clk              (hsr_tb.dut.u_slice``N``.clk), \
      .rst_n            (hsr_tb.dut.u_slice``N``.rst_n), \
      .active           (hsr_tb.dut.u_slice``N``.active), \
      .lane_valid       (hsr_tb.dut.u_slice``N``.lane_valid), \
      .lane_store       (hsr_tb.dut.u_slice``N``.lane_store), \
      .lane_phase       (hsr_tb.dut.u_slice``N``.lane_phase), \
      .lane_read        (hsr_tb.dut.u_slice``N``.lane_read), \
      .lane_addr        (hsr_tb.dut.u_slice``N``.lane_addr), \
      .lane_slot        (hsr_tb.dut.u_slice``N``.lane_slot), \
      .lane_data        (hsr_tb.dut.u_slice``N``.lane_data), \
      .frame_start      (hsr_tb.dut.u_slice``N``.frame_start), \
      .frame_init       (hsr_tb.dut.u_slice``N``.frame_init), \
      .frame_clear      (hsr_tb.dut.u_slice``N``.frame_clear), \
      .col_valid        (hsr_tb.dut.u_slice``N``.col_valid), \
      .col_index        (hsr_tb.dut.u_slice``N``.col_index), \
      .col_x            (hsr_tb.dut.u_slice``N``.col_x), \
      .col_share_left   (hsr_tb.dut.u_slice``N``.col_share_left), \
      .col_share_right  (hsr_tb.dut.u_slice``N``.col_share_right), \
      .col_left_en      (hsr_tb.dut.u_slice``N``.col_left_en), \
      .col_right_en     (hsr_tb.dut.u_slice``N``.col_right_en), \
      .col_left_first   (hsr_tb.dut.u_slice``N``.col_left_first), \
      .col_left_finish  (hsr_tb.dut.u_slice``N``.col_left_finish), \
      .col_right_finish (hsr_tb.dut.u_slice``N``.col_right_finish), \
      .col_left_tag     (hsr_tb.dut.u_slice``N``.col_left_tag), \
      .col_right_tag    (hsr_tb.dut.u_slice``N``.col_right_tag), \
      .col_drain        (hsr_tb.dut.u_slice``N``.col_drain), \
      .scan_en          (hsr_tb.dut.u_slice``N``.scan_en), \
      .scan_in          (hsr_tb.dut.u_slice``N``.scan_in), \
      .new_valid        (hsr_tb.dut.u_slice``N``.result_valid), \
      .new_row          (hsr_tb.dut.u_slice``N``.result_row), \
      .new_value        (hsr_tb.dut.u_slice``N``.result_value), \
      .new_tag          (hsr_tb.dut.u_slice``N``.result_tag), \
      .new_saturated    (hsr_tb.dut.u_slice``N``.result_saturated) \
    );

  `LOCKSTEP_SLICE(0)
  `LOCKSTEP_SLICE(1)
  `LOCKSTEP_SLICE(2)
  `LOCKSTEP_SLICE(3)

  `undef LOCKSTEP_SLICE

  string test = "?";

  initial begin
    void'($value$plusargs("test=%s", test));
    $display("LOCKSTEP run %s: release 1.5's slices against release 1.4's at every slice clock edge", test);
  end

  // Judge the run at its end
  final begin
    int    compared[4];
    int    valid_cycles[4];
    int    valid_a[4];
    int    valid_b[4];
    int    only_a[4];
    int    only_b[4];
    int    errors_valid[4];
    int    errors_row[4];
    int    errors_lane_a[4];
    int    errors_lane_b[4];
    int    errors_saturated[4];
    int    outside_rule[4];
    real   first_ns[4];
    string first_error[4];
    int    total;
    int    first;
    string unchecked;

    compared = '{u_slice0.compared, u_slice1.compared, u_slice2.compared, u_slice3.compared};
    valid_cycles = '{u_slice0.valid_cycles, u_slice1.valid_cycles, u_slice2.valid_cycles, u_slice3.valid_cycles};
    valid_a = '{u_slice0.valid_a, u_slice1.valid_a, u_slice2.valid_a, u_slice3.valid_a};
    valid_b = '{u_slice0.valid_b, u_slice1.valid_b, u_slice2.valid_b, u_slice3.valid_b};
    only_a = '{u_slice0.only_a, u_slice1.only_a, u_slice2.only_a, u_slice3.only_a};
    only_b = '{u_slice0.only_b, u_slice1.only_b, u_slice2.only_b, u_slice3.only_b};
    errors_valid = '{u_slice0.errors_valid, u_slice1.errors_valid, u_slice2.errors_valid, u_slice3.errors_valid};
    errors_row = '{u_slice0.errors_row, u_slice1.errors_row, u_slice2.errors_row, u_slice3.errors_row};
    errors_lane_a = '{u_slice0.errors_lane_a, u_slice1.errors_lane_a, u_slice2.errors_lane_a, u_slice3.errors_lane_a};
    errors_lane_b = '{u_slice0.errors_lane_b, u_slice1.errors_lane_b, u_slice2.errors_lane_b, u_slice3.errors_lane_b};
    errors_saturated = '{u_slice0.errors_saturated, u_slice1.errors_saturated, u_slice2.errors_saturated,
                         u_slice3.errors_saturated};
    outside_rule = '{u_slice0.outside_rule, u_slice1.outside_rule, u_slice2.outside_rule, u_slice3.outside_rule};
    first_ns = '{u_slice0.first_ns, u_slice1.first_ns, u_slice2.first_ns, u_slice3.first_ns};
    first_error = '{u_slice0.first_error, u_slice1.first_error, u_slice2.first_error, u_slice3.first_error};

    total = 0;
    first = -1;
    unchecked = "";
    for (int slice = 0; slice < 4; slice++) begin
      $display("LOCKSTEP slice %0d: %0d cycles compared, %0d valid (lane A %0d, lane B %0d, A alone %0d, B alone %0d)",
               slice, compared[slice], valid_cycles[slice], valid_a[slice], valid_b[slice], only_a[slice],
               only_b[slice]);
      $display("LOCKSTEP slice %0d: mismatches valid %0d, row %0d, lane A %0d, lane B %0d, saturated %0d; %0d cycles differ where the rule allows it",
               slice, errors_valid[slice], errors_row[slice], errors_lane_a[slice], errors_lane_b[slice],
               errors_saturated[slice], outside_rule[slice]);
      total += errors_valid[slice] + errors_row[slice] + errors_lane_a[slice] + errors_lane_b[slice]
               + errors_saturated[slice];
      if (compared[slice] == 0 || valid_a[slice] == 0 || valid_b[slice] == 0)
        unchecked = {unchecked, $sformatf(" %0d", slice)};
      if (first_ns[slice] >= 0.0 && (first < 0 || first_ns[slice] < first_ns[first]))
        first = slice;
    end

    if (unchecked != "")
      $display("LOCKSTEP FAIL run %s: no compared cycle or no valid cycle of a lane in slice%s, %0d mismatches", test,
               unchecked, total);
    else if (total != 0)
      $display("LOCKSTEP FAIL run %s: %0d mismatches, first %s", test, total, first_error[first]);
    else
      $display("LOCKSTEP PASS");
  end

endmodule
