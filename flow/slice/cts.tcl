# Slice clock tree

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/views.tcl

read_def $out/placed.def
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Find the memory clock pins
set block [ord::get_db_block]
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name $memory_clock_pins {
    set pin [get_pins -quiet "[$inst getName]/$name"]
    if {$pin ne ""} {
      lappend memory_pins $pin
    }
  }
}
puts "cts: [llength $memory_pins] memory clock pins, [format %.2f $memory_clock_lead] ns ahead of the registers"

# Ask for the memory clock pins ahead of the registers. The memories give read data 6.45 to
# 6.86 ns after their clock at the slow corner and need up to 1 ns of input hold, so both
# sides of each memory need the early clock.
set_clock_latency [expr {-$memory_clock_lead}] $memory_pins

# Build the tree
set cts_options [list -sink_clustering_size $cts_cluster_size]
run_hook cts
clock_tree_synthesis {*}$cts_options

# Set the port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners cts_tree

# Repair setup, then hold at both corners
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_corners cts
run_hook cts_report

write_db $out/cts.odb
write_def $out/cts.def
write_verilog $out/cts.v
