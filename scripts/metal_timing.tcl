# Timing around the metal-only fix of release 1.4, one corner a session: recovery and removal
# on the reset branches that the write-data flops leave, and the FRAME_COUNT load path from
# the write data to the counter.
#
# LABEL=before reads release 1.3's top, finds the 32 write-data flops and their reset branches,
# and writes the branch list to BRANCH_LIST. LABEL=after reads the metal-only top and the list,
# and wants every write-data reset pin on a spare tie-high cell. Every branch pin that is left
# must be timed, and no slack may be negative.

source [file join [file dirname [info script]] .. flow top config.tcl]
set ::env(OUT) [expr {[info exists ::env(OUT)] ? $::env(OUT) : [file dirname $::env(DEF)]}]
source [file join [file dirname [info script]] .. flow common setup.tcl]
source $flow_dir/common/views.tcl

set label $::env(LABEL)
set list_file $::env(BRANCH_LIST)
if {$label ni {before after}} {
  error "metal_timing: LABEL is before or after, not $label"
}
file mkdir $out

read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
extract_for_timing $platform_dir/rcx_patterns.rules $out/metal_timing_${label}_$corner.spef

set block [ord::get_db_block]
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "metal_timing: FAIL, $text"
}

proc timing_pin {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    error "metal_timing: [[$iterm getInst] getName] matches [llength $pin] timing pins"
  }
  return $pin
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Worst recovery (max) or removal (min) slack over pins; "" when none is timed
proc worst_slack_of {pins kind} {
  set worst ""
  set where ""
  foreach pin $pins {
    set slack [get_property $pin slack_$kind]
    if {[string is double -strict $slack] && abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
      set where [get_full_name $pin]
    }
  }
  return [list $worst $where]
}

proc untimed {pins kind} {
  set left {}
  foreach pin $pins {
    set slack [get_property $pin slack_$kind]
    if {![string is double -strict $slack] || abs($slack) >= 1e20} {
      lappend left [get_full_name $pin]
    }
  }
  return $left
}

# The write-data flops
set write_data {}
foreach inst [$block getInsts] {
  if {[regexp {^u_regs\.w_data\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL"} {
      fail "[$inst getName] has no RESET_B pin"
    } else {
      dict set write_data $bit $reset
    }
  }
}
if {[dict size $write_data] != 32} {
  fail "[dict size $write_data] write-data flops found, 32 expected"
}

# Reset pins behind a branch, through its buffers, leaving out the write-data pins
set write_data_pins [dict values $write_data]
proc branch_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [lsearch -exact $::write_data_pins $iterm] >= 0} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        lappend pins [timing_pin $iterm]
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $pins
}

# The branches: found on release 1.3's top, read back on the fixed one
if {$label eq "before"} {
  set branches {}
  dict for {bit iterm} $write_data {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "w_data\[$bit\] has an open reset pin before the fix"
    } else {
      lappend branches [$net getName]
    }
  }
  set branches [lsort -unique $branches]
  set stream [open $list_file w]
  puts $stream [join $branches \n]
  close $stream
} else {
  if {![file exists $list_file]} {
    error "metal_timing: $list_file is missing; run the check on release 1.3's top first"
  }
  set stream [open $list_file]
  set branches [split [string trim [read $stream]] \n]
  close $stream
  # Each write-data reset pin on a spare tie-high cell, at most eight a cell
  set ties [dict create]
  dict for {bit iterm} $write_data {
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tiehi" \
          || ![string match spare_* [[$driver getInst] getName]]} {
      fail "w_data\[$bit\] reset pin is not on a spare tie-high cell"
    } else {
      dict lappend ties [[$driver getInst] getName] $bit
    }
  }
  dict for {tie bits} $ties {
    puts "metal_timing: $tie holds the reset pins of w_data bits [join [lsort -integer $bits] {, }]"
    if {[llength $bits] > 8} {
      fail "$tie drives [llength $bits] reset pins, more than 8"
    }
  }
}
puts "metal_timing: $label, $corner corner, [llength $branches] reset branches: [join $branches { }]"
if {[llength $branches] == 0} {
  fail "no reset branch found"
}

# Recovery and removal on every branch
set report $out/metal_timing_${label}_$corner.rpt
close [open $report w]
foreach name $branches {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "branch $name is not in the layout"
    continue
  }
  set pins [branch_pins $net]
  if {[llength $pins] == 0} {
    puts "metal_timing: $label, $corner, branch $name holds no reset pin but the write data's"
    continue
  }
  set line "metal_timing: $label, $corner, branch $name, [llength $pins] reset pins"
  foreach kind {max min} check {recovery removal} {
    lassign [worst_slack_of $pins $kind] worst where
    set left [untimed $pins $kind]
    if {[llength $left] > 0} {
      fail "branch $name: $check is not timed at [llength $left] pins, such as [lindex $left 0]"
    }
    if {$worst eq ""} {
      append line ", $check untimed"
      continue
    }
    append line [format ", %s %.3f ns at %s" $check $worst $where]
    if {$worst < 0} {
      fail "branch $name: $check slack [format %.3f $worst] ns"
    }
  }
  puts $line
  report_checks -path_delay max -to $pins -digits 3 -format full_clock >> $report
  report_checks -path_delay min -to $pins -digits 3 -format full_clock >> $report
}

# The write-data reset pins themselves: timed before the fix, constant after it
set pins [lmap iterm $write_data_pins {timing_pin $iterm}]
set line "metal_timing: $label, $corner, write-data reset pins"
foreach kind {max min} check {recovery removal} {
  lassign [worst_slack_of $pins $kind] worst where
  if {$worst eq ""} {
    append line ", $check untimed"
  } else {
    append line [format ", %s %.3f ns at %s" $check $worst $where]
    if {$label eq "after"} {
      fail "write-data reset pin $where still has a $check check"
    } elseif {$worst < 0} {
      fail "write-data $check slack [format %.3f $worst] ns"
    }
  }
}
puts $line

# The FRAME_COUNT load path: from the write data to the counter
set from [get_cells u_regs.w_data*]
set to [get_cells u_regs.frame_count*]
if {[llength $from] != 32 || [llength $to] < 32} {
  fail "load path: [llength $from] write-data and [llength $to] counter cells matched"
} else {
  set line "metal_timing: $label, $corner, load path w_data to frame_count"
  foreach kind {max min} check {setup hold} {
    set path [find_timing_paths -from $from -to $to -path_delay $kind -group_path_count 1]
    if {[llength $path] == 0} {
      fail "load path: no $check path from w_data to frame_count"
      continue
    }
    set slack [get_property $path slack]
    append line [format ", %s %.3f ns to %s" $check $slack [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      fail "load path: $check slack [format %.3f $slack] ns"
    }
    report_checks -from $from -to $to -path_delay $kind -digits 3 -format full_clock >> $report
  }
  puts $line
}

if {[llength $failures] > 0} {
  puts "metal_timing: FAIL, [llength $failures] problems, paths in $report"
  exit 1
}
puts "metal_timing: PASS, $label at the $corner corner, paths in $report"
