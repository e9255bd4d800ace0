source flow/lib/flow.tcl
source flow/sfb_top/setup.tcl
# Seven threads, so that an eight-thread partition run fits beside it on the 15 cores.
set_thread_count 7

set ::clock_tree_built 1
load_stage global_route flow/sfb_top/func.sdc $hardened_blocks
set_routing_layers -signal $signal_layers -clock $clock_layers

# detailed route
# At L = 4 the router held 39 violations after four rounds, and one worker of the fifth ran
# alone for over 20 minutes without finishing. The router stops after four rounds, and the
# nets named in what is left lose their wires and are routed again, with the rest kept.
set last_iteration 4
set drc_report $build_dir/reports/route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $last_iteration -verbose 1

proc violation_nets {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set names {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      lappend names $name
    }
  }
  set count [regexp -all -line {^\s*violation type:} $text]
  puts "route: $count violations in $report, on [llength [lsort -unique $names]] nets"
  return [lsort -unique $names]
}

set block [ord::get_db_block]
set nets [violation_nets $drc_report]
if {[llength $nets]} {
  file copy -force $drc_report $build_dir/reports/route_drc_first.rpt
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "route: violation net $name is not in the design"
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $drc_report -droute_end_iter $last_iteration -verbose 1
  violation_nets $drc_report
}
check_antennas

save_stage route
