# Counter ECO on the released top

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/views.tcl
source $flow_dir/common/scan.tcl

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
run_hook eco_counters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set max_sinks 8
set eco_setup_margin 0.3

# Count the input pins on a net
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no output"
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no input"
}

proc family {inst} {
  regsub {_[0-9]+$} [[$inst getMaster] getName] {} name
  return $name
}

# Name as the plan gives it, without the escapes that the database keeps
proc plain_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the layout"
  }
  return $inst
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Record every net whose pins change, so that its wires are routed again
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc connect_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Remember the start: placement of every cell, and the fill, which goes back at the end
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
remove_fillers
puts "eco: [dict size $start_cells] cells at the start, fill removed"
global_route -start_incremental

# Read the plan
set plan_file $::env(ECO_PLAN)
set new_cells {}
set new_registers {}
set neighbours [dict create]
set named_nets [dict create]
set dropped_nets {}

proc plan_net {ref} {
  set block [ord::get_db_block]
  set kind [lindex $ref 0]
  switch $kind {
    net {
      set name [lindex $ref 1]
      if {![dict exists $::named_nets $name]} {
        dict set ::named_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $::named_nets $name]
    }
    pin {
      lassign $ref kind inst_name pin
      set iterm [[find_inst $inst_name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: no pin $inst_name/$pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_open_[llength [dict keys $::named_nets]]_$pin"]
        dict set ::named_nets [$net getName] $net
        $iterm connect $net
      }
      return $net
    }
    port {
      # Take the port's input buffer where it has one
      set net [[$block findBTerm [lindex $ref 1]] getNet]
      foreach iterm [$net getITerms] {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
          return [[output_iterm [$iterm getInst]] getNet]
        }
      }
      return $net
    }
  }
  error "eco: can't read plan reference $ref"
}

set plan [open $plan_file]
while {[gets $plan line] >= 0} {
  set words [split $line " "]
  switch [lindex $words 0] {
    register {
      # Escape the brackets as the released registers' names have them, or the extracted
      # parasitics name instances that the netlist lacks
      lassign $words kind name master
      set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
      lappend new_registers $inst
    }
    cell {
      lassign $words kind name master
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      lappend new_cells $inst
    }
    connect {
      set inst [find_inst [lindex $words 1]]
      connect_pin [$inst findITerm [lindex $words 2]] [plan_net [lrange $words 3 end]]
    }
    drive {
      set inst [find_inst [lindex $words 1]]
      set iterm [$inst findITerm [lindex $words 2]]
      if {[$iterm getNet] ne "NULL"} {
        lappend dropped_nets [$iterm getNet]
      }
      connect_pin $iterm [plan_net [lrange $words 3 end]]
    }
    neighbour {
      dict set neighbours [lindex $words 1] [lindex $words 2]
    }
    follow {
    }
    default {
      error "eco: can't read plan line: $line"
    }
  }
}
close $plan
puts "eco: [llength $new_registers] registers and [llength $new_cells] gates added from the plan"

# Remove the gates that no longer drive anything
set removed {}
set work $dropped_nets
while {[llength $work] > 0} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[catch {$net getName}]} {
    continue
  }
  if {[sink_count $net] > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [driver_iterm $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_sdf* [$master getName]] || [string match *clk* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sink_count [$iterm getNet]] > 0} {
        set driver NULL
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        lappend work [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed] cells removed as dead"

# Start each new cell beside what it connects to, from the register block outward
set anchor_x 0
set anchor_y 0
set anchors 0
foreach name [dict values $neighbours] {
  lassign [center [find_inst $name]] x y
  incr anchor_x $x
  incr anchor_y $y
  incr anchors
}
set anchor [list [expr {$anchor_x / $anchors}] [expr {$anchor_y / $anchors}]]
set movable [concat $new_registers $new_cells]
foreach inst $movable {
  $inst setLocation {*}$anchor
}
for {set pass 0} {$pass < 12} {incr pass} {
  foreach inst $movable {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [center [$other getInst]] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    }
  }
}

