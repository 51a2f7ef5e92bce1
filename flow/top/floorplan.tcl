# Top floorplan

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/views.tcl
source $flow_dir/common/scan.tcl

# Read the netlist and constraints
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
run_hook floorplan

# Swap the flops first so that the cell area counts the scan flops
swap_scan_flops $scan_enable_port
set cell_area [standard_cell_area]

# Find the blocks and memories
set phy [find_one u_phy]
set slices {}
for {set s 0} {$s < 4} {incr s} {
  lappend slices [find_one u_slice$s]
}
set profile_old [find_one *u_profile0.u_macro]
set profile_new [find_one *u_profile1.u_macro]
set profile_partial [find_one *u_profile_partial.u_macro]
set column_table [find_one *u_table_mem.u_macro]

# Measure the blocks
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78
proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [master_size [lindex $slices 0]] slice_width slice_height
lassign [master_size $phy] phy_width phy_height
lassign [master_size $column_table] sram_width sram_height

# Size the die from the west column and the row of slices, each with a channel on its east side;
# the north band takes what the 2:1 outline leaves
set slice_pitch [snap_up [expr {$slice_width + $slice_channel}] $site_width]
set die_width [snap_up [expr {$west_column + $slice_channel + 4 * $slice_pitch}] $site_width]
set die_height [snap_up [expr {$die_width / $aspect_ratio}] $row_height]
set margin_x [snap_up $core_margin $site_width]
set margin_y [snap_up $core_margin $row_height]
set slice_y [snap_up $slice_channel $row_height]
set north_band [expr {$die_height - $slice_y - $slice_height - $margin_y}]
if {$north_band < 100.0} {
  error "the 2:1 outline leaves a north band of only [format %.0f $north_band] um"
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_cell_tracks

# Put the PHY in the southwest corner with its pins facing the capture strip.
# Its corner lies in the die margin, where the macro placement command refuses it.
$phy setOrient R0
$phy setLocation 0 0

# Put the slices in a row under the north band
set slice_x [snap_up [expr {$west_column + $slice_channel}] $site_width]
foreach slice $slices {
  place_macro -macro_name [$slice getName] -location [list $slice_x $slice_y] -orientation R0
  set slice_x [expr {$slice_x + $slice_pitch}]
}

# Stack the memories on the west edge above the PHY: the motion logic lies between
# the old and new profiles, the broadcast between the partial profile and the table
set sram_x $margin_x
set gap [snap_up [expr {2 * $macro_halo}] $row_height]
set band [snap_up 150.0 $row_height]
set y [snap_up [expr {$phy_height + $phy_keepout + $band}] $row_height]
place_macro -macro_name [$profile_old getName] -location [list $sram_x $y] -orientation MX
set y [snap_up [expr {$y + $sram_height + $band}] $row_height]
place_macro -macro_name [$profile_new getName] -location [list $sram_x $y] -orientation R0
set y [snap_up [expr {$y + $sram_height + $gap}] $row_height]
place_macro -macro_name [$profile_partial getName] -location [list $sram_x $y] -orientation MX
set y [snap_up [expr {$y + $sram_height + $band}] $row_height]
place_macro -macro_name [$column_table getName] -location [list $sram_x $y] -orientation R0

# Keep the blocks where they are
foreach macro [concat [list $phy $profile_old $profile_new $profile_partial $column_table] $slices] {
  $macro setPlacementStatus FIRM
}

# Cut rows by the PHY keep-out around every block, which also leaves the channels free of cells
cut_rows -halo_width_x $phy_keepout -halo_width_y $phy_keepout

# Measure the keep-out
set block [ord::get_db_block]
set keepout_x [expr {round(($phy_width + $phy_keepout) * $dbu)}]
set keepout_y [expr {round(($phy_height + $phy_keepout) * $dbu)}]
set phy_x [expr {round($phy_width * $dbu)}]
set phy_y [expr {round($phy_height * $dbu)}]

# Keep signal wires off the keep-out: the strip north of the PHY is closed on every
# layer, and the strip east of it only lets horizontal wires reach the pins
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [$tech findLayer $layer] 0 $phy_y $keepout_x $keepout_y
}
set pin_clearance [expr {round(2.0 * $dbu)}]
foreach layer {Metal1 Metal2 Metal4 TopMetal1} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [expr {$phy_x + $pin_clearance}] 0 $keepout_x $phy_y
}

# Put each capture register beside the PHY pin that feeds it and fix it there,
# since the pixel capture has under 0.1 ns of hold margin to spend on wire
set next_x {}
set captured 0
foreach iterm [$phy getITerms] {
  set net [$iterm getNet]
  if {![$iterm isOutputSignal] || $net eq "NULL"} {
    continue
  }
  set pin [$iterm getBBox]
  set row [expr {int(([$pin yMin] + [$pin yMax]) / 2 / ($row_height * $dbu))}]
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] ne "D"} {
      continue
    }
    set flop [$load getInst]
    if {![dict exists $next_x $row]} {
      dict set next_x $row $keepout_x
    }
    set x [dict get $next_x $row]
    $flop setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $flop setLocation $x [expr {round($row * $row_height * $dbu)}]
    $flop setPlacementStatus FIRM
    dict set next_x $row [expr {$x + [[$flop getMaster] getWidth]}]
    incr captured
  }
}
puts "floorplan: $captured capture registers fixed beside u_phy"

# Report the outline
set rows [row_area]
puts [format "floorplan: die %.2f x %.2f um, north band %.2f um, slice pitch %.2f um" \
  $die_width $die_height $north_band $slice_pitch]
puts [format "floorplan: cells %.0f um2, rows %.0f um2, utilization %.1f%%" $cell_area $rows [expr {100 * $cell_area / $rows}]]

# Place the pins and build the power grid
source $flow_dir/top/pins.tcl
source $flow_dir/top/pdn.tcl

# Save the figures and the floorplan
set report [open $out/reports/floorplan.rpt w]
puts $report [format "die_width_um %.2f\ndie_height_um %.2f\nnorth_band_um %.2f\nslice_pitch_um %.2f" \
  $die_width $die_height $north_band $slice_pitch]
puts $report [format "cell_area_um2 %.0f\nrow_area_um2 %.0f\nutilization %.4f" $cell_area $rows [expr {$cell_area / $rows}]]
close $report

write_def $out/floorplan.def
write_verilog $out/floorplan.v
