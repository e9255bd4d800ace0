source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl
source flow/sfb_part_eco/setup.tcl
source flow/sfb_part/repair.tcl
set frozen_dir build/sfb_part
set ::clock_tree_built 1

read_libraries
read_db $frozen_dir/final.odb
set_dont_use $dont_use
read_constraints flow/sfb_part/func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports

# frozen layout
# Every cell of the signed partition keeps its place. Its status is kept here, set to LOCKED
# around each legalisation, and given back before the database is written.
remove_fillers
# The edits are made inside an incremental global route, which gives the new and changed nets
# their guides and keeps the frozen ones'.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -start_incremental
set frozen_status {}
foreach inst [$block getInsts] {
  dict set frozen_status [$inst getName] [$inst getPlacementStatus]
}
set frozen_nets {}
foreach net [$block getNets] {
  dict set frozen_nets [$net getName] 1
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc frozen_inst {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "eco: no register $name in the frozen partition"
  }
  return $inst
}

proc new_inst {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master [escaped $name]]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name"
  }
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] [escaped $name]]
  if {$net eq "NULL"} {
    error "eco: cannot create net $name"
  }
  return $net
}

# Frozen nets that gain or lose a pin lose their wires before routing.
set touched_nets {}
proc touch {net} {
  global touched_nets frozen_nets
  if {[dict exists $frozen_nets [$net getName]]} {
    dict set touched_nets [$net getName] $net
  }
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  touch $net
  $iterm connect $net
}

