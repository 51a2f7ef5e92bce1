# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
puts "synth: $top into $out"

# Slow corner, kit cells first since they set the units
set kit_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
read_liberty -dont_use $kit_cells {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
set_thread_count $::env(SYNTH_THREADS)

# Keep every register of the RTL, stored as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the level
set sources {}
set list [open $::env(SYNTH_FILES)]
foreach line [split [read $list] "\n"] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list
set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) { lappend boxes -blackbox $module }
read_rtl -top $top {*}$boxes {*}$sources
set_reset_inputs $::env(SYNTH_RESETS)
puts "synth: [llength $sources] sources, black boxes: $::env(SYNTH_BLACKBOXES)"

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build, keeping the stages for the equivalence check
synthesize -stages $out/stages
write_netlist $::env(SYNTH_NETLIST)
write_reference -findings $out/reference.findings $out/reference.v
write_register_record $out/registers.tsv

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/electrical.txt
report_self_check > $out/self_check.txt
report_results
puts "synth: wrote $::env(SYNTH_NETLIST)"
