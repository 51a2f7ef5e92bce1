# Hand-off timing model of one corner

set level $::env(LEVEL)
source [file join [file dirname [info script]] .. $level config.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/views.tcl

read_def $::env(DEF)

# Drop the driving cells, which the model would count into every input arc
set source [open $::env(SDC)]
set constraints [read $source]
close $source
set model_sdc $out/${design}_$cell_corner($corner).sdc
set sink [open $model_sdc w]
foreach line [split $constraints \n] {
  if {![string match "*set_driving_cell*" $line]} {
    puts $sink $line
  }
}
close $sink

# Time the routed layout on its own extraction
# The wires are read again after the SDC, because the arrivals that the port budgets take
# there keep each net's earlier model.
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
puts [format "handoff: %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" \
  $corner [worst_slack -max] [worst_slack -min]]

set library_name ${design}_$cell_corner($corner)
write_timing_model -library_name $library_name $::env(LIBERTY)
puts "handoff: wrote $::env(LIBERTY)"
