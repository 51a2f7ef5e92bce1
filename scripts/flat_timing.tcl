# Flat timing across both levels

set started [clock milliseconds]
set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc progress {text} {
  puts "flat-timing: $text"
  flush stdout
}

# Corner and mode
set role [setting FLAT_CORNER slow]
set mode [setting FLAT_MODE func]
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![info exists cell_corner($role)]} {
  error "flat: unknown corner $role, use slow or fast"
}
set corner $cell_corner($role)

# Inputs
# The defaults are the sign-off command's own layout and extraction of each level. The layout
# flow's outputs are build/hsr_top/final.v with final.spef and build/hsr_slice/final.v with
# final.spef, one extraction for both corners.
set signoff_out [setting SIGNOFF_OUT $root/build/signoff]
set top_netlist [setting FLAT_TOP_NETLIST $signoff_out/hsr_top/layout/final.v]
set top_spef [setting FLAT_TOP_SPEF $signoff_out/hsr_top/parasitics/$corner.spef]
set slice_netlist [setting FLAT_SLICE_NETLIST $signoff_out/hsr_slice/layout/final.v]
set slice_spef [setting FLAT_SLICE_SPEF $signoff_out/hsr_slice/parasitics/$corner.spef]
set slice_paths [setting FLAT_SLICE_PATHS {u_slice0 u_slice1 u_slice2 u_slice3}]
set sdc [setting FLAT_SDC $root/constraints/hsr_top_$mode.sdc]
set out [setting FLAT_OUT $root/build/flat_timing/${mode}_$role]

# Capture hold rule
# In functional mode the PHY-to-capture paths need this much hold slack at every corner,
# because the PHY's launch window is its only guarantee.
set capture_hold_floor [setting FLAT_CAPTURE_HOLD_FLOOR 0.1]

set platform_dir [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2]
set sram_dir [setting SRAM_DIR [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram]
set libraries [list $platform_dir/lib/sg13g2_stdcell_$corner.lib]
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  lappend libraries $sram_dir/lib/${macro}_$sram_corner($role).lib
}
lappend libraries $root/views/phy/sensor_rx_phy_$corner.lib

set missing {}
foreach file [concat $libraries [list $top_netlist $top_spef $slice_netlist $slice_spef $sdc]] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "flat: $role $mode FAIL, missing [join $missing {, }]"
  exit 1
}

file mkdir $out
set_thread_count [setting FLAT_THREADS 4]
progress "$role corner, $mode mode, reports in $out"
progress "top netlist $top_netlist"
progress "top parasitics $top_spef"
progress "slice netlist $slice_netlist"
progress "slice parasitics $slice_spef, read into $slice_paths"

# Load the libraries of one corner
foreach library $libraries {
  read_liberty $library
}

# Link the top with the slice netlist in place of its view
read_verilog $top_netlist
read_verilog $slice_netlist
if {![link_design hsr_top]} {
  error "flat: hsr_top did not link"
}
set slices [lsort [lmap cell [get_cells -filter "ref_name == hsr_slice" *] {get_full_name $cell}]]
progress "linked hsr_top with [llength $slices] slices ([join $slices { }])"
if {[llength $slices] == 0} {
  error "flat: no hsr_slice instance in $top_netlist"
}

proc read_parasitics {} {
  read_spef $::top_spef
  foreach path $::slice_paths {
    read_spef -path $path $::slice_spef
  }
}

# Read the wires ahead of the SDC, whose port budgets count from the propagated clock arrivals
read_parasitics

# Read the mode's constraints
# The SDC sets the 5% derates and exempts the PHY's own window from them.
set ::clock_tree_built 1
set here [pwd]
cd $root
read_sdc $sdc
cd $here

# Time as sign-off does
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
foreach kind {-cell_delay -net_delay} {
  set_timing_derate $kind -early 0.95
  set_timing_derate $kind -late 1.05
}

# Read the wires again, because arrivals taken in the SDC keep each net's earlier model
read_parasitics
progress "constraints and parasitics read after [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"

set faults {}

# Check the annotation
# Drivers without a load, such as the unused memory read ports, have no wire to extract.
# Unread input ports, such as the byte address bits, have no load either.
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return 0
    }
    set others [get_pins -quiet -of_objects $net -filter "direction != output"]
    return [expr {[llength $others] > 0 || [llength [get_ports -quiet -of_objects $net]] > 0}]
  }
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    return 1
  }
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction != output"]] > 0}]
}

