# Metal-only fix of the write-data reset

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/views.tcl

read_db $::env(METAL_START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
run_hook metal

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_loads 8
set fix_layers Metal2-Metal3
set held_level 4
set problems {}
set access_margin 3.0
set pin_clearance 0.3
set detour_reach 10.0
set held_margin 0.3

proc um {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

proc overlaps {box x1 y1 x2 y2} {
  lassign $box bx1 by1 bx2 by2
  return [expr {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Layers that a via shape covers: its cut and both metals
set via_layer_names [dict create]
proc via_layers {via} {
  set name [$via getName]
  if {![dict exists $::via_layer_names $name]} {
    set layers {}
    foreach box [$via getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
    dict set ::via_layer_names $name [lsort -unique $layers]
  }
  return [dict get $::via_layer_names $name]
}

# Record every net's shapes by layer, special wires included
proc wiring_by_layer {} {
  set wiring [dict create]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set shapes [odb::dbWireShapeItr]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        set box "[$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          foreach layer [via_layers $via] {
            dict lappend wiring [list $layer $name] "[$via getName] $box"
          }
        } else {
          dict lappend wiring [list [[$shape getTechLayer] getName] $name] $box
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set box "[$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          foreach layer [via_layers $via] {
            dict lappend wiring [list $layer $name] "special [$via getName] $box"
          }
        } else {
          dict lappend wiring [list [[$sbox getTechLayer] getName] $name] "special $box"
        }
      }
    }
  }
  dict for {key shapes} $wiring {
    dict set wiring $key [lsort $shapes]
  }
  return $wiring
}

# Record the start
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set start_wiring [wiring_by_layer]
puts "metal: [dict size $start_cells] cells at the start, fill included"

# Find the write-data flops
set flops {}
set bits {}
foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_sdfrbpq_1" u_regs.w_data*] {
  if {[regexp {^u_regs\.w_data\[([0-9]+)\]} [get_full_name $cell] -> bit]} {
    lappend flops [sta::sta_to_db_inst $cell]
    lappend bits $bit
  }
}
if {[llength $flops] != 32 || [llength [lsort -unique -integer $bits]] != 32} {
  error "metal: found [llength $flops] write-data flops, bits [lsort -integer $bits]"
}

# Group their reset pins by the branch that drives them
set branches [dict create]
set moving {}
foreach flop $flops {
  set pin [$flop findITerm RESET_B]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "metal: [$flop getName] has no reset net"
  }
  dict lappend branches [$net getName] $pin
  lappend moving $pin
}
puts "metal: 32 write-data flops on [dict size $branches] reset branches"

# Timing pin of a cell pin, by the database name, whose brackets are escaped as the timer wants
proc timing_pin {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    error "metal: [[$iterm getInst] getName] matches [llength $pin] timing pins"
  }
  return $pin
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Highest routing level of a net's wiring, vias counted by their upper metal
proc wire_top_level {net} {
  set wire [$net getWire]
  set level 0
  if {$wire eq "NULL"} {
    return $level
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[$shape getTechVia] getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    set level [expr {max($level, [$layer getRoutingLevel])}]
  }
  return $level
}

# Reset pins that a branch still feeds once the write-data pins are gone, through its buffers
proc reset_endpoints {net leaving} {
  set endpoints {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [lsearch -exact $leaving $iterm] >= 0} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        lappend endpoints [timing_pin $iterm]
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $endpoints
}

# Worst recovery or removal slack over a set of reset pins
proc worst_reset_slack {pins kind} {
  set worst ""
  set where ""
  foreach pin $pins {
    set slack [get_property $pin slack_$kind]
    if {[string is double -strict $slack] && $slack < 1e20 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
      set where [get_full_name $pin]
    }
  }
  if {$worst eq ""} {
    return "unconstrained"
  }
  return "[format %.3f $worst] ns at $where"
}

proc report_branches {when} {
  set file $::out/reports/metal_reset_$when.rpt
  close [open $file w]
  dict for {name endpoints} $::branch_endpoints {
    if {[llength $endpoints] == 0} {
      puts "metal: $when, branch $name keeps no reset pin"
      continue
    }
    puts "metal: $when, branch $name, [llength $endpoints] reset pins, recovery [worst_reset_slack $endpoints max],\
      removal [worst_reset_slack $endpoints min]"
    report_checks -path_delay max -to $endpoints -digits 3 -format full_clock >> $file
    report_checks -path_delay min -to $endpoints -digits 3 -format full_clock >> $file
  }
}