# A cell of the ECO starts beside the frozen pin that it serves.
proc place_near {inst iterm} {
  lassign [iterm_centre $iterm] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# true-polarity copy of a frozen register's output
# The frozen flops give QN only. An inverter beside the register restores the value and keeps
# the new loads off the register's own net.
proc tap {register net_name} {
  global tap_cell_name
  set source [frozen_inst $register]
  set output [$source findITerm QN]
  if {[$output getNet] eq "NULL"} {
    error "eco: $register has no output net"
  }
  set inverter [new_inst $tap_cell_name eco_match_tap_[string map {. _} $register]]
  connect_pin $inverter A [$output getNet]
  set net [new_net $net_name]
  connect_pin $inverter Y $net
  place_near $inverter $output
  return $net
}

# new cells
set tap_cell_name INVx2_ASAP7_75t_R
set and_cell AND2x2_ASAP7_75t_R
set or_cell OR2x2_ASAP7_75t_R
set nand_cell NAND2x1_ASAP7_75t_R
set inverter_cell INVx1_ASAP7_75t_R
set buffer_cell BUFx2_ASAP7_75t_R

# module netlist
set match_dir $build_dir/sfb_match
set lines [split [string trim [exec python3 flow/scripts/module_cells.py $match_dir/synth.json sfb_match]] "\n"]
set port_nets {}
set cells {}
foreach line $lines {
  switch [lindex $line 0] {
    port {
      lassign $line kind port direction net
      dict set port_nets $port [list $direction $net]
    }
    cell {
      lappend cells [lrange $line 1 end]
    }
    default {
      error "eco: unparsed line from module_cells.py: $line"
    }
  }
}
puts "eco: sfb_match has [llength $cells] cells and [dict size $port_nets] port bits"

# sources of the module's inputs
# The configuration bus and the event signature reach the module at the data inputs of the
# register block's and the hash's registers, which the module copies: a buffer beside each
# such register takes its D net, after the port's hold buffers, so that the copy sees the same
# arrival. The P2 tags and the reset come from their registers' outputs. The clock and the scan
# enable are joined after placement. An earlier layout fed the module from the outputs of the
# access and signature registers: those nets, rerouted with the taps on them in a layout whose
# other wires stayed, reached 20.6 fF and 263 ps of slew, and the frozen hash paths from the
# signature registers lost up to 41 ps.
proc input_source {port} {
  regexp {^([a-z_0-9]+)(\[\d+\])?$} $port -> base index
  switch -glob $base {
    ev_signature {return [list d "u_hash.signature${index}_reg"]}
    cfg_valid {return [list d u_regs.access_valid_reg]}
    cfg_write {return [list d u_regs.access_write_reg]}
    cfg_addr {return [list d "u_regs.access_addr${index}_reg"]}
    cfg_wdata {return [list d "u_regs.access_data${index}_reg"]}
    p2_enqueue - p2_dequeue - reset_q {return [list q "u_control.${base}_reg"]}
  }
  error "eco: no source for the input $port"
}

# copy of a frozen register's data input, from a buffer beside the register
proc tap_input {register net_name} {
  global buffer_cell
  set source [frozen_inst $register]
  set input [$source findITerm D]
  if {[$input getNet] eq "NULL"} {
    error "eco: $register has no input net"
  }
  set buffer [new_inst $buffer_cell eco_match_tap_[string map {. _} $register]]
  connect_pin $buffer A [$input getNet]
  set net [new_net $net_name]
  connect_pin $buffer Y $net
  place_near $buffer $input
  return $net
}

set match_nets {}
set clock_sinks {}
set enable_pins {}
dict for {port entry} $port_nets {
  lassign $entry direction net_name
  if {$port eq "clk" || $port eq "scan_en"} {
    continue
  }
  if {$direction eq "input"} {
    lassign [input_source $port] side register
    if {$side eq "d"} {
      dict set match_nets $net_name [tap_input $register u_match.$port]
    } else {
      dict set match_nets $net_name [tap $register u_match.$port]
    }
  }
}
proc match_net {name} {
  global match_nets
  if {![dict exists $match_nets $name]} {
    dict set match_nets $name [new_net u_match.$name]
  }
  return [dict get $match_nets $name]
}

set scan_en_net [new_net u_match.scan_en]
set new_flops {}
set new_gates {}
set clock_port_net [lindex [dict get $port_nets clk] 1]
set enable_port_net [lindex [dict get $port_nets scan_en] 1]
foreach cell $cells {
  lassign $cell name master pins
  if {$master eq $flop_cell} {
    set master $scan_cell
  }
  set inst [new_inst $master u_match.$name]
  foreach {pin net_name} $pins {
    if {$net_name eq $clock_port_net} {
      lappend clock_sinks [$inst findITerm $pin]
    } elseif {$net_name eq $enable_port_net} {
      connect_pin $inst $pin $scan_en_net
    } else {
      connect_pin $inst $pin [match_net $net_name]
    }
  }
  if {$master eq $scan_cell} {
    connect_pin $inst SE $scan_en_net
    lappend new_flops $inst
  } elseif {$master eq $gate_cell} {
    [[$inst findITerm GCLK] getNet] setSigType CLOCK
    lappend new_gates $inst
  }
}
foreach port {p2_skip p6_match_enqueue p6_match_dequeue p7_match_enqueue} {
  set $port [match_net [lindex [dict get $port_nets $port] 1]]
}
puts "eco: [llength $new_flops] scan flops, [llength $new_gates] clock gates, [llength $clock_sinks] clock sinks on the tree"

# gates on frozen cell inputs
# Each gate takes the cell's present input net and drives a new net into that pin, the D pin
# of a register unless another is named.
proc gate_input {cell_name cell inputs name {pin D}} {
  set inst [frozen_inst $cell_name]
  set d [$inst findITerm $pin]
  set present [$d getNet]
  set gate [new_inst $cell $name]
  connect_pin $gate A $present
  connect_pin $gate B [lindex $inputs 0]
  set net [new_net ${name}_out]
  connect_pin $gate Y $net
  connect_pin $inst $pin $net
  place_near $gate $d
  return $gate
}

proc inverted {net name near} {
  global inverter_cell
  set inverter [new_inst $inverter_cell $name]
  connect_pin $inverter A $net
  set output [new_net ${name}_out]
  connect_pin $inverter Y $output
  place_near $inverter $near
  return $output
}

# p3 touch tags: D & ~p2_skip. The module registers its compare at P2 and gates the touch tags
# on their way from P2 to P3, so that the compare has the whole of P1: gated at the P2 touch tags
# instead, it missed setup by 75.9 ps on the routed layout. Synthesis keeps one P3 touch tag for
# each set, since the four levels' copies are equal, and so does the patched synthesis. The
# module's output is inverted once, and repair buffers that net out to the two tags.
set touch_tags {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {g_level\[*\].g_set\[*\].u_pipe.p3_touch_reg} $name]} {
    lappend touch_tags $name
  }
}
if {[llength $touch_tags] != 2} {
  error "eco: [llength $touch_tags] P3 touch tags in the frozen partition, two expected: $touch_tags"
}
set keep [new_inst $inverter_cell eco_match_p2_skip_n]
connect_pin $keep A $p2_skip
set keep_net [new_net eco_match_p2_skip_n_out]
connect_pin $keep Y $keep_net
foreach register [lsort $touch_tags] {
  regexp {g_set\[(\d)\]} $register -> set
  gate_input $register $and_cell [list $keep_net] eco_match_p3_touch_$set
}

