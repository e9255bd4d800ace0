source flow/lib/flow.tcl
source flow/sfb_part/setup.tcl

# release 1.0's signed partition against the grade's constraints
set build_dir build/sfb_part
if {[info exists ::env(BUDGET_BUILD)]} {
  set build_dir $::env(BUDGET_BUILD)
}
set sdc flow/sfb_part_g1333/func.sdc
if {[info exists ::env(BUDGET_SDC)]} {
  set sdc $::env(BUDGET_SDC)
}
set_thread_count 2

# The SLVT cells are read beside release 1.0's own, so that a cell can take its SLVT twin.
set vt_tags {L R SL}
read_db $build_dir/final.odb
read_lef -library [lindex [cell_lefs SL] 0]
read_libraries
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
set ::clock_tree_built 1
read_constraints $sdc
puts [format "budget: %s/final.odb against %s, clk period %.0f ps" $build_dir $sdc \
  [get_property [get_clocks clk] period]]

proc in_ps {value} {
  return [format %+.1f [sta::time_sta_ui $value]]
}

proc count_of {counts key} {
  if {[dict exists $counts $key]} {
    return [dict get $counts $key]
  }
  return 0
}

proc path_names {end} {
  return [list [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
}

# endpoint groups, and the paths from the bucket to its clock gate
proc path_group {start finish} {
  foreach {group pattern} {rmw *u_pipe.p6_* hash u_hash.* gather u_decide.p7_* bucket u_bucket.* \
    cfg_read u_regs.* pipe *u_pipe.*} {
    if {[string match $pattern $finish]} {
      return $group
    }
  }
  if {[string match u_bucket.* $start]} {
    return bucket
  }
  return other
}

# failing setup endpoints at SS: group -> count, worst slack, endpoint pin
proc failing_groups {} {
  set groups {}
  foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0.0] {
    set group [path_group {*}[path_names $end]]
    set slack [$end slack]
    if {![dict exists $groups $group]} {
      dict set groups $group [list 0 $slack [$end pin]]
    }
    lassign [dict get $groups $group] count worst pin
    if {$slack < $worst} {
      set worst $slack
      set pin [$end pin]
    }
    dict set groups $group [list [incr count] $worst $pin]
  }
  return $groups
}

proc report_setup {label} {
  set groups [failing_groups]
  set failing 0
  set worst {}
  dict for {group entry} $groups {
    lassign $entry count slack
    incr failing $count
    lappend worst "$group $count at [in_ps $slack] ps"
  }
  set line [format "budget: %s: setup wns %s ps, tns %.1f ps, %d failing endpoints" $label \
    [in_ps [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $failing]
  if {$failing} {
    append line " ([join $worst ", "])"
  }
  puts $line
  return $groups
}

proc report_hold {label} {
  set end [lindex [find_timing_paths -path_delay min -scenes fast -sort_by_slack] 0]
  puts [format "budget: %s: hold at FF %s ps, %s -> %s" $label [in_ps [$end slack]] {*}[path_names $end]]
}

# delay of the worst path to a pin from the launching clock pin, and its cell delays by threshold
proc report_split {label pin} {
  set end [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0]
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set launch ""
  set split {}
  foreach line [split $text "\n"] {
    if {[string match "*data arrival time*" $line]} {
      set arrival [lindex $line 0]
      break
    }
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) [v^] \S+ \((\S+)\)$} $line -> delay time cell]} {
      continue
    }
    if {$launch eq ""} {
      set launch $time
      continue
    }
    if {![regexp {_ASAP7_75t_(\w+)$} $cell -> tag]} {
      set tag $cell
    }
    dict set split $tag [expr {[count_of $split $tag] + $delay}]
  }
  if {$launch eq "" || ![info exists arrival]} {
    error "budget: no data path in the report to [get_full_name $pin]"
  }
  set parts {}
  dict for {tag delay} $split {
    lappend parts [format "%s %.1f ps" $tag $delay]
  }
  puts [format "budget: %s worst path: %.1f ps from the launching clock pin, cells %s" $label \
    [expr {$arrival - $launch}] [join $parts ", "]]
}

set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr cells
  }
}
puts "budget: $cells logic cells"

