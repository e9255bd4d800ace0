source flow/lib/flow.tcl

# settings that a block may override
set hardened_blocks {}
set supply_feed pins
source flow/$::env(BLOCK)/setup.tcl
read_libraries
foreach block $hardened_blocks {
  read_block_libs $block
}
read_db $build_dir/$::env(STAGE).odb

# Both modes must name only what exists. Only func is checked for unconstrained endpoints:
# OpenSTA passes no clock through a clock gate whose SE is held at 1, so shift leaves the gated
# flops untimed here.
read_constraints flow/$::env(BLOCK)/shift.sdc
read_constraints flow/$::env(BLOCK)/func.sdc

# a case from tests/cases damages the design here to show that a check fails
if {[info exists ::env(CI_CASE)]} {
  source $::env(CI_CASE)
}

check_unconstrained_endpoints [untimed_blocks $hardened_blocks]
check_macro_placement
check_supply_pins 0 $supply_feed
puts "ci: $design passed at $::env(STAGE)"