# p7 tags: a matched event leaves the decision at P7
set near [[frozen_inst u_decide.p7_enqueue_reg] findITerm D]
gate_input u_decide.p7_enqueue_reg $and_cell [list [inverted $p6_match_enqueue eco_match_p6_enqueue_n $near]] \
  eco_match_p7_enqueue
set near [[frozen_inst u_decide.p7_underflow_reg] findITerm D]
gate_input u_decide.p7_underflow_reg $and_cell [list [inverted $p6_match_dequeue eco_match_p6_dequeue_n $near]] \
  eco_match_p7_underflow

# p8 strobes: a matched enqueue is a valid pass
foreach register {vd_valid st_enqueue st_pass} {
  gate_input u_decide.${register}_reg $or_cell [list $p7_match_enqueue] eco_match_$register
}

# read data
# The module's read data register is ORed with the register block's after both registers, at
# the input of each cfg_rdata port buffer. ORed into the register block's D pins instead, the
# gate (43 to 51 ps at SS) and the coupling of the module's wires took the frozen read path
# from +64.6 ps to between -15.7 and -57.4 ps.
for {set bit 0} {$bit < 16} {incr bit} {
  set port_buffer ""
  foreach iterm [[[$block findBTerm cfg_rdata\[$bit\]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [[$iterm getInst] getName]
    }
  }
  if {$port_buffer eq ""} {
    error "eco: cfg_rdata\[$bit\] has no port buffer"
  }
  gate_input $port_buffer $or_cell [list [match_net [lindex [dict get $port_nets match_read_data\[$bit\]] 1]]] \
    eco_match_cfg_rdata_$bit A
}

# placement
# The module's cells start at the middle of its taps, and global placement moves only them,
# with every frozen cell and the taps and gates beside their registers held. Legalisation
# then moves only new cells.
# The placer counts a fixed cell at the target density times its area, so a bin whose frozen
# cells fill half of it takes new cells up to target x 0.5 more. At a target of 0.7 the module
# packed the central band from 50% to 80-88% in 5 um bins, and the router then left 107
# violations there (x 80-85 um, y 60-70 um). A target of 0.25 spread the module over the whole
# logic area instead: 11% more wire, setup -17.9 ps at SS, and global routing overflowed at the
# north SRAMs' pin edge. A target of 0.5 keeps the module near its taps, and the
# routability-driven mode, which routes globally as it places and widens cells where that
# route is crowded, spreads it only where it meets the frozen layout's crowded tiles.
proc hold_frozen {status} {
  global frozen_status
  set block [ord::get_db_block]
  dict for {name original} $frozen_status {
    [$block findInst $name] setPlacementStatus [expr {$status eq "original" ? $original : $status}]
  }
}

set xs {}
set ys {}
set beside {}
foreach inst [$block getInsts] {
  if {![dict exists $frozen_status [$inst getName]] && [$inst isPlaced]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend beside $inst
  }
}
set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
  }
}
hold_frozen LOCKED
foreach inst $beside {
  $inst setPlacementStatus LOCKED
}
global_placement -skip_io -skip_initial_place -density 0.5 -routability_driven -pad_left 1 -pad_right 1
foreach inst $beside {
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement

# clock
# The module's clock sinks get a subtree of their own, fed from one frozen clock net by a single
# new buffer input. Hanging the module's gates and registers on frozen nets one level above the
# leaves (two gates and three registers on one such net) made that net 53 fF and clocked its
# seven leaves, among them the signature and access registers, 43 ps later at SS; the frozen
# hash paths from those registers then missed setup. Each gate first gets copies, so that none
# drives more than 12 registers or registers spread over more than 20 um (half perimeter): a
# gate driving a whole table slice spread its registers over the module and gave 120 ps of
# clock slew, and copies split by count alone still drove 8 registers over up to 68 um (105.3
# ps of clock slew at TT). The registers of a gate are split by halving their spread along its
# longer side, the gate keeps the group nearest to it, and each other group gets a copy at its
# middle on the same enable and test enable. The split is made here, ahead of repair and
# routing, because copies added on the routed layout kept the extracted parasitics of the nets
# they joined: repair then left the test enable net at up to 650 ps of slew, and the copies'
# registers were clocked up to 424 ps at SS against the module's mean of 261. The gates and the module's
# ungated registers are then grouped by spread in eights, each group under a clock buffer at its
# middle, and the group buffers in eights under middle buffers, which the root drives from
# beside the driver of the frozen net that it taps.
proc split_group {pins most {reach 0}} {
  set xs [lmap pin $pins {lindex [iterm_centre $pin] 0}]
  set ys [lmap pin $pins {lindex [iterm_centre $pin] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] < 2 || ([llength $pins] <= $most && ($reach == 0 || $width + $height <= $reach))} {
    return [list $pins]
  }
  set index [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap pin $pins {list [lindex [iterm_centre $pin] $index] $pin}]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $most $reach] \
    [split_group [lrange $sorted $half end] $most $reach]]
}
proc group_middle {group} {
  set xs [lmap pin $group {lindex [iterm_centre $pin] 0}]
  set ys [lmap pin $group {lindex [iterm_centre $pin] 1}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
proc clock_net {name} {
  set net [new_net $name]
  $net setSigType CLOCK
  return $net
}

# The frozen tree's ungated nets are those whose path up to the clock port runs through
# buffers alone.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ungated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set gate_most 12
set gate_reach [expr {20 * $dbu}]
set group_most 8
set clone_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_[lindex $vt_tags 0]]
set clock_buffer BUFx12_ASAP7_75t_[lindex $vt_tags 0]
set gate_sinks {}
set copies 0
foreach gate $new_gates {
  $gate swapMaster $clone_master
  set net [[$gate findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend pins $iterm
    }
  }
  set groups [split_group $pins $gate_most $gate_reach]
  lassign [iterm_centre [$gate findITerm GCLK]] gate_x gate_y
  set nearest 0
  set best ""
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [group_middle [lindex $groups $index]] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $index
    }
  }
  lappend gate_sinks [$gate findITerm CLK]
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index == $nearest} {
      continue
    }
    set copy [new_inst [$clone_master getName] eco_match_clock_gate_$copies]
    foreach pin {ENA SE} {
      connect_pin $copy $pin [[$gate findITerm $pin] getNet]
    }
    set gated [clock_net eco_match_gated_clock_$copies]
    connect_pin $copy GCLK $gated
    foreach pin [lindex $groups $index] {
      connect_pin [$pin getInst] [[$pin getMTerm] getName] $gated
    }
    place_at $copy {*}[group_middle [lindex $groups $index]]
    lappend gate_sinks [$copy findITerm CLK]
    incr copies
  }
}
set sinks [concat $gate_sinks [lmap sink $clock_sinks {
  if {[[[$sink getInst] getMaster] getName] eq $gate_cell} continue
  set sink
}]]
puts "clock: [llength $new_gates] gates and $copies copies, [llength $sinks] sinks of the module's tree"

