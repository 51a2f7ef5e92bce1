# Spare cells

# Cells of one cluster, by name within the cluster. The tie cells ahead of the free ones drive
# every spare input, eight loads each.
set spare_cluster_cells {
  inv_0 sg13g2_inv_2
  inv_1 sg13g2_inv_2
  buf_0 sg13g2_buf_4
  nand2_0 sg13g2_nand2_2
  nand2_1 sg13g2_nand2_2
  nor2_0 sg13g2_nor2_2
  nor2_1 sg13g2_nor2_2
  a21oi_0 sg13g2_a21oi_2
  o21ai_0 sg13g2_o21ai_1
  xor2_0 sg13g2_xor2_1
  mux2_0 sg13g2_mux2_2
  dff_0 sg13g2_sdfrbpq_1
  dff_1 sg13g2_sdfrbpq_1
  tie_0 sg13g2_tielo
  tie_1 sg13g2_tielo
  tie_2 sg13g2_tielo
  tie_3 sg13g2_tielo
  free_hi_0 sg13g2_tiehi
  free_hi_1 sg13g2_tiehi
  free_lo_0 sg13g2_tielo
  free_lo_1 sg13g2_tielo
}
set spare_tie_loads 8

proc spare_um {value} {
  return [expr {round($value * $::dbu)}]
}

# Pick the fewest grid points over a region that keep every point of it within the distance
proc spare_grid {name x1 y1 x2 y2 distance} {
  set width [expr {$x2 - $x1}]
  set height [expr {$y2 - $y1}]
  set best {}
  for {set rows 1} {$rows <= 20} {incr rows} {
    set room [expr {$distance - $height / (2.0 * $rows)}]
    if {$room <= 0} {
      continue
    }
    set columns [expr {max(1, int(ceil($width / (2.0 * $room) - 1e-9)))}]
    set reach [expr {$width / (2.0 * $columns) + $height / (2.0 * $rows)}]
    set count [expr {$columns * $rows}]
    if {$best eq "" || $count < [lindex $best 0] || ($count == [lindex $best 0] && $reach < [lindex $best 3])} {
      set best [list $count $columns $rows $reach]
    }
  }
  lassign $best count columns rows reach
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$x1 + $width * ($column + 0.5) / $columns}] [expr {$y1 + $height * ($row + 0.5) / $rows}]]
    }
  }
  puts [format "spares: region %s, %.1f x %.1f um, %d x %d points at a pitch of %.1f x %.1f um, reach %.1f um" \
    $name $width $height $columns $rows [expr {$width / $columns}] [expr {$height / $rows}] $reach]
  return $points
}

# Flops that take an input port on D or drive an output port from Q, and the capture registers
# behind the PHY, as spans of the rows they stand in
proc spare_register_spans {insts reach} {
  set spans [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set y [$box yMin]
    set x1 [expr {[$box xMin] - $reach}]
    set x2 [expr {[$box xMax] + $reach}]
    if {[dict exists $spans $y]} {
      lassign [dict get $spans $y] old1 old2
      set x1 [expr {min($x1, $old1)}]
      set x2 [expr {max($x2, $old2)}]
    }
    dict set spans $y [list $x1 $x2]
  }
  return $spans
}

# Flops behind each input port or ahead of each output port, through the port buffers and the
# delay cells of hold repair
proc spare_port_registers {} {
  set registers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set nets [list $net]
      for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
          foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate)} $master] && [$iterm isInputSignal]} {
              set output [$inst findITerm X]
              if {[$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            } elseif {[string match sg13g2_*df* $master] && [[$iterm getMTerm] getName] eq "D"} {
              lappend registers $inst
            }
          }
        }
        set nets $next
      }
    } else {
      for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver $iterm
          }
        }
        if {$driver eq "NULL"} {
          break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*df* $master]} {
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
  return [lsort -unique $registers]
}