# Time the reset branches on the extracted start
set branch_endpoints [dict create]
dict for {name pins} $branches {
  dict set branch_endpoints $name [reset_endpoints [$block findNet $name] $moving]
}
extract_for_timing $platform_dir/rcx_patterns.rules $out/reports/metal_start.spef
report_corners metal_start
set write_data_pins [lmap pin $moving {timing_pin $pin}]
puts "metal: before, write-data reset pins, recovery [worst_reset_slack $write_data_pins max],\
  removal [worst_reset_slack $write_data_pins min]"
report_branches before

# Take the free tie-high cells nearest the register block, one for every eight pins
set sum_x 0
set sum_y 0
foreach flop $flops {
  lassign [center $flop] x y
  incr sum_x $x
  incr sum_y $y
}
set block_center [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
set candidates {}
foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_tiehi" spare_*_free_hi_*] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst findITerm L_HI] getNet] ne "NULL"} {
    continue
  }
  lassign [center $inst] x y
  set far [expr {abs($x - [lindex $block_center 0]) + abs($y - [lindex $block_center 1])}]
  lappend candidates [list $far $inst]
}
set tie_count [expr {([llength $moving] + $tie_loads - 1) / $tie_loads}]
if {[llength $candidates] < $tie_count} {
  error "metal: [llength $candidates] free tie-high cells, $tie_count needed"
}
set ties [lmap item [lrange [lsort -real -index 0 $candidates] 0 [expr {$tie_count - 1}]] {lindex $item 1}]

# Cut the pins into groups of neighbours along the block and give them to the ties in the same
# order from west to east, which keeps the wires from crossing each other
set by_x [lsort -integer -index 0 [lmap pin $moving {list [lindex [center [$pin getInst]] 0] $pin}]]
set ties [lsort -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} $ties]
set group_size [expr {([llength $moving] + $tie_count - 1) / $tie_count}]
set assignment {}
for {set k 0} {$k < $tie_count} {incr k} {
  set group [lrange $by_x [expr {$k * $group_size}] [expr {($k + 1) * $group_size - 1}]]
  lappend assignment [lindex $ties $k] [lmap item $group {lindex $item 1}]
}

# Trim the branches that reach the held layers, and route the others again
set trimmed {}
set rerouted {}
dict for {name pins} $branches {
  set net [$block findNet $name]
  if {[driver_of $net] eq "NULL"} {
    error "metal: branch $name has no driver"
  }
  if {[wire_top_level $net] >= $held_level} {
    lappend trimmed $net
  } else {
    lappend rerouted $net
  }
}
puts "metal: [llength $trimmed] branches reach Metal4 or above and are trimmed:\
  [lmap net $trimmed {$net getName}]"
puts "metal: [llength $rerouted] branches stay on Metal3 or below and are routed again:\
  [lmap net $rerouted {$net getName}]"

# Box of each pin shape on its layer, placed as the cell is
proc pin_boxes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] x0 y0
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set x1 [$box xMin]
      set x2 [$box xMax]
      set y1 [$box yMin]
      set y2 [$box yMax]
      switch $orient {
        R0 {}
        MX {lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2}
        MY {lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2}
        R180 {
          lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
          lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
        }
        default {error "metal: [$inst getName] has orientation $orient"}
      }
      lappend boxes [list [[$box getTechLayer] getName] [expr {$x0 + $x1}] [expr {$y0 + $y1}] \
        [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
    }
  }
  return $boxes
}

# Read a wire as single segments, vias and patches. The router writes every piece as a path
# of its own, and a junction or short stops the stage, since the trim can't follow them.
proc decode_wire {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  set layer NULL
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        set layer [$decoder getLayer]
        set type [$decoder getWireType]
        set last {}
      } \
      $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        if {$op == $odb::dbWireDecoder_POINT} {
          set point [concat [$decoder getPoint] [list ""]]
        } else {
          set point [$decoder getPoint_ext]
        }
        if {[llength $last] > 0} {
          lassign $last x1 y1 ext1
          lassign $point x2 y2 ext2
          if {$x1 != $x2 && $y1 != $y2} {
            error "metal: diagonal wire on [[$wire getNet] getName]"
          }
          lappend items [list segment $layer $type $x1 $y1 $ext1 $x2 $y2 $ext2]
        }
        set last $point
      } \
      $odb::dbWireDecoder_TECH_VIA {
        set via [$decoder getTechVia]
        if {[llength $last] == 0} {
          error "metal: via [$via getName] ahead of any point on [[$wire getNet] getName]"
        }
        lappend items [list via $layer $type {*}[lrange $last 0 1] $via]
        set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
      } \
      $odb::dbWireDecoder_RECT {
        lappend items [list rect $layer $type {*}[lrange $last 0 1] {*}[$decoder getRect]]
      } \
      $odb::dbWireDecoder_ITERM - $odb::dbWireDecoder_BTERM {
      } \
      default {
        error "metal: wire of [[$wire getNet] getName] holds opcode $op, which the stage does not read"
      }
  }
  return $items
}

