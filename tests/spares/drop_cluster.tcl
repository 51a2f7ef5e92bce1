# Spare DEF with one cluster removed

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set level $::env(LEVEL)
set limit $::env(SPARE_DISTANCE)
source $root/flow/$level/config.tcl

# Read the abstracts and the spare layout
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
foreach lef $block_lefs {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Sort the cells into clusters and logic
set members [dict create]
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isFiller] || [string match sg13g2_fill_* [$master getName]] \
        || [$master getName] eq "sg13g2_antennanp"} {
    continue
  }
  if {[regexp {^spare_([A-Za-z]+[0-9]+)_} [lindex [split [$inst getName] /.] end] -> id]} {
    dict lappend members $id $inst
  } else {
    lappend logic $inst
  }
}
if {[dict size $members] < 2} {
  puts "drop_cluster: FAIL, [dict size $members] spare clusters in $::env(DEF), at least 2 needed"
  exit 1
}
set centres {}
dict for {id insts} $members {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend centres $id [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# Find the cell whose second-nearest cluster is farthest
proc pick {logic centres} {
  set pick {}
  foreach inst $logic {
    lassign [center $inst] x y
    set first inf
    set second inf
    set first_id ""
    foreach {id cx cy} $centres {
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $first} {
        set second $first
        set first $distance
        set first_id $id
      } elseif {$distance < $second} {
        set second $distance
      }
    }
    if {$pick eq "" || $second > [lindex $pick 0]} {
      set pick [list $second $first $first_id $inst]
    }
  }
  return $pick
}
lassign [pick $logic $centres] second first cluster cell
puts [format "drop_cluster: %s is %.1f um from cluster %s and %.1f um from the next" \
  [$cell getName] [expr {$first / $dbu}] $cluster [expr {$second / $dbu}]]
if {$second / $dbu <= $limit} {
  puts "drop_cluster: FAIL, no single cluster leaves a cell beyond $limit um when removed"
  exit 1
}

# Remove the cluster and the nets that only it used
set nets {}
foreach inst [dict get $members $cluster] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}
set removed 0
foreach net [lsort -unique $nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "drop_cluster: removed cluster $cluster, [llength [dict get $members $cluster]] cells and $removed nets"
write_def $::env(OUT)
puts "drop_cluster: wrote $::env(OUT)"
