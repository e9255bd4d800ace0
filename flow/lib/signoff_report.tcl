# Worst and total negative slack of setup and hold at each corner, in ps
proc report_corner_slack {corners} {
  foreach corner $corners {
    foreach {side word} {max setup min hold} {
      set worst ""
      set total 0.0
      set failing 0
      foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max 1e-9 -sort_by_slack] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      if {$worst eq ""} {
        set worst [sta::time_sta_ui [lindex [lmap end [find_timing_paths -path_delay $side -scenes $corner] {$end slack}] 0]]
      }
      puts [format "slack %s %s: worst %.1f ps, total %.1f ps, %d endpoints failing" $corner $word $worst $total $failing]
    }
  }
}