# Write items as the whole wire of a net, one path each
proc encode_items {wire items} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach item $items {
    lassign $item kind layer type x y
    $encoder newPath $layer $type
    switch $kind {
      segment {
        lassign $item - - - x1 y1 ext1 x2 y2 ext2
        $encoder addPoint $x1 $y1 {*}$ext1
        $encoder addPoint $x2 $y2 {*}$ext2
      }
      via {
        $encoder addPoint $x $y
        $encoder addTechVia [lindex $item 5]
      }
      rect {
        $encoder addPoint $x $y
        $encoder addRect {*}[lrange $item 5 8]
      }
    }
  }
  $encoder end
}

# Routing level of an item, a via counted by its upper metal
proc item_level {item} {
  set layer [expr {[lindex $item 0] eq "via" ? [[lindex $item 5] getTopLayer] : [lindex $item 1]}]
  return [$layer getRoutingLevel]
}

# Hold an item as a special box of the same shape
proc hold_item {swire item} {
  lassign $item kind layer type x y
  switch $kind {
    segment {
      lassign $item - - - x1 y1 ext1 x2 y2 ext2
      set half [expr {[$layer getWidth] / 2}]
      if {$ext1 eq ""} {
        set ext1 $half
      }
      if {$ext2 eq ""} {
        set ext2 $half
      }
      if {$x1 > $x2 || $y1 > $y2} {
        lassign [list $x2 $y2 $ext2 $x1 $y1 $ext1] x1 y1 ext1 x2 y2 ext2
      }
      if {$y1 == $y2} {
        odb::dbSBox_create $swire $layer [expr {$x1 - $ext1}] [expr {$y1 - $half}] [expr {$x2 + $ext2}] [expr {$y1 + $half}] NONE
      } else {
        odb::dbSBox_create $swire $layer [expr {$x1 - $half}] [expr {$y1 - $ext1}] [expr {$x1 + $half}] [expr {$y2 + $ext2}] NONE
      }
    }
    via {
      odb::dbSBox_create $swire [lindex $item 5] $x $y NONE
    }
    rect {
      lassign [lrange $item 5 8] dx1 dy1 dx2 dy2
      odb::dbSBox_create $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
    }
  }
}

# Graph of a wire: the points where pieces meet, and the pieces between them as edges. A
# segment is split where another piece ends on it. Patches hang on their point and are no edge.
proc wire_graph {items} {
  set points [dict create]
  foreach item $items {
    lassign $item kind layer type x y
    switch $kind {
      segment {
        lassign $item - - - x1 y1 - x2 y2
        dict lappend points $layer [list $x1 $y1] [list $x2 $y2]
      }
      via {
        set via [lindex $item 5]
        dict lappend points [$via getBottomLayer] [list $x $y]
        dict lappend points [$via getTopLayer] [list $x $y]
      }
    }
  }
  set edges {}
  set index 0
  foreach item $items {
    lassign $item kind layer
    switch $kind {
      segment {
        lassign $item - - - x1 y1 - x2 y2
        set on {}
        foreach point [lsort -unique [dict get $points $layer]] {
          lassign $point x y
          if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
            lappend on [expr {$x1 == $x2 ? $y : $x}]
          }
        }
        set on [lsort -integer -unique $on]
        for {set k 1} {$k < [llength $on]} {incr k} {
          set a [lindex $on [expr {$k - 1}]]
          set b [lindex $on $k]
          if {$x1 == $x2} {
            lappend edges [list $index [list $layer $x1 $a] [list $layer $x1 $b] $a $b]
          } else {
            lappend edges [list $index [list $layer $a $y1] [list $layer $b $y1] $a $b]
          }
        }
      }
      via {
        lassign $item - - - x y via
        lappend edges [list $index [list [$via getBottomLayer] $x $y] [list [$via getTopLayer] $x $y]]
      }
    }
    incr index
  }
  set touching [dict create]
  set count 0
  foreach edge $edges {
    foreach node [lrange $edge 1 2] {
      dict lappend touching $node $count
    }
    incr count
  }
  return [list $edges $touching]
}

