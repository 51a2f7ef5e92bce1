# Top clock tree

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/views.tcl
source $flow_dir/common/insertion.tcl

read_def $out/placed.def
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Count the block clock pins that the tree must reach
set block [ord::get_db_block]
set slice_pins 0
set memory_pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "hsr_slice"} {
    incr slice_pins
  } elseif {[$master getName] in $sram_macros} {
    incr memory_pins
  }
}
puts "cts: $slice_pins slice clock pins and $memory_pins memory clock pins on clk"

# Put the pixel clock mux beside the PHY clock pin, so that the pixel tree starts at the PHY
set phy [$block findInst u_phy]
set pin_box [[$phy findITerm [lindex [split $pixel_clock_pin /] 1]] getBBox]
set pixel_mux [$block findInst [lindex $test_clock_muxes 0]]
$pixel_mux setLocation [$pin_box xMax] [$pin_box yMin]
$pixel_mux setPlacementStatus PLACED
detailed_placement
lassign [$pixel_mux getLocation] x y
puts [format "cts: %s placed at %.1f %.1f um" [$pixel_mux getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]

# Take clk off the test clock muxes while the trees are built. The tree builder follows clk
# through the muxes' test inputs, which are disabled in functional mode, and would otherwise
# balance the pixel and register trees against the core tree from there.
set test_inputs {}
foreach name $test_clock_muxes {
  set iterm [[$block findInst $name] findITerm $test_clock_pin]
  lappend test_inputs $iterm
  $iterm disconnect
}

# Build the trees. The slices' timing views carry their own tree's insertion, which the
# builder takes as the latency behind each slice clock pin, so the top registers are
# balanced to the slice registers rather than to the slice pins.
set cts_options [list -sink_clustering_size $cts_cluster_size]
run_hook cts
clock_tree_synthesis {*}$cts_options

# Hang each test clock input on the nearest net of the core tree that has room for a load
proc clock_tree_nets {root_net} {
  set found {}
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        set inst [$iterm getInst]
        if {![string match clkbuf* [$inst getName]]} {
          continue
        }
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend queue [$pin getNet]
          }
        }
      }
    }
    lappend found [list $net $loads]
  }
  return $found
}
set core_nets [clock_tree_nets [$block findNet clk]]
foreach iterm $test_inputs {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach item $core_nets {
    lassign $item net loads
    if {$loads >= $cts_cluster_size} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, %.0f um from its driver" [$inst getName] $test_clock_pin [$best getName] [expr {$best_distance / 1000.0}]]
}

# Set the port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners cts_tree

# Delay a slice clock pin whose latest register lands early of the top register mean.
# The tree builder balances the slice pins by its own delay model, not by the timer's.
set role [lindex $timing_corners 0]
set scene [scene_name $role]
set slice_view [lindex [dict get $block_libs $role] 1]
set top_mean [mean_clock_arrival clk $scene]
puts [format "cts: top registers of clk at a mean of %.3f ns" $top_mean]
foreach slice [get_cells u_slice*] {
  set pin [get_pins [get_full_name $slice]/clk]
  set pin_box [[[sta::sta_to_db_inst $slice] findITerm clk] getBBox]
  set location [list [expr {[$pin_box xMin] / 1000.0}] [expr {[$pin_box yMax] / 1000.0 + 2 * $slice_channel}]]
  set added 0
  while {1} {
    set arrival [pin_clock_arrival $pin clk $scene]
    set late [view_insertion $slice_view max_clock_tree_path [get_property $pin slew_max_rise]]
    set gap [expr {$top_mean - $arrival - $late}]
    if {$gap < $slice_clock_step || $added >= 8} {
      break
    }
    insert_buffer -buffer_cell $slice_clock_buffer -load_pins $pin -location $location \
      -buffer_name [get_full_name $slice]_clock_delay -net_name [get_full_name $slice]_clock_delay
    estimate_parasitics -placement
    incr added
  }
  puts [format "cts: %s at %.3f ns after %d buffers, its latest register %+.3f ns from the top mean" \
    [get_full_name $pin] $arrival $added [expr {-$gap}]]
}

# Delay the register clock tree until its registers meet the core registers. The two clocks
# are related at the ports, and the short tree behind the register clock mux would otherwise
# take some 500 hold buffers on the paths from the registers into the core.
set register_mux [$block findInst [lindex $test_clock_muxes 1]]
set root_loads [lmap iterm [[[$register_mux findITerm X] getNet] getITerms] {
  expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
}]
set root_pin [get_pins [[lindex $root_loads 0] getName]/A]
lassign [$register_mux getLocation] x y
set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
set added 0
while {1} {
  set register_mean [mean_clock_arrival cfg_clk $scene]
  set gap [expr {$top_mean - $register_mean}]
  if {$gap < $register_clock_step || $added >= 40} {
    break
  }
  insert_buffer -buffer_cell $register_clock_buffer -load_pins $root_pin -location $location \
    -buffer_name register_clock_delay -net_name register_clock_delay
  estimate_parasitics -placement
  incr added
}
puts [format "cts: cfg_clk registers at a mean of %.3f ns after %d buffers, %+.3f ns from clk" \
  $register_mean $added [expr {-$gap}]]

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
