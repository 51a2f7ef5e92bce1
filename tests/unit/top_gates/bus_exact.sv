// Bus pipeline against the ungated pipeline
`timescale 1ns/1ps

// One slice's forward and return paths, modelled as the ungated pipeline's four registers
// each way. Samples are taken at the falling clock edge.
module bus_exact_slice #(
  parameter int SLICE = 0
) (
  input wire         clk,
  input wire [3:0]   stage_rst_n,
  input wire [106:0] bus_word,
  input wire [106:0] forward_port,
  input wire [67:0]  result_port,
  input wire [67:0]  core_field
);

  logic [106:0] forward_model[4];
  logic [67:0]  return_model[4];
  logic [106:0] bus_last;
  logic [67:0]  result_last;
  bit   [3:0]   reset_pulse = '0;
  bit   [3:0]   reset_last = '0;
  bit   [3:0]   reset_seen = '0;

  int  checked = 0;
  int  forward_errors = 0;
  int  return_errors = 0;
  real first_ns = -1.0;
  string first_error = "";

  // Catch a reset pulse that starts and ends between two samples
  genvar stage;

  generate
    for (stage = 0; stage < 4; stage++) begin : g_reset
      always @(negedge stage_rst_n[stage])
        reset_pulse[stage] = 1'b1;
    end
  endgenerate

  // Register j of the forward path sits in stage min(j, SLICE), of the return path in
  // stage min(SLICE, 3 - j)
  function automatic int forward_stage(int j);
    return (j < SLICE) ? j : SLICE;
  endfunction

  function automatic int return_stage(int j);
    return (SLICE < 3 - j) ? SLICE : 3 - j;
  endfunction

  always @(negedge clk) begin
    bit [3:0] reset_now;

    for (int index = 0; index < 4; index++)
      reset_now[index] = (stage_rst_n[index] !== 1'b1) || reset_pulse[index];
    reset_pulse = '0;
    reset_seen |= reset_now;

    // Step the model, a register in reset now or at the last rising edge holding zero
    for (int j = 3; j >= 0; j--) begin
      if (reset_now[forward_stage(j)] || reset_last[forward_stage(j)])
        forward_model[j] = '0;
      else
        forward_model[j] = (j == 0) ? bus_last : forward_model[j - 1];
      if (reset_now[return_stage(j)] || reset_last[return_stage(j)])
        return_model[j] = '0;
      else
        return_model[j] = (j == 0) ? result_last : return_model[j - 1];
    end
    bus_last = bus_word;
    result_last = result_port;
    reset_last = reset_now;

    // Compare once every stage has been through a reset
    if (reset_seen == 4'hF) begin
      checked++;
      if (forward_port !== forward_model[3]) begin
        forward_errors++;
        if (first_error == "")
          first_error = $sformatf("slice %0d forward port at %0.1f ns: %h, the bus word 4 cycles earlier %h (bits %h differ)",
                                  SLICE, $realtime, forward_port, forward_model[3], forward_port ^ forward_model[3]);
      end
      if (core_field !== return_model[3]) begin
        return_errors++;
        if (first_error == "")
          first_error = $sformatf("core_result slice %0d field at %0.1f ns: %h, the slice's result 4 cycles earlier %h (bits %h differ)",
                                  SLICE, $realtime, core_field, return_model[3], core_field ^ return_model[3]);
      end
      if (first_error != "" && first_ns < 0.0) begin
        first_ns = $realtime;
        $display("BUS EXACT first mismatch: %s", first_error);
      end
    end
  end

endmodule

module bus_exact;

  `define BUS_EXACT_SLICE(N) \
    bus_exact_slice #(.SLICE(N)) u_slice``N ( \
      .clk          (hsr_tb.clk), \
      .stage_rst_n  (hsr_tb.dut.slice_rst_n), \
      .bus_word     ({hsr_tb.dut.bus_common, hsr_tb.dut.bus_lane_data[24 * N +: 24]}), \
      .forward_port (hsr_tb.dut.slice``N``_forward), \
      .result_port  (hsr_tb.dut.slice``N``_result), \
      .core_field   (hsr_tb.dut.core_result[68 * N +: 68]) \
    );

  `BUS_EXACT_SLICE(0)
  `BUS_EXACT_SLICE(1)
  `BUS_EXACT_SLICE(2)
  `BUS_EXACT_SLICE(3)

  `undef BUS_EXACT_SLICE

  // Each group's gate enable repeats the enable of the group west of it one cycle later
  wire  [3:0] gate_enable = {hsr_tb.dut.u_bus_pipe.u_group3_gate.enable, hsr_tb.dut.u_bus_pipe.u_group2_gate.enable,
                             hsr_tb.dut.u_bus_pipe.u_group1_gate.enable, hsr_tb.dut.u_bus_pipe.u_group0_gate.enable};
  wire  [3:0] stage_rst_n = hsr_tb.dut.slice_rst_n;
  logic [3:0] enable_last = '0;
  bit   [3:0] enable_reset_pulse = '0;
  bit   [3:0] enable_reset_last = '1;
  int   step_checked = 0;
  int   step_errors = 0;
  string step_first = "";

  genvar enable_stage;

  generate
    for (enable_stage = 0; enable_stage < 4; enable_stage++) begin : g_enable_reset
      always @(negedge stage_rst_n[enable_stage])
        enable_reset_pulse[enable_stage] = 1'b1;
    end
  endgenerate

  always @(negedge hsr_tb.clk) begin
    bit [3:0] reset_now;

    for (int index = 0; index < 4; index++)
      reset_now[index] = (stage_rst_n[index] !== 1'b1) || enable_reset_pulse[index];
    enable_reset_pulse = '0;

    // Compare where neither group has been in reset since the last sample
    for (int g = 1; g < 4; g++) begin
      if (!reset_now[g] && !reset_now[g - 1] && !enable_reset_last[g] && !enable_reset_last[g - 1]) begin
        step_checked++;
        if (gate_enable[g] !== enable_last[g - 1]) begin
          step_errors++;
          if (step_first == "")
            step_first = $sformatf("group %0d gate enable at %0.1f ns: %b, group %0d's enable one cycle earlier %b",
                                   g, $realtime, gate_enable[g], g - 1, enable_last[g - 1]);
        end
      end
    end
    enable_last = gate_enable;
    enable_reset_last = reset_now;
  end

  string test = "?";

  initial begin
    void'($value$plusargs("test=%s", test));
    $display("BUS EXACT run %s: slice ports and core_result against the ungated pipeline", test);
  end

  // Judge the run at its end
  final begin
    int checked[4];
    int forward_errors[4];
    int return_errors[4];
    real first_ns[4];
    string first_error[4];
    int total;
    int first;

    checked = '{u_slice0.checked, u_slice1.checked, u_slice2.checked, u_slice3.checked};
    forward_errors = '{u_slice0.forward_errors, u_slice1.forward_errors, u_slice2.forward_errors, u_slice3.forward_errors};
    return_errors = '{u_slice0.return_errors, u_slice1.return_errors, u_slice2.return_errors, u_slice3.return_errors};

    first_ns = '{u_slice0.first_ns, u_slice1.first_ns, u_slice2.first_ns, u_slice3.first_ns};
    first_error = '{u_slice0.first_error, u_slice1.first_error, u_slice2.first_error, u_slice3.first_error};

    total = 0;
    first = -1;
    for (int slice = 0; slice < 4; slice++) begin
      $display("BUS EXACT slice %0d: %0d cycles checked, %0d forward and %0d result mismatches",
               slice, checked[slice], forward_errors[slice], return_errors[slice]);
      total += forward_errors[slice] + return_errors[slice];
      if (first_ns[slice] >= 0.0 && (first < 0 || first_ns[slice] < first_ns[first]))
        first = slice;
    end
    $display("BUS EXACT enable step: %0d group cycles checked, %0d mismatches", step_checked, step_errors);
    total += step_errors;

    if (checked[0] == 0 || checked[1] == 0 || checked[2] == 0 || checked[3] == 0 || step_checked == 0)
      $display("BUS EXACT FAIL run %s: a slice or the enable step was never checked", test);
    else if (total != 0)
      $display("BUS EXACT FAIL run %s: %0d mismatches, first %s", test, total,
               first >= 0 ? first_error[first] : step_first);
    else
      $display("BUS EXACT PASS");
  end

endmodule