# Points of a wire that lie on a pin's shapes
proc pin_nodes {iterm touching} {
  set found {}
  set boxes [pin_boxes $iterm]
  foreach node [dict keys $touching] {
    lassign $node layer x y
    foreach box $boxes {
      lassign $box pin_layer x1 y1 x2 y2
      if {[$layer getName] eq $pin_layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        lappend found $node
        break
      }
    }
  }
  return $found
}

# Points that the live pieces join to a start point
proc reach_from {start edges touching alive} {
  set seen [dict create $start 1]
  set work [list $start]
  while {[llength $work] > 0} {
    set work [lassign $work node]
    foreach edge_id [dict get $touching $node] {
      if {![lindex $alive $edge_id]} {
        continue
      }
      foreach end [lrange [lindex $edges $edge_id] 1 2] {
        if {![dict exists $seen $end]} {
          dict set seen $end 1
          lappend work $end
        }
      }
    }
  }
  return $seen
}

# Pins of a net that its wiring leaves apart from the first, the loops in that wiring, and
# the parts it falls into
proc wiring_faults {net} {
  set iterms [$net getITerms]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list [expr {max(0, [llength $iterms] - 1)}] 0 0]
  }
  lassign [wire_graph [decode_wire $wire]] edges touching
  set alive [lrepeat [llength $edges] 1]
  set apart 0
  set first [pin_nodes [lindex $iterms 0] $touching]
  set reach [expr {[llength $first] > 0 ? [reach_from [lindex $first 0] $edges $touching $alive] : {}}]
  foreach iterm $iterms {
    set nodes [pin_nodes $iterm $touching]
    if {[llength $nodes] == 0 || ![dict exists $reach [lindex $nodes 0]]} {
      incr apart
    }
  }
  set parts 0
  set seen [dict create]
  foreach node [dict keys $touching] {
    if {![dict exists $seen $node]} {
      incr parts
      set seen [dict merge $seen [reach_from $node $edges $touching $alive]]
    }
  }
  return [list $apart [expr {[llength $edges] - [dict size $touching] + $parts}] $parts]
}