# Put the new registers on the reset, scan enable and clock of their neighbours.
# Each sink goes on the nearest net of the same kind with room under the fanout limit.
proc nets_like {pin neighbour} {
  return [nets_like_net [[$neighbour findITerm $pin] getNet]]
}

proc nets_like_net {net} {
  set nets [dict create]
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} {
    dict set nets [$net getName] $net
    return $nets
  }
  set parent [[input_iterm [$driver getInst]] getNet]
  set kind [family [$driver getInst]]
  foreach iterm [$parent getITerms] {
    if {[$iterm isInputSignal] && [family [$iterm getInst]] eq $kind} {
      set branch [[output_iterm [$iterm getInst]] getNet]
      if {$branch ne "NULL"} {
        dict set nets [$branch getName] $branch
      }
    }
  }
  return $nets
}

proc attach_near {inst pin candidates} {
  set best NULL
  set best_distance 0
  set here [center $inst]
  dict for {name net} $candidates {
    if {[sink_count $net] >= $::max_sinks} {
      continue
    }
    set driver [driver_iterm $net]
    set there [expr {$driver eq "NULL" ? $here : [center [$driver getInst]]}]
    set far [distance $here $there]
    if {$best eq "NULL" || $far < $best_distance} {
      set best $net
      set best_distance $far
    }
  }
  if {$best eq "NULL"} {
    return 0
  }
  connect_pin [$inst findITerm $pin] $best
  return 1
}

# Clone a branch buffer of a tree on the same parent, for the sinks that find no room
proc new_branch {neighbour pin name} {
  set branch [new_branch_of [[$neighbour findITerm $pin] getNet] $name]
  [lindex $::new_cells end] setLocation {*}[center $neighbour]
  return $branch
}

proc new_branch_of {net name} {
  set driver [driver_iterm $net]
  set buffer [$driver getInst]
  set parent [[input_iterm $buffer] getNet]
  if {[sink_count $parent] >= $::max_sinks} {
    error "eco: the parent [$parent getName] of [$net getName] is full"
  }
  set clone [odb::dbInst_create [ord::get_db_block] [$buffer getMaster] $name]
  connect_pin [input_iterm $clone] $parent
  set branch [odb::dbNet_create [ord::get_db_block] ${name}_net]
  connect_pin [output_iterm $clone] $branch
  $clone setLocation {*}[center $buffer]
  lappend ::new_cells $clone
  lappend ::movable $clone
  puts "eco: new branch $name on [$parent getName], a [[$buffer getMaster] getName] like [$buffer getName]"
  return $branch
}

set leaf_count 0
set reset_count 0
set enable_count 0
foreach domain {clk other} {
  set group {}
  foreach inst $new_registers {
    set neighbour [find_inst [dict get $neighbours [plain_name [$inst getName]]]]
    set on_clk [string match *_clk [[[$neighbour findITerm CLK] getNet] getName]]
    if {($domain eq "clk") == $on_clk} {
      lappend group $inst
    }
  }
  if {[llength $group] == 0} {
    continue
  }

  # Fill new leaves of up to eight sinks, each beside the leaf of its first neighbour, and
  # place the group's registers together around it
  set leaf NULL
  set on_leaf 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $group] {
    set neighbour [find_inst [dict get $neighbours [plain_name [$inst getName]]]]
    if {$leaf eq "NULL" || $on_leaf >= $max_sinks} {
      incr leaf_count
      set leaf [new_branch $neighbour CLK eco_clock_leaf_$leaf_count]
      set on_leaf 0
    }
    connect_pin [$inst findITerm CLK] $leaf
    incr on_leaf

    # Reset and scan enable from the neighbour's trees
    set reset_nets [nets_like RESET_B $neighbour]
    if {![attach_near $inst RESET_B $reset_nets]} {
      incr reset_count
      connect_pin [$inst findITerm RESET_B] [new_branch $neighbour RESET_B eco_reset_branch_$reset_count]
    }
    set enable_nets [nets_like SCE $neighbour]
    if {![attach_near $inst SCE $enable_nets]} {
      incr enable_count
      connect_pin [$inst findITerm SCE] [new_branch $neighbour SCE eco_scan_enable_branch_$enable_count]
    }
  }
}
puts "eco: $leaf_count new clock leaves, $reset_count new reset branches, $enable_count new scan enable branches"

