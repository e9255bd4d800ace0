source flow/$::env(BLOCK)/setup.tcl
set stage $::env(STAGE)
read_db $build_dir/$stage.odb

# a case from tests/cases damages the design here to show that a check fails
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set misses 0

proc judge {name passed text {offenders {}}} {
  if {[llength $offenders]} {
    append text " ([join [lrange $offenders 0 4] {, }][expr {[llength $offenders] > 5 ? ", ..." : ""}])"
  }
  if {$passed} {
    puts "floorplan: $name: $text"
  } else {
    puts "floorplan: $name: MISSED: $text"
    incr ::misses
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no macro in the design"
  }
  return $found
}

# routing layers
# The limit must be set in the database before global placement, which reads it for routability.
set routing_limits {sfb_part M5 sfb_top M7}
set highest_allowed [[[ord::get_db_tech] findLayer [dict get $routing_limits $design]] getRoutingLevel]
set highest [$block getMaxRoutingLayer]
if {$highest < 1} {
  judge routing 0 "no top routing layer is set, [dict get $routing_limits $design] at most"
} else {
  set name [[[ord::get_db_tech] findRoutingLayer $highest] getName]
  judge routing [expr {$highest <= $highest_allowed}] "top routing layer $name, [dict get $routing_limits $design] at most"
}

proc partition_targets {stage} {
  global block core die dbu macro_pattern
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

  # utilization
  # Repair adds buffers and resizes cells, so a placed database may stand up to five points
  # above the 53% that sized the core. A level whose netlist no longer fits that window sets
  # its own in its setup as utilization_window, by phase (floorplan for floorplan and
  # global_place, placed for the later stages).
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $area / $core_area}]
  set phase [expr {$stage in {floorplan global_place} ? "floorplan" : "placed"}]
  if {[info exists ::utilization_window]} {
    set setup flow/$::env(BLOCK)/setup.tcl
    if {![dict exists $::utilization_window $phase]} {
      error "utilization_window of $setup has no $phase window"
    }
    lassign [dict get $::utilization_window $phase] least most
    if {![string is double -strict $least] || ![string is double -strict $most] || $least > $most} {
      error "unparsed $phase window in $setup: [dict get $::utilization_window $phase]"
    }
    set origin ", the window set in $setup"
  } else {
    set least 51.0
    set most [expr {$phase eq "floorplan" ? 55.0 : 58.0}]
    set origin ""
  }
  judge utilization [expr {$utilization >= $least && $utilization <= $most}] \
    [format "%.1f%% of the core (%.1f of %.1f um2), from %g%% to %g%% at %s%s" $utilization $area $core_area \
      $least $most $stage $origin]

  # keep-outs
  set rings {}
  set least_ring ""
  foreach inst [macros] {
    set box [$inst getBBox]
    set ring ""
    foreach blockage [$block getBlockages] {
      set outline [$blockage getBBox]
      set margin [microns [tcl::mathfunc::min [expr {[$box xMin] - [$outline xMin]}] [expr {[$box yMin] - [$outline yMin]}] \
        [expr {[$outline xMax] - [$box xMax]}] [expr {[$outline yMax] - [$box yMax]}]]]
      if {![$blockage isSoft] && $margin > 0 && ($ring eq "" || $margin > $ring)} {
        set ring $margin
        set ring_box $outline
      }
    }
    if {$ring eq ""} {
      judge keep_out 0 "[$inst getName] has no placement blockage around it"
      continue
    }
    lappend rings $ring_box
    if {$least_ring eq "" || $ring < $least_ring} {
      set least_ring $ring
    }
  }
  if {$least_ring ne ""} {
    judge keep_out [expr {$least_ring >= 1.0}] [format "every SRAM has a ring of %.3f um or more, 1 um at least" $least_ring]
  }
  # Global placement leaves cells in the rings for legalisation to move, so only fixed cells
  # are checked before it.
  set legal [expr {$stage ni {floorplan global_place}}]
  set intruders {}
  set checked 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || (!$legal && ![$inst isFixed])} {
      continue
    }
    incr checked
    foreach ring_box $rings {
      if {[overlaps [$inst getBBox] $ring_box]} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  judge keep_out_empty [expr {![llength $intruders]}] \
    "[llength $intruders] of $checked [expr {$legal ? "" : "fixed "}]cells inside the keep-outs" $intruders

  # pins
  set strays {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    set placed [llength $boxes]
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ni {M2 M4} || [$box xMin] > [$die xMax] || [$box xMax] < [$die xMax]} {
        set placed 0
      }
    }
    if {!$placed} {
      lappend strays [$bterm getName]
    }
  }
  judge pins [expr {![llength $strays]}] \
    "[expr {$count - [llength $strays]}] of $count signal pins on the east edge on M2 or M4" $strays

  # SRAM orientation and rows
  set levels {}
  foreach inst [macros] {
    if {![regexp $macro_pattern [$inst getName] -> level set]} {
      error "no level and set in [$inst getName]"
    }
    dict set levels $level $set $inst
  }
  set north_levels [expr {([dict size $levels] + 1) / 2}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set wrong {}
  set gaps {}
  dict for {level sets} $levels {
    if {[lsort [dict keys $sets]] ne {0 1}} {
      lappend wrong "level $level has sets [dict keys $sets]"
      continue
    }
    dict for {set inst} $sets {
      set expected [expr {$set ? "MY" : "R0"}]
      if {[$inst getOrient] ne $expected} {
        lappend wrong "[$inst getName] is [$inst getOrient]"
      }
      set box [$inst getBBox]
      set gap [expr {$level < $north_levels ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
      if {$gap < 0 || $gap >= $row_height} {
        lappend wrong [format "%s stands %.3f um from its core edge" [$inst getName] [microns $gap]]
      }
      lappend gaps [microns $gap]
    }
  }
  judge srams [expr {![llength $wrong]}] [format "%d levels, %d of them north, set 1 MY and set 0 R0, %.3f um or less from the core edge" \
    [dict size $levels] $north_levels [tcl::mathfunc::max {*}$gaps]] $wrong

  # scan chains
  set lengths {}
  set on_chains 0
  set other_clocks {}
  set chain 0
  while {[set start [bus_port scan_in $chain]] ne "NULL"} {
    set flops [chain_flops $start [[bus_port scan_out $chain] getName]]
    lappend lengths [llength $flops]
    incr on_chains [llength $flops]
    foreach flop $flops {
      set clock [clock_port [$flop findITerm CLK]]
      if {$clock ne "clk"} {
        lappend other_clocks "[$flop getName] on $clock"
      }
    }
    incr chain
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      incr scan_flops
    }
  }
  set spread [expr {$chain ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
  judge scan [expr {$chain == 4 && $spread <= 1 && $on_chains == $scan_flops && ![llength $other_clocks]}] \
    "$chain chains of $lengths flops, $on_chains of $scan_flops scan flops on a chain, [llength $other_clocks] off clk" $other_clocks
}

# The netlist reader keeps the brackets of a split bus escaped.
proc bus_port {name index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "$name\\\[$index\\\]"]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm "$name\[$index\]"]
  }
  return $bterm
}