# Cut the wiring of a net back to what its remaining pins need. Pieces with a loose end that
# is on no remaining pin are taken off, from the loose ends inward, until none is left. Returns
# the pieces to keep, those left as stubs on the held layers among them.
proc trim_wire {net left} {
  set wire [$net getWire]
  set items [decode_wire $wire]
  lassign [wire_graph $items] edges touching

  # Points on the pins, those that stay and those that left
  set pins [dict create]
  set kept_nodes [dict create]
  foreach iterm [concat [$net getITerms] $left] {
    set nodes [pin_nodes $iterm $touching]
    if {[llength $nodes] == 0} {
      error "metal: no wire of [$net getName] reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins $iterm $nodes
  }
  foreach iterm [$net getITerms] {
    foreach node [dict get $pins $iterm] {
      dict set kept_nodes $node 1
    }
  }
  set pin_nodes_kept $kept_nodes

  # Pieces on the held layers stay as they are, even where they now serve no pin, so that
  # those masks keep their shapes. Their ends count as kept points, which keeps them joined
  # to the branch, since an island of wire would be an open net in the layout.
  foreach edge $edges {
    if {[item_level [lindex $items [lindex $edge 0]]] >= $::held_level} {
      dict set kept_nodes [lindex $edge 1] 1
      dict set kept_nodes [lindex $edge 2] 1
    }
  }

  # The wiring as read must join every pin that it served, or the reading is wrong
  set alive [lrepeat [llength $edges] 1]
  set reach [reach_from [lindex [dict values $pins] 0 0] $edges $touching $alive]
  dict for {iterm nodes} $pins {
    if {![dict exists $reach [lindex $nodes 0]]} {
      error "metal: the wiring of [$net getName] as read does not join [[$iterm getInst] getName]"
    }
  }

  # Take off loose pieces
  set degree [dict map {node list} $touching {llength $list}]
  set loose [dict keys [dict filter $degree script {node count} {
    expr {$count == 1 && ![dict exists $kept_nodes $node]}}]]
  while {[llength $loose] > 0} {
    set loose [lassign $loose node]
    if {[dict get $degree $node] != 1} {
      continue
    }
    foreach edge_id [dict get $touching $node] {
      if {[lindex $alive $edge_id]} {
        break
      }
    }
    lset alive $edge_id 0
    foreach end [lrange [lindex $edges $edge_id] 1 2] {
      dict incr degree $end -1
      if {[dict get $degree $end] == 1 && ![dict exists $kept_nodes $end]} {
        lappend loose $end
      }
    }
  }

  # The held pieces that serve no pin any more form stubs, with the wire that joins them
  set stub_alive $alive
  set stub_degree $degree
  set loose [dict keys [dict filter $degree script {node count} {
    expr {$count == 1 && ![dict exists $pin_nodes_kept $node]}}]]
  while {[llength $loose] > 0} {
    set loose [lassign $loose node]
    if {[dict get $stub_degree $node] != 1} {
      continue
    }
    foreach edge_id [dict get $touching $node] {
      if {[lindex $stub_alive $edge_id]} {
        break
      }
    }
    lset stub_alive $edge_id 0
    foreach end [lrange [lindex $edges $edge_id] 1 2] {
      dict incr stub_degree $end -1
      if {[dict get $stub_degree $end] == 1 && ![dict exists $pin_nodes_kept $end]} {
        lappend loose $end
      }
    }
  }
  set stub_ids [dict create]
  foreach edge $edges alive_flag $alive stub_flag $stub_alive {
    if {$alive_flag && !$stub_flag} {
      dict set stub_ids [lindex $edge 0] 1
    }
  }

  # Nothing that stays may touch a pin that left, and the pins that stay must still be joined
  foreach iterm $left {
    foreach node [dict get $pins $iterm] {
      if {[dict get $degree $node] > 0} {
        error "metal: wiring of [$net getName] that stays still touches [[$iterm getInst] getName]"
      }
    }
  }
  set kept_iterms [$net getITerms]
  if {[llength $kept_iterms] > 1} {
    set reach [reach_from [lindex [dict get $pins [lindex $kept_iterms 0]] 0] $edges $touching $alive]
    foreach iterm $kept_iterms {
      if {![dict exists $reach [lindex [dict get $pins $iterm] 0]]} {
        error "metal: the trimmed wiring of [$net getName] no longer joins [[$iterm getInst] getName]"
      }
    }
  }

  # Keep each segment as the span of its kept pieces, and a patch where its point is still wired
  set spans [dict create]
  set dropped [dict create]
  foreach edge $edges alive_flag $alive {
    set item_id [lindex $edge 0]
    set item [lindex $items $item_id]
    if {$alive_flag} {
      dict lappend spans $item_id {*}[lrange $edge 3 4]
    } elseif {[lindex $item 0] eq "via"} {
      dict incr dropped [[lindex $item 5] getName]
    } else {
      dict incr dropped [[lindex $item 1] getName]
    }
  }
  set kept {}
  set stub_items {}
  set item_id 0
  foreach item $items {
    lassign $item kind layer type x y
    set piece {}
    switch $kind {
      segment {
        if {[dict exists $spans $item_id]} {
          lassign $item - - - x1 y1 ext1 x2 y2 ext2
          set low [tcl::mathfunc::min {*}[dict get $spans $item_id]]
          set high [tcl::mathfunc::max {*}[dict get $spans $item_id]]
          set ends [expr {$x1 == $x2 ? [list [list $x1 $low] [list $x1 $high]] : [list [list $low $y1] [list $high $y1]]}]
          set piece [list segment $layer $type]
          foreach end $ends {
            set ext [expr {$end eq [list $x1 $y1] ? $ext1 : ($end eq [list $x2 $y2] ? $ext2 : "")}]
            lappend piece {*}$end $ext
          }
        }
      }
      via {
        if {[dict exists $spans $item_id]} {
          set piece $item
        }
      }
      rect {
        set node [list $layer $x $y]
        if {[dict exists $degree $node] && [dict get $degree $node] > 0} {
          set piece $item
          if {[dict get $stub_degree $node] == 0} {
            lappend stub_items $item
          }
        } else {
          dict incr dropped "[$layer getName] patch"
        }
      }
    }
    if {[llength $piece] > 0} {
      lappend kept $piece
      if {[dict exists $stub_ids $item_id]} {
        lappend stub_items $piece
      }
    }
    incr item_id
  }
  return [list [llength $items] $kept $dropped $stub_items]
}

# Trim the branches that reach the held layers
set stubs [dict create]
foreach net $trimmed {
  set left [dict get $branches [$net getName]]
  foreach pin $left {
    $pin disconnect
  }
  lassign [trim_wire $net $left] before kept dropped stub_items
  if {[llength $kept] == 0} {
    odb::dbWire_destroy [$net getWire]
  } else {
    encode_items [$net getWire] $kept
  }
  dict set stubs $net $stub_items
  puts "metal: trimmed [$net getName] from $before pieces to [llength $kept], [llength $stub_items] of them left as a stub\
    on Metal4 and above, dropped [join [lmap {name count} [lsort -stride 2 $dropped] {string cat "$count $name"}] {, }]"
}

# Free the other branches of their wires, and hang the pins on the ties
foreach net $rerouted {
  foreach pin [dict get $branches [$net getName]] {
    $pin disconnect
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set tie_nets {}
foreach {tie pins} $assignment {
  set net [odb::dbNet_create $block [$tie getName]_net]
  $tie setDoNotTouch 0
  [$tie findITerm L_HI] connect $net
  $tie setDoNotTouch 1
  set farthest 0
  foreach pin $pins {
    $pin connect $net
    set far [expr {abs([lindex [center $tie] 0] - [lindex [center [$pin getInst]] 0]) + \
      abs([lindex [center $tie] 1] - [lindex [center [$pin getInst]] 1])}]
    set farthest [expr {max($farthest, $far)}]
  }
  $net setDoNotTouch 1
  lappend tie_nets $net
  lassign [center $tie] x y
  set names [lsort -dictionary [lmap pin $pins {regsub {.*w_data\\?\[([0-9]+)\\?\].*} [[$pin getInst] getName] {\1}}]]
  puts "metal: [$tie getName] at ([um $x], [um $y]) um drives [llength $pins] reset pins, w_data bits\
    [join $names {, }], farthest [um $farthest] um"
}
set fresh [concat $tie_nets $rerouted]

# Hold the wiring of every net outside a set as special wires of the same shapes. The router
# then neither routes those nets nor moves their wires, which it would otherwise do to make
# way, on any layer.
proc hold_nets {free} {
  set held {}
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $free $net]} {
      continue
    }
    set wire [$net getWire]
    set swire NULL
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
      set shapes [odb::dbWireShapeItr]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set origin [$via getBBox]
          odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
      $wire detach
    }
    $net setSpecial
    lappend held [list $net $wire $swire]
  }
  return $held
}

