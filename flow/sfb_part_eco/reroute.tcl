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
# spread over the central band, and the routed ECO gave them up to 202.7 ps of clock slew at SS
# (the limit is 60 ps at TT). Here the registers of each gate with more than 12 are split by
# halving their spread along its longer side until no group holds more than 12, and each group
# gets a clock buffer at its middle. Only the new buffers move in legalisation; the nets that
# they cut lose their wires.
set clock_buffer_cell BUFx4_ASAP7_75t_[lindex $vt_tags 0]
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

# The buffers' new nets need guides, so the edits are made inside an incremental global route.
# Without it the router left them unrouted and reported no violation.
remove_fillers
set_global_routing_layer_adjustment M2-M5 0.25
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  dict set held [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
set cut_nets {}
set added 0
foreach inst [$block getInsts] {
  if {![string match u_match.* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
      if {[$iterm getInst] ne $inst} {
        lappend pins $iterm
      }
    }
  }
  if {[llength $pins] <= $cluster_most} {
    continue
  }
  lappend cut_nets [$net getName]
  foreach group [split_group $pins] {
    set xs [lmap pin $group {lindex [iterm_centre $pin] 0}]
    set ys [lmap pin $group {lindex [iterm_centre $pin] 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
    set names [lmap pin $group {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}]
    # insert_buffer appends a number to the name that it is given, so the buffer is renamed.
    set inserted [insert_buffer -net [$net getName] -load_pins $names -buffer_cell $clock_buffer_cell \
      -buffer_name eco_match_clock_buffer -location [list $x $y]]
    if {$inserted eq "" || $inserted eq "NULL"} {
      error "reroute: no clock buffer inserted on [$net getName]"
    }
    set buffer [sta::sta_to_db_inst $inserted]
    $buffer rename eco_match_clock_buffer_$added
    set output [[$buffer findITerm Y] getNet]
    $output rename eco_match_clock_net_$added
    $output setSigType CLOCK
    $buffer setPlacementStatus PLACED
    incr added
  }
}
puts "reroute: $added clock buffers on [llength $cut_nets] gated clock nets"
detailed_placement
check_placement
dict for {name status} $held {
  [$block findInst $name] setPlacementStatus $status
}
foreach name $cut_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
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
