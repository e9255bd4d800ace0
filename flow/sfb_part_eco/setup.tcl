source flow/sfb_part/setup.tcl
set build_dir build/sfb_part_eco

# new module alone
# The layout ECO takes its cells from a synthesis of sfb_match by itself. The module has no scan
# enable for the test inputs of its clock gates, so it gets one as an input ahead of the
# clock-gate pass, and the ECO joins that to the partition's scan_en.
if {[info exists ::env(ECO_MODULE)]} {
  set design $::env(ECO_MODULE)
  set build_dir build/sfb_part_eco/$design
  set kept_registers {}
  if {[info commands clockgate] ne "" && [info commands clockgate_without_scan] eq ""} {
    rename clockgate clockgate_without_scan
    proc clockgate {args} {
      add -input scan_en 1
      clockgate_without_scan {*}$args
    }
  }
}
