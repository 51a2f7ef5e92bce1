# Top picture with the release 1.6 pixel buffer and register block marked

source flow/top/config.tcl
source flow/common/setup.tcl
source $flow_dir/common/views.tcl

read_def $::env(DEF)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# Colour the pixel buffer's cells and the register block's cells
set block [ord::get_db_block]
set counts [dict create buffer 0 registers 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_pixel_buffer.* $name]} {
    gui::highlight_inst $name 0
    dict incr counts buffer
  } elseif {[string match u_regs.* $name]} {
    gui::highlight_inst $name 1
    dict incr counts registers
  }
}
puts "picture: [dict get $counts buffer] pixel buffer cells, [dict get $counts registers] register block cells"
if {[dict get $counts buffer] == 0 || [dict get $counts registers] == 0} {
  puts "picture: FAIL, a marked group is empty"
  exit 1
}

# Draw the whole die at 2 um a pixel
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width_um [expr {[$die dx] / double($dbu)}]
set height_um [expr {[$die dy] / double($dbu)}]
set resolution [expr {max(1.0, $width_um / 2100.0)}]
save_image -area [list 0 0 $width_um $height_um] -resolution $resolution $::env(IMAGE)
exit
