# Spare cell check

set spare_distance $::env(SPARE_DISTANCE)
if {![string is double -strict $spare_distance] || $spare_distance <= 0} {
  check 0 "SPARE_DISTANCE is a distance in um ($spare_distance)"
  return
}
set spare_tie_loads 8

# Spare cells that a later fix connects (SPARE_USED, leaf names). Each must be connected, a
# tie to at most $spare_tie_loads loads, and every other spare output stays open.
set spare_used [expr {[info exists ::env(SPARE_USED)] ? [lsort -unique $::env(SPARE_USED)] : {}}]

# Cells of one cluster by role and master
set cluster_plan {
  gate sg13g2_inv_2 2
  gate sg13g2_buf_4 1
  gate sg13g2_nand2_2 2
  gate sg13g2_nor2_2 2
  gate sg13g2_a21oi_2 1
  gate sg13g2_o21ai_1 1
  gate sg13g2_xor2_1 1
  gate sg13g2_mux2_2 1
  gate sg13g2_sdfrbpq_1 2
  tie sg13g2_tielo 4
  free sg13g2_tiehi 2
  free sg13g2_tielo 2
}
set cluster_size 0
foreach {role master count} $cluster_plan {
  incr cluster_size $count
}

# Group the spare cells by cluster id
# New fill beside the spares may be named spare_fill_N, so fill never counts as a spare.
set clusters [dict create]
set spare_cells {}
set logic_cells {}
foreach cell $cells {
  set master [$cell getMaster]
  set master_name [$master getName]
  if {[$master isFiller] || [string match sg13g2_fill_* $master_name] || $master_name eq "sg13g2_antennanp"} {
    continue
  }
  set leaf [lindex [split [$cell getName] /.] end]
  if {[regexp {^spare_([A-Za-z]+[0-9]+)_(.+)$} $leaf -> id name]} {
    set role gate
    if {[string match tie_* $name]} {
      set role tie
    } elseif {[string match free_* $name]} {
      set role free
    }
    dict lappend clusters $id [list $cell $role]
    lappend spare_cells $cell
  } else {
    lappend logic_cells $cell
  }
}
puts "spares: [dict size $clusters] clusters of [llength $spare_cells] cells, [llength $logic_cells] logic cells"
if {[dict size $clusters] == 0} {
  check 0 "the layout holds spare clusters (none found, so no spare item was run)"
  return
}

# Check each cluster's cells against the plan
set wrong_clusters {}
dict for {id members} $clusters {
  set found [dict create]
  foreach member $members {
    lassign $member cell role
    dict incr found "$role [[$cell getMaster] getName]"
  }
  set differences {}
  foreach {role master count} $cluster_plan {
    set have [expr {[dict exists $found "$role $master"] ? [dict get $found "$role $master"] : 0}]
    if {$have != $count} {
      lappend differences "$have $role $master"
    }
    dict unset found "$role $master"
  }
  dict for {kind have} $found {
    lappend differences "$have $kind"
  }
  if {[llength $differences] > 0} {
    lappend wrong_clusters "$id ([join [lrange $differences 0 2] {, }])"
  }
}
check [expr {[llength $wrong_clusters] == 0}] \
  "every one of [dict size $clusters] spare clusters holds its $cluster_size cells ([llength $wrong_clusters] differ[such_as $wrong_clusters])"

# Find the nearest cluster centre of every logic cell
proc box_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc farthest_from_clusters {cells centres} {
  set worst -1.0
  set worst_cell ""
  set worst_cluster ""
  foreach cell $cells {
    lassign [box_center $cell] x y
    set best inf
    set best_id ""
    foreach {id cx cy} $centres {
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $best} {
        set best $distance
        set best_id $id
      }
    }
    if {$best > $worst} {
      set worst $best
      set worst_cell $cell
      set worst_cluster $best_id
    }
  }
  return [list $worst $worst_cell $worst_cluster]
}

