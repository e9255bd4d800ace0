source flow/lib/flow.tcl
source flow/sfb_part/setup.tcl
set_thread_count 8

# typical corner, with the SRAM's power view
# The SRAM view without internal power stands in for the kit's, and each SRAM is counted at its
# estimate of 2.5 mW in all.
set sram_power_view build/views/fakeregfile_128x64.lib
set sram_mw 2.5
define_corners typical
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs TT $vt_tags] {
  read_liberty $lib
}
read_liberty $sram_power_view
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_constraints flow/sfb_part/func.sdc

# The default activity of 0.1 a cycle on the inputs gives a first figure only; sign-off runs
# the workload.
set report $build_dir/reports/power.rpt
sta::redirect_file_begin $report
report_power -digits 3
sta::redirect_file_end
set handle [open $report]
set text [read $handle]
close $handle
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]} {
  error "no total in $report"
}
set logic_mw [expr {$total * 1e3}]
set srams 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr srams
  }
}
set line [format "power: %.2f mW logic at the default activity, %d SRAMs at %.1f mW, %.2f mW in all" \
  $logic_mw $srams $sram_mw [expr {$logic_mw + $srams * $sram_mw}]]
set handle [open $report a]
puts $handle $line
close $handle
puts $line