# Place each new leaf at the middle of its sinks
foreach inst $new_cells {
  if {![string match eco_clock_leaf_* [$inst getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[output_iterm $inst] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Name the clock port behind a flop, through buffers, inverters, gates and muxes
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return none
    }
    set source [$driver getInst]
    if {[[$source getMaster] isBlock]} {
      return "[$source getName]/[[$driver getMTerm] getName]"
    }
    set next NULL
    foreach pin {A0 CLK A} {
      if {[$source findITerm $pin] ne "NULL"} {
        set next [$source findITerm $pin]
        break
      }
    }
    if {$next eq "NULL"} {
      return none
    }
    set net [$next getNet]
  }
  return none
}

# Stitch each new register into the chain ahead of the nearest released flop of its clock
set stitched {}
foreach inst $new_registers {
  set neighbour [find_inst [dict get $neighbours [plain_name [$inst getName]]]]
  set source [clock_root $neighbour]
  if {$source eq "none"} {
    error "eco: no clock port behind [$neighbour getName]"
  }
  set here [center $inst]
  set best NULL
  set best_distance 0
  foreach candidate [scan_flops] {
    if {$candidate eq $inst || [lsearch -exact $new_registers $candidate] >= 0} {
      continue
    }
    if {[regexp {\.stage\\?\[} [$candidate getName]] || ![string match u_regs.* [$candidate getName]]} {
      continue
    }
    set far [distance $here [center $candidate]]
    if {($best eq "NULL" || $far < $best_distance) && [clock_root $candidate] eq $source} {
      set best $candidate
      set best_distance $far
    }
  }
  if {$best eq "NULL"} {
    error "eco: no released flop of $source near [$inst getName] to stitch ahead of"
  }
  set scan_in [[$best findITerm SCD] getNet]
  connect_pin [$inst findITerm SCD] $scan_in
  connect_pin [$best findITerm SCD] [output_net $inst Q]
  touch [output_net $inst Q]
  lappend stitched "[$inst getName] ahead of [$best getName]"
}
puts "eco: [llength $stitched] registers stitched into the chains"
foreach line $stitched {
  puts "eco:   $line"
}

# Split a net that the change took over the fanout limit. The new sinks beyond the limit go
# behind a buffer, and the buffer's own net is checked in the next pass.
set split 0
set again 1
while {$again} {
  set again 0
  dict for {name net} $touched {
    if {[catch {$net getName}] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set sinks [sink_count $net]
    if {$sinks <= $max_sinks} {
      continue
    }
    set fresh {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $movable [$iterm getInst]] >= 0} {
        lappend fresh $iterm
      }
    }
    set kept [expr {$sinks - [llength $fresh]}]
    if {$kept >= $max_sinks} {
      # Move the new sinks to a sibling branch of the same signal
      set iterm [lindex $fresh 0]
      set driver [driver_iterm $net]
      if {$driver eq "NULL" || [family [$driver getInst]] ni {sg13g2_buf sg13g2_inv}} {
        error "eco: $name has $sinks sinks, $kept of them released, and no buffer tree"
      }
      set siblings [nets_like_net $net]
      dict unset siblings [$net getName]
      if {![attach_near [$iterm getInst] [[$iterm getMTerm] getName] $siblings]} {
        incr split
        connect_pin $iterm [new_branch_of $net eco_split_$split]
      }
      set again 1
      break
    }
    set count [expr {min([llength $fresh], $sinks - $max_sinks + 1)}]
    set moved {}
    foreach iterm [lrange $fresh 0 [expr {$count - 1}]] {
      lappend moved [get_pins [string map {\\[ \\[ \\] \\] [ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
    incr split
    insert_buffer -buffer_cell $port_buffer_cell -load_pins $moved -buffer_name eco_split_$split -net_name eco_split_net_$split
    set driver [driver_iterm [[lindex $fresh 0] getNet]]
    if {$driver eq "NULL" || [$driver getInst] eq [[driver_iterm $net] getInst]} {
      error "eco: the split buffer of $name was not made"
    }
    set buffer [$driver getInst]
    lappend new_cells $buffer
    lappend movable $buffer
    set sum_x 0
    set sum_y 0
    foreach iterm $fresh {
      lassign [center [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $fresh]}] [expr {$sum_y / [llength $fresh]}]
    touch [[output_iterm $buffer] getNet]
    touch $net
    set again 1
    break
  }
}
puts "eco: $split nets over the fanout limit split"

# Legalize the new cells in free sites with every released cell locked
proc place_new_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    } elseif {![[$inst getMaster] isFiller]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name]} {
      $inst setPlacementStatus [lindex [dict get $::start_cells $name] 2]
    }
  }
  check_placement -verbose
}
place_new_cells

# Hold the released cells to their places
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [$inst getLocation] ne [lindex [dict get $start_cells $name] 0]} {
    incr moved
    puts "eco: $name moved"
  }
}
if {$moved > 0} {
  error "eco: $moved released cells moved"
}