# Free sites of each row, with the forbidden boxes and register spans taken out
proc spare_free_rows {forbidden register_spans} {
  set block [ord::get_db_block]
  set rows {}
  set taken [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y1 [$box yMin]
    set y2 [$box yMax]
    set blocked {}
    if {[dict exists $taken $y1]} {
      set blocked [dict get $taken $y1]
    }
    foreach area $forbidden {
      lassign $area bx1 by1 bx2 by2
      if {$by1 < $y2 && $by2 > $y1} {
        lappend blocked [list $bx1 $bx2]
      }
    }
    if {[dict exists $register_spans $y1]} {
      lappend blocked [dict get $register_spans $y1]
    }
    set free {}
    set x [$box xMin]
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span sx1 sx2
      if {$sx1 > $x && $x < [$box xMax]} {
        lappend free [list $x [expr {min($sx1, [$box xMax])}]]
      }
      set x [expr {max($x, $sx2)}]
    }
    if {$x < [$box xMax]} {
      lappend free [list $x [$box xMax]]
    }
    lappend rows [list $y1 $y2 [$box xMin] [[$row getSite] getWidth] [$row getOrient] $free]
  }
  return $rows
}

# Put one cell on the free site nearest the point and take that site out of the row
proc spare_place {inst px py} {
  set width [[$inst getMaster] getWidth]
  set best ""
  set reach [spare_um 120]
  set index 0
  foreach row $::spare_rows {
    lassign $row y1 y2 origin site orient free
    set dy [expr {abs(($y1 + $y2) / 2 - $py)}]
    if {$dy > $reach} {
      incr index
      continue
    }
    set gap 0
    foreach span $free {
      lassign $span x1 x2
      set first [expr {$origin + (($x1 - $origin + $site - 1) / $site) * $site}]
      set last [expr {$origin + (($x2 - $width - $origin) / $site) * $site}]
      if {$last >= $first && $x1 - $reach < $px && $x2 + $reach > $px} {
        set want [expr {$origin + round(double($px - $width / 2 - $origin) / $site) * $site}]
        set x [expr {min(max($want, $first), $last)}]
        set cost [expr {abs($x + $width / 2 - $px) + $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $index $gap $x $y1 $orient]
        }
      }
      incr gap
    }
    incr index
  }
  if {$best eq ""} {
    error "spares: no free site for [$inst getName] within 120 um of its grid point"
  }
  lassign $best cost index gap x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED

  set row [lindex $::spare_rows $index]
  set free [lindex $row 5]
  lassign [lindex $free $gap] x1 x2
  set pieces {}
  if {$x > $x1} {
    lappend pieces [list $x1 $x]
  }
  if {$x + $width < $x2} {
    lappend pieces [list [expr {$x + $width}] $x2]
  }
  set free [lreplace $free $gap $gap {*}$pieces]
  lset ::spare_rows $index [lreplace $row 5 5 $free]
  return $cost
}

# Build one cluster around a grid point, tie its inputs and mark it against repair
proc spare_cluster {id px py} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cells [dict create]
  foreach {name master} $::spare_cluster_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${id}_$name]
    if {$inst eq "NULL"} {
      error "spares: can't create spare_${id}_$name"
    }
    dict set cells $name $inst
  }

  # Place the widest cells first, nearest the point
  set order [lsort -decreasing -command {apply {{a b} {
    expr {[[[lindex $a 1] getMaster] getWidth] - [[[lindex $b 1] getMaster] getWidth]}}}} \
    [lmap name [dict keys $cells] {list $name [dict get $cells $name]}]]
  set worst 0
  foreach item $order {
    set worst [expr {max($worst, [spare_place [lindex $item 1] $px $py])}]
  }

  # Tie every input low, eight pins a tie cell
  set ties {}
  for {set k 0} {[dict exists $cells tie_$k]} {incr k} {
    set net [odb::dbNet_create $block spare_${id}_tie_net_$k]
    [[dict get $cells tie_$k] findITerm L_LO] connect $net
    lappend ties $net
  }
  set load 0
  foreach {name master} $::spare_cluster_cells {
    if {[string match tie_* $name] || [string match free_* $name]} {
      continue
    }
    set inst [dict get $cells $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set tie [expr {$load / $::spare_tie_loads}]
      if {$tie >= [llength $ties]} {
        error "spares: cluster $id needs more than [llength $ties] tie cells"
      }
      $iterm connect [lindex $ties $tie]
      incr load
    }
  }
  foreach inst [dict values $cells] {
    $inst setDoNotTouch 1
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }
  return [list [dict size $cells] $load $worst]
}

