# clk
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# scan_en is held low so that the scan flops and clock gates take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it gets a 10% derate in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# events and rehash requests from the spine registers
set event_inputs [get_ports {ev_* rehash_request}]
set_input_delay {*}$outside -max 250 $event_inputs
set_input_delay {*}$outside -min 0 $event_inputs

# verdicts, statistics and rehash status to the spine registers
set event_outputs [get_ports {vd_* st_* rehash_busy}]
set_output_delay {*}$outside -max 250 $event_outputs
set_output_delay {*}$outside -min 0 $event_outputs

# configuration bus and the synchronous reset
set config_inputs [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata* rst_n}]
set_input_delay {*}$outside -max 300 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max 300 [get_ports cfg_rdata*]
set_output_delay {*}$outside -min 0 [get_ports cfg_rdata*]

# scan data, 30% of the period
set_input_delay {*}$outside -max 250 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 250 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
