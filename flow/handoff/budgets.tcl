# Slice port paths against their budgets

set started [clock milliseconds]
set root [file normalize [file join [file dirname [info script]] .. ..]]

proc progress {text} {
  puts "budgets: $text"
  flush stdout
}

set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set top_budget $::env(TOP_BUDGET)
set slice_budget $::env(SLICE_BUDGET)
set uncertainty $::env(SETUP_UNCERTAINTY)
set_thread_count $::env(THREADS)

# Load the slow corner
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
read_liberty $root/views/phy/sensor_rx_phy_slow_1p08V_125C.lib

# Link the top with the slice netlist in place of its view
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
if {![link_design hsr_top]} {
  error "budgets: hsr_top did not link"
}
set slices [lsort [lmap cell [get_cells -filter "ref_name == hsr_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 4} {
  error "budgets: expected 4 slices, found [llength $slices] ([join $slices { }])"
}

proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach path $::slices {
    read_spef -path $path $::env(SLICE_SPEF)
  }
}

# Read the wires, then the functional constraints as the flat run does
# The wires are read again after the SDC, because the arrivals that the port budgets take
# there keep each net's earlier model.
read_parasitics
set ::clock_tree_built 1
set here [pwd]
cd $root
read_sdc constraints/hsr_top_func.sdc
cd $here
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics
set period [get_property [get_clocks clk] period]
set available [expr {$period - $uncertainty}]
progress [format "linked %s, %.3f ns period, %.3f ns after uncertainty, loaded in %.1f s" \
  [join $slices { }] $period $available [expr {([clock milliseconds] - $started) / 1000.0}]]

# Take the mean clock arrival of each slice's flops, midway between early and late
proc mean_arrival {slice} {
  set times {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {![string match $slice/* $name]} {
      continue
    }
    if {![string match sg13g2_*df* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $late eq "INF" || $early eq "" || $early eq "INF"} {
      continue
    }
    lappend times [expr {($late + $early) / 2.0}]
  }
  if {![llength $times]} {
    error "budgets: no flop of $slice has a clock arrival"
  }
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
}

# Find the worst path through one port bit
# The boundary is taken at the slice's own cell pins on the port net, so the short wire
# inside the slice counts to the top's share.
proc port_bit {slice port direction} {
  set net [get_nets -quiet $slice/$port]
  if {$net eq ""} {
    return {}
  }
  set want [expr {$direction eq "input" ? "input" : "output"}]
  set arrival ""
  set slack ""
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne $want} {
      continue
    }
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack eq "" || $pin_slack eq "INF"} {
      continue
    }
    set pin_arrival [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    if {$arrival eq "" || $pin_arrival > $arrival} {
      set arrival $pin_arrival
    }
    if {$slack eq "" || $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  if {$slack eq ""} {
    return {}
  }
  return [list $arrival $slack]
}

# Split each port path at the slice boundary
# Both shares count from the slice's mean clock arrival, as its port budgets do. The side that
# launches gets the arrival at the boundary, and the side that captures gets the rest of the
# period after uncertainty and slack, so the two shares and the slack add up to that period.
set table [open $::env(TABLE) w]
puts $table "instance,port,direction,bits,timed_bits,worst_bit,outside_ns,outside_pct,outside_budget_ns,inside_ns,inside_pct,inside_budget_ns,slack_ns,verdict"
set counts {PASS 0 OVER 0 "no path" 0}
set over {}
set worst_outside {0 {}}
set worst_inside {0 {}}
foreach slice $slices {
  lassign [mean_arrival $slice] mean flops
  progress [format "%s: mean clock arrival %.3f ns over %d flops" $slice $mean $flops]

  # Gather the bits of each bus
  set buses {}
  foreach pin [get_pins $slice/*] {
    set port [string range [get_full_name $pin] [string length $slice/] end]
    set direction [get_property $pin direction]
    if {$port eq "clk"} {
      continue
    }
    regsub {\[\d+\]$} $port {} bus
    dict lappend buses [list $bus $direction] $port
  }

  foreach key [lsort -index 0 [dict keys $buses]] {
    lassign $key bus direction
    set ports [dict get $buses $key]
    set row_outside ""
    set row_inside ""
    set row_slack ""
    set row_bit ""
    set timed 0
    foreach port $ports {
      set found [port_bit $slice $port $direction]
      if {![llength $found]} {
        continue
      }
      incr timed
      lassign $found arrival slack
      if {$direction eq "input"} {
        set outside [expr {$arrival - $mean}]
        set inside [expr {$available - $slack - $outside}]
      } else {
        set inside [expr {$arrival - $mean}]
        set outside [expr {$available - $slack - $inside}]
      }
      if {$row_outside eq "" || $outside > $row_outside} {
        set row_outside $outside
      }
      if {$row_inside eq "" || $inside > $row_inside} {
        set row_inside $inside
      }
      if {$row_slack eq "" || $slack < $row_slack} {
        set row_slack $slack
        set row_bit $port
      }
    }
    if {!$timed} {
      dict incr counts "no path"
      puts $table [join [list $slice $bus $direction [llength $ports] 0 "" "" "" $top_budget "" "" $slice_budget "" "no path"] ,]
      continue
    }
    set verdict [expr {$row_outside > $top_budget || $row_inside > $slice_budget ? "OVER" : "PASS"}]
    dict incr counts $verdict
    if {$verdict eq "OVER"} {
      lappend over [format "%s/%s (outside %.3f, inside %.3f ns)" $slice $bus $row_outside $row_inside]
    }
    if {$row_outside > [lindex $worst_outside 0]} {
      set worst_outside [list $row_outside $slice/$bus]
    }
    if {$row_inside > [lindex $worst_inside 0]} {
      set worst_inside [list $row_inside $slice/$bus]
    }
    puts $table [join [list $slice $bus $direction [llength $ports] $timed $row_bit \
      [format %.3f $row_outside] [format %.1f [expr {100.0 * $row_outside / $period}]] $top_budget \
      [format %.3f $row_inside] [format %.1f [expr {100.0 * $row_inside / $period}]] $slice_budget \
      [format %.3f $row_slack] $verdict] ,]
  }
}
close $table

# Print the summary
progress [format "budgets of the specification: outside %.2f ns (%.1f%%), inside %.2f ns (%.1f%%) of %.4f ns" \
  $top_budget [expr {100.0 * $top_budget / $period}] $slice_budget [expr {100.0 * $slice_budget / $period}] $period]
progress [format "worst outside share %.3f ns at %s, worst inside share %.3f ns at %s" \
  {*}$worst_outside {*}$worst_inside]
progress "[dict get $counts PASS] rows PASS, [dict get $counts OVER] OVER, [dict get $counts {no path}] without a timed path"
foreach item $over {
  progress "OVER $item"
}
progress "table in $::env(TABLE), [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
