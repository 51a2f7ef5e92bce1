#!/usr/bin/env tclsh
# Receive PHY abstract and timing views

set out_dir [expr {[llength $argv] ? [lindex $argv 0] : [file dirname [info script]]}]
file mkdir $out_dir

set cell sensor_rx_phy
set width 400.0
set height 500.0

# Pins on the east side, lane by lane, with pix_clk in the middle
set pins {}
for {set lane 0} {$lane < 8} {incr lane} {
    if {$lane == 4} { lappend pins {pix_clk OUTPUT CLOCK} }
    for {set bit 0} {$bit < 12} {incr bit} {
        lappend pins [list "lane_data\[[expr {12 * $lane + $bit}]\]" OUTPUT SIGNAL]
    }
    lappend pins [list "lane_line_valid\[$lane\]" OUTPUT SIGNAL]
    lappend pins [list "lane_frame_valid\[$lane\]" OUTPUT SIGNAL]
    for {set bit 0} {$bit < 3} {incr bit} {
        lappend pins [list "deskew\[[expr {3 * $lane + $bit}]\]" INPUT SIGNAL]
    }
}

# Pin pitch of six Metal5 tracks, centred on the east edge
set pitch 2.52
set first_y [expr {$height / 2 - $pitch * ([llength $pins] - 1) / 2.0}]
set pin_depth 0.96
set pin_half 0.42
set keep_clear 398.5

proc fmt {value} { format %.3f $value }

# Write the LEF abstract
set lef [open [file join $out_dir $cell.lef] w]
puts $lef "VERSION 5.7 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $cell"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $cell 0 0 ;"
puts $lef "  SIZE [fmt $width] BY [fmt $height] ;"
puts $lef "  SYMMETRY X Y ;"
set index 0
foreach pin $pins {
    lassign $pin name direction use
    set y [expr {$first_y + $index * $pitch}]
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION $direction ;"
    puts $lef "    USE $use ;"
    # Antenna figures are assumed until the sensor team's abstract replaces this one
    if {$direction eq "INPUT"} {
        puts $lef "    ANTENNAGATEAREA 0.2 LAYER Metal4 ;"
    } else {
        puts $lef "    ANTENNADIFFAREA 1.0 LAYER Metal4 ;"
    }
    puts $lef "    PORT"
    puts $lef "      LAYER Metal4 ;"
    puts $lef "        RECT [fmt [expr {$width - $pin_depth}]] [fmt [expr {$y - $pin_half}]] [fmt $width] [fmt [expr {$y + $pin_half}]] ;"
    puts $lef "    END"
    puts $lef "  END $name"
    incr index
}

# Receive supply on Metal5 along the north side, 10 um wide for 10 mA
set supply_bottom [expr {$height - 10.0}]
foreach {name use left right} {VDDRX POWER 40.0 190.0 VSSRX GROUND 210.0 360.0} {
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    puts $lef "      LAYER Metal5 ;"
    puts $lef "        RECT [fmt $left] [fmt $supply_bottom] [fmt $right] [fmt $height] ;"
    puts $lef "    END"
    puts $lef "  END $name"
}

# Block every layer up to TopMetal1 but the pin strips, so only core power on TopMetal2 crosses
puts $lef "  OBS"
foreach layer {Metal1 Metal2 TopMetal1} {
    puts $lef "    LAYER $layer ;"
    puts $lef "      RECT 0.000 0.000 [fmt $width] [fmt $height] ;"
}
foreach layer {Metal3 Metal4} {
    puts $lef "    LAYER $layer ;"
    puts $lef "      RECT 0.000 0.000 [fmt $keep_clear] [fmt $height] ;"
}
puts $lef "    LAYER Metal5 ;"
puts $lef "      RECT 0.000 0.000 [fmt $keep_clear] [fmt [expr {$supply_bottom - 2.0}]] ;"
puts $lef "  END"
puts $lef "END $cell\n"
puts $lef "END LIBRARY"
close $lef

# Liberty views: name, voltage, temperature, output transition at 5 fF and 200 fF
set corners {
    slow_1p08V_125C 1.08 125 {0.12 0.60}
    typ_1p20V_25C   1.20  25 {0.08 0.40}
    fast_1p32V_m40C 1.32 -40 {0.06 0.30}
}

