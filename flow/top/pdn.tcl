# Top power grid

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Run the PHY supply west on TopMetal1 inside the keep-out, out to its own pins on the west edge
set rail_layer [$tech findLayer $phy_supply_layer]
set width [expr {round($phy_supply_width * $dbu)}]
set spacing [expr {round($phy_supply_spacing * $dbu)}]
set keepout_top [expr {[[$phy getBBox] yMax] + round($phy_keepout * $dbu)}]
set pin_layer [[lindex [[lindex [[[$phy getMaster] findMTerm VDDRX] getMPins] 0] getGeometry] 0] getTechLayer]

# Size the via arrays from the kit's generate rule between the pin layer and the rail layer.
# The rule's Metal5 enclosure is below the kit's minimum, so its TopMetal1 enclosure is used on both.
set via_rule ""
foreach rule [$tech getViaGenerateRules] {
  set names {}
  for {set i 0} {$i < [$rule getViaLayerRuleCount]} {incr i} {
    lappend names [[[$rule getViaLayerRule $i] getLayer] getName]
  }
  if {$phy_supply_layer in $names && [$pin_layer getName] in $names} {
    set via_rule $rule
  }
}
if {$via_rule eq ""} {
  error "no via rule joins [$pin_layer getName] and $phy_supply_layer"
}
for {set i 0} {$i < [$via_rule getViaLayerRuleCount]} {incr i} {
  set layer_rule [$via_rule getViaLayerRule $i]
  if {[$layer_rule hasRect]} {
    set cut_layer [$layer_rule getLayer]
    set cut [[$layer_rule getRect] dx]
    set cut_pitch [lindex [$layer_rule getSpacing] 0]
  } elseif {[[$layer_rule getLayer] getName] eq $phy_supply_layer} {
    set enclosure [lindex [$layer_rule getEnclosure] 0]
  }
}

set track 0
foreach net_name {VDDRX VSSRX} type {POWER GROUND} {
  set net [odb::dbNet_create $block $net_name]
  $net setSpecial
  $net setSigType $type
  set iterm [$phy findITerm $net_name]
  $iterm connect $net
  $iterm setSpecial
  set pin_box [$iterm getBBox]

  # Give each supply its own track, clear of the PHY and of the other supply
  set y1 [expr {[$pin_box yMax] + $spacing + $track * ($width + $spacing)}]
  set y2 [expr {$y1 + $width}]
  if {$y2 > $keepout_top} {
    error "$net_name on its track ends [expr {($y2 - $keepout_top) / double($dbu)}] um beyond the PHY keep-out"
  }

  # Widen the pin up to the track, then run west
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $pin_layer [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] $y2 STRIPE
  odb::dbSBox_create $swire $rail_layer 0 $y1 [$pin_box xMax] $y2 STRIPE

  # Join the two over the pin's whole width
  set params [odb::dbViaParams]
  $params setBottomLayer $pin_layer
  $params setCutLayer $cut_layer
  $params setTopLayer $rail_layer
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing [expr {$cut_pitch - $cut}]
  $params setYCutSpacing [expr {$cut_pitch - $cut}]
  $params setXBottomEnclosure $enclosure
  $params setYBottomEnclosure $enclosure
  $params setXTopEnclosure $enclosure
  $params setYTopEnclosure $enclosure
  $params setNumCutCols [expr {([$pin_box dx] - 2 * $enclosure + $cut_pitch - $cut) / $cut_pitch}]
  $params setNumCutRows [expr {($width - 2 * $enclosure + $cut_pitch - $cut) / $cut_pitch}]
  set via [odb::dbVia_create $block ${net_name}_rail_via]
  $via setViaGenerateRule $via_rule
  $via setViaParams $params
  odb::dbSBox_create $swire $via [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {($y1 + $y2) / 2}] STRIPE

  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType $type
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $rail_layer 0 $y1 [expr {round($edge_pin_length * $dbu)}] $y2
  $bpin setPlacementStatus FIRM
  puts "pdn: $net_name on [$rail_layer getName] at y [expr {$y1 / double($dbu)}] to [expr {$y2 / double($dbu)}] um,\
[$params getNumCutRows] x [$params getNumCutCols] cuts to [$pin_layer getName]"
  incr track
}

# Cell rails, TopMetal1 outside the blocks and TopMetal2 across the whole die
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 2}]
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer $top_strap_layer]

# Join each slice's TopMetal1 supply pins from above
define_pdn_grid -name slices -macro -cells hsr_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers [list $strap_layer $top_strap_layer]

# Metal5 straps across each memory's Metal4 supply pins
define_pdn_grid -name memories -macro -cells $sram_macros -voltage_domains CORE
add_pdn_stripe -grid memories -layer $macro_strap_layer -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid memories -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid memories -layers [list $macro_strap_layer $strap_layer]

pdngen

# Feed the core grid at both ends of each TopMetal2 strap, and nowhere else
# The rails end on the die edge here, and the grid generator makes pins of their ends.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set top_layer [$tech findLayer $top_strap_layer]
set die [$block getDieArea]
set pin_length [expr {round($edge_pin_length * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set ends 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $top_layer || [$box getDX] < [$box getDY]} {
        continue
      }
      foreach {x1 x2} [list [$die xMin] [expr {[$die xMin] + $pin_length}] \
                            [expr {[$die xMax] - $pin_length}] [$die xMax]] {
        if {[$box xMin] <= $x1 && [$box xMax] >= $x2} {
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $top_layer $x1 [$box yMin] $x2 [$box yMax]
          $bpin setPlacementStatus FIRM
          incr ends
        }
      }
    }
  }
  puts "pdn: $net_name fed at $ends strap ends"
}
