yosys -import
source flow/lib/platform.tcl
source flow/sfb_part_eco/setup.tcl

foreach lib [corner_libs SS $vt_tags] {
  read_liberty -lib $lib
}
read_verilog $build_dir/synth.v
hierarchy -check -top $design
write_json $build_dir/synth.json
