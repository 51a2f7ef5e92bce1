# Slice routing

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/views.tcl

read_def $out/cts.def
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
run_hook route

# Buffer each output pin whose register also feeds logic inside the slice
set block [ord::get_db_block]
set pin_offset [expr {round($pin_cell_offset * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    continue
  }
  # Move the register and its loads to a new net, so the net that keeps the port's
  # name holds only the buffer and the pin. A netlist written from the DEF would
  # otherwise join the two nets by name and short the buffer.
  set name [string map {[ _ ] {}} [$bterm getName]]
  set inner_net [odb::dbNet_create $block ${name}_inner]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  set buffer [odb::dbInst_create $block $buffer_master output_buffer_$name]
  [$buffer findITerm A] connect $inner_net
  [$buffer findITerm X] connect $net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMin] - $pin_offset}]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "route: $port_buffers output pins buffered"

# Put a diode beside each input pin. The top's wires end on the slice's pins, and the
# abstract carries no antenna figures, so no check at the top can see these gates.
set diode_master [[ord::get_db] findMaster $diode_cell]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[llength [$net getITerms]] == 0} {
    continue
  }
  set box [$bterm getBBox]
  set diode [odb::dbInst_create $block $diode_master input_diode_[string map {[ _ ] {}} [$bterm getName]]]
  [$diode findITerm A] connect $net
  $diode setLocation [$box xMin] [expr {[$box yMin] - $pin_offset}]
  $diode setPlacementStatus PLACED
  incr diodes
}
puts "route: $diodes input diodes"
detailed_placement
connect_supplies

# Route on the grid and repair on the routed estimate
global_route -verbose -congestion_report_file $out/reports/route_congestion.rpt
estimate_parasitics -global_routing
report_corners global_route

repair_design -cap_margin $repair_margin -slew_margin $repair_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -verbose -congestion_report_file $out/reports/route_congestion.rpt
estimate_parasitics -global_routing
report_stage global_route
report_corners global_route

# Repair antennas on the global routes
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement -verbose
puts "route: [check_antennas] nets over the antenna rules on the global routes"

# Route in detail
detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1

# Mend load limits on the extracted wires, which sign-off reads with 12% more capacitance at
# the slow corner than the estimates that the repairs above used. A second round catches the
# nets of the first round's buffers, whose routes change.
foreach round {1 2} {
  extract_for_timing $platform_dir/rcx_patterns.rules $out/route_repair.spef
  global_route -start_incremental
  repair_design -cap_margin $repair_margin -slew_margin $repair_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1
}
puts "route: [check_antennas -report_file $out/reports/antenna.rpt] nets over the antenna rules"

# Fill the rows
filler_placement $fill_cells
connect_supplies
check_placement -verbose
run_hook route_report

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# Time the extracted layout
extract_for_timing $platform_dir/rcx_patterns.rules $out/final.spef
report_stage route
report_corners route
