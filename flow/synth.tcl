yosys -import
source flow/lib/platform.tcl
source flow/$::env(BLOCK)/setup.tcl
file mkdir $build_dir

set slow_libs [corner_libs SS $vt_tags]
set flop_lib [lindex [corner_libs SS [lindex $vt_tags 0]] end]
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# read
foreach macro $macros {
  read_liberty -lib [macro_lib $macro]
}
foreach lib $slow_libs {
  read_liberty -lib $lib
}
read_slang {*}$::env(RTL_FILES) --top $design
hierarchy -check -top $design

# coarse synthesis
# Synchronous resets stay in the data logic, so that a register with a reset and an enable
# keeps its enable and can take a clock gate.
yosys proc
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt -nosdff
wreduce
peepopt
opt_clean
alumacc
share
opt -nosdff
memory -nomap
opt_clean

# clock gates
# A gate for fewer than four flops costs more area and clock power than it saves. The flops are
# split into bits first, since the pass counts cells.
simplemap t:\$dff t:\$dffe
clockgate -pos $gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size 4
foreach gate [tee -q -s result.string select -list t:$gate_cell] {
  connect -port [lindex [split $gate /] 1] SE scan_en
}

# fine synthesis
synth -top $design -run fine:check

# flops keep their register names
dfflegalize -cell {$_DFF_P_} 01
opt_clean
splitnets
yosys rename -wire -suffix _reg t:\$_DFF_P_
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -undriven -purge

# cells
set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_[lindex $vt_tags 0]"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use_args -constr $constraints \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
opt_clean -purge

# ties and output
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_[lindex $vt_tags 0] H -locell TIELOx1_ASAP7_75t_[lindex $vt_tags 0] L
setundef -zero
splitnets -ports
insbuf -buf BUFx2_ASAP7_75t_[lindex $vt_tags 0] A Y
opt_clean -purge
check -assert -mapped
tee -o $build_dir/synth_cells.txt stat {*}$liberty_args -liberty [macro_lib [lindex $macros 0]]
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
