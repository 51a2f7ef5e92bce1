# Top floorplan checks

set die_width [um [$die dx]]
set die_height [um [$die dy]]
check [expr {abs($die_width / $die_height - 2.0) < 0.01}] [format "outline is 2:1 (%.1f x %.1f um)" $die_width $die_height]

# PHY in the southwest corner, its pins facing the capture strip
set phy [lindex [find_inst u_phy] 0]
set phy_box [$phy getBBox]
check [expr {[$phy_box xMin] == [$die xMin] && [$phy_box yMin] == [$die yMin]}] "u_phy sits in the southwest corner"
check [expr {[pin_side $phy] eq "east"}] "u_phy faces its pins east ([pin_side $phy])"

# Nothing crosses the keep-out but core power on TopMetal2 and the PHY's own supply
set keepout [expr {round($phy_keepout * $dbu)}]
set kx2 [expr {[$phy_box xMax] + $keepout}]
set ky2 [expr {[$phy_box yMax] + $keepout}]
set crossing {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![overlaps $box 0 0 $kx2 $ky2]} {
        continue
      }
      foreach layer [box_layers $box] {
        if {$layer eq "TopMetal2" && [$net getName] in {VDD VSS}} {
          continue
        }
        if {$layer in [list Metal5 $phy_supply_layer] && [$net getName] in {VDDRX VSSRX}} {
          continue
        }
        lappend crossing [$net getName]/$layer
      }
    }
  }
}
check [expr {[llength $crossing] == 0}] "no supply wire but TopMetal2 crosses the PHY keep-out ([join [lsort -unique $crossing] {, }])"
set closed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box yMin] <= [$phy_box yMax] && [$box yMax] >= $ky2 && [$box xMin] <= 0 && [$box xMax] >= $kx2} {
    lappend closed [[$box getTechLayer] getName]
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  check [expr {$layer in $closed}] "signal wires on $layer are kept off the strip north of u_phy"
}

# PHY supply on its own pins, never joined to the core
set rail_boxes {}
foreach net_name {VDDRX VSSRX} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    check 0 "$net_name exists"
    continue
  }
  set others {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] ne "u_phy"} {
      lappend others [[$iterm getInst] getName]
    }
  }
  check [expr {[llength $others] == 0}] "$net_name reaches only u_phy ([join [lrange $others 0 2] {, }])"
  set west 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] == [$die xMin] && [[$box getTechLayer] getName] eq $phy_supply_layer} {
          incr west
        }
      }
    }
  }
  check [expr {$west > 0}] "$net_name has its own $phy_supply_layer pin on the west edge"

  # Keep the rail layer in the strip north of the PHY, and the pin layer over the PHY pin
  set pin [[$phy findITerm $net_name] getBBox]
  set pin_layer [[lindex [[lindex [[[$phy getMaster] findMTerm $net_name] getMPins] 0] getGeometry] 0] getTechLayer]
  set layers {}
  set outside 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      lappend layers {*}[box_layers $box]
      if {[$box isVia]} {
        continue
      }
      lappend rail_boxes [list $net_name $box]
      if {[$box getTechLayer] eq $pin_layer} {
        set inside [expr {[$box xMin] >= [$pin xMin] && [$box xMax] <= [$pin xMax] && [$box yMin] >= [$pin yMin] && [$box yMax] <= $ky2}]
      } else {
        set inside [expr {[$box xMin] >= 0 && [$box xMax] <= $kx2 && [$box yMin] >= [$phy_box yMax] && [$box yMax] <= $ky2}]
      }
      if {!$inside} {
        incr outside
      }
    }
  }
  set stray {}
  foreach layer [lsort -unique $layers] {
    if {$layer ni [list [$pin_layer getName] $phy_supply_layer]} {
      lappend stray $layer
    }
  }
  check [expr {$phy_supply_layer in $layers && [llength $stray] == 0}] \
    "$net_name runs on $phy_supply_layer from its [$pin_layer getName] pin ([join [lsort -unique $layers] {, }])"
  check [expr {$outside == 0}] "$net_name stays in the keep-out north of u_phy ($outside shapes outside)"
}

