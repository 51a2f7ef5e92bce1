# Top power grid

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Run the PHY supply on Metal5 from its north side to its own pins on the west edge
set phy_supply_layer [$tech findLayer Metal5]
set width [expr {round($phy_supply_width * $dbu)}]
set spacing [expr {round(2.0 * $dbu)}]
set track 0
foreach net_name {VDDRX VSSRX} type {POWER GROUND} {
  set net [odb::dbNet_create $block $net_name]
  $net setSpecial
  $net setSigType $type
  set iterm [$phy findITerm $net_name]
  $iterm connect $net
  $iterm setSpecial
  set pin_box [$iterm getBBox]

  # Leave the pin northward, then run west above the other supply's pin
  set y1 [expr {[$pin_box yMax] + $track * ($width + $spacing)}]
  set y2 [expr {$y1 + $width}]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $phy_supply_layer [$pin_box xMin] [$pin_box yMin] [expr {[$pin_box xMin] + $width}] $y2 STRIPE
  odb::dbSBox_create $swire $phy_supply_layer 0 $y1 [expr {[$pin_box xMin] + $width}] $y2 STRIPE

  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType $type
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $phy_supply_layer 0 $y1 [expr {round($edge_pin_length * $dbu)}] $y2
  $bpin setPlacementStatus FIRM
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
