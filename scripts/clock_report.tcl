# Clock skew and insertion report

source [file join [file dirname [info script]] .. flow $::env(LEVEL) config.tcl]
set ::env(OUT) [expr {[info exists ::env(OUT)] ? $::env(OUT) : [file dirname $::env(DEF)]}]
source [file join [file dirname [info script]] .. flow common setup.tcl]
source $flow_dir/common/views.tcl

read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$out/reports/clock.rpt"}]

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

set lead_min [expr {[info exists ::env(LEAD_MIN)] ? $::env(LEAD_MIN) : 0.5}]
set lead_max [expr {[info exists ::env(LEAD_MAX)] ? $::env(LEAD_MAX) : 0.8}]

# Split the clock pins into registers and memories
# Spare flops have their clock tied low, so they are left out by name and counted apart. Any
# other register clock pin without an arrival fails the report.
set registers {}
set memories {}
set spares 0
set unclocked {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[regexp {^spare_[A-Za-z]+[0-9]+_} [$inst getName]]} {
    incr spares
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || [string match -nocase "*inf" $arrival]} {
    if {![[$inst getMaster] isBlock]} {
      lappend unclocked [get_full_name $pin]
    }
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    lappend memories [list [get_full_name $pin] $arrival]
  } else {
    lappend registers [list [get_full_name $pin] $arrival]
  }
}
if {[llength $registers] == 0} {
  puts "clock: no register clock pin has an arrival"
  exit 1
}

# Sum up the registers
set times [lmap item $registers {lindex $item 1}]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set first [tcl::mathfunc::min {*}$times]
set last [tcl::mathfunc::max {*}$times]
set sorted [lsort -real -index 1 $registers]

set report [open $report_file w]
puts $report [format "%-20s %10s" "registers" [llength $registers]]
puts $report [format "%-20s %10.3f ns  %s" "earliest" $first [lindex $sorted 0 0]]
puts $report [format "%-20s %10.3f ns  %s" "latest" $last [lindex $sorted end 0]]
puts $report [format "%-20s %10.3f ns" "mean insertion" $mean]
puts $report [format "%-20s %10.3f ns" "register spread" [expr {$last - $first}]]

# Set each memory pin against the register mean
set faults 0
puts $report ""
puts $report [format "%-50s %10s %10s" "memory clock pin" "arrival" "lead"]
foreach item [lsort -index 0 $memories] {
  lassign $item name arrival
  set lead [expr {$mean - $arrival}]
  set mark ""
  if {$lead < $lead_min || $lead > $lead_max} {
    set mark "  outside $lead_min to $lead_max ns"
    incr faults
  }
  puts $report [format "%-50s %10.3f %10.3f%s" $name $arrival $lead $mark]
}
puts $report ""
close $report
report_clock_skew -digits 3 >> $report_file
report_clock_latency -digits 3 >> $report_file

# Average the port registers by their RTL names, which buffering in the layout leaves alone
set port_patterns [expr {[info exists ::env(PORT_REGISTERS)] ? $::env(PORT_REGISTERS) : {in_* result_*}}]
set port_times {}
foreach item $registers {
  lassign $item name arrival
  foreach pattern $port_patterns {
    if {[string match $pattern $name]} {
      lappend port_times $arrival
      break
    }
  }
}
set port_mean [expr {[llength $port_times] ? [tcl::mathop::+ {*}$port_times] / [llength $port_times] : 0.0}]

set leads [lmap item $memories {expr {$mean - [lindex $item 1]}}]
puts [format "clock: %d registers, insertion %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
  [llength $registers] $first $last $mean [expr {$last - $first}]]
puts [format "clock: %d port registers, mean %.3f ns" [llength $port_times] $port_mean]
if {[llength $leads] > 0} {
  puts [format "clock: %d memory pins lead the registers by %.3f to %.3f ns" \
    [llength $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}
puts "clock: $spares spare flops left out by name"
puts "clock: report in $report_file"
if {[llength $unclocked] > 0} {
  puts "clock: FAIL, [llength $unclocked] register clock pins have no clock arrival, such as [lindex $unclocked 0]"
  exit 1
}
if {$faults > 0 || [llength $memories] == 0} {
  puts "clock: FAIL, [expr {$faults > 0 ? "$faults memory pins outside the lead window" : "no memory clock pin found"}]"
  exit 1
}

# Hold the register and port register means to a reference layout's, where one is given
if {[info exists ::env(REFERENCE_REPORT)]} {
  set source [open $::env(REFERENCE_REPORT)]
  set reference [read $source]
  close $source
  if {![regexp {clock: \d+ registers, .* mean ([0-9.]+) ns, spread} $reference -> reference_mean] ||
      ![regexp {clock: (\d+) port registers, mean ([0-9.]+) ns} $reference -> reference_ports reference_port_mean]} {
    puts "clock: FAIL, no register means in $::env(REFERENCE_REPORT)"
    exit 1
  }
  set mean_limit $::env(MEAN_TOLERANCE)
  set port_limit $::env(PORT_TOLERANCE)
  set mean_shift [expr {$mean - $reference_mean}]
  set port_shift [expr {$port_mean - $reference_port_mean}]
  puts [format "clock: register mean %.3f ns against %.3f ns, %+.3f ns (limit %.2f ns)" $mean $reference_mean $mean_shift $mean_limit]
  puts [format "clock: port register mean %.3f ns against %.3f ns, %+.3f ns (limit %.2f ns)" $port_mean $reference_port_mean $port_shift $port_limit]
  if {[llength $port_times] == 0 || [llength $port_times] != $reference_ports} {
    puts "clock: FAIL, [llength $port_times] port registers against $reference_ports in the reference"
    exit 1
  }
  if {abs($mean_shift) > $mean_limit || abs($port_shift) > $port_limit} {
    puts "clock: FAIL, a register mean moved beyond its limit"
    exit 1
  }
}
puts "clock: PASS"