# Rails apart from the core supply and from each other
set closest ""
foreach core {VDD VSS} {
  foreach swire [[$block findNet $core] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [overlaps $box 0 0 [expr {$kx2 + 10 * $dbu}] [expr {$ky2 + 10 * $dbu}]]} {
        lappend rail_boxes [list $core $box]
      }
    }
  }
}
set too_close {}
foreach first $rail_boxes {
  lassign $first first_net first_box
  if {$first_net ni {VDDRX VSSRX}} {
    continue
  }
  set layer [$first_box getTechLayer]
  foreach second $rail_boxes {
    lassign $second second_net second_box
    if {$second_net eq $first_net || [$second_box getTechLayer] ne $layer} {
      continue
    }
    set dx [expr {max(0, [$first_box xMin] - [$second_box xMax], [$second_box xMin] - [$first_box xMax])}]
    set dy [expr {max(0, [$first_box yMin] - [$second_box yMax], [$second_box yMin] - [$first_box yMax])}]
    set gap [expr {hypot($dx, $dy)}]
    set wide [expr {max(min([$first_box getDX], [$first_box getDY]), min([$second_box getDX], [$second_box getDY]))}]
    set run [expr {max(0, min([$first_box xMax], [$second_box xMax]) - max([$first_box xMin], [$second_box xMin]),
                          min([$first_box yMax], [$second_box yMax]) - max([$first_box yMin], [$second_box yMin]))}]
    if {$closest eq "" || $gap < $closest} {
      set closest $gap
    }
    if {$gap < [$layer getSpacing $wide $run]} {
      lappend too_close "$first_net/$second_net on [$layer getName]"
    }
  }
}
check [expr {$closest ne "" && [llength $too_close] == 0}] [format \
  "VDDRX and VSSRX keep the layer spacing from VDD, VSS and each other (closest %.2f um%s)" \
  [expr {$closest eq "" ? 0 : [um $closest]}] [such_as [lsort -unique $too_close]]]

foreach core {VDD VSS} {
  set net [$block findNet $core]
  set phy_pins {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] eq "u_phy"} {
      lappend phy_pins [[$iterm getMTerm] getName]
    }
  }
  check [expr {[llength $phy_pins] == 0}] "$core does not reach u_phy ($phy_pins)"
}

# Capture registers next to the PHY pins that feed them
set reach [expr {round($capture_reach * $dbu)}]
set far {}
set captured 0
foreach iterm [$phy getITerms] {
  if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set pin [$iterm getBBox]
  foreach load [loads_through_buffers [$iterm getNet]] {
    if {![string match *dbITerm* $load] || [[$load getMTerm] getName] ne "D"} {
      continue
    }
    incr captured
    set flop [[$load getInst] getBBox]
    set distance [expr {abs([center_x $flop] - [center_x $pin]) + abs([center_y $flop] - [center_y $pin])}]
    if {$distance > $reach} {
      lappend far [[$load getInst] getName]
    }
  }
}
check [expr {$captured > 0 && [llength $far] == 0}] \
  "$captured capture registers lie within $capture_reach um of their PHY pins ([llength $far] beyond[such_as $far])"

# Slices in a row under the north band, with narrow channels
set slices {}
for {set s 0} {$s < 4} {incr s} {
  lappend slices [lindex [find_inst u_slice$s] 0]
}
set first [[lindex $slices 0] getBBox]
check [expr {[um [$first xMin]] >= $west_column}] "u_slice0 leaves the west column of $west_column um"
for {set s 1} {$s < 4} {incr s} {
  set left [[lindex $slices [expr {$s - 1}]] getBBox]
  set right [[lindex $slices $s] getBBox]
  set channel [um [expr {[$right xMin] - [$left xMax]}]]
  check [expr {[$right yMin] == [$left yMin] && $channel >= $slice_channel && $channel <= $max_slice_channel}] \
    [format "u_slice%d is in the row, %.1f um from its neighbour" $s $channel]
  check [expr {[[lindex $slices $s] getOrient] eq [[lindex $slices 0] getOrient]}] "u_slice$s has the same orientation as its neighbour"
}
set north [um [expr {[$die yMax] - [$first yMax]}]]
check [expr {$north >= 100.0}] [format "the north band is %.0f um high" $north]

# Pins of the register port over the west column, stream pins over the middle
proc pins_within {patterns x1 x2} {
  set outside {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] < $x1 || [$box xMax] > $x2} {
          lappend outside [$bterm getName]
        }
      }
    }
  }
  return $outside
}
set outside [pins_within $register_pins 0 [expr {round($west_column * $dbu)}]]
check [expr {[llength $outside] == 0}] "register pins lie over the west column ([join [lrange $outside 0 2] {, }])"
set middle [expr {[$die xMax] / 2}]
set half [expr {round($stream_span / 2 * $dbu)}]
set outside [pins_within $stream_pins [expr {$middle - $half}] [expr {$middle + $half}]]
check [expr {[llength $outside] == 0}] "stream pins lie over the middle ([join [lrange $outside 0 2] {, }])"

# Core supply fed at the west and east edges, TopMetal1 kept off the slices
foreach net_name {VDD VSS} {
  set inner 0
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] != [$die xMin] && [$box xMax] != [$die xMax]} {
        incr inner
      }
    }
  }
  check [expr {$inner == 0}] "$net_name pins lie only at the west and east edges ($inner inside)"
  set over 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      foreach slice $slices {
        set sbox [$slice getBBox]
        if {[overlaps $box [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
          incr over
        }
      }
    }
  }
  check [expr {$over == 0}] "$net_name has no TopMetal1 strap over a slice ($over found)"
}
