# Hold cell endpoints

read_db $::env(ODB)
set block [ord::get_db_block]

# Count the pins that delay and hold cells end on, by kind and by region
set cells 0
set counts [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_dly* [[$inst getMaster] getName]] && ![string match hold* [$inst getName]]} {
    continue
  }
  incr cells
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set load [$sink getInst]
      if {[string match sg13g2_dly* [[$load getMaster] getName]] || [string match hold* [$load getName]]} {
        continue
      }
      set pin [[$sink getMTerm] getName]
      set kind [expr {$pin eq "SCD" ? "scan inputs" : ($pin eq "D" ? "data inputs" : "other pins")}]
      set region [expr {[string match u_pixel_buffer.* [$load getName]] ? "in the pixel buffer" : "elsewhere"}]
      dict incr counts "$kind $region"
    }
  }
}

# Report
puts "hold cells: $cells delay and hold cells"
foreach key [lsort [dict keys $counts]] {
  puts "hold cells: [dict get $counts $key] loads are $key"
}
