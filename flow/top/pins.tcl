# Top pins

proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set middle [snap_down [expr {[$die xMax] / 2.0 / $dbu}] 0.48]
set top_edge [expr {[$die yMax] / double($dbu)}]

# Put the register pins over the northwest corner and the stream pins over the middle
set_io_pin_constraint -region [format "top:%.2f-%.2f" 0 $west_column] -pin_names [port_names $register_pins]
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$middle - $stream_span / 2}] [expr {$middle + $stream_span / 2}]] \
  -pin_names [port_names $stream_pins]

# Put the clock over the trunk in the middle and every other pin on the north edge
place_pin -pin_name clk -layer $pin_layer -location [list $middle [expr {$top_edge - 1.0}]] -pin_size {0.4 2.0}
place_pins -hor_layers Metal3 -ver_layers $pin_layer -min_distance 2 \
  -exclude left:* -exclude right:* -exclude bottom:*
