source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/sfb_top/setup.tcl
set_thread_count 4

read_physical
read_block_lef $partition
read_libraries
read_block_libs $partition
read_verilog $build_dir/synth.v
link_design $design
set_dont_use $dont_use
read_constraints flow/sfb_top/func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# Partition origins lie on a 0.432 by 2.16 um grid, where the sites, the rows and the M2, M4 and
# M5 tracks all repeat. The spine is as narrow as lets the east column's mirrored M5 straps fall
# on the west column's strap grid, so that one set of top straps meets both. As inside the
# partition, each net has an M5 strap every 2.7 um. A band of 5.4 um holds its port registers,
# port buffers and control logic at under half its area.
set master [[ord::get_db] findMaster $partition]
set part_width [expr {[$master getWidth] / double($dbu)}]
set part_height [expr {[$master getHeight] / double($dbu)}]
set x_grid 0.432
set y_grid 2.16
set strap_pitch 2.7
set margin_x [expr {3 * $x_grid}]
set margin_y 1.08
set band_height 5.4
set channel_least 2.16
set spine_least 4.32
set spine_most 12.0

set pair_pitch [expr {$strap_pitch * 2}]
set spine [expr {ceil(($part_width + $spine_least) / $pair_pitch) * $pair_pitch - $part_width}]
if {$spine > $spine_most + 1e-6} {
  error [format "spine of %.3f um is wider than %.1f um" $spine $spine_most]
}
set channel [expr {ceil(($part_height + $channel_least) / $y_grid) * $y_grid - $part_height}]
set die_width [expr {2 * $margin_x + 2 * $part_width + $spine}]
set die_height [expr {2 * $margin_y + 2 * $band_height + 2 * $part_height + $channel}]
set die_width [expr {round($die_width / $x_grid) * $x_grid}]
set die_height [expr {round($die_height / 0.27) * 0.27}]
puts [format "outline: partition %.3f x %.3f um, spine %.3f um, channel %.3f um, bands %.3f um" \
  $part_width $part_height $spine $channel $band_height]
