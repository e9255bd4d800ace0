yosys -import
source flow/lib/platform.tcl

# settings that a block may override
set black_boxes {}
set black_box_parameters {}
set black_box_libs {}
set parsed_macros {}
set kept_registers {}
set flop_types {$_DFF_P_}
source flow/$::env(BLOCK)/setup.tcl
file mkdir $build_dir

set slow_libs [corner_libs SS $vt_tags]
set flop_lib [lindex [corner_libs SS [lindex $vt_tags 0]] end]
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# read
foreach macro [concat $macros $parsed_macros] {
  read_liberty -lib [macro_lib $macro]
}
foreach lib [concat $slow_libs $black_box_libs] {
  read_liberty -lib $lib
}
set slang_args {}
foreach box $black_boxes {
  lappend slang_args --blackboxed-module $box
}
read_slang {*}$::env(RTL_FILES) {*}$slang_args --top $design
foreach box $black_boxes {
  foreach name $black_box_parameters {
    setparam -unset $name t:$box
  }
}
hierarchy -check -top $design

# coarse synthesis
# Synchronous resets stay in the data logic, so that a register with a reset and an enable
# keeps its enable and can take a clock gate.
yosys proc
flatten
foreach wire $kept_registers {
  setattr -set keep 1 w:$wire %ci1:+\$dff\[Q\] t:\$dff %i
}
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
set legal_args {}
set flop_selection {}
foreach type $flop_types {
  lappend legal_args -cell $type 01
  lappend flop_selection t:$type
}
dfflegalize {*}$legal_args
opt_clean
splitnets
yosys rename -wire -suffix _reg {*}$flop_selection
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
insbuf -buf BUFx2_ASAP7_75t_[lindex $vt_tags 0] A Y
opt_clean -purge
check -assert -mapped
set stat_args $liberty_args
foreach macro $macros {
  lappend stat_args -liberty [macro_lib $macro]
}
foreach lib $black_box_libs {
  lappend stat_args -liberty $lib
}
tee -o $build_dir/synth_cells.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
