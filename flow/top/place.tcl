# Top placement

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/views.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/ports.tcl

read_def $out/floorplan.def
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
run_hook place

# Place once without the pins to find where the flops go
global_placement -skip_io -density $place_density

# Stitch chain 2s+i from scan_in[2s+i] through slice s's chain i, then through top flops to
# scan_out[2s+i]. The slice scan inputs keep the wiring of the RTL, so that equivalence
# checks see the slices' inputs unchanged in functional mode.
set block [ord::get_db_block]
set chains {}
foreach chain [scan_chain_order [scan_flops] $scan_chains $scan_row_height $scan_domain_order] {
  lappend chains [lindex [group_domains [group_synchronizers $chain]] 0]
}
set chains [bridge_domain $chains $pixel_domain]
for {set k 0} {$k < $scan_chains} {incr k} {
  set slice [$block findInst u_slice[expr {$k / $slice_chains}]]
  set index [expr {$k % $slice_chains}]
  set chain [lindex $chains $k]
  set domains [llength [lsort -unique [lmap inst $chain {clock_source $inst}]]]
  set slice_out [$slice findITerm "scan_out\[$index\]"]
  set head [$slice_out getNet]
  if {$head eq [[$block findBTerm "scan_out\[$k\]"] getNet]} {
    $slice_out disconnect
    set head [odb::dbNet_create $block "[$slice getName]_scan_out_$index"]
    $slice_out connect $head
  }
  set tail [stitch_chain $chain $head]
  drive_port "scan_out\[$k\]" $tail scan_out_buffer_$k
  puts "scan: chain $k runs through [$slice getName] chain $index, then [llength $chain] top flops in $domains clock domain(s)"
}

# Place the pins by their connections, the port registers under them, then the cells again
source $flow_dir/top/pins.tcl
puts "place: [place_port_registers $port_register_reach] port registers fixed under their pins"
global_placement -timing_driven -routability_driven -density $place_density
release_port_registers

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
report_stage place

global_route -allow_congestion -verbose -congestion_report_file $out/reports/congestion.rpt
estimate_parasitics -global_routing
report_stage place_global_route
run_hook place_report

set rows [row_area]
set cells [standard_cell_area]
set report [open $out/reports/place.rpt a]
puts $report [format "cell_area_um2 %.0f\nrow_area_um2 %.0f\nutilization %.4f" $cells $rows [expr {$cells / $rows}]]
close $report
puts [format "place: cells %.0f um2, utilization %.1f%%" $cells [expr {100 * $cells / $rows}]]

write_def $out/placed.def
write_verilog $out/placed.v
