# Slice pins

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set middle [snap_down [expr {[$die xMax] / 2.0 / $dbu}] 0.48]
set top_edge [expr {[$die yMax] / double($dbu)}]

# Put the clock in the middle and every other pin on the north edge
place_pin -pin_name clk -layer $pin_layer -location [list $middle [expr {$top_edge - 1.0}]] -pin_size {0.4 2.0}
place_pins -hor_layers Metal3 -ver_layers $pin_layer -min_distance 2 \
  -exclude left:* -exclude right:* -exclude bottom:*
