source flow/lib/flow.tcl
source flow/lib/views.tcl
source flow/sfb_top_eco/setup.tcl
set_thread_count 4
file mkdir $build_dir/reports

# The frozen top's placement and wires, read again over the ECO partition's abstract. Its pins,
# outline and obstructions must match the frozen one's, which the sign-off's frozen table checks.
read_physical
read_block_lef $partition
read_libraries
read_block_libs $partition
read_def $frozen_dir/final.def
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints flow/sfb_top/func.sdc
global_connect
check_supply_pins 1 $supply_feed

save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
file copy -force $frozen_dir/power_sources.toml $build_dir/power_sources.toml

# parasitics
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build_dir/final.spef
}
report_stage final
report_corner_slack final

save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/reports/final.png