set centres {}
dict for {id members} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign [box_center [lindex $member 0]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend centres $id [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
}
set started [clock milliseconds]
lassign [farthest_from_clusters $logic_cells $centres] worst worst_cell worst_cluster
set worst_um [um $worst]
puts [format "spares: distances of %d logic cells to %d clusters in %.1f s" [llength $logic_cells] \
  [dict size $clusters] [expr {([clock milliseconds] - $started) / 1000.0}]]
if {$worst_cell eq ""} {
  check 0 "a logic cell is measured against the spare clusters (none found)"
} else {
  check [expr {$worst_um <= $spare_distance}] [format \
    "every logic cell lies within %.0f um of a spare cluster (farthest %.1f um, %s to cluster %s; %d clusters, %d spare cells)" \
    $spare_distance $worst_um [$worst_cell getName] $worst_cluster [dict size $clusters] [llength $spare_cells]]
}

# Check the ties and the open outputs
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc left_open {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}]
}

set overloaded {}
set untied {}
set driven {}
set live_reset {}
set used_found {}
set used_open {}
dict for {id members} $clusters {
  foreach member $members {
    lassign $member cell role
    set name [$cell getName]
    foreach iterm [$cell getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        set leaf [lindex [split $name /.] end]
        if {[lsearch -exact $spare_used $leaf] >= 0} {
          lappend used_found $leaf
          set net [$iterm getNet]
          set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
          if {$loads == 0} {
            lappend used_open $leaf
          } elseif {$role ne "gate" && $loads > $spare_tie_loads} {
            lappend overloaded "$name ($loads)"
          }
        } elseif {$role eq "tie"} {
          set net [$iterm getNet]
          set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
          if {$loads > $spare_tie_loads} {
            lappend overloaded "$name ($loads)"
          }
        } elseif {![left_open $iterm]} {
          lappend driven $name/$pin
        }
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
      set source [expr {$driver eq "" ? "" : [[$driver getInst] getName]}]
      set tie_pattern "spare_${id}_tie_*"
      if {$driver eq "" || ![string match $tie_pattern [lindex [split $source /.] end]] \
            || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
        lappend untied $name/$pin
      }
      if {$pin eq "RESET_B" && ($driver eq "" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo")} {
        lappend live_reset $name
      }
    }
  }
}
check [expr {[llength $overloaded] == 0}] \
  "every spare tie output drives at most $spare_tie_loads loads ([llength $overloaded] more[such_as $overloaded])"
check [expr {[llength $untied] == 0}] \
  "every spare input is tied to a tie-low cell of its own cluster ([llength $untied] not[such_as $untied])"
if {[llength $spare_used] > 0} {
  set used_missing {}
  foreach leaf $spare_used {
    if {[lsearch -exact $used_found $leaf] < 0} {
      lappend used_missing $leaf
    }
  }
  check [expr {[llength $used_missing] == 0 && [llength $used_open] == 0}] \
    "the [llength $spare_used] spare cells in use by a fix are found and connected ([join $spare_used {, }];\
     [llength $used_missing] not found[such_as $used_missing], [llength $used_open] open[such_as $used_open])"
  check [expr {[llength $driven] == 0}] \
    "every other spare gate and free tie output is left open ([llength $driven] connected[such_as $driven])"
} else {
  check [expr {[llength $driven] == 0}] \
    "every spare gate and free tie output is left open ([llength $driven] connected[such_as $driven])"
}
check [expr {[llength $live_reset] == 0}] \
  "every spare flop is held in reset by a tie-low cell ([llength $live_reset] not[such_as $live_reset])"

# Collect the forbidden boxes by kind, each with the name of what it guards
proc box_of {box label} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $label]
}

proc bloated {inst margin} {
  set box [$inst getBBox]
  set reach [expr {round($margin * $::dbu)}]
  return [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}] [$inst getName]]
}

set forbidden [dict create obstructions {} "placement blockages" {}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend forbidden obstructions [box_of $box "[[$box getTechLayer] getName] obstruction"]
}
foreach blockage [$block getBlockages] {
  dict lappend forbidden "placement blockages" [box_of [$blockage getBBox] "placement blockage"]
}
foreach macro $macros {
  if {[string match RM_IHPSG13* [[$macro getMaster] getName]]} {
    dict lappend forbidden "memory halos of $macro_halo um" [bloated $macro $macro_halo]
  }
}
if {$level eq "top"} {
  dict lappend forbidden "PHY keep-out of $phy_keepout um" [bloated [lindex [find_inst u_phy] 0] $phy_keepout]
  for {set s 1} {$s < 4} {incr s} {
    set left [[lindex [find_inst u_slice[expr {$s - 1}]] 0] getBBox]
    set right [[lindex [find_inst u_slice$s] 0] getBBox]
    dict lappend forbidden "channels between the slices" [list [$left xMax] [expr {min([$left yMin], [$right yMin])}] \
      [$right xMin] [expr {max([$left yMax], [$right yMax])}] "channel west of u_slice$s"]
  }
}

