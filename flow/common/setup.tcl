# Stage setup

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set out $::env(OUT)
file mkdir $out $out/reports

set_thread_count $::env(THREADS)

# Round a length in microns up or down to a grid
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Return the one instance that a query finds, as a database object
proc find_one {pattern} {
  set cells [get_cells -hierarchical $pattern]
  if {[llength $cells] != 1} {
    error "$pattern matches [llength $cells] instances"
  }
  return [sta::sta_to_db_inst $cells]
}

# Sum the area of the standard cells
proc standard_cell_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

# Sum the area of the rows, which is the core less macros and halos
proc row_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  return $area
}

# Global connections of cells and memories
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

# Tracks on the cell grid
proc make_cell_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Report timing and area into a stage's report file
proc report_stage {stage} {
  set file $::out/reports/$stage.rpt
  report_worst_slack -max > $file
  report_tns >> $file
  report_design_area >> $file
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $file
  puts "$stage: worst slack [format %.3f [worst_slack -max]] ns, total negative slack [format %.2f [total_negative_slack -max]] ns"
}

# Extract the routed wires and hand them to the timer through a SPEF file
proc extract_for_timing {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}

# Report setup and hold at each corner of the session
proc report_corners {stage} {
  set file $::out/reports/$stage.rpt
  foreach role $::timing_corners {
    set setup [worst_slack -max -corner $role]
    set tns [total_negative_slack -max -corner $role]
    set hold [worst_slack -min -corner $role]
    puts [format "%s: %s corner, worst slack %.3f ns, total negative slack %.2f ns, worst hold slack %.3f ns" \
      $stage $role $setup $tns $hold]
    report_checks -path_delay min -corner $role -group_path_count 5 -format full_clock_expanded -digits 3 >> $file
  }
}

# Hook for the layout tool's own settings
proc run_hook {stage} {
  if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
    set ::hook_stage $stage
    source $::env(FLOW_HOOK)
  }
}
