// Power activity windows
`timescale 1ns/1ps

module power_windows;

  string vcd;
  real   full_from_ns;
  real   full_to_ns;
  real   idle_from_ns;
  real   idle_to_ns;

  initial begin
    if (!($value$plusargs("power_vcd=%s", vcd) && $value$plusargs("full_from_ns=%f", full_from_ns)
          && $value$plusargs("full_to_ns=%f", full_to_ns) && $value$plusargs("idle_from_ns=%f", idle_from_ns)
          && $value$plusargs("idle_to_ns=%f", idle_to_ns))) begin
      $display("POWER ERROR give +power_vcd, +full_from_ns, +full_to_ns, +idle_from_ns and +idle_to_ns");
      $fatal(1);
    end
    if (!(full_from_ns < full_to_ns && full_to_ns <= idle_from_ns && idle_from_ns < idle_to_ns)) begin
      $display("POWER ERROR windows out of order: %0.1f %0.1f %0.1f %0.1f ns", full_from_ns, full_to_ns,
               idle_from_ns, idle_to_ns);
      $fatal(1);
    end

    // Dump the nets of the top and of each slice, not the cells' insides
    #(full_from_ns);
    $dumpfile(vcd);
    $dumpvars(1, hsr_tb.dut);
    $dumpvars(1, hsr_tb.dut.u_slice0);
    $dumpvars(1, hsr_tb.dut.u_slice1);
    $dumpvars(1, hsr_tb.dut.u_slice2);
    $dumpvars(1, hsr_tb.dut.u_slice3);
    $display("POWER window full %0d %0d", $rtoi(full_from_ns), $rtoi(full_to_ns));

    #(full_to_ns - full_from_ns);
    $dumpoff;

    #(idle_from_ns - full_to_ns);

    // Hold every clock gate open through the idle window, for a bad input to the measurement
    if ($test$plusargs("hold_gates_open")) begin
      force hsr_tb.dut.\u_core.u_motion_gate.u_cell .GATE = 1'b1;
      force hsr_tb.dut.\u_core.u_broadcast_gate.u_cell .GATE = 1'b1;
      force hsr_tb.dut.\u_core.u_merge_gate.u_cell .GATE = 1'b1;
      force hsr_tb.dut.u_slice0.\u_clock_gate.u_cell .GATE = 1'b1;
      force hsr_tb.dut.u_slice1.\u_clock_gate.u_cell .GATE = 1'b1;
      force hsr_tb.dut.u_slice2.\u_clock_gate.u_cell .GATE = 1'b1;
      force hsr_tb.dut.u_slice3.\u_clock_gate.u_cell .GATE = 1'b1;
      $display("POWER gates held open");
    end
    $dumpon;
    $display("POWER window idle %0d %0d", $rtoi(idle_from_ns), $rtoi(idle_to_ns));

    #(idle_to_ns - idle_from_ns);
    $dumpoff;
    $dumpflush;
  end

endmodule
