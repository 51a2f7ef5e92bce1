# Named paths of a synthesized level

set top $::env(PATHS_TOP)
set list_file $::env(PATHS_LIST)
set out $::env(PATHS_OUT)
file mkdir $out

# Load the netlist as written, slow corner
read_liberty {*}$::env(PATHS_LIBS)
read_lef {*}$::env(PATHS_LEFS)
read_verilog $::env(PATHS_NETLIST)
link_design -as_written $top
read_sdc -read_dir /opt/signoff $::env(PATHS_SDC)

# Turn a pattern into ports or register pins
proc path_points {pattern} {
    if {$pattern eq "-"} {
        return {}
    }
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] > 0} {
        return $ports
    }
    return [get_cells -quiet $pattern]
}

# Report each listed path of this level
set summary [open $out/named_paths.txt w]
puts $summary [format "%-22s %10s %8s %7s %7s" path slack levels buffers fanout]
set list [open $list_file]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line "\t"] level name from to through
    if {$level ne $top} {
        continue
    }

    set options {}
    set missing 0
    foreach {option pattern} [list -from $from -to $to -through $through] {
        set points [path_points $pattern]
        if {[llength $points] > 0} {
            lappend options $option $points
        } elseif {$pattern ne "-"} {
            set missing 1
        }
    }

    # Skip a path whose ends this netlist lacks
    if {$missing} {
        puts $summary [format "%-22s %10s" $name "no match"]
        puts "paths: $name matches nothing in $top"
        continue
    }
    set report $out/path_$name.txt
    report_checks {*}$options > $report

    # Count cells between the launching register and the endpoint
    set levels 0
    set buffers 0
    set fanout 0
    set slack ""
    set file [open $report]
    foreach row [split [read $file] "\n"] {
        if {[regexp {\-> \S+ \(sg13g2_(\w+)\)} $row -> cell]} {
            if {![string match {df*} $cell] && ![string match {sdf*} $cell]} {
                incr levels
                if {[regexp {^(buf|inv)_} $cell]} {
                    incr buffers
                }
            }
        }
        if {[regexp {^\s+-?[0-9.]+\s+-?[0-9.]+\s+[v^]\s+([0-9]+)\s} $row -> count] && $count > $fanout} {
            set fanout $count
        }
        regexp {^\s+(-?[0-9.]+)\s+slack} $row -> slack
    }
    close $file
    puts $summary [format "%-22s %10s %8d %7d %7d" $name $slack $levels $buffers $fanout]
    puts "paths: $name slack $slack ns, $levels cells ($buffers buffers or inverters), largest fanout $fanout"
}
close $list
close $summary