puts [format "outline: die %.3f x %.3f um" $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# partitions
# West copies stand as drawn, with their pins on the east edge; east copies are mirrored so that
# their pins face the spine too. The partition's M4 pins lie 12 nm off its own M4 tracks, which no
# origin on the row grid can mend, so the copies go exactly where the grid puts them.
set west_x $margin_x
set east_x [expr {$margin_x + $part_width + $spine}]
set south_y [expr {$margin_y + $band_height}]
set north_y [expr {$south_y + $part_height + $channel}]
foreach {name x y orientation} [list \
    u_part0 $west_x $south_y R0 \
    u_part1 $west_x $north_y R0 \
    u_part2 $east_x $south_y MY \
    u_part3 $east_x $north_y MY] {
  if {abs($y / $y_grid - round($y / $y_grid)) > 1e-6 || abs($x / $x_grid - round($x / $x_grid)) > 1e-6} {
    error "$name at $x $y is off the partition grid"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# keep-out ring
# The spine's rows stop short of the partitions, which leaves their edge pins room for access.
set keep_out 0.54
foreach name $partition_instances {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set ring [expr {round($keep_out * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $ring}] [expr {[$box yMin] - $ring}] \
    [expr {[$box xMax] + $ring}] [expr {[$box yMax] + $ring}]
  $inst setPlacementStatus FIRM
}
check_macro_placement

# channel between the rows of partitions
# Cells in the channel between a column's north and south partitions draw spine nets out over
# the partitions on M6: the first global route at L = 4 overflowed at the partitions' edges on
# nets to spine registers and repeaters placed out in the channel. The channel stays for
# routing, and only the spine's part of it takes cells from global placement. The blockage is
# soft: a hard one left repeaters that repair puts on long wires over a partition with no legal
# site within reach (DPL-0036), so legalisation may still use the channel for those.
foreach {south north} {u_part0 u_part1 u_part2 u_part3} {
  set lower [[$block findInst $south] getBBox]
  set upper [[$block findInst $north] getBBox]
  set channel_blockage [odb::dbBlockage_create $block [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
  $channel_blockage setSoft
}

# pins
# Queue manager ports run along the south edge in group order from west to east, with clk at the
# middle under the spine, the scan ports at both ends and beside clk. AHB-Lite ports run along the
# north edge around hclk. Pins take M3 and M5 in turn.
set pin_step 0.288
set group_gap 1.152
set pin_depth 0.24

proc track_x {layer x} {
  set grid [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set target [expr {round($x * $dbu)}]
  set best [lindex $grid 0]
  foreach position $grid {
    if {abs($position - $target) < abs($best - $target)} {
      set best $position
    }
  }
  return [expr {$best / double($dbu)}]
}

proc place_pin_row {bterms x direction edge_y} {
  global pin_step pin_depth
  foreach bterm $bterms {
    set layer [expr {round($x / $pin_step) % 2 ? "M3" : "M5"}]
    set width [expr {$layer eq "M3" ? 0.018 : 0.024}]
    place_pin -pin_name [$bterm getName] -layer $layer -location [list [track_x $layer $x] $edge_y] \
      -pin_size [list $width $pin_depth] -force_to_die_boundary
    set x [expr {$x + $direction * $pin_step}]
  }
  return $x
}

proc group_pins {group} {
  set found {}
  foreach name {ev_valid ev_dequeue ev_ecn ev_generation} {
    lappend found [lindex [ports_of_bus $name] $group]
  }
  lappend found {*}[lrange [ports_of_bus ev_signature] [expr {64 * $group}] [expr {64 * $group + 63}]]
  foreach name {vd_valid vd_mark vd_drop vd_generation} {
    lappend found [lindex [ports_of_bus $name] $group]
  }
  return $found
}

proc chain_pins {first last} {
  set inputs [ports_of_bus scan_in]
  set outputs [ports_of_bus scan_out]
  set found {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend found [lindex $inputs $chain] [lindex $outputs $chain]
  }
  return $found
}

set middle [expr {round($die_width / 2.0 / $pin_step) * $pin_step}]
set south 0
set north $die_height

place_pin_row [pins_of clk] $middle 1 $south
set x [place_pin_row [pins_of {rst_n vd_ready}] [expr {$middle - $pin_step}] -1 $south]
set x [place_pin_row [lreverse [group_pins 1]] [expr {$x - $group_gap}] -1 $south]
set x [place_pin_row [lreverse [group_pins 0]] [expr {$x - $group_gap}] -1 $south]
set x [place_pin_row [lreverse [chain_pins 0 7]] [expr {$x - $group_gap}] -1 $south]
set x [place_pin_row [concat [pins_of scan_en] [chain_pins 16 19]] [expr {$middle + $pin_step}] 1 $south]
set x [place_pin_row [group_pins 2] [expr {$x + $group_gap}] 1 $south]
set x [place_pin_row [group_pins 3] [expr {$x + $group_gap}] 1 $south]
set x [place_pin_row [chain_pins 8 15] [expr {$x + $group_gap}] 1 $south]

place_pin_row [pins_of hclk] $middle 1 $north
set x [place_pin_row [pins_of hresetn] [expr {$middle - $pin_step}] -1 $north]
set x [place_pin_row [lreverse [pins_of {ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_hready ahb_haddr ahb_hwdata}]] \
  [expr {$x - $group_gap}] -1 $north]
set x [place_pin_row [pins_of {ahb_hreadyout ahb_hresp ahb_hrdata}] [expr {$middle + $pin_step + $group_gap}] 1 $north]

check_ports_placed

# taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $keep_out -halo_width_y $keep_out

# scan flops
swap_scan_flops $flop_cell $scan_cell scan_en

source flow/sfb_top/pdn.tcl
check_supply_pins 0 $supply_feed

save_stage floorplan
report_design_area
