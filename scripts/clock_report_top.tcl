# Top clock skew and insertion report

source [file join [file dirname [info script]] .. flow top config.tcl]
set ::env(OUT) [expr {[info exists ::env(OUT)] ? $::env(OUT) : [file dirname $::env(DEF)]}]
source [file join [file dirname [info script]] .. flow common setup.tcl]
source $flow_dir/common/views.tcl

read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$out/reports/clock.rpt"}]
set slice_window [expr {[info exists ::env(SLICE_WINDOW)] ? $::env(SLICE_WINDOW) : 0.05}]
set balance_window [expr {[info exists ::env(BALANCE_WINDOW)] ? $::env(BALANCE_WINDOW) : 0.25}]
# Clock gates of the top: motion, broadcast and merge, four bus pipeline groups and the lane checks.
# A gate that drives only other gates, as the pixel buffer's does, counts as a branch of its own.
set top_clock_gates [expr {[info exists ::env(TOP_CLOCK_GATES)] ? $::env(TOP_CLOCK_GATES) : 8}]
set gate_window [expr {[info exists ::env(GATE_WINDOW)] ? $::env(GATE_WINDOW) : $balance_window}]

# Estimate wires from the routes where there are any
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_for_timing $platform_dir/rcx_patterns.rules [file rootname $report_file].spef
} else {
  estimate_parasitics -placement
}
puts "clock: [expr {$routed ? {extracted} : {estimated}}] wires, $corner corner"

source $flow_dir/common/insertion.tcl

# Collect the register clock pins of each clock with their latest arrival
set groups {}
foreach clock {clk cfg_clk pix_clk} {
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master getName] eq "hsr_slice"} {
      set kind slice
    } elseif {[$master isBlock]} {
      set kind memory
    } else {
      set kind register
    }
    dict lappend groups $clock,$kind [list [get_full_name $pin] $arrival]
  }
}

proc summary {items} {
  set times [lmap item $items {lindex $item 1}]
  set sorted [lsort -real -index 1 $items]
  return [list [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $sorted 0 0] [lindex $sorted end 0]]
}

set report [open $report_file w]
set faults {}

# Sum up the registers of each clock
puts $report [format "%-10s %8s %10s %10s %10s %10s" clock registers earliest latest mean spread]
foreach clock {clk cfg_clk pix_clk} {
  if {![dict exists $groups $clock,register]} {
    lappend faults "no $clock register has an arrival"
    continue
  }
  lassign [summary [dict get $groups $clock,register]] count first last mean first_pin last_pin
  set register_mean($clock) $mean
  set register_last($clock) $last
  puts $report [format "%-10s %8d %10.3f %10.3f %10.3f %10.3f" $clock $count $first $last $mean [expr {$last - $first}]]
  puts [format "clock: %s, %d registers, insertion %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
    $clock $count $first $last $mean [expr {$last - $first}]]
}

