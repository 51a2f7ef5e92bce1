# Block clock insertion

# Read a hardened block's own tree insertion from its timing view, at the slew on its clock pin
proc view_insertion {lib_file type slew} {
  set source [open $lib_file]
  set text [read $source]
  close $source
  regexp {lu_table_template\(template_3\)\s*\{[^\}]*index_1\("([^"]*)"\)} $text -> index
  set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(template_3\) \{\s*values\("([^"]*)"\)}]
  if {![regexp $pattern $text -> values]} {
    error "no $type table in $lib_file"
  }
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    if {$slew <= $x1 || $i == [llength $index] - 1} {
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
}

# Clock arrival at a pin at one corner, midway between early and late, as the port budgets take it
proc pin_clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Name of the session's scene for a corner role, or its only scene
proc scene_name {role} {
  set scenes [lmap scene [sta::scenes] {$scene name}]
  return [expr {$role in $scenes ? $role : [lindex $scenes 0]}]
}
