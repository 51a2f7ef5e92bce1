# Spare cells in the released top

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/views.tcl
source $flow_dir/common/spares.tcl

read_db $::env(SPARE_START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
run_hook spares

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc box_um {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::dbu)}}]
}

# Logic regions: the north band over the slices, and the west column around the memories and
# beside the PHY
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}] cx1 cy1 cx2 cy2
lassign [box_um [find_one u_slice0]] sx1 - - sy2
lassign [box_um [find_one u_phy]] - - px2 py2
lassign [box_um [find_one *u_profile0.u_macro]] - p0_y1 mx2 p0_y2
lassign [box_um [find_one *u_profile1.u_macro]] - p1_y1 - p1_y2
lassign [box_um [find_one *u_profile_partial.u_macro]] - partial_y1 - partial_y2
lassign [box_um [find_one *u_table_mem.u_macro]] - table_y1 - table_y2
set halo $macro_halo
set regions [list \
  north_band $cx1 $sy2 $cx2 $cy2 \
  west_top $cx1 [expr {$table_y2 + $halo}] $sx1 $sy2 \
  west_beside_memories [expr {$mx2 + $halo}] [expr {$p0_y1 - $halo}] $sx1 [expr {$table_y2 + $halo}] \
  west_motion $cx1 [expr {$p0_y2 + $halo}] [expr {$mx2 + $halo}] [expr {$p1_y1 - $halo}] \
  west_broadcast $cx1 [expr {$partial_y2 + $halo}] [expr {$mx2 + $halo}] [expr {$table_y1 - $halo}] \
  west_over_phy $cx1 [expr {$py2 + $phy_keepout}] $sx1 [expr {$p0_y1 - $halo}] \
  west_beside_phy [expr {$px2 + $phy_keepout}] $cy1 $sx1 [expr {$py2 + $phy_keepout}]]

# The rule is 250 um from any logic cell to a cluster. The top's rows are half empty, so a
# cluster stays close to its point, and 30 um is held back for its spread.
set spare_grid_distance 220.0
set points {}
foreach {name x1 y1 x2 y2} $regions {
  lappend points {*}[spare_grid $name $x1 $y1 $x2 $y2 $spare_grid_distance]
}

# Keep clear of the memory halos, the PHY keep-out, the channels between slices and the closed
# strips beside the PHY
set forbidden {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set margin [spare_um [expr {[$inst getName] eq "u_phy" ? $phy_keepout : ([string match u_slice* [$inst getName]] ? 0 : $halo)}]]
  set box [$inst getBBox]
  lappend forbidden [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
for {set s 1} {$s < 4} {incr s} {
  set left [[find_one u_slice[expr {$s - 1}]] getBBox]
  set right [[find_one u_slice$s] getBBox]
  lappend forbidden [list [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend forbidden [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Keep clear of the rows of the port registers under the pins and of the capture registers
proc capture_registers {} {
  set registers {}
  foreach iterm [[find_one u_phy] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach load [$net getITerms] {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[$load isInputSignal] && [string match sg13g2_buf_* $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        } elseif {[[$load getMTerm] getName] eq "D" && [string match sg13g2_*df* $master]} {
          lappend registers $inst
        }
      }
    }
  }
  return [lsort -unique $registers]
}
set registers [concat [spare_port_registers] [capture_registers]]
set register_spans [spare_register_spans $registers [spare_um $port_register_reach]]
puts "spares: [llength $registers] port and capture registers keep [dict size $register_spans] rows clear near them"

insert_spares t $points $forbidden $register_spans
place_spares
route_spares $out/reports/spares_drc.rpt
spare_hold_released
refill_spares $fill_cells
spare_hold_released
report_spare_changes $out/reports/spares_changes.txt

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# Time the extracted layout
extract_for_timing $platform_dir/rcx_patterns.rules $out/final.spef
report_corners spares
