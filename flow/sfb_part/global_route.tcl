source flow/lib/flow.tcl
source flow/sfb_part/setup.tcl
source flow/sfb_part/repair.tcl
set_thread_count 8
set ::clock_tree_built 1
load_stage cts flow/sfb_part/func.sdc

# layers
# The top routes over the partition on M6 and M7, so signals stay on M2 to M5. Clock nets take
# M4 and M5, as the tree was estimated.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

# global route
file mkdir $build_dir/reports
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route_before_repair

# repair
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_timing.rpt
check_placement

estimate_parasitics -global_routing
report_stage global_route
save_stage global_route