# Join registers into one span a row, widened by the reach on both sides
proc register_spans {registers reach} {
  set spans [dict create]
  foreach inst $registers {
    set box [$inst getBBox]
    set key [list [$box yMin] [$box yMax]]
    set x1 [expr {[$box xMin] - $reach}]
    set x2 [expr {[$box xMax] + $reach}]
    set names [list [$inst getName]]
    if {[dict exists $spans $key]} {
      lassign [dict get $spans $key] old1 old2 old_names
      set x1 [expr {min($x1, $old1)}]
      set x2 [expr {max($x2, $old2)}]
      set names [concat $old_names $names]
    }
    dict set spans $key [list $x1 $x2 $names]
  }
  set boxes {}
  dict for {key span} $spans {
    lassign $key y1 y2
    lassign $span x1 x2 names
    set label "row of [lindex $names 0]"
    if {[llength $names] > 1} {
      append label " and [expr {[llength $names] - 1}] more"
    }
    lappend boxes [list $x1 $y1 $x2 $y2 $label]
  }
  return $boxes
}

# Sort instances by name and drop repeats, so that the messages name the same register each run
proc by_name {insts} {
  set named [dict create]
  foreach inst $insts {
    dict set named [$inst getName] $inst
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

# Find the port registers through the port buffers and hold delays that routing adds
proc port_registers_buffered {} {
  set registers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set nets [list $net]
      for {set step 0} {$step < 16 && [llength $nets] > 0} {incr step} {
        set next {}
        foreach net $nets {
          foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
              continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate)} $master] && [[$inst findITerm X] getNet] ne "NULL"} {
              lappend next [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_*df* $master] && [[$iterm getMTerm] getName] eq "D"} {
              lappend registers $inst
            }
          }
        }
        set nets $next
      }
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
        set driver [driver_of $net]
        if {$driver eq ""} {
          break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*df* $master] && [[$driver getMTerm] getName] eq "Q"} {
          lappend registers $inst
          break
        }
        if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
          break
        }
        set net [[$inst findITerm A] getNet]
      }
    }
  }
  return [by_name $registers]
}

set reach [expr {round($port_register_reach * $dbu)}]
set port_registers [port_registers_buffered]
set port_key "port register spans, $port_register_reach um on each side in their rows"
dict set forbidden $port_key [register_spans $port_registers $reach]
puts "spares: [llength $port_registers] port registers in [llength [dict get $forbidden $port_key]] rows"
if {$level eq "top"} {
  set capture_registers {}
  foreach iterm [[lindex [find_inst u_phy] 0] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [loads_through_buffers [$iterm getNet]] {
      if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "D"} {
        lappend capture_registers [$load getInst]
      }
    }
  }
  set capture_registers [by_name $capture_registers]
  set capture_key "capture register spans, $port_register_reach um on each side in their rows"
  dict set forbidden $capture_key [register_spans $capture_registers $reach]
  puts "spares: [llength $capture_registers] capture registers in [llength [dict get $forbidden $capture_key]] rows"
}

# Keep every spare cell out of each kind of forbidden box
dict for {kind boxes} $forbidden {
  set inside {}
  foreach cell $spare_cells {
    set box [$cell getBBox]
    foreach area $boxes {
      if {[overlaps $box {*}[lrange $area 0 3]]} {
        lappend inside "[$cell getName] in [lindex $area 4]"
        break
      }
    }
  }
  check [expr {[llength $inside] == 0}] \
    "no spare cell overlaps the $kind ([llength $inside] found in [llength $boxes] [expr {[llength $boxes] == 1 ? "box" : "boxes"}][such_as $inside])"
}
