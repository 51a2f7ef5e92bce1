# Slice pins as released

# Read each signal pin's layer, shape and place from the released slice's DEF and fix it there,
# so that the placement stage's pin step finds nothing left to move
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set source [open $::env(PIN_DEF)]
set in_pins 0
set pins_fixed 0
while {[gets $source line] >= 0} {
  if {[regexp {^PINS } $line]} {
    set in_pins 1
    continue
  }
  if {!$in_pins} {
    continue
  }
  if {[regexp {^END PINS} $line]} {
    break
  }
  if {[regexp {^\s*- (\S+) \+ NET \S+ (\+ SPECIAL )?} $line -> name special]} {
    set pin $name
    set power [expr {$special ne ""}]
  } elseif {!$power && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
    set shape [list $layer [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] \
      [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
  } elseif {!$power && [regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> status x y]} {
    lassign $shape layer width height dx dy
    place_pin -pin_name $pin -layer $layer -pin_size [list $width $height] \
      -location [list [expr {$x / double($dbu) + $dx}] [expr {$y / double($dbu) + $dy}]]
    incr pins_fixed
  }
}
close $source

set ports [llength [get_ports *]]
puts "pins: $pins_fixed signal pins fixed as released, $ports ports"
if {$pins_fixed != $ports} {
  error "pins: $pins_fixed pins read from $::env(PIN_DEF) for $ports ports"
}
