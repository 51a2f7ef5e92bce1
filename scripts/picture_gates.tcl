# Slice picture with the release 1.5 clock gates and their flops marked

source flow/slice/config.tcl
source flow/common/setup.tcl
source $flow_dir/common/views.tcl

read_def $::env(DEF)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# Colour the flops by the gate that clocks them: divider stage data, row-queue entries, results
set block [ord::get_db_block]
set counts [dict create stage 0 entry 0 result 0 gate 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {^u_dividers\.u_divider_[ab]\.(prep_|g_stage\\?\[[0-9]+\\?\]\.)(overflow|remainder|bits|weight|side)} $name]} {
    gui::highlight_inst $name 0
    dict incr counts stage
  } elseif {[regexp {^u_queue\.u_(first|second)_row\.entry_[0-3]} $name]} {
    gui::highlight_inst $name 1
    dict incr counts entry
  } elseif {[regexp {^result_(value|tag)} $name]} {
    gui::highlight_inst $name 2
    dict incr counts result
  }
}

# Box each new gate, bloated so that it shows at die scale. The boxes are placement blockages
# of this session only, which no file keeps.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bloat [expr {round(6 * $dbu)}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match u_clock_gate* $name]} {
    continue
  }
  gui::highlight_inst $name 3
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $bloat}] [expr {[$box yMin] - $bloat}] \
    [expr {[$box xMax] + $bloat}] [expr {[$box yMax] + $bloat}]
  dict incr counts gate
}
gui::set_display_controls "Blockages/Placement" visible true
puts "picture: [dict get $counts gate] gates, [dict get $counts stage] divider stage flops,\
  [dict get $counts entry] row-queue entry flops, [dict get $counts result] result flops"

# Draw the whole die
set die [$block getDieArea]
set width_um [expr {[$die dx] / double($dbu)}]
set height_um [expr {[$die dy] / double($dbu)}]
save_image -area [list 0 0 $width_um $height_um] -resolution 0.5 $::env(IMAGE)
exit
