# Top routing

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

# Buffer each output pin whose register also feeds logic inside the top, and with
# port_buffer_logic each one that logic drives
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads 0
  set logic_driver 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^sg13g2_(buf_|dly|s?df|dll)} $master]} {
        set logic_driver 1
      }
    }
  }
  if {$loads == 0 && !($port_buffer_logic && $logic_driver)} {
    continue
  }
  # Move the register and its loads to a new net, so that the net named after the port holds
  # only the buffer and the pin. A netlist written from the DEF joins nets by name and would
  # otherwise short the buffer.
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
  $buffer setLocation [$box xMin] [expr {[$box yMin] - round($port_register_reach * $dbu / 4)}]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "route: $port_buffers output pins buffered"

# Buffer each input pin unless it drives buffers alone or the data pin of one register
set input_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  set buffers 0
  foreach iterm $loads {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    }
  }
  if {$buffers == [llength $loads]} {
    continue
  }
  if {[llength $loads] == 1} {
    set iterm [lindex $loads 0]
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
  }
  set box [$bterm getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - $port_register_reach / 4}]]
  insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
    -location $location -buffer_name input_buffer -net_name input_buffer
  incr input_buffers
}
puts "route: $input_buffers input pins buffered"

# Put a diode beside each slice input pin and beside each gate that a slice output drives.
# The top's antenna checks stop at the slice pins, so they can't see the gates behind them
# or count the slice's drivers, which only upper metal joins to the top's wires.
set diode_master [[ord::get_db] findMaster $diode_cell]
set diodes 0
proc add_diode {name net x y} {
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr ::diodes
}
set channel [expr {round(2 * $slice_channel * $dbu)}]
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "hsr_slice"} {
    continue
  }
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [string map {[ _ ] {}} [[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode antenna_[$slice getName]_$pin $net [$box xMin] [expr {[$box yMax] + $channel}]
    } elseif {[$iterm isOutputSignal]} {
      set index 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [$load getInst] eq $slice} {
          continue
        }
        lassign [[$load getInst] getLocation] x y
        add_diode antenna_[$slice getName]_${pin}_$index $net $x $y
        incr index
      }
    }
  }
}
puts "route: $diodes diodes at the slice pins"
detailed_placement
connect_supplies
check_placement -verbose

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
write_db $out/global_route.odb

# Stop ahead of detailed routing on a layout that misses by more than placement may
if {[worst_slack -max] < $route_slack_floor} {
  error [format "route: worst slack %.3f ns at global route, below %.2f ns" [worst_slack -max] $route_slack_floor]
}

# Repair antennas on the global routes
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement -verbose
puts "route: [check_antennas] nets over the antenna rules on the global routes"

# Route in detail
detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1

# Mend load limits and hold on the extracted wires. Sign-off reads more capacitance at the
# slow corner than the estimates above, and the scan inputs kept only 0.03 ns of hold at the
# fast corner once extracted. The second round catches the first round's buffers.
foreach round {1 2} {
  extract_for_timing $platform_dir/rcx_patterns.rules $out/route_repair.spef
  global_route -start_incremental
  repair_design -cap_margin $repair_margin -slew_margin $repair_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1
}

# Repair once more with the sign-off's on-chip variation where a release asks for it. Long
# paths across the north band lose more than the stage's margin to the derate, which the
# extracted timing above leaves out, and sign-off's own extraction slows their weakest
# drivers by a further 0.4 ns or more.
if {$route_derate > 0} {
  extract_for_timing $platform_dir/rcx_patterns.rules $out/route_repair.spef
  set_timing_derate -early [expr {1.0 - $route_derate}]
  set_timing_derate -late [expr {1.0 + $route_derate}]
  puts [format "route: with %.0f%% derates, worst slack %.3f ns, worst hold slack %.3f ns before repair" \
    [expr {100 * $route_derate}] [worst_slack -max] [worst_slack -min]]
  global_route -start_incremental
  set_max_capacitance $route_derate_max_cap [current_design]
  repair_design -cap_margin 0 -slew_margin $repair_margin
  repair_timing -setup -setup_margin $route_derate_setup_margin
  repair_timing -hold -hold_margin $route_derate_hold_margin

  # Give each listed scan input a delay cell of its own
  foreach name $route_hold_eco_pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "route: hold ECO pin $name is not in the design"
    }
    insert_buffer -buffer_cell $eco_delay_cell -load_pins $pin -buffer_name hold_eco
  }
  puts "route: [llength $route_hold_eco_pins] scan inputs given a delay cell"
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1
  unset_timing_derate
  extract_for_timing $platform_dir/rcx_patterns.rules $out/route_repair.spef
  set_timing_derate -early [expr {1.0 - $route_derate}]
  set_timing_derate -late [expr {1.0 + $route_derate}]
  puts [format "route: with %.0f%% derates, worst slack %.3f ns, worst hold slack %.3f ns after repair" \
    [expr {100 * $route_derate}] [worst_slack -max] [worst_slack -min]]
  unset_timing_derate
}
puts "route: [check_antennas -report_file $out/reports/antenna.rpt] nets over the antenna rules"

# Fill the rows
filler_placement $fill_cells
connect_supplies
check_placement -verbose
run_hook route_report

write_db $out/routed.odb
write_def $out/routed.def
write_verilog $out/routed.v

# Time the extracted layout
extract_for_timing $platform_dir/rcx_patterns.rules $out/routed.spef
report_stage route
report_corners route
