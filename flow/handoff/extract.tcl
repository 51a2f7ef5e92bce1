# Hand-off parasitics and abstract

set level $::env(LEVEL)
source [file join [file dirname [info script]] .. $level config.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]

# Read the layout with the LEFs alone
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
foreach lef $block_lefs {
  read_lef $lef
}
read_def $::env(DEF)
puts "handoff: read $::env(DEF)"

# Extract once with the kit's rules
set started [clock milliseconds]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set typical $::env(SPEF_DIR)/${design}_typ_1p20V_25C.spef
write_spef $typical
puts "handoff: wrote $typical after [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"

# Scale the capacitance for the slow and fast corners
# The kit's rules hold a single model, so the corners are made as the sign-off's extraction
# makes them, by the capacitance unit in the header.
foreach {name scale} [list slow_1p08V_125C $::env(SLOW_CAP_SCALE) fast_1p32V_m40C $::env(FAST_CAP_SCALE)] {
  set spef $::env(SPEF_DIR)/${design}_$name.spef
  set source [open $typical]
  set sink [open $spef w]
  set replaced 0
  while {[gets $source line] >= 0} {
    if {!$replaced && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> unit suffix]} {
      set line "*C_UNIT [expr {$unit * $scale}] $suffix"
      set replaced 1
    }
    puts $sink $line
    if {$replaced} {
      fcopy $source $sink
    }
  }
  close $source
  close $sink
  if {!$replaced} {
    error "handoff: no C_UNIT line in $typical"
  }
  puts "handoff: wrote $spef, capacitance unit scaled by $scale"
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers $::env(LEF)
puts "handoff: wrote $::env(LEF)"
