source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/sfb_part/setup.tcl
set_thread_count 8
load_stage global_place flow/sfb_part/func.sdc

# scan input buffers
# The scan inputs drove nothing when the ports were buffered, so they get their buffers here.
set chain 0
foreach bterm [ports_of_bus scan_in] {
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx2_ASAP7_75t_[lindex $vt_tags 0] \
    -buffer_name scan_in${chain}_buffer
  incr chain
}

# repair and legalisation
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
global_connect
check_supply_pins 1
estimate_parasitics -placement
report_stage place
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/reports/place.png

save_stage place
