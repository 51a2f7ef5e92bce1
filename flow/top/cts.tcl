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
foreach name $test_clock_muxes {
  [[$block findInst $name] findITerm $test_clock_pin] disconnect
}

# Build the trees. The slices' timing views carry their own tree's insertion, which the
# builder takes as the latency behind each slice clock pin, so the top registers are
# balanced to the slice registers rather than to the slice pins.
set cts_options [list -sink_clustering_size $cts_cluster_size]
run_hook cts
clock_tree_synthesis {*}$cts_options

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

# Bring each slice clock pin that lands half a step or more before the latest one closer to the
# others with a buffer, whose size is then chosen for the least spread of the four pins. One
# buffer adds 0.1 to 0.15 ns, more than the clock report's window, so the size decides.
proc slice_pin_spread {scene} {
  set arrivals [lmap slice [get_cells -filter "ref_name == hsr_slice" u_slice*] {pin_clock_arrival [get_pins [get_full_name $slice]/clk] clk $scene}]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

if {$slice_pin_balance} {
  set arrivals {}
  foreach slice [get_cells -filter "ref_name == hsr_slice" u_slice*] {
    lappend arrivals [list [get_full_name $slice] [pin_clock_arrival [get_pins [get_full_name $slice]/clk] clk $scene]]
  }
  set latest [tcl::mathfunc::max {*}[lmap item $arrivals {lindex $item 1}]]
  foreach item [lsort -real -index 1 $arrivals] {
    lassign $item name arrival
    if {$latest - $arrival < $slice_clock_step / 2} {
      continue
    }
    set pin [get_pins $name/clk]
    set pin_box [[[sta::sta_to_db_inst [get_cells $name]] findITerm clk] getBBox]
    set location [list [expr {[$pin_box xMin] / 1000.0}] [expr {[$pin_box yMax] / 1000.0 + 2 * $slice_channel}]]
    set spread_before [slice_pin_spread $scene]
    insert_buffer -buffer_cell $slice_clock_buffer -load_pins $pin -location $location \
      -buffer_name ${name}_clock_balance -net_name ${name}_clock_balance
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
    set best_cell none
    set best_spread $spread_before
    foreach cell $slice_balance_cells {
      replace_cell $buffer $cell
      estimate_parasitics -placement
      set spread [slice_pin_spread $scene]
      if {$spread < $best_spread} {
        set best_spread $spread
        set best_cell $cell
      }
    }

    # Take the buffer out again where no size narrows the spread
    if {$best_cell eq "none"} {
      set db_buffer [sta::sta_to_db_inst $buffer]
      set input_net [[$db_buffer findITerm A] getNet]
      set output_net [[$db_buffer findITerm X] getNet]
      set slice_iterm [[[ord::get_db_block] findInst $name] findITerm clk]
      $slice_iterm disconnect
      $slice_iterm connect $input_net
      odb::dbInst_destroy $db_buffer
      odb::dbNet_destroy $output_net
    } else {
      replace_cell $buffer $best_cell
    }
    estimate_parasitics -placement
    puts [format "cts: %s was %.3f ns before the latest slice pin; balance buffer %s, spread %.3f ns, was %.3f ns" \
      $name/clk [expr {$latest - $arrival}] $best_cell $best_spread $spread_before]
  }
}

# Delay the register clock ahead of its mux until its registers meet the core registers.
# The two clocks are related at the ports, and the short tree behind the mux would otherwise
# take some 500 hold buffers on the paths from the registers into the core. The chain sits
# on the functional input, so that scan mode reaches the same tree without it.
set register_mux [lindex $test_clock_muxes 1]
set register_input [get_pins $register_mux/A0]
lassign [[$block findInst $register_mux] getLocation] x y
set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
set added 0
while {1} {
  set register_mean [mean_clock_arrival cfg_clk $scene]
  set gap [expr {$top_mean - $register_mean}]
  if {$gap < $register_clock_step || $added >= 40} {
    break
  }
  insert_buffer -buffer_cell $register_clock_buffer -load_pins $register_input -location $location \
    -buffer_name register_clock_delay -net_name register_clock_delay
  estimate_parasitics -placement
  incr added
}
puts [format "cts: cfg_clk registers at a mean of %.3f ns after %d buffers, %+.3f ns from clk" \
  $register_mean $added [expr {-$gap}]]

# List the nets of the core tree that carry clk upright, with their drivers and loads
set tree_nets {}
set queue [list [$block findNet clk]]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[string match clkbuf* [$inst getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend queue [$pin getNet]
        }
      }
    }
  }
  # Skip nets on weak drivers, since the wire to the mux would slow them far past their estimate
  set strength 0
  if {$driver ne ""} {
    regexp {_([0-9]+)$} [[[$driver getInst] getMaster] getName] -> strength
  }
  if {$driver ne "" && $loads < $cts_cluster_size && $strength >= $test_clock_tap_strength} {
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {![catch {pin_clock_arrival $pin clk $scene} arrival]} {
      lappend tree_nets [list $net [$driver getInst] $arrival]
    }
  }
}

# Hang each test clock input on the core tree where scan mode clocks its domain with the
# core registers, less its lead. The aim is the core mean less the lead, the mux and the
# domain's own tree, and a net further away costs 0.2 ns a millimetre.
foreach mux $test_clock_muxes clock {pix_clk cfg_clk} lead $test_clock_leads {
  set mux_inst [$block findInst $mux]
  set output [pin_clock_arrival [get_pins $mux/X] $clock $scene]
  set input [pin_clock_arrival [get_pins $mux/A0] $clock $scene]
  set own_tree [expr {[mean_clock_arrival $clock $scene] - $output}]
  set aim [expr {$top_mean - $lead - $own_tree - ($output - $input)}]
  lassign [$mux_inst getLocation] x y
  set best ""
  foreach item $tree_nets {
    lassign $item net driver arrival
    lassign [$driver getLocation] dx dy
    set cost [expr {abs($arrival - $aim) + 0.2 * (abs($dx - $x) + abs($dy - $y)) / 1e6}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_arrival $arrival
    }
  }
  [$mux_inst findITerm $test_clock_pin] connect $best
  puts [format "cts: %s/%s on %s at %.3f ns, aim %.3f ns" $mux $test_clock_pin [$best getName] $best_arrival $aim]
}
estimate_parasitics -placement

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
