source flow/lib/flow.tcl
source flow/sfb_top/setup.tcl
source flow/sfb_top/ports.tcl
set_thread_count 4

load_stage place flow/sfb_top/func.sdc $hardened_blocks
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform estimates clock wires at 51 ohm/um, which fits none of the layers that the tree
# and the trunk take, so clock wires are estimated as M5.
set_wire_rc -clock -layer M5

proc add_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc add_clock_buffer {name cell x y input_net output_net} {
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $inst
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc pin_centre {name} {
  lassign [[[ord::get_db_block] findITerm $name] getAvgXY] found x y
  if {!$found} {
    error "$name has no shape"
  }
  return [list $x $y]
}

# trunk
# The root buffer stands over the clk pin and drives the trunk up the spine's centre line to a
# centre buffer halfway between the two pairs of partition clock pins. The centre buffer feeds a
# buffer at the height of each pair, and six taps for the top's own registers: one in each band,
# one near each pair and one at the channel, and one for the port registers in the south band.
# The mirrored copies of a pair see equal wire, and both pairs lie the same distance from the
# centre.
set west_box [[$block findInst u_part0] getBBox]
set east_box [[$block findInst u_part2] getBBox]
set core [$block getCoreArea]
set spine_x [expr {([$west_box xMax] + [$east_box xMin]) / 2}]
set south_y [lindex [pin_centre u_part0/clk] 1]
set north_y [lindex [pin_centre u_part1/clk] 1]
set centre_y [expr {($south_y + $north_y) / 2}]
set root_y [expr {[$core yMin] + round(1.08 * $dbu)}]
set band_middle [expr {round(2.7 * $dbu)}]
set tap_heights [list [expr {[$core yMin] + $band_middle}] $south_y $centre_y $north_y [expr {[$core yMax] - $band_middle}]]
# The taps level with the pairs stand 5.4 um nearer the centre than the pair buffers. Level with
# them, the tap, its tree's root and its delay buffers piled up beside the pair buffer where the
# pair's wires leave the spine, and the router left 23 violations and 10 shorts there.
set tap_offset [expr {round(5.4 * $dbu)}]
set tap_places $tap_heights
lset tap_places 1 [expr {$south_y + $tap_offset}]
lset tap_places 3 [expr {$north_y - $tap_offset}]

# port tap
# The event and verdict port registers (T1 and T4) hang on a tap of their own, so that the
# balance below sets their own mean arrival on the target and one tree keeps them together. The
# placer puts those of the groups that serve the north partitions up the spine towards its
# centre; on the taps nearest their heights they came 55 ps after those in the band, and the port
# registers' clock spread 43.7 ps past their mean at SS, against 41.65. Held in the band beside
# their pins instead, they drew some 1,900 hold buffers for the event inputs into the band with
# them (the input budgets count from the mean arrival, and the derates part the two ends by
# tens of ps), where the router then left 411 violations. The tap stands 5.4 um west of the
# band's tap.
set port_tap [llength $tap_places]
lappend tap_places [expr {[$core yMin] + $band_middle}]
set port_register_names {}
foreach {bterm inst} [port_registers] {
  dict set port_register_names [$inst getName] 1
}
foreach {first second} {u_part0 u_part2 u_part1 u_part3} {
  if {[lindex [pin_centre $first/clk] 1] != [lindex [pin_centre $second/clk] 1]} {
    error "the clock pins of $first and $second are not level"
  }
}

# Each of the top's other clock sinks goes to the tap nearest its height.
set clk_net [[$block findBTerm clk] getNet]
set pins_by_tap {}
foreach iterm [$clk_net getITerms] {
  set name [[$iterm getInst] getName]
  if {$name in {u_part0 u_part2}} {
    dict lappend pins_by_tap south $iterm
  } elseif {$name in {u_part1 u_part3}} {
    dict lappend pins_by_tap north $iterm
  } elseif {[dict exists $port_register_names $name]} {
    dict lappend pins_by_tap $port_tap $iterm
  } else {
    lassign [$iterm getAvgXY] found x y
    set nearest 0
    for {set k 1} {$k < [llength $tap_heights]} {incr k} {
      if {abs($y - [lindex $tap_heights $k]) < abs($y - [lindex $tap_heights $nearest])} {
        set nearest $k
      }
    }
    dict lappend pins_by_tap $nearest $iterm
  }
}
if {[llength [dict get $pins_by_tap $port_tap]] != [dict size $port_register_names]} {
  error "clk reaches [llength [dict get $pins_by_tap $port_tap]] of the [dict size $port_register_names] port registers directly"
}
foreach side {south north} {
  if {[llength [dict get $pins_by_tap $side]] != 2} {
    error "clk reaches [llength [dict get $pins_by_tap $side]] partitions on the $side side, not 2"
  }
}

set trunk_cell BUFx12f_ASAP7_75t_[lindex $vt_tags 0]
set trunk_net [add_clock_net clk_trunk]
set centre_net [add_clock_net clk_trunk_centre]
set trunk_buffers [list \
  [add_clock_buffer clk_root_buffer $trunk_cell $spine_x $root_y $clk_net $trunk_net] \
  [add_clock_buffer clk_centre_buffer $trunk_cell $spine_x $centre_y $trunk_net $centre_net]]
foreach side {south north} y [list $south_y $north_y] {
  set net [add_clock_net clk_partitions_$side]
  move_loads [dict get $pins_by_tap $side] $net
  lappend trunk_buffers [add_clock_buffer clk_${side}_buffer $trunk_cell $spine_x $y $centre_net $net]
}
set taps {}
set tap_nets {}
for {set k 0} {$k < [llength $tap_places]} {incr k} {
  set net [add_clock_net clk_tap$k]
  if {[dict exists $pins_by_tap $k]} {
    move_loads [dict get $pins_by_tap $k] $net
  }
  set x [expr {$k == $port_tap ? $spine_x - round(5.4 * $dbu) : $spine_x}]
  lappend taps [add_clock_buffer clk_tap${k}_buffer $trunk_cell $x [lindex $tap_places $k] $centre_net $net]
  lappend tap_nets $net
}
detailed_placement
# The tree builder moves the drivers of the nets that it is given towards their loads: the band
# taps went 15 um up the spine and the pairs' taps back beside the pair buffers. The taps are
# held where they were put, and set back there after the trees if moved.
set tap_locations {}
foreach inst [concat $trunk_buffers $taps] {
  $inst setPlacementStatus FIRM
  dict set tap_locations [$inst getName] [$inst getLocation]
}

# The trunk takes double spacing, but not double width, which breaks the rectangle-only rule of
# M5 where a wide wire meets a via. Instances and nets take different names, since the parasitics
# file cannot tell a net's nodes from an instance's pins of the same name.
set trunk_nets {clk_trunk clk_trunk_centre clk_partitions_south clk_partitions_north}
create_ndr -name clock_trunk -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}

