source flow/lib/flow.tcl
source flow/lib/clock.tcl
source flow/sfb_part/setup.tcl
source flow/sfb_part/repair.tcl
set_thread_count 8
load_stage place flow/sfb_part/func.sdc

# scan enable
# The mode holds scan_en constant, so repair_design passed over its 3,200 loads. It is repaired
# here with the case analysis lifted, and the constraints are read again after the tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

# clock wires
# The platform estimates clock wires at 51 ohm/um, but the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

# tree
# Leaves of up to 30 registers keep the tree a level shallower than the default of 20. A leaf
# spans at most 20 um, since a wider one can reach round an SRAM, and its clock slew then broke
# 60 ps at the typical corner.
set clock_buffer BUFx12_ASAP7_75t_[lindex $vt_tags 0]
set sram_clock_pins [disconnect_macro_clocks]
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable \
  -sink_clustering_size 30 -sink_clustering_max_diameter 20
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clocks
# The SRAMs are clocked early by about their 50 ps hold time, since their address and write
# inputs come straight from registers with most of a cycle to spare.
hang_macro_clocks clk $sram_clock_pins $clock_buffer 50
detailed_placement

# budgets against the built tree
set ::clock_tree_built 1
read_constraints flow/sfb_part/func.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_arrivals clk {slow fast}

# repair
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement
global_connect
check_supply_pins 1

estimate_parasitics -placement
report_clock_arrivals clk {slow fast}
report_stage cts
save_stage cts