# The flops of one chain from its scan input port to its scan output port, through buffers and
# inverters.
proc chain_flops {start end_name} {
  set flops {}
  set net [$start getNet]
  while {1} {
    set next [chain_successors $net $end_name]
    if {[llength $next] != 1} {
      error "the chain from [$start getName] forks or breaks after [llength $flops] flops: $next"
    }
    set next [lindex $next 0]
    if {$next eq "port"} {
      return $flops
    }
    lappend flops $next
    if {[llength $flops] > 100000} {
      error "the chain from [$start getName] loops"
    }
    set net [[$next findITerm QN] getNet]
  }
}

proc chain_successors {net end_name} {
  set found {}
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $end_name} {
      lappend found port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV)x} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[chain_successors [$output getNet] $end_name]
        }
      }
    }
  }
  return $found
}

# The input port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return [[$driver getMaster] getName]
    }
  }
  return none
}

proc top_targets {} {
  global block partition_instances

  # partitions
  set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set columns {west {} east {}}
  set wrong {}
  foreach name $partition_instances {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name"
    }
    set box [$inst getBBox]
    set side [expr {[$box xMin] + [$box xMax] < 2 * $die_middle ? "west" : "east"}]
    dict lappend columns $side $box
    if {[$inst getOrient] ne [dict get {west R0 east MY} $side]} {
      lappend wrong "$name on the $side side is [$inst getOrient]"
    }
  }
  judge orientation [expr {![llength $wrong]}] "west copies R0, east copies MY" $wrong

  # spine and channel
  set west [dict get $columns west]
  set east [dict get $columns east]
  if {![llength $west] || ![llength $east]} {
    error "partitions are not in two columns"
  }
  set spine [microns [expr {[tcl::mathfunc::min {*}[lmap box $east {$box xMin}]] - [tcl::mathfunc::max {*}[lmap box $west {$box xMax}]]}]]
  judge spine [expr {$spine > 0 && $spine <= 12.0}] [format "%.3f um, 12 um at most" $spine]
  foreach boxes [list $west $east] side {west east} {
    set boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes]
    set channel [microns [expr {[[lindex $boxes 1] yMin] - [[lindex $boxes 0] yMax]}]]
    judge channel_$side [expr {$channel > 0 && $channel <= 12.0}] [format "%.3f um, 12 um at most" $channel]
  }
}

if {$design eq "sfb_part"} {
  partition_targets $stage
} else {
  top_targets
}

if {$misses} {
  error "$misses floorplan targets missed in $::env(BLOCK) at $stage"
}
puts "floorplan: $::env(BLOCK) meets its targets at $stage"
