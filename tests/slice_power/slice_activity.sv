// Slice register groups: load and change counts in the full-load window
`timescale 1ns/1ps

// Runs beside the locked bench as a second top. Every slice's groups are sampled at the falling
// edge of the slice clock, where the RTL is settled: a group's load condition sampled at one falling
// edge acts at the next rising edge, and the group changes at that edge when its flops differ
// between the two falling edges (D != Q). Only rising edges inside the window count. The groups,
// their flops and their load conditions are in slice_groups.svh.
module slice_activity;

  real from_ns;
  real to_ns;
  bit  window_set = 0;
  event report;

  initial begin
    if (!($value$plusargs("full_from_ns=%f", from_ns) && $value$plusargs("full_to_ns=%f", to_ns))) begin
      $display("SLICE ACTIVITY ERROR give +full_from_ns and +full_to_ns");
      $fatal(1);
    end
    if (!(from_ns < to_ns)) begin
      $display("SLICE ACTIVITY ERROR window out of order: %0.1f %0.1f ns", from_ns, to_ns);
      $fatal(1);
    end
    window_set = 1;
    $display("SLICE ACTIVITY window full %0d %0d", $rtoi(from_ns), $rtoi(to_ns));

    // Report two slice clock periods after the window, once its last edge has been counted
    #(to_ns + 20.0);
    ->report;
    #1;
    $display("SLICE ACTIVITY DONE");
  end

  `define SA_S hsr_tb.dut.u_slice0
  if (1) begin : g_slice0
    localparam int SLICE = 0;
    `include "slice_groups.svh"
  end
  `undef SA_S

  `define SA_S hsr_tb.dut.u_slice1
  if (1) begin : g_slice1
    localparam int SLICE = 1;
    `include "slice_groups.svh"
  end
  `undef SA_S

  `define SA_S hsr_tb.dut.u_slice2
  if (1) begin : g_slice2
    localparam int SLICE = 2;
    `include "slice_groups.svh"
  end
  `undef SA_S

  `define SA_S hsr_tb.dut.u_slice3
  if (1) begin : g_slice3
    localparam int SLICE = 3;
    `include "slice_groups.svh"
  end
  `undef SA_S

endmodule
