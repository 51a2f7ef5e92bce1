# Netlist read-back

set_thread_count $::env(NETLIST_THREADS)

foreach library $::env(NETLIST_LIBS) {
  read_liberty $library
}
read_verilog $::env(NETLIST_FILE)
link_design -as_written $::env(NETLIST_TOP)

# Count ports, cells and flops
set ports [llength [get_ports *]]
set cells [llength [get_cells -quiet *]]
set flops [llength [get_cells -quiet -filter "ref_name =~ sg13g2_*df*" *]]
set scan_flops [llength [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]]
puts "netlist: $::env(NETLIST_TOP), $cells cells, $flops flops of which $scan_flops scan"
puts "netlist: ports $ports"

# A netlist with scan must have every flop on a chain
if {$::env(NETLIST_SCAN) && ($flops == 0 || $scan_flops != $flops)} {
  puts "netlist: FAIL, $scan_flops of $flops flops are scan flops"
  exit 1
}
puts "netlist: done"
