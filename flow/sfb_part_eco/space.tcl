source flow/lib/flow.tcl
source flow/sfb_part_eco/setup.tcl
set_thread_count 8
set ::clock_tree_built 1
load_stage eco_rerouted flow/sfb_part/func.sdc
set block [ord::get_db_block]

# parasitics, in a session of their own since extraction drops the router's patches
if {$::env(STEP) eq "parasitics"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco_rerouted.spef
  exit
}
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco_rerouted.spef
}
report_corner_slack eco_rerouted

# spacing on the slowest paths
# The module's wires run beside frozen ones, and the coupling took 15.7 ps from the frozen hash
# path into u_hash.g_set[1].g_level[0].bin_index[3] (+20.9 ps signed, -5.5 ps after the ECO),
# which neither repair nor the frozen table lets the flow resize. The signal nets of every setup
# path at SS within 10 ps of failing get a rule that keeps the next track on each side empty,
# lose their wires and are routed again around the wires that stay.
set margin 10.0
set nets {}
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack] {
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port] || ![$pin is_driver]} {
      continue
    }
    set net [$block findNet [get_full_name [$pin net]]]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    dict set nets [$net getName] $net
  }
}
puts "space: [dict size $nets] nets on setup paths within $margin ps at SS"

# violations left by the reroute stage
# A module cell with an input pin under a VDD strap on M3 left one violation that rip-ups of
# up to 6 um around it did not clear, since the strap stays where it is. Such a cell is moved
# past the strap and legalised with every other cell locked. The nets of every violation and of
# the moved cells are routed again below.
proc new_cell {name} {
  return [expr {[string match u_match.* $name] || [string match eco_match_* $name]}]
}
set handle [open $build_dir/reports/eco_reroute_drc.rpt]
set text [read $handle]
close $handle
set found [regexp -all -inline \
  {srcs:([^\n]*)\n[^\n]*\n?\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text]
if {[llength $found] != 6 * [regexp -all -line {^\s*violation type:} $text]} {
  error "space: the reroute stage's violations were not all read"
}
set dbu [$block getDbUnitsPerMicron]
set changed {}
set moved {}
foreach {match sources x0 y0 x1 y1} $found {
  set strap [regexp {net:(VDD|VSS)\s} "$sources "]
  foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
    if {$name eq "VDD" || $name eq "VSS"} {
      continue
    }
    set net [$block findNet $name]
    dict set changed $name $net
    if {!$strap} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      if {![new_cell [$inst getName]] || [$box xMax] < $x0 * $dbu || [$box xMin] > $x1 * $dbu ||
          [$box yMax] < $y0 * $dbu || [$box yMin] > $y1 * $dbu} {
        continue
      }
      if {([$box xMin] + [$box xMax]) / 2.0 > ($x0 + $x1) / 2.0 * $dbu} {
        set x [expr {round($x1 * $dbu) + round(0.3 * $dbu)}]
      } else {
        set x [expr {round($x0 * $dbu) - round(0.3 * $dbu) - [$box dx]}]
      }
      lappend moved [list $inst $x [$box yMin]]
    }
  }
}
set_routing_layers -signal M2-M5 -clock M4-M5
if {[llength $moved]} {
  remove_fillers
  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    dict set held [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  foreach entry $moved {
    lassign $entry inst x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  detailed_placement
  dict for {name status} $held {
    [$block findInst $name] setPlacementStatus $status
  }
  foreach entry $moved {
    set inst [lindex $entry 0]
    puts "space: [$inst getName] moved to ([expr {[[$inst getBBox] xMin] / double($dbu)}],\
      [expr {[[$inst getBBox] yMin] / double($dbu)}])"
  }
  global_route -end_incremental
  set fillers {}
  foreach tag $vt_tags {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
  }
  filler_placement $fillers
  check_placement
  global_connect
}
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "space: [expr {[llength $found] / 6}] violations of the reroute stage, [llength $moved] cells moved,\
  [dict size $changed] nets lose their wires"

# spaced nets
create_ndr -name eco_spacing -spacing {M2 0.036 M3 0.036 M4 0.048 M5 0.048}
set rule [$block findNonDefaultRule eco_spacing]
foreach net [dict values $nets] {
  if {[llength [$net getGuides]] == 0} {
    error "space: net [$net getName] has no route guides"
  }
  $net setNonDefaultRule $rule
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set report $build_dir/reports/eco_space_drc.rpt
detailed_route -output_drc $report -droute_end_iter 10 -verbose 1
set handle [open $report]
set left [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "space: $left violations left"
check_antennas -report_file $build_dir/reports/eco_space_antennas.rpt
if {![design_is_routed -verbose]} {
  error "space: the partition has unrouted nets"
}
save_stage eco_spaced
