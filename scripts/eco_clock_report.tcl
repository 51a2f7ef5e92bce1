# Clock arrival of the ECO's new leaves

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
extract_for_timing $platform_dir/rcx_patterns.rules $out/eco_clock_$corner.spef
source $flow_dir/common/insertion.tcl

set window [expr {[info exists ::env(LEAF_WINDOW)] ? $::env(LEAF_WINDOW) : 0.1}]
set scene [scene_name $corner]
set block [ord::get_db_block]

proc driven_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_pin {iterm} {
  return [get_pins "[string map {\\[ \\[ \\] \\] [ \\[ ] \\]} [[$iterm getInst] getName]]/CLK"]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Compare each new leaf's sinks with the sinks of the leaves on the same parent net
set leaves 0
set failed 0
foreach inst [$block getInsts] {
  if {![string match eco_clock_leaf_* [$inst getName]]} {
    continue
  }
  incr leaves
  set net [output_net $inst]
  set parent NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set parent [$iterm getNet]
    }
  }
  set first_sink [clock_pin [lindex [driven_sinks $net] 0]]
  set clock [get_name [lindex [get_property $first_sink clocks] 0]]
  set own {}
  foreach iterm [driven_sinks $net] {
    lappend own [pin_clock_arrival [clock_pin $iterm] $clock $scene]
  }
  set others {}
  set sibling_count 0
  foreach iterm [$parent getITerms] {
    set sibling [$iterm getInst]
    if {![$iterm isInputSignal] || $sibling eq $inst} {
      continue
    }
    set sibling_net [output_net $sibling]
    if {$sibling_net eq "NULL"} {
      continue
    }
    incr sibling_count
    foreach sink [driven_sinks $sibling_net] {
      lappend others [pin_clock_arrival [clock_pin $sink] $clock $scene]
    }
  }
  if {[llength $own] == 0 || [llength $others] == 0} {
    puts "eco_clock: FAIL [$inst getName] has no sinks or no sibling sinks to compare"
    incr failed
    continue
  }
  set difference [expr {[mean $own] - [mean $others]}]
  set verdict [expr {abs($difference) <= $window ? "ok" : "off"}]
  puts [format "eco_clock: %s on %s (%s), %d sinks at %.3f to %.3f ns, %d sibling leaves' %d sinks at %.3f to %.3f ns, means differ by %+.3f ns, %s" \
    [$inst getName] [$parent getName] $clock [llength $own] [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own] \
    $sibling_count [llength $others] [tcl::mathfunc::min {*}$others] [tcl::mathfunc::max {*}$others] $difference $verdict]
  if {$verdict ne "ok"} {
    incr failed
  }
}
if {$leaves == 0} {
  puts "eco_clock: FAIL no new clock leaf in $::env(DEF)"
  exit 1
}
if {$failed > 0} {
  puts "eco_clock: FAIL $failed of $leaves new leaves differ from their siblings by more than $window ns at the $corner corner"
  exit 1
}
puts "eco_clock: PASS $leaves new leaves within $window ns of their siblings at the $corner corner"