set buffer_pins {}
set index 0
foreach group [split_group $sinks $group_most] {
  set buffer [new_inst $clock_buffer eco_match_clock_buffer_$index]
  set net [clock_net eco_match_clock_buffer_${index}_out]
  connect_pin $buffer Y $net
  foreach pin $group {
    connect_pin [$pin getInst] [[$pin getMTerm] getName] $net
  }
  place_at $buffer {*}[group_middle $group]
  lappend buffer_pins [$buffer findITerm A]
  incr index
}

# The group buffers hang in eights on middle buffers, which the root drives. With the gates
# split by spread there are about 64 group buffers, and a root that drove them all had a net
# of 900 ps slew at SS once routed. The root is itself the tap on the frozen net, so that the
# subtree keeps its number of stages.
set root [new_inst $clock_buffer eco_match_clock_root]
set root_net [clock_net eco_match_clock_root_out]
connect_pin $root Y $root_net
set middle_pins {}
set middles 0
foreach group [split_group $buffer_pins $group_most] {
  set buffer [new_inst $clock_buffer eco_match_clock_middle_$middles]
  set net [clock_net eco_match_clock_middle_${middles}_out]
  connect_pin $buffer A $root_net
  connect_pin $buffer Y $net
  foreach pin $group {
    connect_pin [$pin getInst] A $net
  }
  place_at $buffer {*}[group_middle $group]
  lappend middle_pins [$buffer findITerm A]
  incr middles
}
lassign [group_middle $middle_pins] root_x root_y
set tap $root
puts "clock: $index group buffers under $middles middle buffers and the root"

