source flow/lib/flow.tcl
source flow/sfb_top/setup.tcl
# Seven threads, so that an eight-thread partition run fits beside it on the 15 cores.
set_thread_count 7

set ::clock_tree_built 1
load_stage route flow/sfb_top/func.sdc $hardened_blocks
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The routed top kept 11 router violations of two kinds (run closure):
# - At the pin edge of the mirrored east partitions, the via stacks that drop from M6 onto the
#   partitions' M2 pins left their M4 landing 68 nm short of the partitions' M4 blockage, which
#   covers the whole view and so counts as wide metal, where M4 wants 72 nm.
# - In the spine, wires beside the M3 landings of the M2-to-M5 supply vias, which the router
#   left after its two passes.
# This stage keeps M4 a little further from the partitions' pin edges, takes up the wires of the
# nets that come too close there and of every net near a violation, and routes those again with
# the rest of the layout kept. Cells stay where they are.

# M4 blockage along each partition's pin edge
# A strip of 0.1 um outside each edge that holds pins, open around each M4 pin so that the M4
# wire into it keeps 72 nm from the strip. A via stack onto an M2 pin then lands on M4 at least
# 0.17 um from the edge.
set strip [expr {round(0.1 * $dbu)}]
set hole [expr {round(0.1 * $dbu)}]
set m4 [[ord::get_db_tech] findLayer M4]
set strips {}
foreach name $partition_instances {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set edges {}
  set holes {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      set side west
    } elseif {[$pin xMax] == [$box xMax]} {
      set side east
    } else {
      error "route_clean: pin [$name]/[[$iterm getMTerm] getName] is on no east or west edge"
    }
    dict set edges $side 1
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] eq "M4"} {
          lappend holes [list [expr {[$pin yMin] - $hole}] [expr {[$pin yMax] + $hole}]]
        }
      }
    }
  }
  # open spans of the edge between the merged holes
  set spans {}
  set y [$box yMin]
  foreach span [lsort -integer -index 0 $holes] {
    lassign $span low high
    if {$low > $y} {
      lappend spans [list $y $low]
    }
    set y [expr {max($y, $high)}]
  }
  if {$y < [$box yMax]} {
    lappend spans [list $y [$box yMax]]
  }
  foreach side [dict keys $edges] {
    set x0 [expr {$side eq "west" ? [$box xMin] - $strip : [$box xMax]}]
    set x1 [expr {$x0 + $strip}]
    foreach span $spans {
      lassign $span y0 y1
      odb::dbObstruction_create $block $m4 $x0 $y0 $x1 $y1
      lappend strips [list $x0 $y0 $x1 $y1]
    }
    puts "route_clean: $name $side edge, [llength $spans] M4 strips around [llength $holes] M4 pins"
  }
}

# Nets with a point on M3 to M5 within reach of a strip, where their M4 landing would break the
# spacing to it.
set reach [expr {round(0.1 * $dbu)}]
proc near_strip {x y} {
  global strips reach
  foreach box $strips {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - $reach && $x <= $x1 + $reach && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
set nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  # 12 ends the wire; 0 to 2 start a path, 4 and 5 are points (odb's dbWireDecoder::OpCode)
  while {[set op [$decoder next]] != 12} {
    if {$op <= 2} {
      set layer [[$decoder getLayer] getName]
    } elseif {($op == 4 || $op == 5) && $layer in {M3 M4 M5}} {
      lassign [$decoder getPoint] x y
      if {[near_strip $x $y]} {
        dict set nets [$net getName] edge
        break
      }
    }
  }
}
puts "route_clean: [dict size $nets] nets come within reach of the strips"

# Nets of the router's violations, and of every cell within 2 um of one. The partitions are
# left out of the neighbours, since each spans a quarter of the die.
proc violations {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set found {}
  foreach {match sources x0 y0 x1 y1} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    lappend found [list $sources $x0 $y0 $x1 $y1]
  }
  set count [regexp -all -line {^\s*violation type:} $text]
  if {$count != [llength $found]} {
    error "route_clean: $report holds $count violations, of which [llength $found] were read"
  }
  return $found
}
set found [violations $build_dir/reports/route_drc.rpt]
puts "route_clean: [llength $found] violations in $build_dir/reports/route_drc.rpt"
set around [expr {round(2.0 * $dbu)}]
foreach entry $found {
  lassign $entry sources x0 y0 x1 y1
  foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
    dict set nets $name violation
  }
  set xmin [expr {round($x0 * $dbu) - $around}]
  set ymin [expr {round($y0 * $dbu) - $around}]
  set xmax [expr {round($x1 * $dbu) + $around}]
  set ymax [expr {round($y1 * $dbu) + $around}]
  foreach inst [$block getInsts] {
    if {[$inst getName] in $partition_instances} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $xmin || [$box xMin] > $xmax || [$box yMax] < $ymin || [$box yMin] > $ymax} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] neighbour
      }
    }
  }
}

set taken 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_clean: no net $name"
  }
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
puts "route_clean: $taken nets lose their wires"

set drc_report $build_dir/reports/route_clean_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 8 -verbose 1
puts "route_clean: [llength [violations $drc_report]] violations left"
check_antennas
if {![design_is_routed -verbose]} {
  error "route_clean: the top has unrouted nets"
}
save_stage route_clean
