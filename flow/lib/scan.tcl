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

proc pins_of {names} {
  set found {}
  foreach name $names {
    lappend found {*}[ports_of_bus $name]
  }
  return $found
}

# Flops with an asynchronous clear, such as the reset synchronizers, have no scan twin and stay
# out of the chains.
proc swap_scan_flops {flop_cell scan_cell enable_port} {
  set block [ord::get_db_block]
  set scan_master [[ord::get_db] findMaster $scan_cell]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set count 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && [[$inst getMaster] findMTerm RESETN] ne "NULL"} {
      incr kept
      continue
    }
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
  puts "scan: $count flops swapped to $scan_cell, $kept with an asynchronous clear left out"
  return $count
}

# The clock port behind a flop's clock pin, through clock gates and buffers
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input ""
    foreach name {CLK A} {
      set iterm [$driver findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port found behind [$inst getName]"
}

# Chains are given as {index clock} pairs, each from scan_in[index] to scan_out[index]. The scan
# flops of one clock are shared among its chains in bands by height, and each band is ordered by
# location. A chain does not end on a synchronizer's first stage, whose output is only meant to
# settle into the second stage: a flop whose name matches first_stages moves to the chain's start.
proc stitch_scan_chains {chains order_file {first_stages ""}} {
  set block [ord::get_db_block]
  set by_clock {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
      lassign [$inst getLocation] x y
      dict lappend by_clock [clock_port_of $inst] [list $x $y $inst]
    }
  }
  set indexes_by_clock {}
  foreach {index clock} $chains {
    dict lappend indexes_by_clock $clock $index
  }
  set inputs [ports_of_bus scan_in]
  set outputs [ports_of_bus scan_out]
  set handle [open $order_file w]

  dict for {clock indexes} $indexes_by_clock {
    if {![dict exists $by_clock $clock]} {
      error "no scan flop on clock $clock"
    }
    set by_y [lsort -integer -index 1 [dict get $by_clock $clock]]
    set total [llength $by_y]
    set count [llength $indexes]
    for {set k 0} {$k < $count} {incr k} {
      set index [lindex $indexes $k]
      set band [lrange $by_y [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
      set chain [u_shaped_order $band [column_width]]
      for {set turn 0} {[string match $first_stages [[lindex $chain end] getName]]} {incr turn} {
        if {$turn == [llength $chain]} {
          error "chain $index holds only first stages"
        }
        set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
      }

      set source_net [port_net [lindex $inputs $index]]
      set parity 0
      puts $handle "chain $index scan_in\[$index\] scan_out\[$index\] flops [llength $chain]"
      foreach flop $chain {
        [$flop findITerm SI] connect $source_net
        puts $handle "[string map {\\ {}} [$flop getName]] $parity"
        set source_net [[$flop findITerm QN] getNet]
        set parity [expr {1 - $parity}]
      }
      replace_port_driver [lindex $outputs $index] $source_net
      puts "scan: chain $index on $clock, [llength $chain] flops"
    }
    dict unset by_clock $clock
  }
  close $handle
  if {[dict size $by_clock]} {
    error "scan flops on clocks without a chain: [dict keys $by_clock]"
  }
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
