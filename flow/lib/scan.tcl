proc ports_of_bus {name} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp [format {^%s(?:\\?\[(\d+)\\?\])?$} $name] [$bterm getName] -> index]} {
      lappend found [list [expr {$index eq "" ? 0 : $index}] $bterm]
    }
  }
  if {![llength $found]} {
    error "no port matches $name"
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

proc swap_scan_flops {flop_cell scan_cell enable_port} {
  set block [ord::get_db_block]
  set scan_master [[ord::get_db] findMaster $scan_cell]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && $master ne $flop_cell} {
      error "[$inst getName] is a $master, which has no scan twin"
    }
    if {$master ne $flop_cell} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net
    incr count
  }
  puts "scan: $count flops swapped to $scan_cell"
  return $count
}

# chains by location, each from scan_in[k] to scan_out[k]
proc stitch_scan_chains {scan_cell chain_count order_file} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_cell} {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $inst]
    }
  }
  set total [llength $flops]
  set inputs [ports_of_bus scan_in]
  set outputs [ports_of_bus scan_out]
  set band_step [column_width]

  set by_y [lsort -integer -index 1 $flops]
  set handle [open $order_file w]
  for {set k 0} {$k < $chain_count} {incr k} {
    set first [expr {$k * $total / $chain_count}]
    set last [expr {($k + 1) * $total / $chain_count - 1}]
    set band [lrange $by_y $first $last]
    set chain [u_shaped_order $band $band_step]

    set source_net [port_net [lindex $inputs $k]]
    set parity 0
    puts $handle "chain $k scan_in\[$k\] scan_out\[$k\] flops [llength $chain]"
    foreach flop $chain {
      [$flop findITerm SI] connect $source_net
      puts $handle "[string map {\\ {}} [$flop getName]] $parity"
      set source_net [[$flop findITerm QN] getNet]
      set parity [expr {1 - $parity}]
    }
    replace_port_driver [lindex $outputs $k] $source_net
  }
  close $handle
  puts "scan: $total flops in $chain_count chains"
}

# The netlist reader leaves an input that drives nothing without a net.
proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc column_width {} {
  set block [ord::get_db_block]
  return [expr {5 * [$block getDbUnitsPerMicron]}]
}

# out along the band's upper half towards the west and back along its lower half, in columns
proc u_shaped_order {band step} {
  set middle [lindex [lindex [lsort -integer -index 1 $band] [expr {[llength $band] / 2}]] 1]
  set outward {}
  set back {}
  foreach flop $band {
    lassign $flop x y inst
    set column [expr {$x / $step}]
    if {$y >= $middle} {
      set key [expr {$column % 2 ? -$y : $y}]
      lappend outward [list [expr {-$column}] $key $inst]
    } else {
      set key [expr {$column % 2 ? $y : -$y}]
      lappend back [list $column $key $inst]
    }
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $outward]] {
    lappend order [lindex $entry 2]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $back]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# The RTL ties each scan output low. Feed the port's driver from the chain's last flop instead, and
# remove the tie cells that are left without a load.
proc replace_port_driver {bterm net} {
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] getType] eq "CORE_TIEHI" || [[$driver getMaster] getType] eq "CORE_TIELOW"} {
    error "[$bterm getName] has no port buffer"
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set old_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      remove_unused_ties $old_net
    }
  }
}

proc remove_unused_ties {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
}
