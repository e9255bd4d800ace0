source flow/lib/flow.tcl
source flow/sfb_top/setup.tcl
set_thread_count 4

set ::clock_tree_built 1
load_stage cts flow/sfb_top/func.sdc $hardened_blocks
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# global route
# An overflow that the router cannot resolve stops the stage.
# Every bus to the north partitions climbs the 6.9 um spine past the south ones, where M3 and
# M5 are the only vertical layers under M7. With a quarter of their tracks held back, nets
# spilled over the partitions' edges and the M6 jogs back in overflowed (147 after ten
# iterations, at 0.25 and 0.05). A tenth held back on M2 to M5 and none on M6 and M7 routed
# with no overflow and 6% less wire, once the router had dropped the wide-spacing rule of three
# clock nets in the spine. It does that only after a round of iterations ends with overflow,
# so rounds are kept to ten.
# The tree builder gives the root nets of its trees double spacing. With a sixth tree, for the
# port registers, climbing the spine from the band, the first round overflowed on M6 and M7 in the
# spine 30 to 50 um up (27 after ten iterations). The trees' own nets take the default rule; the
# trunk keeps its double spacing.
set trunk_nets {clk_trunk clk_trunk_centre clk_partitions_south clk_partitions_north}
set plain 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL" && [$net getName] ni $trunk_nets} {
    $net setNonDefaultRule NULL
    incr plain
  }
}
puts "global_route: $plain tree nets take the default rule"
set_global_routing_layer_adjustment M2-M5 0.10
set_global_routing_layer_adjustment M6-M7 0.0
global_route -congestion_iterations 10 -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# repair
# Both are repaired with a margin, which legalisation and the extracted wires take back. Slew
# takes a margin too, since 16 pins of the routed top, on long spine nets and scan links,
# reached 0.33 to 0.44 ns at the slow corner against the 0.32 ns limit.
set setup_margin 20
set hold_margin 25
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt
check_placement
global_connect
check_supply_pins 1 $supply_feed

estimate_parasitics -global_routing
report_stage global_route
report_corner_slack global_route
save_stage global_route
