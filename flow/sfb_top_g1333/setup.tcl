# Top of the 1.333 GHz speed grade: release 1.0's setup, over the grade's partition.
if {[info commands source_release] ne ""} {
  source_release flow/sfb_top/setup.tcl
} else {
  source flow/sfb_top/setup.tcl
}
set build_dir build/sfb_top_g1333
set stub_views $build_dir/stub_views

set partition_views build/sfb_part_g1333/views
set partition_gds build/sfb_part_g1333/final.gds
set black_box_libs [glob -nocomplain $partition_views/${partition}_slow.lib]

# SLVT cells, as at the partition: read by the layout stages, dont-use outside setup repair
set synth_vt_tags $vt_tags
set slvt_cells {*_ASAP7_75t_SL}
if {[info commands yosys] eq ""} {
  lappend vt_tags SL
  lappend dont_use $slvt_cells
}
