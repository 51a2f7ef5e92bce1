# Floorplan and scan check

set root [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
source $root/flow/$level/config.tcl
if {[info exists ::env(SETTINGS)] && $::env(SETTINGS) ne ""} {
  source $::env(SETTINGS)
}

# Targets of the specification for each level
if {$level eq "slice"} {
  set top_signal_layer Metal5
  set top_supply_layer TopMetal1
  set supply_pin_layer TopMetal1
  set planned_chains 2
  set related_clocks {clk}
} else {
  set top_signal_layer TopMetal1
  set top_supply_layer TopMetal2
  set supply_pin_layer TopMetal2
  set planned_chains 8
  set related_clocks {clk cfg_clk}
}
set max_placed_utilization 0.75

set failures 0
set checks 0
proc check {ok message} {
  incr ::checks
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

# Read the abstracts and the placed layout
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
foreach lef $block_lefs {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Sum cell and row areas, leaving out fill
proc utilization {} {
  set cells 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![$master isFiller]} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set rows 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy]}]
  }
  if {$rows == 0.0} {
    return 0.0
  }
  return [expr {$cells / $rows}]
}

proc find_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Name the layers of a wire or via shape
proc box_layers {box} {
  if {![$box isVia]} {
    return [list [[$box getTechLayer] getName]]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Name up to two examples for a message
proc such_as {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return ", such as [join [lrange $items 0 1] {, }]"
}

proc center_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc center_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# Return the side of a macro that its signal pins lie on
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + [center_x $pin]}]
    set sum_y [expr {$sum_y + [center_y $pin]}]
    incr count
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set distances [list \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
  set side south
  set best inf
  foreach {name distance} $distances {
    if {$distance < $best} {
      set best $distance
      set side $name
    }
  }
  return $side
}

# Count the row area in a strip in front of a macro's pins
proc rows_in_front {inst side depth} {
  set box [$inst getBBox]
  set reach [expr {round($depth * $::dbu)}]
  switch $side {
    south {set strip [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]]}
    north {set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]]}
    west {set strip [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]}
    east {set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]}
  }
  lassign $strip x1 y1 x2 y2
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set rbox [$row getBBox]
    set dx [expr {min([$rbox xMax], $x2) - max([$rbox xMin], $x1)}]
    set dy [expr {min([$rbox yMax], $y2) - max([$rbox yMin], $y1)}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + double($dx) * $dy}]
    }
  }
  return [expr {$area / (double($x2 - $x1) * ($y2 - $y1))}]
}

# Follow a net through buffers and inverters to the next loads, each with its count of inversions
proc loads_through {net {inversions 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind]} {
      set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
      if {[$output getNet] ne "NULL"} {
        lappend loads {*}[loads_through [$output getNet] [expr {$inversions + ($kind eq "inv")}]]
      }
    } else {
      lappend loads [list $iterm $inversions]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list $bterm $inversions]
    }
  }
  return $loads
}

# Keep the loads that see the net's own polarity
proc loads_through_buffers {net} {
  set loads {}
  foreach load [loads_through $net] {
    lassign $load object inversions
    if {$inversions % 2 == 0} {
      lappend loads $object
    }
  }
  return $loads
}

# Name the clock source of a flop through gates, test muxes in function and buffers
proc clock_domain {inst} {
  set iterm [$inst findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return none
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] isBlock]} {
      return "[$cell getName]/[[$driver getMTerm] getName]"
    }
    set next ""
    foreach pin {A0 CLK A} {
      if {[$cell findITerm $pin] ne "NULL"} {
        set next [$cell findITerm $pin]
        break
      }
    }
    if {$next eq ""} {
      return none
    }
    set iterm $next
  }
}

# Tell whether a shift path from one flop to the next stays in related clocks or enters a synchronizer
proc safe_shift {previous flop} {
  set from [clock_domain $previous]
  set to [clock_domain $flop]
  if {$from eq $to || ($from in $::related_clocks && $to in $::related_clocks)} {
    return 1
  }
  if {![regexp {\.stage\\?\[0\\?\]} [$flop getName]]} {
    return 0
  }
  set net [[$flop findITerm D] getNet]
  return [expr {$net ne "NULL" && $net eq [[$previous findITerm Q] getNet]}]
}

