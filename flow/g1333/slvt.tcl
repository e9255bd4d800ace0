# SLVT in setup repair
# Setup repair may swap a cell on a failing path to SLVT or size it up from SLVT cells. Every other
# step, hold repair among them, keeps to LVT and RVT, and each setup pass reports the share.
if {[info commands repair_timing] ne "" && [info commands repair_timing_lvt_rvt] eq ""} {
  rename repair_timing repair_timing_lvt_rvt
  proc repair_timing {args} {
    if {"-setup" ni $args} {
      return [repair_timing_lvt_rvt {*}$args]
    }
    unset_dont_use $::slvt_cells
    set result [repair_timing_lvt_rvt {*}$args]
    set_dont_use $::slvt_cells
    report_slvt_share
    return $result
  }
}

proc report_slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match $::slvt_cells [$master getName]]} {
      incr slvt
    }
  }
  puts [format "slvt: %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
}
