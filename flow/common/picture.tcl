# Layout picture

source [file join [file dirname [info script]] .. $::env(LEVEL) config.tcl]
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/views.tcl

read_def $::env(DEF)

# Show cells and macros without the supply straps
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# Draw at 2 um a pixel or finer, since coarser pictures leave the cells out
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width_um [expr {[$die dx] / double($dbu)}]
set height_um [expr {[$die dy] / double($dbu)}]
set resolution [expr {max(1.0, $width_um / 2100.0)}]
save_image -area [list 0 0 $width_um $height_um] -resolution $resolution $::env(IMAGE)
exit
