# Picture of the register block after the metal-only fix: the write-data flops, the spare
# tie-high cells that hold their reset pins, and the nets that the fix routed again

source flow/top/config.tcl
source flow/common/setup.tcl
source $flow_dir/common/views.tcl

read_def $::env(DEF)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set flops 0
set x1 1e12
set y1 1e12
set x2 -1e12
set y2 -1e12
proc extend {inst} {
  set box [$inst getBBox]
  set ::x1 [expr {min($::x1, [$box xMin])}]
  set ::y1 [expr {min($::y1, [$box yMin])}]
  set ::x2 [expr {max($::x2, [$box xMax])}]
  set ::y2 [expr {max($::y2, [$box yMax])}]
}

# Write-data flops in yellow (group 0), the tie cells in red (group 1)
foreach inst [$block getInsts] {
  if {[regexp {^u_regs\.w_data\\?\[} [$inst getName]]} {
    gui::highlight_inst [$inst getName] 0
    extend $inst
    incr flops
  }
}
set ties $::env(TIES)
foreach name $ties {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "picture: no cell $name"
  }
  gui::highlight_inst $name 1
  extend $inst
}

# The tie nets in red, the reset branches that lost pins in blue (group 2)
foreach name $ties {
  gui::highlight_net ${name}_net 1
}
foreach name $::env(BRANCHES) {
  if {[$block findNet $name] eq "NULL"} {
    error "picture: no net $name"
  }
  gui::highlight_net $name 2
}
puts "picture: $flops write-data flops, [llength $ties] tie cells, [llength $::env(BRANCHES)] branches marked"

set margin [expr {30 * $dbu}]
set area [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
  {expr {$value / double($dbu)}}]
puts "picture: area [join [lmap value $area {format %.1f $value}] { }] um"
save_image -area $area -resolution 0.25 $::env(IMAGE)
exit