# Walk a chain from a net, returning its flops and where it ends
proc trace_chain {net} {
  set flops {}
  set seen {}
  while {1} {
    set next {}
    set ends {}
    foreach load [loads_through_buffers $net] {
      if {[string match *dbBTerm* $load]} {
        lappend ends [$load getName]
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        lappend next [$load getInst]
      } elseif {[[[$load getInst] getMaster] isBlock] && [string match scan_in* [[$load getMTerm] getName]]} {
        lappend ends "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
    if {[llength $next] == 0} {
      return [list $flops $ends]
    }
    if {[llength $next] > 1} {
      return [list $flops [list "branch at [[lindex $flops end] getName]"]]
    }
    set flop [lindex $next 0]
    if {[dict exists $seen [$flop getName]]} {
      return [list $flops [list "loop at [$flop getName]"]]
    }
    dict set seen [$flop getName] 1
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      return [list $flops {}]
    }
  }
}

# Outline and placement
puts "check: $level from $::env(DEF)"
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
check [expr {$unplaced == 0}] "every instance is placed ($unplaced unplaced)"

set placed_utilization [utilization]
check [expr {$placed_utilization <= $max_placed_utilization}] \
  [format "placed utilization %.1f%% is at most %.0f%%" [expr {100 * $placed_utilization}] [expr {100 * $max_placed_utilization}]]

# Macros inside the die and off the cells' halos
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[[$inst getMaster] isCore]} {
    lappend cells $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  check [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}] \
    "[$macro getName] lies inside the die"
}
foreach macro $macros {
  set halo [expr {round($macro_halo * $dbu)}]
  if {[string match sensor_rx_phy [[$macro getMaster] getName]]} {
    set halo [expr {round($phy_keepout * $dbu)}]
  }
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach cell $cells {
    if {[overlaps [$cell getBBox] $x1 $y1 $x2 $y2]} {
      incr intruders
    }
  }
  check [expr {$intruders == 0}] "no cell within [format %.0f [um $halo]] um of [$macro getName] ($intruders found)"
}

# Memory pins face placeable rows
foreach macro $macros {
  if {[lsearch -exact $sram_macros [[$macro getMaster] getName]] < 0} {
    continue
  }
  set side [pin_side $macro]
  set share [rows_in_front $macro $side [expr {$macro_halo + 20.0}]]
  check [expr {$share > 0.3}] "[$macro getName] faces its pins $side to the logic ([format %.0f [expr {100 * $share}]]% rows)"
}

# Signal pins on the north edge
set wrong_edge {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] != [$die yMax]} {
        lappend wrong_edge [$bterm getName]
      }
      if {[[$box getTechLayer] getName] ne $pin_layer} {
        lappend wrong_layer [$bterm getName]
      }
    }
  }
}
check [expr {[llength $wrong_edge] == 0}] "every signal pin is on the north edge ([join [lrange $wrong_edge 0 4] {, }])"
check [expr {[llength $wrong_layer] == 0}] "every signal pin is on $pin_layer ([join [lrange $wrong_layer 0 4] {, }])"

# Routing layers of the flow and the grid
set max_layer [[$tech findLayer $max_routing_layer] getRoutingLevel]
set allowed_layer [[$tech findLayer $top_signal_layer] getRoutingLevel]
check [expr {$max_layer <= $allowed_layer}] "signal routing stops at $max_routing_layer, within $top_signal_layer"
set allowed_supply [[$tech findLayer $top_supply_layer] getRoutingLevel]
set high_supply {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      foreach name [box_layers $box] {
        set layer [$tech findLayer $name]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $allowed_supply} {
          lappend high_supply [$net getName]/$name
        }
      }
    }
  }
}
check [expr {[llength $high_supply] == 0}] "no supply wire above $top_supply_layer ([join [lsort -unique $high_supply] {, }])"
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  check [expr {$layers eq $supply_pin_layer}] "$net_name pins are on $supply_pin_layer ($layers)"
}

# Scan chains
# Spare flops are left out by their leaf name, spare_<cluster>_<cell>, and counted apart. The
# cluster id (letters, then digits) is required, so that a functional register named spare_... is
# still held to the scan rules.
proc is_spare {name} {
  return [regexp {^spare_[A-Za-z]+[0-9]+_} [lindex [split $name /.] end]]
}
set scan_flops {}
set plain_flops {}
set spare_flops {}
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[string match sg13g2_sdf* $master] && [is_spare [$cell getName]]} {
    dict set spare_flops [$cell getName] 0
  } elseif {[string match sg13g2_sdf* $master]} {
    dict set scan_flops [$cell getName] 0
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain_flops [$cell getName]
  }
}
check [expr {[llength $plain_flops] == 0}] "every flop has its scan twin ([llength $plain_flops] plain[such_as $plain_flops])"

