source flow/lib/flow.tcl
source flow/lib/clock.tcl
source flow/sfb_part_eco/setup.tcl
set_thread_count 8
set ::clock_tree_built 1
load_stage eco flow/sfb_part/func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M5 -clock M4-M5

# gated clocks of the module
# Each of the module's clock gates drives its registers directly, up to 64 of one table entry
# spread over the central band. The routed ECO gave them up to 202.7 ps of clock slew at SS
# (the limit is 60 ps at TT); a BUFx4 level under each gate then mended the slew but clocked
# the module's registers 248.8 to 519.1 ps after the port at SS, against 232.6 to 279.3 ps for
# the frozen registers, which gave -139.3 ps of setup from the module and -99.6 ps of hold into
# it. Here each gate with more than 12 registers is cloned instead: its registers are split by
# halving their spread along its longer side until no group holds more than 12, the gate keeps
# the group nearest to it, and each other group gets a copy of the gate at its middle, on the
# same clock net, enable and test enable. The registers then stay one gate after the tree's
# branch, as in the ECO's plan. Only the copies move in legalisation.
set clone_cell ICGx3_ASAP7_75t_[lindex $vt_tags 0]
set cluster_most 12
proc split_group {pins} {
  global cluster_most
  if {[llength $pins] <= $cluster_most} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex [iterm_centre $pin] 0}]
  set ys [lmap pin $pins {lindex [iterm_centre $pin] 1}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap pin $pins {list [lindex [iterm_centre $pin] $index] $pin}]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] [split_group [lrange $sorted $half end]]]
}
proc group_middle {group} {
  set xs [lmap pin $group {lindex [iterm_centre $pin] 0}]
  set ys [lmap pin $group {lindex [iterm_centre $pin] 1}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# The copies' new nets need guides, so the edits are made inside an incremental global route.
# Without it the router left new nets unrouted and reported no violation.
remove_fillers
set_global_routing_layer_adjustment M2-M5 0.25
global_route -start_incremental
set held {}
set before {}
foreach inst [$block getInsts] {
  dict set held [$inst getName] [$inst getPlacementStatus]
  dict set before [$inst getName] 1
  $inst setPlacementStatus LOCKED
}
set changed_nets {}
set gates {}
foreach inst [$block getInsts] {
  if {[string match u_match.* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set added 0
set clone_master [[ord::get_db] findMaster $clone_cell]
foreach inst $gates {
  set net [[$inst findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] <= $cluster_most} {
    continue
  }
  dict set changed_nets [$net getName] 1
  $inst swapMaster $clone_master
  # the gate keeps the group whose middle lies nearest to it
  lassign [iterm_centre [$inst findITerm GCLK]] gate_x gate_y
  set groups [split_group $pins]
  set nearest 0
  set best ""
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [group_middle [lindex $groups $index]] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $index
    }
  }
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index == $nearest} {
      continue
    }
    set clone [odb::dbInst_create $block $clone_master eco_match_clock_gate_$added]
    set clone_net [odb::dbNet_create $block eco_match_gated_clock_$added]
    $clone_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      set source [[$inst findITerm $pin] getNet]
      [$clone findITerm $pin] connect $source
      dict set changed_nets [$source getName] 1
    }
    [$clone findITerm GCLK] connect $clone_net
    dict set changed_nets [$clone_net getName] 1
    foreach pin [lindex $groups $index] {
      $pin disconnect
      $pin connect $clone_net
    }
    lassign [group_middle [lindex $groups $index]] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr added
  }
}
puts "reroute: $added copies of [llength $gates] clock gates, at most $cluster_most registers each"

# timing repair of the module
# The routed ECO also missed setup on paths through the module's compare and read-back logic,
# and hold on the table's write paths. Repair may size and buffer only the ECO's own cells and
# the nets among them; the frozen cells are dont_touch.
proc new_cell {name} {
  return [expr {[string match u_match.* $name] || [string match eco_match_* $name]}]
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
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_arrivals clk {slow fast}
repair_design
# Placement estimates read the routed ECO's setup about 30 ps better than its extraction did.
repair_timing -setup -setup_margin 30 -skip_pin_swap -skip_gate_cloning -verbose
repair_timing -hold -hold_margin 10 -skip_pin_swap -skip_gate_cloning -verbose
read_constraints flow/sfb_part/shift.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing -hold -hold_margin 10 -skip_pin_swap -skip_gate_cloning -verbose
read_constraints flow/sfb_part/func.sdc
set_wire_rc -clock -layer M5

# Cells that repair adds take the ECO's prefix, so that the frozen table tells them apart.
set repaired 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && ![new_cell [$inst getName]]} {
    $inst rename eco_match_route_repair_$repaired
    incr repaired
  }
}
puts "reroute: repair added $repaired cells"
# The module's own cells may move where repair resized them; the frozen ones stay locked.
foreach inst [$block getInsts] {
  if {[new_cell [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement
dict for {name status} $held {
  [$block findInst $name] setPlacementStatus $status
}
# Every net of a new, moved or resized cell loses its wires.
set cut_nets {}
foreach inst [$block getInsts] {
  if {[new_cell [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] 1
      }
    }
  }
}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "reroute: [dict size $changed_nets] nets of the module's cells lose their wires"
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
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_arrivals clk {slow fast}

# last router violations
# The ECO's two passes left 13 violations, 12 of them in one spot of the central band (x 83 to 85
# um, y 66 to 69 um) where a new clock gate's net meets the module's nets and the frozen clock
# leaf, and rerouting only the nets that the router named put them back. Here every signal net
# with a pin within 2 um of a violation loses its wires as well, so that the router may move the
# neighbours out of the way, and the partition is routed again with the rest kept. Cells stay
# where they are.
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

set reach [expr {round(2.0 * $dbu)}]
set report $build_dir/reports/eco_route_drc.rpt
set found [violations $report]
puts "reroute: [llength $found] violations in $report"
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
      if {$net ne "NULL" && ![$net isSpecial]} {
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
puts "reroute: $taken nets lose their wires"

set rerouted_report $build_dir/reports/eco_reroute_drc.rpt
detailed_route -output_drc $rerouted_report -droute_end_iter 10 -verbose 1
set left [llength [violations $rerouted_report]]
puts "reroute: $left violations left"
check_antennas -report_file $build_dir/reports/eco_reroute_antennas.rpt
# The database is kept before the check, so that a failed check does not cost the routing.
write_db $build_dir/eco_rerouted_unchecked.odb
if {![design_is_routed -verbose]} {
  error "reroute: the partition has unrouted nets"
}
save_stage eco_rerouted
