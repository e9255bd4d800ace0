source checks/flat_design.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
read_flat_design $corner
check_annotation
set ::clock_tree_built 1
read_sdc [mode_sdc $mode]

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
# functional port paths, whose budgets count from the mean clock arrival at the registers
set outputs {}
set inputs {}
foreach port [concat [all_outputs] [all_inputs -no_clocks]] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend [expr {[get_property $port direction] eq "output" ? "outputs" : "inputs"}] $port
  }
}
foreach {label side direction ports} [list "output setup" max -to $outputs "input hold" min -from $inputs] {
  set ends [find_timing_paths -path_delay $side $direction $ports -sort_by_slack -group_path_count 1]
  if {![llength $ends]} {
    error "no $label path is timed in $mode at $corner"
  }
  set end [lindex $ends 0]
  lappend results [format "%s %.1f ps (%s)" $label [sta::time_sta_ui [$end slack]] \
    [get_full_name [expr {$side eq "max" ? [$end pin] : [[[$end path] start_path] pin]}]]]
}

puts "flat: $top $mode $corner: [join $results {, }]"
if {[info exists failed]} {
  error "negative [join $failed { and }] slack in $mode at $corner"
}