# trees
# The tree builder gets only the tap and hclk nets and the gated nets below them, so that it
# leaves the trunk as built. Left to itself it would also put the partitions on one macro tree.
proc gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set gated [[$inst findITerm GCLK] getNet]
      lappend found [$gated getName] {*}[gated_nets $gated]
    }
  }
  return $found
}

set hclk_net [[$block findBTerm hclk] getNet]
set tree_nets {}
foreach net [concat $tap_nets [list $hclk_net]] {
  lappend tree_nets [$net getName] {*}[gated_nets $net]
}
puts "clock: trees for [llength $tree_nets] nets"
set tree_root_cell BUFx12f_ASAP7_75t_[lindex $vt_tags 0]
set tree_cells [list BUFx4_ASAP7_75t_[lindex $vt_tags 0] BUFx8_ASAP7_75t_[lindex $vt_tags 0]]
clock_tree_synthesis -clk_nets $tree_nets -root_buf $tree_root_cell -buf_list $tree_cells \
  -sink_clustering_enable -repair_clock_nets

# leaf drivers beside their registers
# The tree builder leaves some leaf buffers at branch points far from their registers: one
# stood in the spine 70 um below and 60 um west of the nine statistics registers in the north
# band that it drove, which then saw 67.9 ps of clock slew at the typical corner, against 60.
# A leaf buffer more than 15 um from the middle of its registers moves there; its input wire,
# driven by a buffer of the level above, grows instead.
set leaf_reach [expr {round(15 * $dbu)}]
set moved_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set xs {}
  set ys {}
  set registers 0
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    if {[string match clkload* [[$iterm getInst] getName]]} {
      lappend dummies [$iterm getInst]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver eq "" || $registers == 0 || ![string match clkbuf* [[$driver getInst] getName]]} {
    continue
  }
  set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [$driver getAvgXY] found x y
  if {abs($x - $middle_x) + abs($y - $middle_y) > $leaf_reach} {
    # The tree builder's dummy loads on the net go with the buffer.
    foreach inst [concat [list [$driver getInst]] $dummies] {
      $inst setLocation [expr {$middle_x - [[$inst getMaster] getWidth] / 2}] $middle_y
    }
    incr moved_leaves
  }
}
puts "clock: $moved_leaves leaf buffers moved beside their registers"
set moved_back 0
dict for {name location} $tap_locations {
  set inst [$block findInst $name]
  if {[$inst getLocation] ne $location} {
    $inst setLocation {*}$location
    incr moved_back
  }
}
puts "clock: $moved_back trunk buffers and taps set back in place"
detailed_placement

