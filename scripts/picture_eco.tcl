# Layout picture with the ECO's cells marked

source flow/top/config.tcl
source flow/common/setup.tcl
source $flow_dir/common/views.tcl

read_def $::env(DEF)

# Show cells and macros without the supply straps or the signal wires
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# Mark every cell that the ECO added, fill aside
set added {}
set changes [open $::env(CHANGES)]
while {[gets $changes line] >= 0} {
  lassign $line kind name master
  if {$kind eq "added" && ![string match sg13g2_fill_* $master]} {
    lappend added $name
  }
}
close $changes
set block [ord::get_db_block]
foreach name $added {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    gui::highlight_inst $name 0
  }
}
puts "picture: [llength $added] ECO cells marked"

# Draw the register block's quarter of the die and the whole die
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width_um [expr {[$die dx] / double($dbu)}]
set height_um [expr {[$die dy] / double($dbu)}]
set resolution [expr {max(1.0, $width_um / 2100.0)}]
save_image -area [list 0 0 $width_um $height_um] -resolution $resolution $::env(IMAGE)
if {[info exists ::env(DETAIL_IMAGE)]} {
  save_image -area $::env(DETAIL_AREA) -resolution 0.5 $::env(DETAIL_IMAGE)
}
exit
