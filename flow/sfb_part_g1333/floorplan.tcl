# Floorplan of the grade's partition: release 1.0's script, on release 1.0's outline.
# That script sizes the core at 53% from the netlist it reads. The grade keeps the outline that
# release 1.0 sized from the frozen netlist (design review, G1), so initialize_floorplan takes the
# kept die and core, and the script's later steps (SRAM rows, keep-outs, pins on the east edge)
# read the kept sizes. SRAM placement, pins and grid are then release 1.0's.
rename initialize_floorplan initialize_floorplan_sized
proc initialize_floorplan {args} {
  global kept_die kept_core_margins
  lassign $kept_die die_width die_height
  lassign $kept_core_margins margin_x margin_y
  foreach {name value} [list die_width $die_width die_height $die_height \
    core_width [expr {$die_width - 2 * $margin_x}] core_height [expr {$die_height - 2 * $margin_y}] \
    margin_x $margin_x margin_y $margin_y] {
    puts [format "floorplan: %s %.3f um, kept from release 1.0 (sized here: %.3f um)" $name $value \
      [uplevel #0 [list set $name]]]
    uplevel #0 [list set $name $value]
  }
  set sized [dict create {*}$args]
  dict set sized -die_area [list 0 0 $die_width $die_height]
  dict set sized -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] \
    [expr {$die_height - $margin_y}]]
  initialize_floorplan_sized {*}$sized
}
source_release flow/sfb_part/floorplan.tcl
