# Top ECO

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/views.tcl

read_db $out/routed.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
run_hook eco

# Find the outputs whose hold in shift lies under the margin. The register domain is clocked
# ahead of the core in shift, which costs its outputs the hold that its inputs need, and the
# tester's hold budget at the outputs is 0 ns.
proc low_outputs {margin} {
  set low {}
  foreach port [all_outputs] {
    set slack [get_property $port slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $margin} {
      lappend low [list [get_full_name $port] $slack]
    }
  }
  return $low
}

proc port_driver {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: [$bterm getName] has no driver"
}

# Put a delay cell ahead of each such output's buffer, adding the buffer where a register
# drives the pin alone. An output still under the margin after a round gets one more cell
# in the next, since one cell covers about 0.17 ns at the fast corner.
set block [ord::get_db_block]
remove_fillers
set mended {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  extract_for_timing $platform_dir/rcx_patterns.rules $out/eco_round$round.spef
  set low_ports [low_outputs $eco_hold_margin]
  puts "eco: round $round, [llength $low_ports] outputs under $eco_hold_margin ns of hold in shift"
  if {[llength $low_ports] == 0} {
    break
  }
  global_route -start_incremental
  foreach item $low_ports {
    lassign $item name slack
    set bterm [$block findBTerm $name]
    set driver [port_driver $bterm]
    if {![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [[$bterm getNet] getName]] \
        -buffer_name eco_output_buffer -net_name eco_output
      set driver [port_driver $bterm]
    }
    insert_buffer -buffer_cell $eco_delay_cell -load_pins [get_pins [$driver getName]/A] \
      -buffer_name eco_hold_delay -net_name eco_hold
    dict incr mended $name
    puts [format "eco: %s at %+.3f ns, delay cell ahead of %s" $name $slack [$driver getName]]
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1
  puts "eco: [check_antennas -report_file $out/reports/eco_antenna.rpt] nets over the antenna rules"
}

# Fill the rows again
filler_placement $fill_cells
connect_supplies
check_placement -verbose

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# Time the extracted layout in shift
extract_for_timing $platform_dir/rcx_patterns.rules $out/final.spef
set still_low 0
dict for {name cells} $mended {
  set slack [get_property [get_ports $name] slack_min]
  puts [format "eco: %s now at %+.3f ns with %d delay cells" $name $slack $cells]
  if {$slack < $eco_hold_margin} {
    incr still_low
  }
}
puts "eco: [dict size $mended] outputs mended with [tcl::mathop::+ 0 {*}[dict values $mended]] delay cells"
report_corners eco
if {$still_low > 0} {
  error "eco: $still_low outputs still under $eco_hold_margin ns of hold in shift"
}
