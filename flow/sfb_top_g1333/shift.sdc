# Top of the 1.333 GHz speed grade in scan shift: release 1.0's constraints, with the crossings
# bounded to the grade's 750 ps core period.

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# hclk
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 25 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk hclk}]
}

# scan_en is held high so that every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it gets a 10% derate in place of 5%. It lies inside the
# partitions and is loaded only when the top is timed flat with them.
if {[llength [get_lib_cells -quiet */fakeregfile_128x64]]} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# scan data, 30% of the period
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18}
set core_scan_inputs [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core_outside -max 3000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 3000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max 3000 [get_ports {scan_in[19]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric_outside -max 3000 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[19]}]

# every other port
set core_inputs [get_ports ev_*]
set core_outputs [get_ports vd_*]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set fabric_inputs [get_ports -filter "direction == input" ahb_*]
set fabric_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_outside -max 3000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 3000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# asynchronous resets
# rst_n and hresetn may change at any time and enter only through the clear of their reset
# synchronizers. Each takes a zero delay against its own clock so that its paths have a start,
# and the bound below replaces that clock's requirement. Hold does not apply to them.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$fabric_outside 0 [get_ports hresetn]
set reset_inputs [get_ports {rst_n hresetn}]
set_max_delay 750 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# hclk to clk
# The request and the fabric reset end on two-flop synchronizers. The held address and data stay
# still from the request until the register block has taken them. These paths are bounded to one
# clk period, and hold does not apply to them.
set fabric_launch [get_cells {u_ahb_slave.request_reg u_ahb_slave.held_* u_fabric_reset_sync.second_stage_reg}]
set core_capture [get_cells {u_reg_block.u_request_sync.first_stage_reg u_reg_block.u_fabric_reset_sync.first_stage_reg u_reg_block.address* u_reg_block.write_reg u_reg_block.write_data*}]
set_max_delay 750 -ignore_clock_latency -from $fabric_launch -to $core_capture
set_false_path -hold -from $fabric_launch -to $core_capture

# clk to hclk
# The acknowledge and the core reset end on two-flop synchronizers. The held read data stays
# still from before the acknowledge until the slave has taken it. These paths are bounded to one
# clk period, and hold does not apply to them.
set core_launch [get_cells {u_reg_block.acknowledge_reg u_reg_block.held_read_data* u_core_reset_sync.second_stage_reg}]
set fabric_capture [get_cells {u_ahb_slave.u_acknowledge_sync.first_stage_reg u_ahb_slave.u_core_reset_sync.first_stage_reg u_ahb_slave.ahb_hrdata*}]
set_max_delay 750 -ignore_clock_latency -from $core_launch -to $fabric_capture
set_false_path -hold -from $core_launch -to $fabric_capture
