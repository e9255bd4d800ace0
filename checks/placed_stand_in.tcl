source flow/lib/flow.tcl
source flow/sfb_part/setup.tcl
set out build/checks/placed/$design
file mkdir $out/layout $out/parasitics
read_libraries
read_db $build_dir/place.odb
source $platform_dir/setRC.tcl

write_verilog $out/layout/final.v
estimate_parasitics -placement -spef_file $out/parasitics/estimate.spef

# one file a corner, named by the corner's Liberty tag as sign-off names them
dict for {corner tag} $corners {
  file rename -force $out/parasitics/estimate_$corner.spef $out/parasitics/$tag.spef
}
