source flow/lib/flow.tcl
source flow/sfb_top/setup.tcl

# Stand-in views of the partition from its floorplan, used until the partition writes its own.
# The Liberty view has the ports and the area but no timing arcs.
read_db build/sfb_part/floorplan.odb
file mkdir $stub_views

write_abstract_lef -bloat_occupied_layers $stub_views/$partition.lef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [expr {[$die dx] * [$die dy] / double($dbu * $dbu)}]

set buses {}
set highest {}
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set direction [string tolower [$bterm getIoType]]
  if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> name bit]} {
    dict set buses $name $direction
    if {![dict exists $highest $name] || $bit > [dict get $highest $name]} {
      dict set highest $name $bit
    }
  } else {
    dict set pins [$bterm getName] $direction
  }
}

set handle [open $stub_views/$partition.lib w]
puts $handle "library (${partition}_stub) {"
puts $handle "  delay_model : table_lookup;"
puts $handle "  time_unit : \"1ps\";"
puts $handle "  voltage_unit : \"1V\";"
puts $handle "  current_unit : \"1mA\";"
puts $handle "  leakage_power_unit : \"1pW\";"
puts $handle "  pulling_resistance_unit : \"1kohm\";"
puts $handle "  capacitive_load_unit (1,ff);"
dict for {name direction} $buses {
  set high [dict get $highest $name]
  puts $handle "  type (${name}_type) {"
  puts $handle "    base_type : array;"
  puts $handle "    data_type : bit;"
  puts $handle "    bit_width : [expr {$high + 1}];"
  puts $handle "    bit_from : $high;"
  puts $handle "    bit_to : 0;"
  puts $handle "    downto : true;"
  puts $handle "  }"
}
puts $handle "  cell ($partition) {"
puts $handle [format "    area : %.3f;" $area]
puts $handle "    dont_touch : true;"
puts $handle "    dont_use : true;"
dict for {name direction} $pins {
  puts $handle "    pin ($name) {"
  puts $handle "      direction : $direction;"
  if {$direction eq "input"} {
    puts $handle "      capacitance : 0;"
  }
  if {$name eq "clk"} {
    puts $handle "      clock : true;"
  }
  puts $handle "    }"
}
dict for {name direction} $buses {
  puts $handle "    bus ($name) {"
  puts $handle "      bus_type : ${name}_type;"
  puts $handle "      direction : $direction;"
  if {$direction eq "input"} {
    puts $handle "      capacitance : 0;"
  }
  puts $handle "    }"
}
puts $handle "  }"
puts $handle "}"
close $handle
puts "stub: [dict size $pins] pins and [dict size $buses] buses of $partition"