# Route the touched nets again
set rerouted 0
dict for {name net} $touched {
  if {[catch {$net getName}]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
connect_supplies
global_route -end_incremental
detailed_route -output_drc $out/reports/eco_counters_drc.rpt -verbose 1

# Mend slew, load and setup on the extracted wires. The released layout meets them, so only
# the new and changed paths are repaired. The new 32-bit increment is a ripple chain, and
# sign-off's extraction read it 0.125 ns slower than this session, hence the margin.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
extract_for_timing $platform_dir/rcx_patterns.rules $out/eco_repair.spef
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
place_new_cells

# Route every net of a new cell again, since the placer may have moved the cell under its wires
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || [[$inst getMaster] isFiller]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      touch $net
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $out/reports/eco_counters_drc.rpt -verbose 1
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [[$inst getMaster] getName] ne [dict get $masters $name]} {
    incr resized
    puts "eco: released cell $name resized to [[$inst getMaster] getName]"
  }
}
puts "eco: $resized released cells resized by the repair"
puts "eco: [check_antennas -report_file $out/reports/eco_counters_antenna.rpt] nets over the antenna rules"

# Fill the rows again. A fill cell that stands where a released one stood, with its master,
# takes that one's name, so that only the fill in the gaps that the change took is new.
filler_placement $fill_cells
set released_fill [dict create]
dict for {name start} $start_cells {
  if {[string match FILLER_* $name]} {
    dict set released_fill [lindex $start 0] $name
  }
}
set fill_index 0
set renamed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    incr fill_index
    $inst rename eco_fill_$fill_index
    lappend renamed $inst
  }
}
set restored 0
foreach inst $renamed {
  set location [$inst getLocation]
  if {[dict exists $released_fill $location]} {
    set name [dict get $released_fill $location]
    if {[lindex [dict get $start_cells $name] 3] eq [[$inst getMaster] getName]} {
      $inst rename $name
      incr restored
    }
  }
}
puts "eco: [llength $renamed] fill cells placed, $restored of them where released ones stood"
connect_supplies
check_placement -verbose

# Count what changed against the start
set added 0
set kept 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    incr kept
  } else {
    incr added
  }
}
set gone [expr {[dict size $start_cells] - $kept}]
set report [open $out/reports/eco_counters_changes.txt w]
foreach name [dict keys $start_cells] {
  if {[$block findInst $name] eq "NULL"} {
    puts $report "removed $name"
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    puts $report "added [$inst getName] [[$inst getMaster] getName]"
  }
}
close $report
puts "eco: $added cells added and $gone removed against the start (fill included), $rerouted nets routed again"

# Hold the released cells to their places once more, after the repair
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [$inst getLocation] ne [lindex [dict get $start_cells $name] 0]} {
    error "eco: $name moved"
  }
}

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# Time the extracted layout
extract_for_timing $platform_dir/rcx_patterns.rules $out/final.spef
report_corners eco_counters