# Insert every cluster of the level on the grid, with the released cells left as they are
proc insert_spares {prefix points forbidden register_spans} {
  set block [ord::get_db_block]
  set ::start_cells [dict create]
  foreach inst [$block getInsts] {
    dict set ::start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [[$inst getMaster] getName]]
  }
  remove_fillers
  puts "spares: [dict size $::start_cells] cells at the start, fill removed"
  global_route -start_incremental

  set ::spare_rows [spare_free_rows $forbidden $register_spans]
  set cluster 0
  set cells 0
  set worst 0
  foreach point $points {
    lassign $point x y
    set id [format %s%02d $prefix $cluster]
    lassign [spare_cluster $id [spare_um $x] [spare_um $y]] count loads farthest
    puts [format "spares: cluster %s at (%.1f, %.1f) um, %d cells, %d tied inputs, farthest cell %.1f um from the point" \
      $id $x $y $count $loads [expr {$farthest / double($::dbu)}]]
    incr cells $count
    set worst [expr {max($worst, $farthest)}]
    incr cluster
  }
  puts [format "spares: %d clusters, %d cells, no cell farther than %.1f um from its grid point" \
    $cluster $cells [expr {$worst / double($::dbu)}]]
  return $cells
}

# Legalize with every released cell locked, then check that none moved or changed
proc place_spares {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name]} {
      $inst setPlacementStatus [lindex [dict get $::start_cells $name] 2]
    }
  }
  check_placement -verbose
  spare_hold_released
}

proc spare_hold_released {} {
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name]} {
      continue
    }
    lassign [dict get $::start_cells $name] location orient status master
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
      puts "spares: released cell $name moved or changed"
      incr changed
    }
  }
  if {$changed > 0} {
    error "spares: $changed released cells moved or changed"
  }
}

# Route the tie nets into the released wiring
proc route_spares {drc_report} {
  connect_supplies
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
}

# Fill the rows again. A fill cell that stands where a released one stood, with its master,
# takes that one's name, so that only the fill beside the spares is new.
proc refill_spares {fill_cells} {
  set block [ord::get_db_block]
  filler_placement $fill_cells
  set released_fill [dict create]
  dict for {name start} $::start_cells {
    if {[string match FILLER_* $name]} {
      dict set released_fill [lindex $start 0] $name
    }
  }
  set index 0
  set renamed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      incr index
      $inst rename refill_$index
      lappend renamed $inst
    }
  }
  set restored 0
  foreach inst $renamed {
    set location [$inst getLocation]
    if {[dict exists $released_fill $location]} {
      set name [dict get $released_fill $location]
      if {[lindex [dict get $::start_cells $name] 3] eq [[$inst getMaster] getName]} {
        $inst rename $name
        incr restored
      }
    }
  }
  puts "spares: [llength $renamed] fill cells placed, $restored of them where released ones stood"
  connect_supplies
  check_placement -verbose
}

# List what changed against the start, fill included
proc report_spare_changes {file} {
  set block [ord::get_db_block]
  set report [open $file w]
  set added 0
  set removed 0
  dict for {name start} $::start_cells {
    if {[$block findInst $name] eq "NULL"} {
      puts $report "removed $name [lindex $start 3]"
      incr removed
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $::start_cells [$inst getName]]} {
      puts $report "added [$inst getName] [[$inst getMaster] getName]"
      incr added
    }
  }
  close $report
  puts "spares: $added cells added and $removed removed against the start, fill included"
}
