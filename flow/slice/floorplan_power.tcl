# Slice floorplan of release 1.5

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/views.tcl
source $flow_dir/common/scan.tcl

# Read the netlist and constraints
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
run_hook floorplan

swap_scan_flops $scan_enable_port
set cell_area [standard_cell_area]

# Find the memories by their place in the data flow
set delay_memory [find_one *u_delay_mem.u_macro]
set bank_a_even [find_one *u_bank_a_even.u_macro]
set bank_a_odd [find_one *u_bank_a_odd.u_macro]
set bank_b_even [find_one *u_bank_b_even.u_macro]
set bank_b_odd [find_one *u_bank_b_odd.u_macro]

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78
set delay_width [expr {[[$delay_memory getMaster] getWidth] / double($dbu)}]
set delay_height [expr {[[$delay_memory getMaster] getHeight] / double($dbu)}]
set bank_height [expr {[[$bank_a_even getMaster] getHeight] / double($dbu)}]

# Take release 1.1's band heights rather than sizing them from the cell area. The gates remove
# the row queues' hold muxes, and a few thousand um2 less would take rows off the bands and
# change the outline, the pins and the abstract that release 1.4's top is built around.
set front_height 120.96
set lane_height 189.00

set margin_x [snap_up $core_margin $site_width]
set margin_y [snap_up $core_margin $row_height]
set core_width [snap_up [expr {$delay_width + $macro_halo + $side_strip}] $site_width]

# Stack from south to north: lane B band, lane A band, delay memory, front end
set core_x $margin_x
set core_y $margin_y
set y_b_odd $core_y
set y_b_even [expr {$core_y + [snap_up [expr {$bank_height + $lane_height}] $row_height]}]
set y_a_odd [expr {$core_y + [snap_up [expr {$y_b_even - $core_y + $bank_height + $macro_halo}] $row_height]}]
set y_a_even [expr {$core_y + [snap_up [expr {$y_a_odd - $core_y + $bank_height + $lane_height}] $row_height]}]
set y_delay [expr {$core_y + [snap_up [expr {$y_a_even - $core_y + $bank_height + $macro_halo}] $row_height]}]
set core_top [expr {$core_y + [snap_up [expr {$y_delay - $core_y + $delay_height + $front_height}] $row_height]}]
set core_height [expr {$core_top - $core_y}]

# Create the die and its rows
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] $core_top]
make_cell_tracks

# Place the memories as released
place_macro -macro_name [$delay_memory getName] -location [list $core_x $y_delay] -orientation MX
place_macro -macro_name [$bank_a_even getName] -location [list $core_x $y_a_even] -orientation R0
place_macro -macro_name [$bank_a_odd getName] -location [list $core_x $y_a_odd] -orientation MX
place_macro -macro_name [$bank_b_even getName] -location [list $core_x $y_b_even] -orientation R0
place_macro -macro_name [$bank_b_odd getName] -location [list $core_x $y_b_odd] -orientation MX
foreach macro [list $delay_memory $bank_a_even $bank_a_odd $bank_b_even $bank_b_odd] {
  $macro setPlacementStatus FIRM
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Report the utilization against the fixed rows
set rows [row_area]
set utilization [expr {$cell_area / $rows}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts [format "floorplan: cells %.0f um2, rows %.0f um2, utilization %.1f%%" $cell_area $rows [expr {100 * $utilization}]]

source $flow_dir/slice/pins_released.tcl
source $flow_dir/slice/pdn.tcl

# Save the figures and the floorplan
set report [open $out/reports/floorplan.rpt w]
puts $report [format "die_width_um %.2f\ndie_height_um %.2f\ncore_width_um %.2f\ncore_height_um %.2f" \
  $die_width $die_height $core_width $core_height]
puts $report [format "cell_area_um2 %.0f\nrow_area_um2 %.0f\nutilization %.4f" $cell_area $rows $utilization]
puts $report [format "front_height_um %.2f\nlane_height_um %.2f" $front_height $lane_height]
close $report

write_def $out/floorplan.def
write_verilog $out/floorplan.v
