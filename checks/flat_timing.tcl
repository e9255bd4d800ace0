source checks/flat_design.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
read_flat_design $corner
check_annotation
set ::clock_tree_built 1
read_sdc flow/$top/$mode.sdc

# a case from tests/cases damages the design here to show that the check fails
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set results {}
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  if {abs($worst) > 1e9} {
    error "no $check path is timed in $mode at $corner"
  }
  lappend results [format "%s wns %.1f ps tns %.1f ps" $check $worst $total]
  if {$worst < 0} {
    lappend failed $check
  }
}
puts "flat: $top $mode $corner: [join $results {, }]"
if {[info exists failed]} {
  error "negative [join $failed { and }] slack in $mode at $corner"
}
