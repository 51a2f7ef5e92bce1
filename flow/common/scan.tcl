# Scan swap and stitching

# Swap every flop for its scan twin
proc swap_scan_flops {scan_enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_dfrbp(q?)_([0-9])$} $master_name -> q_only drive]} {
      continue
    }
    set twin [$db findMaster sg13g2_sdfrbp${q_only}_$drive]

    # Keep the connections by pin name, then rebuild the instance
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    incr count
  }
  puts "scan: swapped $count flops for their scan twins"
  return $count
}

# List the scan flops of the block
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Name the clock source of a flop by walking back through gates, muxes and buffers
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set source_inst [$driver getInst]
    set master [[$source_inst getMaster] getName]

    # Functional input of a test clock mux, clock input of a gate, or a buffer input
    set next NULL
    foreach pin {A0 CLK A} {
      set candidate [$source_inst findITerm $pin]
      if {$candidate ne "NULL"} {
        set next $candidate
        break
      }
    }
    if {$next eq "NULL" || [[$source_inst getMaster] isBlock]} {
      return "[$source_inst getName]/[[$driver getMTerm] getName]"
    }
    set iterm $next
  }
  return none
}

# Order flops along a U path for each chain: down the west half of a stripe, back up the east half.
# Flops of the clock domains named first fill the first chains, so that few chains cross domains.
proc scan_chain_order {flops chain_count row_height {domain_order {}}} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set row [expr {round($row_height * $dbu)}]
  set items {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set rank [llength $domain_order]
    if {[llength $domain_order] > 0} {
      set found [lsearch -exact $domain_order [clock_source $inst]]
      if {$found >= 0} {
        set rank $found
      }
    }
    lappend items [list $inst $x $y $rank]
  }
  set items [lsort -integer -index 3 [lsort -integer -index 1 $items]]
  set total [llength $items]
  set chains {}
  for {set k 0} {$k < $chain_count} {incr k} {
    set first [expr {($total * $k) / $chain_count}]
    set last [expr {($total * ($k + 1)) / $chain_count - 1}]
    set stripe [lrange $items $first $last]
    set stripe [lsort -integer -index 1 $stripe]
    set half [expr {[llength $stripe] / 2}]
    set down [lrange $stripe 0 [expr {$half - 1}]]
    set up [lrange $stripe $half end]
    set order {}
    foreach part [list $down $up] direction {down up} {
      set keyed {}
      foreach item $part {
        lassign $item inst x y rank
        set band [expr {$y / $row}]
        if {$direction eq "down"} {
          set band [expr {-$band}]
        }
        # Serpentine inside each band so that neighbours stay close
        set along [expr {($band % 2) ? -$x : $x}]
        lappend keyed [list $inst $band $along]
      }
      foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
        lappend order [lindex $item 0]
      }
    }
    lappend chains $order
  }
  return $chains
}

# Keep each synchronizer's stages together and in order, so that no chain ends on a first stage.
# Names read back from DEF keep a backslash before each bracket.
proc group_synchronizers {chain} {
  set stages {}
  foreach inst $chain {
    if {[regexp {^(.*)\.stage\\?\[([0-9]+)\\?\]} [$inst getName] -> prefix index]} {
      dict lappend stages $prefix [list $index $inst]
    }
  }
  set result {}
  set placed {}
  foreach inst $chain {
    set name [$inst getName]
    if {[regexp {^(.*)\.stage\\?\[([0-9]+)\\?\]} $name -> prefix index]} {
      if {[dict exists $placed $prefix]} {
        continue
      }
      dict set placed $prefix 1
      foreach item [lsort -integer -index 0 [dict get $stages $prefix]] {
        lappend result [lindex $item 1]
      }
    } else {
      lappend result $inst
    }
  }
  return $result
}

# Keep each clock domain in one run of the chain, in the order met
proc group_domains {chain} {
  set runs {}
  foreach inst $chain {
    dict lappend runs [clock_source $inst] $inst
  }
  set result {}
  dict for {source insts} $runs {
    lappend result {*}$insts
  }
  return [list $result [dict size $runs]]
}

# Find synchronizer first stages whose D comes straight from a flop of another clock domain
proc crossing_pairs {flops} {
  set pairs {}
  foreach sink $flops {
    if {![regexp {\.stage\\?\[0\\?\]} [$sink getName]]} {
      continue
    }
    set net [[$sink findITerm D] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set source [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match sg13g2_sdf* [[$source getMaster] getName]]} {
        set from [clock_source $source]
        set to [clock_source $sink]
        if {$from ne $to} {
          lappend pairs [list $source $sink $from $to]
        }
      }
    }
  }
  return $pairs
}

