# Slice floorplan checks

check [expr {$target_utilization == 0.62}] "the outline is sized for 62% utilization ([expr {100 * $target_utilization}]%)"
check [expr {$placed_utilization >= $target_utilization - $utilization_tolerance}] \
  [format "placed utilization %.1f%% is not below the sizing target" [expr {100 * $placed_utilization}]]

# Stack from north to south: delay memory, then each lane's even and odd bank
set order {*u_delay_mem.u_macro *u_bank_a_even.u_macro *u_bank_a_odd.u_macro *u_bank_b_even.u_macro *u_bank_b_odd.u_macro}
set previous ""
foreach pattern $order {
  set found [find_inst $pattern]
  check [expr {[llength $found] == 1}] "one memory matches $pattern"
  if {[llength $found] != 1} {
    continue
  }
  set memory [lindex $found 0]
  if {$previous ne ""} {
    check [expr {[[$memory getBBox] yMax] <= [[$previous getBBox] yMin]}] "[$memory getName] lies south of [$previous getName]"
  }
  set previous $memory
}

# Side strip for the vertical routes beside the widest memory
set delay [lindex [find_inst *u_delay_mem.u_macro] 0]
if {$delay ne ""} {
  set strip [um [expr {[$die xMax] - [[$delay getBBox] xMax]}]]
  check [expr {$strip >= $side_strip + $macro_halo}] [format "side strip beside the delay memory is %.1f um" $strip]
}
