source checks/flat_design.tcl
read_flat_design slow
check_annotation
set ::clock_tree_built 1
read_sdc [mode_sdc func]

# a case from tests/cases damages the design here to show that the check fails
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# flop and SRAM clock pins
set sinks [all_registers -clock_pins]
foreach macro [get_cells -hierarchical -quiet -filter "ref_name == fakeregfile_128x64"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin is_clock] && [lsearch -exact $sinks $pin] < 0} {
      lappend sinks $pin
    }
  }
}
if {![llength $sinks]} {
  error "no register clock pin in $top"
}

# Arrivals are late and early ones, with the mode's derates, from the clock's edge at the port.
set latest ""
set earliest ""
set unclocked 0
foreach pin $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || abs($late) > 1e9 || abs($early) > 1e9} {
    incr unclocked
    continue
  }
  if {$latest eq "" || $late > $latest} {
    set latest $late
    set latest_pin [get_full_name $pin]
  }
  if {$earliest eq "" || $early < $earliest} {
    set earliest $early
  }
}
if {$unclocked} {
  error "$unclocked of [llength $sinks] clock pins get no clock arrival"
}
puts [format "insertion: %d clock pins from %.1f to %.1f ps, latest at %s" [llength $sinks] $earliest $latest $latest_pin]
if {$latest > 595.0} {
  error [format "insertion delay of %.1f ps is over 595 ps" $latest]
}
