# Hand-off constraints of one mode

set level $::env(LEVEL)
source [file join [file dirname [info script]] .. $level config.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/views.tcl

read_def $::env(DEF)

# Resolve the port budgets against the routed tree
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 6 $::env(SDC_OUT)
puts "handoff: wrote $::env(SDC_OUT) from $::env(SDC)"
