# event and verdict port registers (T1 and T4)
# Each queue manager port bit has one register in u_spine, named after it: ev_X[i] is held in
# event_X[i]_reg and vd_X[i] comes from vd_X[i]_reg. Returns the port and the register of each.
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(ev|vd)_([a-z_]+)(\[\d+\])?$} [$bterm getName] -> side field index]} {
      continue
    }
    set base [expr {$side eq "ev" ? "event_$field" : "vd_$field"}]
    set name [string map {[ \\[ ] \\]} "u_spine.$base${index}_reg"]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no port register $name for [$bterm getName]"
    }
    lappend found $bterm $inst
  }
  if {[llength $found] != 2 * 289} {
    error "[expr {[llength $found] / 2}] port registers, where the queue manager ports have 289 bits"
  }
  return $found
}