# Put every flop of one clock domain in a single run of one chain, entered and left through
# synchronizer pairs, so that each shift path between domains is a crossing that the
# constraints already bound
proc bridge_domain {chains domain} {
  set members {}
  foreach chain $chains {
    foreach inst $chain {
      if {[clock_source $inst] eq $domain} {
        lappend members $inst
      }
    }
  }
  if {[llength $members] == 0} {
    return $chains
  }
  set all [concat {*}$chains]
  set entry {}
  set exit {}
  foreach pair [crossing_pairs $all] {
    lassign $pair source sink from to
    if {$to eq $domain && $entry eq ""} {
      set entry [list $source $sink]
    }
    if {$from eq $domain && $exit eq ""} {
      set exit [list $source $sink]
    }
  }
  if {$entry eq "" || $exit eq ""} {
    error "scan: no synchronizer pair leads into and out of $domain"
  }
  lassign $entry entry_source entry_stage
  lassign $exit exit_source exit_stage

  # Take the bridge flops and their synchronizers' stages out of the chains
  regexp {^(.*)\.stage\\?\[} [$entry_stage getName] -> entry_prefix
  regexp {^(.*)\.stage\\?\[} [$exit_stage getName] -> exit_prefix
  set bridge [dict create [$entry_source getName] 1 [$exit_source getName] 1]
  set stages_in {}
  set stages_out {}
  foreach inst $all {
    if {![regexp {^(.*)\.stage\\?\[([0-9]+)\\?\]} [$inst getName] -> prefix index]} {
      continue
    }
    if {$prefix eq $entry_prefix} {
      lappend stages_in [list $index $inst]
      dict set bridge [$inst getName] 1
    } elseif {$prefix eq $exit_prefix} {
      lappend stages_out [list $index $inst]
      dict set bridge [$inst getName] 1
    }
  }

  # Rebuild the chain that holds most of the domain around its run
  set host 0
  set best -1
  for {set k 0} {$k < [llength $chains]} {incr k} {
    set count 0
    foreach inst [lindex $chains $k] {
      if {[clock_source $inst] eq $domain} {
        incr count
      }
    }
    if {$count > $best} {
      set best $count
      set host $k
    }
  }
  set result {}
  for {set k 0} {$k < [llength $chains]} {incr k} {
    set others {}
    foreach inst [lindex $chains $k] {
      if {![dict exists $bridge [$inst getName]] && [clock_source $inst] ne $domain} {
        lappend others $inst
      }
    }
    if {$k == $host} {
      set chain [concat $others [list $entry_source]]
      foreach item [lsort -integer -index 0 $stages_in] {
        lappend chain [lindex $item 1]
      }
      foreach inst $members {
        if {![dict exists $bridge [$inst getName]]} {
          lappend chain $inst
        }
      }
      lappend chain $exit_source
      foreach item [lsort -integer -index 0 $stages_out] {
        lappend chain [lindex $item 1]
      }
      lappend result $chain
    } else {
      lappend result $others
    }
  }
  puts "scan: $domain runs from [$entry_source getName] to [$exit_stage getName] in chain $host"
  return $result
}

# Return the net on an output pin, making one if the pin is open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove a constant or buffer driver that no longer drives anything
proc remove_dead_driver {net} {
  if {$net eq "NULL"} {
    return
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(tielo|tiehi|buf_[0-9]+)$} $master]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_driver $input
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Drive an output port from a net through a new buffer placed at the port
proc drive_port {port net buffer_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set old_driver [$iterm getInst]
    if {![regexp {^sg13g2_(tielo|tiehi|buf_[0-9]+)$} [[$old_driver getMaster] getName]]} {
      error "scan: $port is driven by [$old_driver getName], not by a constant"
    }
    set inputs {}
    foreach input [$old_driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $old_driver
    foreach input_net $inputs {
      remove_dead_driver $input_net
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $buffer_name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Move a block input pin onto another net
proc reconnect_iterm {iterm net} {
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    $iterm disconnect
    remove_dead_driver $old_net
  }
  $iterm connect $net
}

# Stitch one chain from its scan input net through the flops
proc stitch_chain {chain head_net} {
  set previous $head_net
  foreach inst $chain {
    reconnect_iterm [$inst findITerm SCD] $previous
    set previous [output_net $inst Q]
  }
  return $previous
}