proc release_nets {held} {
  foreach item $held {
    lassign $item net wire swire
    if {$swire ne "NULL"} {
      odb::dbSWire_destroy $swire
      $wire attach $net
    }
    $net clearSpecial
  }
}

# Hold some pieces of a net's wire as a special wire of the same net, and give them back
proc hold_pieces {net pieces} {
  set rest {}
  foreach item [decode_wire [$net getWire]] {
    if {[lsearch -exact $pieces $item] < 0} {
      lappend rest $item
    }
  }
  encode_items [$net getWire] $rest
  set swire [odb::dbSWire_create $net ROUTED]
  foreach item $pieces {
    hold_item $swire $item
  }
  return $swire
}

proc release_pieces {net swire pieces} {
  odb::dbSWire_destroy $swire
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    encode_items [odb::dbWire_create $net] $pieces
  } else {
    encode_items $wire [concat [decode_wire $wire] $pieces]
  }
}

proc count_violations {report} {
  set file [open $report]
  set count [llength [lsearch -all -regexp [split [read $file] \n] {^\s*violation type}]]
  close $file
  return $count
}

# Rectangles that cover an area less the holes in it
proc cut_out {area holes} {
  lassign $area ax1 ay1 ax2 ay2
  set xs [list $ax1 $ax2]
  foreach hole $holes {
    lassign $hole x1 - x2
    lappend xs [expr {min(max($x1, $ax1), $ax2)}] [expr {min(max($x2, $ax1), $ax2)}]
  }
  set xs [lsort -integer -unique $xs]
  set rects {}
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach hole $holes {
      lassign $hole x1 y1 x2 y2
      if {$x1 < $right && $x2 > $left} {
        lappend spans [list [expr {max($y1, $ay1)}] [expr {min($y2, $ay2)}]]
      }
    }
    set y $ay1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y1 y2
      if {$y1 > $y} {
        lappend rects [list $left $y $right $y1]
      }
      set y [expr {max($y, $y2)}]
    }
    if {$y < $ay2} {
      lappend rects [list $left $y $right $ay2]
    }
  }
  return $rects
}

