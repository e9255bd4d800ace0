source flow/lib/flow.tcl
source flow/lib/clock.tcl
source flow/sfb_part_eco/setup.tcl
set_thread_count 8
set ::clock_tree_built 1
load_stage eco flow/sfb_part/func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M5 -clock M4-M5

# repair of the module on its routed wires
# Placement estimates read the module's long nets short: the first routed ECO had 58 pins over
# the slew limit at SS, all on the module's nets. Repair here reads the routed ECO's extracted
# parasitics (flow/sfb_part_eco/extract.tcl) and may size and buffer only the ECO's own cells
# and the nets among them; the frozen cells and nets are dont_touch. Its edits are made inside
# an incremental global route, which gives their nets guides, and only its new and resized
# cells move in legalisation.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco.spef
}
report_corner_slack eco_routed
report_check_types -max_slew -max_capacitance -max_fanout -violators

proc violations {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set found {}
  foreach {match sources x0 y0 x1 y1} [regexp -all -inline \
      {srcs:([^\n]*)\n[^\n]*\n?\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    lappend found [list $sources $x0 $y0 $x1 $y1]
  }
  set count [regexp -all -line {^\s*violation type:} $text]
  if {$count != [llength $found]} {
    error "reroute: $report holds $count violations, of which [llength $found] were read"
  }
  return $found
}

proc new_cell {name} {
  return [expr {[string match u_match.* $name] || [string match eco_match_* $name]}]
}
remove_fillers
global_route -start_incremental

set held {}
set masters {}
foreach inst [$block getInsts] {
  dict set held [$inst getName] [$inst getPlacementStatus]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
foreach net [$block getNets] {
  $net setDoNotTouch 1
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch [expr {![new_cell [$inst getName]]}]
}
# A net is open to repair only where all its pins are on the ECO's cells: the buffer moves
# stop on a net with a dont_touch load (RSZ-3006).
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set own 1
  foreach iterm [$net getITerms] {
    if {![new_cell [[$iterm getInst] getName]]} {
      set own 0
      break
    }
  }
  if {$own} {
    $net setDoNotTouch 0
  }
}
repair_design
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -verbose
repair_timing -hold -hold_margin 10 -skip_pin_swap -skip_gate_cloning -verbose
read_constraints flow/sfb_part/shift.sdc
repair_timing -hold -hold_margin 10 -skip_pin_swap -skip_gate_cloning -verbose
read_constraints flow/sfb_part/func.sdc

# Cells that repair adds take the ECO's prefix, so that the frozen table tells them apart.
set repaired 0
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $held $name]} {
    $inst rename eco_match_route_repair_$repaired
    incr repaired
  } elseif {[dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    continue
  }
  # new or resized: it may move, and its nets lose their wires
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
puts "reroute: repair added $repaired cells and changed [dict size $changed_nets] nets"

detailed_placement
check_placement
dict for {name status} $held {
  [$block findInst $name] setPlacementStatus $status
}
foreach net [dict values $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# dont_touch is cleared again, since the database keeps it
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_reroute_congestion.rpt
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement
global_connect

# last router violations
# The ECO stage's two passes can leave a few violations where the module's nets meet frozen
# ones, and rerouting only the nets that the router named put 13 of them back in an earlier run.
# Here every signal net with a pin near a violation loses its wires as well, so that the router
# may move the neighbours out of the way, and the partition is routed again with the rest kept,
# together with the nets that repair changed. Clock nets nearby keep their wires unless a
# violation names them: a frozen leaf net rerouted so clocked its registers 28 ps later at SS.
# What a pass leaves is taken up again with a wider reach.
proc take_up {found reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach * $dbu)}]
  set nets {}
  foreach entry $found {
    lassign $entry sources x0 y0 x1 y1
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      dict set nets $name 1
    }
    set xmin [expr {round($x0 * $dbu) - $reach}]
    set ymin [expr {round($y0 * $dbu) - $reach}]
    set xmax [expr {round($x1 * $dbu) + $reach}]
    set ymax [expr {round($y1 * $dbu) + $reach}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] < $xmin || [$box xMin] > $xmax || [$box yMax] < $ymin || [$box yMin] > $ymax} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
          dict set nets [$net getName] 1
        }
      }
    }
  }
  set taken 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "reroute: no net $name"
    }
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  return $taken
}

set report $build_dir/reports/eco_route_drc.rpt
set found [violations $report]
puts "reroute: [llength $found] violations in $report"
foreach reach {2.0 4.0 6.0} {
  puts "reroute: [take_up $found $reach] nets within $reach um lose their wires"
  set report $build_dir/reports/eco_reroute_drc_$reach.rpt
  detailed_route -output_drc $report -droute_end_iter 10 -verbose 1
  set found [violations $report]
  puts "reroute: [llength $found] violations left"
  if {[llength $found] == 0} {
    break
  }
}
file copy -force $report $build_dir/reports/eco_reroute_drc.rpt
check_antennas -report_file $build_dir/reports/eco_reroute_antennas.rpt
# The database is kept before the check, so that a failed check does not cost the routing.
write_db $build_dir/eco_rerouted_unchecked.odb
if {![design_is_routed -verbose]} {
  error "reroute: the partition has unrouted nets"
}
save_stage eco_rerouted
