source flow/lib/platform.tcl

# a database, or a netlist linked against the cell views of every threshold voltage
if {[info exists ::env(DB)]} {
  read_db $::env(DB)
  set source $::env(DB)
} else {
  read_lef $tech_lef
  foreach lef [cell_lefs {L R SL}] {
    read_lef $lef
  }
  read_lef [macro_lef fakeregfile_128x64]
  read_verilog $::env(NETLIST)
  link_design $::env(MODULE)
  set source $::env(NETLIST)
}

# Taps, fillers and decaps carry no logic and stay out of the count.
set cells 0
set slvt 0
set area 0.0
set slvt_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match {*ENDCAP*} [$master getType]] ||
      [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight]}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
    set slvt_area [expr {$slvt_area + $cell_area}]
  }
}
if {!$cells} {
  error "no logic cell in $source"
}

set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt: %d of %d cells (%.1f%%), %.1f%% of their area, in %s" $slvt $cells $share \
  [expr {100.0 * $slvt_area / $area}] $source]
if {$share > 35.0} {
  error [format "SLVT share of %.1f%% is over 35%%" $share]
}
