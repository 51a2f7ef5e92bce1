# Read back one Liberty view

set_thread_count $::env(THREADS)

set cell_name $::env(CELL)

puts "readback: liberty start"
read_liberty $::env(LIBERTY)
puts "readback: liberty end"

# Count the cell's signal pins
set cells [get_lib_cells -quiet */$cell_name]
if {[llength $cells] != 1} {
  puts "readback: FAIL, $::env(LIBERTY) holds [llength $cells] cells named $cell_name"
  exit 1
}
set pins [get_lib_pins -of_objects $cells]
if {![llength $pins]} {
  puts "readback: FAIL, $cell_name has no pins"
  exit 1
}
puts "readback: ports [llength $pins]"
puts "readback: done"
