# Slice abstract and timing view

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/views.tcl

read_def $::env(DEF)

# A routed slice is timed with its built tree and extracted wires
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Drop the driving cells, which the timing model would count into every arc
set source [open $::env(SDC)]
set constraints [read $source]
close $source
set view_sdc $out/views/$design.$corner.sdc
file mkdir $out/views
set sink [open $view_sdc w]
foreach line [split $constraints \n] {
  if {![string match "*set_driving_cell*" $line]} {
    puts $sink $line
  }
}
close $sink
set ::clock_tree_built $routed
read_sdc $view_sdc
source $platform_dir/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_for_timing $platform_dir/rcx_patterns.rules $out/views/$design.$corner.spef
} else {
  estimate_parasitics -placement
}

set library_name ${design}_$cell_corner($corner)
write_timing_model -library_name $library_name $out/views/$library_name.lib
puts "views: wrote $library_name.lib"

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
  puts "views: wrote $design.lef"
}
