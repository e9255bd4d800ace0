source flow/sfb_part/setup.tcl
set build_dir build/sfb_part_eco

# The module registers the configuration access and the event signature itself, with the same
# inputs as the register block's and the hash's registers. Synthesis would merge each pair, so
# both copies are kept, and the patched partition's netlist holds the registers that the layout
# ECO adds.
lappend kept_registers u_match.access_* u_match.p1_signature u_regs.access_* u_hash.signature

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