# Hold the pixel tree to the capture's hold rule
# A capture register may take the insertion that leaves it the rule's hold slack, so its budget is
# its own late clock arrival plus its hold slack less the floor. The tree is held to the least budget.
set phy_data_pins [get_pins -of_objects [get_cells u_phy] -filter "direction == output"]
set phy_data_pins [lsearch -all -inline -not -exact [lmap pin $phy_data_pins {get_full_name $pin}] $pixel_clock_pin]
set capture_paths [find_timing_paths -path_delay min -from [get_pins $phy_data_pins] \
  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set budget ""
set capture_count 0
puts $report [format "%-50s %10s %10s %10s" "capture register" insertion "hold slack" budget]
foreach path $capture_paths {
  set endpoint [get_property $path endpoint]
  set slack [get_property $path slack]
  set clock_pin [get_pins -quiet -of_objects [$endpoint instance] -filter "is_clock"]
  if {[llength $clock_pin] != 1 || $slack eq "" || $slack eq "INF"} {
    lappend faults "capture endpoint [get_full_name $endpoint] has no clock pin or no hold slack"
    continue
  }
  set arrival [get_property $clock_pin arrival_max_rise]
  set own_budget [expr {$arrival + $slack - $capture_hold_floor}]
  if {$budget eq "" || $own_budget < $budget} {
    set budget $own_budget
    set budget_pin [get_full_name $endpoint]
    set budget_slack $slack
    set budget_arrival $arrival
  }
  incr capture_count
  puts $report [format "%-50s %10.3f %10.3f %10.3f" [get_full_name $endpoint] $arrival $slack $own_budget]
}
puts $report ""
if {$capture_count == 0} {
  lappend faults "no hold path from the PHY reaches a capture register"
} elseif {[info exists register_last(pix_clk)]} {
  set insertion $register_last(pix_clk)
  puts [format "clock: pix_clk capture hold at the %s corner, %d capture registers, least slack %.3f ns at %s (clock at %.3f ns)" \
    $corner $capture_count $budget_slack $budget_pin $budget_arrival]
  puts [format "clock: pix_clk insertion %.3f ns from %s, budget %.3f ns for %.2f ns of capture hold slack" \
    $insertion $pixel_clock_pin $budget $capture_hold_floor]
  if {$insertion > $budget} {
    lappend faults [format "pix_clk insertion %.3f ns over its budget of %.3f ns" $insertion $budget]
  }
}

# Set each slice's registers against the top registers, midway between early and late as the port budgets do
set scene [scene_name $corner]
set top_mean [mean_clock_arrival clk $scene]
puts $report ""
puts $report [format "%-20s %10s %10s %12s %12s %10s" "slice clock pin" arrival slew "view min" "view max" offset]
set slice_file [lindex [dict get $block_libs $corner] 1]
set slice_arrivals {}
if {![dict exists $groups clk,slice]} {
  lappend faults "no slice clock pin has an arrival"
} else {
  foreach item [lsort -index 0 [dict get $groups clk,slice]] {
    lassign $item name arrival
    set slew [get_property [get_pins $name] slew_max_rise]
    set early [view_insertion $slice_file min_clock_tree_path $slew]
    set late [view_insertion $slice_file max_clock_tree_path $slew]
    set offset [expr {[pin_clock_arrival [get_pins $name] clk $scene] + $late - $top_mean}]
    lappend slice_arrivals $arrival
    set mark ""
    if {abs($offset) > $balance_window} {
      set mark "  outside $balance_window ns"
      lappend faults [format "%s registers %.3f ns from the top mean" $name $offset]
    }
    puts $report [format "%-20s %10.3f %10.3f %12.3f %12.3f %10.3f%s" $name $arrival $slew $early $late $offset $mark]
    puts [format "clock: %s at %.3f ns, its latest register %.3f ns, %+.3f ns from the top register mean" \
      $name $arrival [expr {$arrival + $late}] $offset]
  }
  set pin_spread [expr {[tcl::mathfunc::max {*}$slice_arrivals] - [tcl::mathfunc::min {*}$slice_arrivals]}]
  puts [format "clock: slice clock pins within %.3f ns, limit %.2f ns" $pin_spread $slice_window]
  if {$pin_spread > $slice_window} {
    lappend faults [format "slice clock pins %.3f ns apart" $pin_spread]
  }
}

# List the memory clock pins against the top register mean
puts $report ""
puts $report [format "%-50s %10s %10s" "memory clock pin" arrival lead]
if {[dict exists $groups clk,memory]} {
  foreach item [lsort -index 0 [dict get $groups clk,memory]] {
    lassign $item name arrival
    puts $report [format "%-50s %10.3f %10.3f" $name $arrival [expr {$register_mean(clk) - $arrival}]]
    puts [format "clock: %s at %.3f ns, %+.3f ns from the top register mean" $name $arrival [expr {$arrival - $register_mean(clk)}]]
  }
}
puts $report ""

# Each gated branch of clk: the registers behind the gate, traced through the tree's buffers
proc branch_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [sta::db_to_sta_pin $iterm]
      if {[get_property $pin is_clock]} {
        lappend sinks $pin
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $sinks
}

puts $report [format "%-40s %8s %10s %10s %10s %10s %10s %10s" "clock gate" registers gate earliest latest mean spread "from mean"]
set gate_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    lappend faults "clock gate [$inst getName] drives nothing"
    continue
  }
  set gate_pin [sta::db_to_sta_pin [$inst findITerm CLK]]
  set gate_arrival [get_property $gate_pin arrival_max_rise]
  set items {}
  set child_gates 0
  foreach pin [branch_sinks [$output getNet]] {
    # Count a gate below this one apart, since its branch is reported on its own
    if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr child_gates
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      lappend faults "[get_full_name $pin] behind [$inst getName] has no clock arrival"
      continue
    }
    lappend items [list [get_full_name $pin] $arrival]
  }
  set name [regsub {\.u_cell$} [$inst getName] ""]
  if {[llength $items] == 0 && $child_gates > 0} {
    incr gate_count
    puts $report [format "%-40s %8s %10.3f   drives %d clock gates" $name - $gate_arrival $child_gates]
    puts [format "clock: gated branch %s, gate clock at %.3f ns, drives %d clock gates and no register" \
      $name $gate_arrival $child_gates]
    continue
  }
  if {[llength $items] == 0} {
    lappend faults "clock gate [$inst getName] clocks no register"
    continue
  }
  incr gate_count
  lassign [summary $items] count first last mean
  puts $report [format "%-40s %8d %10.3f %10.3f %10.3f %10.3f %10.3f %+10.3f" $name $count $gate_arrival $first $last $mean \
    [expr {$last - $first}] [expr {$mean - $register_mean(clk)}]]
  puts [format "clock: gated branch %s, %d registers, gate clock at %.3f ns, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns, %+.3f ns from the register mean" \
    $name $count $gate_arrival $first $last $mean [expr {$last - $first}] [expr {$mean - $register_mean(clk)}]]
  if {abs($mean - $register_mean(clk)) > $gate_window} {
    lappend faults [format "gated branch %s %+.3f ns from the register mean, window %.3f ns" $name \
      [expr {$mean - $register_mean(clk)}] $gate_window]
  }
}
if {$gate_count != $top_clock_gates} {
  lappend faults "$gate_count gated branches on clk, expected $top_clock_gates"
}
puts $report ""
close $report
report_clock_skew -digits 3 >> $report_file

puts "clock: report in $report_file"
if {[llength $faults] > 0} {
  puts "clock: FAIL, [join $faults {, }]"
  exit 1
}
puts "clock: PASS"
