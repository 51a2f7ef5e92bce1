# Read back one SPEF file on its netlist

set_thread_count $::env(THREADS)

foreach library $::env(LIBS) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

puts "readback: spef start"
read_spef $::env(SPEF)
puts "readback: spef end"

# Tell a driver whose net has a load
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return 0
    }
    return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction != output"]] > 0 \
      || [llength [get_ports -quiet -of_objects $net]] > 0}]
  }
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    error "readback: no pin or port named $name"
  }
  set net [get_nets -quiet -of_objects $port]
  return [expr {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction != output"]] > 0}]
}

# Check that every driver with a load has wires
# Drivers without a load, such as unused memory outputs, have nothing to extract.
set report $::env(OUT)/annotation.rpt
report_parasitic_annotation -report_unannotated > $report
set stream [open $report]
set counted 0
set missing {}
set unloaded 0
while {[gets $stream line] >= 0} {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count]} {
    incr counted $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    if {[loaded [string map {\\ {}} $name]]} {
      lappend missing $name
    } else {
      incr unloaded
    }
  } elseif {[string trim $line] ne ""} {
    puts "readback: FAIL, unparsed line in $report: $line"
    exit 1
  }
}
close $stream
if {$counted != [llength $missing] + $unloaded} {
  puts "readback: FAIL, $report counts $counted drivers but lists [expr {[llength $missing] + $unloaded}]"
  exit 1
}
if {[llength $missing]} {
  puts "readback: FAIL, [llength $missing] loaded drivers without wires, [lindex $missing 0] first"
  exit 1
}
puts "readback: every loaded driver annotated, $unloaded drivers without a load"
puts "readback: done"