# The tap's frozen net is chosen by clock arrival: first the earliest ungated frozen net, which
# gives the subtree's own delay, then the ungated frozen net whose driver's arrival at SS plus
# that delay puts the module's registers nearest to the frozen registers' mean, with 0.5 ps
# charged for each um between its driver and the root. The module meets frozen registers only
# at the read-back, the match tags and the P2 tags, in both directions, so it is clocked at
# their mean.
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![dict exists $frozen_nets [$net getName]] || ![ungated $net]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend candidates [list $net $driver]
  }
}
proc hang_tap {candidate} {
  global tap
  lassign $candidate net driver
  connect_pin $tap A $net
  lassign [iterm_centre $driver] x y
  place_at $tap $x $y
}
proc module_arrival {corner} {
  global new_flops
  set times [lmap flop $new_flops {rise_arrival [get_pins [$flop getName]/CLK] $corner}]
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
    [tcl::mathfunc::max {*}$times]]
}
proc frozen_arrival {corner} {
  global frozen_status
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $frozen_status [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
      lappend times [rise_arrival [get_pins [$inst getName]/CLK] $corner]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set earliest ""
foreach candidate $candidates {
  set time [rise_arrival [get_pins [iterm_name [lindex $candidate 1]]] slow]
  if {$earliest eq "" || $time < [lindex $earliest 1]} {
    set earliest [list $candidate $time]
  }
}
hang_tap [lindex $earliest 0]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set subtree [expr {[lindex [module_arrival slow] 0] - [lindex $earliest 1]}]
set frozen_mean [frozen_arrival slow]
set target [expr {$frozen_mean - $subtree}]
set best ""
foreach candidate $candidates {
  set time [rise_arrival [get_pins [iterm_name [lindex $candidate 1]]] slow]
  lassign [iterm_centre [lindex $candidate 1]] x y
  set cost [expr {abs($time - $target) + 0.5 * (abs($x - $root_x) + abs($y - $root_y)) / double($dbu)}]
  if {$best eq "" || $cost < [lindex $best 1]} {
    set best [list $candidate $cost $time]
  }
}
hang_tap [lindex $best 0]
estimate_parasitics -placement
puts [format "clock: subtree %.1f ps at SS, tap on %s at %.1f ps for a target of %.1f ps" $subtree \
  [[lindex $best 0 0] getName] [lindex $best 2] $target]
foreach corner {slow fast} {
  puts [format "clock %s: frozen registers' mean %.1f ps, the module's mean %.1f ps, %.1f to %.1f ps" $corner \
    [frozen_arrival $corner] {*}[module_arrival $corner]]
}

# scan enable
# The module's scan enable comes from a buffer on the nearest frozen scan-enable net, and
# repair builds its tree.
set enable_source ""
foreach inst [$block getInsts] {
  if {![dict exists $frozen_status [$inst getName]] || [$inst findITerm SE] eq "NULL" || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$enable_source eq "" || $distance < [lindex $enable_source 1]} {
    set enable_source [list [[$inst findITerm SE] getNet] $distance [$inst findITerm SE]]
  }
}
set enable_buffer [new_inst $buffer_cell eco_match_scan_en_buffer]
connect_pin $enable_buffer A [lindex $enable_source 0]
connect_pin $enable_buffer Y $scan_en_net
place_near $enable_buffer [lindex $enable_source 2]

# scan chains
# The module's flops are shared among the four chains, and each share is put at the end of its
# chain, just ahead of the scan output's port buffer. The order file lists the frozen chain and
# then the share.
set handle [open $frozen_dir/scan_chains.txt]
set chains {}
set index -1
foreach line [split [string trim [read $handle]] "\n"] {
  if {[regexp {^chain (\d+) } $line -> index]} {
    dict set chains $index {}
  } else {
    dict lappend chains $index $line
  }
}
close $handle

# Flops of one clock net stay together in a chain, so that a link between two clock nets,
# which may need a hold buffer in the shift mode, comes only once for each net.
set groups {}
foreach flop $new_flops {
  dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
}
set group_order {}
dict for {name flops} $groups {
  set ys [lmap flop $flops {lindex [$flop getLocation] 1}]
  lappend group_order [list $name [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set by_group {}
foreach entry [lsort -integer -index 1 $group_order] {
  set places {}
  foreach flop [dict get $groups [lindex $entry 0]] {
    lappend places [list {*}[$flop getLocation] $flop]
  }
  foreach place [lsort -integer -index 1 [lsort -integer -index 0 $places]] {
    lappend by_group [lindex $place 2]
  }
}
set total [llength $by_group]
set count [dict size $chains]
set outputs [ports_of_bus scan_out]
set ends {}
foreach index [dict keys $chains] {
  set port_net [[lindex $outputs $index] getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || [$buffer findITerm A] eq "NULL"} {
    error "eco: scan_out\[$index\] has no port buffer"
  }
  lappend ends [list $index [lindex [$buffer getLocation] 1] [$buffer findITerm A]]
}
set handle [open $build_dir/scan_chains.txt w]
set band_index 0
foreach end [lsort -integer -index 1 $ends] {
  lassign $end index y buffer_input
  set order [lrange $by_group [expr {$band_index * $total / $count}] [expr {($band_index + 1) * $total / $count - 1}]]
  incr band_index
  set frozen_order [dict get $chains $index]
  set parity [expr {1 - [lindex [lindex $frozen_order end] 1]}]
  set length [expr {[llength $frozen_order] + [llength $order]}]
  puts $handle "chain $index scan_in\[$index\] scan_out\[$index\] flops $length"
  puts $handle [join $frozen_order "\n"]
  # The chain enters the module's flops through a buffer beside the last frozen flop and leaves
  # them through one beside the scan output's port buffer, so that the frozen nets at both ends
  # stay short and the long links between are the ECO's own, open to repair. Placed beside the
  # module's first flop instead, the entry buffer stretched the last frozen flop's output net
  # over up to 86 um (340 ps of slew at SS), and the port buffer's input reached 500 ps.
  set frozen_end [net_driver [$buffer_input getNet]]
  set link [new_inst $buffer_cell eco_match_scan_link_$index]
  connect_pin $link A [$buffer_input getNet]
  set source_net [new_net eco_match_scan_link_${index}_out]
  connect_pin $link Y $source_net
  place_near $link $frozen_end
  foreach flop $order {
    connect_pin $flop SI $source_net
    puts $handle "[string map {\\ {}} [$flop getName]] $parity"
    set source_net [[$flop findITerm QN] getNet]
    set parity [expr {1 - $parity}]
  }
  set exit [new_inst $buffer_cell eco_match_scan_exit_$index]
  connect_pin $exit A $source_net
  set exit_net [new_net eco_match_scan_exit_${index}_out]
  connect_pin $exit Y $exit_net
  connect_pin [$buffer_input getInst] A $exit_net
  place_near $exit $buffer_input
  puts "scan: chain $index, [llength $frozen_order] frozen and [llength $order] new flops"
}
close $handle

# repair of the new nets
# Frozen cells and nets are dont_touch, so only the ECO's own nets are buffered and only its
# own cells sized. The scan enable is repaired with the mode's case analysis lifted.
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst [$block getInsts] {
  if {![dict exists $frozen_status [$inst getName]]} {
    unset_dont_touch [get_cells [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {![dict exists $frozen_nets [$net getName]]} {
    unset_dont_touch [get_nets [$net getName]]
  }
}
set_wire_rc -clock -layer M5
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
read_constraints flow/sfb_part/func.sdc
set_wire_rc -clock -layer M5
hold_frozen LOCKED
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -verbose

# shift-mode hold
# The functional mode holds scan_en low, which leaves the new links into SI untimed.
read_constraints flow/sfb_part/shift.sdc
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -verbose
read_constraints flow/sfb_part/func.sdc
set_wire_rc -clock -layer M5
detailed_placement
hold_frozen original
check_placement

# clock arrivals and slack before routing
estimate_parasitics -placement
report_clock_arrivals clk {slow fast}
foreach corner {slow fast} {
  set times [lmap flop $new_flops {rise_arrival [get_pins [$flop getName]/CLK] $corner}]
  puts [format "clock %s: the module's registers %.1f to %.1f ps" $corner [tcl::mathfunc::min {*}$times] \
    [tcl::mathfunc::max {*}$times]]
}
report_corner_slack eco_placed
report_stage eco_placed
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# names
# Repair buffers and their nets take the ECO's prefix, so that every added object is found
# by name.
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen_status $name] && ![string match u_match.* $name] && ![string match eco_match_* $name]} {
    $inst rename eco_match_repair_$added
    incr added
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $frozen_nets $name] && ![string match u_match.* $name] && ![string match eco_match_* $name]} {
    $net rename eco_match_net_$added
    incr added
  }
}

# global route
# Only the frozen nets that gained or lost a pin lose their wires, and every other frozen net
# keeps the signed layout's wiring, and with it its timing. Routed again from fresh guides, the
# whole partition took 70 minutes in its first detailed route, and the frozen hash paths lost
# slack to detours around the module: the path from u_hash.signature[33] to a level-3 index
# register went from +116.7 to -104.1 ps at SS, 43 ps of it in the launch clock and most of the
# rest in wire (the XOR net _30357_ went from 6.0 to 20.5 fF). An earlier incremental route met 12,948 violations in
# its first pass, with the module's cells then packed in the central band.
set rerouted 0
foreach net [dict values $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $touched_nets] frozen nets changed pins, $rerouted of them lose their wires"
global_connect
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt -verbose

write_db $build_dir/eco_placed.odb

# detailed route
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
  return [lsort -unique $names]
}

# The router stops after eight rounds, and the next stage clears what is left. A second pass
# that routed again only the nets named in the 12 violations left after eight rounds took 30
# minutes and ended with the same 12.
set last_iteration 8
set drc_report $build_dir/reports/eco_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $last_iteration -verbose 1
puts "route: [llength [violation_nets $drc_report]] nets in violations"
check_antennas -report_file $build_dir/reports/eco_antennas.rpt

# fill
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement
global_connect
if {![design_is_routed]} {
  error "eco: the partition has unrouted nets"
}
save_stage eco
