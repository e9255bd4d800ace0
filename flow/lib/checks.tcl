proc check_constraints_matched {text} {
  set misses [regexp -all -inline -line {^.*(?:not found|matches nothing|no matches).*$} $text]
  if {[llength $misses]} {
    error "constraints name objects that do not exist:\n[join $misses \n]"
  }
}

# An output port whose every startpoint lies on an instance of an untimed cell, a view without
# timing arcs, has no path to time. Such ports are listed and left out, and the rest are judged.
proc check_unconstrained_endpoints {{untimed_cells {}}} {
  set errors {}
  set untimed {}
  foreach item [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    set judged {}
    foreach object [lrange $item 1 end] {
      if {[fed_only_by $object $untimed_cells]} {
        lappend untimed $object
      } else {
        lappend judged $object
      }
    }
    if {[llength $judged]} {
      lappend errors [list [lindex $item 0] {*}$judged]
    }
  }
  if {[llength $untimed]} {
    puts "check: [llength $untimed] output ports fed only by views without timing ([join $untimed_cells {, }]), not judged"
    foreach object [lrange $untimed 0 9] {
      puts "  $object"
    }
  }
  if {[llength $errors]} {
    foreach item $errors {
      puts [lindex $item 0]
      foreach object [lrange $item 1 10] {
        puts "  $object"
      }
    }
    error "[llength $errors] timing check groups failed"
  }
  if {[llength $untimed]} {
    puts "check: no other unconstrained endpoint"
  } else {
    puts "check: no unconstrained endpoint"
  }
}

proc fed_only_by {endpoint cells} {
  if {![llength $cells]} {
    return 0
  }
  set ports [get_ports -quiet $endpoint]
  if {![llength $ports]} {
    return 0
  }
  set starts [get_fanin -to $ports -startpoints_only]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    set cell [get_cells -quiet -of_objects $start]
    if {![llength $cell] || [get_property $cell ref_name] ni $cells} {
      return 0
    }
  }
  return 1
}

proc check_ports_placed {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
      error "port [$bterm getName] has no place"
    }
  }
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
# against the grid then. A level fed at bumps has no supply pins for the check to require.
proc check_supply_pins {legal {feed pins}} {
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
  set grid_args {}
  if {!$legal} {
    lappend grid_args -floorplanning
  }
  if {$feed eq "bumps"} {
    lappend grid_args -dont_require_terminals
  } elseif {$feed ne "pins"} {
    error "supply feed $feed is neither pins nor bumps"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$grid_args
  }
  puts "check: every supply pin is on the grid"
}