report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set section ""
set counts {}
set unannotated {}
set unloaded 0
set stream [open $out/annotation.rpt]
while {[gets $stream line] >= 0} {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section $kind
    dict set counts $kind $count
  } elseif {[string trim $line] eq ""} {
    continue
  } elseif {[regexp {^\[(WARNING|INFO) } $line]} {
    puts $line
  } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    if {[loaded [string map {\\ {}} $name]]} {
      lappend unannotated "$section $name"
    } else {
      incr unloaded
    }
  } else {
    error "flat: unparsed line in $out/annotation.rpt: $line"
  }
}
close $stream
if {[dict size $counts] != 2} {
  error "flat: unparsed annotation report $out/annotation.rpt"
}
set listed [expr {[llength $unannotated] + $unloaded}]
if {$listed != [dict get $counts unannotated] + [dict get $counts {partially unannotated}]} {
  error "flat: $out/annotation.rpt lists $listed drivers against its counts $counts"
}
progress "annotation: [llength $unannotated] loaded drivers unannotated or in part, $unloaded drivers without a load skipped"
if {[llength $unannotated]} {
  set file [open $out/unannotated.txt w]
  puts $file [join $unannotated \n]
  close $file
  lappend faults "[llength $unannotated] nets without parasitics (driver [lindex $unannotated 0 1] first, list in $out/unannotated.txt)"
}

# Check for unclocked and unconstrained endpoints
# The SDC bounds the asynchronous inputs and crossings by set_max_delay with set_false_path -hold.
# check_setup counts such an endpoint as unconstrained, so it is accepted when its setup side has a path.
# Spare flops have their clock tied low, so their pins are left out by the instance's leaf name,
# spare_<cluster>_<cell>, and counted apart. The cluster id (letters, then digits) is required, so
# that a functional register named spare_... still counts.
proc spare_pin {name} {
  set instance [join [lrange [split $name /] 0 end-1] /]
  return [regexp {^spare_[A-Za-z]+[0-9]+_} [lindex [split $instance /.] end]]
}
check_setup -verbose -no_clock -unconstrained_endpoints > $out/check_setup.rpt
set section ""
set expected {}
set listed {}
set stream [open $out/check_setup.rpt]
while {[gets $stream line] >= 0} {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count what]} {
    set section $what
    dict set expected $what $count
  } elseif {[string trim $line] eq ""} {
    continue
  } elseif {[regexp {^\[(WARNING|INFO) } $line]} {
    puts $line
  } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    dict lappend listed $section $name
  } else {
    error "flat: unparsed line in $out/check_setup.rpt: $line"
  }
}
close $stream
set bounded {}
set spare_pins {}
dict for {what count} $expected {
  set names [expr {[dict exists $listed $what] ? [dict get $listed $what] : {}}]
  if {[llength $names] != $count} {
    error "flat: $out/check_setup.rpt counts $count $what but lists [llength $names]"
  }
  foreach name $names {
    if {[spare_pin $name]} {
      dict incr spare_pins $what
    } elseif {[string match *unconstrained* $what] \
          && [llength [find_timing_paths -path_delay max -to [get_pins $name]]] > 0} {
      lappend bounded $name
    } else {
      lappend faults "$what: $name"
    }
  }
}
set spare_count [tcl::mathop::+ 0 {*}[dict values $spare_pins]]
progress "check_setup: [llength $bounded] endpoints bounded for setup only ([join $bounded {, }])"
progress "check_setup: $spare_count spare pins left out by name[join [lmap {what count} $spare_pins {string cat ", $count " $what}] {}]"

# Group the endpoints by where their worst path starts and ends
proc side {name} {
  if {[regexp {^([^/]+)/} $name -> instance]} {
    if {$instance in $::slices} {
      return $instance
    }
    if {$instance eq "u_phy"} {
      return phy
    }
  }
  return top
}

proc group {start end} {
  set from [side $start]
  set to [side $end]
  if {$from eq "phy"} {
    return phy
  }
  if {$from eq "top"} {
    return [expr {$to in $::slices ? "top_to_slice" : "top"}]
  }
  if {$to eq $from} {
    return slice
  }
  return [expr {$to in $::slices ? "slice_to_slice" : "slice_to_top"}]
}

set groups {top slice top_to_slice slice_to_top phy}
set rows {}
set paths_report $out/worst_paths.rpt
file delete $paths_report
set figures {}

