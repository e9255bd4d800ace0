# Partition of the 1.333 GHz speed grade: release 1.0's setup, with the grade's build folder, the
# kept outline and the SLVT cells.
if {[info commands source_release] ne ""} {
  source_release flow/sfb_part/setup.tcl
} else {
  source flow/sfb_part/setup.tcl
}
set build_dir build/sfb_part_g1333

# trial runs in a folder of their own
if {[info exists ::env(GRADE_BUILD)]} {
  set build_dir $::env(GRADE_BUILD)
}

# outline of release 1.0 (Speed grade 1.333 GHz, footprint), which integration's views keep: the die
# and the core that release 1.0's floorplan sized at 53% from the frozen netlist
set kept_die {101.088 125.280}
set kept_core_margins {1.296 1.08}

# utilization window of the floorplan check, in percent of the kept core
# The merged netlist fills more of that core than the frozen one did, so the check holds the
# grade to its own window (Pohutukawa-SFB architecture, Speed grade 1.333 GHz, footprint).
set utilization_window {floorplan {54 58} placed {54 61}}

# threshold voltages
# At 750 ps nearly every register-to-register path of release 1.0 is short, and its synthesis had
# mapped most of them to RVT. Synthesis maps the grade to LVT alone. The layout stages read RVT and
# SLVT as well, but hold SLVT as dont-use except in setup repair, so that SLVT goes only where a
# path needs it.
set slvt_cells {*_ASAP7_75t_SL}
if {[info commands yosys] ne ""} {
  set vt_tags {L}
} else {
  set vt_tags {L R SL}
  lappend dont_use $slvt_cells
  source flow/g1333/slvt.tcl
}

# The hash keeps its own copy of the event signature, which the match logic also registers, so that
# the signature register that starts the hash trees drives nothing else.
lappend kept_registers u_hash.signature u_match.p1_signature
