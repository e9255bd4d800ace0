source flow/lib/flow.tcl
source flow/$::env(BLOCK)/setup.tcl
set ::clock_tree_built 1
# The top's swaps go onto its cleaned-up routing, so they are chosen on that layout.
set eco_stage [expr {[file exists $build_dir/route_clean.odb] ? "route_clean" : "route"}]
load_stage $eco_stage flow/$design/func.sdc [expr {[info exists hardened_blocks] ? $hardened_blocks : {}}]

# parasitics of the routed layout
# Extraction drops the router's patches from the database, so this session writes only the list
# of swaps, and the final stage applies it to the routed database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco.spef
}

# The RVT, LVT and SLVT flavours of a cell share one layout, so a cell on a short path can take
# the next faster one without moving a cell or a wire. SLVT stops short of the share.
proc faster_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_R$} $name {_L} twin] && ![regsub {_L$} $name {_SL} twin]} {
    return NULL
  }
  if {[string match *_SL $twin] && $::slvt_count >= $::slvt_most} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin]
}

proc count_slvt {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

lassign [count_slvt] cells slvt_count
set slvt_most [expr {int(0.33 * $cells)}]
set swaps {}

proc swap_to {inst twin} {
  if {[string match *_SL [$twin getName]]} {
    incr ::slvt_count
  }
  $inst swapMaster $twin
  lappend ::swaps [list [$inst getName] [$twin getName]]
}

# port-register clock skew
# Each register on a path from or to a port or a partition pin must be clocked within 5% of the
# period of the mean arrival of all the clock's registers at SS. The leaf buffer of a register
# that is early by more than the bar less a margin takes its RVT twin, and that of a late one its
# SLVT twin, which moves its loads by some 5 to 10 ps on the same layout. This runs ahead of the
# setup swaps, which then see the moved clocks. Scan ports, the fabric's ports and the asynchronous
# resets are left out, since their registers shift, run on hclk or synchronize.
source flow/lib/clock.tcl
proc port_register_pins {} {
  set inputs {}
  set outputs {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {![regexp {^(scan_|ahb_|hresetn|rst_n)} [get_full_name $port]]} {
      lappend [expr {[get_property $port direction] eq "output" ? "outputs" : "inputs"}] $port
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![info exists ::hardened_blocks] || [[$inst getMaster] getName] ni $::hardened_blocks} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL" || [regexp {^(clk|scan_|VDD|VSS)} $name]} {
        continue
      }
      lappend [expr {[$iterm isOutputSignal] ? "inputs" : "outputs"}] [get_pins [$inst getName]/$name]
    }
  }
  set cells {}
  foreach end [find_timing_paths -path_delay max -scenes slow -from $inputs -group_path_count 100000 \
    -endpoint_path_count 1] {
    lappend cells [get_full_name [[$end pin] instance]]
  }
  foreach end [find_timing_paths -path_delay max -scenes slow -to $outputs -group_path_count 100000 \
    -endpoint_path_count 20] {
    lappend cells [get_full_name [[[[$end path] start_path] pin] instance]]
  }
  set pins {}
  foreach name [lsort -unique $cells] {
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin] && ![[sta::sta_to_db_inst [$pin instance]] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

set period [get_property [get_clocks clk] period]
set skew_bar [expr {0.05 * $period}]
set skew_margin 4.0
set port_pins [port_register_pins]
for {set round 1} {$round <= 2 && [llength $port_pins]} {incr round} {
  lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
  set mean [sta::time_sta_ui [dict get $clock_means slow]]
  set swapped 0
  set apart 0.0
  foreach pin $port_pins {
    set arrival [rise_arrival $pin slow]
    set apart [expr {max($apart, abs($arrival - $mean))}]
    if {abs($arrival - $mean) <= $skew_bar - $skew_margin} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [sta::sta_to_db_inst [[lindex [get_pins -of_objects $net -filter "direction==output"] 0] instance]]
    set name [[$driver getMaster] getName]
    set twin_name [regsub {_L$} $name [expr {$arrival < $mean ? "_R" : "_SL"}]]
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin_name eq $name || $twin eq "NULL"} {
      continue
    }
    swap_to $driver $twin
    incr swapped
  }
  puts [format "eco: skew round %d, %d port registers within %.1f ps of the mean %.1f ps (bar %.1f), %d leaf buffers swapped" \
    $round [llength $port_pins] $apart $mean $skew_bar $swapped]
  if {!$swapped} {
    break
  }
}

# setup swaps
# After swapMaster, find_timing_paths -slack_max returned no endpoint while sorted paths were
# still under the margin (a top's round 2 stopped at +0.3 ps), so the sorted paths are filtered here.
proc ends_under {margin} {
  set found {}
  foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 500 -endpoint_path_count 1 \
    -sort_by_slack] {
    if {[sta::time_sta_ui [$end slack]] < $margin} {
      lappend found $end
    }
  }
  return $found
}

set setup_margin 10
for {set round 1} {$round <= 6} {incr round} {
  set ends [ends_under $setup_margin]
  if {![llength $ends]} {
    break
  }
  set swapped 0
  foreach end $ends {
    set pins [[$end path] pins]
    set start [lsearch $pins [[[$end path] start_path] pin]]
    if {$start < 0} {
      error "eco: the startpoint is not on the path to [get_full_name [$end pin]]"
    }
    foreach pin [lrange $pins 0 $start] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set twin [faster_twin $inst]
      if {$twin ne "NULL"} {
        swap_to $inst $twin
        incr swapped
      }
    }
  }
  puts [format "eco: round %d, %d endpoints under %d ps, %d cells swapped, %d SLVT" $round [llength $ends] \
    $setup_margin $swapped $slvt_count]
  if {!$swapped} {
    break
  }
}

# slew swaps
for {set round 1} {$round <= 3} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set swapped 0
  set over 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    incr over
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pin]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set twin [faster_twin $inst]
      if {$twin ne "NULL"} {
        swap_to $inst $twin
        incr swapped
      }
    }
  }
  puts [format "eco: slew round %d, %d pins over the limit, %d drivers swapped" $round $over $swapped]
  if {!$swapped} {
    break
  }
}
report_corner_slack eco
lassign [count_slvt] cells slvt_count
puts [format "eco: %d of %d cells SLVT (%.1f%%)" $slvt_count $cells [expr {100.0 * $slvt_count / $cells}]]

set handle [open $build_dir/eco_swaps.txt w]
foreach swap $swaps {
  puts $handle $swap
}
close $handle
puts "eco: [llength $swaps] swaps written to $build_dir/eco_swaps.txt"
