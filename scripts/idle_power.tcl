# Standard-cell power of one activity window

set window $::env(POWER_WINDOW)
set out $::env(POWER_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "typ_1p20V_25C"}]
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set_thread_count $::env(POWER_THREADS)

# Stop on a missing input rather than report a design that lacks it
foreach name {POWER_TOP_NETLIST POWER_SLICE_NETLIST POWER_TOP_SPEF POWER_SLICE_SPEF POWER_SDC POWER_VCD} {
  if {![file readable $::env($name)]} {
    error "power: $name ($::env($name)) is missing"
  }
}

# Read the corner's cells, memories and PHY
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$corner.lib
}
read_liberty views/phy/sensor_rx_phy_$corner.lib

# Link the top with its four routed slices from Liberty alone, which keeps the hierarchy for the slice parasitics
read_verilog $::env(POWER_SLICE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design hsr_top
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Load each level's parasitics
read_spef $::env(POWER_TOP_SPEF)
set slices [get_cells -filter "ref_name == hsr_slice" u_slice*]
if {[llength $slices] != 4} {
  error "power: [llength $slices] slice instances, expected 4"
}
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $slice $::env(POWER_SLICE_SPEF)
}

# Annotate the window's activity
read_vcd -scope $::env(POWER_SCOPE) -nets $::env(POWER_VCD)
report_activity_annotation > $out/${window}_annotation.rpt

# Report the groups and the macros apart
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_* || ref_name == sensor_rx_phy"]
puts "power: $window window, [llength $macros] macro instances"
report_power -digits 6 > $out/${window}_power.rpt
report_power -instances $macros -digits 6 > $out/${window}_macros.rpt
report_power -instances [get_cells -hierarchical -filter "is_hierarchical == false" *] -digits 6 \
  > $out/${window}_instances.rpt
puts "power: $window reports in $out"
