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

# threshold voltages, as at the partition
set slvt_cells {*_ASAP7_75t_SL}
if {[info commands yosys] ne ""} {
  set vt_tags {L}
} else {
  set vt_tags {L R SL}
  lappend dont_use $slvt_cells
  source flow/g1333/slvt.tcl
}

# thread counts
# The grade's top stages run at the count that its rules give openroad, in place of the counts that
# release 1.0's scripts set, since the grade's partition is finished before its top starts.
if {[info commands set_thread_count] ne "" && [info commands set_thread_count_release] eq ""} {
  rename set_thread_count set_thread_count_release
  proc set_thread_count {count} {}
}
