# Spare cells in the released slice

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

# Logic regions between the memories, from their boxes and halos
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}] cx1 cy1 cx2 cy2
lassign [box_um [find_one *u_delay_mem.u_macro]] dx1 dy1 dx2 dy2
lassign [box_um [find_one *u_bank_a_even.u_macro]] ax1 a_even_y1 ax2 a_even_y2
lassign [box_um [find_one *u_bank_a_odd.u_macro]] - a_odd_y1 - a_odd_y2
lassign [box_um [find_one *u_bank_b_even.u_macro]] - b_even_y1 - b_even_y2
lassign [box_um [find_one *u_bank_b_odd.u_macro]] - b_odd_y1 - b_odd_y2
set halo $macro_halo
set strip_x [expr {$ax2 + $halo}]
set regions [list \
  front_end $cx1 [expr {$dy2 + $halo}] $cx2 $cy2 \
  lane_a $cx1 [expr {$a_odd_y2 + $halo}] $cx2 [expr {$a_even_y1 - $halo}] \
  lane_b $cx1 [expr {$b_odd_y2 + $halo}] $cx2 [expr {$b_even_y1 - $halo}] \
  east_south $strip_x $cy1 $cx2 [expr {$b_odd_y2 + $halo}] \
  east_middle $strip_x [expr {$b_even_y1 - $halo}] $cx2 [expr {$a_odd_y2 + $halo}] \
  east_north $strip_x [expr {$a_even_y1 - $halo}] $cx2 [expr {$a_even_y2 + $halo}] \
  east_delay [expr {$dx2 + $halo}] [expr {$dy1 - $halo}] $cx2 [expr {$dy2 + $halo}]]
# The rule is 250 um from any logic cell to a cluster. The slice's rows are two-thirds full, so a
# cluster spreads over several rows around its point, and 70 um of that is held back for it.
set spare_grid_distance 180.0
set points {}
foreach {name x1 y1 x2 y2} $regions {
  lappend points {*}[spare_grid $name $x1 $y1 $x2 $y2 $spare_grid_distance]
}

# Keep clear of the memory halos and of the port registers' rows under the pins
set forbidden {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [spare_um $halo]
    lappend forbidden [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set registers [spare_port_registers]
set register_spans [spare_register_spans $registers [spare_um $port_register_reach]]
puts "spares: [llength $registers] port registers keep [dict size $register_spans] rows clear near them"

insert_spares s $points $forbidden $register_spans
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