foreach {check delay} {setup max hold min} {
  # Keep each endpoint's worst path
  set worst {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [expr {[$path_end slack] * 1e9}]
    if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
      dict set worst $end [list $slack [get_full_name [get_property $path_end startpoint]]]
    }
  }
  progress "$check: [dict size $worst] endpoints"

  # Sum up each group and list the violators
  set tally {}
  set violators [open $out/${check}_violations.tsv w]
  dict for {end item} $worst {
    lassign $item slack start
    set name [group $start $end]
    if {$slack < 0} {
      puts $violators [join [list $name [format %.3f $slack] $start $end] \t]
    }
    if {$name ni $groups} {
      lappend groups $name
    }
    dict update tally $name entry {
      if {![info exists entry]} {
        set entry [list $slack $end 0.0 0 0]
      }
      lassign $entry least least_end tns count violations
      if {$slack < $least} {
        set least $slack
        set least_end $end
      }
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr violations
      }
      set entry [list $least $least_end $tns [incr count] $violations]
    }
  }
  close $violators

  # Report each group's worst path in full
  set all_least ""
  set all_tns 0.0
  set all_violations 0
  foreach name $groups {
    if {![dict exists $tally $name]} {
      lappend rows [list $role $mode $check $name none 0.000 0]
      progress "$check $name: no endpoint"
      if {$check eq "setup"} {
        lappend faults "no setup path in group $name"
      }
      continue
    }
    lassign [dict get $tally $name] least least_end tns count violations
    set target [expr {[string first / $least_end] < 0 ? [get_ports $least_end] : [get_pins $least_end]}]
    with_output_to_variable report [list report_checks -path_delay $delay -to $target \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3]
    set reported [regexp -all -inline {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $report]
    set slacks [lmap {match value} $reported {set value}]
    if {![llength $slacks] || abs([tcl::mathfunc::min {*}$slacks] - $least) > 0.0015} {
      error "flat: unparsed $check report for $least_end: [llength $slacks] slacks, expected [format %.3f $least] ns"
    }
    set file [open $paths_report a]
    puts $file "$check, group $name, worst of $count endpoints\n"
    puts $file $report
    close $file

    lappend rows [list $role $mode $check $name [format %.3f $least] [format %.3f $tns] $violations]
    progress [format "%s %s: worst %+.3f ns at %s, TNS %.3f ns, %d of %d endpoints violate" \
      $check $name $least $least_end $tns $violations $count]
    if {$all_least eq "" || $least < $all_least} {
      set all_least $least
    }
    set all_tns [expr {$all_tns + $tns}]
    incr all_violations $violations
  }

  # Hold the capture paths to their floor
  if {$check eq "hold" && $mode eq "func"} {
    if {![dict exists $tally phy]} {
      lappend faults "no hold path from the PHY"
    } else {
      set capture_least [lindex [dict get $tally phy] 0]
      progress [format "capture hold %+.3f ns, floor %.3f ns" $capture_least $capture_hold_floor]
      if {$capture_least < $capture_hold_floor} {
        lappend faults [format "capture hold %.3f ns under the floor of %.3f ns" $capture_least $capture_hold_floor]
      }
    }
  }

  # Check the groups against the timer's own totals
  set timer_worst [worst_slack -$delay]
  set timer_tns [total_negative_slack -$delay]
  # Allow for the timer's own rounding of a sum over many endpoints
  set tns_tolerance [expr {max(0.01, 1e-5 * abs($timer_tns))}]
  if {$all_least eq "" || abs($timer_worst - $all_least) > 0.001 || abs($timer_tns - $all_tns) > $tns_tolerance} {
    error "flat: $check groups give [format %.3f $all_least] ns and TNS [format %.3f $all_tns], the timer [format %.3f $timer_worst] and [format %.3f $timer_tns]"
  }
  lappend rows [list $role $mode $check all [format %.3f $all_least] [format %.3f $all_tns] $all_violations]
  dict set figures $check [format "%s %+.3f ns (TNS %.3f, %d endpoints)" $check $all_least $all_tns $all_violations]
  if {$all_least < 0} {
    lappend faults [format "negative %s slack %.3f ns, %d endpoints" $check $all_least $all_violations]
  }
}
# Show where the port budgets count from
foreach clock [all_clocks] {
  set reference [at_mean_arrival $clock]
  if {[llength $reference] == 4} {
    progress "port budgets on [get_name $clock] count from [get_full_name [lindex $reference 3]]"
  }
}

# Write the summary and the verdict
set summary [open $out/summary.tsv w]
foreach row $rows {
  puts $summary [join $row \t]
}
close $summary
set seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
set line "flat: $role $mode $verdict, [dict get $figures setup], [dict get $figures hold],\
  [llength $unannotated] unannotated nets, $spare_count spare pins left out, $seconds s"
if {[llength $faults]} {
  append line ": " [join [lrange $faults 0 4] "; "]
  if {[llength $faults] > 5} {
    append line "; [expr {[llength $faults] - 5}] more in the log"
    foreach fault [lrange $faults 5 end] {
      progress "fault: $fault"
    }
  }
}
puts $line
if {[llength $faults]} {
  exit 1
}
