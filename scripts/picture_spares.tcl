# Layout picture with the spare clusters marked

source flow/$::env(LEVEL)/config.tcl
source flow/common/setup.tcl
source $flow_dir/common/views.tcl

read_def $::env(DEF)

# Show cells and macros without the supply straps or the signal wires
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# Mark each spare and draw a box around its cluster, bloated so that it shows at die scale.
# The boxes are placement blockages of this session only, which no file keeps.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z]+[0-9]+)_} [$inst getName] -> cluster]} {
    continue
  }
  gui::highlight_inst [$inst getName] 0
  set box [$inst getBBox]
  if {[dict exists $clusters $cluster]} {
    lassign [dict get $clusters $cluster] x1 y1 x2 y2
    dict set clusters $cluster [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  } else {
    dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set bloat [expr {round($::env(MARK_BLOAT) * $dbu)}]
dict for {cluster box} $clusters {
  lassign $box x1 y1 x2 y2
  odb::dbBlockage_create $block [expr {$x1 - $bloat}] [expr {$y1 - $bloat}] [expr {$x2 + $bloat}] [expr {$y2 + $bloat}]
}
gui::set_display_controls "Blockages/Placement" visible true
puts "picture: [dict size $clusters] spare clusters marked"

# Draw the whole die
set die [$block getDieArea]
set width_um [expr {[$die dx] / double($dbu)}]
set height_um [expr {[$die dy] / double($dbu)}]
set resolution [expr {max(0.5, $width_um / 2100.0)}]
save_image -area [list 0 0 $width_um $height_um] -resolution $resolution $::env(IMAGE)
exit