# as built
set built [report_setup "as built"]
report_hold "as built"
dict for {group entry} $built {
  lassign $entry count slack pin
  set end [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0]
  lassign [path_names $end] start finish
  set depth [expr {[lsearch [[$end path] pins] [[[$end path] start_path] pin]] / 2}]
  puts [format "budget: %s: %d failing, worst %s ps over %d cells, %s -> %s" $group $count [in_ps $slack] $depth \
    $start $finish]
  report_split $group $pin
}

set sram_outputs [get_pins -hier -filter "direction == output" *u_macro/*]
set end [lindex [find_timing_paths -path_delay max -scenes slow -through $sram_outputs -sort_by_slack] 0]
puts [format "budget: sram read: worst %s ps, %s -> %s" [in_ps [$end slack]] {*}[path_names $end]]

# ports
foreach {label patterns} {events {ev_* rehash_request} cfg_in {cfg_valid cfg_write cfg_addr* cfg_wdata* rst_n} \
  scan_in scan_in*} {
  set end [lindex [find_timing_paths -path_delay max -scenes slow -from [get_ports $patterns] -sort_by_slack] 0]
  puts [format "budget: inputs %s: worst %s ps, %s -> %s" $label [in_ps [$end slack]] {*}[path_names $end]]
}
foreach {label patterns} {verdicts {vd_* st_* rehash_busy} cfg_rdata cfg_rdata* scan_out scan_out*} {
  set end [lindex [find_timing_paths -path_delay max -scenes slow -to [get_ports $patterns] -sort_by_slack] 0]
  puts [format "budget: outputs %s: worst %s ps, %s -> %s" $label [in_ps [$end slack]] {*}[path_names $end]]
}

# threshold swaps
# Every cell of one threshold with a failing output at SS takes its twin of the next faster
# threshold, which has the same footprint and pins, so the extraction still holds. A cell counts
# to the group of the worst path through that output, taken before the round's swaps.
proc failing_cells {tag} {
  set found {}
  foreach inst [get_cells -filter "ref_name =~ *_ASAP7_75t_$tag" *] {
    if {[regexp {^(TAPCELL|FILLER|DECAP|ICG)} [get_property $inst ref_name]] \
      || [string match clk* [get_full_name $inst]]} {
      continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < 0} {
        lappend found $inst $pin
        break
      }
    }
  }
  return $found
}

proc swap_round {from to} {
  global swapped
  set swaps {}
  foreach {inst pin} [failing_cells $from] {
    set twin [regsub "_ASAP7_75t_$from\$" [get_property $inst ref_name] "_ASAP7_75t_$to"]
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
      continue
    }
    set end [lindex [find_timing_paths -path_delay max -scenes slow -through $pin -sort_by_slack] 0]
    if {$end eq "" || [$end slack] >= 0} {
      set group none
    } else {
      set group [path_group {*}[path_names $end]]
    }
    dict incr swapped($to) $group
    lappend swaps $inst $twin
  }
  foreach {inst twin} $swaps {
    replace_cell $inst $twin
  }
  return [expr {[llength $swaps] / 2}]
}

foreach {from to} {R L L SL} {
  set swapped($to) {}
  set total($to) 0
  for {set round 1} {$round <= 4} {incr round} {
    set count [swap_round $from $to]
    if {!$count} {
      break
    }
    incr total($to) $count
    report_setup "$from to $to round $round, $count cells"
  }
}

# after the swaps
report_setup "after the swaps"
report_hold "after the swaps"
puts [format "budget: %d SLVT cells of %d (%.1f%%)" $total(SL) $cells [expr {100.0 * $total(SL) / $cells}]]
puts [format "budget: %-8s %8s %10s %6s %6s" group failing "worst ps" "to L" "to SL"]
set failing 0
set worst 0
foreach group [lsort -unique [concat [dict keys $built] [dict keys $swapped(L)] [dict keys $swapped(SL)]]] {
  set count 0
  set slack ""
  if {[dict exists $built $group]} {
    lassign [dict get $built $group] count slack
    incr failing $count
    set worst [expr {min($worst, $slack)}]
    set slack [in_ps $slack]
  }
  puts [format "budget: %-8s %8d %10s %6d %6d" $group $count $slack [count_of $swapped(L) $group] \
    [count_of $swapped(SL) $group]]
}
puts [format "budget: %-8s %8d %10s %6d %6d" total $failing [in_ps $worst] $total(L) $total(SL)]
