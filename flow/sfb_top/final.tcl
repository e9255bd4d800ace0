source flow/lib/flow.tcl
source flow/sfb_top/setup.tcl
set_thread_count 4

set ::clock_tree_built 1
load_stage route_clean flow/sfb_top/func.sdc $hardened_blocks
set_routing_layers -signal $signal_layers -clock $clock_layers

# threshold swaps of the timing ECO
source flow/lib/threshold_swaps.tcl
apply_threshold_swaps $build_dir/eco_swaps.txt

# fill
# Fillers go in after routing and carry only the rails, so they cannot break a routed wire.
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_cells
check_placement
global_connect
check_supply_pins 1 $supply_feed

# The database and the DEF are written before extraction, which drops the router's patches.
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v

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
