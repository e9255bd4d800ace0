source flow/lib/flow.tcl
source flow/sfb_part_eco/setup.tcl
set_thread_count 8
set ::clock_tree_built 1
load_stage eco_rerouted flow/sfb_part/func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M5 -clock M4-M5

# The reroute stage, whose gate copies and repair cut 3,280 nets, ended with router violations
# after ten rounds. As there, every signal net with a pin within 2 um of one loses its wires too,
# so that the router may move the neighbours out of the way, and the partition is routed again
# with the rest kept. Cells stay where they are.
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
    error "clean: $report holds $count violations, of which [llength $found] were read"
  }
  return $found
}

set report $build_dir/reports/eco_reroute_drc.rpt
set found [violations $report]
puts "clean: [llength $found] violations in $report"
set reach [expr {round(2.0 * $dbu)}]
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
    error "clean: no net $name"
  }
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
puts "clean: $taken nets lose their wires"

set cleaned_report $build_dir/reports/eco_clean_drc.rpt
detailed_route -output_drc $cleaned_report -droute_end_iter 10 -verbose 1
puts "clean: [llength [violations $cleaned_report]] violations left"
check_antennas -report_file $build_dir/reports/eco_clean_antennas.rpt
if {![design_is_routed -verbose]} {
  error "clean: the partition has unrouted nets"
}
save_stage eco_clean
