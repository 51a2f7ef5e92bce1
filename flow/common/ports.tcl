# Port registers

# List each flop that takes an input port on its D pin or drives an output port from its Q
proc port_registers {} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![string match sg13g2_*df* [$master getName]]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "D" && [$bterm getIoType] eq "INPUT") || ($pin eq "Q" && [$bterm getIoType] eq "OUTPUT")} {
        lappend registers [list [$iterm getInst] $bterm]
      }
    }
  }
  return $registers
}

# Fix the port registers in the rows under their north-edge pins, nearest pin first
proc place_port_registers {max_offset} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set site [expr {round(0.48 * $dbu)}]
  set reach [expr {round($max_offset * $dbu)}]

  # Rows from the north edge down, with the end of what is placed in each
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
  set rows [lsort -integer -decreasing -index 0 $rows]
  set row_end {}

  set items {}
  foreach item [port_registers] {
    lassign $item inst bterm
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend items [list $inst [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  set placed 0
  foreach item [lsort -integer -index 1 $items] {
    lassign $item inst pin_x
    if {[$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set want [expr {(($pin_x - $width / 2) / $site) * $site}]
    foreach row $rows {
      lassign $row y x_min x_max orient
      set x [expr {max($want, $x_min)}]
      if {[dict exists $row_end $y]} {
        set x [expr {max($x, [dict get $row_end $y])}]
      }
      if {$x + $width <= $x_max && $x - $want <= $reach} {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict set row_end $y [expr {$x + $width}]
        incr placed
        break
      }
    }
  }
  return $placed
}

# Let detailed placement and repairs move the port registers again
proc release_port_registers {} {
  foreach item [port_registers] {
    set inst [lindex $item 0]
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
}
