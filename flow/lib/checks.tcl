proc check_constraints_matched {text} {
  set misses [regexp -all -inline -line {^.*(?:not found|matches nothing|no matches).*$} $text]
  if {[llength $misses]} {
    error "constraints name objects that do not exist:\n[join $misses \n]"
  }
}

proc check_unconstrained_endpoints {} {
  set errors [sta::check_timing_cmd 0 0 0 0 1 0 0]
  if {[llength $errors]} {
    foreach item $errors {
      puts [lindex $item 0]
      foreach object [lrange $item 1 10] {
        puts "  $object"
      }
    }
    error "[llength $errors] timing check groups failed"
  }
  puts "check: no unconstrained endpoint"
}

proc check_macro_placement {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      error "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  if {![llength $boxes]} {
    error "no macro found"
  }
  puts "check: [expr {[llength $boxes] / 2}] macros placed legally"
}

# Before legalisation the cells sit off the rails, so only the fixed cells and macros are checked
# against the grid then.
proc check_supply_pins {legal} {
  set block [ord::get_db_block]
  set misses 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr misses
      }
    }
  }
  if {$misses} {
    error "$misses supply pins are not on a supply net"
  }
  foreach net {VDD VSS} {
    if {$legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
  puts "check: every supply pin is on the grid"
}