set enable_net [[$block findBTerm $scan_enable_port] getNet]
set enabled {}
set spare_enabled {}
foreach load [loads_through_buffers $enable_net] {
  if {![string match *dbITerm* $load] || [[$load getMTerm] getName] ne "SCE"} {
    continue
  }
  set name [[$load getInst] getName]
  if {[dict exists $scan_flops $name]} {
    dict set enabled $name 1
  } elseif {[dict exists $spare_flops $name]} {
    dict set spare_enabled $name 1
  }
}
set unreached {}
foreach name [dict keys $scan_flops] {
  if {![dict exists $enabled $name]} {
    lappend unreached $name
  }
}
check [expr {[dict size $enabled] == [dict size $scan_flops]}] \
  "$scan_enable_port reaches every scan flop ([dict size $enabled] of [dict size $scan_flops][such_as $unreached])"

set chain_count 0
for {set k 0} {$k < $scan_chains} {incr k} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL"} {
    check 0 "scan_in\[$k\] exists"
    continue
  }
  lassign [trace_chain [$bterm getNet]] flops ends
  set start "scan_in\[$k\]"

  # Top chains enter their slice first, as the RTL wires it, and leave it into top flops
  if {$level eq "top"} {
    set slice [$block findInst u_slice[expr {$k / $slice_chains}]]
    set index [expr {$k % $slice_chains}]
    set slice_in "[$slice getName]/scan_in\[$index\]"
    check [expr {[llength $flops] == 0 && $ends eq [list $slice_in]}] "scan_in\[$k\] feeds $slice_in alone ([join $ends {, }])"
    set start "[$slice getName]/scan_out\[$index\]"
    set net [[$slice findITerm "scan_out\[$index\]"] getNet]
    set flops {}
    set ends {}
    if {$net ne "NULL"} {
      lassign [trace_chain $net] flops ends
    }
  }
  set expected "scan_out\[$k\]"
  check [expr {$expected in $ends}] "chain $k runs from $start through [llength $flops] flops to $expected ([join $ends {, }])"
  if {[llength $flops] > 0} {
    set last [[lindex $flops end] getName]
    check [expr {![regexp {\.stage\\?\[0\\?\]} $last]}] "chain $k does not end on a synchronizer's first stage ($last)"
    incr chain_count
  }
  set unsafe {}
  set previous ""
  foreach flop $flops {
    if {[dict exists $spare_flops [$flop getName]]} {
      dict incr spare_flops [$flop getName]
    } else {
      dict incr scan_flops [$flop getName]
    }
    if {$previous ne "" && ![safe_shift $previous $flop]} {
      lappend unsafe [$flop getName]
    }
    set previous $flop
  }
  check [expr {[llength $unsafe] == 0}] \
    "chain $k changes clock domain only into a synchronizer ([llength $unsafe] other changes[such_as $unsafe])"
}
check [expr {$chain_count == $planned_chains}] "$chain_count chains, $planned_chains planned"
set missed 0
set repeated 0
set examples {}
dict for {name count} $scan_flops {
  if {$count == 0} {
    incr missed
    lappend examples $name
  } elseif {$count > 1} {
    incr repeated
    lappend examples $name
  }
}
check [expr {$missed == 0 && $repeated == 0}] \
  "every scan flop is on exactly one chain ($missed missed, $repeated repeated[such_as $examples])"
set spare_chained [dict keys [dict filter $spare_flops value {[1-9]*}]]
check [expr {[dict size $spare_enabled] == 0 && [llength $spare_chained] == 0}] \
  "[dict size $spare_flops] spare flops left out by name, none on $scan_enable_port or a chain\
  ([dict size $spare_enabled] on $scan_enable_port, [llength $spare_chained] on chains[such_as [concat [dict keys $spare_enabled] $spare_chained]])"

source $root/scripts/check_floorplan_$level.tcl

# Spare clusters and their distance to the logic
if {[info exists ::env(SPARE_DISTANCE)] && $::env(SPARE_DISTANCE) ne ""} {
  source $root/scripts/check_spares.tcl
}

puts "check: $checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
exit 0
