source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/views.tcl

proc read_libraries {} {
  global corners vt_tags macros
  source $::platform_dir/liberty_suppressions.tcl
  define_corners {*}[dict keys $corners]
  dict for {corner tag} $corners {
    foreach lib [corner_libs $tag $vt_tags] {
      read_liberty -corner $corner $lib
    }
    foreach macro $macros {
      read_liberty -corner $corner [macro_lib $macro]
    }
  }
}

proc read_physical {} {
  global tech_lef vt_tags macros
  read_lef $tech_lef
  foreach lef [cell_lefs $vt_tags] {
    read_lef $lef
  }
  foreach macro $macros {
    read_lef [macro_lef $macro]
  }
}

# Read the constraints and fail on any name that matches nothing.
proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error $message
  }
  check_constraints_matched $text
  source $::platform_dir/setRC.tcl
}

# Hardened blocks are read from their views.
proc load_stage {stage sdc {blocks {}}} {
  global build_dir
  read_libraries
  foreach block $blocks {
    read_block_libs $block
  }
  read_db $build_dir/$stage.odb
  set_dont_use $::dont_use
  read_constraints $sdc
}

proc save_stage {stage} {
  global build_dir
  global_connect
  write_db $build_dir/$stage.odb
}

proc report_stage {stage} {
  global build_dir
  set report $build_dir/reports/$stage.rpt
  file mkdir [file dirname $report]
  sta::redirect_file_begin $report
  puts "worst setup endpoints, slow corner"
  puts [format "%8s %6s  %s" "slack" "cells" "start -> end"]
  foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
    set start [[[$end path] start_path] pin]
    set cells [expr {[lsearch [[$end path] pins] $start] / 2}]
    puts [format "%8.1f %6d  %s -> %s" [sta::time_sta_ui [$end slack]] $cells \
      [get_full_name $start] [get_full_name [$end pin]]]
  }
  puts ""
  report_tns -digits 1
  report_wns -digits 1
  report_design_area
  report_cell_usage
  sta::redirect_file_end

  sta::redirect_file_append_begin $report
  report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout net} -digits 1
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
  sta::redirect_file_end
  puts [format "%s: wns %.1f ps, tns %.1f ps" [file tail $report] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}

# worst and total negative slack of setup and hold at each corner, in ps
proc report_corner_slack {stage} {
  global build_dir corners
  set handle [open $build_dir/reports/${stage}_slack.rpt w]
  puts $handle [format "%-8s %10s %10s %10s %10s" corner "setup wns" "setup tns" "hold wns" "hold tns"]
  foreach corner [dict keys $corners] {
    set scene [sta::find_scene $corner]
    set row [list $corner]
    foreach side {max min} {
      lappend row [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    set line [format "%-8s %10.1f %10.1f %10.1f %10.1f" {*}$row]
    puts $handle $line
    puts "$stage: $line"
  }
  close $handle
}