foreach {corner voltage temperature transition} $corners {
    set lib [open [file join $out_dir ${cell}_$corner.lib] w]
    puts $lib "library (${cell}_$corner) {"
    puts $lib "  delay_model : table_lookup;"
    puts $lib "  time_unit : \"1ns\";"
    puts $lib "  voltage_unit : \"1V\";"
    puts $lib "  current_unit : \"1uA\";"
    puts $lib "  pulling_resistance_unit : \"1kohm\";"
    puts $lib "  leakage_power_unit : \"1nW\";"
    puts $lib "  capacitive_load_unit (1, pf);"
    foreach key {input_threshold_pct_rise input_threshold_pct_fall output_threshold_pct_rise output_threshold_pct_fall} {
        puts $lib "  $key : 50;"
    }
    foreach key {slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall} { puts $lib "  $key : 20;" }
    foreach key {slew_upper_threshold_pct_rise slew_upper_threshold_pct_fall} { puts $lib "  $key : 80;" }
    puts $lib "  nom_process : 1;"
    puts $lib "  nom_voltage : $voltage;"
    puts $lib "  nom_temperature : $temperature;"
    puts $lib "  operating_conditions ($corner) {"
    puts $lib "    process : 1;"
    puts $lib "    voltage : $voltage;"
    puts $lib "    temperature : $temperature;"
    puts $lib "  }"
    puts $lib "  default_operating_conditions : $corner;"
    puts $lib "  voltage_map (VDDRX, $voltage);"
    puts $lib "  voltage_map (VSSRX, 0);"
    puts $lib "  lu_table_template (load_only) {"
    puts $lib "    variable_1 : total_output_net_capacitance;"
    puts $lib "    index_1 (\"0.005, 0.2\");"
    puts $lib "  }"
    foreach {bus width} {lane_data 96 lane_bits 8 deskew_bits 24} {
        puts $lib "  type (${bus}_type) {"
        puts $lib "    base_type : array;"
        puts $lib "    data_type : bit;"
        puts $lib "    bit_width : $width;"
        puts $lib "    bit_from : [expr {$width - 1}];"
        puts $lib "    bit_to : 0;"
        puts $lib "    downto : true;"
        puts $lib "  }"
    }
    puts $lib "  cell ($cell) {"
    puts $lib "    area : [expr {$width * $height}];"
    puts $lib "    is_macro_cell : true;"
    puts $lib "    dont_use : true;"
    puts $lib "    dont_touch : true;"
    puts $lib "    interface_timing : true;"
    puts $lib "    pg_pin (VDDRX) {"
    puts $lib "      voltage_name : VDDRX;"
    puts $lib "      pg_type : primary_power;"
    puts $lib "    }"
    puts $lib "    pg_pin (VSSRX) {"
    puts $lib "      voltage_name : VSSRX;"
    puts $lib "      pg_type : primary_ground;"
    puts $lib "    }"
    # The launch window is two modes of one arc, so that setup sees the late edge and hold the early one
    puts $lib "    mode_definition (launch) {"
    puts $lib "      mode_value (early) { }"
    puts $lib "      mode_value (late) { }"
    puts $lib "    }"
    puts $lib "    pin (pix_clk) {"
    puts $lib "      direction : output;"
    puts $lib "      clock : true;"
    puts $lib "      related_power_pin : VDDRX;"
    puts $lib "      related_ground_pin : VSSRX;"
    puts $lib "      max_capacitance : 0.2;"
    puts $lib "    }"
    foreach {group type} {lane_data lane_data_type lane_line_valid lane_bits_type lane_frame_valid lane_bits_type} {
        puts $lib "    bus ($group) {"
        puts $lib "      bus_type : $type;"
        puts $lib "      direction : output;"
        puts $lib "      related_power_pin : VDDRX;"
        puts $lib "      related_ground_pin : VSSRX;"
        puts $lib "      max_capacitance : 0.2;"
        foreach {mode launch} {early 0.8 late 2.8} {
            puts $lib "      timing () {"
            puts $lib "        related_pin : \"pix_clk\";"
            puts $lib "        timing_type : rising_edge;"
            puts $lib "        mode (launch, \"$mode\");"
            foreach table {cell_rise cell_fall} {
                puts $lib "        $table (scalar) { values (\"$launch\"); }"
            }
            foreach table {rise_transition fall_transition} {
                puts $lib "        $table (load_only) { values (\"[join $transition {, }]\"); }"
            }
            puts $lib "      }"
        }
        puts $lib "    }"
    }
    puts $lib "    bus (deskew) {"
    puts $lib "      bus_type : deskew_bits_type;"
    puts $lib "      direction : input;"
    puts $lib "      related_power_pin : VDDRX;"
    puts $lib "      related_ground_pin : VSSRX;"
    puts $lib "      capacitance : 0.003;"
    puts $lib "    }"
    puts $lib "  }"
    puts $lib "}"
    close $lib
}

puts "wrote $cell.lef and [expr {[llength $corners] / 4}] Liberty views to $out_dir"
