# Partition of the 1.333 GHz speed grade: release 1.0's functional constraints at 750 ps, with the
# port budgets of the grade's plan (Speed grade 1.333 GHz).

# clk
create_clock -name clk -period 750 [get_ports clk]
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

# events and rehash requests from the spine registers beside the pins, 30% of the period
set event_inputs [get_ports {ev_* rehash_request}]
set_input_delay {*}$outside -max 225 $event_inputs
set_input_delay {*}$outside -min 0 $event_inputs

# verdicts, statistics and rehash status to the spine registers, 30% of the period
set event_outputs [get_ports {vd_* st_* rehash_busy}]
set_output_delay {*}$outside -max 225 $event_outputs
set_output_delay {*}$outside -min 0 $event_outputs

# configuration bus and the synchronous reset, 36% of the period as in release 1.0
set config_inputs [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata* rst_n}]
set_input_delay {*}$outside -max 270 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max 270 [get_ports cfg_rdata*]
set_output_delay {*}$outside -min 0 [get_ports cfg_rdata*]

# scan data, net of the top's wire (design review, G2)
# A chain crosses up to about 233 um of top wire between a top scan port, which takes 225 ps
# outside, and a north partition's pin, with no top flop between. The top's port-to-pin delay
# on that wire measured 265 to 272 ps at SS on the grade's top after its clock tree, so the scan
# pins are budgeted at 225 + 275 ps, and each chain's first and last flops stand beside the pins.
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