# propagated clocks
set ::clock_tree_built 1
read_constraints flow/sfb_top/func.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Register clock pins below a net, through buffers, inverters and clock gates. The tree builder
# leaves some buffers without a load, as dummy loads that balance its branches.
proc clock_sinks {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT"} {
          lappend found {*}[clock_sinks [$output getNet]]
        }
      }
    } else {
      lappend found [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $found
}

# Each further delay buffer ahead of one trunk buffer stands a row pair further towards the
# centre buffer, along the trunk that feeds it, so that a chain of them does not pile up in one
# spot of the spine.
set delay_steps {}
proc delay_ahead_of {inst cell name} {
  global delay_steps centre_y
  set input [$inst findITerm A]
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {[dict exists $delay_steps [$inst getName]] ? [dict get $delay_steps [$inst getName]] : 0}]
  dict set delay_steps [$inst getName] [expr {$step + 1}]
  set y [expr {$y + ($centre_y > $y ? 1 : -1) * $step * round(0.54 * $dbu)}]
  insert_buffer -net [[$input getNet] getName] -load_pins [list [$inst getName]/A] -buffer_cell $cell \
    -buffer_name $name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# balance
# The top's registers are balanced to the partitions' registers, whose clock arrives at the
# partition pin plus the internal latency from the partition's slow view. Delay buffers go in
# ahead of a tap whose registers are early, and ahead of both pair buffers while the registers of
# a tap are late. Stand-in views carry no latency, so the taps are then balanced to the latest of
# them alone.
set partition_clock_pins [get_pins [lmap name $partition_instances {string cat $name/clk}]]
if {[llength [untimed_blocks $hardened_blocks]]} {
  set latency_range ""
  puts "clock: $partition has stand-in views, the taps are balanced among themselves"
} else {
  set latency_range [block_clock_latency $partition slow]
}
set sinks_by_tap {}
foreach tap $taps {
  dict set sinks_by_tap $tap [lmap name [clock_sinks [[$tap findITerm Y] getNet]] {sta::find_pin $name}]
}

set delay_cell BUFx2_ASAP7_75t_[lindex $vt_tags 0]
set balance_tolerance 10.0
set delay_most 60
set delay_count 0
set settled {}
set target ""
while {1} {
  set means {}
  foreach tap $taps {
    dict set means $tap [mean_arrival [dict get $sinks_by_tap $tap]]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  if {$latency_range ne ""} {
    set target [expr {[mean_arrival $partition_clock_pins] + ([lindex $latency_range 0] + [lindex $latency_range 1]) / 2.0}]
  } elseif {$target eq ""} {
    set target $latest
  }
  set early ""
  dict for {tap mean} $means {
    if {$tap ni $settled && $target - $mean > $balance_tolerance && ($early eq "" || $mean < [dict get $means $early])} {
      set early $tap
    }
  }
  if {$delay_count == $delay_most} {
    error "clock: taps still apart after $delay_count delay buffers"
  }

  if {$latency_range ne "" && $latest - $target > $balance_tolerance} {
    foreach side {south north} {
      delay_ahead_of [$block findInst clk_${side}_buffer] $delay_cell clk_delay$delay_count
      incr delay_count
    }
    puts [format "clock: taps up to %.1f ps late, pair buffers delayed" [expr {$latest - $target}]]
  } elseif {$early ne ""} {
    set gap [expr {$target - [dict get $means $early]}]
    delay_ahead_of $early $delay_cell clk_delay$delay_count
    incr delay_count
    estimate_parasitics -placement
    set moved [expr {$target - [mean_arrival [dict get $sinks_by_tap $early]]}]
    if {abs($moved) >= abs($gap) - 1.0} {
      lappend settled $early
    }
    puts [format "clock: %s from %.1f to %.1f ps early" [$early getName] $gap $moved]
  } else {
    break
  }
  estimate_parasitics -placement
}
detailed_placement
set_dont_touch [get_nets $trunk_nets]

# repair
set hold_margin 10
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
check_supply_pins 1 $supply_feed

# insertion delay
# The latest arrival is at the slow corner with the late derate, the earliest at the fast corner
# with the early derate.
proc arrival_range {pins} {
  set late {}
  set early {}
  foreach pin $pins {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

estimate_parasitics -placement
set top_sinks [concat {*}[dict values $sinks_by_tap]]
lassign [arrival_range $partition_clock_pins] pin_early pin_late
lassign [arrival_range $top_sinks] top_early top_late
lassign [arrival_range [all_registers -clock hclk -edge_triggered -clock_pins]] fabric_early fabric_late
file mkdir $build_dir/reports
set pin_budget 300.0
set register_budget 595.0
set handle [open $build_dir/reports/clock.rpt w]
puts $handle [format "%-40s %8s %8s %8s" "clock arrival, ps" earliest latest budget]
puts $handle [format "%-40s %8.1f %8.1f %8.1f" "clk port to partition clock pins" $pin_early $pin_late $pin_budget]
if {$latency_range ne ""} {
  puts $handle [format "%-40s %8.1f %8.1f %8.1f" "clk port to partition registers" \
    [expr {$pin_early + [lindex $latency_range 0]}] [expr {$pin_late + [lindex $latency_range 1]}] $register_budget]
}
puts $handle [format "%-40s %8.1f %8.1f %8.1f" "clk port to top registers" $top_early $top_late $register_budget]
foreach tap $taps {
  lassign [arrival_range [dict get $sinks_by_tap $tap]] early late
  puts $handle [format "%-40s %8.1f %8.1f" "  through [$tap getName], [llength [dict get $sinks_by_tap $tap]] registers" $early $late]
}
puts $handle [format "%-40s %8.1f %8.1f" "hclk port to registers" $fabric_early $fabric_late]
puts $handle ""
puts $handle "Earliest arrivals are at the fast corner with the early derate, latest at the slow corner with the late derate."
if {$latency_range eq ""} {
  puts $handle "The partition views are stand-ins without timing, so the partition registers have no arrival here."
} else {
  puts $handle [format "The partition's slow view gives an internal latency of %.1f to %.1f ps." {*}$latency_range]
}
puts $handle "The trunk holds $delay_count delay buffers."
close $handle
foreach scene {slow fast} {
  report_clock_latency -clocks {clk hclk} -scenes $scene
}
report_stage cts
report_corner_slack cts
save_stage cts