# Shapes of every net on a layer that reach into an area, vias by their box on the layer
proc shapes_in {layer area} {
  set boxes {}
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set box [$wire getBBox]
      if {[overlaps $area [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
          set layers [expr {[$shape isVia] ? [list [[$shape getTechVia] getBottomLayer] [[$shape getTechVia] getTopLayer]] \
            : [list [$shape getTechLayer]]}]
          if {[lsearch -exact $layers $layer] >= 0 && [overlaps $area [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
            lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set on [expr {[$sbox isVia] ? 1 : [$sbox getTechLayer] eq $layer}]
        if {$on && [overlaps $area [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
          lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  return $boxes
}

# Move the trimmed branches off the pins that left them. Where a branch still runs over such a
# pin on Metal2, no Via1 of the tie net fits there. A blockage over the pin makes the router
# take the branch aside, with every other net held and each stub held as a special wire of its
# own branch, since the router drops wire that serves no pin. The router would route a
# trimmed branch anew under a top layer, so Metal4 is blocked around the pin instead, in the
# free space only: a blockage on a held wire would count as a violation. No wire fits in the
# margin left around the held wires.
set metal2 [[ord::get_db_tech] findLayer Metal2]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $held_level} {
    set lowest_held $layer
  }
}
set clearance [expr {round($pin_clearance * $dbu)}]
set detour [expr {round($detour_reach * $dbu)}]
set gap [expr {round($held_margin * $dbu)}]
set blockages {}
set shape [odb::dbShape]
foreach net $trimmed {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  foreach pin [dict get $branches [$net getName]] {
    foreach box [pin_boxes $pin] {
      lassign $box - x1 y1 x2 y2
      set window [list [expr {$x1 - $clearance}] [expr {$y1 - $clearance}] [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]]
      set shapes [odb::dbWireShapeItr]
      $shapes begin [$net getWire]
      set covered 0
      while {[$shapes next $shape]} {
        set layers [expr {[$shape isVia] ? [list [[$shape getTechVia] getBottomLayer] [[$shape getTechVia] getTopLayer]] \
          : [list [$shape getTechLayer]]}]
        if {[lsearch -exact $layers $metal2] >= 0 && [overlaps $window [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          set covered 1
        }
      }
      if {!$covered} {
        continue
      }
      lappend blockages [odb::dbObstruction_create $block $metal2 {*}$window]
      set area [list [expr {$x1 - $detour}] [expr {$y1 - $detour}] [expr {$x2 + $detour}] [expr {$y2 + $detour}]]
      set holes [lmap hole [shapes_in $lowest_held $area] {
        lassign $hole hx1 hy1 hx2 hy2
        list [expr {$hx1 - $gap}] [expr {$hy1 - $gap}] [expr {$hx2 + $gap}] [expr {$hy2 + $gap}]
      }]
      set pieces [cut_out $area $holes]
      foreach rect $pieces {
        lappend blockages [odb::dbObstruction_create $block $lowest_held {*}$rect]
      }
      puts "metal: [$net getName] runs over the reset pin of [[$pin getInst] getName] on Metal2, which is blocked,\
        and [$lowest_held getName] is blocked in [llength $pieces] pieces around [llength $holes] shapes within\
        $detour_reach um"
    }
  }
}
if {[llength $blockages] > 0} {
  set free [dict create]
  foreach net $trimmed {
    dict set free $net 1
  }
  set held [hold_nets $free]
  set stub_wires {}
  foreach net $trimmed {
    if {[llength [dict get $stubs $net]] > 0} {
      lappend stub_wires [list $net [hold_pieces $net [dict get $stubs $net]] [dict get $stubs $net]]
    }
  }
  global_route
  detailed_route -output_drc $out/reports/metal_detour_drc.rpt -verbose 1
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  foreach item $stub_wires {
    release_pieces {*}$item
  }
  release_nets $held
  set violations [count_violations $out/reports/metal_detour_drc.rpt]
  puts "metal: trimmed branches taken aside, $violations routing violations left"
  if {$violations > 0} {
    lappend problems "$violations routing violations beside the trimmed branches"
  }
}

# Windows around the pins of the new nets, where held wires could shut a pin in
set windows {}
set margin [expr {round($access_margin * $dbu)}]
foreach net $fresh {
  foreach iterm [$net getITerms] {
    foreach box [pin_boxes $iterm] {
      lassign $box - x1 y1 x2 y2
      lappend windows [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    }
  }
}
set reach [lindex $windows 0]
foreach window $windows {
  lassign $window x1 y1 x2 y2
  lset reach [list [expr {min($x1, [lindex $reach 0])}] [expr {min($y1, [lindex $reach 1])}] \
    [expr {max($x2, [lindex $reach 2])}] [expr {max($y2, [lindex $reach 3])}]]
}

# Whether a signal net on the low layers alone has a shape in one of the windows
proc in_windows {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return 0
  }
  set box [$wire getBBox]
  if {![overlaps $::reach [$box xMin] [$box yMin] [$box xMax] [$box yMax]] || [wire_top_level $net] >= $::held_level} {
    return 0
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    foreach window $::windows {
      if {[overlaps $window [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        return 1
      }
    }
  }
  return 0
}

# Route the new nets on Metal2 and Metal3 with every other net held, the trimmed branches
# too. Signal nets on Metal3 and below that pass beside a new pin stay free to make way.
set free [dict create]
foreach net $fresh {
  dict set free $net 1
}
set movable 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $free $net] && [lsearch -exact $trimmed $net] < 0 && [in_windows $net]} {
    dict set free $net 1
    incr movable
  }
}
set held [hold_nets $free]
puts "metal: [llength $held] nets held as special wires, $movable beside the new pins free to move"
lassign [split $fix_layers -] bottom_layer top_layer
set_routing_layers -signal $fix_layers
global_route
detailed_route -output_drc $out/reports/metal_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1
release_nets $held
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set violations [count_violations $out/reports/metal_drc.rpt]
puts "metal: $violations routing violations left, report in $out/reports/metal_drc.rpt"
if {$violations > 0} {
  lappend problems "$violations routing violations"
}

# Every changed net must join its pins in one piece of wire with no loop
foreach net [concat $trimmed $fresh] {
  lassign [wiring_faults $net] apart loops parts
  puts "metal: [$net getName], [llength [$net getITerms]] pins, $apart apart from the first, $loops loops,\
    wire in $parts parts"
  if {$apart > 0 || $loops > 0 || $parts > 1} {
    lappend problems "[$net getName] has $apart pins apart, $loops loops and wire in $parts parts"
  }
}

# Check the edit: every write-data reset pin on a tie-high net of at most eight pins
foreach pin $moving {
  set net [$pin getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tiehi"} {
    lappend problems "[[$pin getInst] getName] is not held high by a tie cell"
  }
}
foreach net $tie_nets {
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads > $tie_loads} {
    lappend problems "[$net getName] drives $loads pins"
  }
}

# Check the cells against the start, fill included
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] location orient master
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
set removed [expr {[dict size $start_cells] - ([llength [$block getInsts]] - $added)}]
puts "metal: $added cells added, $removed removed, $moved moved and $resized resized against the start, fill included"
if {$added + $removed + $moved + $resized > 0} {
  lappend problems "cells changed against the start"
}

# List the layers whose shapes changed, and the nets on each
set final_wiring [wiring_by_layer]
set changed [dict create]
foreach key [lsort -unique [concat [dict keys $start_wiring] [dict keys $final_wiring]]] {
  set before [expr {[dict exists $start_wiring $key] ? [dict get $start_wiring $key] : {}}]
  set after [expr {[dict exists $final_wiring $key] ? [dict get $final_wiring $key] : {}}]
  if {$before ne $after} {
    dict lappend changed [lindex $key 0] [lindex $key 1]
  }
}
set layer_report [open $out/reports/metal_layers.txt w]
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  if {[dict exists $changed $name]} {
    set nets [lsort -dictionary [dict get $changed $name]]
    puts "metal: $name changed on [llength $nets] nets: [join [lrange $nets 0 11] { }][expr {[llength $nets] > 12 ? { ...} : {}}]"
    puts $layer_report "$name [join $nets { }]"
  }
}
close $layer_report
puts "metal: layers with changed shapes: [lmap layer [[ord::get_db_tech] getLayers] {
  expr {[dict exists $changed [$layer getName]] ? [$layer getName] : [continue]}}]"

# Stop on any fault, with the layout kept beside the reports for a look
if {[llength $problems] > 0} {
  write_def $out/reports/metal_failed.def
  error "metal: [join $problems {, }]"
}

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# Time the extracted layout
extract_for_timing $platform_dir/rcx_patterns.rules $out/final.spef
report_corners metal
puts "metal: after, write-data reset pins, recovery [worst_reset_slack $write_data_pins max],\
  removal [worst_reset_slack $write_data_pins min]"
report_branches after
