# Pixel clock tree of the top

if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
if {![info exists ::env(SRAM_DIR)]} {
  set ::env(SRAM_DIR) $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
}
if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) 4
}
source [file join [file dirname [info script]] .. flow top config.tcl]
set ::env(OUT) [expr {[info exists ::env(OUT)] ? $::env(OUT) : [file dirname $::env(DEF)]}]
source [file join [file dirname [info script]] .. flow common setup.tcl]
source $flow_dir/common/views.tcl

read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "pixel: $::env(DEF), $corner corner"

# Measure the mux against the PHY pin
set phy [$block findInst u_phy]
set pin_box [[$phy findITerm [lindex [split $pixel_clock_pin /] 1]] getBBox]
set pixel_mux [$block findInst [lindex $test_clock_muxes 0]]
lassign [$pixel_mux getLocation] x y
set distance [expr {(abs($x - [$pin_box xMax]) + abs($y - [$pin_box yMin])) / double($dbu)}]
puts [format "pixel: %s at %.1f %.1f um, %s, %.0f um from %s" [$pixel_mux getName] \
  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$pixel_mux getPlacementStatus] $distance $pixel_clock_pin]

# Give a net's routed length, or its half perimeter where it has no routes
proc net_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set starts [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
      $::odb::dbWireDecoder_VWIRE]
    set points [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]
    set total 0
    set previous {}
    while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$code in $starts} {
        set previous {}
      } elseif {$code in $points} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne {}} {
          set total [expr {$total + abs([lindex $point 0] - [lindex $previous 0]) + \
            abs([lindex $point 1] - [lindex $previous 1])}]
        }
        set previous $point
      }
    }
    return [expr {$total / double($::dbu)}]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}

# Walk the tree from the PHY pin through buffers, inverters and the mux
set stages {buf inv clkbuf clkinv mux dlygate}
set queue [list [list [[$phy findITerm [lindex [split $pixel_clock_pin /] 1]] getNet] 0]]
set sinks {}
set levels {}
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net depth
  set queue [lrange $queue 1 end]
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *antenna* $master]} {
      continue
    }
    incr loads
    if {[regexp {^sg13g2_([a-z]+)} $master -> kind] && $kind in $stages} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$depth + 1}]]
        }
      }
      continue
    }
    lassign [$inst getLocation] x y
    lappend sinks [list [$inst getName] $depth [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set name [expr {$driver eq "" ? "u_phy" : [$driver getName]}]
  dict lappend levels $depth [list $name $loads [net_length $net]]
}

# Sum up each level
puts [format "pixel: %-5s %5s %6s %10s  %s" level nets loads "wire (um)" drivers]
dict for {depth items} $levels {
  set cells {}
  set wire 0.0
  set loads 0
  foreach item $items {
    lassign $item name count length
    dict incr cells $name
    set wire [expr {$wire + $length}]
    incr loads $count
  }
  set names [join [lmap {name count} $cells {format "%d %s" $count $name}] ", "]
  puts [format "pixel: %-5d %5d %6d %10.1f  %s" $depth [llength $items] $loads $wire $names]
}

# Sum up where each group of registers lies
set register_groups {}
foreach sink $sinks {
  lassign $sink name depth x y
  dict lappend register_groups [lindex [split $name .] 0] [list $x $y $depth]
}
dict for {group items} $register_groups {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set depths [lsort -unique -integer [lmap item $items {lindex $item 2}]]
  puts [format "pixel: %-18s %4d registers, x %.0f to %.0f um, y %.0f to %.0f um, centre %.0f %.0f um, level %s" \
    $group [llength $items] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] \
    [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] [join $depths ,]]
}

# Time the tree where parasitics are given
if {![info exists ::env(SPEF)]} {
  exit
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Report insertion per group of registers
set arrivals {}
foreach pin [all_registers -clock pix_clk -clock_pins -edge_triggered] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF"} {
    set name [get_full_name $pin]
    dict lappend arrivals [lindex [split $name .] 0] [list $name $arrival]
    dict lappend arrivals all [list $name $arrival]
  }
}
foreach group [lsort [dict keys $arrivals]] {
  set items [lsort -real -index 1 [dict get $arrivals $group]]
  set times [lmap item $items {lindex $item 1}]
  puts [format "pixel: %-18s %4d registers, insertion %.3f to %.3f ns, mean %.3f ns" $group [llength $items] \
    [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  if {$group eq "all"} {
    set latest [lindex $items end 0]
  }
}

# Show the clock path to the latest register and the tightest capture from the PHY
set latest_register [string range $latest 0 [expr {[string last / $latest] - 1}]]
puts "pixel: clock path to the latest register, $latest"
report_checks -path_delay min -to [get_pins $latest_register/D] -format full_clock_expanded \
  -fields {fanout cap slew} -digits 3
puts "pixel: tightest capture from the PHY"
report_checks -path_delay min -from [get_cells u_phy] -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_clock_latency -clock pix_clk -digits 3
