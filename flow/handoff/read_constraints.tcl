# Read back one constraint file on its netlist

set_thread_count $::env(THREADS)

foreach library $::env(LIBS) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

puts "readback: sdc start"
read_sdc $::env(SDC)
puts "readback: sdc end"

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
  puts "readback: FAIL, $::env(SDC) creates no clock"
  exit 1
}
puts "readback: clocks [join $clocks { }]"
puts "readback: done"
